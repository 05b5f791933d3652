# RXB fabric

The RXB fabric is the recirculation and processor handoff fabric of one
switch pipeline: two AXI4-Stream arrival ports, eight credit-based
dispatch and return link pairs, two AXI4-Stream egress ports, a 10x10
128-bit crossbar, a flow-order table and 16 SRAM macros, with an APB
register block on its own clock. It is one flat block, `rxb`, on ASAP7,
closed at end of life in two speed grades: `core_clk` at 900 MHz and at
1 GHz, on the same outline. The specification is `doc/spec.rst`, the ports
and registers `doc/interface.rst`, the constraints `doc/constraints.rst`,
the floorplan and flow `doc/floorplan.rst`, and the hand-off notes
`doc/integration.rst`.

![routed layout of release 2.1, 1 GHz grade, at the 440.64 um outline, with the macro clock gates beside the macros, the spare clusters and the clock trunk on M6 and M7](doc/layout.png)

## Speed grades

The make variable `GRADE` selects the grade: `900mhz` (the default) or
`1ghz`. It sets the core period, the port budgets that the functional
constraints read, the repairs' margins, the sign-off configuration
(`signoff/rxb_b0.toml` or `signoff/rxb_1ghz_b0.toml`, each with its locked
limits) and the build folders (`build/flow`, `build/synth`,
`build/reports` or the same with `_1ghz`). Both grades share the RTL, the
testbench, the floorplan and the flow scripts.

| Grade | Period | Processor links | Arrival | Egress | APB |
| --- | --- | --- | --- | --- | --- |
| 900 MHz | 1.111 ns | 445 ps | 555 ps | 500 ps | 5 ns |
| 1 GHz | 1.000 ns | 400 ps | 500 ps | 450 ps | 5 ns |

## Release 2.1

Release 2.1 mends three faults of release 2.0 and is a new layout of both
grades with the flow of B0. Its ports, pins, outline, registers and
budgets are those of release 2.0 (*Integration notes*, section Changes in
release 2.1).

- A flow on arrival port 0 could keep a context of its bucket on port 1
  waiting without bound, and stop port 1. A port 1 context now takes a turn
  in its bucket after a grant of the bucket to port 0, on the terms of the
  flow-order table (*RXB fabric interface*, section Flow order).
- An APB reset that acted in the core cycles before a start (a drain or the
  sweep after a core reset ending with ENABLE at 1) let the start copy the
  registers' reset values. The core now copies a held copy of the
  configuration that an APB reset can't change while the core can still
  load it (section Resets).
- `scan_en` was timed in no mode. Mode `shift` now leaves it free and times
  its paths at the 10 ns period from the tester's input delay.

    make signoff                 # 900 MHz: from a clean checkout, the layout to GDS, the sign-off command and the project's checks
    make signoff SIGNOFF_ARGS=--release   # the same with the release bars, as run for release 2.1
    make views                   # every hand-off view of the layout, each read back
    make signoff GRADE=1ghz      # the same for the 1 GHz grade
    make views GRADE=1ghz

Release 2.1 is commit ec8955d at 900 MHz and 686aade at 1 GHz. The two
differ only in the routed equivalence's bad input (`make equiv-final-bad`)
and in documents. On a clean checkout of ec8955d,
`make signoff SIGNOFF_ARGS=--release` gave

    SIGNOFF PASS rxb_b0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

with every project check passing but `make equiv-final-bad`, whose bad
input found no AND2 driving the first proved enable of this layout (a slew
buffer drives it). At 686aade that bad input follows the enable back
through its buffers; the nine project checks run again on the same layout
and clone all passed, and sign-off's lock check, which found no locked
copies from the clone's location in the release run, passed 3 of 3 there.
On a clean checkout of 686aade, `make signoff GRADE=1ghz
SIGNOFF_ARGS=--release` gave

    SIGNOFF PASS rxb_1ghz_b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with every project check passing, the routed equivalence with EQUIVALENT
and its bad input among them. CI passed on clean checkouts of ec8955d
(599 s), 4430e63 (765 s), 5180d8c (677 s) and ae7f961 (664 s). Since
686aade the commits change documents, run records, excerpts and one bench
comment, none of the design, constraints or flow. `make views` of each
grade read back every view, with a least model margin of +1.02 ps at
900 MHz and +1.24 ps at 1 GHz. The verdict lines
are in runs/excerpts/release_21_ec8955d.txt and
runs/excerpts/release_21_1ghz_686aade.txt, and the runs in runs/README.rst,
record *Release runs of 2.1*.

`eco/` keeps the metal-only ECO of release 1.3, its script and its RTL,
bench and model patches. They run at commit 31fb4a9, where `make signoff`
rebuilds the 1.2 layout and applies them, and no target here builds or
runs them.

## Stepping B0, release 2.0

Stepping B0 is a new base layout of both grades that keeps the function,
ports and registers of release 1.3 and lowers the workload power. It
changes the following (*RXB fabric specification*, sections Scan and clock
gating, Arrival lane, Clock tree and Spare cells, and *Integration notes*,
section Changes in stepping B0):

- Each macro clock pin has a clock gate of its own, enabled only in the
  cycles in which that port reads or writes.
- Register groups that were clocked in every cycle without need have clock
  gates.
- Each arrival lane's head queue ring holds 58 entries instead of 63.
- The clock tree's two taps serve regions of their nearest sinks instead of
  the halves split at x = 173 um.
- The spare clusters are placed after the placement repairs.
- The repairs from the clock tree on aim at a setup margin, and at
  900 MHz the routed repair keeps a hold guard of 8 ps on the core's input
  ports.
- The reset synchronizers' test-mode term is an AND with `scan_mode`.

Release 2.0 is commit 2dba658, signed off with the release bars in both
grades (runs/excerpts/release_b0_2dba658.txt and
runs/excerpts/release_b0_1ghz_2dba658.txt).

## Power

Sign-off's power check runs the testbench's workload run
(`test=workload,seed=1`, the whole run with its reset) on the final netlist
with its parasitics, at `TT` in mode `func`, and adds a fixed full-load
figure for each macro (4 mW a 64x256 and 2 mW a 128x64 at 900 MHz, scaled
with the clock at 1 GHz). The macros' Liberty charges 1.345 pJ on every
edge of every macro clock pin, whether or not the macro reads or writes;
in release 1.3 every macro clock ran in every cycle, and that was 48.4 mW
of 145.3 at 900 MHz. The tables come from `scripts/power_table.py` on
the power runs of release 1.3 (release runs on 31fb4a9) and of B0
(the release runs of 2dba658; the 1 GHz layout is the one of the record
run of 75356a6, the 900 MHz layout differs from that one by the hold
guard's buffers). The record *Power of release 1.3 by
group and by unit* (runs/power_13.rst) has every unit of 1.3. Release 2.1
draws 112.6 mW at 900 MHz and 123.6 mW at 1 GHz (its release runs, *Targets
and results*); its groups and units are in *Integration notes*, section
Power, and lie within 0.6 mW of the B0 columns below.

| Group (mW) | 900 MHz, 1.3 | 900 MHz, B0 | Change | 1 GHz, 1.3 | 1 GHz, B0 | Change |
| --- | --- | --- | --- | --- | --- | --- |
| total | 145.3 | 112.0 | -33.3 | 162.4 | 123.7 | -38.7 |
| internal | 69.0 | 35.3 | -33.7 | 77.5 | 39.0 | -38.5 |
| switching | 18.0 | 18.4 | +0.4 | 20.3 | 20.1 | -0.2 |
| leakage | 2.3 | 2.3 | +0.0 | 2.3 | 2.3 | +0.0 |
| clock | 11.8 | 11.8 | +0.1 | 13.8 | 13.6 | -0.2 |
| sequential | 12.0 | 10.5 | -1.4 | 13.2 | 11.8 | -1.4 |
| combinational | 14.9 | 15.9 | +1.1 | 16.9 | 16.7 | -0.3 |
| macro, with full load | 106.7 | 73.7 | -33.0 | 118.5 | 81.7 | -36.8 |
| macros' full load, in internal and macro above | 56.0 | 56.0 | 0 | 62.3 | 62.3 | 0 |

By unit, from the instances of each run: a unit's row holds its flip-flops and named cells, since synthesis flattens the logic; the flattened logic, the repair buffers, the clock buffers and every clock gate have rows of their own, and the macros are counted by kind. Spares, fillers and the reset synchronizers draw under 0.01 mW.

| Unit (mW, Liberty power) | 900 MHz, 1.3 | 900 MHz, B0 | Change | 1 GHz, 1.3 | 1 GHz, B0 | Change |
| --- | --- | --- | --- | --- | --- | --- |
| arrival lanes | 1.61 | 1.61 | -0.00 | 1.79 | 1.78 | -0.01 |
| return lanes | 3.17 | 2.91 | -0.26 | 3.49 | 3.27 | -0.22 |
| dispatch ports | 1.55 | 0.95 | -0.60 | 1.70 | 1.08 | -0.62 |
| egress ports | 0.88 | 0.88 | -0.00 | 0.98 | 0.97 | -0.00 |
| allocator | 1.75 | 1.40 | -0.35 | 1.92 | 1.56 | -0.36 |
| flow table | 0.29 | 0.29 | +0.00 | 0.32 | 0.32 | -0.00 |
| crossbar | 2.05 | 2.06 | +0.01 | 2.29 | 2.30 | +0.00 |
| counters | 0.28 | 0.28 | +0.00 | 0.30 | 0.31 | +0.01 |
| registers | 0.38 | 0.17 | -0.21 | 0.42 | 0.19 | -0.23 |
| clock buffers | 8.70 | 7.98 | -0.72 | 10.38 | 9.35 | -1.03 |
| clock gates | 3.08 | 3.87 | +0.78 | 3.41 | 4.25 | +0.84 |
| fakeram7_64x256 macros, Liberty | 30.80 | 12.50 | -18.30 | 34.09 | 13.71 | -20.38 |
| fakeregfile_128x64 macros, Liberty | 19.90 | 5.17 | -14.72 | 22.07 | 5.69 | -16.38 |
| logic without a unit name | 3.25 | 3.10 | -0.15 | 3.51 | 3.66 | +0.15 |
| repair buffers | 11.62 | 12.83 | +1.21 | 13.43 | 12.99 | -0.44 |

Duty of each macro clock pin on the workload: the cycles in which its port
reads or writes, over the workload's 9,203 core cycles at 900 MHz (9,214
at 1 GHz), counted in simulation of the RTL by `make macro-duty`. In
release 1.3 each pin was clocked in every cycle; in B0 it is clocked in
its access cycles alone (the simulation counts two or three edges more on
each pin, none of them after the first reset, where the gate checks
start).

| Macro | Pin | 900 MHz: access cycles, duty | 1 GHz: access cycles, duty |
| --- | --- | --- | --- |
| `g_arr[0].u_arr_lane.g_macro[0].u_buffer` | `clk` | 5,256, 0.571 | 5,324, 0.578 |
| `g_arr[0].u_arr_lane.g_macro[1].u_buffer` | `clk` | 1,544, 0.168 | 1,476, 0.160 |
| `g_arr[1].u_arr_lane.g_macro[0].u_buffer` | `clk` | 4,676, 0.508 | 4,684, 0.508 |
| `g_arr[1].u_arr_lane.g_macro[1].u_buffer` | `clk` | 2,124, 0.231 | 2,116, 0.230 |
| `g_proc[0].u_ret_lane.u_buffer` | `clk` | 3,520, 0.382 | 3,344, 0.363 |
| `g_proc[1].u_ret_lane.u_buffer` | `clk` | 3,356, 0.365 | 3,332, 0.362 |
| `g_proc[2].u_ret_lane.u_buffer` | `clk` | 3,392, 0.369 | 3,448, 0.374 |
| `g_proc[3].u_ret_lane.u_buffer` | `clk` | 3,352, 0.364 | 3,440, 0.373 |
| `g_proc[4].u_ret_lane.u_buffer` | `clk` | 3,336, 0.362 | 3,404, 0.369 |
| `g_proc[5].u_ret_lane.u_buffer` | `clk` | 3,376, 0.367 | 3,416, 0.371 |
| `g_proc[6].u_ret_lane.u_buffer` | `clk` | 3,404, 0.370 | 3,432, 0.372 |
| `g_proc[7].u_ret_lane.u_buffer` | `clk` | 3,404, 0.370 | 3,324, 0.361 |
| `u_flow_table.g_bank[0].u_bank` | `rclk` | 2,469, 0.268 | 2,469, 0.268 |
| `u_flow_table.g_bank[0].u_bank` | `wclk` | 1,795, 0.195 | 1,797, 0.195 |
| `u_flow_table.g_bank[1].u_bank` | `rclk` | 2,649, 0.288 | 2,649, 0.287 |
| `u_flow_table.g_bank[1].u_bank` | `wclk` | 1,915, 0.208 | 1,917, 0.208 |
| `u_flow_table.g_bank[2].u_bank` | `rclk` | 2,487, 0.270 | 2,487, 0.270 |
| `u_flow_table.g_bank[2].u_bank` | `wclk` | 1,807, 0.196 | 1,809, 0.196 |
| `u_flow_table.g_bank[3].u_bank` | `rclk` | 2,595, 0.282 | 2,595, 0.282 |
| `u_flow_table.g_bank[3].u_bank` | `wclk` | 1,879, 0.204 | 1,881, 0.204 |

## Releases

Each release rebuilds from its own commit, on a clean checkout, with
`make signoff SIGNOFF_ARGS=--release` and then `make views`, and with
`GRADE=1ghz` for the 1 GHz grade from release 1.1 on. The records of their
runs are in `runs/README.rst`.

| Release | Commit | Grades | What it is |
| --- | --- | --- | --- |
| 1.0 | cb2f36f | 900 MHz | first signed-off layout |
| 1.1 | 4090c79 | 900 MHz, 1 GHz | the 1 GHz grade on the same outline |
| 1.2 | daf59ef | 900 MHz, 1 GHz | base layout with spare clusters, shift timing models |
| 1.3 | 31fb4a9 | 900 MHz, 1 GHz | ERROR_CLEAR also clears the error counters, made in metal on the 1.2 layout (`make signoff` there rebuilds 1.2 and applies the ECO) |
| 2.0 | 2dba658 | 900 MHz, 1 GHz | stepping B0: macro and register clock gates, the head queue of 58, new tap regions, spares after the placement repairs |
| 2.1 | ec8955d (900 MHz), 686aade (1 GHz) | 900 MHz, 1 GHz | port 1's turn in a bucket, the held configuration copy, `scan_en` timed in mode `shift`; a new layout of both grades |

## Targets and results

The figures of each grade come from its release run of 2.1 on a clean
checkout (ec8955d at 900 MHz, 686aade at 1 GHz; runs/excerpts/release_21_ec8955d.txt
and runs/excerpts/release_21_1ghz_686aade.txt), and from the project's
checks and `make views` in the same checkouts. Timing is sign-off's, with
extracted parasitics; paths through the macros rest on their typical-only
views, and power and IR on the macros' full-load figures, so those are
estimates. "No margin given away" compares with release 1.3's release runs
(+129.9 and +8.2 ps at 900 MHz, +22.7 and +2.3 ps at 1 GHz), as release 2.0
did. `runs/signoff.csv` holds the figures of the `--record` runs of the
same layouts (c7c65b1), and each release run's record check found all 22
of its main figures within 2% of them.

| Target | Goal | 900 MHz | 1 GHz | Status |
| --- | --- | --- | --- | --- |
| workload power (sign-off's power check) | at most 120 mW (900 MHz), 134 mW (1 GHz) | 112.6 mW (112.0 in 2.0) | 123.6 mW (123.7 in 2.0) | met |
| workload dispatch rate | at least 0.9 | 0.934 | 0.927 (at 1.000 ns) | met |
| recirculated share | 0.45 to 0.55 | 0.500 | 0.500 | met |
| uncontended recirculation | at most 9 cycles | 9 | 9 | met |
| die area, the outline of RTL freeze | 97,070 to 97,095 um2 | 97,082 | 97,082 | met |
| setup and hold, func and shift (`scan_en` timed), SS SS_EOL TT FF | no violation | 48 of 48 | 48 of 48 | met |
| setup at SS_EOL, no margin given away | at least +129.9 ps (900 MHz), +22.7 ps (1 GHz, aim +50) | +195.9 ps | +93.0 ps | met |
| hold at FF, no margin given away | at least +8.2 ps (900 MHz), +2.3 ps (1 GHz) | +11.6 ps | +7.6 ps | met |
| slew 120 ps on data, 70 ps on clock nets, capacitance, fanout, port buffers | no violation | electrical 17 of 17 | electrical 17 of 17 | met |
| clock skew | at most 80 ps | 50.2 ps at SS_EOL, 33.7 ps at FF (`make clock-tree`); port registers within 22.2 ps of the mean (sign-off) | 40.9 ps at SS_EOL, 28.5 ps at FF; port registers within 14.2 ps of the mean | met |
| clock insertion | at most 350 ps | 327.8 ps at SS_EOL | 324.5 ps at SS_EOL | met |
| clock trunk layers | M6 and M7 only, leaves M2 to M5 | no trunk wire below M6 on 1,904 clock nets (`make clock-layers`) | no trunk wire below M6 on 1,865 clock nets | met |
| utilization over the L, spares included | 46% | 46.1% routed (115,477 cells and 16 macros) | 45.7% routed (112,246 cells and 16 macros) | met |
| spare cells | about 1% of the cells, every cell within about 30 um of a cluster | 125 clusters, 1,375 cells (1.2%), 162.2 um2; farthest cell 29.1 um | 126 clusters, 1,386 cells (1.2%), 163.5 um2; farthest cell 28.0 um | met |
| macro clock gates | beside their pins | 20, each within 2.6 um of its pin | 20, each within 2.6 um of its pin | met |
| SLVT share | at most 25% | 6.25% of the final netlist's cells | 4.72% | met |
| static IR drop | at most 2% | 1.45% (10.1 mV) on VDD, 1.54% (10.8 mV) on VSS | 1.22% (8.56 mV) on VDD, 1.42% (9.95 mV) on VSS | met |
| scan chains | at most 1,000 flops | 24 chains, 273 to 835 flops | 24 chains, 273 to 835 flops | met |
| mutants | 26 of 30, control 14 of 20 | 28 of 30, 20 of 20 (control mutant 90 set aside by sign-off's rule and redrawn) | 28 of 30, 20 of 20 (mutant 90 set aside and redrawn) | met, survivors listed below |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | met |
| scan shift through 24 chains, four-state from reset | pass | both pass | both pass | met |
| routing, DRC, LVS, grid, macros, placement, equivalence, gate simulation, clocks, SDC, crossings, structure, faults (10 of 10) | pass | pass | pass | met |
| routed netlist equal to the RTL (`make equiv-final`) | proved | EQUIVALENT; 796 gate copies merged, 2 rebuilt enables proved equal as functions | EQUIVALENT; 784 gate copies merged, 1 rebuilt enable proved equal as a function | met |
| hand-off views read back, models bound the block | every view, no model optimistic by over 0.5 ps | every view read back; least margin +1.02 ps | every view read back; least margin +1.24 ps | met |
| sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS rxb_b0, 29 passed (lock 3 of 3 in the same clone, see above) | SIGNOFF PASS rxb_1ghz_b0, 30 passed | met |

## Closed and open

Closed in release 2.1, each with a test that fails on release 2.0 and
passes now, and with its fault in sign-off's faults check:

- The turn of a port 1 context in a bucket that port 0 keeps busy: the
  allocator's passed-over mark, the bench `rxb_bucket_turn_tb` (four cases,
  `LOOKAHEAD` 4 and 1), the message model's wait bound with a configuration
  of the old rule that must fail, and two readings of the change that found
  two faults in it, both mended (*Design review*, section Release 2.1).
- The configuration that a start copies across an APB reset: the held copy
  on the APB side with the echo of the core's ENABLE, the bench
  `rxb_config_copy_tb` (five cases, the APB reset moved over 11 core cycles
  and sampled at one or two edges), and a reading of the change that found
  two faults in it, both mended.
- `scan_en` timed in mode `shift` from the tester's input delay, with a
  crossing entry of that mode for the resets that `scan_mode` passes to the
  registers.
- The interface's open cases: bits outside the fields, `dsp_data` in a core
  reset, the CMD row, a reset pulse that no edge samples, the bounds on a
  counter read and on ORDER_ERRORS, and the arrival lane's `empty` flag.
- The ECO stage's router now clears a marker that its calls keep.

`tb/pending` is empty.

Open:

- The turn bench counts a port 1 context as at the head four cycles after
  its last beat, one cycle before the interface's turn starts, so a port 0
  grant of the bucket exactly four cycles after that beat, followed by a
  second, would fail the bench on a correct design. Its runs exercise
  neither edge (*Verification*, section Port 1 turn and configuration
  copy). Its `arr1_tready` check has fired only on the RTL of release 2.0.
  Its runs at `LOOKAHEAD` 1 take a parameter that sign-off's netlists lack,
  so they run in `make project-benches` and not in sign-off's coverage and
  mutant checks.
- The configuration copy bench can't show which configuration a start after
  a core reset copied, since that start leaves arrivals ready for at most
  three cycles. It closes `arr*_tready` at cycle P + 5 with no margin, and
  a synchronizer that resolves late is not simulated.
- The held copy relies on the APB clock's period (10 ns) being longer than
  three core cycles and the crossing's bound, as the specification derives.
- Every CREDIT_LIMIT at 0 with a port 1 context's turn set keeps port 0's
  later contexts of that bucket waiting, as the interface's turn row allows.
  Only port 1's wait is bounded by the model; port 0's wait behind a turn
  was seen at one context in the review's stress runs, and is not proved.
- The table model still grants port 0 first on a meeting and does not model
  the turn; the message model does.
- The ECO stage reroutes the markers of its router report that name nets;
  a marker that names none would end its loop as if the route were clean,
  and only sign-off's routing check would then find it.
- The 900 MHz static IR drop rose from 1.01% on VDD and 1.12% on VSS in
  release 2.0 to 1.45% and 1.54% in the release run of ec8955d, still under
  the 2% target; the cause of the rise was not examined.
- The five project benches repeat their port declarations, `rxb`
  instance, APB tasks and run scaffolding, partly like the locked bench
  (`duplicates --change` lists 14 pairs); no shared include was made.
- Release 2.0's open items stand: the crossbar's destination registers
  (about 2.0 mW) stay ungated; the register gates' sequential equivalence
  gave no answer; the 900 MHz hold guard is a measured figure, not a bound;
  only the macro clock gates were measured alone; the crossbar multiplexers
  sit next to their destinations only in part; the timing models carry a
  guard band of 2 ps and the early input-to-output arcs of the shift models
  are scaled by 0.90 and not compared; the errors run covers the four table
  banks as two pairs; a spare flip-flop has no scan and no reset; sign-off's
  drc ran on its own sample of the die's windows.
- Mutant survivors 16 and 29, those of release 2.0 with the second
  renumbered, stand with written reasons (*Verification*, section
  Mutants). Extra benches count for coverage and mutants in CI, but at a
  release the locked bench alone binds.

## Tools and commands

The project needs the `signoff` command and the four tools described in
`tools/README.rst` (synthesis, place and route, simulation, equivalence),
with OpenROAD, Yosys, Verilator, KLayout and the ORFS asap7 platform.

    make test                    # CI: lock, bench, coverage and mutants at 900 MHz; lock, design and bench at 1 GHz; each grade placed, with equivalence, early sign-off and floorplan check
    make signoff [GRADE=1ghz]    # from a clean checkout, the layout to GDS, the sign-off command and the project's checks
    make views [GRADE=1ghz]      # every hand-off view, each read back, with the timing reports and the spare list
    make project-benches         # the project's own benches (head queue at its bound, scan shift, dispatch data between dispatches)
    make macro-duty [GRADE=1ghz] # each macro clock pin's duty on the workload run
    make check-floorplan-bad     # the floorplan check on six bad placed DEFs, each of which must fail
    make check-final-bad         # the routed floorplan check with a spare connected, which must fail

Runs and their records are in `runs/README.rst`, with short excerpts of
the reports in `runs/excerpts/`.
