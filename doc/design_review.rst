Design review
=============

The plan of the RXB fabric was read by independent readers who had only the
requirements and the plan. They worked concrete cases through it step by step
and reported only faults that they could show. The table keeps each failing
case with its severity, the fix now in *RXB fabric specification* or *RXB
fabric interface* (or the reason for none), and the test, model or flow run
that covers it. A cell that reads open has no covering run yet. Later changes
to the architecture get the same review and add rows here.

.. list-table::
   :header-rows: 1
   :widths: 38 8 34 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Two back-to-back contexts of one flow. The second issues its lookup,
       the first is granted a cycle later and its increment is ordered after
       the lookup, so the answer reads 0 and the second is granted while the
       first is in flight. A decrement after the lookup leaves an entry busy
       for ever.
     - high
     - An entry applies every increment and decrement of its bucket ordered
       after its lookup, from the cycle the lookup is issued.
     - table model; ``+test=flow_order``
   * - A processor changes the flow hash. Egress decrements another bucket,
       the real bucket stays at 1, and its arrival port stalls once its
       window holds only contexts of that bucket.
     - high
     - Processors must return the hash unchanged. The wrong decrement is an
       ordering error with a sticky bit, and a table clear recovers the
       bucket.
     - ``+test=errors``
   * - A core reset alone leaves the core waiting for an enable edge that
       never comes. An APB reset alone hides the next configuration update
       behind a toggle that was already 0.
     - high
     - ENABLE crosses as a level. The core loads the configuration whenever
       the synchronized ENABLE is 1 and it is stopped, and drains whenever it
       is 0.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - Credit counters reloaded at every enable let a processor at its limit
       receive a second full load. No drained status reaches the APB side, so
       the seed rule cannot be enforced.
     - medium
     - Credits are counted as contexts outstanding against the limit.
       DRAINED crosses to the APB side, and configuration writes are refused
       unless ENABLE is 0 and DRAINED is 1.
     - ``+test=reconfig``
   * - Return lanes full of contexts that wait for credits which arrivals
       have taken, while processors cannot return for lack of a return slot.
     - high
     - Each dispatch reserves a return slot and sends ``ret_credit`` with it.
       Arrivals leave ``RET_RESERVE`` free slots in every lane for
       recirculated contexts, and ``RET_RESERVE`` = 1 from the model, which
       deadlocks at 0.
     - message model, reserve configuration; ``+test=deadlock``
   * - Return row with 14 um gaps between pairs leaves channels of about
       20 um that two lanes fill to 93%.
     - high
     - The backs of neighbouring pairs abut, giving four channels of 31 um
       (53% full), with the dispatch ports above the row.
     - floorplan check of the first placement (channel width and fill)
   * - A 4-beat egress skid buffer, with room checked for four beats and the
       first beat leaving five cycles after the grant, limits two ports to
       0.2 contexts per cycle.
     - high
     - 8-beat skid buffer and an output register on each egress port.
     - ``+test=workload`` (egress busy figures)
   * - Table banks in the crossbar band under the notch cut its track supply
       below the 1,280 bus wires.
     - medium
     - The banks stand under the left arm, west of the allocator, between the
       band and the arrival macros.
     - global and detailed routing of the layout of commit 69a8266: the
       tightest global-route spot is 104% at (186, 75) um, away from the
       banks, and the router leaves no fault
   * - A clock root at mid-height puts 472 um of trunk before the farthest
       registers (about 380 ps at SS), and unshared latency and skew cut the
       far-path budget from 985 to about 886 ps.
     - medium
     - Root low on the left edge (about 425 um of trunk), double-width trunk
       rule, clock gates at the last level, far paths planned at 886 ps.
     - ``make clock-tree`` on the routed layout of commit 69a8266: at
       ``SS_EOL`` insertion 263.3 to 339.5 ps and skew 76.2 ps, within 350
       and 80 ps; the latest sinks are in return lane 7, at the far corner
   * - The cell estimate omits bus repeaters (about 3,000) and macro hold
       buffers (up to 3,700), so choosing ``LOOKAHEAD`` by cell count alone
       can pick 1, which misses the dispatch rate of 0.9.
     - medium
     - ``LOOKAHEAD`` is chosen nearest 48,000 cells among the values that
       reach 0.9, and the planned size is corrected, never padded or cut.
     - ``+test=workload`` at each value; synthesis and placement at 2
       (commit dfbafd3) and 4 (commits 8930e8e and dce525c); 1 and 3 were
       not placed
   * - A flow that arrives on both ports is reordered when the younger
       context's slot opens first.
     - high
     - Every flow arrives on one port. Two entries of one bucket are never
       granted in one cycle, port 0 first, by a priority computed from the
       window contents.
     - message model, order configuration; ``+test=flow_order``
   * - Arrival beats 2 and 3 delayed by ``tvalid`` low. Word 1 is read
       before it is written and the previous context's beats are sent.
     - high
     - An arrival context is eligible only once its last word is written.
       Return links carry four consecutive beats, and a gap is a protocol
       error.
     - ``+test=backpressure``, ``+test=errors``
   * - A changed flow hash leaves bucket 5 at 1 while context B of bucket 5
       waits in an arrival buffer. If the table clear needs empty arrival
       buffers, B blocks it for ever. If it does not, the seed could change
       under B.
     - high
     - A table clear is allowed with arrival contexts buffered. A new hash
       seed is accepted only once DRAINED is 1, which includes empty arrival
       buffers.
     - ``+test=errors``
   * - A core reset alone after beats 0 and 1 of context A. The parser is not
       reset and sends A2 and A3, which the lane would frame with the first
       two beats of B, two beats off for ever. Egress has the matching case.
     - high
     - The beat count restarts after every ``tlast``, and a context whose
       ``tlast`` comes early is discarded and counted, so PROTOCOL_ERRORS
       reads 1 after such a reset. The traffic manager's egress side is reset
       with the core and discards a partial context.
     - ``+test=core_reset``, ``+test=errors`` (runts)
   * - An APB reset alone starts a drain, and software sets ENABLE before
       context A has left. The core would load the default seed at once, and
       egress would decrement the wrong bucket for A.
     - high
     - The core returns to stopped, and can load the configuration again,
       only once it is quiet and the arrival buffers are empty. An earlier
       ENABLE waits.
     - ``+test=apb_reset``
   * - With ``SKID_BEATS`` = 8, an egress port that gives room back only as a
       beat leaves a skid buffer that every beat passes through is granted at
       cycles 0, 4, 10, 14, 20 and so on, 80% of the port, so two ports carry
       0.4 contexts per cycle against the 0.45 that the workload sends to
       egress.
     - high
     - A beat bypasses an empty skid buffer into the output register, and
       ``beat_out`` pulses for every beat that enters the output register,
       so the room returns four cycles after the grant.
     - ``+test=workload`` (egress busy figures)
   * - The watch of later updates takes the registered increment, one cycle
       after the grant. A younger entry of the same bucket granted in that
       cycle would be granted with the older one still in flight.
     - high
     - Held by the plan, because grants are made only in even cycles, so the
       next grant comes after the watch has seen the increment. The
       specification states the dependency.
     - ``+test=flow_order`` (the table model leaves out the operation
       registers)
   * - A return with a gap is granted from beat 0 and its slot is freed after
       the read. The beats that arrive late are then written into the slot
       after another return has taken it.
     - high
     - A return slot is freed only when both words have been written and
       read.
     - ``+test=errors``
   * - A bank queue of four that admits lookups at four free entries. Two
       increments and two lookups fill the empty queue, and two decrements,
       which cannot be refused, overflow it in the next cycle.
     - high
     - Queues of six, lookups only into a queue that is empty after the
       dequeue and only in odd cycles. The room is the lookups of a cycle
       plus the number of update sources.
     - table model; ``+test=flow_order`` (one bank at full load) with the
       RTL's assertion on the queue level
   * - 2,096 processor-link pins along the 390 um bottom edge, where the
       return macros cover 266 um flush with the edge and block M1 to M4. A
       pin on M3 over a macro cannot reach its register.
     - medium
     - Bottom pins are on M5. Each processor's return pins sit over the
       channel next to its lane, and its dispatch pins over its own macro.
     - floorplan check of the first placement (pin edges, layers and
       processor order)
   * - Four arrival macros in a row along the top edge, all with their pins on
       the left edge. Three of them face the back of a neighbour.
     - medium
     - The macros stand 20 um apart with their pins facing west, so each
       faces a gap that holds its lane's logic.
     - floorplan check of the first placement (macro rows, orientation and
       spacing)
   * - Port budgets count from the mean clock arrival, but a tree balanced
       only to 80 ps of skew can clock a port register far from that mean.
       With a minimum input delay of 0, every input register clocked after
       the mean needs hold buffers, on up to 1,360 input bits.
     - medium
     - Port registers are balanced to within 30 ps of the mean, and input
       registers are clocked no later than it.
     - sign-off slack (input hold at every corner, 48 items pass on the
       routed layouts of 6d14c79 and 69ee35b), sign-off's clocks check
       (port registers within 12.2 ps of the mean on 69ee35b) and
       ``make clock-tree``
   * - The 2% static drop is the whole budget between the supply and the
       cells. A block that uses all of it leaves none for the chip's grid.
     - low
     - The block's 2% is measured from its M9 pins, and the chip must keep
       its own drop to those pins within its own share.
     - sign-off's static drop: 4.96% on the layout of 6d14c79, then 1.92%
       with the strengthened grid on the layout of 056e6b7, and 1.20% on
       VDD and 1.43% on VSS on the layout of 69ee35b
   * - A processor that never returns a context keeps QUIET at 0, so a drain
       or a table clear never ends.
     - low
     - None. The processors are reset with the core, and a core reset
       recovers. The specification states the case.
     - ``+test=core_reset``
   * - A return with a gap of some cycles before beat 1 or beat 3. The lane
       publishes the return at beat 0 and the allocator may grant it at
       once, but a word was written only once both of its beats were in, so
       a grant during the gap read beat 0 or beat 2 before it was written,
       although it came in time.
     - high
     - The first gap cycle after an unpaired beat writes that beat at once,
       and the full word follows with the late beat. Only the late beats
       are undefined, as the interface states for a gap.
     - ``+test=capacity`` (gaps before beats 1, 3 and 2), which fails on the
       earlier lane
   * - Egress ``tlast`` sits in the data register, which has no reset, so it
       is unknown from reset until the first beat, although it is a control
       output.
     - low
     - ``tlast`` has its own register with a reset.
     - ``make fourstate`` (every control output checked at every edge)

An independent reading of the interface's collisions worked every case in
which requests meet on one address or resource through *RXB fabric
interface* alone, and reported the cases that it left undecided or
contradicted. The cases that the reading found decided, but that matter
most for verification, were also checked against the RTL. The outcomes are
now in *RXB fabric interface* as the RTL gives them.

.. list-table::
   :header-rows: 1
   :widths: 38 8 34 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A TABLE_CLEAR is accepted and STATUS is read, or CMD is written
       again, in the next access. If CMD_BUSY came only from the core, it
       would read 0 through the crossing, a second command would be taken
       and the recovery's wait would pass at once.
     - medium
     - CMD_BUSY is also set on the APB side by the accepted write and reads
       1 from the next access on (section Registers).
     - ``+test=reconfig`` (STATUS in the access after TABLE_CLEAR)
   * - CTRL is written 1 and then 0 on a stopped core, and a configuration
       write follows while DRAINED may still read 1 through the crossing.
       The run that the core started could take the new value or a mix.
     - medium
     - DRAINED falls within two APB cycles of the write of ENABLE, before a
       later access can clear ENABLE, so the write is refused until the
       drain ends and every run uses the configuration as it stood at
       ENABLE.
     - ``+test=registers`` (start cut short, seed write refused)
   * - ENABLE is set while a TABLE_CLEAR sweeps on a stopped core. Only the
       reset sweep was said to hold ``tready`` at 0.
     - medium
     - The core starts and RUNNING reads 1, but ``tready`` stays 0 and no
       arrival context is granted until the clear has ended.
     - ``+test=reconfig`` (second configuration enabled during a clear,
       ``tready`` checked 0 for 96 cycles)
   * - ENABLE is cleared after beats 0 and 1 of an arrival context, the
       drain ends, the seed is rewritten and ENABLE set, and the parser then
       sends beats 2 and 3.
     - medium
     - The drain does not wait for the context, DRAINED can read 1, and the
       context is completed and buffered under the configuration in force at
       its last beat. The same holds after an APB reset.
     - ``+test=apb_reset`` (port 1 between beats across the drain and a new
       configuration); the bucket under a changed seed by reasoning, since
       that run keeps the seed
   * - Dispatch was gated only by CREDIT_LIMIT (up to 63) against return
       buffers of 32 contexts. A limit of 40, or full return buffers that
       hold each other's contexts, could overrun a buffer or deadlock.
     - high
     - A dispatch also needs a free return-buffer slot, an arrival context
       two, and the slot is given back when its context is read out again.
       Limits above 32 are allowed and the buffer then bounds.
     - ``+test=capacity`` (limits of 40, 31 slots reserved),
       ``+test=deadlock``; the monitor's reserve check; message model
   * - A ``ret_credit`` pulse and beat 0 of a return on a link with no
       credit left in one cycle; a ``dsp_credit`` pulse in the grant cycle
       of a processor at its limit; a credit pulse between a grant and its
       beat 0.
     - medium
     - A pulse covers a return whose beat 0 is in its own cycle. A dispatch
       is counted at its grant and a credit from two cycles after its pulse,
       so a dispatch with beat 0 in cycle m counts the credits up to m - 7.
     - every run: the monitor counts credits at those cycles (a copy that
       counts a credit one cycle early fails reconfig); the same-cycle
       return credit and a credit before beat 0 by reasoning, since no
       processor can act in the cycle of a pulse it has not yet seen
   * - One bucket at both arrival heads, port 0's context in phase 3 with
       no slot open and port 1's in phase 5 with its slot open.
     - high
     - Port 1 waits for the context of port 0 even while that one waits for
       its own slot.
     - ``+test=flow_order`` (23 of its 24 same-bucket pairs differ in
       phase)
   * - Recirculation was allowed "from the cycle after beat 0", which
       implies beat 0 out in cycle 6 or 7, against the 8 or 9 cycles given
       for the same path.
     - medium
     - The earliest grant is in cycle 3 or 4 after beat 0 is taken, and it
       needs the slot, a dispatch credit, a free return-buffer slot and the
       link.
     - ``+test=recirc_latency``, which now fails a recirculation that is not
       8 or 9 cycles by its grant parity
   * - A counter read waiting for its snapshot when ``core_rst_n`` falls; an
       access in the APB cycles before CORE_READY falls; a command accepted
       but not carried out at the reset; STATUS read during the reset.
     - medium
     - The read completes with ``apb_pslverr`` = 1 and data 0 (or the
       values captured first), accesses in the lag follow the usual rules,
       a pending command is dropped, and STATUS reads 0 without an error.
     - ``+test=core_reset`` (counter read as the reset starts),
       ``+test=registers`` (TABLE_CLEAR taken as the reset starts is never
       run, STATUS during the reset)
   * - ``presetn`` falls while the core sweeps for TABLE_CLEAR.
     - medium
     - A command whose write has completed is carried out in full, and
       CMD_BUSY reads 1 after the reset until the clear ends.
     - ``+test=errors`` (APB reset right after the recovery's TABLE_CLEAR)
   * - ERROR_CLEAR takes effect in the cycle in which a new error is
       counted.
     - medium
     - The error wins. ERROR_CLEAR clears every error that the ports show in
       a cycle ending at or before the ``pclk`` edge that completes the
       write, and no later one.
     - ``+test=errors`` (credit errors one core cycle either side of that
       edge)
   * - A CMD write that is refused, or 0x3 whose ERROR_CLEAR alone would be
       accepted.
     - low
     - The whole write is refused with ``apb_pslverr`` = 1.
     - ``+test=errors`` (0x3 while running leaves PROTOCOL_ERROR set)
   * - A counter read while it counts: the snapshot cycle was unknown within
       the access, and no counter said at which port event it counts.
     - medium
     - The snapshot is placed from the end of the setup phase, and each
       counter is given the port cycle by which it counts an event.
     - ``+test=workload`` (ARRIVED, DISPATCHED, RECIRCULATED and EGRESSED
       read while they count, each bounded by the port events around its
       snapshot)
   * - A drain that ends with ENABLE back at 1 leaves DRAINED set for one
       core cycle, QUIET can be 1 for one cycle, and RUNNING and DRAINED
       could come from different cycles. ``tready`` was tied to RUNNING in
       STATUS.
     - low
     - Bits are sampled together and pulses are not stretched, so STATUS may
       miss a short state. ``tready`` follows the core's own state.
     - reasoning for the short states, which no port shows; ``tready``
       against the core state by the monitor's check of blocked arrivals
   * - A return with a gap and an early ``ret_last``; credit errors of
       several processors, or ordering errors of several banks, in one
       cycle.
     - high
     - One count per return whatever its errors. Errors of different ports
       in one cycle must each be counted. The RTL counted the credit errors
       of all eight links in one cycle as one, and the ordering errors of
       all four banks in one cycle as one. Since ``8f26d16`` each link and
       each bank passes its own error bit to the counters.
     - ``+test=errors`` (two credit errors in one cycle); the ordering
       errors have no run, because no case has two changed flow
       hashes that leave egress together
   * - An APB read of a counter or a STATUS bit in the cycle in which the
       core updates it.
     - low
     - Decided. STATUS shows the old or the new value, and a counter read
       returns its snapshot by the counter's port cycle.
     - ``+test=workload`` (counters); STATUS by reasoning
   * - A counter snapshot taken in the cycle in which the counter is
       incremented.
     - low
     - Decided. The snapshot holds the value before that cycle's increment,
       which the table of port cycles in section Registers includes.
     - ``+test=workload`` (four counters bounded while they count)
   * - A table clear against a lookup, an increment or a decrement.
     - low
     - Decided. They never meet, because the clear blocks arrival grants and
       lookups and sweeps only when nothing is in flight.
     - ``+test=errors`` (recovery), ``+test=reconfig`` (clear during a drain)
   * - An increment and a decrement of one bucket in one cycle.
     - low
     - Decided. Decrements are applied first, then increments, then
       lookups.
     - ``+test=flow_order`` (races between egress and arrival, no ordering
       error)
   * - An arrival and a returned context that want the same processor and
       slot.
     - low
     - Decided. One is granted, and the order is free.
     - reasoning, since the order is free; one grant per link by the
       monitor's link checks
   * - A credit return against a credit limit reloaded at a start.
     - low
     - Decided. The count is kept, the new limit applies from the start, and
       the credit counts from two cycles after its pulse.
     - ``+test=reconfig`` (processor 5 at its limit of 8 across a reload to
       3) with the monitor's credit check
   * - ENABLE written during a drain.
     - low
     - Decided. The core starts only once the drain has ended.
     - ``+test=apb_reset_enable``
   * - A reset of either domain in the middle of an APB access or a link
       transfer.
     - low
     - An APB reset holds an access in progress and completes it after the
       reset. A core reset ends an access as above and cuts every link
       transfer, whose far ends are reset with the core.
     - ``+test=apb_reset`` (counter read across an APB reset),
       ``+test=core_reset``, ``+test=registers``

Release 1.3: ERROR_CLEAR and the error counters
-----------------------------------------------

The change of release 1.3, in which ERROR_CLEAR also restarts PROTOCOL_ERRORS
and ORDER_ERRORS, was read twice more by readers who had the rule, the
patched ``rxb_counters``, ``rxb_regs`` and the documents of release 1.2. Each
worked the cases by hand, cycle by cycle, without simulation. W is the last
rising edge of ``core_clk`` at or before the ``pclk`` edge that completes the
ERROR_CLEAR write. ``error_clear`` is 1 in core cycle W + 4, and every bound
below moves by one cycle when the crossing takes its extra cycle. The first
reading looked mainly at the counters and at what the testbench can see, the
second at the crossings, the resets and the snapshot.

.. list-table::
   :header-rows: 1
   :widths: 38 8 34 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The testbench of release 1.2 restarts its error counts only at a core
       reset, so every counter check of the errors run after the first
       accepted ERROR_CLEAR fails on the 1.3 RTL (both readings).
     - high
     - The testbench patch of release 1.3 restarts both counts at each
       accepted ERROR_CLEAR, at the edge that completes the write.
     - ``+test=errors``, every counter check after a clear
   * - The rule names the clear's own core cycle, but no document said which
       port cycle falls in it, so no test could place two errors that must
       count as one. For credit errors it is W + 1: two processors in W give
       PROTOCOL_ERRORS = 0, in W + 1 give 1 and in W + 2 give 2 (both
       readings).
     - medium
     - *RXB fabric interface* gives the cut in the row on ERROR_CLEAR and an
       error, per kind of error, one core cycle either way.
     - ``+test=errors``, two credit errors in each of eight cycles around a
       clear must give an odd count (an exact count gives an even one), with
       PROTOCOL_ERROR set
   * - Ordering errors reach the counters three cycles later than protocol
       errors (a snapshot counts them by S - 4, not S - 1). A failed
       decrement whose last beat is accepted in W - 2 to W keeps ORDER_ERROR
       and counts after the clear. The row of release 1.2 on ERROR_CLEAR and
       an error said such errors were cleared, which held for protocol
       errors only (both readings).
     - medium
     - The interface row gives last beat W - 3 or earlier as cleared and
       W - 2 as the clear's own cycle. A busy table bank moves both later.
     - ``+test=errors``, two ordering errors in one cycle released one cycle
       later at each of seven clears read 0, then 1, then 2
   * - STATUS in the accesses right after the write still shows the old
       error bits (with CMD_BUSY = 1), while a counter read there takes its
       snapshot at W + 11 or later and reads the cleared count, so software
       can read PROTOCOL_ERROR = 1 beside PROTOCOL_ERRORS = 0. No APB
       sequence puts a snapshot in the clear's own cycle or next to it (both
       readings).
     - medium
     - The interface says that STATUS shows the clear once CMD_BUSY reads 0.
       The row on a counter read and ERROR_CLEAR keeps the snapshot in the
       clear's own cycle for completeness.
     - open for the access right after the write; ``+test=errors`` reads
       both counters at 0 and both bits cleared 60 core cycles after the
       write; the snapshot in the clear's cycle by reasoning
   * - A driver that reads the counts and then clears them loses the errors
       between the snapshot and W, at least four APB cycles. A recovery that
       writes 0x3 erases the ORDER_ERRORS that explain it, and a difference
       of counts modulo 2^32 taken across a clear jumps (5, then 2, gives
       0xFFFFFFFD) (both readings).
     - medium
     - The interface says that both error counters count since the last core
       reset or ERROR_CLEAR and must be read before a clear, and the
       integration notes repeat it.
     - reasoning
   * - After a wrap a sticky bit at 1 can come with a count of 0 (0xFFFFFFFE
       and two errors in one cycle, or eight processors sending credits with
       nothing outstanding for 2^29 cycles) (both readings).
     - low
     - The interface states the rule modulo 2^32. A clear at 0xFFFFFFFF gives
       0, or 1 with an error in its own cycle.
     - reasoning; no run reaches a wrap
   * - CMD 0x3 accepted on a draining core clears the errors at once while
       TABLE_CLEAR still waits for the contexts in flight, whose errors count
       after it (second reading).
     - low
     - The interface's recovery ends with ERROR_CLEAR once CMD_BUSY is 0 and
       DRAINED is 1. A refused 0x3 leaves both counters as they are.
     - ``+test=errors`` (its recovery ends with ERROR_CLEAR); the refused
       0x3 by reasoning
   * - A core reset in the clear's own cycle or before it, ERROR_CLEAR during
       a core reset or before CORE_READY, two clears back to back, a clear
       while stopped or draining, an APB reset right after the write, and the
       other four counters in the clear's cycle (both readings).
     - low
     - None needed. The reset wins and both counts and bits read 0, as in the
       layout, where the sticky bit's next state is 0 in reset. A clear is
       not accepted before CORE_READY, and a second one is refused while
       CMD_BUSY is 1. An APB reset leaves the request up for at least eight
       core edges, so the clear runs in full. The other four counters do not
       see the clear.
     - routed equivalence of both layouts with the 1.3 RTL (resets);
       ``+test=errors`` (the other four counters after the clear);
       ``+test=registers``; the rest by reasoning

Stepping B0: clock gating
-------------------------

The clock gates of stepping B0 and its head queue of 58 entries were read
against release 1.3 (``5099933``) by a reader who had no part in the design.
The reader had the B0 changes of the RTL, the specification sections on
normal operation, parity and grants, the arrival and return lanes, the
flow-order table, scan and clock gating and the registers, and the
interface's sections on resets and registers. Each case below was worked by
hand, cycle by cycle, with the RTL's signal names. The B0 RTL was then run in
lockstep with the RTL of release 1.3 under random traffic, processors that
return every context, 363 core resets of one to four cycles, APB resets,
counter reads, ERROR_CLEAR, and drains with a table clear and a new
configuration, and every output was compared in every core cycle. Runs with
the processors stalled for 6,000 of every 8,000 cycles brought both head
queues to 58 entries. Over 900,000 cycles no output differed. The same
comparison with ``scan_en`` held at 1 for 40 cycles showed differences, as
expected, and none after the core reset that followed.

No case was found in which B0 departs from release 1.3 in functional
operation. The table keeps the gaps in coverage that the reading found and
the cases that were worked and hold.

.. list-table::
   :header-rows: 1
   :widths: 38 8 34 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Scan shift is never simulated. The testbench ties ``scan_en`` to 0,
       so a wrapper that passed ``we`` or ``wen`` through while ``scan_en``
       is 1, or a gate that stayed closed in shift, would pass every bench
       run. Such a wrapper writes a buffer word or a table word in every
       shift cycle with a strobe at 1, as release 1.3 did.
     - low
     - None needed in the RTL. A bench of its own raises ``scan_en`` in
       mid-traffic and through a core reset, and the assertions of each
       macro port expect ``we_in`` and ``wen_in`` at 0 and a clock edge on
       every macro pin in every cycle of shift, and with ``scan_en`` at 0 an
       edge only in cycles with the pin's own strobe.
     - ``rxb_scan_shift_tb`` with the assertions of each macro port, and
       the faults ``gate_closed_in_shift``, ``bank_write_in_shift`` and
       ``buffer_write_in_shift``, which the faults check catches through
       ``make project-benches`` (*Verification*, section Macro clock gates
       and head queue)
   * - ``dsp_data`` between dispatches is not checked by any bench run.
       With the data register's gate enabled by ``in_valid`` alone, so that
       ``dsp_data`` keeps the last beat of every dispatch, every run of the
       bench still passes. The same holds with one delayed copy of the
       reset instead of two, which leaves the beat that a core reset of one
       cycle catches in the crossbar in ``dsp_data`` after the reset. The
       interface promises 0 there in every cycle.
     - medium
     - None needed in the RTL, which gives 0 between dispatches in every
       case worked, one-cycle resets included. A bench of its own checks
       ``dsp_data`` at 0 between dispatches in every cycle, with core resets
       of one and two cycles in mid-traffic.
     - ``rxb_dispatch_idle_tb``, with sixteen core resets of one and two
       cycles that cut dispatches, and the faults
       ``dispatch_gate_valid_only`` and ``dispatch_reset_tail_one`` (the
       variant with one delayed copy), which the faults check catches
       through ``make project-benches`` (*Verification*, section Macro
       clock gates and head queue); lockstep comparison
   * - A grant in even cycle g. ``gnt_valid``, ``gnt_slot`` and
       ``gnt_dest`` load at the end of g, word 0 is read in g + 1 with
       ``macro_ce`` from ``gnt_valid``, word 1 in g + 3 from
       ``beat_stage[1]``, and writes fall in even cycles only. The grant
       registers hold their old values in odd cycles.
     - none
     - Holds. Every user of ``gnt_slot``, ``gnt_dest`` and
       ``op_inc_bucket`` qualifies it with ``gnt_valid`` or
       ``op_inc_valid``, which load in every cycle and are 0 after an odd
       cycle. ``request_upto`` is read only with ``accept``, which is 0 in
       odd cycles. ``src_busy`` keeps a source's next grant four cycles
       away, after its word 1 read.
     - ``+test=workload``; lockstep comparison
   * - A core reset of one to four cycles in mid-traffic, in an even or an
       odd cycle. The allocator's cycle count restarts at 0, so two even
       cycles can follow each other.
     - none
     - Holds. ``request`` and ``favour`` are cleared by the reset, so the
       grant registers load zero in the first cycle after it. The buffers'
       strobes are 0 from the first reset edge, ``write_cycle`` restarts in
       step with the parity, and the free masks load all ones with their
       gates open in reset.
     - ``+test=core_reset``; lockstep comparison
   * - The table sweep that starts in reset, and a lookup or update that
       meets it. The write clock runs through the sweep, the read clock is
       stopped, and the bank's read data holds the last word read before
       the reset.
     - none
     - Holds. ``issue`` is 0 while ``sweeping`` is 1, ``exec_valid`` is
       cleared by the reset, so the first operation after the sweep takes
       ``exec_forward`` = 0 and reads a clocked word. No lookup is issued
       while ``bank_room`` is 0, and a clear sweeps only with every bank
       empty.
     - ``+test=core_reset``, ``+test=reconfig``; lockstep comparison
   * - An increment or decrement followed by an operation on the same
       count in the next cycle, with both port clocks gated.
     - none
     - Holds. The read and the write land on the same edge as in release
       1.3, and ``exec_forward``, loaded with the issue, selects
       ``written``. One idle cycle between them lets the read see the
       written word.
     - ``+test=flow_order``; lockstep comparison
   * - A return that is granted before its last word is written, then read
       while the write of the other word is held for the even cycle.
     - none
     - Holds. The deferred free keeps the free mask's gate open from its
       own flop, and ``free_next`` can differ from ``free_mask`` only in a
       cycle with ``take``, ``read_done`` or ``deferred``.
     - ``+test=errors``, ``+test=capacity``; lockstep comparison
   * - Scan shift and the capture after it. Every gate is open in shift and
       the write strobes are 0, so a buffer or bank is only read. The
       macros' read data and the gated registers then hold values from the
       shift.
     - none
     - Holds for the design. A core reset must follow a scan test before
       functional operation, and the comparison found no difference after
       it.
     - lockstep comparison with ``scan_en`` held at 1
   * - An APB reset alone, a counter read across it, ERROR_CLEAR, ENABLE
       cleared and set, and a table clear with a new seed. The snapshot
       loads only with ``capture``.
     - none
     - Holds. ``capture`` comes from core registers only, and the snapshot
       is unchanged while the acknowledge is 1, as in release 1.3.
     - ``+test=apb_reset``, ``+test=reconfig``, ``+test=registers``;
       lockstep comparison
   * - The head queue at 58 entries, and any case that could push a 59th.
     - none
     - Holds. The ring grows only while the head, the staged entry and all
       four window entries are occupied, and a push comes with the
       context that publishes, which holds a slot too. With 57 queued these
       are 64 slots, so a push finds at most 57 entries. A push and a pop
       in one cycle at 58 cannot occur for the same reason.
     - the ring assertion in ``+test=workload``, ``+test=capacity`` and
       ``+test=deadlock``; lockstep comparison (both rings at 58)

Release 2.1: port 1 turn and held configuration
-----------------------------------------------

The two changes of release 2.1 that alter the architecture were each read by
a reader who had no part in them: the passed-over mark of the allocator,
which gives a port 1 context its turn in a bucket, and the held copy of the
configuration on the APB side. Each reader had the change's RTL, the
sections of the specification and the interface that it touches, and the
task of breaking it with concrete cases. The turn was worked by hand cycle
by cycle, then in a random stress bench of the allocator with the real flow
table (240 runs at ``LOOKAHEAD`` 1 to 4, with credit limits of 0, egress
stalls, grant pauses, table clears and core resets, checking exclusion,
order, the wait bound and that every context is granted), and in directed
benches at the ports. The held copy was worked edge by edge in both clock
domains at 1.111 and 1.000 ns, and in a bench that moves a one-edge and a
two-edge APB reset across a CTRL write, a drain end and the end of the
sweep after a core reset, with the synchronizer forced to resolve a cycle
late in some runs. Neither reader examined synthesis, timing or the gate
netlist, and nothing was proved formally.

.. list-table::
   :header-rows: 1
   :widths: 38 8 34 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A port 1 context in the allocator's stage, one deeper than the head,
       while its window is full of contexts of another bucket. Each grant of
       its bucket to port 0 marked the staged entry, which met no port 0
       entry there. Once in the window it took the bucket ahead of a port 0
       context that had waited at port 0's head for over 150 cycles. One
       context deeper, the mark was not set and the outcome reversed.
     - medium
     - The stage keeps no mark. An entry is marked only if it was in the
       window in the grant's cycle, and the interface defines the head of an
       arrival buffer as its ``LOOKAHEAD`` oldest contexts not yet granted.
     - ``rxb_bucket_turn_tb`` case 3, at ``LOOKAHEAD`` 4 and 1
   * - With the stage mark removed, a port 1 grant that takes the last
       window entry and a port 0 grant of bucket b in the same cycle. The
       staged port 1 context of bucket b lands in the window at the end of
       that cycle and was marked from the registered port 0 grant in the
       next, so it later took the bucket ahead of a port 0 context that met
       it fresh (3 of 34 timings, at ``LOOKAHEAD`` 4 and 1). Found while
       writing the covering test of the row above.
     - medium
     - Each window entry of port 1 carries a flag that it landed from the
       stage at the end of the last cycle, and a registered port 0 grant
       does not mark such an entry.
     - ``rxb_bucket_turn_tb`` case 4, 34 timings at ``LOOKAHEAD`` 4 and 1
   * - Every CREDIT_LIMIT at 0 with a port 1 context of bucket b marked.
       The port 1 context can't be dispatched, so port 0's later contexts
       of bucket b, done at arrival, are never granted either, where release
       2.0 sent them to egress.
     - low
     - None in the RTL. The turn holds the bucket while its context waits
       for a slot or a credit, as the interface's turn row now says. A drain
       does not end in either release while the port 1 context can't leave.
     - the interface's flow-order table; no bench
   * - The turn bench counted a port 1 context's wait from its arrival. With
       a backlog of port 1 contexts of the bucket, every design that compares
       only the head fails that bound.
     - low
     - The bench counts the wait from the time the context is at the head
       of its buffer, and prints the count from arrival beside it.
     - ``rxb_bucket_turn_tb``
   * - An APB reset sampled low at one ``pclk`` edge during a CTRL write of
       1, which then completes at the second edge after the reset acts. The
       echo still read 1 there, so the held copy never followed the reset
       registers. The next run used the configuration of before the reset
       (a HASH_SEED of 0xDEADBEEF and a CREDIT_LIMIT of 0) while the
       registers read their reset values.
     - medium
     - The held copy also follows the registers in the two APB cycles after
       an APB reset. The core sees ENABLE fall within three core cycles of
       the reset, so it can't load in those cycles.
     - ``rxb_config_copy_tb`` case D, with one and two reset edges
   * - Power-up with ``presetn`` sampled low at one edge and ENABLE written
       in the first access. The held copy had never been loaded, and the
       core copied unknown values.
     - medium
     - The same fix.
     - ``rxb_config_copy_tb`` case E
   * - The interface said that a start after an APB reset accepts arrivals
       for at most two cycles. With the synchronizer resolving a cycle late,
       it accepts them for three.
     - low
     - The interface gives ``arr*_tready`` at 0 from cycle P + 5 after the
       reset on, or P + 6 with a late synchronizer.
     - ``rxb_config_copy_tb`` checks P + 5 in every case; the late
       synchronizer is not simulated
   * - The ``pclk`` scan chain grows by the 104 flip-flops of the held copy
       and the two of the echo, and the integration notes still gave 167.
     - low
     - The notes give the chains of the new stitch.
     - ``make scan-shift`` on the routed netlist
   * - Two entries of one bucket granted together, one by each port,
       when a mark is set as an entry lands, shifts or lands from either
       stage.
     - none
     - Holds. Both masks use the same comparison, ``place_valid`` and
       ``place_passed``, and ``op_inc_valid`` is 0 in the even cycles in
       which the windows shift.
     - stress bench; ``rxb_bucket_turn_tb``
   * - A grant to port 1 while a younger port 1 context of the bucket
       waits, a new head taken into the stage, ``LOOKAHEAD`` 1 to 4, a
       drain, a table clear and a core reset with a mark set.
     - none
     - Holds. A port 1 grant clears every mark of the bucket, a new head
       starts unmarked, marks survive a table clear and the marked entry
       goes first after it, and a core reset clears them. The oldest port 1
       entry of a bucket always carries the mark, so the owed mask never
       waits on a masked entry, and every stress run drained.
     - stress bench
   * - An APB reset one ``pclk`` edge after the write of ENABLE, before the
       echo has risen, and an APB reset on a running core.
     - none
     - Holds. The copy changes one APB cycle after ENABLE falls, and the
       core's synchronized ENABLE fell about 7.8 ns earlier at 900 MHz (8.2
       ns at 1 GHz), so about 5.6 ns remain with the crossing's bound of one
       core period.
     - worked by hand; ``rxb_config_copy_tb`` cases A and B
   * - ENABLE written 1, 0 and 1 in consecutive accesses, a configuration
       write in the access after the write of ENABLE, and the echo falling
       while a configuration write is accepted.
     - none
     - Holds. The copy does not follow while either ENABLE or the echo is
       1, the write after ENABLE is refused, and DRAINED rises only after
       the echo has fallen, so the copy has followed before the next write
       of ENABLE can land.
     - worked by hand
