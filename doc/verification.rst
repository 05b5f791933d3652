Verification
============

The RXB fabric is verified by a self-checking testbench (top module
``rxb_tb`` in ``tb/rxb_tb.sv``) and a transaction-level reference model
(``model/rxb_model.py``), both written from *RXB fabric interface* without
reference to the RTL. The bench drives every port of ``rxb`` from models of
the parser, the eight processors and the traffic manager, and one monitor
checks every context, link and register access against the interface. The
model gives the content that each context must have when it leaves, and its
position within its flow.

Reference model
---------------

The processors in the bench change a context by a fixed function of its
content, so the final content of every context is known before the run. The
model and the bench's processor models implement the same function, and the
bench compares every context that leaves egress with the model's result.

On each visit the visit count in bits 71:64 of beat 0 rises by one, and the
rest of the saved instruction pointer, bits 31:4 of beat 0 and beats 1 to 3
are scrambled from a seed made of the flow hash, the context number and the
visit count. The same seed sets the new phase and the done flag. Done is set
with a chance of one half per visit, or another chance chosen by the control
byte in bits 63:56, once the minimum number of visits in that byte is
reached, and always at the 40th visit. The flow hash, the control byte and
the context number (bits 55:32) are never changed, except by the processors
that must change a flow hash in the errors run. Because the done flag and the
phase depend on none of the scrambled bits, a return with a gap leaves only
the late beats undefined, and the bench masks exactly those.

``python3 model/rxb_model.py --generate`` writes the arrival and expected
files of every run into ``tests/cases/`` (their format is given in the
README there). ``python3 model/rxb_model.py --check`` checks fixed answers of
the bucket fold and of the transformation, regenerates every file and
compares it with the committed one, and replays every arrival file through
the model against its expected file. It fails on a corrupted expected file
and on a changed transformation.

The errors run adds four contexts of its own after those of its files, for
the ordering errors of two banks in one cycle. Each has a flow hash that no
file uses and a control byte that makes its processor change the flow hash
and set done on the first visit. The bench draws them from its own seed and
takes their final content from the processors' function, as the model
would.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Behaviour
   * - parser
     - One per arrival port, never reset. Sends the contexts of its file in
       order, holding each beat until ``tready``, with idle cycles, gaps
       before a beat, runts and long contexts as the file says, random gaps
       when the run asks for them, and barriers that let a run release groups
       of contexts.
   * - processor
     - One per link, reset with ``core_rst_n``. Receives dispatches into its
       input storage, takes one out every few cycles and pulses
       ``dsp_credit`` for it, holds it for a latency drawn per context, and
       returns it, one return per ``ret_credit`` received, with the flow hash
       unchanged. A run can hold its take-outs, its credits or its returns,
       and can make it send a return with a gap (one cycle before beat 3, or
       any number of cycles before beat 1, 2 or 3), without ``ret_last``,
       without a credit, or a credit pulse with nothing outstanding.
   * - traffic manager
     - One per egress port, reset with ``core_rst_n``. Drives ``tready`` at
       random with a set share, and can hold the last beat of a context.

The monitor samples every port at each rising edge of ``core_clk`` in one
block, so that the events of one cycle are taken in a fixed order. Its
checks hold in every run.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Rule in *RXB fabric interface*
   * - Every buffered context leaves egress exactly once, with the content
       that the processors gave it and that the model predicts, with done
       set, after the number of visits that the model predicts. A context
       cancelled by a core reset never leaves.
     - Context format, Egress ports, Resets
   * - A context leaves after every older context of its flow.
     - Egress ports, Flow order
   * - No two contexts of one bucket are in flight, from the first dispatch
       or egress beat seen to the last beat accepted on egress.
     - Flow order
   * - Two contexts of one bucket buffered on both ports in the same cycle
       are granted port 0 first.
     - Flow order, table of outcomes
   * - Every dispatch has its beat 0 in a cycle with ``cycle[0]`` = 1 and a
       phase equal to ``slot[p]`` of the grant cycle five cycles earlier,
       with the cycle count taken from the reset rule and the phase offsets
       of the configuration that the context arrived under.
     - Schedule
   * - Dispatches less ``dsp_credit`` pulses never exceed the credit limit
       of the configuration in force, and a limit of 0 stops dispatches. A
       dispatch is counted five cycles before its beat 0 and a credit from
       two cycles after its pulse, and a credit that finds the count at 0 by
       that rule is one protocol error.
     - Dispatch links, Registers
   * - Four consecutive beats on a dispatch link, ``dsp_last`` on beat 3
       only, ``ret_credit`` with beat 0 only. Finished contexts are never
       dispatched.
     - Dispatch links
   * - ``tdata`` and ``tlast`` of egress stay stable while ``tvalid`` is 1
       and ``tready`` is 0, and ``tlast`` is on beat 3 only.
     - Egress ports
   * - The framing of each arrival port is modelled beat by beat, so a runt
       is expected to be discarded and a long context to be kept with its
       first four beats, each counted once as a protocol error.
     - Arrival ports
   * - Ready and valid outputs are 0 from the third edge of a core reset
       until 120 cycles after its end, ``tready`` is 0 while the core is
       stopped or draining, and no ready or valid output is unknown.
     - Resets, Arrival ports, Enable, drain and table clear
   * - An arrival dispatch leaves at least one free slot in the return lane
       of its processor (32 slots, a reserve of 1), counted conservatively
       from the dispatches seen.
     - *RXB fabric specification*, Allocator
   * - Every counter equals the events seen since the last core reset, with
       the protocol and ordering errors that the injected faults must cause.
       Counter reads wait at most 12 APB cycles and every other access none.
     - Registers
   * - A recirculation measured with no contention takes 8 or 9 cycles, as
       its grant parity gives.
     - Return links
   * - A run that stops making progress for 20,000 cycles with contexts
       held, or runs past its cycle limit, fails.
     - watchdog
   * - Every clock pin of every SRAM and register-file macro rises only
       while the block's ``core_clk`` is high. The check is in the macro
       models, compiled with ``MACRO_CLOCK_CHECK``, which the bench defines,
       and reads ``core_clk`` of the enclosing ``rxb``, so it holds on the
       RTL and on every netlist.
     - *RXB fabric specification*, Clocks, resets and modes

Runs
----

Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``. The
seed moves the random gaps, ready shares and processor latencies, and the
contexts come from the run's files.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Drives and checks
     - Covers
   * - workload
     - Both arrival ports at full rate with 3,400 contexts, processors with
       latencies of 12 to 57 cycles, recirculation with a chance of one half
       per visit, egress ready 97% of cycles, credit limits of 16. The
       window is 5,000 cycles after 1,000 cycles of warm-up. Prints
       ``dispatch_rate``, ``recirculated_share``, ``egress0_busy`` and
       ``egress1_busy``. ARRIVED, DISPATCHED, RECIRCULATED and EGRESSED are
       read while they count, and each value must lie between the events
       seen at the ports by the cycles that the interface gives for its
       snapshot, one cycle either side.
     - Schedule, Flow order; review rows on the egress skid buffer and on
       the choice of ``LOOKAHEAD``
   * - recirc_latency
     - 24 contexts one at a time, each visiting three times, so 48
       recirculations with no contention. Prints
       ``uncontended_recirc_cycles``, the longest time from beat 0 on
       ``ret_data`` to beat 0 on ``dsp_data``, and each case beside the 8 or
       9 cycles that the interface gives for its grant parity, which it must
       equal.
     - Return links
   * - core_reset
     - Traffic with a non-default configuration, then a core reset of about
       140 cycles while arrival port 0 is between beats and processor 3
       never returns. A counter read started as the reset begins must wait
       and then fail with read data 0. Later in the reset a counter read, an
       ERROR_CLEAR and a
       seed write must fail. In the first APB cycle after it a counter read
       must fail at once and STATUS read 0, and the parser's held beat must
       not be taken. Traffic then resumes with no write, and the cut context
       is one protocol error. Then twelve core resets of two cycles in
       traffic in which only processor 7 returns contexts, so that return
       lane 7 is often reading when a reset starts. The core must restart on
       its own after each, and every port must stay quiet through each sweep.
     - Resets, Arrival ports; review rows on a reset of one domain alone and
       on a core reset in mid-context
   * - apb_reset
     - An APB reset in mid-traffic with contexts held at processors 0 to 3
       and port 1 stopped after part of a context. A CTRL read in the first
       APB cycle after the reset waits and returns 0, the registers read
       their reset values and ARRIVED survives. The core must drain and hold
       with DRAINED 1, every counter must survive, and after a new
       configuration and enable port 1 finishes its context. At the end a
       counter read cut by a second APB reset must be held through it and
       return ARRIVED.
     - Resets, Enable, drain and table clear; review row on a reset of one
       domain alone
   * - apb_reset_enable
     - An APB reset in mid-traffic with contexts held at processors 4 to 7,
       followed at once by ENABLE. No arrival may be taken until every older
       context has left, recirculations during the drain keep the old phase
       offsets, and arrivals after it take the default configuration.
     - Resets; review row on ENABLE during the drain after an APB reset
   * - backpressure
     - Egress ready 60% and then 85% of cycles, random gaps before 30% of the
       arrival beats, some contexts done at arrival.
     - Arrival ports, Egress ports; review row on arrival beats with gaps
   * - flow_order
     - One flow back to back against mixed flows, 24 pairs of one bucket
       buffered on both ports in one cycle, 34 races in which the last
       arrival beat of a context and the last egress beat of the older
       context of its flow are released 8 cycles apart either way, 48 pairs of
       one flow with 0 to 8 idle cycles between them and the younger done at
       arrival, 300 contexts whose buckets all fall in table bank 0, and 16
       pairs whose buckets differ only in bits 12:9, one on each port in one
       cycle.
     - Flow order; review rows on the lookup watch and on one bucket on both
       ports; model checking cases 4 to 8
   * - reconfig
     - A first configuration with limits 1 to 8 while processor 5 keeps its
       credits, so it stays at its limit. Configuration writes and
       TABLE_CLEAR are refused while enabled, ERROR_CLEAR and a write of 0 to
       CMD are accepted. After a disable with contexts held, a seed write is
       refused while draining, TABLE_CLEAR is accepted, CMD_BUSY reads 1 in
       the next access, and a second one and ERROR_CLEAR are refused while
       CMD_BUSY is 1. The second configuration has a new seed, paired phase
       offsets, a limit of 3 at processor 5 (still holding 8) and a limit of
       0 at processor 2. It is enabled while a TABLE_CLEAR runs, so RUNNING
       must read 1 while ``tready`` stays 0 for 96 cycles.
     - Registers, Enable, drain and table clear, Dispatch links; review row
       on credit counters reloaded at enable
   * - errors
     - Runts of one, two and three beats and long contexts on both ports, a
       return without ``ret_last``, a CMD write of 0x3 while running (refused
       whole, PROTOCOL_ERROR stays 1), credit pulses with nothing outstanding
       one core cycle before and one after the edge that completes an
       ERROR_CLEAR (cleared and kept), a return without a credit (dropped), a
       return with a gap followed by returns back to back on its link, and a
       processor that changes a flow hash. The stalled bucket must keep its
       waiting context buffered for 3,000 cycles while the other port runs,
       until ENABLE is cleared and a TABLE_CLEAR is run. An APB reset follows
       the TABLE_CLEAR at once, CMD_BUSY must still read 1 after it, and the
       clear must end, after which the context leaves, DRAINED rises and
       traffic is restored under the configuration written again.
       ERROR_CLEAR clears both error bits, and from release 1.3 both error
       counters, which the testbench restarts at the edge that completes
       each accepted ERROR_CLEAR. The run goes on with ordering errors of
       two table banks in one cycle, twice, and
       with credit errors of two processors in one cycle. For each pair of
       ordering errors one context from each arrival port is changed by its
       processor to a flow hash whose bucket has a count of 0 in another
       bank. Their returns are held until both are at their processors, and
       their last egress beats are held until one waits on each port and
       then accepted in one cycle, first for banks 0 and 1 and then for
       banks 2 and 3. ORDER_ERRORS must rise by exactly 2 each time, and the
       credit errors must count two. Release 1.3 adds the clear's own case:
       with both counters above 0 and both bits set, an ERROR_CLEAR must
       leave both counters at 0 and both bits cleared and the other four
       counters as they were, and new errors (three credit errors and two
       ordering errors in one cycle) count from 0. Two credit errors in each
       of eight cycles around a clear must then give an odd count (7, or 5
       or 9 with the crossing one cycle either way), where an exact count
       would be even, with PROTOCOL_ERROR set. Two ordering errors in one
       cycle, released one cycle later at each of seven clears, must read 0,
       then 1 with ORDER_ERROR set, then 2.
     - Arrival ports, Return links, Flow order, Registers; review rows on a
       changed flow hash, on the recovery with contexts buffered, on a
       return gap followed by back-to-back returns and on the clear of the
       error counters
   * - deadlock
     - Processors with latencies of 40 to 230 cycles, credit limits of 2 to
       4 and contexts of 5 to 13 visits, in rounds of three phases: returns
       held with fast take-outs, so that dispatches fill the return lanes;
       returns released while no processor takes a context, so that the
       lanes fill with returned contexts that wait; and slow processors (one
       take-out every 6 to 10 cycles). Prints the most return-lane slots in
       use, under the watchdog.
     - review row on recirculation deadlock; model checking cases 1 to 3
   * - registers
     - Unlisted addresses, writes to read-only registers,
       ``apb_paddr[1:0]`` ignored, field widths, counters at 0, traffic
       with credit limits 3 to 10, and a core reset while the core is
       stopped with accesses inside it (a configuration write refused
       because DRAINED reads 0, a CTRL write accepted). The first
       access, as the reset starts, is a TABLE_CLEAR that is accepted
       and must never run. Before it, ENABLE is written 1 and at once
       0, and the configuration write that follows must be refused
       until the drain ends. After more traffic, ``scan_mode`` is set
       to 1 with ``scan_en`` at 0 while the core is stopped, and each
       reset is pulsed once. In test mode a reset comes straight from
       its pin, so the core reset must clear the counters and the core
       must become ready again, and the APB reset must return every
       register to its reset value while accesses before and after it
       complete without wait states.
     - Registers, Resets; resets in test mode
   * - capacity
     - Credit limits of 40, so that only the return lanes bound dispatches.
       First every processor sends three returns with a gap of 40 cycles,
       before beat 1, beat 3 and beat 2 in turn. Only the beats after a gap
       may differ from the content returned, and each gap is one protocol
       error. The return with a gap before beat 2 is dispatched before its
       word 1 is written. Then the processors take nothing out: arrival
       dispatches must stop with exactly 31 slots of every return lane
       reserved, and each arrival port must stop with exactly 64 contexts in
       its buffer and ``tready`` at 0 with the next context waiting. Then
       3,536 contexts, each in a bucket of its own and with 15 to 40 visits,
       recirculate, so that RECIRCULATED and DISPATCHED pass 2^16 before the
       counters are compared.
     - Arrival ports, Allocator (reserve), Return links, Registers

How to run
----------

From the project's root, with Verilator (four build jobs at most):

.. code-block:: sh

   python3 model/rxb_model.py --check
   verilator --binary --timing -j 4 -Wno-fatal -DMACRO_CLOCK_CHECK \
       --top-module rxb_tb -Mdir build/tb/obj -f FILES.f
   build/tb/obj/Vrxb_tb +test=workload +seed=1 +period_ns=1.111

``FILES.f`` lists the RTL files in the order of ``design.json``, then
``tb/models/fakeram7_64x256.sv``, ``tb/models/fakeregfile_128x64.sv``,
``tb/models/ICGx1_ASAP7_75t_R.sv``, ``tb/rxb_tb_pkg.sv``,
``tb/rxb_tb_models.sv`` and ``tb/rxb_tb.sv``, as the bench of
``design.json`` lists them. ``MACRO_CLOCK_CHECK`` is one of the bench's
defines there and turns on the clock check of the macro models. The sign-off
runs every run of
``design.json`` with ``signoff run signoff/rxb.toml --only design,bench``.
The same file list runs in the four-state simulator, whose command is kept
with the tools.

The sign-off adds the period of the first clock of the design description
to every run, and the 1 GHz grade's configuration names
``design_1ghz.json``, so that its bench, gate simulation and power workload
run at 1.0 ns. That file is ``design.json`` with the period and target of
``core_clk`` at 1.0 ns, written by ``python3 tests/grade_design.py``, and
must be written again after every change of ``design.json``.
``make test-rtl`` runs the script with ``--check``, which fails when the
committed file differs from what the script writes or when ``core_clk`` is
not the first clock. ``signoff run signoff/rxb_1ghz.toml --only
design,bench`` runs the bench of that grade.

Cases from model checking
-------------------------

Each directed case that *Model checking of the flow-order and credit
protocol* asks of the testbench is in one of the runs.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Case
     - Run
     - How it is seen
   * - Return lanes full of returned contexts that are not done, with
       arrivals waiting
     - deadlock
     - lane count at every dispatch, progress under the watchdog (31 of 32
       slots reached)
   * - An arrival and a recirculation for a lane with one free slot
     - deadlock
     - no arrival dispatch leaves a lane without a free slot
   * - More buckets in flight than free return slots, slow processors
     - deadlock
     - watchdog, every context out
   * - Two increments, two lookups and two decrements at one bank in two
       cycles
     - flow_order
     - 300 contexts with every bucket in bank 0, no ordering error, order
       and one context per bucket in flight
   * - Port 0 granted while the same bucket's port 1 entry waits for its
       answer
     - flow_order
     - the 24 same-bucket pairs, port 1 never in flight with port 0
   * - Increment and decrement of one count in consecutive cycles
     - flow_order
     - contexts done at arrival behind each other, ORDER_ERRORS stays 0
   * - Two counts of one word incremented in consecutive cycles
     - flow_order
     - 16 pairs whose buckets differ in bits 12:9 only, each followed by a
       second context of its flow that must wait
   * - Two contexts of one flow, the younger done at arrival
     - flow_order
     - 24 pairs with the younger done, order at egress
   * - Port 0 supplying contexts of one bucket while a port 1 context of
       that bucket waits
     - ``rxb_bucket_turn_tb``
     - at most two port 0 dispatches of the bucket between the port 1
       context's last beat and its own beat 0, at ``LOOKAHEAD`` 4 and 1

Results
-------

The results below come from ``signoff run signoff/rxb.toml --only
design,bench,coverage,mutants -j 4`` on commit ``11bdfdd`` (RTL as of
``ac52192``). The design and bench checks passed (14 and 16 items), and
every one of the twelve runs ended with BENCH PASS. The runs took 7.8 s
together in the sign-off's build, of which the capacity run took 3.4 s, and
10.4 s one after another in a build of the bench as given in How to run.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Run
     - Result
     - Figures and notes
   * - workload
     - pass
     - ``dispatch_rate`` 0.9316, ``recirculated_share`` 0.5001,
       ``egress0_busy`` 0.9296, ``egress1_busy`` 0.9342, window 2,424.7 to
       7,983.6 ns.
   * - recirc_latency
     - pass
     - ``uncontended_recirc_cycles`` 9.
   * - core_reset
     - pass
     - 1,475 contexts out and 896 cancelled by the thirteen resets.
   * - capacity
     - pass
     - 76,776 dispatches, RECIRCULATED above 2^16. Both buffers held 64
       contexts and every return lane 31 reserved slots when dispatches
       stopped. Each processor sent its three returns with long gaps.
   * - apb_reset, apb_reset_enable, backpressure, flow_order, reconfig,
       errors, deadlock, registers
     - pass
     - deadlock filled a return lane to 32 slots by the bench's count.

The returns with long gaps in the capacity run were first a run of their
own, kept out of ``design.json`` because the RTL before ``ac52192`` failed it
with a gap before beat 1 or beat 3. A return lane then wrote a word only when
both of its beats were held, while the allocator may grant a return as soon
as beat 0 is taken, so a grant during the gap read a word not yet written and
lost the beat before the gap as well. The lane now writes that beat in the
first cycle of the gap. With the earlier return lane in a scratch build, the
capacity run of ``11bdfdd`` still fails in its first phase:

* gap before beat 1: the dispatches on links 1 and 2 from cycle 1,220 on
  carry beats 0 and 1 as zeros, and the first one has phase 0 in slot 2
  (20 errors, the run stops).
* gap before beat 3 (with the order of the gaps changed to 3, 1, 2): beat 2
  of contexts 0, 1, 2, 3, 7, 13 and 14 leaves on a dispatch link as zeros,
  the first being context 1 on link 1 at cycle 1,223.

Earlier RTL showed two more failures that the RTL of ``66d067d`` no longer
shows. After an APB reset with part of a context taken on port 1, DRAINED
never rose, so the drain did not end (apb_reset, commit ``071fd33``). A
TABLE_CLEAR accepted during a drain with contexts at the processors stopped
every grant, so the clear never ended (reconfig). The four-state simulator
was not run for these results.

The bench after the checks of the interface's collisions (section Runs) was
built as in How to run and its twelve runs were run one after another on the
RTL of ``ac52192``. Eleven ended with BENCH PASS, and the twelve took 9.7 s
together, of which capacity took 4.6 s. The errors run failed with one error,
a miss of the RTL, shown below. The RTL of ``8f26d16`` gives the counters
each link's credit error and each bank's ordering error as separate bits,
and with it all twelve runs end with BENCH PASS (the same build and runs).
The ordering errors of two banks in one cycle had no run until commit
``c1f46f7`` (section Ordering errors of two banks).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Miss on the RTL of ``ac52192``, mended in ``8f26d16``
   * - errors
     - Processors 6 and 7, with nothing outstanding, each pulse
       ``dsp_credit`` in the same cycle n. The allocator registers both
       pulses in cycle n + 1, finds both counts at 0 and ORs them into its
       single ``credit_proto_err``, which is 1 in cycle n + 2. The counters
       add that one bit in cycle n + 3, so PROTOCOL_ERRORS rises by 1, not 2
       (it reads 0x10 where 0x11 is expected). A copy of the RTL that adds
       the count of such links instead passes the run. The ordering errors
       of the four table banks are ORed into one ``order_err`` the same way,
       so two failing decrements in two banks in one cycle count once. The
       errors run makes that case from commit ``c1f46f7`` on.

Ordering errors of two banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The errors run of commit ``c1f46f7`` makes ordering errors in two table
banks in one cycle, in banks 0 and 1 and then in banks 2 and 3 (section
Runs). The RTL before ``8f26d16`` was run in a scratch worktree of
``afc7e85`` with the bench of ``c1f46f7``, built as in How to run, and the
errors run fails there:

.. code-block:: text

   BENCH ERROR cycle 11640: ORDER_ERRORS rose by 1, not 2, for ordering errors in table banks 0 and 1 in one cycle
   BENCH ERROR cycle 11946: ORDER_ERRORS rose by 1, not 2, for ordering errors in table banks 2 and 3 in one cycle
   BENCH ERROR cycle 12324: register 114 reads 00000003, expected 00000005
   BENCH ERROR cycle 12629: register 110 reads 00000010, expected 00000011
   BENCH ERROR cycle 12683: register 114 reads 00000003, expected 00000005
   BENCH FAIL errors: 5 errors

Both contexts of each pair left egress in the same cycle, which the bench
checks, and the single ``order_err`` bit of that RTL counted their two
errors once. The line on register 110 is the credit case, which fails there
as before. On the RTL of ``8f26d16``, unchanged at ``c1f46f7``, the run ends
with BENCH PASS.

Speed grades
~~~~~~~~~~~~

The sign-off adds the period of the first clock of its design description
to every run, so the 1 GHz grade ran its bench at 1.112 ns, and only its
power workload at 1.0 ns, until commit ``afda935`` gave it
``design_1ghz.json`` (section How to run). Both grades were then run on
``afda935`` with ``signoff run CONFIG -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/NAME``, where CONFIG
and NAME are ``signoff/rxb.toml`` and ``rtl_900``, and
``signoff/rxb_1ghz.toml`` and ``rtl_1ghz``. Each run took about 7 min and
passed every check that it ran.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 900 MHz (``rtl_900``)
     - 1 GHz (``rtl_1ghz``)
   * - ``core_clk`` period of the runs
     - 1.112 ns
     - 1.0 ns
   * - runs with BENCH PASS
     - 12 of 12
     - 12 of 12
   * - time of the twelve runs together
     - 8.3 s (errors 0.46 s)
     - 9.0 s (errors 0.54 s)
   * - ``dispatch_rate``
     - 0.9316
     - 0.9384
   * - ``recirculated_share``
     - 0.5001
     - 0.5005
   * - ``egress0_busy``, ``egress1_busy``
     - 0.9296, 0.9342
     - 0.9400, 0.9408
   * - workload window
     - 2,424.7 to 7,983.6 ns
     - 2,283.5 to 7,282.5 ns
   * - ``uncontended_recirc_cycles``
     - 9
     - 9
   * - lines, branches
     - 1,142 of 1,142, 373 of 373
     - 1,142 of 1,142, 373 of 373
   * - mutants over all modules, in control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The runs count in core cycles except where they meet the APB side, whose
clock stays at 10 ns, so the workload's figures differ a little between the
grades. The gate simulation at 1.0 ns needs the netlists of the 1 GHz
grade and was not run with these results.

Macro clock gates and head queue
--------------------------------

Every macro clock pin is driven by a clock gate of its own in the macro's
wrapper, enabled by the access strobe of its port, and each arrival lane's
head queue is a head register in front of a ring (*RXB fabric
specification*, sections Units and Arrival lane). Neither can be seen at
the ports, so both are checked by assertions in ``rtl/rxb_gate_checks.sv``
and by two benches of their own. A third bench checks ``dsp_data`` between
dispatches, which the gate of each dispatch port's data register must keep
at 0 (*RXB fabric specification*, section Register clock gates). The
assertions are bound into ``rxb_arr_lane``, ``rxb_ret_lane`` and
``rxb_flow_table`` outside synthesis, so every bench runs them, and they
start two core edges after the first known reset. A port's clock pin is
compared with the port's strobe at the macro (``ce_in`` of a buffer,
``ren_in`` or ``wen_in`` of a table bank) one core edge later, when the
pin's edges of the cycle before have been counted.

The bench ``rxb_head_queue_tb`` holds ``tready`` of both egress ports at 0
and sends one flow on each arrival port, every context done at arrival.
The first context of each flow goes to egress and keeps its bucket busy, so
the next 64 fill the buffer. The head, the staged entry and the four window
entries hold six of them, which leaves 58 in the ring. The bench checks
that each port takes exactly 65 contexts and refuses the next for 100
cycles, and that once egress is ready all 66 contexts of each port leave in
order with every bit. The refused context is taken while the ring still
holds others, so a round pushes 59 contexts and the next round fills the
ring from the next entry. The bench runs 58 rounds, one for each write
position of a full ring, and then reads 7,656 from ARRIVED and EGRESSED.

The bench ``rxb_scan_shift_tb`` raises ``scan_mode`` and ``scan_en`` for
eight cycles while both arrival ports write their buffers, and keeps them
raised through a core reset of six cycles and the first 40 cycles of the
table sweep, in which every bank writes. It then applies a clean core reset
and checks 40 contexts on each port, in order and with every bit, and the
counters.

The same bench watches the allocator's grant and upto clock gates
(*RXB fabric specification*, section Register clock gates). A probe bound to
the clock gate cell counts the pulses of each gated clock, and it finds the
two gates by instance path, which also matches the escaped names of a flat
netlist. Outside scan shift exactly one of the two clocks must pulse at each
core edge. The two must also take turns, except up to three edges after an
edge that samples ``core_rst_n`` low, because the synchronized reset holds
the cycle counter at 0 and the grant clock then pulses at every edge. The
run fails unless each gate is found once, both clocks pulse and some edges
are judged in turn (1,079 edges, 1,047 of them in turn, with seed 1). The
grant gate's registers are read only with their valid bits, so a grant gate
enabled in every cycle changes no output and is seen by this check alone.

The bench ``rxb_dispatch_idle_tb`` checks that ``dsp_data`` is 0 between
dispatches (*RXB fabric interface*, section Stepping B0). Both arrival ports
send contexts of flows of their own, none done at arrival, and egress is
always ready. Each processor takes a context out one to a few cycles after
its last beat, pulses ``dsp_credit`` for it and returns it 6 to 35 cycles
later, done in half the returns. Sixteen core resets, of one and of two
cycles in turn, are each sampled low with beat 1 of a dispatch on its link,
and the core restarts on its own after each. The bench counts edges from
the first that samples ``core_rst_n`` low. ``dsp_valid`` is 0 from the
third, and the beats of the dispatches that the reset cuts can remain on
``dsp_data`` up to the fifth, behind the two synchronizer flops of
*RXB fabric interface*, section Resets, and the crossbar's and the port's
registers. At every other edge, from the sixth of the first reset to the
end of 300 quiet cycles after the traffic, a link with ``dsp_valid`` at 0
must show ``dsp_data`` at 0, and an unknown bit fails. The run also fails
unless every reset cuts a dispatch. It prints how many samples inside the
window carry data (54, 53 and 53 at edges 3, 4 and 5 with seed 1), which
shows that the RTL needs each edge of it.

The three benches are ``[[extra_bench]]`` entries of
``signoff/faults_b0.toml``, so the coverage and mutant checks run them.
The bench check runs only the twelve runs of ``design.json``, and the
coverage check counts a failing run of an extra bench as an error of the
check and not as a catch. The faults that only these benches show are
therefore ``[[fault]]`` entries whose command is ``make
project-benches``, which runs the three benches in the four-state simulator
and fails when any of them fails, and whose text is the line that the
failing check prints.

.. list-table::
   :header-rows: 1
   :widths: 18 16 26 20 20

   * - Check
     - Where
     - What it proves
     - Fault
     - Result
   * - access without its clock edge
     - assertion, each macro port (two buffers of each arrival lane, the
       buffer of each return lane, both ports of each table bank)
     - At every core edge at which the port's strobe is 1, its clock pin
       rises.
     - ``read_gate_blind``: the read gate of each bank is enabled by
       ``ren & !wen``
     - fails 11 of the twelve runs (not recirc_latency),
       "u_flow_table.u_bank2_read_check: access without its clock edge" in
       workload, and the bench's own checks fail too
   * - clock edge without an access
     - assertion, each macro port
     - Outside scan shift the pin rises only at core edges at which the
       strobe is 1.
     - ``gate_held_open``: the gate of each buffer is enabled by 1
     - fails all twelve runs, "g_arr[0].u_arr_lane.u_buffer0_check: clock edge
       without an access", while the bench's own checks pass
   * - clock edge held back in scan shift
     - assertion, each macro port
     - In scan shift the pin rises at every core edge.
     - ``gate_closed_in_shift``: the test enable of each buffer's gate is
       tied to 0
     - fails ``rxb_scan_shift_tb``, "g_arr[0].u_arr_lane.u_buffer0_check: clock
       edge held back in scan shift"
   * - write strobe at the macro in scan shift
     - assertion, each buffer and each bank's write port
     - ``we_in`` and ``wen_in`` are 0 at every core edge with ``test_en``
       at 1, so no macro is written in shift.
     - ``bank_write_in_shift`` and ``buffer_write_in_shift``: the write
       strobe of each bank or buffer is passed on in shift
     - fail ``rxb_scan_shift_tb``, "u_flow_table.u_bank2_write_check: write
       strobe at the macro in scan shift" and the same of
       ``g_arr[0].u_arr_lane.u_buffer0_check``
   * - push into a full head queue ring
     - assertion, each arrival lane
     - The ring never overflows, so it is deep enough for what the runs
       queue.
     - ``ring_57``: a ring of 57 entries
     - fails 9 of the twelve runs (not recirc_latency, errors or registers),
       "g_arr[0].u_arr_lane.u_head_queue_check: push into a full head queue
       ring of 57 entries" in workload
   * - head queue at its bound
     - ``rxb_head_queue_tb``, at the ports
     - An arrival lane that queues 58 contexts in its ring, with the ring
       full at each of its 58 write positions, passes every context on in
       order and intact.
     - ``ring_57``
     - fails, "egress 0: context 7 of port 0 out of order or changed at beat
       0", and passes with rings of 58 and 63 entries
   * - ``dsp_data`` between dispatches
     - ``rxb_dispatch_idle_tb``, at the ports
     - ``dsp_data`` is 0 at every edge with ``dsp_valid`` at 0 outside the
       third to fifth edges of a core reset, also after resets of one and
       two cycles that cut dispatches.
     - ``dispatch_gate_valid_only``: the gate of each dispatch port's data
       register is enabled by the incoming valid bit alone
     - fails, "link 0: dsp_data xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx while
       dsp_valid is 0" at cycle 5, because the register is never loaded in
       reset, and then keeps the last beat of every dispatch (36,838 errors)
   * - ``dsp_data`` between dispatches
     - ``rxb_dispatch_idle_tb``
     - as above
     - ``dispatch_reset_tail_one``: the gate stays open one cycle after a
       core reset instead of two
     - fails, "link 1: dsp_data cd0497bd... while dsp_valid is 0" at cycle
       447, after the first reset, which lasts one cycle (5,063 errors)

The faults are the patches in ``tests/faults/`` and the ``[[fault]]``
entries of ``signoff/faults_b0.toml``. Each was first applied with ``patch
-p1`` to a scratch copy and run in the four-state simulator, and the lines
quoted above are from those runs. The sign-off's faults check then repeats
each fault on a copy of the project. ``gate_held_open``,
``read_gate_blind`` and ``ring_57`` fail its bench check, where Verilator
stops each at the first failed assertion. The three shift faults fail
``make project-benches`` in ``rxb_scan_shift_tb`` and the two dispatch
faults in ``rxb_dispatch_idle_tb``, each with the line of its entry. The
run of ``signoff run signoff/rxb_b0.toml -j 2 --only design,bench,faults``
on commit ``d755b49`` caught all eight.

With the three benches included, the run of ``signoff run
signoff/rxb_b0.toml -j 2 --only mutants,coverage`` on commit ``d755b49``
caught 28 of the 30 mutants drawn over all modules (93.3%), with one more
proved equivalent, and 20 of the 20 drawn in control logic, and covered
1,172 of 1,172 lines and 381 of 381 branches. Mutant 3, bit 4 of a return
lane's reservation count stuck at 1, counts as caught because the errors
run hangs. The survivors are 16 and 28, which are survivors 17 and 29 of
section Mutants. They moved down by one because the head queue's survivor 1
is no longer drawn, since the text of the ring entries' gate enable changed
with the ring of 58. That mutant loads entry 49 of the ring of arrival lane
1 whenever the write pointer is at 49, which changes a queued context only
when the ring is full there. In a scratch copy with it in both lanes, the
head queue bench fails in round 48, "egress 0: context 3176 of port 0 out
of order or changed at beat 0", while the bench of two rounds passes. The
same mutant at entries 0, 13, 30 and 57 fails in the round that fills the
ring at that entry.


Port 1 turn and configuration copy
----------------------------------

Two benches check outcomes that the twelve runs never meet: a flow on
arrival port 0 against a context of its bucket on port 1 (*RXB fabric
interface*, section Flow order), and an APB reset that acts just before the
core starts (section Resets). Both are ``[[extra_bench]]`` entries of
``signoff/faults_b0.toml`` and run in ``make project-benches``.

The bench ``rxb_bucket_turn_tb`` drives ``rxb`` at ``LOOKAHEAD`` 4 and 1.
The processors return every context done 0 to 4 cycles after its last beat
and pulse ``dsp_credit`` at once, and both egress ports are always ready.
In cases 1 and 2, port 0 sends one flow of bucket b back to back from the
start, and from cycle 300 port 1 sends one context of another flow of bucket
b and 20 of other buckets (case 1), or 80 contexts of which every fourth is
of bucket b, each of its own flow (case 2), for 6,000 cycles. Case 3 puts a
port 1 context of bucket b one deeper than the head of its buffer, behind
contexts of another bucket held long at their processors, while port 0 is
granted contexts of bucket b. Case 4 sweeps the grant of port 1 that brings
that context to the head against a grant of bucket b to port 0, over 17
offsets, so that in some of them both grants fall in one cycle.

A grant is seen as beat 0 on ``dsp_data`` five cycles later. A port 1
context of bucket b may see at most one grant of the bucket to port 0 while
it is at the head of its buffer, and a port 1 context that was never passed
over there must not be granted ahead of a port 0 context of the bucket that
was at port 0's head before it. Case 4 also checks at each offset which of
the two goes first. Every port 1 context must be dispatched, ``arr1_tready``
must never stay 0 for 1,000 cycles while port 1 has a beat, and every
context must leave intact and in the order of its flow. With seed 1 the most
passed at the head is 1 in every case (2, 14 and 3 when counted from
arrival, as the contexts of bucket b on port 1 wait their turn). A context
counts as at the head four cycles after its last beat. The interface's turn
needs a grant to port 0 five or more cycles after it, so a grant of the
bucket to port 0 exactly four cycles after a port 1 context's last beat
would count as the one pass allowed, and the second port 0 context that the
interface then lets through would fail the bench on a correct design. A
copy of the bench that printed every port 0 grant of the bucket within
eight cycles of the last beat of a waiting port 1 context of that bucket,
run with seed 1 on the RTL of release 2.1 at both ``LOOKAHEAD`` values,
printed five (cases 2 and 3), each one or three cycles after the beat, so
neither edge is exercised.

The bench ``rxb_config_copy_tb`` sets configuration X (a nonzero HASH_SEED,
offsets (p + 4) mod 8 in case A and the reset offsets in case B, every
CREDIT_LIMIT at 1), sends each processor one context that is returned but
never credited, holds the last beat of an egress context and three beats of
an arrival context, and writes CTRL 0 and then 1. An APB reset then acts at
the ``pclk`` edge P, with the last egress beat accepted k = 0 to 10 core
cycles before it, so that the drain ends around P. Case C instead starts the
core by a core reset with ENABLE at 1 and places P k cycles before the sweep
ends. Under X no dispatch is allowed after the setup, and every beat 0 must
also fit X's slot. In every run ``arr*_tready`` must be 0 from cycle P + 5 on,
the registers must read their reset values, and in each case some k must
start the core after P. Case C can't show which configuration a start after
P copied, because a core reset restarts the arrival framing and that start
leaves arrivals ready for at most three cycles, too few for a context.

Two more cases use an APB reset that one ``pclk`` edge samples low. Case D
sets every CREDIT_LIMIT to 0, so that no dispatch is allowed, and places the
reset during a CTRL write of 1 that completes at the second edge after the
reset acts, and again with a reset of two edges. The run that follows must
use the reset configuration, so one context sent then must be dispatched at
a slot of the reset offsets and leave egress. Case E runs first, from time
0: the reset is sampled at one edge, ENABLE is written in the first access,
and one context must be dispatched under the reset configuration with no
unknown ready or valid output. Case E relies on the simulator starting
every register unknown, which is its default.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Bench
     - Fault
     - Result with seed 1, both periods
   * - ``rxb_bucket_turn_tb``
     - ``bucket_turn_never``: a port 0 grant never marks the port 1 entry as
       passed over, which is the fixed priority of release 2.0
     - passes on the RTL, and fails on the RTL of release 2.0 with 227
       errors, first "case 2 lookahead 4: port 1 context 0 (flow 82000612,
       bucket 1632 = b) passed over by 2 port 0 grants of its bucket while
       it waited at the head (at most 1)"; port 1 is then never dispatched,
       and ``arr1_tready`` stays 0 for over 5,400 cycles in case 2
   * - ``rxb_bucket_turn_tb`` cases 3 and 4
     - the RTL with the mark on the stage entry, and the RTL without the
       landed flag
     - fail with 4 errors (case 3) and 8 errors (case 4, only at the
       offsets where both grants fall in one cycle), first "case 4
       lookahead 1: port 1 context 11 ... granted in cycle 2182 ahead of
       port 0 context 43 ..., with no port 0 grant of its bucket since it
       reached the head of port 1 in cycle 2159"
   * - ``rxb_config_copy_tb``
     - ``config_copy_unheld``: the core copies the registers instead of
       their held copy, as in release 2.0
     - passes on the RTL, and fails before the mend with 18 errors at k = 2
       and 3 of cases A and B, first "link 3: beat 0 in cycle 847, grant
       cycle 842 has slot 1 under PHASE_OFFSET 688fac set before ENABLE,
       context phase 5" and a dispatch with 1 outstanding at CREDIT_LIMIT 1
   * - ``rxb_config_copy_tb`` cases D and E
     - the RTL whose held copy follows only while the echo reads 0
     - fails with 4 errors, first "case E: 0 dispatches of the context sent
       after ENABLE, not 1; the run must use the configuration as it stood
       when ENABLE was set (reset values, CREDIT_LIMIT 8)" and the same in
       case D with one reset edge

These results come from each bench run in the four-state simulator on the
RTL of the head and on a copy of the RTL of release 2.0, at 1.111 and
1.000 ns. The bucket turn bench also passed seeds 1 to 20 at both periods. Its
``arr1_tready`` check has been seen to fire only on the RTL of release 2.0,
because port 1's buffer never fills on the mended RTL, and case 4 runs its
offsets one after another on one fabric, not each from a reset. The
configuration copy bench closes ``arr*_tready`` at P + 5 in the simulator,
with no margin and without the extra cycle that a late synchronizer can
take. Only seed 1 of it was run.

Mutants
-------

On the RTL of release 2.1, the release run of the 900 MHz configuration on
``ec8955d``, in which the locked bench alone counts, caught 28 of the 30
mutants drawn over all modules and 20 of the 20 drawn in control logic, with
mutant 90 set aside by sign-off's rule and redrawn as in release 2.0, and
covered 100% of lines and branches. The survivors are 16 and 29, those of
release 2.0 (16 and 28) with the second renumbered: ``u_alloc.favour[91]``
stuck at 1, and a constant bit of bank 2's ``first_in`` inverted
(``rtl/rxb_flow_table.sv`` line 220). One mutant of the draw falls in the
passed-over mark (18, a constant bit in the shift branch of entry 3's flag),
and sign-off proved it equivalent and drew another. None falls in the held
configuration copy. The two new benches and their faults cover both changes
(section Port 1 turn and configuration copy). CI's
run of ``signoff run signoff/rxb_b0.toml -j 7 --only
lock,design,bench,coverage,mutants`` on the same commit gave the same
survivors, 93.3% over all modules and 95.0% in control logic by the locked
bench alone.

On the RTL of stepping B0 at ``75356a6``, the whole ``--record`` run of the
900 MHz configuration caught 28 of the 30 mutants drawn over all modules,
with one more proved equivalent, and 19 of the 20 drawn in control logic;
the coverage was 100% of lines and branches. The survivors over all modules
are 16 and 28, those of release 1.3 under new numbers. The control survivor
is number 90, ``u_alloc.u_upto_gate.en`` stuck at 0 in the term
``!grant_next`` of the grant gate's enable (``rtl/rxb_alloc.sv`` line 862),
a mutant of the register clock gating of B0. It changes no output, since
the registers behind the grant gate are read only with their valid bits,
and the scan shift bench's check of the allocator's clocks (section Macro
clock gates and head queue) is the better test that catches it. The draw
differs from that of the run described above, made before the reset
synchronizer's change, which caught 20 of 20 in control logic.

The release run of the 900 MHz configuration on ``2dba658``, in which the
locked bench alone counts, caught 28 of 30 over all modules, with one more
proved equivalent, and 20 of 20 in control logic: sign-off set mutant 90
aside by its rule for mutants that change only loads that nothing reads,
and drew another in its place. The 1 GHz release run on the same commit
gave the same figures and the same survivors. Survivors 16 and 28 stand as
above.

On the RTL and testbench of release 1.3 (the patches applied), the whole
``--record`` run of the 900 MHz ECO configuration on commit ``a5c47f8``
caught 27 of the 30 mutants drawn over all modules, with one more proved
equivalent, and 20 of the 20 drawn in control logic. The survivors are again
1, 17 and 29, and the coverage is 1,145 of 1,145 lines and 375 of 375
branches. No mutant of the draw falls in the new clear of the error
counters. Two variants of that logic made by hand in a scratch copy, one
that counts every error of the clear's cycle and one that loses them, each
failed the errors run.

The release runs of release 1.2 (commit ``daf59ef``, both grades) gave the
figures below again: 27 of the 30 mutants drawn over all modules caught, one
more proved equivalent, 20 of the 20 drawn in control logic, and survivors
1, 17 and 29. The sign-off runs of commit ``afda935`` (section Speed grades)
drew the same mutants in both grades and gave each the same verdict. Each caught 27
of the 30 drawn over all modules, with one more proved equivalent and
replaced, and 20 of the 20 drawn in control logic. The survivors are again
numbers 1, 17 and 29, whose reasons are given below. The case of the
ordering errors of two banks caught no mutant that the bench missed before,
because no mutant of the draw touches the counters' ordering input.

The sign-off run of the clean checkout of ``181cefa`` (RTL of ``8f26d16``,
with the macro models' clock check) caught 27 of the 30 mutants drawn over
all modules and 20 of the 20 drawn in control logic, and reached 1,142 of
1,142 lines and 373 of 373 branches. The sign-off run of the results above,
on commit ``11bdfdd``, caught 26 of the 30 mutants drawn over all modules
(bar 26) and 20 of the 20 drawn in control logic (bar 14). One more mutant was proved equivalent and replaced.
The run on commit ``6c36c55``, with the earlier return lane, gave the same
figures, and the same four mutants survive (the fourth was number 30
there). On commit ``e21ffff``, whose bench is that of ``8930e8e``, the same
command caught 22 of 30 and 19 of 20. The runs below caught the mutants
that had survived there.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Mutant
     - Caught by
     - How
   * - ``boundary`` inverted in the ready of arrival lane 1
     - capacity
     - the lane takes a 65th context into a full buffer
   * - deferred free never set in return lane 3
     - capacity
     - the slot read before its last write is never freed, so arrival
       dispatches stop at 30 reserved slots
   * - bit 16 of the RECIRCULATED adder stuck at 0
     - capacity
     - RECIRCULATED reads 0x1DD8 instead of 0x11DD8
   * - pin input of the APB reset bypass stuck at 0
     - registers
     - in test mode the APB side stays in reset and an access never
       completes
   * - lost reset of the read stages of return lane 7 (control)
     - core_reset
     - after a short reset the lane sends the rest of a context and
       ``dsp_valid`` rises during the sweep
   * - 14: write clock of table bank 2 inverted
     - every run
     - the bank's write clock rises while ``core_clk`` is low, which the
       macro models' clock check reports in the first cycle

Three mutants of the draw over all modules survive. No run changes an output
with any of them, and each is unreachable or has no effect at the ports, for
the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - 1: entry 49 of the head queue of arrival lane 1 loaded whenever the
       write pointer is at 49
     - The entry holds a context at that moment only with 63 entries queued.
       The queue grows only while the head is refused, that is while the
       staged entry and all four window entries are occupied, and these and
       the head hold six of the 64 slots, so the queue never holds more than
       58 entries (*RXB fabric specification*, section Arrival lane). In a
       scratch copy that tracks the count, nine of the twelve runs reach 58
       and none goes above it.
   * - 17: return lane 7 always favouring dispatch link 1, in the pick of
       link 1 among favouring return lanes
     - That pick is used only when some source favours link 1 and no arrival
       lane does, and it takes the lowest favouring source. Lane 7 is the
       highest source, so the added bit can win only when lane 7 is the one
       source that favours the link, which it then does (a comparison of both
       picks in a scratch copy found no difference in any run).
   * - 29: bit 1 of the tag of a decrement set when it enters empty bank 2
     - The tag is returned only with a lookup answer, and ``ans_valid`` is 0
       for decrements and increments.

Coverage
--------

The release runs of release 1.2 (commit ``daf59ef``) and the sign-off runs
of commit ``afda935`` (section Speed grades) reached 100% of the lines
(1,142 of 1,142) and of the branches (373 of 373) in both grades, with the
one exclusion below. The sign-off run of the results above, on commit ``11bdfdd``, reached 100%
of the lines (1,141 of 1,141) and of the branches (373 of 373) over all
twelve runs, with one exclusion in ``signoff/rxb.toml``. On commit
``6c36c55``, before the partial write of the return lane, the figures were
1,127 of 1,127 lines and 364 of 364 branches with the exclusion, and 1,127
of 1,129 and 364 of 365 without it. On commit ``e21ffff`` they were 99.65%
and 98.90%.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Item
     - Reached by
     - Case
   * - test-mode arm of the reset synchronizers
     - registers
     - resets pulsed with ``scan_mode`` at 1
   * - deferred free in the return lane
     - capacity
     - a read of word 1 before its last write
   * - partial write in the return lane
     - capacity
     - a gap of 40 cycles before beat 1 or beat 3
   * - counter read that waits for the previous acknowledge to fall
     - every run
     - the six counters are read back to back
   * - ``default`` arm of the run state (``rxb_regs``)
     - excluded
     - The state has three codes in two bits, and the reset and every
       transition write one of them.

Limits of the bench
-------------------

* The priority of port 0 is checked only for pairs that are buffered in the
  same cycle, because the window contents are not visible at the ports.
* The reserve check counts a lane slot from the dispatch that reserves it
  to the beat 0 of the next dispatch of the context that used it, and gives
  the slot of a finished context back at its return. It can therefore miss
  an arrival dispatch that fills a lane while a finished context waits for
  egress in it.
* The queue of a table bank, its lookup room and its forwarding are judged
  only by their effects (order, one context per bucket, no ordering error).
* The six counters are compared when the fabric is quiet, and four of them
  are bounded while they count. That one snapshot holds all six is not
  checked, nor is the wrap at 2^32, nor the snapshot cycle of the error
  counters. Only RECIRCULATED and DISPATCHED pass 2^16.
* STATUS is polled, so its lag of up to three APB cycles is not measured,
  nor are the short states that it may miss.
* No processor pulses ``dsp_credit`` between a grant and its beat 0, or
  starts a return in the cycle of its ``ret_credit`` pulse, so these
  outcomes rest on the monitor's rules without a run that reaches them.
* Ordering errors of at most two table banks fall in one cycle. From the
  ports an ordering error can only be a decrement of a count of 0 at
  egress, and each egress port decrements at most once in four cycles. An
  increment never finds a nonzero count, because an arrival context is
  granted only when its lookup and the watch after it show a count of 0.
  Three or four banks in one cycle would need two of the decrements to wait
  four cycles behind lookups and increments in their banks' queues, which
  the bench cannot time because the queues are not visible at the ports.
  The errors run therefore reaches the four banks in two pairs.
* A return gap of one cycle is made before beat 3 (errors), and gaps of 40
  cycles before beats 1, 2 and 3 (capacity). ``ret_last`` is only left out,
  never sent early.
* The zero window after a core reset is checked for 120 cycles, less than
  the 128 of the sweep, to allow for the count of the release.
* Long arrival contexts are not combined with a core reset, because the
  framing after such a cut is not defined by the context number.
* Test mode is exercised by the twelve runs only for the two resets, with
  ``scan_en`` at 0 and the core stopped. Scan shift is exercised by
  ``rxb_scan_shift_tb`` alone, without scan chains, which only layout
  inserts, so it checks the clock gates and write strobes in shift and not
  the shifting (section Macro clock gates and head queue).
* ``dsp_data`` between dispatches is checked only by
  ``rxb_dispatch_idle_tb``, not by the twelve runs, and only with
  ``scan_mode`` at 0. In the third to fifth edges of a core reset it is not
  checked, since the beats of a cut dispatch may still be there.
* The limit of 64 contexts in an arrival buffer is checked only in the
  capacity run, where no context leaves while the buffers fill.
* The bound of 58 contexts in an arrival lane's head queue is reached at
  the ports by ``rxb_head_queue_tb``, once at each write position of the
  ring, and every run checks that the ring never overflows. That no input can queue more than 58 rests on the
  reasoning in *RXB fabric specification*, section Arrival lane.
