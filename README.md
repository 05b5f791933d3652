# RXB fabric

The RXB fabric is the recirculation and processor handoff fabric of one
switch pipeline: two AXI4-Stream arrival ports, eight credit-based
dispatch and return link pairs, two AXI4-Stream egress ports, a 10x10
128-bit crossbar, a flow-order table and 16 SRAM macros, with an APB
register block on its own clock. It is one flat block, `rxb`, on ASAP7 at
900 MHz, closed at end of life. The specification is `doc/spec.rst`, the
ports and registers `doc/interface.rst`, the floorplan and flow
`doc/floorplan.rst`, and the hand-off notes `doc/integration.rst`.

![placed layout at the 440.64 um outline](doc/layout.png)

## RTL freeze

The RTL is frozen at commit ac52192. Its last changes were called for by
reports: egress tlast gained a reset for the four-state check (60f798d),
and the return lane writes a beat that precedes a gap at once, for the
bench's return-gap case (ac52192). The outline at
freeze follows from the routed area of the first layout at 46% of the L
with a 2:1 bounding box: a die of 440.64 x 220.32 um, `die_area_um2`
97,081.8, with the notch of 40% x 45% at the top right. From freeze on,
CI also runs coverage, and an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Layout figures come from the routed layout of commit 6d14c79 and the full
sign-off run on it (`signoff run signoff/rxb.toml`, record in
`runs/README.rst`), unless a run is named. Timing is sign-off's, with
extracted parasitics; paths through the macros rest on their typical-only
views. Later commits change the flow for the misses of that run (clock
root repeater, kept port buffers, ECO parasitics, power grid); no full
sign-off has run on them yet.

| Target | Goal | Result | Status |
| --- | --- | --- | --- |
| workload dispatch rate | at least 0.9 | 0.932 (bench, LOOKAHEAD 4) | met |
| recirculated share | 0.45 to 0.55 | 0.500 | met |
| uncontended recirculation | at most 9 cycles | 9 | met |
| setup and hold, func and shift, SS SS_EOL TT FF | no violation | 48 of 48 items pass; worst setup +59.6 ps, worst hold +4.6 ps | met |
| clock skew | at most 80 ps | 37.2 ps at SS_EOL, 26.4 ps at FF (`make clock-tree`); 40.6 ps at SS_EOL on the layout of 056e6b7 | met |
| clock insertion | at most 350 ps | 291.2 ps at SS_EOL; 312.9 ps on the layout of 056e6b7 | met |
| clock trunk layers | M6 and M7 only, leaves M2 to M5 | no trunk wire below M6 (`make clock-layers`) | met |
| placed setup WNS at SS_EOL (scan_en at 0) | no worse than -56 ps | -133.6 ps, TNS -258.3 ps, one crossbar path (056e6b7); -30.8 ps at the 400 um outline | open at this outline |
| utilisation over the L | 46% | 45.6% routed (110,042 cells and 16 macros) | met |
| SLVT share | at most 25% | 6.70% of the final netlist's cells | met |
| static IR drop | at most 2% | 4.96% on VDD, 5.04% on VSS on 6d14c79; 1.92% (13.4 mV) at 146 mW on the layout of 056e6b7 (`--only power,ir`) | met on 056e6b7 |
| mutants | 26 of 30, control 14 of 20 | 26 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 100% and 100%, one exclusion | met |
| scan shift through 24 chains | every chain passes | passes (`make scan-shift`) | met |
| four-state from reset | no control output unknown | passes (`make fourstate`) | met |
| slew limit 120 ps on data | no pin over | 28 pins over on 6d14c79, worst 242 ps; 50 pins up to 304 ps by the flow on 056e6b7 | open |
| routing, DRC, LVS, grid, macros, placement, equivalence, gate simulation, clocks, SDC | pass | pass on 6d14c79 | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on 6d14c79: structure and crossings (configuration, mended and passing with `--only`), electrical, ir, record | open |

## Closed and open

Closed: specification, interface, model checking (`make model`), RTL,
testbench with twelve runs and the reference model, constraints for `func`
and `shift`, the `SS_EOL` Liberty, synthesis, floorplan, power grid, scan
swap and 24 chains, placement, the clock tree with its own trunk, routing,
an ECO stage, fill, GDS, hand-off views (`make views`) and the project's
own checks.

Open, each in `signoff/pending` with its figure and cause:

- Slew: 28 pins over the 120 ps limit on 6d14c79. After the ECO
  extraction fix, the flow's own extraction still shows 50 pins up to
  304 ps on the layout of 056e6b7, on port nets of the dispatch links whose
  pins lie over the return macros along the bottom edge.
- Placed timing at the outline of RTL freeze: WNS -133.6 ps on one
  crossbar path against the -56 ps placement target; routed timing meets.
- Record: the only full run (6d14c79) was made without `--record`, so
  `runs/signoff.csv` has no row.

The layout of 056e6b7 (flow as at HEAD) has been read by sign-off's power
and IR checks and by the project's checks (all pass), but no full sign-off
run has been made on it.

The design is therefore not signed off.

## Tools and commands

The project needs the `signoff` command and the four tools described in
`tools/README.rst` (synthesis, place and route, simulation, equivalence),
with OpenROAD, Yosys, Verilator, KLayout and the ORFS asap7 platform.

    make test      # CI: placement, bench, coverage, mutants, equivalence, early sign-off, floorplan check
    make signoff   # from a clean checkout: the layout to GDS, the sign-off command and the project's checks
    make views     # GDS, abstract LEF, timing models at four corners, netlist, SPEF and SDC

Runs and their records are in `runs/README.rst`, with short excerpts of
the reports in `runs/excerpts/`.
