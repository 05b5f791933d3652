# RXB fabric

The RXB fabric is the recirculation and processor handoff fabric of one
switch pipeline: two AXI4-Stream arrival ports, eight credit-based
dispatch and return link pairs, two AXI4-Stream egress ports, a 10x10
128-bit crossbar, a flow-order table and 16 SRAM macros, with an APB
register block on its own clock. It is one flat block, `rxb`, on ASAP7 at
900 MHz, closed at end of life. The specification is `doc/spec.rst`, the
ports and registers `doc/interface.rst`.

![placed layout](doc/layout.png)

## Targets and results

Figures come from commit dce525c unless a run is named. Slacks are at
`SS_EOL` after placement with ideal clocks, and rest on the macros'
typical-only views, so they are estimates (see `runs/README.rst`).

| Target | Goal | Result | Status |
| --- | --- | --- | --- |
| workload dispatch rate | at least 0.9 | 0.931 to 0.935 (LOOKAHEAD 4, seeds 1-3) | met in simulation |
| recirculated share | 0.45 to 0.55 | 0.50 | met in simulation |
| uncontended recirculation | at most 9 cycles | 9 | met in simulation |
| placed setup WNS at SS_EOL | no worse than -56 ps | -30.8 ps, TNS -30.8 ps | met |
| utilisation over the L | 46% | 45.9% at floorplan, 51.6% placed | met |
| SLVT share | at most 25% | 1.95% of cells (synthesis) | met |
| cell count | about 48,000 (planned) | 64,794 after synthesis | planned size to be corrected |
| equivalence, placed netlist to RTL | proved | proved | met |
| mutants | 26 of 30 caught | 22 of 30 (run on 8930e8e; control bar passed) | open |
| routing, clock tree, sign-off, IR, DRC, LVS | SIGNOFF PASS | not run | open |

## Closed and open

Closed: specification, interface, model checking (`make model`), RTL of
every unit, testbench with eleven runs and the reference model, constraints
for `func` and `shift`, the `SS_EOL` Liberty, synthesis, floorplan, power
grid, scan swap and 24 chains, placement, equivalence of the placed
netlist, the floorplan check.

Open: mutant survivors need better tests; the clock tree, routing, GDS and
the full sign-off run have not been done, so the design is not signed off;
coverage is not yet measured; the planned cell count in the specification
must be corrected to the LOOKAHEAD 4 netlist.

## Tools and test command

The project needs the `signoff` command and the four tools described in
`tools/README.rst` (synthesis, place and route, simulation, equivalence),
with OpenROAD, Yosys, Verilator and the ORFS asap7 platform. The test
command, which CI runs, is:

    make test

Note that `doc/floorplan.rst` and the outline figures in `doc/spec.rst`
still describe the first placement at the 390 um outline (56,851 cells);
the current outline and counts are the ones in this table and in
`runs/README.rst`.
