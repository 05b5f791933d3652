RXB fabric specification
========================

The RXB fabric is the recirculation and processor handoff fabric of one
pipeline of the switch. It takes 512-bit contexts from the parser on two
arrival ports, dispatches each one to one of eight match-action processors in
the cycles in which that processor's schedule slot equals the context's phase,
takes it back on the processor's return link, and then either dispatches it
again (recirculation) or sends it to the traffic manager on one of two egress
ports. A flow-order table keeps the contexts of one flow bucket in arrival
order.

The block is one flat hardened level, ``rxb``, written in SystemVerilog and
implemented on ASAP7. It is closed at end of life at 900 MHz, and in a
faster grade at 1 GHz on the same RTL and outline (*RXB fabric
constraints*, section Speed grades). Stepping B0, release 2.0, is a new
base layout of both grades with the function of release 1.3, in which
ERROR_CLEAR also restarts the error counters (section Registers and
counters). B0 lowers the workload power by a clock gate on every macro clock
pin and on idle register groups (section Scan and clock gating). Synthesis
at ``LOOKAHEAD`` = 4 gives 64,758 cells, 16 of them SRAM macros (section
Main sizes). It is not partitioned, because both single-cycle loops (allocation
and table forwarding) would otherwise cross a partition boundary, and
because a flat run of this size reaches GDS in minutes. What is seen at the ports and registers is specified in *RXB fabric
interface*. This document gives the design behind it, with its floorplan,
clocking and budgets.

Normal operation
----------------

A context arrives as four beats on an arrival port. The arrival lane registers
each beat, pairs beats into 256-bit words and writes each word into its
context buffer. Beat 0 carries the flow hash, the phase and the done flag, and
the lane stores these with the context's bucket in per-slot flip-flops as soon
as beat 0 is registered. Once the last word is written the context is
published to the lane's head queue, and the allocator loads it into the
lane's window of ``LOOKAHEAD`` entries.

When an arrival entry enters its window it sends a lookup of its bucket to the
flow-order table. The entry becomes eligible when the answer shows no context
of its bucket in flight. The allocator then grants it to a dispatch link whose
processor has its slot open for the entry's phase, holds a dispatch credit and
has a return slot to spare. The grant increments the bucket's in-flight count.
The lane reads the context from its buffer, and the four beats pass through
the lane's source register, the crossbar and the dispatch port register.
Beat 0 leaves on ``dsp_data`` five cycles after the grant, together with a
``ret_credit`` pulse that hands the processor the return slot reserved for
this context.

The processor returns the context on its return link, with a new phase and
with the done flag set if the context is finished. The return lane takes the
reserved slot and publishes the context as soon as beat 0 is registered, so a
returned context can be granted before its last beat has arrived. A context
that is not done is dispatched again in the same way, to any processor whose
slot is open for its new phase. This is recirculation. A context that is done
is granted to an egress port with room for four beats. It leaves the egress
port under AXI4-Stream flow control, and when its last beat is accepted the
egress port recomputes its bucket and decrements the count, which lets the
next context of the bucket go.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 56 18

   * - Unit
     - Copies
     - Contents
     - Cells (estimate)
   * - ``rxb_arr_lane``
     - 2
     - receive register, framing, beat pairing, bucket hash, 64-slot buffer on
       two 64x256 macros, per-slot bucket, phase and done, free list, head
       queue in age order, source register
     - 4,000 each
   * - ``rxb_ret_lane``
     - 8
     - receive register, framing, beat pairing, 32-slot buffer on one 64x256
       macro, per-slot phase and done, per-word written flags, free list,
       reservation count, head queue in age order, source register
     - 2,600 each
   * - ``rxb_alloc``
     - 1
     - cycle counter, ten windows of ``LOOKAHEAD`` entries, schedule slots,
       credit, return-slot and egress-room counters, busy state, matching,
       grant registers, table operation registers, lookup tracking
     - 4,500
   * - ``rxb_flow_table``
     - 1
     - four 128x64 banks, per-bank operation queues, read-modify-write with
       forwarding, lookup answers, reset and clear sweep
     - 1,500
   * - ``rxb_xbar``
     - 1
     - ten 128-bit AND-OR multiplexers, each with its destination register
     - 7,500
   * - ``rxb_dsp_port``
     - 8
     - dispatch output register and ``ret_credit``
     - 150 each
   * - ``rxb_egr_port``
     - 2
     - 8-beat skid buffer, AXI4-Stream output register, bucket
       recomputation and decrement
     - 2,000 each
   * - ``rxb_regs``
     - 1
     - APB registers on ``pclk``, core state machine, crossings in both
       directions, counter snapshot
     - 1,800
   * - ``rxb_counters``
     - 1
     - six 32-bit event counters, the two sticky error bits, and the
       restart of the two error counters at ``error_clear``
     - 800

The units add up to about 50,000 cells at ``LOOKAHEAD`` = 2, the value of the
plan. These are planning estimates and were not measured unit by unit. The
measured size at ``LOOKAHEAD`` = 4 is given in section Main sizes.

Every macro, clock gate and synchronizer sits behind a wrapper:
``rxb_sram_64x256`` (fakeram7_64x256), ``rxb_rf_128x64``
(fakeregfile_128x64, both clocks on the core clock), ``rxb_clock_gate`` (the
kit's ICG cell, with ``scan_en`` as its test enable), ``rxb_sync`` (two
flip-flops per bit, each stage feeding only the next) and ``rxb_reset_sync``
(two flip-flops giving the active-high synchronous reset of a domain). With
``scan_mode`` at 1 the reset pin also drives the reset directly, OR-ed with
the second stage, so the tester controls it; in stepping B0 the pin term is
an AND with ``scan_mode`` rather than a select, because the select was
mapped with a consensus term that left the pin timed and reaching clock gate
enables in functional mode.

Every unit is clocked by ``core_clk`` except the APB side of ``rxb_regs``.
Registers use synchronous resets only, because the kit's scan flip-flops have
no asynchronous reset. Only control state is reset. Data, slot numbers and
fields are qualified by their valid bits. Register banks with a common enable
(staging registers, metadata, skid buffers) are clocked through
``rxb_clock_gate``.

Parity and grants
~~~~~~~~~~~~~~~~~

The allocator holds the free-running cycle count ``cycle[4:0]``, which is 0 in
the first cycle after a core reset ends, and sends ``parity`` (``cycle[0]``)
to every lane. Each 64x256 macro is single-port, so it is written only in
even cycles and read only in odd cycles. A word is 256 bits, so one buffer
still takes one beat per cycle in and gives one beat per cycle out. The
allocator grants only in even cycles, and its grant outputs are registers, so
a lane sees a grant decided in cycle ``g`` during cycle ``g+1`` and reads
word 0 in that odd cycle and word 1 in cycle ``g+3``. The source register then
holds beats 0 to 3 in cycles ``g+3`` to ``g+6``, the crossbar destination
register one cycle later, and the dispatch port register one cycle after that.
A source is granted at most once every four cycles, so a second grant of one
source continues its beats without a gap.

Arrival lane
~~~~~~~~~~~~

The lane frames the AXI4-Stream beats by the rules of *RXB fabric interface*,
section Arrival ports. Its beat count restarts after every beat with
``tlast``, a context whose ``tlast`` comes early is discarded whole, and a
fourth beat without ``tlast`` is followed by discarding up to the next
``tlast``. Each of these pulses ``proto_err`` once. A free slot is taken at
beat 0, and ``tready`` is offered at a context boundary only when one exists.
Beats 0 and 1 form word 0, and beats 2 and 3 word 1. Slot bit 5 selects the
macro, and the address is the other five slot bits and the word bit. The
bucket is computed from beat 0 with the hash seed of the running
configuration.

The context is published, and ``arrived`` pulses, only once word 1 has been
written. A discarded context is never published, and its slot returns to the
free list. The head queue shows the oldest published context that the
allocator has not taken, and it can be taken every cycle. After a grant the
slot returns to the free list once word 1 has been read. ``empty`` is 1 when
no slot holds a buffered context. A context still being received does not
count. ``tready`` is
gated with the inverted reset after its register, so it is 0 from the first
cycle of a reset.

The head queue is a head register in front of a ring of
64 - ``LOOKAHEAD`` - 2 entries, 58 at ``LOOKAHEAD`` = 4, and the lane takes
``LOOKAHEAD`` from the top level. The allocator takes the head into a staged
entry beside the lane's window and moves the staged entry into the window when
the window's last entry is free. The window fills from its first entry, so the
head is refused only while the staged entry and all ``LOOKAHEAD`` window
entries are occupied, and only in such a cycle can the ring grow. These
contexts, the head and every queued context each hold a slot of the buffer, so
the ring never holds more than 64 - ``LOOKAHEAD`` - 2 contexts. The bound is
reached when arrival grants stop with the buffer full, and the ring is then
full. A push that finds the ring full without a pop in the same cycle fails an
assertion of the RTL. The read and write pointers wrap from the last entry to
entry 0, and the count runs from 0 to 58, so pointers and count are 6 bits
wide. Up to release 1.3 the ring had 63 entries, five of which no input could
fill.

Return lane
~~~~~~~~~~~

The lane counts reservations. Every ``ret_credit`` pulse to its processor adds
one, and beat 0 of a return uses one and takes a free slot. A return that
finds no reservation is dropped whole. The lane frames a return by counting
four beats from beat 0, whatever ``ret_last`` says, and pulses ``proto_err``
once for a context with a gap, a misplaced or missing ``ret_last``, or no
reservation. Beats that arrive after a gap are still written to their words.

A return is published in the cycle after beat 0 is on ``ret_data``, so its
head is valid one cycle later. Word 0 is written in the first even cycle in
which beats 0 and 1 are both held, which is always before its read. A slot is
freed only when both words have been written and both have been read, and
``slot_freed`` pulses once for it. The second condition matters after a gap,
because a beat that arrives late must never be written into a slot that has
already been given to another context.

Allocator
~~~~~~~~~

The allocator holds, for each of the ten buffers, the oldest ``LOOKAHEAD``
contexts in age order. It loads at most one entry per source per cycle from
the lane's head queue. Arrival entries hold slot, bucket, phase, done and
their lookup state. Return entries hold slot, phase and done. Requests are
evaluated every cycle and granted in even cycles.

An entry that is not done requests dispatch link ``p`` when all of these
hold:

* ``slot[p]`` equals the entry's phase.
* ``outstanding[p]`` is below ``CREDIT_LIMIT[p]``.
* Link ``p`` is not busy.
* ``avail[p]``, the free unreserved slots of return lane ``p``, is at least 1
  for a return entry and at least ``RET_RESERVE`` + 1 for an arrival entry.

An entry that is done requests an egress port that is not busy and has room
for four beats. An arrival entry may request only while arrival grants are
enabled, its lookup answer is known, its tracked count is 0 and no older entry
of its own window has the same bucket. An arrival entry of port 1 is also
masked while the window of port 0 holds an entry of the same bucket, unless
the entry has been passed over. An entry of port 1 that was in its window
in the cycle of a grant to port 0 of its bucket is marked passed over when
that grant is registered (an entry that lands from the stage at the end of
that cycle is not), and the mark is cleared when a grant to port 1 of that bucket is
registered. While a passed-over entry of port 1 holds a bucket, every entry
of port 0 with that bucket is masked instead. Port 0 therefore wins a fresh
meeting, and port 1 waits for at most one context of port 0 at each meeting,
so a flow on port 0 cannot keep a context of port 1 waiting without bound.
These priorities are computed from the window contents and the grant
registers, never from the same cycle's grants, so two entries of one bucket
are never granted together. The message model holds each masked entry only
while the entry that masks it is eligible, which allows every grant that
these rules allow.

Matching gives at most one grant per source and per destination in a cycle,
with rotating priority. The order among requesters of one resource is free.
A granted source and its destination are busy for four cycles. Request,
match, window pop, the counter updates and the next cycle's request form one
cycle, so the windows, busy state and every counter below live inside the
allocator, which is placed as one compact group.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Counter
     - Reset value
     - Updates
   * - ``outstanding[p]``
     - 0
     - +1 per dispatch grant to ``p``, -1 per ``dsp_credit[p]`` pulse
       (registered at the input). A pulse at 0 is a protocol error and is
       ignored.
   * - ``avail[p]``
     - ``RET_SLOTS`` (32)
     - -1 per dispatch grant to ``p``, +1 per ``slot_freed`` of lane ``p``
   * - ``room[e]``
     - ``SKID_BEATS`` (8)
     - -4 per grant to egress port ``e``, +1 per ``beat_out`` of port ``e``
   * - in flight
     - 0
     - +1 per arrival grant (the context's first transfer), -1 per egress
       decrement. ``quiet`` is 1 at 0.

A grant takes the return slot at once, although the lane counts the
reservation only when ``ret_credit`` leaves five cycles later, so ``avail``
never shows a slot that the lane might still give away.

Flow-order table
~~~~~~~~~~~~~~~~

The table holds a 4-bit in-flight count for each of the 8,192 buckets.

.. list-table::
   :header-rows: 1

   * - Bucket bits
     - Selects
   * - 1:0
     - bank (one of four 128x64 banks)
   * - 8:2
     - word (one of 128)
   * - 12:9
     - count within the word (bits ``4c+3:4c``), written under the bit mask

The allocator sends the table three kinds of operation, each from a register,
one cycle after the event: decrements from the egress ports, increments for
the arrival grants of the previous cycle, and lookups of entries that have
just entered a window, tagged with the arrival port and slot. Every cycle's
operations enter the in-order queue of their bank in one order: decrements
(egress port 0, then 1), increments (arrival port 0, then 1), then lookups.
Each bank performs one operation per cycle. The read is issued from a
registered address, the data returns in the next cycle, and the new count is
written under its mask at the end of that cycle. An operation on the same
count issued in that next cycle takes the forwarded count instead of the stale
read. A lookup answer (``ans_valid``, ``ans_tag``, ``ans_count``) is
registered and holds the count after every earlier operation.

An entry whose lookup is issued in cycle ``t`` watches every increment and
decrement of its bucket issued after cycle ``t`` and adds them to the answer
when it arrives, then keeps tracking. Operations of cycle ``t`` itself are
already in the answer. The busy bit is therefore exact when the answer
arrives and afterwards, and the allocator never reads a macro inside its loop.
The watch takes the registered operations, one cycle after a grant. This is
safe only because grants are two cycles apart, so the younger entry of a
bucket sees the increment before its next chance of a grant.

An increment of a nonzero count or a decrement of a zero count pulses
``order_err`` and leaves the count at its bound. Decrements and increments are
never held back. Each bank's queue holds six operations. Lookups are issued
only in odd cycles, and only to a bank whose registered ``bank_room`` is 1,
which the bank sets when at most one operation is left in its queue at the
end of a cycle, so that the queue is empty once that one is dequeued.
Increments therefore reach the table in odd cycles and lookups in even
cycles, and the registered ``bank_room`` always includes the lookups of the
previous issue.
Answers leave a bank in queue order, so an answer belongs to the oldest
pending lookup of its port, and its tag identifies the entry.

After a core reset the table writes 0 to all 128 words of the four banks at
once, which takes 128 cycles, and holds ``sweep_busy`` meanwhile. A table
clear runs the same sweep. It starts only when the core is quiet and the
queues are empty, and ``table_cleared`` pulses when it ends. At that pulse
every arrival window entry is marked known with count 0, including entries
whose lookups were in flight or never issued, because the table is all zero
and nothing is in flight.

Crossbar, dispatch ports and egress ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar has ten sources (arrival lanes first, then return lanes) and ten
destinations (dispatch links first, then egress ports). Each destination
registers, every cycle, the beat of the one source whose one-hot destination
selects it. The multiplexer of each destination is placed next to that
destination, so the band carries each source bus once. Only ``dst_valid`` and
``dst_last`` are reset. The layout keeps this only in part: on the placed
design of commit 69ee35b the multiplexer and register of destination 7 stand
at x = 250 to 286 um, between the band and the middle of the die, and its
dispatch port's registers at x = 407 to 440 um carry the beat the rest of
the way; the worst placed path into that register arrives at 890.8 ps.

The dispatch port registers the beat once more and drives ``dsp_data``,
``dsp_valid`` and ``dsp_last``. It sends ``ret_credit`` with the first valid
beat after a last beat or after reset. Both valid outputs are gated with the
inverted reset after their registers. The crossbar loads zero into an idle
destination, and the data register of the port is clocked only while a beat
arrives, in the cycle after the last beat, during a core reset and for two
cycles after it. It therefore holds zero between dispatches, and ``dsp_data``
is the same in every cycle as when the register was loaded every cycle.

The egress port takes beats from its destination register without flow
control, because the allocator grants only into free room. A beat goes
straight into the output register when the skid buffer is empty and the output
register is empty or is being accepted, and otherwise into the 8-beat skid
buffer. ``beat_out`` pulses for every beat that enters the output register,
from the crossbar or from the skid buffer, and gives one beat of room back to
the allocator. Beat 0 of a context is on ``tdata`` five cycles after the
grant when the port is not stalled. The egress port recomputes the bucket from
beat 0 with the running hash seed, and when the last beat is accepted it
pulses ``dec_valid`` with the bucket and ``done`` for the counters.
``tvalid`` is gated with the inverted reset after its register.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

The APB side of ``rxb_regs`` holds the registers of *RXB fabric interface*,
section Registers. The core side holds the state machine of section Enable,
drain and table clear and the copies of the configuration, which it loads on
entering running. The core enables follow from its state.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Core signal
     - Value
   * - ``arr_accept``
     - running, the sweep has ended and no clear is in progress
   * - ``arr_grant_en``
     - running or draining, and no clear is in progress
   * - ``lookup_en``
     - no clear is in progress
   * - ``core_ready``
     - out of reset and the first sweep has ended
   * - ``drained``
     - stopped, quiet and both arrival lanes empty

A table clear sets ``clearing`` on the command, pulses ``clear_start`` once
the core is quiet and the table is idle, and ends at ``table_cleared``.
``rxb_counters`` registers the event pulses of each cycle, adds them to the
six counters and sets the sticky error bits. Every source of an error has its
own pulse: each arrival lane and each return lane, the credit check of each
dispatch link, and the count update of each table bank. Errors of different
sources in one cycle therefore each count. A set wins over an ``error_clear``
in the same cycle.

In release 1.3 ``error_clear`` also restarts PROTOCOL_ERRORS and ORDER_ERRORS
in the cycle in which it clears the sticky bits. Each of the two counters is
loaded with 1 when an error of its kind is registered in that cycle and with
0 otherwise, so such an error keeps its sticky bit and counts once, however
many sources pulsed. ARRIVED, DISPATCHED, RECIRCULATED and EGRESSED are still
cleared only by a core reset. *RXB fabric interface*, section Registers, gives
the outcome at the ports.

The change is made in metal on the base layers of release 1.2 with its spare
cells, and that fixes the rule for the clear's own cycle. The routed netlist
of either grade has no net that carries a cycle's increment, because each
error counter's adder is a tree of full adders that adds the registered error
bits and the counter bits together. Rebuilding an increment of up to 18 for
PROTOCOL_ERRORS would need far more XOR gates than the clusters near the
counters hold (one XOR2 each). The sticky bit's next state is at hand, and in
the clear's cycle it is 1 exactly when an error of its kind is registered.
Bit 0 of each counter therefore takes a spare AO22, used as a 2:1
multiplexer, that selects the sticky bit's next state while ``error_clear``
is 1. The 31 upper bits of each counter take the core reset or
``error_clear`` as their reset term, on two new nets built from a spare NAND2
and spare inverters.

Recirculation pipeline
----------------------

A returned context reaches its next processor in 8 cycles, first beat in to
first beat out, when its slot is open and nothing contends, and in 9 cycles
when the grant has to wait one cycle for an even cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - beat 0 on ``ret_data``, sampled by the lane's input register
   * - 1
     - slot taken from the free list, phase and done written, slot pushed to
       the head queue
   * - 2
     - head valid, window entry loaded at the end of the cycle, word 0
       written if the cycle is even
   * - 3
     - request and grant if the cycle is even, word 0 written otherwise
   * - 4
     - grant register at the lane, read of word 0
   * - 5
     - read data, beat 0 selected into the source register
   * - 6
     - source register, crossbar multiplexer
   * - 7
     - destination register
   * - 8
     - beat 0 on ``dsp_data`` with ``ret_credit``

The table shows a beat 0 that arrives in an odd cycle. When beat 0 arrives in
an even cycle, cycle 3 is odd, the grant is made in cycle 4 and every later
step moves one cycle, so beat 0 leaves in cycle 9. Word 1 is written in
cycle 4 or 5 and read in cycle ``g+3``, which is 6 or 7. Reads therefore trail
writes at every word.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Count
     - Use
   * - arrival buffers
     - fakeram7_64x256, single port
     - 33.25 x 46.8
     - 4
     - two per arrival port, 32 contexts each
   * - return buffers
     - fakeram7_64x256, single port
     - 33.25 x 46.8
     - 8
     - one per return link, 32 contexts
   * - table banks
     - fakeregfile_128x64, one read and one write port
     - 8.36 x 33.6
     - 4
     - one per bank, 2,048 counts each

The pins of both macros are on their left edge on M4, and the macros block
M1 to M4. The kit gives these macros typical-corner timing only and no usable
simulation model. The project therefore writes its own models of both, with
the Liberty pin names. The 64x256 model writes on a clock edge with
``ce_in`` and ``we_in`` and otherwise loads the addressed word into
``rd_out``, which holds until the next read. The 128x64 model loads
``rdata_out`` on ``rclk`` with ``ren_in`` (old data on a write to the same
address) and writes under the mask on ``wclk`` with ``wen_in``. Read data
appears 218 ps after the clock edge in the timing view, and the macro
instances are derated by 10% at every corner because they have only a typical
view. Every figure that rests on the macros' timing is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, func
     - Period, shift
     - Uncertainty, setup and hold
   * - core clock
     - ``core_clk``
     - 1.111 ns
     - 10 ns
     - 33 ps, 10 ps
   * - APB clock
     - ``pclk``
     - 10 ns
     - 10 ns
     - 33 ps, 10 ps

The two clocks are asynchronous. Every crossing goes through ``rxb_sync``.
ENABLE crosses into the core as a level on its own synchronizer. The
configuration crosses as a held copy of the three registers on the APB side,
which the core samples only while the synchronized ENABLE is 1 and it is
stopped. The held copy follows the registers only while ENABLE is 0 and the
core's synchronized ENABLE, sent back through a two-flop synchronizer (the
echo), also reads 0. It is therefore steady from the write that sets ENABLE until the
core can no longer load it, through configuration writes (refused unless
ENABLE is 0 and DRAINED is 1) and through an APB reset, which returns the
registers and ENABLE to their reset values at one ``pclk`` edge. The copy
also follows the registers in the two APB cycles after an APB reset, in which
the echo can still read 1. Without that, a CTRL write completing in those
cycles would freeze the configuration of before the reset. Where an APB
reset follows the write of ENABLE before the echo has risen, or acts on a
running core, the copy can thus change one APB cycle after ENABLE falls. The
core sees the fall within three core cycles, so it can no longer load by
then. Commands
and counter snapshots use four-phase level handshakes. The snapshot is six
32-bit registers in the core domain, captured in one cycle at the request and
read on the APB side only while the synchronized acknowledge is 1. STATUS
bits cross back as levels. Every crossing path is bounded by a maximum delay
of one core period without clock latency and has no hold check. The reset
synchronizers, the state machine and what each reset does at the ports are
specified in *RXB fabric interface*, sections Resets and Enable, drain and
table clear.

Two further cases follow from those rules. A processor that never returns a
context keeps QUIET at 0, so a drain or a table clear waits until a core
reset. A core reset that cuts an arrival context off leaves the parser to
send the rest of it, which the lane discards as a runt, so PROTOCOL_ERRORS
reads 1 after such a reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - Use
   * - ``func``
     - functional operation at 900 MHz or 1 GHz, ``scan_mode`` and ``scan_en`` at 0
   * - ``shift``
     - scan shift at 100 MHz on both clocks, ``scan_mode`` and ``scan_en`` at 1

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Checks
   * - ``SS``
     - 0.63 V, 100 C, fresh
     - setup, hold
   * - ``SS_EOL``
     - as ``SS``, every cell delay 4% slower
     - setup (binding), hold (aged)
   * - ``TT``
     - typical
     - clock slew, power
   * - ``FF``
     - fast, fresh
     - hold

The ``SS_EOL`` Liberty is derived from the kit's SS files by a project script
at build time. A derate of 5%, early and late, is applied on top of every
corner in the constraints.

Scan and clock gating
---------------------

Every flip-flop is on a scan chain. There are 24 chains of at most 1,000
flip-flops, 23 on ``core_clk`` and chain 23 on ``pclk``, so no chain mixes
clocks. The stages of a synchronizer are stitched one after the other, so
each stage still feeds only the next, and no chain ends on a first stage.
Flip-flops are swapped to scan flip-flops after the floorplan and stitched by
location after the first global placement. ``scan_en`` is the test enable of
every clock gate, so the gated registers shift. The clock gates sit at the
last level of the clock tree.

Clock gates of the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock pin of a macro is driven by its own ``rxb_clock_gate`` in the
macro's wrapper, enabled by the access strobe of that port, so the pin is
clocked only in cycles with a read or a write. The strobes are those that
drive the macros' enable pins, and each comes from registers through a few
gates.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Macro
     - Pin
     - Enable
     - Source of the strobe
   * - arrival buffer (64x256)
     - ``clk``
     - ``ce_in``
     - the grant registers (``gnt_valid``, ``gnt_slot`` bit 5) for the read
       of word 0, and in the other cycles the lane's receive and hold
       registers for a write or ``beat_stage`` for the read of word 1,
       selected by the lane's parity flop
   * - return buffer (64x256)
     - ``clk``
     - ``ce_in``
     - the same registers of the return lane
   * - table bank (128x64)
     - ``rclk``
     - ``ren_in``
     - the bank's head register while no sweep runs
   * - table bank (128x64)
     - ``wclk``
     - ``wen_in``
     - the execute register of an increment or decrement, or the sweep

In scan shift ``scan_en`` opens every macro gate, and the wrappers hold the
write strobes (``we_in``, ``wen_in``) at 0 while ``scan_en`` is 1, so the
shifting registers never write a macro. After the first edge of a core reset
the buffers' strobes are 0 and their clocks stop. Each bank's write clock runs
through the reset and the table sweep that follows it, and its read clock
stops until the sweep ends. A macro loads its read data only on a clocked
read, so the read data holds the last word read while the clock is stopped,
as it does across a write.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The groups below were clocked in every cycle in release 1.3 and load in few
cycles of the workload. Each is clocked through an ``rxb_clock_gate`` whose
enable comes from registers through at most a few gates, away from the
allocator's match and the error counters, which set the setup margin at
1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Registers
     - Flip-flops
     - Enable
     - Enabled cycles on the workload
   * - allocator, ``request_upto``
     - 400
     - ``cycle[0]``, the cycle before a grant cycle
     - half
   * - allocator, ``gnt_slot``, ``gnt_dest``, ``op_inc_bucket``
     - 178
     - ``cycle[0]`` = 0, the grant cycle
     - half
   * - dispatch ports, ``dsp_data``
     - 1,024
     - the port's incoming and output valid bits, the core reset and its two
       delayed copies
     - about half
   * - return lanes, free slot masks
     - 256
     - a slot taken (``take``), a read done (``beat_stage[1]``), a deferred
       free, the core reset
     - about a quarter
   * - registers, counter snapshot
     - 192
     - ``capture``
     - one per counter read

The allocator's grant outputs and its increment buckets are read only with
their valid bits, which are 0 after a cycle without grants, so they keep
their values in the other cycles instead of loading zero. The request
prefixes are read only together with ``accept``, which is 0 outside grant
cycles.

A flip-flop that is clocked and holds its value takes about 1.1 uW at
900 MHz on the workload (the counter snapshot of release 1.3), so the five
gates save about 1.3 mW of flip-flop clock power before the clock gates' own
power. The event and error counters (192 flip-flops, about 0.15 mW to save),
the configuration copies, the arrival lanes' free lists, the flow table's
answer registers and ``written`` save less than 0.2 mW each and stay on the
free-running clock. The crossbar's destination registers of the dispatch
links would save about 0.5 mW, but their enable is the OR of the sources'
selects across the crossbar band, which arrives with the data, so they also
stay ungated.

Floorplan
---------

The die is the bounding box of an L, twice as wide as it is high. The
outline at RTL freeze is 440.64 x 220.32 um (``die_area_um2`` 97,081.8),
derived in section Main sizes. The notch covers the top right 40% of the
width and 45% of the height (176.256 x 99.036 um). It holds no cell, macro,
power grid or wire on any layer, and the LEF abstract declares the L outline
so that the traffic manager's input stage can be placed in it. The bottom
band spans the full width and 55% of the height (121.284 um), and the left
arm spans 60% of the width (264.384 um) above it. *RXB fabric floorplan*
gives the exact places and the outline on which the layout figures so far
were measured.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Group
     - Placement
   * - return buffers
     - a row along the bottom edge in processor order, flush with the edge,
       in four mirrored pairs whose pins face a shared channel of 43.66 um.
       The backs of neighbouring pairs abut and the end macros are flush with
       the left and right edges, so no short row is left anywhere in the row.
   * - return lanes
     - in the channel of their pair, each next to its own macro
   * - dispatch ports
     - above the row, each above its processor's macro
   * - crossbar
     - a horizontal band above the dispatch ports across the full width,
       each destination multiplexer beside its destination
   * - allocator
     - in the band just west of the inner corner of the L
   * - table banks
     - a row under the left arm between the band and the arrival macros,
       west of the allocator, mirrored so that their pins face east, at a
       pitch of a whole number of M5 tracks with a track just inside each
       bank's pin strip, each bank's logic in the gap at its pins
   * - arrival buffers
     - a row along the top edge of the left arm, flush with it, macros 0 and
       1 for port 0 and macros 2 and 3 for port 1, the eastern macro flush
       with the notch's vertical edge. The macros stand 20 um apart with
       their pins facing west, so every macro's pins face a gap that holds
       its lane's logic and none faces the back of a neighbour.
   * - arrival lanes
     - in the gaps of their macros and in the 71.4 um strip between the row
       and the left edge, which also holds the receive registers
   * - egress ports
     - under the notch's horizontal edge
   * - registers and counters
     - at the left edge, below the arrival ports

Macros are either abutted back to back, flush with an edge, or at least 14 um
from other macros, so that every row gets well taps. No macro stands in the
band under the notch, which must carry the ten source buses (1,280 wires).
No other bus runs along the band.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 34 12 28

   * - Edge
     - Ports
     - Pins
     - Layers
   * - bottom
     - processor links, processor 0 at the left
     - 2,096
     - M5
   * - left, beside the left arm
     - arrival ports, port 0 at the top
     - 262
     - M4
   * - left, y = 50 um
     - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``
     - 4
     - M6
   * - left, below the clock
     - APB and scan ports
     - 131
     - M6
   * - notch, horizontal edge
     - egress ports, port 0 to the west
     - 262
     - M5

Each processor owns 55.08 um of the bottom edge. The return macros cover 266
of the edge's 440.64 um and block M1 to M4, so the bottom pins are on M5,
which runs over the macros. The return link pins of processor ``p`` (its 131
``ret_*`` bits) sit over the half of the shared channel next to its lane, and
its dispatch link pins (its 131 ``dsp_*`` bits) sit over its own macro and
run straight up to the dispatch port above the row, whose output registers
are fenced in the 12 rows just above the macro (*RXB fabric floorplan*,
section Macros). The return pins have a
pitch of about 160 nm and the dispatch pins about 250 nm, against 48 nm
tracks on M5, and M7 remains free for the routes over the macros. The APB and
scan pins lie on M6 beside return buffer 0, which blocks only M1 to M4.

Power grid
~~~~~~~~~~

Signals route on M2 to M7. M8 (horizontal) and M9 (vertical) carry the power
mesh, which is fed at the block's M9 pins over the L only. Below them power
uses the M1 and M2 follow-pin rails, sparse vertical straps on M5 and via
stacks. The M4 supply pins of each macro are joined by a macro grid on M5.
The static drop is at most 2% on each rail, measured from the block's M9
pins, with 4 mW for each 64x256 macro and 2 mW for each 128x64 macro at full
load (56 mW for the 16 macros).

Spare cells
~~~~~~~~~~~

The base layout carries spare cells, so that a late functional fix can be
made in metal and via layers alone. The spares stand in clusters, each of
which holds what a typical control fix needs. All of them are LVT, like
the flip-flops and most of the logic.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Cell
     - Count
     - Use in a fix
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties every input of the cluster low until the cell is used
   * - ``NAND2x1_ASAP7_75t_L``
     - 1
     - a term added to an enable or a condition
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - the same, in the other polarity
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - an inverted polarity, and the select inverter of the multiplexer
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - a new load split off a net, or a delay on a hold path
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - AND-OR-invert, two product terms
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - OR-AND-invert, two sum terms
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - a compare, parity or toggle bit
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - a 2:1 multiplexer with one inverter, since the library has no
       multiplexer cell
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - one added state bit, without scan and without reset

A cluster is one run of 11 cells, 4.806 um long in one row (1.298 um2). The
x1 and x2 drives suit the short nets of a local fix and load a net that a
fix taps no more than the gates already on it.

The clusters are placed after the placement stage's repairs and
legalization, in free runs of the rows, so that no placed cell moves and the
repairs see the same placement with or without spares. Their places follow
the logic's density.
The die is divided into 15 columns and 8 rows of tiles of 29.38 x 27.54 um,
whose centres lie within 28.5 um of every point of the tile. Each tile that
holds cells gets a cluster at the median of its cells, moved to the nearest
free run of a row, clear of macros and their halos, the dispatch fences,
the notch, blockages and taps. A tile in which control registers make up at
least half of the flip-flops gets a second cluster beside the first.
Control registers are all registers except the context data of the lanes,
dispatch ports, crossbar and egress ports and the stored entries of the
queues and skid buffers, so the second clusters fall in the allocator, the
flow-order table, the registers and counters and the ports' state, and not
in the crossbar's wide data paths. Last, every free point of the rows,
sampled at 2 um, must lie within 28 um of a cluster's centre. A point out of
reach, such as a row piece beside a macro far from the median of its tile,
gets a cluster of its own half a reach beyond it. The 2 um under the 30 um
bound leave room for legalization and for the buffers that repair and the
clock tree place later.

On the 440.64 um outline about 99 tiles hold cells, about 20 row pieces need
a cluster of their own and about 10 tiles are dominated by control
registers, so the plan is 110 to 150 clusters. The first layouts of release
1.2 got 129 clusters in both grades (1,419 cells, about 1.3% of the placed
cells, 167.4 um2); the B0 layouts, whose clusters fill the runs left after
the repairs, get 125 clusters at 900 MHz (1,375 cells, 1.2% of the placed
cells, 162.2 um2) and 120 (1,320 cells, 155.7 um2) at 1 GHz, which the 46% utilization target
includes.

One cluster serves a fix of up to nine gates and one flip-flop within 30 um
of any cell, such as a changed enable, a corrected select or one added
state bit. A larger fix draws on the neighbouring clusters, which lie
about 30 um apart. The spare flip-flop has no scan and no reset, so an added
state bit is not tested by scan and takes its reset through a gate on its
D input.

Every input of a cluster is tied to the cluster's own tie-low net, every
output is left open, and the cells and tie nets are ``dont_touch``, so no
repair resizes, buffers or removes them. The flip-flops' clock and data
inputs are tied too, so they are neither scan cells nor sinks of the clock
tree, and the tree builder passes them by. The cells are named
``spare_N_tie`` and ``spare_N_I_KIND`` for cluster ``N`` and place ``I`` in
the cluster (``spare_17_8_ao22``), and their tie nets ``spare_N_tie_lo``, so
that an ECO's frozen layout can name them. The floorplan check holds the
placed and routed layouts to this plan: the cluster count and content, the
largest distance from a standard cell to a cluster's centre (30 um), every
input on its cluster's tie net, no output loaded, and no spare on a scan
chain or a clock net.

Clock tree
~~~~~~~~~~

Skew is at most 80 ps and insertion delay at most 350 ps on each clock, at
every corner. Maximum transition is 70 ps on clock nets. The registers on
port paths must be balanced to within 30 ps of the mean clock arrival,
because the port budgets count from that mean, and input-port registers must
be clocked no later than the mean, because every input's minimum delay is 0
and a late register would need hold buffers on up to 1,360 input bits.

``core_clk`` enters on M6 at the left edge at y = 50 um, just above return
buffer 0. The trunk is built by the project's script from the sink
locations, and the tree builder grows only the leaf trees below it.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Cell
     - Place and load
   * - root
     - ``BUFx16f``, SLVT
     - beside the clock port, one for each clock
   * - centre (``core_clk``)
     - ``BUFx16f``, SLVT
     - centroid of all the clock's sinks, drives the two taps
   * - taps
     - ``BUFx12f``, SLVT
     - ``core_clk``: two, each at the centroid of its region. The regions
       start as the two halves of the sinks across the longer side of their
       spread, and each sink then goes to the nearest tap that has room, in
       the order of what it would lose at its second choice, until no sink
       moves; no tap takes more than 60% of the sinks. ``pclk``: one, driven
       by its root. A trunk run longer than 120 um gets repeaters.
   * - leaf trees
     - ``BUFx4`` to ``BUFx12f``, SLVT
     - grown by the tree builder below each tap, aiming at 60 ps slew and
       40 ps skew
   * - clock gates
     - ``ICGx2``, ``x3``, ``x4``
     - at the last level, each driving its registers directly, sized by its
       load (up to 8, up to 16, more)
   * - macro clock gates
     - ``ICGx8DC``
     - one for each macro clock pin, fixed beside the pin from placement
       on, so that its output is a leaf net of about 2.5 um; a macro clock
       pin loads it like 25 register clock pins

A clock gate over more than 24 registers, or over a spread of more than
30 um, is copied, one copy for each cluster of its registers, so that no
buffer level comes behind a gate (682 copies on the 400 um die at commit
36af7b9). The clock pin of each macro clock gate is a sink among the
registers of the leaf clusters, and the macro clock pin behind it arrives
one gate delay later.

The two halves of equal sink count that releases 1.0 to 1.3 used split the
L at x = 173 um, and the registers just east of that line took their clock
from a tap 70 um further east, so their clock crossed the die twice. The
regions of B0 give those registers to the western tap.

Trunk nets, that is every clock net that reaches no register or macro clock
pin, are routed on M6 and M7 only, and leaf nets on M2 to M5. The kit's width
table (``LEF58_WIDTHTABLE`` 0.032 0.16 0.288 ...) has no double width on M6
and M7. A rule of twice the width was written by the router as the least
width, with 8.7 mm of taper, so the long nets of the built trunk (root,
centre and taps) take the first wide width, 0.16 um, with 0.072 um spacing,
and route with it in full. The tree builder's own levels take no rule. A
project script reports each clock net's routed length by layer and fails on
any trunk wire below M6.

The tree was measured by ``make clock-tree`` on the routed layout of commit
857f54c (the flow's SPEF, one session a corner). Latency includes the 5% late
derate.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Corner
     - ``core_clk`` latency
     - ``core_clk`` skew
   * - ``SS_EOL``
     - 272.4 to 321.5 ps
     - 49.1 ps
   * - ``SS``
     - 263.5 to 311.0 ps
     - 47.5 ps
   * - ``TT``
     - 201.4 to 237.9 ps
     - 36.5 ps
   * - ``FF``
     - 168.3 to 199.6 ps
     - 31.3 ps

The latency of ``pclk`` is below 129 ps, with under 3 ps of skew, at every
corner. The tree builder balances each tap's tree alone; on the fenced
floorplan of commit 69ee35b one tap's tree came out a level shallower and
44 ps early (skew 76.2 ps at ``SS_EOL``), so the flow puts buffers ahead of
an earlier tap while its latest register is more than 20 ps ahead of the
other tap's (none were needed on the layout of 857f54c, whose taps' latest
registers were 0.4 ps apart by the placement estimate). Every buffer that
the stage places keeps a micron clear of the M5 supply straps, so that the
trunk can drop from M7 to its pin without a jog on a lower layer. Figures read on the 400 um die of commit 36af7b9 were wrong,
because nets there shared names with cells and the timer read 671 clock nets
without parasitics. Repair after the tree and the ECO stage are described in
*RXB fabric floorplan*, section Flow.

Sign-off's clocks check measures the port registers against the mean
arrival: on the layout of commit 857f54c the farthest of the 2,735
``core_clk`` port registers is 13.5 ps from the mean at ``SS_EOL``
(``g_egr[0].u_egr_port.dec_valid``), within the 30 ps of this plan. On the
layouts of release 1.1 the farthest is 14.7 ps from the mean in the
900 MHz grade and 26.0 ps in the 1 GHz grade.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Budget
     - Value
     - Derivation
   * - period
     - 1,111 ps
     - 900 MHz
   * - after setup uncertainty
     - 1,078 ps
     - 1,111 - 33
   * - fresh SS delay, near paths
     - about 985 ps
     - 1,078 / (1.04 x 1.05), the 4% ageing and the 5% late derate
   * - derate on unshared latency
     - about 31 ps
     - 300 ps x 1.04 x (1.05 - 0.95), late launch against early capture
   * - fresh SS delay, far paths
     - about 886 ps
     - (1,078 - 31 - 80 ps skew) / 1.092
   * - inside, processor links
     - 666 ps
     - 1,111 - 445
   * - inside, arrival ports
     - 556 ps
     - 1,111 - 555
   * - inside, egress ports
     - 611 ps
     - 1,111 - 500
   * - inside, APB
     - 5 ns
     - 10 ns - 5 ns

The 1 GHz grade keeps the uncertainty, the derates and each port's share of
the period, and its budgets are derived the same way in *RXB fabric
constraints*, sections Port budgets and Far paths.

The crossbar and allocator paths are planned against the far-path figure.
Every signal port is registered next to its pin, so a port path is one
register, the pin buffer and the wire between them, and even the arrival
budget, less the uncertainty and 30 ps of register offset, leaves about
450 ps of fresh delay for it. The reset is a far path to every controlled
register and to the gates on the ready and valid outputs, and is buffered as
a tree. Maximum transition is 120 ps on data nets. SLVT cells are at most 25%
of the cells. The paths to watch are the two single-cycle loops and the
crossbar band.

Main sizes
----------

**Outline.** The L's area is ``W x H - 0.4 W x 0.45 H = 0.82 W H``, that is
``1.64 H^2`` at ``W = 2 H``. The macros take
``12 x 33.25 x 46.8 + 4 x 8.36 x 33.6 = 18,673 + 1,124``, that is 19,797 um2.
The outline was set at RTL freeze from the area measured on the first routed
layout (commit 36af7b9): 16,481 um2 of standard cells, which includes the
scan flip-flops and the buffers of repair, and the macros, 36,278 um2 in all.
At 46% this needs an L of 78,865 um2, which gives a width of
``sqrt(2 x 36,278 / (0.46 x 0.82)) = 438.6 um``. The height is rounded to a
multiple of 2.16 um, so that rows and M4 tracks meet at the top edge, and the
die is 440.64 x 220.32 um with an L of 79,626 um2. The first
plan had 8,200 um2 of cells, 28,000 um2 in all and an outline of about
390 x 195 um. It counted the synthesized cells only, and on the 400 um die
the cells of repair took the routed layout from the 46% of its floorplan to
54.8% of the L.

**Channels.** Eight return macros and four channels fill the bottom edge:
``8 x 33.25 + 4 x 43.66 = 440.64 um``. A channel of 43.66 x 46.8 um
(2,043 um2) holds two return lanes. With 14 um gaps between pairs instead of
abutted backs, the channels would be 33.16 um wide. The fill of the channels
at this outline has not been measured.

**Skid depth.** An egress port runs at full rate only if it is granted every
four cycles. A grant takes four beats of room. Its first beat enters the
output register four cycles after the grant, and the allocator sees the
room one cycle later, so at the next grant none of the previous grant's beats
has given its room back. The port therefore needs 4 + 4 = 8 beats, and every
further cycle between a grant and the release of a beat costs one more beat.
A port that released room only as a beat left a skid buffer that every beat
passes through would need 9 beats, and with 8 it carries two contexts in ten
cycles, 0.4 contexts per cycle for both ports. That is under the 0.45 that a
dispatch rate of 0.9 at a recirculated share of 0.5 sends to egress.

**Return-slot reserve.** ``RET_RESERVE`` = 1. An arrival entry needs
``RET_RESERVE`` + 1 free unreserved slots in the lane of its processor, so no
arrival dispatch leaves a lane with fewer than ``RET_RESERVE`` free slots.
Only a recirculation can take the last ones, and it takes one slot while
giving back its own, whose slot counts as used until its last word is read.
Egress only gives slots back. The free unreserved slots summed over all lanes
therefore never fall below ``RET_RESERVE``, so some lane always has one, and a
returned context can go to that lane's processor once the processor's
outstanding count falls, which it does because every context it holds has a
reserved slot to return into. The argument depends neither on the number of
lanes nor on their size. The message model finds a deadlock with a reserve of
0 and none with a reserve of 1. A larger reserve only holds arrivals back, and
the reserve must stay below the lane size.

**Table queue depth.** A bank receives at most two decrements, two increments
and two lookups in one cycle, six operations, and each of the four update
sources acts at most once in four cycles. Lookups enter only a queue that is
empty after the dequeue, so after their cycle the queue holds at most six.
In each later cycle the bank removes one operation and at most one further
update can arrive from each source that has not acted, so the occupancy never
rises above that. The room must be counted as the lookups of a cycle plus the
number of update sources. The table model finds an overflow with a queue of
four admitting lookups at four free entries, and none with the rule of six.
It enqueues each operation in the cycle of its event, so the operation
registers and the odd-cycle issue are covered by the RTL's assertion that no
queue exceeds six, which every testbench run checks.

**Scan chains.** The lanes, the skid buffers, the crossbar and the port
registers hold most of the flip-flops (about 4,300 in the arrival lanes,
7,200 in the return lanes, 2,400 in the egress ports, 1,300 in the crossbar
and 1,050 in the dispatch ports), and the core has about 18,400 in all. That
needs at least 19 chains of 1,000. The core has 23, about 800 flip-flops each,
which leaves room for a larger ``LOOKAHEAD`` and for flip-flops that synthesis
adds. The APB domain has about 300 flip-flops on one chain. The registers
of the netlist at ``LOOKAHEAD`` = 4 (below) still fit in 24 chains of at most
1,000.

**LOOKAHEAD.** The number of window entries per buffer is 1 to 4, planned
as 2. It is 4, the only value whose workload run reaches a dispatch rate of
0.9 (``+test=workload``, seeds 1 to 3, on the allocator of commit e92d6ed).

.. list-table::
   :header-rows: 1

   * - ``LOOKAHEAD``
     - Dispatch rate
   * - 1
     - 0.64
   * - 2
     - 0.84
   * - 3
     - 0.89
   * - 4
     - 0.93

**Size.** The first synthesis led the plan to expect about 48,000 cells.
The planned size is corrected to the measured count at ``LOOKAHEAD`` = 4,
and no logic was added or removed to reach a figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - cells
     - 64,758
     - synthesis of B0 at ``LOOKAHEAD`` = 4
   * - registers
     - 19,361
     - synthesis of B0 at ``LOOKAHEAD`` = 4
   * - area, macros included
     - 29,651 um2
     - synthesis of B0 at ``LOOKAHEAD`` = 4

The routed layout holds far more cells than the netlist, mostly buffers of
repair. *RXB fabric floorplan*, section Routed layout, gives its figures.

Verification
------------

The specification and a reference model come before the RTL. The flow-order
and credit protocol is model-checked in Murphi before the allocator and the
table are relied on, and ``make model`` runs the models. *Model checking of
the flow-order and credit protocol* gives the models, their configurations
and their counterexamples.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Model
     - Checks
     - Result
   * - message model, order configuration (two ports, two buckets, two
       processors, lanes of two slots)
     - order within a flow, counts equal to the contexts in flight, credits,
       return slots, deadlock, a port 1 entry passed over at most once while
       it heads its bucket
     - no violation, no deadlock; with the fixed port 0 priority the bound
       fails
   * - message model, reserve configuration (one port, four buckets)
     - the same, with enough buckets to fill every lane
     - no violation, no deadlock at a reserve of 1, a deadlock at 0
   * - table model (one bank, one word of two counts, two ports)
     - busy bits equal to the counts at every cycle, no ordering error, no
       queue overflow, the idle word equal to the counts
     - no violation at a depth of 6, an overflow with a queue of four

The models fixed these points of the design, which are stated in the
sections above: the reserve and its slot counting, the port 0 priority with the
turn of a passed-over port 1 entry, the cycles at which a count is set and cleared, the order of the operations of
one cycle, forwarding between consecutive operations on one count with masked
writes, the watch of every update after the lookup, answers in queue order,
and the queue depth with its lookup rule.

The models leave out beats, buffer slots beyond the windows, link busy time,
the crossbar, the flow hash, the clear sweep, the other banks and counts, the
registers between the allocator and the table, and the grant spacing that
the watch relies on. The message model keeps the credit limits fixed and
allows an enable only once every outstanding count is 0. In the design a
limit can be written while a processor's ``dsp_credit`` still lags its
return, because DRAINED does not include the outstanding counts. The count is
kept across the reload, so the new limit still bounds the contexts held, and
this case is left to the testbench. The wait of port 1 behind port 0 in one
bucket is bounded by the message model. No other starvation or fairness is
checked, and neither is the wait of port 0 behind a port 1 entry's turn.

The self-checking testbench and its reference model are written from *RXB
fabric interface*, as *Verification* describes. Its monitor checks every run
against the interface, and the runs below drive the cases of this
specification and of *Design review*.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``+test=workload``
     - sustained traffic for the throughput figures, the egress occupancy
       and the activity for power
   * - ``+test=recirc_latency``
     - the recirculation pipeline at both grant parities
   * - ``+test=core_reset``
     - a core reset in mid-traffic and in mid-context, with a processor that
       never returns
   * - ``+test=apb_reset``
     - an APB reset in mid-traffic and ENABLE set during the drain that
       follows
   * - ``+test=backpressure``
     - egress backpressure and arrival beats with gaps
   * - ``+test=flow_order``
     - the lookup watch, one bucket on both ports, one bank at full load and
       counts that share a word
   * - ``+test=reconfig``
     - configuration and commands while enabled, draining and stopped, a
       processor at its credit limit across a reload
   * - ``+test=errors``
     - every protocol error, credit errors of two links in one cycle,
       ordering errors of two table banks in one cycle (banks 0 and 1, then
       2 and 3), a return gap followed by back-to-back returns, and the
       recovery of a bucket left busy by a changed flow hash
   * - ``+test=deadlock``
     - full return lanes with slow processors under the watchdog
   * - ``+test=registers``
     - the register map and accesses during a core reset

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Figure
     - Meaning
     - Goal
   * - ``bench_dispatch_rate``
     - contexts dispatched per core cycle over the measured window
     - at least 0.9
   * - ``bench_recirculated_share``
     - recirculated dispatches over all dispatches
     - 0.45 to 0.55
   * - ``bench_uncontended_recirc_cycles``
     - cycles from beat 0 on ``ret_data`` to beat 0 on ``dsp_data`` with the
       slot open and no contention
     - at most 9
