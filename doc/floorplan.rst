RXB fabric floorplan
====================

The fabric is placed on an L. Its die is the bounding box of the L, twice as
wide as it is high, and the top right notch is left to the traffic manager's
input stage. The return buffers stand in a row along the bottom edge, the
crossbar runs as a band above them, and the arrival buffers and the flow-order
table sit in the left arm. The floorplan is computed by ``flow/floorplan.py``
from the die width and the macro sizes in the kit's LEF files, and is written
as ``build/flow/floorplan.tcl``, which the first layout stage sources. Every
macro and port is found in the netlist by its master and name, never from a
list of instances.

.. image:: layout.png
   :width: 800

The picture shows the placed design (``make picture``, drawn by
``scripts/picture.py`` from the placed DEF): cell density in 4 um tiles from
dark blue (under 20%) through green to red (over 80%), macros in grey, the
notch hatched and the pins in magenta.

Outline
-------

The outline is set by one figure, the die width ``DIE_WIDTH`` in
``flow/config.mk``, and everything else follows from it. The height is half
the width, rounded to a multiple of 2.16 um, where the 0.27 um rows and the
48 nm M4 tracks meet, so that a macro flush with the top edge has its M4 pins
on track. The notch's west edge is on the site grid, and its floor lies 54 nm
above a row edge. The grid drops a follow-pin rail that comes nearer than
that to the notch's obstructions, which would cut off the cells of the last
row under the notch.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Derivation
   * - die
     - 388.80 x 194.40 um
     - nominal width 390 um, height rounded to 90 x 2.16 um
   * - notch
     - 155.52 x 87.43 um
     - from x = 233.28 um (60% of the width) and y = 106.974 um (55% of the
       height, plus 54 nm)
   * - L area
     - 61,986 um2
     - die less notch
   * - macro area
     - 19,797 um2
     - 12 x 33.25 x 46.8 um2 and 4 x 8.36 x 33.6 um2
   * - cell area at 46%
     - 8,717 um2
     - 0.46 x 61,986 um2 less the macros, taps included

The utilisation target counts the synthesized netlist, the macros and the
taps as they stand on the floorplan. Scan flip-flops and the buffers and
sizes of timing-driven placement come on top and are reported with the
placed design. The provisional width of 390 um comes from about 28,000 um2 of
cells and macros at 46% of the L. Once the area of the frozen netlist is measured, the
width follows from ``floorplan.py --area A``, which solves
0.46 x 0.82 x W x W/2 = A for W, and is entered as ``DIE_WIDTH``.

The notch is a hard placement blockage with routing obstructions on M1 to M9.
No row reaches into it, so it gets no cell and no tap, and the grid stops at
its edges. The abstract written for the hand-off must declare the L outline
instead of the box.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 44

   * - Group
     - Orientation
     - Place
     - Reason
   * - return buffers
     - MY, R0 in turn
     - bottom edge, y = 0, x = 0 to 388.8 um
     - in processor order, in mirrored pairs whose pins face the shared
       channel that holds the two lanes, backs of neighbouring pairs abutting
   * - arrival buffers
     - R0
     - top edge of the left arm, x = 40.28 to 233.28 um
     - pins face west toward the arrival ports and lanes, 20 um apart, the
       eastern one flush with the notch
   * - flow-table banks
     - MY
     - under the arrival buffers, x = 112.84 to 188.28 um, y = 114.0 um
     - pins face east toward the allocator, 14 um apart, flush with the
       bottom of the arrival buffers

The return row is 8 x 33.25 + 4 x 31 = 390 um at the nominal width. At the
snapped width of 388.8 um each channel is (388.8 - 266) / 4 = 30.70 um wide
and 46.8 um high, 1,437 um2 that holds the logic of two return lanes. With
the pairs 14 um apart instead of abutting, the channels would be about 20 um
wide. The dispatch ports are placed above the row, each over its
processor's buffer.

The arrival buffers stand 20 um apart, so each macro's pins face a gap and
none faces the back of its neighbour. The 40.28 um strip between the first
buffer and the left edge holds the arrival ports' receive registers. The
banks hang from the bottom of the arrival buffers, so no thin row is left
between the two rows, and the eastern bank stops 45 um short of the inner
corner to leave the allocator its place in the band there. No macro stands
in the band under the notch, which carries the crossbar's source buses.

Macros are placed by ``place_macro`` and then fixed. Every macro's y origin
is a multiple of 48 nm (0, 114.0 and 147.6 um), which puts its M4 pins on
the M4 tracks. Macros either abut or stand at least 14 um apart where they
share rows, so that every row piece between them gets a tap. Rows are cut
1 um around each macro.

Pins
----

Every port is placed by ``place_pin`` at a computed position on a track and
fixed. The bottom and left pins are moved onto the die edge; the egress pins
hang under the notch floor, inside the die box, and keep M5's wide-metal
spacing (72 nm) from the notch's obstruction. A netlist that flattens a
processor bundle into one bus is matched by its bit index.

.. list-table::
   :header-rows: 1
   :widths: 18 36 10 36

   * - Edge
     - Ports
     - Layer
     - Span
   * - bottom
     - ``ret_*`` of processor p
     - M5
     - p's half of its pair's channel, next to its lane
   * - bottom
     - ``dsp_*`` of processor p
     - M5
     - over p's own return buffer, beside its return pins
   * - notch floor
     - ``egr0_*``, ``egr1_*``
     - M5
     - west and east halves of x = 233.28 to 388.8 um
   * - left
     - ``arr0_*``, ``arr1_*``
     - M4
     - y = 108 to 193.4 um, port 0 at the top
   * - left
     - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``
     - M6
     - y = 50.0, 51.0, 52.0 and 53.1 um
   * - left
     - ``apb_*``, ``scan_*``
     - M6
     - y = 1 to 48 um, over return buffer 0, which blocks only M1 to M4

Each processor's 262 pins therefore lie together and in processor order along
the bottom: dispatch, return, return, dispatch for each pair.

Clock entry
-----------

``core_clk`` enters on M6 at the left edge at y = 50 um, low in the bottom
band and just above return buffer 0, so that the farthest register is about
425 um of trunk away.

Power grid
----------

The grid is built by ``flow/pdn.tcl`` with pdngen.

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 40

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - follow-pin rails
     - 0.018 um
     - every row
   * - M5
     - sparse vertical straps
     - 0.12 um
     - a pair every 10.8 um
   * - M8
     - horizontal mesh
     - 1.6 um
     - a pair every 21.6 um
   * - M9
     - vertical mesh, block supply pins
     - 1.6 um
     - a pair every 21.6 um
   * - M5 over macros
     - macro grid on the M4 supply pins
     - 0.12 um
     - a pair every 2.7 um

The rails reach M5 through stacked vias, and M5 reaches M8 through stacks
with a 78 nm cut pitch, since the default V6 arrays stand 34 nm apart where
45 nm are needed. M8 and M9 are joined with a 114 nm cut pitch. Each macro's
M5 straps join its M4 supply pins and stack up to the M8 mesh. The platform
gives M8 and M9 no resistance, so ``pdn.tcl`` sets 8.4e-3 and 8.9e-3 for
drop analysis. The notch's obstructions stop every strap at its edges.

Taps
----

``TAPCELL_ASAP7_75t_R`` is placed as a well tap every 50 um along each row,
offset by 25 um in every other row (``tapcell -distance 25``), and at both
ends of every row piece. A cell is then within 25 um of a tap in its own row
and within about 12.5 um of one in the row that shares each of its wells,
against the kit's 30 um.

Scan chains
-----------

The synthesized flip-flops (``DFFHQNx*``) are swapped for scan flip-flops
(``SDFHx*`` of the same drive and flavour) after the grid, by an odb script
(``flow/scan_swap.tcl``) that rebuilds each flop under its own name, because
``swapMaster`` needs equal pin lists. A flop without a scan twin stops the
flow. After the first global placement ``flow/scan_stitch.tcl`` stitches the
chains by location.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Ports
   * - 0 to 22
     - ``core_clk``
     - ``scan_in[0:22]`` to ``scan_out[0:22]``
   * - 23
     - ``pclk``
     - ``scan_in[23]`` to ``scan_out[23]``

Each flop's clock is traced back to its port through clock gates and buffers.
The flops of each clock are ordered along a serpentine over strips of 20 rows
and cut into chains of equal length. The stages of each synchronizer (an
instance whose name holds ``u_*sync*``) are kept together in the order of
their data path, so each stage still feeds only the next and no chain ends on
a first stage. ``SDFHx`` has only an inverted output, so each chain inverts
at every stage. Placement is then repeated incrementally for the new nets.

Flow
----

The flow runs in six stages, each one session that reads the database of the
stage before it and writes its own database and DEF into ``build/flow``.
``make place`` runs them. Each stage has a stamp of its inputs' content, so a
stage is redone only when a script, setting or input it reads has changed,
and every later stage then follows.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Stage
     - Script
     - Work
   * - 1_floorplan
     - ``flow/init.tcl``
     - netlist, constraints, ``floorplan.tcl``
   * - 2_grid
     - ``flow/grid.tcl``
     - ``pdn.tcl``, supply connectivity
   * - 3_scan_swap
     - ``flow/scan_swap.tcl``
     - scan flip-flops
   * - 4_global_place
     - ``flow/global_place.tcl``
     - timing-driven global placement at a target density of 0.55
   * - 5_scan_stitch
     - ``flow/scan_stitch.tcl``
     - 24 chains
   * - 6_place
     - ``flow/place.tcl``
     - incremental global placement, legalisation, checks, routability
       estimate, placed netlist

The flow stops on a constraint query that matches nothing, on a gap that
``check_setup`` reports (unconstrained endpoints, missing port delays,
unclocked registers), on an illegal cell or macro (``check_placement``) and
on a supply that ``check_power_grid`` finds cut off.

Placed design
-------------

The first placement of the synthesized netlist gave these figures. Timing is
at the ``SS_EOL`` views with ideal clocks and wires estimated from the
placement, and rests on the macros' typical-only views, so it is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Value
   * - netlist
     - 56,851 cells, 18,813 flip-flops, 16 macros, 28,662 um2
   * - placed cells
     - 62,977 and 18,813 scan flip-flops, 7,099 taps; 4.1% SLVT
   * - utilisation over the L
     - 47.4% on the floorplan, 52.9% placed
   * - placed area
     - 32,799 um2: 19,797 of macros, 6,864 of flip-flops, 5,931 of other
       cells and 207 of taps. Timing-driven placement added 2,086 um2 of
       buffers and sizes, mostly for the 120 ps slew limit.
   * - worst and total negative setup slack
     - +13.5 ps and 0 ps
   * - routing estimate
     - routable; 1% of the die asks for more than detailed routing fills
       with ease, at most 121% at (157.3, 145.9) um, in the gap under arrival
       buffer 2 that holds bank 1's logic
   * - return channels
     - 44%, 47%, 47% and 43% filled with cells
   * - scan chains
     - 22 of 811 flops and one of 804 on ``core_clk``, 167 on ``pclk``
   * - run time, four threads
     - about 45 s for the six stages, 19 s of it in the first global
       placement and 19 s in the last stage

Cells spread evenly over the band and the left arm at 40% to 60% in most
4 um tiles, and none is over 80%. The strip at the left edge beside the
arrival buffers and the band's east end under the notch are sparse, since
only the arrival receive registers and the egress ports live there. The
flip-flops are held to LVT, as synthesis gave them; left free, placement
moved nearly all of them to RVT.

The target density was chosen from five runs, which differ by more than the
setting explains, so the choice is within the noise of one draw except at
0.7:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Density
     - Worst slack
     - Total negative slack
     - Die over 100%
   * - 0.50
     - -42.6 ps
     - -148 ps
     - 1%
   * - 0.55
     - +13.5 ps
     - 0
     - 1%
   * - 0.60
     - -45.4 ps
     - -159 ps
     - 2%
   * - 0.65
     - +11.3 ps
     - 0
     - 2%
   * - 0.70
     - -177.4 ps
     - -375 ps
     - 2%

Runs repeat exactly: the same inputs give the same DEF.

The early sign-off run on the placed DEF (``make early``, 222 s) passes its
lock, placement (taps, all 81,790 cells on a row within reach of a tap),
constrained and exceptions checks. Its sdc check fails, because no port
budget in the specification's limits covers ``scan_in`` and ``scan_out`` in
mode ``func``, where the constraints give them 555 ps.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed
DEF and ``flow/config.mk``, and fails on any of these:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - outline
     - die 2:1, one hard placement blockage at the top right, 40% +- 1% of
       the width by 45% +- 1% of the height, with obstructions on M1 to M9
   * - notch
     - no cell, macro, row, pin or grid shape inside it
   * - utilisation
     - the synthesized cells, taps and macros on the floorplan
       (``1_floorplan.def``) over the L at 46% +- 2 points; the placed figure
       is reported
   * - pins
     - each group on its edge, processor spans in order along the bottom,
       APB below the clocks below the arrival ports, ``core_clk`` on M6
       within 2 um of y = 50 um, every signal pin on M2 to M7
   * - macros
     - fixed, inside the die, M4 pins on track, no overlap, abutting or at
       least 14 um apart where they share rows; return row flush with the
       bottom, left and right edges in processor order, pins facing their
       channels of 28 to 34 um, pairs abutting; arrival buffers along the
       top of the left arm facing west; banks under them facing east
   * - scan
     - 23 + 1 chains of at most 1,000 flops in the settings; each chain
       traced through buffers from ``scan_in`` to ``scan_out``, one clock
       per chain as above, no chain ending on a synchronizer's first stage,
       every scan flop on a chain and no flop without scan
   * - layers
     - signal layers M2 to M7 in the settings, no signal wire outside them,
       supply mesh on M8 and M9

It also reports how full each return channel is.

The check was seen to fail on a bad input. A copy of the placed DEF with
return buffer 3 moved 5 um to the east and one scan flop moved into the notch
(``build/flow/bad/moved_macro_cell_in_notch.def``, made with ``sed`` from
``build/flow/6_place.def``) gives::

    FAIL 1 cells or macros in the notch, such as ['g_arr[0].u_arr_lane.arrived$_DFF_P_']
    FAIL macros g_proc[3].u_ret_lane.u_buffer.u_macro and g_proc[4].u_ret_lane.u_buffer.u_macro overlap
    FAIL macros g_proc[3].u_ret_lane.u_buffer.u_macro and g_proc[4].u_ret_lane.u_buffer.u_macro are -5.00 um apart
    FAIL channel 1 is 35.70 um wide, outside (28.0, 34.0)
    FAIL pairs 1 and 2 do not abut (-5.000 um)
    floorplan check: FAIL, 5 findings

and exits with 1. The unchanged DEF passes.
