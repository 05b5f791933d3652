Runs
====

Each row is one run of the flow or the testbench that decided something.
Placement rows give setup at ``SS_EOL`` with ideal clocks and wires
estimated from the placement. Routed rows give the worst setup and hold
slack of the ECO stage's own extraction at ``SS_EOL`` and ``FF`` together,
and the router's violation count. Every slack rests on the macros'
typical-only views. Sign-off figures are in the records below.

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
   * - first routed layout, 400 um outline
     - 36af7b9
     - GDS, full sign-off
     - +37.4
     - 0
     - +5.5
     - 397 tiles on M6 at global route
     - 0
     - 108,852 / 16,481 (cells), 54.8% of the L
   * - outline at RTL freeze, 440.64 um
     - 0c18c6c with the return lane of ac52192
     - GDS
     - +36.8
     - 0
     - +6.5
     - not read
     - 0
     - 45.6% of the L
   * - every port buffered (router faults at the bottom edge, cause not
       separated from the grid, see the fixes after the full sign-off)
     - local change, not committed
     - detailed routing
     - not read
     - not read
     - not read
     - not read
     - 265
     - 2,667 port buffers
   * - a buffer only at ports that meet a gate
     - 6d14c79
     - GDS, full sign-off
     - +36.6
     - 0
     - +5.3
     - not read
     - 0
     - 110,042 / 16,498 (cells), 45.6% of the L
   * - clock root repeater, kept port buffers, ECO on both corners, old grid
     - e2908d6 with the grid of 6d14c79
     - detailed routing
     - not read
     - not read
     - not read
     - not read
     - 222
     - not read
   * - the same with 0.312 um M5 straps and a 10.8 um mesh
     - 056e6b7
     - GDS, project checks
     - +48.3
     - 0
     - +8.2
     - not read
     - 0
     - 45.8% of the L, SLVT 8.29%
   * - setup repair at placement with scan_en at 0
     - 71706ce
     - detailed routing; the ECO stage's extraction stopped on a short
       (RCX-0577) that the router left at the bottom corner of return
       buffer 3
     - +42.2 placed (-133.6 before)
     - 0
     - not read
     - not read
     - 1
     - 8,397 synthesis buffers removed, area -0.9%
   * - dispatch registers fenced above their return buffers, return pins
       1 um from the macro edge
     - 69a8266
     - GDS, project checks
     - +50.7 placed; +41.8 routed
     - 0
     - +7.5
     - tightest spot 104%, off the edge (119% at the edge before)
     - 0
     - no slew fault by the flow's extraction (50 before)
   * - fill with decap cells first (the same layout as 69a8266 through the
       ECO stage)
     - 7fbb5ee
     - GDS, sign-off with --only placement, grid, lvs, power, ir, routing,
       drc
     - +41.8 routed
     - 0
     - +7.5
     - not read
     - 0
     - 216,000 fill cells (about 1.4 million before); routing check 1,037 s
   * - clock taps balanced by two buffers ahead of the earlier tap
     - 69ee35b
     - GDS, project checks
     - +34.2 routed
     - 0
     - +6.2
     - not read
     - 0
     - skew 46.7 ps, insertion 339.8 ps at SS_EOL (76.2 and 339.5 before)
   * - full sign-off with --record
     - 69ee35b
     - SIGNOFF PASS
     - +129.8 (sign-off, SS_EOL)
     - 0
     - +6.9 (sign-off, FF)
     - not read
     - 0
     - 16,153 um2 of cells, 64,753 synthesized cells, 144.9 mW
   * - make signoff from a clean checkout, stopped when the RTL changed
     - 2928447
     - sign-off's checks to drc, 23 passed and none failed
     - not reached
     - not reached
     - not reached
     - not read
     - 0
     - mutant 14 caught by the macro clock check (27 of 30)
   * - counters take one error bit a link and a bank
     - 8f26d16
     - GDS, clock-layer check failed
     - +51.3 routed
     - 0
     - +7.5
     - 223 tracks at global route
     - 0
     - one trunk jog of 0.32 um on M5; insertion 317.4 ps at SS_EOL
   * - clock buffers clear of the M5 straps
     - 857f54c
     - GDS, project checks
     - +54.7 routed
     - 0
     - +8.2
     - not read
     - 0
     - 110,197 cells, 45.5% of the L, insertion 321.5 ps at SS_EOL
   * - make signoff with --record from a clean checkout
     - 181cefa (layout of 857f54c)
     - SIGNOFF PASS, every project check passed
     - +80.0 (sign-off, SS_EOL)
     - 0
     - +7.9 (sign-off, FF)
     - not read
     - 0
     - 16,439 um2 of cells, 65,109 synthesized cells, 145.7 mW
   * - release run, make signoff with --release from a clean checkout, then make views
     - cb2f36f (layout of 857f54c), tag v1.0
     - SIGNOFF PASS with the release bars, every project check passed, every view read back
     - +80.0 (sign-off, SS_EOL)
     - 0
     - +7.9 (sign-off, FF)
     - not read
     - 0
     - record check 22 of 22 against runs/signoff.csv
   * - speed grades as parameters of the constraints, 900 MHz grade rebuilt
     - cb3d7b8
     - GDS
     - +54.6 routed
     - 0
     - +8.2
     - not read
     - 0
     - final DEF and netlist byte-identical to release 1.0's
   * - 1 GHz grade, first layout
     - cb3d7b8
     - GDS, sign-off slack and electrical
     - +39.1 placed, -42.6 routed (scan_en paths only), +15.3 (sign-off, SS_EOL)
     - -4,128 routed
     - +8.4 (sign-off, FF)
     - 430 tracks at global route
     - 0
     - 115,260 cells, SLVT 8.09%
   * - 1 GHz grade, scan_en setup untimed in the flow's view
     - 45a53dd
     - GDS, sign-off slack and electrical, project clock checks
     - +53.0 placed, +39.5 routed, +54.0 (sign-off, SS_EOL)
     - 0
     - +5.6 (sign-off, FF)
     - not read
     - 0
     - 109,676 cells, SLVT 3.01%, insertion 342.7 ps at SS_EOL
   * - 900 MHz grade with the same change
     - 45a53dd
     - GDS, project clock checks
     - +69.0 placed, +105.3 routed
     - 0
     - +8.3
     - not read
     - 0
     - 109,174 cells, SLVT 3.51%, insertion 311.9 ps at SS_EOL
   * - 1 GHz grade, make signoff with --record from a clean checkout
     - 45a53dd
     - SIGNOFF FAIL on power and IR, every other check and project check passed
     - +54.0 (sign-off, SS_EOL)
     - 0
     - +5.6 (sign-off, FF)
     - not read
     - 0
     - the workload ran at the 900 MHz period
   * - 1 GHz grade, make signoff with --record from a clean checkout
     - 203250f
     - SIGNOFF PASS, every project check passed
     - +54.0 (sign-off, SS_EOL)
     - 0
     - +5.6 (sign-off, FF)
     - not read
     - 0
     - 109,676 cells, 45.5% of the L, 161.6 mW, 65,137 synthesized cells
   * - 900 MHz grade, make signoff with --record from a clean checkout
     - 764b032
     - SIGNOFF PASS, every project check passed
     - +103.8 (sign-off, SS_EOL)
     - 0
     - +7.7 (sign-off, FF)
     - not read
     - 0
     - 109,174 cells, 45.4% of the L, 145.4 mW, 65,109 synthesized cells
   * - 1 GHz grade, release run, make signoff with --release from a clean checkout, then make views
     - 4090c79
     - SIGNOFF PASS with the release bars, every project check passed, every view read back
     - +54.0 (sign-off, SS_EOL)
     - 0
     - +5.6 (sign-off, FF)
     - not read
     - 0
     - record check 22 of 22 against runs/signoff.csv
   * - 900 MHz grade, release run, make signoff with --release from a clean checkout, then make views
     - 4090c79
     - SIGNOFF PASS with the release bars, every project check passed, every view read back
     - +103.8 (sign-off, SS_EOL)
     - 0
     - +7.7 (sign-off, FF)
     - not read
     - 0
     - record check 22 of 22 against runs/signoff.csv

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

Clock tree
   The first tree, grown by the tree builder from one tap at the sinks'
   centroid, read 305 to 406 ps of latency at ``SS_EOL`` by the placement
   estimate, the late end at clock gates of 129 registers behind which the
   builder had put four buffer levels. Copying every gate with more than 24
   registers or a spread over 30 um (682 copies), so that each gate drives
   its registers directly, sizing each gate for its load, and SLVT cells in
   the trunk and tree gave 267 to 341 ps. A deeper trunk of four or eight
   taps added skew, since the builder does not balance separate taps
   against each other (depth 1: 74 ps, depth 2: 121 ps, depth 3: 133 ps by
   the estimate, derates included), so the trunk has two taps.

Clock trunk width
   The kit's width table for M6 and M7 holds 0.032, 0.16, 0.288 um and up,
   so a rule of twice the width was written by the router as the least
   width (8.7 mm of taper, DRT-9973). Giving all 389 trunk nets 0.16 um
   left 25 router faults after 36 rounds; giving it only to the root,
   centre and tap nets routed clean with no taper.

Table-bank pins
   The register files' pins lie in a 48 nm strip between the ends of their
   own M4 supply stripes. With the first track of M5 at 36 nm or more into
   the strip, the router left 472 to 785 spacing faults at one or two banks;
   a blockage beside the pins did not help. With all four banks on one
   phase of the M5 tracks: 18 nm left 66 faults at one bank, 30 nm left 182,
   and 6 nm left none, which the floorplan now uses.

Names of the trunk nets
   The first routed layout named each trunk buffer's and gate copy's output
   net after the cell. Sign-off's netlist reader stopped on the clash (rtl,
   structure, crossings, equiv, the final gate simulation, power and ir
   could not run), and the timer read SPEF nodes such as core_clk_root:1
   as cell pins, so 671 clock nets had no parasitics: insertion then read
   222 ps at ``SS_EOL`` against about 300 ps. Cells now end in _buffer and
   gate copies' nets in _gclk.

First full sign-off (36af7b9)
   ``signoff run signoff/rxb.toml`` on the 400 um layout, stopped by hand
   after 68 minutes with routing, goals, faults and record not yet reported.
   Passed: lock, size, design, bench (12 runs), placement, coverage, grid,
   mutants, lvs, macros, slack (48 items), corners, exceptions,
   constrained, clocks, sdc. Errors from the name clash above: rtl,
   structure, crossings, equiv, power, ir, one gate simulation. Failed:
   parasitics (the same 671 nets), electrical (port_buffers: apb_paddr[10],
   apb_paddr[11] and arr1_tvalid met logic with no buffer), drc (209 of
   M6.W.2 and 73 of V7.M7.EN.1 in the grid's stacks from M5 to M8, beside
   64,006 markers in 14 rules that stock blocks break too, which sign-off
   does not judge). The power grid now uses one column and seven rows of
   cuts in those stacks, and ports that meet a gate get a buffer.

Return gaps
   The bench's return_gap test, written from the interface, found that a
   return with a gap before beat 1 or beat 3 lost the beat before the gap:
   the lane granted the return at beat 0 but wrote a word only with both
   its beats. The lane now writes the waiting beat in the first gap cycle
   (ac52192); the capacity run holds the three gap cases and passes, and
   fails on the old lane.

Four-state simulation
   The first four-state run stopped at 0.56 ns on an assertion of the
   flow-order table that checked before the reset was known (66d067d), and
   then found egr0_tlast and egr1_tlast unknown until the first egress
   beat; tlast now has a reset (60f798d). ``make fourstate`` passes with
   every control output checked at every edge.

Full sign-off of the 440.64 um layout (6d14c79)
   ``signoff run signoff/rxb.toml`` with patience 4. Passed: lock, size,
   design, bench, coverage, equiv, rtl, mutants (26 of 30, control 20 of
   20), gatesim (24 items), grid, lvs, placement, macros, drc, power,
   parasitics, slack (48 items: setup and hold in func and shift at SS,
   SS_EOL, TT and FF), corners. Failed: structure (apb_paddr[1:0] unread,
   now listed with the register map's reason), crossings (the shift-mode
   reset entry matched nothing, since sign-off no longer searches a mode
   that only shifts chains; removed), electrical (28 pins over their slew limit,
   worst 242 ps against 120 ps, among them the core_clk centre buffer's
   clock pin at 93 ps against 70 ps; arr0_tvalid and arr1_tvalid meeting a gate, their port
   buffers taken out by later repair), ir (4.96% on VDD and 5.04% on VSS at
   the table banks). ``--only structure,crossings`` on the same layout
   with the corrected configuration passes both. Routing (6 items), goals,
   clocks, sdc, constrained and exceptions passed too; record stopped since
   runs/signoff.csv holds no row (the run was made without --record). Worst
   setup slack +59.6 ps, worst hold +4.6 ps, power 146 mW. The run took two
   and a half hours: the timing audit about half an hour a mode and the
   routing check over two hours, most of it in the million fillers. Verdict
   lines are in runs/excerpts/signoff_6d14c79.txt.

Fixes after that run
   The trunk gets a repeater every 120 um from the root; port buffers are
   dont_touch; the ECO stage reads its extraction for both corners (it had
   seen no wires at SS_EOL, so its repair missed the slew faults); the grid
   takes 0.312 um M5 straps and a 10.8 um mesh. With the old grid the
   layout left 222 router faults at the bottom edge and under the arrival
   buffers; with the new grid it routed clean. The project's checks pass on
   it: insertion 312.9 ps and skew 40.6 ps at SS_EOL, no trunk wire below
   M6, SLVT 8.29%, 45.8% of the L. The flow's own extraction still shows 50
   pins over 120 ps, up to 304 ps, on port nets of the dispatch links,
   whose pins lie over the return macros, and a second ECO round left a
   short. ``signoff run signoff/rxb.toml --only power,ir`` on this layout
   read a static drop of 1.92% (13.4 mV) at 146 mW, within the 2% limit,
   against 5.04% before. No full sign-off has run on this layout.

Placed timing at the outline of RTL freeze
   With scan_en held at 0, as in functional operation, the placed design of
   056e6b7 reads WNS -133.6 ps and TNS -258.3 ps at ``SS_EOL`` by the
   placement estimate (the flow's own report, which leaves scan_en free,
   reads -160.4 ps on scan enable paths). The worst path ends at
   u_xbar.dst_data[926], the next at dst_data[889] (-49.5 ps) and
   dst_data[1004] (-20.3 ps). At the 400 um outline the same figure was
   -30.8 ps. After the clock tree and repair the routed layouts meet
   setup (sign-off +59.6 ps on 6d14c79, the ECO stage +48.3 ps on
   056e6b7), but the placement target of -56 ps is missed at this outline.

Setup repair at placement (71706ce)
   The worst placed path (-133.6 ps, u_xbar.dst_data[926]) ran from the
   source register of return lane 6 at x = 373 um west to the destination
   multiplexer at x = 167 um and back east to its register at x = 378 um,
   through 26 cells, most of them inverter pairs and buffers from synthesis
   sized for no wire (a BUFx12f driving 0.6 fF, INVx1 driving 7 fF). The
   placement stage now runs ``repair_timing -setup`` after slew repair,
   with scan_en held at 0 as in functional operation (the shift paths keep
   scan_en free for the repairs after the clock tree). It removed 8,397
   buffers, inserted 3,334 and resized 42,284 cells, and took the placed
   WNS to +42.2 ps with TNS 0 (area -0.9%). The equivalence checker proved the placed
   netlist equal to the RTL with scan_en at 0 (``make equiv-place``). The
   routed layout of this commit left one short at the bottom corner of
   return buffer 3, where a return pin stood at the macro edge.

Dispatch registers fenced (b960d7a, 69a8266)
   On the layout of 91a8237 the 50 pins over the slew limit by the flow's
   extraction all lay on 2-pin nets between slew buffers in neighbouring
   return channels, such as one from x = 255 to x = 183 um at y = 3 um,
   routed in 258 um (141 um of M7 and 111 um of M6) up over the top of the
   macros at y = 74 um and back down. The nets were the dispatch ports'
   output nets: the placer had drawn each dispatch register toward the
   crossbar, a median of 67 um and up to 302 um from its pin, and 668 of
   the 1,024 data registers stood more than 60 um away. Their wires ran
   along the bottom edge, where the macros leave only M5 to M7, and the
   router's tightest spot (119% of what it can fill) lay at the corner of
   return buffer 3 on the edge. The floorplan now fences each processor's
   130 dispatch data, last and valid registers in 12 rows just above its
   own return buffer (an exclusive region), and the scan swap keeps each
   flop in its group (it had dropped the group, so the first try placed as
   before). Placed, the registers stand a median of 52 um from their pins,
   straight above them; routes that detour more than twice their span fell
   from 62 to 22 (most of them clock nets); the tightest spot is 104% at
   (186, 75) um; the flow's extraction shows no slew fault and routing is
   clean. Placed WNS +50.7 ps; ECO stage setup +41.8 ps, hold +7.5 ps.
   The worst placed endpoints with scan_en at 0 are now
   g_arr[0].u_arr_lane.ready (+50.7 ps, from the arrival port's tvalid)
   and u_alloc.favour[69] (+57.8 ps); u_xbar.dst_data[926], the worst
   before, arrives at 890.8 ps (``build/flow/6_place.func_ends.rpt``).


Decap fill (7fbb5ee)
   The final stage filled the rows with FILLER and FILLERxp5 alone, about
   1.4 million cells, and sign-off's routing check took over two hours on
   them in the full run of 6d14c79. With DECAPx10 to DECAPx1 first, in each
   Vt flavour (the filler placer fills beside each flavour with its own, and
   stopped with DPL-0050 when only RVT fill was given), the same layout
   holds 216,000 fill cells. ``signoff run signoff/rxb.toml --only
   routing,lvs,drc,power,ir,placement,grid`` on it passed every check:
   routing in 1,037 s, lvs, drc (207 windows, 2,068 s), power 145.0 mW, and
   the static drop.

Clock taps (69ee35b)
   On the fenced layout ``make clock-tree`` read 263.3 to 339.5 ps at
   ``SS_EOL``, a skew of 76.2 ps against the 80 ps limit. The tree builder
   had grown tap 0's tree (8,053 sinks) four to five levels deep, 131.5 to
   168.4 ps, and tap 1's (11,355 sinks) five to six, 173.8 to 212.1 ps, and
   it balances each tap's tree alone. Buffers ahead of the earlier tap,
   added while its latest register was more than 20 ps ahead by the
   placement estimate, fixed it: two buffers gave 293.2 to 339.8 ps (skew
   46.7 ps). A first try that matched the middles of the two ranges added
   three and read 292.7 to 346.5 ps after routing (skew 53.8 ps), close to
   the 350 ps insertion limit, so the flow matches the latest registers.

Full sign-off of 69ee35b
   ``signoff run signoff/rxb.toml --record -j 12`` (signoff 1.6d, patience
   4) on the routed layout of commit 69ee35b gave SIGNOFF PASS: 28 checks
   passed, none failed, and frozen, antenna, rebuilt, levels, faults and
   record had nothing to judge (the run wrote its 20 figures to
   runs/signoff.csv, the file that ``--record`` keeps). The run took 47
   minutes, most of it in the timing audit of each mode (2,830 s); with
   decap fill the routing check took 1,311 s and drc 1,524 s. It ran in a
   copy of the checkout at that commit, whose files were compared equal to
   the commit's, with the layout built there by ``make gds`` (stages up to
   placement taken from the build of 7fbb5ee, whose inputs to those stages
   are the same). Worst setup slack +129.8 ps (func, ``SS_EOL``), worst
   hold slack +6.9 ps (func and shift, ``FF``), power 144.9 mW, electrical
   17 of 17 items (no pin over the slew limit), clocks 20 of 20. The table
   by mode and corner is in runs/excerpts/slack_69ee35b.txt, written by
   ``scripts/slack_table.py`` from the run's report.json (seen to fail on a
   report whose slack item has no figure), and the verdict lines in
   runs/excerpts/signoff_69ee35b.txt. An earlier full run on the layout of
   14498fe (taps not yet balanced) was stopped after about 27 minutes, with every
   check it had reported passing (slack, electrical, lvs, power and 15
   more), once the balanced layout was ready.

Equivalence of the routed netlist (69ee35b)
   The job of ``make equiv-place`` on the routed netlist of 69ee35b (scan
   outputs taken off, scan_en at 0) gave no answer in 1,200 s: its 584
   clock-gate copies from the clock tree stage found no partner among the
   RTL's gates, and 632 registers stayed unpaired. The same with
   ``cloned_gates: allow``, and then with ``clock_gates: as_enables`` as
   well, gave no answer either (three runs of 14 minutes). With the copies
   merged back into their originals by ``scripts/merge_gate_copies.py``,
   which first shows that each copy takes the same clock, enable and test
   enable as its original through buffers and inverters alone (it stops
   with exit 1 on a copy whose enable was moved to another net), the equivalence checker
   proved the netlist equal to the RTL in 16 s (``make equiv-final``,
   EQUIVALENT, exit 0). The proof covers the copies only through that
   structural check.

Layout of the commits after 69ee35b
   The clock tree stage was tidied after the sign-off (the tap balance
   calls the stage's own sink test). Stages 7 to 11 were built again from
   it, on the placement of 69ee35b: the final DEF and netlist are
   byte-identical to the signed-off ones, and KLayout's layout compare
   finds the GDS identical (the stream's timestamps differ). The sign-off
   of 69ee35b therefore stands for the later commits' layout.

Macro clock check (2928447)
   Mutant 14 of the sign-off's draw, table bank 2's write clock inverted,
   had survived every run: the write then lands half a cycle early, which no
   data check can see. The macro models now check, when compiled with
   ``MACRO_CLOCK_CHECK`` (a define of the bench), that each clock pin rises
   only while ``core_clk`` of the enclosing ``rxb`` is high. A first version
   bound a checker into the macros from the bench, which sign-off's design
   check refused (a bench reaching inside the design), and a second read the
   bench's clock, which broke the coverage check's build of the RTL alone
   (``Can't find definition of scope/variable: 'rxb_tb'``). In a scratch
   copy with bank 2's write clock inverted the bench stops in the first
   cycle (``wclk rose while the block's core_clk was low``), and the
   sign-off run of the clean checkout of 2928447 caught mutant 14 (27 of 30
   caught; survivors 1, 17 and 29 keep their written reasons).

Simultaneous error counts (8f26d16)
   An independent reading of the interface's collisions asked how two
   errors in one cycle count. The RTL ORed the credit errors of the eight
   dispatch links into one bit, and the ordering errors of the four table
   banks into another, so two errors in one cycle added 1 to their counter.
   The errors run gained a case with credit pulses on links 6 and 7 in one
   cycle with nothing outstanding, which failed (PROTOCOL_ERRORS read 0x10
   for 0x11). The RTL now passes one bit per link and per bank to the
   counters, and all twelve runs pass. No run makes ordering errors in two
   banks at once. The whole closure was run again on it.

Clock trunk clear of the straps (857f54c)
   The layout of 8f26d16 (all stages rebuilt, WNS +51.3 ps and hold +7.5 ps
   in the ECO stage, no routing violation) failed ``make clock-layers``:

   .. code-block:: text

      core_clk trunk net core_clk_trunk_0_0: 0.320 um on M5 from (245.964, 76.304) to (245.964, 76.624)
      clock_layers: FAIL, 1762 clock nets

   Tap buffer 1 stood under an M5 supply strap, beside the via stack where
   the strap meets the M8 mesh, so the trunk's drop from M7 to the buffer's
   pin had no free cut and the router stepped aside on M5, 4 um from the
   pin. The clock tree stage now keeps every buffer that it places (root,
   repeaters, trunk, taps, tap balance and clock-gate copies) a micron
   clear of the M5 straps, at the nearest free place. The rebuilt layout
   passes (1,804 clock nets), with WNS +54.7 ps, hold +8.2 ps, no routing
   violation, and insertion 272.4 to 321.5 ps at ``SS_EOL`` (skew 49.1 ps),
   18 ps more margin to the 350 ps limit than before.

Clean sign-off of 857f54c
   ``make signoff SIGNOFF_ARGS=--record`` ran once on a fresh clone of
   181cefa with an empty build/, whose layout is that of commit 857f54c
   (its final DEF has the same sha256 as the one built in the working
   checkout). It rebuilt the layout to GDS in 6 min 20 s, ran sign-off on
   10 cores and then every project check. The whole run took 1 h 3 min 51 s:

   .. code-block:: text

      SIGNOFF PASS rxb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      signoff-run pass 3285 s      fourstate pass 0 s     scan-shift pass 10 s
      clock-layers pass 6 s        clock-tree pass 110 s  vt-final pass 2 s
      check-final pass 16 s        equiv-final pass 22 s

   The record check had nothing to compare, because the run wrote its 20
   figures to runs/signoff.csv: the RTL change and the new clock tree had
   moved them (worst setup +80.0 ps against +129.8 ps on 69ee35b, 65,109
   synthesized cells against 64,753, 145.7 mW against 144.9 mW). The goal
   ``die_area_um2`` reads 97,082 (97,070 to 97,095). Worst hold is +7.9 ps
   (``FF``), no pin is over the slew limit, the static drop is 1.26% on VDD
   and 1.38% on VSS, the port registers lie within 13.5 ps of their mean
   clock arrival at ``SS_EOL``, mutants 27 of 30 (control 20 of 20), and
   coverage 1,142 of 1,142 lines and 373 of 373 branches. Clock insertion
   at ``SS_EOL`` is 272.4 to 321.5 ps (skew 49.1 ps), 28.5 ps under the
   350 ps limit with the 5% late derate in. Four-state, scan shift through
   24 chains, the clock-layer report (1,804 clock nets, no trunk wire below
   M6), SLVT 7.31%, the routed floorplan check (45.5% of the L) and the
   routed netlist's equivalence all passed. The verdict lines, figures and
   wall times are in runs/excerpts/signoff_857f54c.txt, the slack by mode
   and corner in runs/excerpts/slack_857f54c.txt, and the clock tree in
   runs/excerpts/clock_tree.txt.

   An earlier clone of 181cefa stopped at its sign-off step, because files of
   a run stopped by hand were still in its output folder (``SIGNOFF ERROR:
   ... holds files that signoff did not write``); the run above started from
   a new clone. A clean run of 2928447, before the RTL change, was stopped
   after 23 of sign-off's checks had passed and none had failed.

Release run of cb2f36f
   ``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
   cb2f36f with an empty build/, followed by ``make views`` in the same
   checkout. The layout came out the same as that of 857f54c (same sha256
   of the final DEF), and sign-off applied the release bars, under which
   nothing may be open:

   .. code-block:: text

      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS rxb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   The record check found every figure within 2% of runs/signoff.csv (the
   figures are the same as those of the clean run of 181cefa), and every
   project check passed again (four-state, scan shift, clock layers, clock
   tree, SLVT share, routed floorplan check and the routed netlist's
   equivalence). The whole ``make signoff`` took 1 h 2 min 47 s, of which
   6 min 31 s built the layout and 3,187 s were sign-off's. ``make views``
   then took 2 min 22 s: it wrote the twelve views and eight timing reports
   and read each view back (runs/excerpts/views_handoff.txt and
   views_timing.txt, generated from this checkout). Commit cb2f36f is tagged
   ``v1.0``. Verdict lines and wall times are in
   runs/excerpts/release_cb2f36f.txt.

View checks seen to fail (05d227a)
   Each check of ``make views`` was run once on a bad input, in a scratch
   folder under build/. A timing-report session given a copy of the
   functional constraints without the 1.05 late cell derate stopped before
   timing (``views: no late cell_delay derate of 1.05 in ...``), and a copy
   of the report script without the macro group stopped on its endpoint
   check (``views: 3552 setup endpoints fall in no group``). ``make
   views-bad`` shows the model read-back failing on a timing model cut
   short (``STA-1866 ... unterminated string constant``). A port pattern
   that matches nothing, the abstract's notch cut run on an abstract
   already cut, and a stray file in the views folder each stopped the
   target when the target was written.

Layout of the commits after release 1.0
   Two commits after cb2f36f tidy the flow: the clock tree stage tests
   each supply strap beside a buffer without first merging them into
   columns (2d84b93), and the strict constraint queries move to a file of
   their own that the stage loader and the views' SDC read-back share
   (af7284b), which changes an input of every stage. The layout was built
   again after each: the final DEF and netlist are byte-identical to the
   release layout's (sha256 5f5dd513... and 3fdbf4a3...), so the release
   run stands for them. ``make views`` passed on the rebuilt layout, and the
   SDC read-back still stops on a query that matches nothing (a copy of
   rxb_func.sdc with ``[get_ports no_such_port]`` added exits 1 under the
   timer, as it did before the move, though its message comes out as a Tcl
   list error rather than the wrapper's own text).

Speed grades in the constraints (cb3d7b8)
   ``func.sdc`` now reads the core period and the three core port budgets
   from the environment, which the make variable ``GRADE`` and each grade's
   sign-off configuration set. The 900 MHz grade was built again from
   synthesis to GDS with the parameters at 1111, 445, 555 and 500 ps: the
   synthesized netlist, the placed DEF, the final DEF and the final netlist
   are byte-identical to release 1.0's (final DEF sha256 5f5dd513..., netlist
   3fdbf4a3...). The GDS differs only in the time stamp of its header.

1 GHz grade, first layout (cb3d7b8)
   The same flow at 1000 ps, with the 1 GHz port budgets, gave +39.1 ps of
   setup at placement (worst path ``arr0_tvalid`` to the arrival lane's
   ``ready``) but -79.2 ps after the clock tree and -42.6 ps in the final
   stage, with a TNS of -4,128 ps. Every failing path in the flow's report
   started at ``scan_en``:

   .. code-block:: text

      Startpoint: scan_en (input port clocked by core_clk)
      Endpoint: u_regs.credit_limit_reg[3]$_DFFE_PP_ (... clocked by pclk)
                            500.0  820.5 v input external delay
                                   998.8   data arrival time
                                   956.2   data required time
                                   -42.6   slack (VIOLATED)

   The flow leaves ``scan_en`` free so that hold repair covers the shift
   paths, and its input delay then counts from the core clock's mean
   arrival (320 ps). Toward the ``pclk`` flops only the crossing bound of
   one core period applies, and the test enables of the clock gates near
   the root are clocked early, so the whole enable tree had under 200 ps.
   Sign-off, which holds ``scan_en`` at 0 in ``func``, read setup at
   +15.3 ps at ``SS_EOL`` (worst path ``u_alloc.cycle[0]`` to
   ``u_alloc.favour[69]``, the allocation loop) and hold at +8.4 ps at
   ``FF``, with electrical 17 of 17. The repair had built the enable tree
   out of SLVT inverters: 115,260 cells, 9,321 of them SLVT.

Scan enable in the flow's view (45a53dd)
   With ``scan_free`` set, ``func.sdc`` now leaves the setup of paths from
   ``scan_en`` untimed (constraints document, section Exceptions). The flow
   then times only paths that operation can exercise, and its repair went
   to the functional paths:

   .. list-table::
      :header-rows: 1

      * - Figure (1 GHz)
        - cb3d7b8
        - 45a53dd
      * - placed setup (flow)
        - +39.1 ps
        - +53.0 ps
      * - after the clock tree (flow)
        - -79.2 ps
        - +28.8 ps
      * - final (flow)
        - -42.6 ps
        - +39.5 ps
      * - sign-off setup, ``func`` ``SS_EOL``
        - +15.3 ps
        - +54.0 ps
      * - sign-off hold, ``func`` ``FF``
        - +8.4 ps
        - +5.6 ps
      * - cells, SLVT cells
        - 115,260, 9,321
        - 109,676, 3,296

   The worst sign-off path is still the allocation loop. ``make
   clock-tree`` on this layout gave 283.6 to 342.7 ps of insertion at
   ``SS_EOL`` (skew 59.1 ps, 7.3 ps under the limit); the latest sink is a
   source register of return lane 3. The clock layers (1,774 clock nets),
   the SLVT share (3.01%) and the routed floorplan check passed. The same
   change moves the 900 MHz layout: the flow's final setup goes from +54.6
   to +105.3 ps, SLVT from 7.31% to 3.51% and insertion at ``SS_EOL`` from
   321.5 to 311.9 ps, so that grade is signed off again on it.

Timing models that bound the block (17be320 to 673280f)
   The models' hold shortfall of up to 13.3 ps came from the comparison,
   which took a top level's input arrival ahead of the port's driving cell
   and the routed block's behind it. Each corner now has an early and a late
   model carrying the block's derates, compared with the routed block at its
   pins. The cause, the fix and the figures before and after are in the run
   record *Timing models that bound the routed block*. On the 900 MHz layout
   rebuilt with the scan enable change, a guard band of 1 ps left the late
   clock to output of ``dsp_data[529]`` 0.08 ps optimistic at ``SS_EOL``,
   within the comparison's 0.5 ps but not a bound, so the guard band is
   2 ps (673280f). ``make views`` then gave a least margin of +0.92 ps
   (``SS_EOL``), +0.94 (``SS``), +1.31 (``TT``) and +1.32 ps (``FF``) in
   the 900 MHz grade, and +0.85, +0.94, +1.20 and +1.15 ps in the 1 GHz
   grade.

Clean sign-off of the 1 GHz grade (203250f)
   The first ``make signoff GRADE=1ghz SIGNOFF_ARGS=--record`` on a fresh
   clone of 45a53dd failed sign-off's power check, and with it the IR check,
   because the testbench runs every test at the 900 MHz period of the
   design's description:

   .. code-block:: text

      FAIL  power        3 of 4 items passed, 879 s
              fail period/core_clk: the workload test=workload,seed=1 runs core_clk at 1.112 ns,
              and the mode func signs it off at 1 ns; pass the bench that period in power.workload
      SIGNOFF FAIL rxb_1ghz (not signed off): 26 passed; failed: power, ir

   Every other check and every project check passed. The 1 GHz
   configuration now names the workload run with ``+period_ns=1.0``, and
   ``--only power,ir`` on the same layout then passed. The run was repeated
   on a fresh clone of 203250f, whose layout is the same (final DEF sha256
   0f321fc6...):

   .. code-block:: text

      SIGNOFF PASS rxb_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      signoff-run pass 2893 s   fourstate pass 0 s     scan-shift pass 9 s
      clock-layers pass 5 s     clock-tree pass 104 s  vt-final pass 2 s
      check-final pass 17 s     equiv-final pass 22 s

   The whole run took 54 min 35 s, of which 3 min 42 s built the layout.
   Setup is +54.0 ps at ``SS_EOL`` (the allocation loop) and hold +5.6 ps
   at ``FF``. The workload at 1 GHz draws 161.6 mW at ``TT``, of which
   118.5 mW in the macros, and the static drop is 1.45% on VDD and 1.52% on
   VSS. Port registers lie within 26.0 ps of their mean arrival at
   ``SS_EOL``. The 20 figures went to runs/signoff.csv under ``rxb_1ghz``.
   Verdict lines and wall times are in runs/excerpts/signoff_1ghz_203250f.txt
   and the slack by mode and corner in runs/excerpts/slack_1ghz_203250f.txt.

Clean sign-off of the 900 MHz grade (764b032)
   The scan enable change of 45a53dd moved the 900 MHz layout, so that grade
   was signed off again: ``make signoff SIGNOFF_ARGS=--record`` on a fresh
   clone of 764b032 with an empty build/.

   .. code-block:: text

      SIGNOFF PASS rxb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      signoff-run pass 3036 s   fourstate pass 1 s     scan-shift pass 11 s
      clock-layers pass 10 s    clock-tree pass 138 s  vt-final pass 3 s
      check-final pass 25 s     equiv-final pass 29 s

   The whole run took 58 min 4 s, of which 3 min 51 s built the layout.
   Against release 1.0 (857f54c), setup went from +80.0 to +103.8 ps at
   ``SS_EOL`` and hold from +7.9 to +7.7 ps at ``FF``, the cells from
   110,197 to 109,174, SLVT from 7.31% to 3.51%, power from 145.7 to
   145.4 mW, and the static drop from 1.26% and 1.38% to 1.30% and 1.46%
   on VDD and VSS. Insertion at ``SS_EOL`` is 266.8 to 311.9 ps (skew
   45.1 ps), port registers lie within 14.7 ps of their mean arrival, and
   the routed floorplan check reads 45.4% of the L. The 20 figures replace
   the ``rxb`` rows of runs/signoff.csv. Verdict lines and wall times are in
   runs/excerpts/signoff_900mhz_764b032.txt, the slack in
   runs/excerpts/slack_900mhz_764b032.txt, and the clock tree of both grades
   in runs/excerpts/clock_tree.txt.

Release run of the 1 GHz grade (4090c79)
   ``make signoff GRADE=1ghz SIGNOFF_ARGS=--release`` ran on a fresh clone
   of 4090c79 with an empty build/, followed by ``make views GRADE=1ghz``
   in the same checkout. The layout came out the same as that of the
   ``--record`` run on 203250f (final DEF sha256 0f321fc6...):

   .. code-block:: text

      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS rxb_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Every project check passed again. The whole ``make signoff`` took
   1 h 5 min 38 s, of which 4 min 55 s built the layout and 3,474 s were
   sign-off's, and ``make views GRADE=1ghz`` took 3 min 10 s. Every view was
   read back, each timing report's group summaries equal their printed
   paths, and the models bound the routed block with a least margin of
   +0.85 ps (``SS_EOL``), +0.94 (``SS``), +1.20 (``TT``) and +1.15 ps
   (``FF``). Verdict lines and wall times are in
   runs/excerpts/release_1ghz_4090c79.txt, and the views in
   runs/excerpts/views_handoff_1ghz.txt and views_timing_1ghz.txt, generated
   from that checkout.

Release run of the 900 MHz grade (4090c79)
   ``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of 4090c79
   with an empty build/, after the 1 GHz grade's release run, followed by
   ``make views``. The layout came out the same as that of the ``--record``
   run on 764b032 (final DEF sha256 1bd79d09...):

   .. code-block:: text

      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS rxb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Every project check passed again. The whole ``make signoff`` took
   56 min 41 s, of which 6 min 34 s built the layout and 2,928 s were
   sign-off's, and ``make views`` took 3 min 59 s. Every view was read
   back, and the models bound the routed block with a least margin of
   +0.92 ps (``SS_EOL``), +0.94 (``SS``), +1.31 (``TT``) and +1.32 ps
   (``FF``). Verdict lines and wall times are in
   runs/excerpts/release_900mhz_4090c79.txt, and the views in
   runs/excerpts/views_handoff.txt and views_timing.txt, generated from that
   checkout.

Timing models of mode shift (b3f8d78 to da3c89e)
   ``make views`` now writes an early and a late model of ``shift`` at each
   corner, ``rxb_shift_CORNER_early.lib`` and ``rxb_shift_CORNER_late.lib``,
   and compares them with the routed block's shift reports. The first shift
   models looked up to 323 ps optimistic, because 21 outputs are reached
   from a reset port in ``shift`` and the comparison took those paths'
   arrival, which counts the input delay, as clock to output. Paths from
   registers and from inputs are now compared apart, and the models' 21
   input-to-output arcs carry the derates and the guard band. On the
   layouts 1bd79d09... and 0f321fc6... the shift models bound the routed
   block with the same least margins as the ``func`` models, +0.92, +0.94,
   +1.31 and +1.32 ps (``SS_EOL``, ``SS``, ``TT``, ``FF``) at 900 MHz and
   +0.85, +0.94, +1.20 and +1.15 ps at 1 GHz, and ``make views-bad`` sees the
   shift model as written fail. The cause, the fix and the figures are in
   the run record *Timing models of mode shift*, and the views in
   runs/excerpts/views_handoff.txt and views_handoff_1ghz.txt.

Ordering errors of two banks in one cycle (c1f46f7, afda935)
   Commit 8f26d16 gave the counters one ordering-error bit for each table
   bank, but no run made ordering errors in two banks in one cycle. From
   the ports such an error can only be a decrement of a count of 0 at
   egress, at most one for each egress port in four cycles, so two banks is
   the most that one cycle reaches. The errors run now adds two contexts
   whose processors change the flow hash into a bucket of count 0 in another
   bank, holds their returns and their last egress beats, and releases both
   last beats in one cycle, first into banks 0 and 1 and then into banks 2
   and 3. ORDER_ERRORS must rise by exactly 2 each time. On the RTL before
   8f26d16 (a scratch worktree of afc7e85 with the bench of c1f46f7) the run
   fails, and on the RTL of 8f26d16 it passes:

   .. code-block:: text

      BENCH ERROR cycle 11640: ORDER_ERRORS rose by 1, not 2, for ordering errors in table banks 0 and 1 in one cycle
      BENCH ERROR cycle 11946: ORDER_ERRORS rose by 1, not 2, for ordering errors in table banks 2 and 3 in one cycle
      BENCH FAIL errors: 5 errors

   .. list-table::
      :header-rows: 1

      * - errors run, seed 8
        - RTL of afc7e85
        - RTL of 8f26d16
      * - ORDER_ERRORS after banks 0 and 1
        - +1
        - +2
      * - ORDER_ERRORS after banks 2 and 3
        - +1
        - +2
      * - ORDER_ERRORS at the end (5 expected)
        - 3
        - 5
      * - verdict
        - BENCH FAIL, 5 errors (the credit case among them)
        - BENCH PASS

   The 1 GHz grade's sign-off ran the bench and the gate simulation at the
   900 MHz period, because the sign-off gives every run the period of the
   design description's first clock. It now reads ``design_1ghz.json``,
   which ``tests/grade_design.py`` writes from ``design.json`` with
   ``core_clk`` at 1.0 ns, and the power workload's own ``+period_ns=1.0``
   is gone. The script's ``--check``, now in ``make test-rtl``, was seen to
   fail on a copy with the period left at 1.111, on a missing file and on a
   description whose first clock is ``pclk``. On afda935, ``signoff run
   signoff/rxb_1ghz.toml -j 4 --only design,bench --out
   build/signoff/bench_1ghz`` passed all twelve runs at 1.0 ns. Then
   ``--only lock,design,bench,coverage,mutants`` ran on each grade
   (``rtl_900`` and ``rtl_1ghz``, about 7 min each at ``-j 4``):

   .. code-block:: text

      rtl_900   PASS bench 16 of 16; coverage 1142 of 1142 lines, 373 of 373 branches; mutants 27 of 30, control 20 of 20
      rtl_1ghz  PASS bench 16 of 16; coverage 1142 of 1142 lines, 373 of 373 branches; mutants 27 of 30, control 20 of 20

   Survivors 1, 17 and 29 are the same in both grades and keep their
   written reasons. At 1.0 ns the workload reads a dispatch rate of 0.9384
   against 0.9316 and a window of 2,283.5 to 7,282.5 ns against 2,424.7 to
   7,983.6 ns, so the ``rxb_1ghz`` bench rows of runs/signoff.csv, recorded
   at 1.112 ns, no longer hold for the window, and the record check of the
   next 1 GHz sign-off needs them renewed with ``--record``. The gate
   simulation and the power at 1.0 ns were not run, because this checkout
   has no netlist of the grade, and ``make test-rtl`` was not run at
   ``-j 7``. The lines of both runs of the errors case are in
   runs/excerpts/errors_banks_c1f46f7.txt.
