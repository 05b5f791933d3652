RXB fabric interface
====================

The RXB fabric (top module ``rxb``) connects the parser, eight match-action
processors and the traffic manager of one switch pipeline. This document gives
what is seen at its ports and registers, fully enough to verify the block
from. Times are in core clock cycles unless a unit is given. A cycle
is named by the rising edge of ``core_clk`` that ends it, so a signal "in
cycle n" is sampled at that edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     -
     - core clock, 900 MHz or 1 GHz after the speed grade
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``arr0_tdata[127:0]``, ``arr0_tvalid``, ``arr0_tlast``
     - in
     - core
     - arrival port 0 (AXI4-Stream slave)
   * - ``arr0_tready``
     - out
     - core
     - arrival port 0 ready
   * - ``arr1_*``
     -
     - core
     - arrival port 1, as port 0
   * - ``dsp_data[7:0][127:0]``, ``dsp_valid[7:0]``, ``dsp_last[7:0]``
     - out
     - core
     - dispatch link of each processor
   * - ``dsp_credit[7:0]``
     - in
     - core
     - one pulse returns one dispatch credit
   * - ``ret_data[7:0][127:0]``, ``ret_valid[7:0]``, ``ret_last[7:0]``
     - in
     - core
     - return link of each processor
   * - ``ret_credit[7:0]``
     - out
     - core
     - one pulse grants one return-buffer slot
   * - ``egr0_tdata[127:0]``, ``egr0_tvalid``, ``egr0_tlast``
     - out
     - core
     - egress port 0 (AXI4-Stream master)
   * - ``egr0_tready``
     - in
     - core
     - egress port 0 ready
   * - ``egr1_*``
     -
     - core
     - egress port 1, as port 0
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB3 slave request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB3 slave response
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - test mode and scan shift enable, 0 in functional mode
   * - ``scan_in[23:0]``
     - in
     - shift
     - scan chain inputs (23 chains on ``core_clk``, chain 23 on ``pclk``)
   * - ``scan_out[23:0]``
     - out
     - shift
     - scan chain outputs

Every signal port is registered inside the block, except the ready and valid
outputs, which are also forced to 0 in the first cycle of a reset (see
Resets). ``dsp_data[p]`` is the 128 bits ``dsp_data[p*128 +: 128]`` of the
packed vector, and the other processor bundles are indexed alike.

Context format
--------------

A context is 512 bits, sent as four 128-bit beats, beat 0 first. The last
signal (``tlast``, ``dsp_last``, ``ret_last``) is 1 on beat 3 only. Beat 0
holds the fields that the fabric reads.

.. list-table::
   :header-rows: 1

   * - Beat 0 bits
     - Field
   * - 127:96
     - flow hash
   * - 95:64
     - saved instruction pointer
   * - 63:4
     - header vector
   * - 3
     - done
   * - 2:0
     - phase

Beats 1 to 3 are header vector. The fabric never changes a bit of a context.
The 512 bits that leave on a dispatch link or an egress port are exactly those
that last entered on an arrival port or a return link.

The bucket of a context is a 13-bit fold of the flow hash and the hash seed:

.. code-block:: text

   x      = flow_hash ^ HASH_SEED
   bucket = x[12:0] ^ x[25:13] ^ {7'b0, x[31:26]}

Schedule
--------

A free-running cycle count ``cycle[4:0]`` starts at 0 in the first cycle after
a core reset ends and wraps at 32. The cycle in which the synchronized reset
is released is the one that ends at the second rising edge at which
``core_rst_n`` is sampled high, so cycle count 0 is the cycle that ends at the
third such edge. The epoch is ``cycle[4:2]``, so it advances every four
cycles, and the schedule slot of processor ``p`` is

.. code-block:: text

   slot[p] = (epoch + PHASE_OFFSET[p]) mod 8

Grants are made only in cycles with ``cycle[0] = 0``. A context is granted to
dispatch link ``p`` only in a cycle in which ``slot[p]`` equals its phase, and
its beat 0 appears on ``dsp_data[p]`` five cycles after the grant, so in a
cycle with ``cycle[0] = 1``.

Arrival ports
-------------

Each arrival port is an AXI4-Stream slave. A beat is transferred in a cycle in
which ``tvalid`` and ``tready`` are both 1. The parser must steer every
context of one flow to the same arrival port. The order between contexts of
different flows, and between the two ports, is free.

The beat count of a port restarts after every beat that has ``tlast`` set. A
context is exactly four beats with ``tlast`` on the fourth. A context whose
``tlast`` comes on its first, second or third beat is discarded whole and
counted as a protocol error. A fourth beat without ``tlast`` completes the
context, which is kept, and every later beat is discarded up to and including
the next beat with ``tlast``. That case is counted as one protocol error.
These rules restore the framing after a core reset that cuts a context off,
because the parser is not reset with the core.

``tready`` is 0 during a core reset and the table sweep after it, while a
table clear is in progress, whenever the core is not running, and when the
port's buffer of 64 contexts has no free slot at a context boundary. It
follows the core's own state, which RUNNING in STATUS shows with the lag given
in section Registers. It may fall between the beats of a context, and the
parser then holds the beat as AXI4-Stream requires. A context is buffered once
its last beat is accepted and is then eligible for dispatch.

A drain does not wait for a context whose first beats have been accepted. The
beats stay in the port, DRAINED can read 1 meanwhile, and the remaining beats
complete the context once the core runs again. The context is buffered, and
its bucket computed, under the configuration in force when its last beat is
accepted.

Dispatch links
--------------

A dispatch to processor ``p`` is four beats on consecutive cycles with
``dsp_valid[p]`` high and ``dsp_last[p]`` on beat 3. The link has no ready
signal. ``ret_credit[p]`` is 1 for one cycle together with beat 0 of every
dispatch on link ``p``, and grants the processor one slot in its return
buffer.

The fabric counts the contexts outstanding at each processor as dispatches
less ``dsp_credit[p]`` pulses (one credit for each cycle with
``dsp_credit[p]`` = 1). It dispatches to ``p`` only while the count is below
``CREDIT_LIMIT[p]``, so the processor never holds more contexts than its
limit. A processor pulses ``dsp_credit[p]`` once for each context that it has
taken out of its input storage. A credit pulse while the count is 0 is a
protocol error and is ignored. After a core reset the count is 0, because the
processors share ``core_rst_n`` with the fabric.

``dsp_data`` is 0 while ``dsp_valid`` is 0, except from the first cycle of a
core reset to the second cycle after it ends, when it can still show beats of
dispatches that the reset cut off.

A dispatch is counted at its grant, five cycles before its beat 0, and a
credit pulse in cycle n is counted from cycle n + 2. So a dispatch with beat 0
in cycle m is made only if the dispatches with beat 0 before m, less the
credits pulsed up to cycle m - 7, are below the limit. A pulse in cycle n
finds the count 0, and is a protocol error, only if every dispatch with beat 0
up to cycle n + 5 has already been credited.

Each processor has a return buffer of 32 contexts in the fabric, and every
dispatch to ``p`` reserves one slot of buffer ``p``. A dispatch is made only
while a slot is free. A context from an arrival port also needs a second free
slot, which is left for a returned context so that recirculation never
deadlocks. The slot is given back when its context has been read out for its
next dispatch or egress, before beat 0 of that transfer appears (after a
return gap, once the late beats have been written). A ``CREDIT_LIMIT`` above
32 is allowed, and the return buffer then bounds the contexts held.

Return links
------------

A processor returns a context on ``ret_data[p]`` as four beats on consecutive
cycles with ``ret_valid[p]`` high and ``ret_last[p]`` on beat 3. It may start
one return for each ``ret_credit[p]`` pulse received, and it must return the
flow hash unchanged. A pulse covers a return whose beat 0 is in the same
cycle, but not one that started earlier. It sets done when the context is
finished and writes the phase at which the context must restart. The return
link has no ready signal and every beat is taken.

These are protocol errors, each counted once for the context in which it
occurs:

* a gap, that is ``ret_valid[p]`` low in a cycle between beat 0 and beat 3;
* ``ret_last[p]`` on a beat other than beat 3, or missing on beat 3;
* a return started with no return credit left.

A return with several of these errors counts as one. The return lane frames
a return by counting beats, whatever ``ret_last`` says. A return after a gap
is kept and later sent on, with undefined data in the beats that arrived late.
A return without a credit is dropped whole.

A returned context can be dispatched again (recirculation) before its last
beat has arrived. With beat 0 on ``ret_data`` in cycle 0, the earliest grant
is in cycle 3, or in cycle 4 when cycle 3 has ``cycle[0]`` = 1, so beat 0
appears on ``dsp_data`` in cycle 8 or 9. That needs, at the target link, its
slot open for the new phase, a dispatch credit, a free return-buffer slot, the
link not busy, and no other request for the link.

Egress ports
------------

Each egress port is an AXI4-Stream master. A context leaves as four beats with
``tlast`` on beat 3. ``tvalid`` and the data follow the AXI4-Stream rules: once
``tvalid`` is 1 the beat is held until ``tready`` is 1. ``tvalid`` may be 0
between the beats of a context. A finished context (done = 1) may leave on
either egress port. Contexts of one flow leave in the order in which they
arrived. The order between flows and between the two ports is free.

The egress side of the traffic manager is in the core reset domain, as the
processors are, and discards a partial context when ``core_rst_n`` is
asserted.

Flow order
----------

The fabric keeps at most one context of each bucket in flight, from the grant
of its first transfer (a dispatch, or egress for a context that arrives with
done set) until its last beat is accepted on an egress port. So contexts of
one flow are never reordered, and never two of one bucket are in flight. The
in-flight count of a bucket is decremented under the bucket that egress
computes from the returned flow hash, which is why a processor must return the
hash unchanged. A decrement of a zero count or an increment of a nonzero count
is an ordering error. It is counted in ORDER_ERRORS, sets ORDER_ERROR in
STATUS, and leaves the count at its bound. A count left at 1 by a changed
flow hash stalls its bucket until a table clear.

Where requests meet on one resource the outcome is fixed as follows. The head
of an arrival buffer in a cycle is its ``LOOKAHEAD`` oldest contexts that were
not granted in an earlier cycle, four in this design.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - two buffered contexts of one bucket in one arrival buffer
     - the older is granted first, and the younger waits until the older has left egress
   * - contexts of one bucket at the heads of both arrival buffers in one cycle
     - port 0 is granted, port 1 waits until that context has left egress, even while the context of port 0 waits for its own slot
   * - a context of port 1 that was at the head of its buffer in the cycle g of a grant to port 0 of its bucket, with its last beat accepted in cycle g - 5 or earlier, and later contexts of that bucket on port 0
     - once the passing context has left egress, the port 1 context is granted before any of them, even while it waits for its own slot or a credit. A grant to port 1 in the bucket ends its turn, and the next context of the bucket on port 1 meets port 0 afresh. While a port 1 context is at the head and is the oldest context of its bucket on port 1 not yet granted, port 0 is therefore granted at most two contexts of that bucket, and two only if the first is granted in the four cycles after the port 1 context's last beat
   * - several contexts that request one dispatch link or egress port, from the arrival ports or the return links
     - one is granted, and the order between them is free
   * - a context that can go to several dispatch links or either egress port
     - one is chosen, and the choice is free
   * - an increment, a decrement and a lookup of one bucket in one cycle, in any combination
     - decrements (egress port 0, then 1) are applied first, then increments (arrival port 0, then 1), then lookups, so the lookup sees the update
   * - a table clear and a lookup, increment or decrement
     - they never meet: the clear blocks arrival grants and lookups, sweeps only once every granted context has left egress and been decremented, and then marks every waiting arrival context as looked up with a count of 0
   * - a ``dsp_credit`` pulse and a grant to the same link in one cycle
     - the grant is counted first, and the credit counts for grants from two cycles later
   * - a ``ret_credit`` pulse and beat 0 of a return on the same link in one cycle
     - the return takes that credit

Registers
---------

The APB3 slave has zero wait states except for counter reads. A word address
is ``apb_paddr[11:2]``, and ``apb_paddr[1:0]`` is ignored. An access to an
address not listed, and a write to a read-only register, completes with
``apb_pslverr`` = 1, read data 0 and no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE. A write is always accepted.
   * - 0x004
     - CMD
     - W
     -
     - bit 0 TABLE_CLEAR, bit 1 ERROR_CLEAR (clears PROTOCOL_ERROR and
       ORDER_ERROR and their counters). Reads 0.
   * - 0x008
     - STATUS
     - R
     - 0
     - bit 0 CORE_READY, bit 1 RUNNING, bit 2 QUIET, bit 3 DRAINED, bit 4 CMD_BUSY, bit 5 PROTOCOL_ERROR, bit 6 ORDER_ERROR
   * - 0x00C
     - HASH_SEED
     - RW
     - 0
     - bits 31:0, the hash seed
   * - 0x010
     - PHASE_OFFSET
     - RW
     - 0xFAC688
     - bits 3p+2:3p, the phase offset of processor p (p at reset)
   * - 0x020 + 4p
     - CREDIT_LIMIT[p]
     - RW
     - 8
     - bits 5:0, the most contexts outstanding at processor p
   * - 0x100
     - ARRIVED
     - R
     - 0
     - contexts buffered from both arrival ports
   * - 0x104
     - DISPATCHED
     - R
     - 0
     - dispatches on all links
   * - 0x108
     - RECIRCULATED
     - R
     - 0
     - dispatches of returned contexts
   * - 0x10C
     - EGRESSED
     - R
     - 0
     - contexts accepted on both egress ports
   * - 0x110
     - PROTOCOL_ERRORS
     - R
     - 0
     - protocol errors on every port since the last core reset or
       ERROR_CLEAR
   * - 0x114
     - ORDER_ERRORS
     - R
     - 0
     - ordering errors of the flow-order table since the last core reset
       or ERROR_CLEAR

Bits outside a register's fields are ignored on a write and read 0. This
covers CTRL bits 31:1, PHASE_OFFSET bits 31:24 and CREDIT_LIMIT bits 31:6, and
a CMD write with only bits above 1 set completes with ``apb_pslverr`` = 0 and
does nothing.

HASH_SEED, PHASE_OFFSET and CREDIT_LIMIT are the configuration. A write to
them is accepted only while ENABLE is 0 and DRAINED is 1, otherwise it
completes with ``apb_pslverr`` = 1 and changes nothing. The core takes a copy
of the configuration when it starts running, so a value written takes effect
at the next start, never in the run in progress. A CREDIT_LIMIT of 0 stops
dispatches to that processor.

STATUS bits are synchronized from the core domain and lag it by up to three
APB cycles. While CORE_READY is 0 the other bits read 0. All bits are sampled
at one ``pclk`` edge from one core cycle, and a bit that changes in that cycle
can show its old or its new value. Short states are not stretched. QUIET can
be 1 for a single core cycle between contexts, and a drain that ends with
ENABLE at 1 leaves the core stopped for one core cycle, so STATUS may miss
either. CMD_BUSY is also set on the APB side by the write that it reports, so
it reads 1 from the next access on.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - STATUS bit
     - Meaning
   * - CORE_READY
     - the core is out of reset and its table sweep has ended
   * - RUNNING
     - the core has loaded the configuration and accepts arrivals
   * - QUIET
     - no granted context is in flight
   * - DRAINED
     - the core is stopped, quiet, and both arrival buffers are empty
   * - CMD_BUSY
     - a command written to CMD has not yet been carried out
   * - PROTOCOL_ERROR
     - a protocol error has occurred since the last core reset or ERROR_CLEAR
   * - ORDER_ERROR
     - an ordering error has occurred since the last core reset or ERROR_CLEAR

TABLE_CLEAR is accepted only while ENABLE is 0, CORE_READY is
1 and CMD_BUSY is 0. ERROR_CLEAR is accepted while CORE_READY is 1 and
CMD_BUSY is 0. A write of 0 to CMD is accepted and does nothing. A CMD write
with a bit that is not accepted completes with ``apb_pslverr`` = 1 and does
nothing, not even the other bit.

The counters are 32 bits wide, count in the core domain and wrap at 2^32. A
core reset clears all six. From release 1.3, ERROR_CLEAR also clears
PROTOCOL_ERRORS and ORDER_ERRORS, in the core cycle in which it clears
PROTOCOL_ERROR and ORDER_ERROR. ARRIVED, DISPATCHED, RECIRCULATED and
EGRESSED are cleared only by a core reset. A read of any counter takes one
snapshot of all six in one core cycle and holds ``apb_pready`` low until it
arrives. ``apb_pready`` is 1 at most 12 APB cycles after the rising ``pclk``
edge that ends the setup phase, also for a read that follows another counter
read. While CORE_READY is 0 a counter read
completes at once with ``apb_pslverr`` = 1 and read data 0.

The read asks for the snapshot at the rising ``pclk`` edge that ends its
setup phase. Let S be the last rising edge of ``core_clk`` at or before it.
The snapshot counts an event when the port shows it no later than the cycle
below. The crossing can take one more core cycle, so an event one cycle on
either side of that cycle may fall either way. A read that follows another
counter read within three APB cycles waits for the previous acknowledge, and
its S can come up to two APB cycles later.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Counter
     - Event at the port
     - Counted by cycle
   * - ARRIVED
     - last beat of the context accepted
     - S - 2 (S - 1 in some cycles)
   * - DISPATCHED, RECIRCULATED
     - beat 0 on ``dsp_data``, which follows the grant by five cycles
     - S + 5
   * - EGRESSED
     - last beat accepted on egress
     - S
   * - PROTOCOL_ERRORS
     - first cycle of the error (gap, misplaced ``ret_last``, beat 0 without
       credit, credit pulse, runt or long arrival beat)
     - S - 1
   * - ORDER_ERRORS
     - last beat, accepted on egress, of the context whose decrement fails
     - S - 4, or up to five cycles later while the table bank is busy

Protocol errors of different ports in one cycle are each counted, and so are
ordering errors of different buckets. PROTOCOL_ERROR and ORDER_ERROR in STATUS
are set in the core cycle in which their counters count an error, and
ERROR_CLEAR clears each bit and its counter in one core cycle. In the core an
error bit at 1 therefore always comes with a count above 0, unless the counter
has wrapped.

Where an access meets the core's own events, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - a STATUS read while a bit changes
     - the old or the new value, as above
   * - a counter read while the counter counts
     - the value at the snapshot, by the table above
   * - a configuration write in the accesses that follow the write that sets ENABLE, even after ENABLE has been cleared again
     - refused until DRAINED reads 1 after the drain, because DRAINED falls within two APB cycles of the write of ENABLE. A run always uses the configuration as it stood when ENABLE was set.
   * - a configuration write while enabled or draining
     - completes with ``apb_pslverr`` = 1 and changes nothing
   * - a CMD write with TABLE_CLEAR or ERROR_CLEAR set while CMD_BUSY is 1, including the access right after an accepted one
     - refused
   * - ENABLE set while a TABLE_CLEAR runs on a stopped core
     - the core starts and RUNNING reads 1, but ``tready`` stays 0 and no arrival context is granted until the clear has ended
   * - ENABLE set while the core drains
     - the core starts only once the drain has ended (section Enable, drain and table clear)
   * - ERROR_CLEAR and an error
     - Let C be the last rising edge of ``core_clk`` at or before the rising ``pclk`` edge that completes the write. A protocol error whose first cycle is C or earlier, and an ordering error whose last beat is accepted on egress in cycle C - 3 or earlier, no longer shows in its STATUS bit or its counter after the clear. Errors of the following cycle (C + 1 for protocol errors, C - 2 for ordering errors) meet the clear. Their bit stays set, as in release 1.2, and their counter reads 1 after the clear however many errors of that kind the cycle held. For example, two credit errors of two processors in that cycle give PROTOCOL_ERRORS = 1. Later errors count on from there. An ordering error can fall later while its table bank is busy, and the crossing can move each bound by one core cycle either way.
   * - a counter read and ERROR_CLEAR
     - A snapshot taken in the clear's own core cycle holds PROTOCOL_ERRORS and ORDER_ERRORS as they stood before the clear. With S of the read and C of the write, a read whose S is C + 1 or earlier returns the counts before the clear, by the counters' table, and a read whose S is C + 2 or later returns the counts after it, one core cycle either way for the crossings. The other four counters are not affected.

Enable, drain and table clear
-----------------------------

The core is in one of three states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Behaviour
   * - stopped
     - after a core reset and after a drain. Nothing is accepted and nothing is buffered.
   * - running
     - entered from stopped when ENABLE (synchronized) is 1, loading the configuration. Arrivals are accepted.
   * - draining
     - entered from running when ENABLE is 0. No arrival is accepted. Buffered arrival contexts are still dispatched, and contexts in flight finish. The core returns to stopped only when it is quiet and both arrival buffers are empty, even if ENABLE has returned to 1 meanwhile.

An enable that returns while the core drains therefore takes effect only once
the drain has ended, so a configuration reloaded then never applies to a
context buffered or in flight under the previous one.

A table clear sets every in-flight count to 0. The core blocks new arrival
grants, waits until it is quiet, sweeps the four banks in 128 cycles, and then
lets every buffered arrival context be looked up afresh. Returned contexts are
still granted while the clear waits, so that the contexts in flight can
finish. ENABLE may be set during a clear. The core then starts as the state
table gives, but accepts and grants no arrival context until the clear has
ended. A clear is allowed with arrival contexts buffered, so that software can
recover a bucket that a changed flow hash left at 1. The recovery is: clear
ENABLE, run TABLE_CLEAR, wait until CMD_BUSY is 0 and DRAINED is 1, then set
ENABLE. A new hash seed can only be written once DRAINED is 1, that is with
both arrival buffers empty, because a buffered context keeps the bucket of the
seed under which it arrived.

ERROR_CLEAR clears PROTOCOL_ERROR and ORDER_ERROR together with
PROTOCOL_ERRORS and ORDER_ERRORS, as section Registers gives. The other four
counters are not cleared. A counter read that follows the write shows the
cleared counts at once, but STATUS can still show the old error bits until
CMD_BUSY reads 0, because the acknowledge and the bits cross into the APB
domain together. Software that keeps error totals must read both counters
before the clear, and the errors between that read and the clear are lost. A
recovery with TABLE_CLEAR should end with ERROR_CLEAR once CMD_BUSY is 0 and
DRAINED is 1, since contexts in flight during the drain can still add errors.

Resets
------

Both resets are asynchronous inputs. Each is synchronized in its own clock
domain by two flip-flops, and takes effect in the logic behind it two edges
after it is sampled. A reset acts only if a rising edge of its clock samples
it low, so a shorter pulse has no effect. The ready and valid outputs of a domain (``arr*_tready``,
``dsp_valid``, ``egr*_tvalid``, ``ret_credit``, ``apb_pready``) are forced to 0
from the first cycle in which the synchronized reset is asserted, so no port
accepts or offers a transfer while the logic behind it is in reset.

A core reset alone empties every buffer, cancels every context in flight,
clears the counters and the error bits, and sweeps the table. ``arr*_tready``,
``dsp_valid``, ``egr*_tvalid`` and ``ret_credit`` stay 0 until the sweep ends,
128 cycles after the reset. If ENABLE is still 1 on the APB side the core then
loads the configuration and runs again with no software action. APB accesses
to CMD and to the counters during a core reset complete at once with
``apb_pslverr`` = 1 and read data 0, and configuration writes are refused
because DRAINED reads 0. STATUS reads 0 with ``apb_pslverr`` = 0, and CTRL is
written and read as usual.

The APB side learns of a core reset through CORE_READY, which falls up to
three APB cycles after ``core_rst_n``. An access in those cycles still sees
the core ready. A counter read then waits and completes with
``apb_pslverr`` = 1 and read data 0, or with the values captured before the
reset if the snapshot came first. CMD and configuration writes are taken by
the usual rules, and a configuration write taken then acts at the next start.
A command that the core has not carried out when the reset hits is dropped and
never run later, since the reset clears the table and the error bits itself.

An APB reset alone returns every register to its reset value, ENABLE
included. The core then drains as if ENABLE had been cleared, and stops. Let
cycle P + n end at the nth rising edge of ``core_clk`` after the ``pclk``
edge at which the reset acts. The core sees ENABLE fall two or three core
cycles after that edge, so a start due in those cycles (a drain or the sweep
after a core reset ending with ENABLE at 1) still takes place, with the
configuration as it stood when ENABLE was set. Whether the core started then
or earlier, ``arr*_tready`` is 0 from cycle P + 5 on, or from P + 6 when the
synchronizer resolves a cycle late. The
counters and the core's error bits survive an APB reset. A command whose write
has completed is carried out in full, so a table clear is never cut short, and
CMD_BUSY reads 1 after the reset until the clear has ended. An access that is
in progress when the reset takes effect, or that starts in the first cycles
after ``presetn`` rises, waits with ``apb_pready`` = 0 until the APB logic is
out of reset, and then completes as if it had started then. A counter read
takes a new snapshot, and a write acts on the registers after their reset.

A link transfer is not affected by an APB reset. A core reset cuts the
transfers at every core port. The processors and the egress side of the
traffic manager are reset with the fabric, and the framing rules of section
Arrival ports restore the context boundaries on the arrival ports.

Rules for the neighbours
------------------------

* Every context of one flow arrives on the same arrival port.
* Processors return the flow hash unchanged.
* Dispatch and return links carry the four beats of a context on consecutive
  cycles.
* A processor starts a return only with a return credit, received as a
  ``ret_credit`` pulse with each dispatch.
* Processors and the traffic manager's egress side are reset by
  ``core_rst_n`` with the fabric.

Changes in release 1.3
----------------------

Release 1.3 changes what ERROR_CLEAR does to the two error counters and
nothing else. No port, address, field, reset value or timing relation of
release 1.2 changes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Register
     - Release 1.2
     - Release 1.3
   * - CMD bit 1, ERROR_CLEAR
     - clears PROTOCOL_ERROR and ORDER_ERROR in STATUS
     - also clears PROTOCOL_ERRORS and ORDER_ERRORS in the same core cycle
   * - PROTOCOL_ERRORS, ORDER_ERRORS
     - cleared only by a core reset
     - cleared by a core reset or ERROR_CLEAR (section Registers gives the
       outcome for an error in the clear's own cycle)
   * - ARRIVED, DISPATCHED, RECIRCULATED, EGRESSED
     - cleared only by a core reset
     - unchanged

Stepping B0
-----------

Stepping B0 keeps every port, address, field, reset value and timing relation
of release 1.3. Its changes are inside the block: a shorter head queue in each
arrival lane and clock gates for the macros and for some registers. The
outputs are the same in every cycle, ``dsp_data`` included (section Dispatch
links).
