Runs
====

Each row is one run of the flow or the testbench that decided something.
Timing is setup at ``SS_EOL`` after placement, with ideal clocks and wires
estimated from the placement, and rests on the macros' typical-only views,
so every slack here is an estimate. No run has reached the clock tree or
routing, so hold, overflow after routing and DRC are not yet measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells / area (um2)
   * - first placement, LOOKAHEAD 2, density trials 0.5 to 0.7
     - dfbafd3
     - placement
     - +13.5 at 0.55
     - 0
     - not run
     - estimate only, 121% peak tile
     - not run
     - 56,851 / 28,662
   * - placement without slew repair
     - 4c53156
     - placement
     - -58.4
     - -58.4
     - not run
     - not run
     - not run
     - 57,580 / 28,776
   * - placement with slew repair
     - bd85130
     - placement
     - +22.0
     - 0
     - not run
     - not run
     - not run
     - 57,580 / 28,776
   * - LOOKAHEAD 4 at the 390 um outline
     - 8930e8e
     - placement, floorplan check failed (49.0%)
     - -86.4 (scan enable paths, which the flow leaves free)
     - -168,983
     - not run
     - not run
     - not run
     - 64,794 / 29,705
   * - LOOKAHEAD 4 at the 400 um outline
     - dce525c
     - placement
     - -30.8
     - -30.8
     - not run
     - not run
     - not run
     - 64,794 / 29,705

Records
-------

Slew repair at placement
   The worst path of the first placement of 57,580 cells ran from the source
   register of return lane 6 to the dispatch 7 destination register of the
   crossbar, with 240 to 280 ps edges on its long wires. Adding
   ``repair_design`` before the last legalization fixed 951 slew violations
   (1,951 buffers, 1,641 resizes) and took the worst slack from -58.4 to
   +22.0 ps.

LOOKAHEAD
   Workload dispatch rate over seeds 1 to 3 (allocator of e92d6ed):
   LOOKAHEAD 1 gave 0.636 to 0.640, 2 gave 0.840 to 0.841, 3 gave 0.893 to
   0.898 and 4 gave 0.931 to 0.935. Only 4 reaches 0.9, so it is the chosen
   value. Its netlist has 64,794 cells against the planned 48,000, so the
   planned size in the specification must be corrected. It raised
   utilisation to 49.0% at the 390 um outline, and the outline was widened
   to 400 um (die 401.76 x 200.88 um, 45.9% over the L).

Drain with a context half received
   The apb_reset run (seed 4) waited for DRAINED for ever when the APB reset
   came with two beats of a context taken, because the arrival lane counted
   that slot as buffered. The lane now reads empty with only such a context
   open and takes the bucket at publication (e090a33).
