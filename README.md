# RXB fabric

The RXB fabric is the recirculation and processor handoff fabric of one
switch pipeline: two AXI4-Stream arrival ports, eight credit-based
dispatch and return link pairs, two AXI4-Stream egress ports, a 10x10
128-bit crossbar, a flow-order table and 16 SRAM macros, with an APB
register block on its own clock. It is one flat block, `rxb`, on ASAP7 at
900 MHz, closed at end of life. The specification is `doc/spec.rst`, the
ports and registers `doc/interface.rst`, the floorplan and flow
`doc/floorplan.rst`, and the hand-off notes `doc/integration.rst`.

![routed layout at the 440.64 um outline, with the clock trunk on M6 and M7](doc/layout.png)

## RTL freeze

The RTL was frozen at commit ac52192, and has changed once since, at
8f26d16, for a failing test. An independent reading of the interface's
collisions found that PROTOCOL_ERRORS counted the credit errors of several
dispatch links in one cycle as one, and ORDER_ERRORS the ordering errors of
several table banks as one. The errors run gained a case with two credit
errors in one cycle, which failed, and the RTL now gives the counters one
error bit for each link and each bank. The whole closure was run again on it.
Earlier changes were called for by reports: egress tlast gained a reset for
the four-state check (60f798d), and the return lane writes a beat that
precedes a gap at once, for the bench's return-gap case (ac52192). The
outline at freeze follows from the routed area of the first layout at 46%
of the L with a 2:1 bounding box: a die of 440.64 x 220.32 um,
`die_area_um2` 97,081.8, with the notch of 40% x 45% at the top right. An
RTL change needs a reason from a report, a review or a failing test.

## Release 1.0

Release 1.0 is the layout of commit cb2f36f, tagged `v1.0`. It rests on
`make signoff SIGNOFF_ARGS=--release` (`signoff run signoff/rxb.toml -j 10
--release` with the project's checks) on a clean checkout of that commit,
which gave "SIGNOFF PASS rxb: 29 passed" with nothing open and every
project check passing, in 1 h 2 min 47 s, followed by `make views`, which built and read back every hand-off view
(record "Release run of cb2f36f" in `runs/README.rst`, verdict lines in
`runs/excerpts/release_cb2f36f.txt`). The same commands rebuild it from a
clean checkout of the tag:

    git checkout v1.0
    make signoff SIGNOFF_ARGS=--release
    make views

Commits after v1.0 tidy the flow (2d84b93, af7284b). Their layout, built
again, is byte-identical to the release layout (record "Layout of the
commits after release 1.0" in `runs/README.rst`).

## Targets and results

Figures come from the release run of cb2f36f (above). Its recorded figures
equal those of the `make signoff SIGNOFF_ARGS=--record` on a clean checkout
of 181cefa (record "Clean sign-off of 857f54c" in `runs/README.rst`,
figures in `runs/signoff.csv`), and both build the layout of commit
857f54c. A run is named where a figure comes from another.
Timing is sign-off's, with extracted parasitics; paths through the macros
rest on their typical-only views.

| Target | Goal | Result | Status |
| --- | --- | --- | --- |
| workload dispatch rate | at least 0.9 | 0.932 (bench, LOOKAHEAD 4) | met |
| recirculated share | 0.45 to 0.55 | 0.500 | met |
| uncontended recirculation | at most 9 cycles | 9 | met |
| die area, the outline of RTL freeze | 97,070 to 97,095 um2 | 97,082 (440.64 x 220.32 um) | met |
| setup and hold, func and shift, SS SS_EOL TT FF | no violation | 48 of 48 items pass; worst setup +80.0 ps (func, SS_EOL), worst hold +7.9 ps (FF) | met |
| slew limit 120 ps on data, capacitance, fanout, port buffers | no violation | electrical 17 of 17 items pass | met |
| clock skew | at most 80 ps | 49.1 ps at SS_EOL, 31.3 ps at FF (`make clock-tree`); port registers within 13.5 ps of the mean arrival (sign-off's clocks check) | met |
| clock insertion | at most 350 ps | 321.5 ps at SS_EOL | met |
| clock trunk layers | M6 and M7 only, leaves M2 to M5 | no trunk wire below M6 on 1,804 clock nets (`make clock-layers`) | met |
| placed setup WNS at SS_EOL (scan_en at 0) | no worse than -56 ps | +70.1 ps, TNS 0 (placement stage) | met |
| utilisation over the L | 46% | 45.5% routed (110,197 cells and 16 macros) | met |
| SLVT share | at most 25% | 7.31% of the final netlist's cells | met |
| static IR drop | at most 2% | 1.26% (8.8 mV) on VDD, 1.38% (9.6 mV) on VSS at 145.7 mW | met |
| mutants | 26 of 30, control 14 of 20 | 27 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 100% and 100% (1,142 lines, 373 branches), one exclusion | met |
| scan shift through 24 chains | every chain passes | passes (`make scan-shift`) | met |
| four-state from reset | no control output unknown | passes (`make fourstate`) | met |
| routing, DRC, LVS, grid, macros, placement, equivalence, gate simulation, clocks, SDC, crossings, structure | pass | pass | met |
| routed netlist equal to the RTL (equivalence checker, scan_en at 0) | proved | EQUIVALENT after the clock-gate copies are merged back (`make equiv-final`) | met |
| hand-off views read back | every view | all 12 read back (`make views` after the release run, `runs/excerpts/views_handoff.txt`) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks passed, record within 2% | met |

## Closed and open

Closed: specification, interface with the outcome of every collision on one
address or resource, model checking (`make model`), RTL, testbench with
twelve runs and the reference model, constraints for `func` and `shift`,
the `SS_EOL` Liberty, synthesis, floorplan with the dispatch registers
fenced above their return buffers, power grid, scan swap and 24 chains,
placement with setup repair, the clock tree with its own trunk clear of the
supply straps, routing, an ECO stage, decap fill, GDS, hand-off views
(`make views`: GDS, netlist, abstract LEF, a timing model at each corner
from a session of its own, SPEF, SDC of both modes, the clock-layer report
and aged and fresh timing reports, each read back), integration notes, the
project's own checks with the routed netlist's equivalence, and the full
sign-off of the routed layout from a clean checkout, which passes.
`signoff/pending` is empty.

Open:

- The plan places each crossbar destination's multiplexer next to its
  destination; the layout keeps this only in part (*RXB fabric
  specification*, section Crossbar, dispatch ports and egress ports).
- The placement target is met by setup repair in the placement stage,
  not by RTL changes.
- Area for the next RTL change: each arrival lane's head queue is a ring of
  63 entries, but no input can queue more than 58 contexts in it, so five
  entries of each ring are never filled (*RXB fabric specification*,
  section Arrival lane). The RTL stays as it is.
- No run makes ordering errors in two table banks in one cycle, so that
  half of the counter change of 8f26d16 has no test of its own.
- The timing models are up to 13.3 ps optimistic in hold against the
  routed block (*Integration notes*, section Hand-off views).
- Sign-off's drc ran on 207 of the die's 1,035 windows, its own sample.
- Mutant survivors 1, 17 and 29 stand with written reasons
  (*Verification*, section Mutants).

## Tools and commands

The project needs the `signoff` command and the four tools described in
`tools/README.rst` (synthesis, place and route, simulation, equivalence),
with OpenROAD, Yosys, Verilator, KLayout and the ORFS asap7 platform.

    make test      # CI: placement, bench, coverage, mutants, equivalence, early sign-off, floorplan check
    make signoff   # from a clean checkout: the layout to GDS, the sign-off command and the project's checks
    make views     # every hand-off view into build/flow/views, each read back, with the timing reports

Runs and their records are in `runs/README.rst`, with short excerpts of
the reports in `runs/excerpts/`.
