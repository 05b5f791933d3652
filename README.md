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

![routed layout of stepping B0, 1 GHz grade, at the 440.64 um outline, with the macro clock gates beside the macros, the spare clusters and the clock trunk on M6 and M7](doc/layout.png)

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

    make signoff                 # 900 MHz: from a clean checkout, the B0 layout to GDS, the sign-off command and the project's checks
    make signoff SIGNOFF_ARGS=--release   # the same with the release bars, as run for release 2.0
    make views                   # every hand-off view of the layout, each read back
    make signoff GRADE=1ghz      # the same for the 1 GHz grade
    make views GRADE=1ghz

Release 2.0 is commit 2dba658. On clean checkouts of it,
`make signoff SIGNOFF_ARGS=--release` gave

    SIGNOFF PASS rxb_b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and `make signoff GRADE=1ghz SIGNOFF_ARGS=--release` gave

    SIGNOFF PASS rxb_1ghz_b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with every project check passing in both, the routed equivalence with
EQUIVALENT among them, and `make views` of each grade read back every
view (least model margin +0.75 ps at 900 MHz and +0.72 ps at 1 GHz). The
first 900 MHz release run stopped at sign-off's faults check, whose
project copies ran out of disk; it was made again on the same layout
(runs/README.rst, record *First release run of B0 at 900 MHz*). The
verdict lines are in runs/excerpts/release_b0_2dba658.txt and
runs/excerpts/release_b0_1ghz_2dba658.txt. A later commit (6d28402) shortened
the hold guard's script only; rebuilt from it, both grades give the
release layouts again (final DEF sha256 598a996d... and 1307076b...).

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
group and by unit* (runs/power_13.rst) has every unit of 1.3.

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

## Targets and results

The figures of each grade come from its release run of B0 on a clean
checkout of 2dba658 (runs/excerpts/release_b0_2dba658.txt and
runs/excerpts/release_b0_1ghz_2dba658.txt), and from the project's checks
and `make views` in the same checkouts. Timing is sign-off's, with
extracted parasitics; paths through the macros rest on their typical-only
views, and power and IR on the macros' full-load figures, so those are
estimates. "No margin given away" compares with release 1.3's release runs
(+129.9 and +8.2 ps at 900 MHz, +22.7 and +2.3 ps at 1 GHz).
`runs/signoff.csv` holds the figures of the `--record` runs of 75356a6;
each release run's record check found all 22 of its main figures within 2%
of them.

| Target | Goal | 900 MHz | 1 GHz | Status |
| --- | --- | --- | --- | --- |
| workload power (sign-off's power check) | at most 120 mW (900 MHz), 134 mW (1 GHz) | 112.0 mW (145.3 in 1.3) | 123.7 mW (162.4 in 1.3) | met |
| workload dispatch rate | at least 0.9 | 0.932 | 0.938 (at 1.000 ns) | met |
| recirculated share | 0.45 to 0.55 | 0.500 | 0.501 | met |
| uncontended recirculation | at most 9 cycles | 9 | 9 | met |
| die area, the outline of RTL freeze | 97,070 to 97,095 um2 | 97,082 | 97,082 | met |
| setup and hold, func and shift, SS SS_EOL TT FF | no violation | 48 of 48 | 48 of 48 | met |
| setup at SS_EOL, no margin given away | at least +129.9 ps (900 MHz), +22.7 ps (1 GHz, aim +50) | +188.0 ps | +96.1 ps (+22.7 in 1.3) | met |
| hold at FF, no margin given away | at least +8.2 ps (900 MHz, +8.22 in 1.3), +2.3 ps (1 GHz) | +10.4 ps (+10.38) | +6.6 ps (+2.3 in 1.3) | met |
| slew 120 ps on data, 70 ps on clock nets, capacitance, fanout, port buffers | no violation | electrical 17 of 17 | electrical 17 of 17 | met |
| clock skew | at most 80 ps | 48.3 ps at SS_EOL, 30.5 ps at FF (`make clock-tree`); port registers within 14.1 ps of the mean (sign-off) | 43.2 ps at SS_EOL, 28.5 ps at FF; port registers within 16.4 ps of the mean | met |
| clock insertion | at most 350 ps | 320.7 ps at SS_EOL | 324.7 ps at SS_EOL | met |
| clock trunk layers | M6 and M7 only, leaves M2 to M5 | no trunk wire below M6 on 1,959 clock nets (`make clock-layers`) | no trunk wire below M6 on 1,950 clock nets | met |
| utilization over the L, spares included | 46% | 46.4% routed (117,618 cells and 16 macros) | 45.6% routed (110,360 cells and 16 macros) | met |
| spare cells | about 1% of the cells, every cell within about 30 um of a cluster | 125 clusters, 1,375 cells (1.2%), 162.2 um2; farthest cell 28.6 um | 120 clusters, 1,320 cells (1.2%), 155.7 um2; farthest cell 29.5 um | met |
| macro clock gates | beside their pins | 20, each within 2.6 um of its pin | 20, each within 2.6 um of its pin | met |
| SLVT share | at most 25% | 3.58% of the final netlist's cells | 5.41% | met |
| static IR drop | at most 2% | 1.01% (7.06 mV) on VDD, 1.12% (7.83 mV) on VSS | 1.23% (8.59 mV) on VDD, 1.26% (8.81 mV) on VSS | met |
| scan chains | at most 1,000 flops | 24 chains, 167 to 835 flops | 24 chains, 167 to 835 flops | met |
| mutants | 26 of 30, control 14 of 20 | 28 of 30, 20 of 20 (control mutant 90 set aside by sign-off's rule and redrawn) | 28 of 30, 20 of 20 (control mutant 90 set aside and redrawn) | met, survivors listed below |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | met |
| scan shift through 24 chains, four-state from reset | pass | both pass | both pass | met |
| routing, DRC, LVS, grid, macros, placement, equivalence, gate simulation, clocks, SDC, crossings, structure, faults (8 of 8) | pass | pass | pass | met |
| routed netlist equal to the RTL (`make equiv-final`) | proved | EQUIVALENT; 779 gate copies merged, 4 rebuilt enables proved equal as functions | EQUIVALENT; 785 gate copies merged, 3 rebuilt enables proved equal as functions | met |
| hand-off views read back, models bound the block | every view, no model optimistic by over 0.5 ps | every view read back; least margin +0.75 ps | every view read back; least margin +0.72 ps | met |
| sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS rxb_b0, 30 passed | SIGNOFF PASS rxb_1ghz_b0, 30 passed | met |

## Closed and open

Closed in B0: the folding of release 1.3 into the sources (tb/ equals the
locked bench), the power breakdown of 1.3 by group and unit with each macro
clock pin's duty (record *Power of release 1.3 by group and by unit*), the
macro clock gates with their enables from the access strobes, the
register clock gates, the head queue of 58, the review of the gating
(*Design review*, section Stepping B0) with both findings covered, the
benches and faults of the gating and the queue (*Verification*, section
Macro clock gates and head queue), the clock tree's tap regions, the spare
clusters after the placement repairs, the repairs' margins, the reset
synchronizer's test-mode term, one whole `--record` run of each B0
configuration from a clean checkout (75356a6), and the release runs of
both on 2dba658. Since the record runs, three items were closed:

- Hold at `FF` at 900 MHz was +8.18 ps, 0.04 ps under release 1.3's
  +8.22 ps, on the ports of processor link 6. The flow read those paths
  9 ps better than sign-off (record *Port hold guard*), so its routed
  repair now lowers the core ports' min input delay by 8 ps for its own
  timing at 900 MHz; the release run gives +10.38 ps.
- The routed equivalence (`make equiv-final`) stopped where a repair had
  rebuilt a clock gate copy's enable on a gate of its own. Its merge step
  now proves such an enable equal to the original's as a function over
  their shared inputs, with the cell functions from the kit's Liberty, and
  `make equiv-final-bad` shows it failing on an enable with one AND2
  swapped for an OR2. Both grades prove EQUIVALENT.
- Control mutant 90 (the allocator's grant gate enabled in every cycle)
  changes no output, since the registers behind that gate are read only
  with their valid bits. The scan shift bench now checks that the
  allocator's grant and upto clocks pulse in turn, one at each edge, and
  fails on this mutant (*Verification*, section Macro clock gates and head
  queue). In both release runs sign-off set the mutant aside by its
  rule for changes that only loads nothing reads, and drew another, which
  the locked bench caught; extra benches do not count at a release.

`tb/pending` is empty.

Open:

- Each change's gain is read from sign-off's unit table of the final
  layouts, which holds all changes at once; no layout was made with one
  change alone, except the macro clock gates, which alone gave 112.4 and
  124.7 mW on the flow of 1.3 (record "Macro clock gates on the flow of
  1.3").
- The crossbar's destination registers (1,300 flip-flops, about 2.0 mW)
  stay ungated: their enable, the OR of the source selects, arrives with
  the data. The counters, the configuration copy and the arrival free lists
  (about 0.35 mW together) stay ungated, each under 0.2 mW.
- That the register clock gates change no output in any cycle rests on
  reasoning, the benches and a lockstep comparison with the 1.3 RTL over
  900,000 cycles in the review; a sequential equivalence run against the
  RTL without them gave no answer within its budget (726 s).
- The router's extraction and sign-off's differ on the clock nets (a tap
  net read 536 ohm and 19.8 fF in the flow, 1,407 ohm and 11.8 fF in
  sign-off), and the two take the port budgets from different reference
  registers when two corners are loaded. The 900 MHz hold guard covers the
  gap measured on the record layout; hold at `FF` on the input ports still
  rests on sign-off's figure, and the guard is a measured figure, not a
  bound.
- At the tree stage alone, the 900 MHz insertion of the new tap regions
  read 5.8 ps higher than the halves'; routed it is lower (record "Clock
  tree split").
- Mutant survivors 16 (`u_alloc.favour[91]` stuck at 1) and 28 (a constant
  bit of one bank's `first_in`), those of release 1.3 renumbered, stand
  with written reasons (*Verification*, section Mutants). The head queue mutant that loads ring
  entry 49 when it is full is no longer drawn; the head queue bench catches
  it by hand. Extra benches count for coverage and mutants but not at a
  release, where the locked bench alone binds.
- The twelve runs of the locked bench do not check `dsp_data` between
  dispatches; the project's dispatch idle bench does.
- The duty count sees two or three clock edges more than access cycles on
  each macro pin, all before the gate checks start, two core edges after
  the first reset.
- The plan places each crossbar destination's multiplexer next to its
  destination; the layout keeps this only in part (*RXB fabric
  specification*, section Crossbar, dispatch ports and egress ports).
- The timing models carry a guard band of 2 ps; the early input-to-output
  arcs of the shift models are scaled by 0.90 and not compared.
- The ports can make ordering errors in at most two table banks in one
  cycle, so the errors run covers the four banks as two pairs.
- A spare flip-flop has no scan and no reset, by the plan.
- Sign-off's drc ran on its own sample of the die's windows.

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
