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

![routed layout of the 1 GHz grade at the 440.64 um outline, with the clock trunk on M6 and M7](doc/layout.png)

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

## Release 1.1

Release 1.1 is commit 4090c79, which carries both grades. Each was first
signed off from a clean checkout with `--record`: the 1 GHz grade on
203250f and the 900 MHz grade on 764b032 (records "Clean sign-off of the
1 GHz grade" and "Clean sign-off of the 900 MHz grade" in
`runs/README.rst`). Their layouts are the same at 4090c79. The release runs
on a clean checkout of 4090c79, with the release bars, under which nothing
may be open:

- 1 GHz: `make signoff GRADE=1ghz SIGNOFF_ARGS=--release` gave "SIGNOFF
  PASS rxb_1ghz: 29 passed" (record 22 of 22 within 2%) with every project
  check passing, in 1 h 5 min 38 s, and `make views GRADE=1ghz` then built
  and read back every view (record "Release run of the 1 GHz grade",
  `runs/excerpts/release_1ghz_4090c79.txt`).
- 900 MHz: `make signoff SIGNOFF_ARGS=--release` on the same commit gave
  "SIGNOFF PASS rxb: 29 passed" (record 22 of 22 within 2%) with every
  project check passing, in 56 min 41 s, and `make views` then built and
  read back every view (record "Release run of the 900 MHz grade",
  `runs/excerpts/release_900mhz_4090c79.txt`).

The same commands rebuild both grades from a clean clone:

    git checkout 4090c79
    make signoff GRADE=1ghz SIGNOFF_ARGS=--release
    make views GRADE=1ghz
    make signoff SIGNOFF_ARGS=--release
    make views

Release 1.0 is the 900 MHz layout of commit cb2f36f (`git checkout
cb2f36f`, then `make signoff SIGNOFF_ARGS=--release` and `make views`). Release
1.1's 900 MHz layout is not the same: the flow's view of the functional
constraints no longer times the setup of `scan_en`, which changes only in
scan shift, and that moved both layouts (record "Scan enable in the flow's
view"). Its timing models are new in both grades: an early and a late model
at each corner that bound the routed block (record "Timing models that
bound the block").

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

The figures of each grade come from its release run on 4090c79, whose
recorded figures equal those of its `--record` run on a clean checkout
(runs/signoff.csv; records "Clean sign-off of the 1 GHz grade", on 203250f,
and "Clean sign-off of the 900 MHz grade", on 764b032), on the same layout. Figures from another run name it: views
(`make views` on the same layout), placement (the placement stage of the
same build). Timing is sign-off's, with extracted parasitics; paths through
the macros rest on their typical-only views, and power and IR on the macros'
full-load figures, so those are estimates. The 1 GHz grade's targets that
sign-off doesn't measure are those of the 900 MHz grade.

| Target | Goal | 900 MHz | 1 GHz | Status |
| --- | --- | --- | --- | --- |
| workload dispatch rate | at least 0.9 | 0.932 | 0.932 | met |
| recirculated share | 0.45 to 0.55 | 0.500 | 0.500 | met |
| uncontended recirculation | at most 9 cycles | 9 | 9 | met |
| die area, the outline of RTL freeze | 97,070 to 97,095 um2 | 97,082 | 97,082 | met |
| synthesized cells (sign-off's size check) | at most 96,000 | 65,109 | 65,137 | met |
| setup and hold, func and shift, SS SS_EOL TT FF | no violation | 48 of 48; worst setup +103.8 ps (func, SS_EOL), worst hold +7.7 ps (FF) | 48 of 48; worst setup +54.0 ps (func, SS_EOL), worst hold +5.6 ps (FF) | met |
| slew 120 ps on data, capacitance, fanout, port buffers | no violation | electrical 17 of 17 | electrical 17 of 17 | met |
| clock skew | at most 80 ps | 45.1 ps at SS_EOL, 25.3 ps at FF (`make clock-tree`); port registers within 14.7 ps of the mean (sign-off's clocks check) | 59.1 ps at SS_EOL, 33.7 ps at FF; port registers within 26.0 ps | met |
| clock insertion | at most 350 ps | 311.9 ps at SS_EOL | 342.7 ps at SS_EOL | met |
| clock trunk layers | M6 and M7 only, leaves M2 to M5 | no trunk wire below M6 on 1,811 clock nets (`make clock-layers`) | no trunk wire below M6 on 1,774 clock nets | met |
| placed setup WNS at SS_EOL (scan_en at 0) | no worse than -56 ps (900 MHz) | +69.0 ps (placement) | +53.0 ps (placement), no goal of its own | met |
| utilization over the L | 46% | 45.4% routed (109,174 cells and 16 macros) routed | 45.5% routed (109,676 cells and 16 macros) | met |
| SLVT share | at most 25% | 3.51% of the final netlist's cells | 3.01% | met |
| static IR drop | at most 2% | 1.30% (9.1 mV) on VDD, 1.46% (10.2 mV) on VSS at 145.4 mW | 1.45% (10.2 mV) on VDD, 1.52% (10.7 mV) on VSS at 161.6 mW | met |
| scan chains | at most 1,000 flops | 24 chains, 167 to 844 flops | 24 chains, 167 to 844 flops | met |
| mutants | 26 of 30, control 14 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 100% and 100% (1,142 lines, 373 branches), one exclusion | the same (one testbench and RTL) | met |
| scan shift through 24 chains | every chain passes | passes (`make scan-shift`) | passes | met |
| four-state from reset | no control output unknown | passes (`make fourstate`) | passes | met |
| routing, DRC, LVS, grid, macros, placement, equivalence, gate simulation, clocks, SDC, crossings, structure | pass | pass | pass | met |
| routed netlist equal to the RTL (equivalence checker, scan_en at 0) | proved | EQUIVALENT (`make equiv-final`) | EQUIVALENT | met |
| hand-off views read back, models bound the block | every view, no model optimistic by over 0.5 ps | every view read back; least model margin +0.92 ps (views) | every view read back; least margin +0.85 ps (views) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks, record within 2% (release run) | SIGNOFF PASS with the release bars, 29 checks, record within 2% (release run) | met |

## Closed and open

Closed: specification, interface with the outcome of every collision on one
address or resource, model checking (`make model`), RTL, testbench with
twelve runs and the reference model, constraints for `func` and `shift` with
the grade's period and budgets as parameters, the `SS_EOL` Liberty,
synthesis, floorplan with the dispatch registers fenced above their return
buffers, power grid, scan swap and 24 chains, placement with setup repair,
the clock tree with its own trunk clear of the supply straps, routing, an
ECO stage, decap fill, GDS, hand-off views of each grade (`make views`: GDS,
netlist, abstract LEF, an early and a late timing model at each corner from
a session of its own, SPEF, SDC of both modes, the clock-layer report and
aged and fresh timing reports, each read back), integration notes for both
grades, the project's own checks with the routed netlist's equivalence, and
the full sign-off of both grades from a clean checkout, which passes.
`signoff/pending` is empty.

Open:

- No run makes ordering errors in two table banks in one cycle, so that
  half of the counter change of 8f26d16 has no test of its own. The
  testbench is locked for the 1 GHz grade, so it stays open.
- The 1 GHz grade's clock insertion is 342.7 ps at `SS_EOL`, 7.3 ps under
  its limit; its latest register is a source register of return lane 3.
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
  these two layouts; a later layout is held to it by the comparison in
  `make views`. Shift mode has no model.
- The testbench runs every test at the 900 MHz period; only the power
  workload of the 1 GHz grade runs at 1.0 ns. Its figures are in cycles,
  so the throughput goals are the same in both grades.
- Sign-off's drc ran on its own sample of the die's windows.
- Mutant survivors 1, 17 and 29 stand with written reasons
  (*Verification*, section Mutants).

## Tools and commands

The project needs the `signoff` command and the four tools described in
`tools/README.rst` (synthesis, place and route, simulation, equivalence),
with OpenROAD, Yosys, Verilator, KLayout and the ORFS asap7 platform.

    make test                    # CI: lock, bench, coverage, mutants; each grade placed, with equivalence, early sign-off and floorplan check
    make signoff                 # 900 MHz: from a clean checkout, the layout to GDS, the sign-off command and the project's checks
    make signoff GRADE=1ghz      # the same for the 1 GHz grade
    make views [GRADE=1ghz]      # every hand-off view of the grade, each read back, with the timing reports

Runs and their records are in `runs/README.rst`, with short excerpts of
the reports in `runs/excerpts/`.
