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

The figures of each grade come from its release run on daf59ef and, for
the figures that the record holds, equal those of its `--record` runs on
ff197c4 and affe247 (runs/signoff.csv), on the same layout. Figures from another run
name it: views (`make views` on the same layout), placement (the placement
stage of the same build). Timing is sign-off's, with extracted parasitics;
paths through the macros rest on their typical-only views, and power and
IR on the macros' full-load figures, so those are estimates. The 1 GHz
grade's targets that sign-off doesn't measure are those of the 900 MHz
grade.

| Target | Goal | 900 MHz | 1 GHz | Status |
| --- | --- | --- | --- | --- |
| workload dispatch rate | at least 0.9 | 0.932 | 0.938 (at 1.000 ns) | met |
| recirculated share | 0.45 to 0.55 | 0.500 | 0.501 | met |
| uncontended recirculation | at most 9 cycles | 9 | 9 | met |
| die area, the outline of RTL freeze | 97,070 to 97,095 um2 | 97,082 | 97,082 | met |
| synthesized cells (sign-off's size check) | at most 96,000 | 65,109 | 65,137 | met |
| setup and hold, func and shift, SS SS_EOL TT FF | no violation | 48 of 48; worst setup +130.8 ps (func, SS_EOL), worst hold +8.2 ps (FF) | 48 of 48; worst setup +22.6 ps (func, SS_EOL), worst hold +2.7 ps (FF) | met |
| slew 120 ps on data, capacitance, fanout, port buffers | no violation | electrical 17 of 17 | electrical 17 of 17 | met |
| clock skew | at most 80 ps | 56.3 ps at SS_EOL, 34.2 ps at FF (`make clock-tree`); port registers within 17.1 ps of the mean (sign-off's clocks check) | 45.5 ps at SS_EOL, 28.1 ps at FF; port registers within 15.2 ps | met |
| clock insertion | at most 350 ps | 321.1 ps at SS_EOL | 319.9 ps at SS_EOL | met |
| clock trunk layers | M6 and M7 only, leaves M2 to M5 | no trunk wire below M6 on 1,705 clock nets (`make clock-layers`) | no trunk wire below M6 on 1,836 clock nets | met |
| placed setup WNS at SS_EOL (scan_en at 0) | no worse than -56 ps (900 MHz) | +93.3 ps (placement) | +32.2 ps (placement), no goal of its own | met |
| utilization over the L, spares included | 46% | 45.5% routed (109,663 cells and 16 macros) | 46.0% routed (113,053 cells and 16 macros) | met |
| spare cells | about 1% of the cells, every cell within about 30 um of a cluster | 129 clusters, 1,419 cells (1.3%), 167.4 um2; farthest cell 28.8 um (`make check-final`) | 129 clusters, 1,419 cells, 167.4 um2; farthest cell 29.0 um | met |
| SLVT share | at most 25% | 4.02% of the final netlist's cells | 2.57% | met |
| static IR drop | at most 2% | 1.31% (9.2 mV) on VDD, 1.58% (11.1 mV) on VSS at 145.3 mW | 1.29% (9.0 mV) on VDD, 1.37% (9.6 mV) on VSS at 162.4 mW | met |
| scan chains | at most 1,000 flops | 24 chains, 167 to 844 flops, no spare on a chain | 24 chains, 167 to 844 flops | met |
| mutants | 26 of 30, control 14 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 100% and 100% (1,142 lines, 373 branches), one exclusion | the same | met |
| scan shift through 24 chains | every chain passes | passes (`make scan-shift`) | passes | met |
| four-state from reset | no control output unknown | passes (`make fourstate`) | passes | met |
| routing, DRC, LVS, grid, macros, placement, equivalence, gate simulation, clocks, SDC, crossings, structure | pass | pass | pass | met |
| routed netlist equal to the RTL (equivalence checker, scan_en at 0) | proved | EQUIVALENT (`make equiv-final`) | EQUIVALENT | met |
| hand-off views read back, models of func and shift bound the block | every view, no model optimistic by over 0.5 ps | every view read back; least margin +0.97 ps (views) | every view read back; least margin +1.26 ps (views) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars on daf59ef: 29 passed, record 22 of 22; every project check passed | SIGNOFF PASS with the release bars on daf59ef: 29 passed, record 22 of 22; every project check passed | met |

## Closed and open

Closed: specification, interface with the outcome of every collision on one
address or resource, model checking (`make model`), RTL, testbench with
twelve runs and the reference model, constraints for `func` and `shift` with
the grade's period and budgets as parameters, the `SS_EOL` Liberty,
synthesis, floorplan with the dispatch registers fenced above their return
buffers, power grid, scan swap and 24 chains, placement with setup repair,
spare cells after global placement, the clock tree with its own trunk clear
of the supply straps, routing, an ECO stage that also routes again any trunk
net detoured below M6, decap fill, GDS, hand-off views of each grade (`make
views`: GDS, netlist, abstract LEF, an early and a late timing model of each
mode at each corner from a session of its own, SPEF, SDC of both modes, the
clock-layer report, the spare-cell list and aged and fresh timing reports,
each read back), integration notes for both grades, the project's own
checks with the routed netlist's equivalence, and the release runs of
1.2: SIGNOFF PASS with the release bars for both grades at daf59ef, with
every project check passing and every view read back. `signoff/pending` is
empty.

Open:

- The 1 GHz grade closes with less margin on the base with spares: setup
  +22.6 ps at `SS_EOL` (+54.0 ps in release 1.1), on the path from the
  table banks' error bits to the ORDER_ERRORS counter, and hold +2.7 ps at
  `FF`.
- The 900 MHz grade's recorded figures come from two partial `--record`
  runs on the same layout (six checks on ff197c4, the timing audit on
  affe247), not from one whole `--record` run; its release run compares
  all 22 of them.
- The clock tree splits the registers between two taps at x = 173 um, and
  registers just east of the line are clocked from the eastern tap, so
  their clock crosses the die twice. On release 1.1 that made the 1 GHz
  grade's latest register, at 342.7 ps. A tree with one tap was tried and
  not taken, since it slowed the 900 MHz grade and cost setup in both
  (record "Clock insertion of the 1 GHz grade"). On the base with spares
  the insertion is 319.9 ps at 1 GHz and 321.1 ps at 900 MHz at `SS_EOL`;
  at 900 MHz the latest register is again a source register of return lane 3.
- The router detoured a trunk net below M6 on the first 900 MHz layout
  with spares. The ECO stage now routes such a net again with its
  neighbours, which needed two rounds there.
- The plan places each crossbar destination's multiplexer next to its
  destination; the layout keeps this only in part (*RXB fabric
  specification*, section Crossbar, dispatch ports and egress ports).
- The placement target is met by setup repair in the placement stage,
  not by RTL changes.
- Area for the next RTL change: each arrival lane's head queue is a ring of
  63 entries, but no input can queue more than 58 contexts in it, so five
  entries of each ring are never filled (*RXB fabric specification*,
  section Arrival lane). The RTL stays as it is.
- The timing models carry a guard band of 2 ps, set from the margins of
  the release 1.1 layouts; a later layout is held to it by the comparison
  in `make views`. The early input-to-output arcs of the shift models (the
  reset bypass) are scaled by 0.90 and not compared, since the routed block
  has no hold figure for those false paths.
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

    make test                    # CI: lock, bench, coverage, mutants; each grade placed, with equivalence, early sign-off and floorplan check
    make signoff                 # 900 MHz: from a clean checkout, the layout to GDS, the sign-off command and the project's checks
    make signoff GRADE=1ghz      # the same for the 1 GHz grade
    make views [GRADE=1ghz]      # every hand-off view of the grade, each read back, with the timing reports and the spare list
    make check-floorplan-bad     # the floorplan check on five bad placed DEFs, each of which must fail

Runs and their records are in `runs/README.rst`, with short excerpts of
the reports in `runs/excerpts/`.
