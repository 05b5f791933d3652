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

![routed layout of the 1 GHz grade at the 440.64 um outline, with its spare clusters and the clock trunk on M6 and M7](doc/layout.png)

## Speed grades

The make variable `GRADE` selects the grade: `900mhz` (the default) or
`1ghz`. It sets the core period and the port budgets that the functional
constraints read, the sign-off configuration (`signoff/rxb.toml` or
`signoff/rxb_1ghz.toml`, each with its locked limits) and the build
folders (`build/flow`, `build/synth`, `build/reports` or the same with
`_1ghz`), so that each grade builds apart from the other. Both grades
share the RTL, the testbench, the floorplan and the flow scripts.

| Grade | Period | Processor links | Arrival | Egress | APB |
| --- | --- | --- | --- | --- | --- |
| 900 MHz | 1.111 ns | 445 ps | 555 ps | 500 ps | 5 ns |
| 1 GHz | 1.000 ns | 400 ps | 500 ps | 450 ps | 5 ns |

## Release 1.3

Release 1.3 is commit 31fb4a9. It makes one functional change, as a
metal-only ECO on the base layout of release 1.2 (commit daf59ef), whose
base layers are fixed for tapeout in both grades: ERROR_CLEAR (CMD bit 1)
also sets PROTOCOL_ERRORS and ORDER_ERRORS to 0, in the core cycle in which
it clears PROTOCOL_ERROR and ORDER_ERROR in STATUS. An error in the clear's
own cycle keeps its sticky bit, as before, and its counter reads 1 after
the clear however many errors of that kind the cycle held, so a sticky bit
at 1 always comes with a count above 0 (until the count wraps). The exact
count of that cycle could not be made in metal: the routed netlists have no
increment net, since each error counter's adder is a tree of full adders
that takes the registered error bits and the counter bits together, and the
spares within reach could not rebuild an 18-input count. The sticky bit's
next state and every counter bit's reset term could be used instead
(*RXB fabric specification*, section Registers and counters; *RXB fabric
interface*, section Registers).

The 1.2 sources stay as they are. The RTL, testbench and reference model
of 1.3 are the patches in `eco/` (`rtl.patch`, `tb.patch`, `model.patch`),
which `make eco-src` applies to a copy in `build/eco1/src`.
`eco/eco1.tcl` makes the change on each grade's routed 1.2 database: it
finds the counters' registers, the reset tree and the free spares by query,
moves the reset inputs of the 62 upper counter bits onto new
reset-or-clear nets (a spare NAND2 of the clear and the reset, a spare
buffer, and spare inverters and buffers for groups of at most 16 inputs),
puts a spare AO22 in front of bit 0 of each counter, which passes the
sticky bit's next state while the reset or the clear is asserted, and
routes again only the nets whose pins changed (incremental global route,
their wires destroyed, detailed route). No cell is added, removed, moved or
resized. The router's repair also moved two neighbouring nets in each
grade.

| Grade | Spares used | Clusters | Nets routed again | Longest new net | Masks changed |
| --- | --- | --- | --- | --- | --- |
| 900 MHz | 9: NAND2, 2 BUFx2, 4 INVx2, 2 AO22 | 44, 45, 53, 54 | 36 (9 new, 25 with changed pins, 2 moved by the router) | 70.0 um | M1 to M7, V1 to V6 |
| 1 GHz | 11: NAND2, 3 BUFx2, 5 INVx2, 2 AO22 | 43, 44, 52, 53, 120 | 43 (11 new, 30 with changed pins, 2 moved by the router) | 67.8 um | M1 to M7, V1 to V6 |

Each grade has its own sign-off configuration, `signoff/rxb_eco1.toml` and
`signoff/rxb_1ghz_eco1.toml`, with the locked limits of the base, the
patched design and testbench, the resynthesized patched RTL for `equiv`,
and a `[frozen]` table against the grade's routed 1.2 DEF that keeps the
base layers, placement, ports, pins, pin order, outline and clock tree,
with goals of 0 cells added, removed, moved and resized and the nets routed
again recorded. `make signoff` now rebuilds the 1.2 layout, applies the ECO
and runs the command on the ECO configuration with every project check on
the ECO layout, and `make views` gives the ECO layout's views;
`make signoff-base` and `make views-base` keep those of 1.2. The release
runs are on clean checkouts of 31fb4a9, one after the other:

    git checkout 31fb4a9
    make signoff SIGNOFF_ARGS=--release
    make views
    make signoff GRADE=1ghz SIGNOFF_ARGS=--release
    make views GRADE=1ghz

Both release runs give SIGNOFF PASS with the release bars, and every
project check passes on both ECO layouts (four-state, scan shift, clock
layers, clock tree, SLVT count, routed floorplan check and its bad input,
routed equivalence, the net and mask comparison and its bad inputs, and the
case of the change):

    SIGNOFF PASS rxb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rxb_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 900 MHz `make signoff` took 52 min 54 s from the clean checkout, 1.2
layout and ECO included, and `make views` 5 min 44 s; the 1 GHz
`make signoff GRADE=1ghz` took 51 min 55 s from its layouts, built in
5 min 26 s, and `make views GRADE=1ghz` 5 min 59 s. Both checkouts
rebuilt the 1.2 layouts byte for byte (final DEF sha256 497614b8... and
b71d32e2...) and the same ECO layouts as the `--record` runs (3a276925...
and 9f70a525...). Verdict lines and wall times are in
runs/excerpts/release_eco1_31fb4a9.txt and release_eco1_1ghz_31fb4a9.txt.

Before and after, for each grade: the base column is sign-off's slack
check alone (`signoff run signoff/rxb.toml --only slack`, and
`rxb_1ghz.toml`) on the 1.2 layout that the release checkout rebuilt, and
the ECO column is the slack check of the release run of 1.3. WNS takes the
worse of the register and output checks. The clear paths are those through
the ECO's new nets, by the ECO stage's own timer with the flow's slow and
fast corners. The tables are written by `scripts/before_after.py` from
those reports.

| 900 MHz | Base (ps) | ECO (ps) | Change (ps) |
| --- | --- | --- | --- |
| setup WNS, func, SS_EOL | +130.8 | +129.9 | -0.9 |
| hold WNS, func, SS_EOL | +31.3 | +31.3 | +0.0 |
| setup WNS, func, SS | +162.5 | +160.8 | -1.7 |
| hold WNS, func, SS | +29.2 | +29.2 | +0.0 |
| setup WNS, func, TT | +267.5 | +266.2 | -1.3 |
| hold WNS, func, TT | +15.8 | +15.8 | +0.0 |
| setup WNS, func, FF | +311.5 | +312.6 | +1.0 |
| hold WNS, func, FF | +8.2 | +8.2 | +0.0 |
| setup WNS, shift, SS_EOL | +3959.4 | +3959.3 | -0.1 |
| hold WNS, shift, SS_EOL | +31.3 | +31.3 | +0.0 |
| setup WNS, shift, SS | +3997.9 | +3997.8 | -0.1 |
| hold WNS, shift, SS | +29.2 | +29.2 | +0.0 |
| setup WNS, shift, TT | +4315.5 | +4315.4 | -0.1 |
| hold WNS, shift, TT | +15.8 | +15.8 | +0.0 |
| setup WNS, shift, FF | +4469.3 | +4470.3 | +1.0 |
| hold WNS, shift, FF | +8.2 | +8.2 | +0.0 |
| worst setup path, func, SS_EOL: u_counters.order_err_reg[0]$_DFF_P_/QN to u_counters.value[191]$_DFF_P_/D (base), u_counters.order_err_reg[0]$_DFF_P_/QN to u_counters.value[191]$_DFF_P_/D (ECO) | +130.8 | +129.9 | -0.9 |
| new clear paths, setup (ECO stage, slow corner) | none | +318.7 | new |
| new clear paths, hold (ECO stage, fast corner) | none | +48.6 | new |

| 1 GHz | Base (ps) | ECO (ps) | Change (ps) |
| --- | --- | --- | --- |
| setup WNS, func, SS_EOL | +22.6 | +22.7 | +0.1 |
| hold WNS, func, SS_EOL | +23.4 | +24.1 | +0.7 |
| setup WNS, func, SS | +44.0 | +45.0 | +1.0 |
| hold WNS, func, SS | +22.5 | +23.5 | +1.0 |
| setup WNS, func, TT | +191.1 | +191.3 | +0.1 |
| hold WNS, func, TT | +10.3 | +10.4 | +0.2 |
| setup WNS, func, FF | +249.1 | +248.7 | -0.4 |
| hold WNS, func, FF | +2.7 | +2.3 | -0.4 |
| setup WNS, shift, SS_EOL | +3645.9 | +3645.3 | -0.6 |
| hold WNS, shift, SS_EOL | +23.4 | +24.1 | +0.7 |
| setup WNS, shift, SS | +3697.0 | +3696.4 | -0.6 |
| hold WNS, shift, SS | +22.5 | +23.5 | +1.0 |
| setup WNS, shift, TT | +4111.3 | +4110.9 | -0.4 |
| hold WNS, shift, TT | +10.3 | +10.4 | +0.2 |
| setup WNS, shift, FF | +4341.1 | +4340.7 | -0.4 |
| hold WNS, shift, FF | +2.7 | +2.3 | -0.4 |
| worst setup path, func, SS_EOL: u_counters.order_err_reg[0]$_DFF_P_/QN to u_counters.value[191]$_DFF_P_/D (base), u_counters.order_err_reg[0]$_DFF_P_/QN to u_counters.value[191]$_DFF_P_/D (ECO) | +22.6 | +22.7 | +0.1 |
| new clear paths, setup (ECO stage, slow corner) | none | +352.0 | new |
| new clear paths, hold (ECO stage, fast corner) | none | +62.6 | new |

The path from `u_counters.order_err_reg` to ORDER_ERRORS is the worst
setup path at `SS_EOL` in both grades, before and after. The new paths, by
the ECO stage's own extraction (both corners of the flow), have at least
+318 ps of setup and +48 ps of hold at 900 MHz, and +352 ps and +62 ps at
1 GHz. The 1 GHz grade's hold at `FF` moved from +2.7 to +2.3 ps on the path from
`ret_valid[6]` to a clock gate of return lane 6, which the ECO does not
touch: an ECO wire beside the clock root added 1.5 aF to it, and the
earliest port register, which the port budgets of sign-off follow, moved
0.3 ps. Since every input port moved alike and the slack stays positive, no
spare was spent on it.

The new case of the errors run (ERROR_CLEAR with both counters above 0,
reads of 0, new errors counting from 0, the other four counters untouched,
and two errors a cycle around the clear giving an odd count) fails on the
1.2 RTL and on both grades' routed 1.2 netlists with "new errors after
ERROR_CLEAR: PROTOCOL_ERRORS reads 20, not 3", and passes on the 1.3 RTL
and on both ECO netlists (`make eco-case`). Mutants and coverage on the
patched RTL, in the 900 MHz `--record` run: 27 of 30 mutants caught (one more
proved equivalent) and 20 of 20 in control logic, the same survivors 1, 17
and 29 as in 1.2; no mutant of the draw falls in the new clear logic, and
two hand-made variants of it (the exact count of the clear's cycle, and
that cycle's errors lost) both fail the errors run. Lines 1,145 of 1,145
and branches 375 of 375 are covered.

Each ECO configuration's recorded figures come from one whole `--record`
run on a clean checkout: 900 MHz on a5c47f8 and 1 GHz on 2a19638 (records
"Record runs of release 1.3" in `runs/README.rst`).

## Release 1.2

Release 1.2 is commit daf59ef. Its base layout carries 129 clusters of
spare cells in both grades (1,419 cells, 167.4 um2), so that a late fix can
be made in metal and vias alone (*RXB fabric specification*, section Spare
cells, and the integration notes, section Spare cells). The hand-off views
gain a timing model of mode `shift` at each corner and a list of the
spares, and the 1 GHz grade's testbench, gate simulation and power workload
run at 1.000 ns from the grade's own design description (`design_1ghz.json`,
written by `tests/grade_design.py`). The errors run now also makes ordering
errors in two table banks in one cycle.

Each grade's recorded figures (runs/signoff.csv) come from clean
checkouts with `--record` on the same layouts: at 900 MHz from
`make signoff SIGNOFF_ARGS="--record --only bench,size,placement,routing,power,slack"`
on ff197c4 and `make signoff-run SIGNOFF_ARGS="--record --only constrained,exceptions"`
on affe247, and at 1 GHz from the first of these on ff197c4 and a whole
`make signoff GRADE=1ghz SIGNOFF_ARGS=--record` on affe247 (records "Clean
record runs of release 1.2" and "Record of the timing audit" in
`runs/README.rst`). The 900 MHz grade had no single whole `--record` run
on the base with spares. The layouts of ff197c4, affe247 and daf59ef are
byte for byte the same (final DEF sha256 497614b8... at 900 MHz,
b71d32e2... at 1 GHz). The release runs are on clean checkouts of daf59ef,
one after the other, and each gives SIGNOFF PASS:

    git checkout daf59ef
    make signoff SIGNOFF_ARGS=--release
    make views
    make signoff GRADE=1ghz SIGNOFF_ARGS=--release
    make views GRADE=1ghz

An earlier release run of the 900 MHz grade, on ea646bd, failed only on
the record (excepted_endpoints 4934 against the 4928 then kept from release
1.1), which the audit's `--record` runs on affe247 then renewed.

Release 1.1 is commit 4090c79 and release 1.0 the 900 MHz layout of commit
cb2f36f; each rebuilds the same way from its own checkout (`make signoff
SIGNOFF_ARGS=--release`, with `GRADE=1ghz` for the 1 GHz grade of 1.1,
then `make views`).

## RTL freeze

The RTL was frozen at commit ac52192, and has changed once since, at
8f26d16, for a failing test. An independent reading of the interface's
collisions found that PROTOCOL_ERRORS counted the credit errors of several
dispatch links in one cycle as one, and ORDER_ERRORS the ordering errors of
several table banks as one. The errors run gained a case with two credit
errors in one cycle, which failed, and the RTL now gives the counters one
error bit for each link and each bank. Earlier changes were called for by
reports: egress tlast gained a reset for the four-state check (60f798d), and
the return lane writes a beat that precedes a gap at once, for the bench's
return-gap case (ac52192). The 1 GHz grade needed no RTL change. The outline
at freeze follows from the routed area of the first layout at 46% of the L
with a 2:1 bounding box: a die of 440.64 x 220.32 um, `die_area_um2`
97,081.8, with the notch of 40% x 45% at the top right. An RTL change needs
a reason from a report, a review or a failing test.

## Targets and results

The figures of each grade are those of release 1.3, the ECO layout, from
its release run on 31fb4a9; the figures that the record holds equal
those of its `--record` run (a5c47f8 at 900 MHz, 2a19638 at 1 GHz) on the
same layout (runs/signoff.csv). Figures from another run name it: views
(`make views` on the same layout), placement (the placement stage of the
1.2 build, which 1.3 keeps). Timing is sign-off's, with extracted
parasitics; paths through the macros rest on their typical-only views, and
power and IR on the macros' full-load figures, so those are estimates. The
1 GHz grade's targets that sign-off doesn't measure are those of the
900 MHz grade. Release 1.2's figures are in the section Release 1.2 and in
the records of its runs.

| Target | Goal | 900 MHz | 1 GHz | Status |
| --- | --- | --- | --- | --- |
| workload dispatch rate | at least 0.9 | 0.932 | 0.938 (at 1.000 ns) | met |
| recirculated share | 0.45 to 0.55 | 0.500 | 0.501 | met |
| uncontended recirculation | at most 9 cycles | 9 | 9 | met |
| die area, the outline of RTL freeze | 97,070 to 97,095 um2 | 97,082 | 97,082 | met |
| synthesized cells (sign-off's size check, the 1.3 RTL) | at most 96,000 | 65,318 | 65,118 | met |
| setup and hold, func and shift, SS SS_EOL TT FF | no violation | 48 of 48; worst setup +129.9 ps (func, SS_EOL), worst hold +8.2 ps (FF) | 48 of 48; worst setup +22.7 ps (func, SS_EOL), worst hold +2.3 ps (FF) | met |
| slew 120 ps on data, capacitance, fanout, port buffers | no violation | electrical 17 of 17 | electrical 17 of 17 | met |
| clock skew | at most 80 ps | 56.3 ps at SS_EOL, 34.2 ps at FF (`make clock-tree`); port registers within 17.1 ps of the mean (sign-off's clocks check) | 45.5 ps at SS_EOL, 28.1 ps at FF; port registers within 15.2 ps | met |
| clock insertion | at most 350 ps | 321.1 ps at SS_EOL | 319.9 ps at SS_EOL | met |
| clock trunk layers | M6 and M7 only, leaves M2 to M5 | no trunk wire below M6 on 1,705 clock nets (`make clock-layers`) | no trunk wire below M6 on 1,836 clock nets | met |
| placed setup WNS at SS_EOL (scan_en at 0) | no worse than -56 ps (900 MHz) | +93.3 ps (placement) | +32.2 ps (placement), no goal of its own | met |
| utilization over the L, spares included | 46% | 45.5% routed (109,663 cells and 16 macros) | 46.0% routed (113,053 cells and 16 macros) | met |
| spare cells | about 1% of the cells, every cell within about 30 um of a cluster | 129 clusters, 1,419 cells (1.3%), 167.4 um2; farthest cell 28.8 um (`make check-final`); 9 used by the ECO | 129 clusters, 1,419 cells, 167.4 um2; farthest cell 29.0 um; 11 used by the ECO | met |
| SLVT share | at most 25% | 4.02% of the final netlist's cells | 2.57% | met |
| static IR drop | at most 2% | 1.31% (9.2 mV) on VDD, 1.58% (11.1 mV) on VSS at 145.3 mW | 1.29% (9.0 mV) on VDD, 1.37% (9.6 mV) on VSS at 162.4 mW | met |
| scan chains | at most 1,000 flops | 24 chains, 167 to 844 flops, no spare on a chain | 24 chains, 167 to 844 flops | met |
| mutants | 26 of 30, control 14 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 100% and 100% (1,145 lines, 375 branches), one exclusion | the same | met |
| scan shift through 24 chains | every chain passes | passes (`make scan-shift`) | passes | met |
| four-state from reset | no control output unknown | passes (`make fourstate`) | passes | met |
| routing, DRC, LVS, grid, macros, placement, equivalence, gate simulation, clocks, SDC, crossings, structure | pass | pass | pass | met |
| routed netlist equal to the RTL (equivalence checker, scan_en at 0) | proved | EQUIVALENT to the 1.3 RTL (`make equiv-final`) | EQUIVALENT to the 1.3 RTL | met |
| metal-only ECO (sign-off's frozen check against the 1.2 DEF) | base layers, placement, ports, pins, pin order, outline and clock tree kept; no cell added, removed, moved or resized | 7 of 7 kept, 0 cells changed, 36 nets routed again | 7 of 7 kept, 0 cells changed, 43 nets routed again | met |
| the case of release 1.3 (`make eco-case`) | fails on the 1.2 RTL and netlist, passes on the 1.3 RTL and ECO netlist | as required | as required | met |
| hand-off views read back, models of func and shift bound the block | every view, no model optimistic by over 0.5 ps | every view read back; least margin +0.97 ps (`make views` on 31fb4a9) | every view read back; least margin +1.26 ps (`make views GRADE=1ghz` on 31fb4a9) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS rxb_eco1, 30 passed (release run) | SIGNOFF PASS rxb_1ghz_eco1, 30 passed (release run) | met |

## Closed and open

Closed: specification, interface with the outcome of every collision on one
address or resource, model checking (`make model`), RTL, testbench with
twelve runs and the reference model, constraints for `func` and `shift` with
the grade's period and budgets as parameters, the `SS_EOL` Liberty,
synthesis, floorplan with the dispatch registers fenced above their return
buffers, power grid, scan swap and 24 chains, placement with setup repair,
spare cells after global placement, the clock tree with its own trunk clear
of the supply straps, routing, an ECO stage that also routes again any trunk
net detoured below M6, decap fill, GDS, hand-off views of each grade (GDS,
netlist, abstract LEF, an early and a late timing model of each mode at each
corner from a session of its own, SPEF, SDC of both modes, the clock-layer
report, the spare-cell list and aged and fresh timing reports, each read
back), integration notes for both grades, the project's own checks with the
routed netlist's equivalence, and the release runs of 1.2 at daf59ef.
Release 1.3: the change in the patches of `eco/` with its design review, the
metal-only ECO of both grades on the 1.2 databases with spare cells, its
sign-off configurations with the frozen check, its case in the errors run
(failing on 1.2, passing on 1.3), one whole `--record` run of each ECO
configuration, the views of both ECO layouts, and the release runs of 1.3 on 31fb4a9, both SIGNOFF PASS.
`signoff/pending` is empty.

Open:

- The 1 GHz grade closes with little margin: setup +22.7 ps at `SS_EOL`
  (+22.6 ps in 1.2, +54.0 ps in 1.1), on the path from the table banks'
  error bits to ORDER_ERRORS, and hold +2.3 ps at `FF` (+2.7 ps in 1.2). The
  ECO's 0.36 ps of hold is on an input path that it does not touch: the
  clock root's load rose by 1.5 aF and the earliest port register, which the
  port budgets follow, moved 0.3 ps, so every input path moved alike. No
  spare was spent on it, since one buffer would only move the worst path to
  the next input (record "ECO 1 of release 1.3 on the 1.2 layouts").
- The 1 GHz grade's loss on the base with spares was traced to the
  placement and later repairs starting elsewhere around the fixed clusters,
  not to crowding or the clock tree; the next base should insert the
  clusters after the placement stage's repairs and give the later repairs a
  setup margin (record "Cause of the 1 GHz setup loss on the base with
  spares"). Nothing of this was tried, since the base is fixed.
- The ECO changes 13 masks, M1 to M7 and V1 to V6, because the reset tree
  nets that lose pins are routed again whole and some of them run on M5 and
  M6. Trimming their dead branches instead would keep the upper masks; it
  was not tried. The router's repair also moved two neighbouring nets in
  each grade.
- The clear's own cycle counts as one error, not as every error of that
  cycle: the exact count could not be made in metal (section Release 1.3).
- The interface's cycle bounds for an error and for a counter read that
  meet the clear rest on readings of the RTL; the errors run checks the
  error cases within its one-cycle tolerance, and the snapshot next to the
  clear and STATUS in the access right after the write are covered by
  reasoning only (*Design review*, section Release 1.3). No run reaches a
  counter wrap.
- Sign-off's equivalence check of the ECO netlists against the patched
  RTL passes with a note that it is not a full proof: 8 of 63,833 compare
  points at 900 MHz and 5 at 1 GHz, all bits of the error counters behind
  the new reset-or-clear nets, rest on 20,000 random cycles (release runs
  on 31fb4a9). The project's routed equivalence (`make equiv-final`) proves
  the whole ECO netlist of each grade against the patched RTL, scan_en at
  0: EQUIVALENT, with its certificate checked, in the same runs.
- No mutant of the draw falls in the new clear logic; two variants made by
  hand fail the errors run.
- The 900 MHz `--record` run's last three project checks judged files that
  the base's stages had rewritten in the ECO's folder; the make fault is
  mended (2a19638), and the 1 GHz `--record` run and both release runs ran
  every project check on the ECO layouts.
- The clock tree splits the registers between two taps at x = 173 um, and
  registers just east of the line are clocked from the eastern tap, so
  their clock crosses the die twice (record "Clock insertion of the 1 GHz
  grade"). The insertion is 319.9 ps at 1 GHz and 321.1 ps at 900 MHz at
  `SS_EOL`.
- The plan places each crossbar destination's multiplexer next to its
  destination; the layout keeps this only in part (*RXB fabric
  specification*, section Crossbar, dispatch ports and egress ports).
- The placement target is met by setup repair in the placement stage,
  not by RTL changes.
- Area for the next RTL change: each arrival lane's head queue is a ring of
  63 entries, but no input can queue more than 58 contexts in it, so five
  entries of each ring are never filled (*RXB fabric specification*,
  section Arrival lane).
- The timing models carry a guard band of 2 ps; the early input-to-output
  arcs of the shift models (the reset bypass) are scaled by 0.90 and not
  compared, since the routed block has no hold figure for those false paths.
- The ports can make ordering errors in at most two table banks in one
  cycle, so the errors run covers the four banks as two pairs.
- A spare flip-flop has no scan and no reset, by the plan.
- Sign-off's drc ran on its own sample of the die's windows.
- The ECO stage's walk of the clock network repeats the one in the clock
  tree stage; it was left so, to keep the flow scripts of the released
  layouts unchanged.
- Mutant survivors 1, 17 and 29 stand with written reasons
  (*Verification*, section Mutants).

## Tools and commands

The project needs the `signoff` command and the four tools described in
`tools/README.rst` (synthesis, place and route, simulation, equivalence),
with OpenROAD, Yosys, Verilator, KLayout and the ORFS asap7 platform.

    make test                    # CI: lock, bench, coverage, mutants; each grade placed, with equivalence, early sign-off and floorplan check; lock, design and bench of both ECO configurations
    make signoff                 # 900 MHz, release 1.3: from a clean checkout, the 1.2 layout to GDS, the ECO, the sign-off command on the ECO configuration and the project's checks on the ECO layout
    make signoff GRADE=1ghz      # the same for the 1 GHz grade
    make views [GRADE=1ghz]      # every hand-off view of the ECO layout, each read back, with the timing reports and the spare list marking the spares the ECO used
    make signoff-base, make views-base [GRADE=1ghz]   # the same for the release 1.2 layout
    make eco [GRADE=1ghz]        # the patched sources and the ECO layout alone (build/eco1/flow, build/eco1_1ghz/flow)
    make eco-case [GRADE=1ghz]   # the errors run of the 1.3 testbench: fails on the 1.2 RTL and netlist, passes on the 1.3 RTL and the ECO netlist
    make eco-compare [GRADE=1ghz]  # the ECO against the base, net by net and mask layer by mask layer (build/eco1/reports)
    make check-floorplan-bad     # the floorplan check on five bad placed DEFs, each of which must fail
    make check-final-bad         # the routed floorplan check on the ECO DEF with an unlisted spare connected, which must fail

Runs and their records are in `runs/README.rst`, with short excerpts of
the reports in `runs/excerpts/`.
