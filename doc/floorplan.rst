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
   :width: 900

The picture shows the routed 1 GHz layout with its spare cells at the
440.64 um outline of RTL freeze, drawn by ``scripts/picture.py`` from the
final DEF (``make picture GRADE=1ghz``, on the layout of commit ff197c4).
The L is outlined, the 64x256 SRAMs are slate and the 128x64 register files
brown, the standard-cell density is shaded in 4 um tiles, each spare
cluster is marked by a green square larger than the cluster, and the clock
nets' M6 and M7 wires are drawn over it in orange and purple.

Outline
-------

The outline is set by one figure, the die width ``DIE_WIDTH`` in
``flow/config.mk``, and everything else follows from it. The height is half
the width, rounded to a multiple of 2.16 um, where the 0.27 um rows and the
48 nm M4 tracks meet, so that a macro flush with the top edge has its M4 pins
on track. The width is then twice the height. The notch's west edge is on the
site grid, and its floor lies 54 nm above a row edge. The grid drops a
follow-pin rail that comes nearer than that to the notch's obstructions,
which would cut off the cells of the last row under the notch.

The outline at RTL freeze is derived in *RXB fabric specification*, section
Main sizes, from the cell and macro area of the first routed layout.
``floorplan.py --area 36278`` solves 0.46 x 0.82 x W x W/2 = A for the
width, 438.6 um, and ``DIE_WIDTH`` = 438.6 gives the same die.

The first routed layout was made on the die of ``DIE_WIDTH`` = 400, which
``flow/config.mk`` still sets. Every measured layout figure in this
document comes from that die. No layout has yet been run at the outline of RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 400 um die, commit 36af7b9
     - outline at RTL freeze
   * - die
     - 401.76 x 200.88 um
     - 440.64 x 220.32 um
   * - notch
     - 160.704 x 90.396 um from (241.056, 110.484) um
     - 176.256 x 99.036 um from (264.384, 121.284) um
   * - L area
     - 66,179 um2
     - 79,626 um2
   * - return channels
     - 33.94 um
     - 43.66 um
   * - cells, taps and macros over the L at the floorplan
     - 45.9%
     - not measured
   * - standard cells and macros over the L after routing
     - 54.8%
     - not measured

The utilisation target of the floorplan counts the synthesized netlist, the
macros and the taps as they stand on the floorplan. Scan flip-flops and the
buffers of repair come on top, as the table shows for the 400 um die, so
the outline at RTL freeze puts the 46% on the routed area.

The notch is a hard placement blockage with routing obstructions on M1 to M9.
No row reaches into it, so it gets no cell and no tap, and the grid stops at
its edges. The abstract written for the hand-off must declare the L outline
instead of the box.

Macros
------

The places below are those that ``floorplan.py`` computes for the outline at
RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 20 14 24 42

   * - Group
     - Orientation
     - Place
     - Reason
   * - return buffers
     - MY, R0 in turn
     - bottom edge, y = 0, x = 0 to 440.64 um
     - in processor order, in mirrored pairs whose pins face the shared
       channel that holds the two lanes, backs of neighbouring pairs abutting
   * - arrival buffers
     - R0
     - top edge of the left arm, y = 173.52 um, x = 71.384 to 264.384 um
     - pins face west toward the arrival ports and lanes, 20 um apart, the
       eastern one flush with the notch
   * - flow-table banks
     - MY
     - under the arrival buffers, y = 139.92 um, x = 143.902 to 219.366 um
     - pins face east toward the allocator, flush with the bottom of the
       arrival buffers

Each return channel is 43.66 um wide and 46.8 um high and holds the logic of
two return lanes. The dispatch ports stand above the row, each over its
processor's buffer: each processor's dispatch data, last and valid registers
(130 flops) are fenced in an exclusive region of 12 rows, 3.24 um high,
from the first row over the buffer's halo (y = 48.06 um) and as wide as the
buffer. Their wires run straight up from the dispatch pins over the macro.
Left free, the placer drew these registers toward the crossbar, a median of
67 um and up to 302 um from their pins (layout of commit 91a8237), and
their port nets and slew buffers crowded M6 along the bottom edge, where
the macros leave only M5 to M7: the flow's own extraction then showed 50
pins over the slew limit, and the router's tightest spot (119% of what it
can fill) lay at a macro corner on the edge. The floorplan writes the
fences, and the scan swap keeps each flop's group.

The arrival buffers stand 20 um apart, so each macro's pins face a gap and
none faces the back of its neighbour. The 71.384 um strip between the first
buffer and the left edge holds the arrival ports' receive registers. The
banks hang from the bottom of the arrival buffers, so no thin row is left
between the two rows, and the eastern bank stops 45 um short of the inner
corner to leave the allocator its place in the band there. No macro stands
in the band under the notch, which carries the crossbar's source buses.

The banks' pins lie in a 48 nm strip at their east edge, between the ends of
their own M4 supply stripes, and the router takes them out on M5. Their
pitch is therefore a whole number of M5 tracks (0.048 um), 22.368 um or 466
tracks, which leaves 14.008 um between banks. The row is then moved west by
less than one track, so that every bank has an M5 track 6 nm inside its pin
strip. Routing runs on the 400 um die gave these spacing faults at the banks'
pins (the fix is in commit a503cf8):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Nearest M5 track
     - Router faults at the banks
   * - at the outer side of the strip
     - up to 785
   * - 30 nm inside the strip
     - 182
   * - 18 nm inside the strip
     - 66, at one bank
   * - 6 nm inside the strip
     - none

Macros are placed by ``place_macro`` and then fixed. Every macro's y origin
is a multiple of 48 nm, which puts its M4 pins on the M4 tracks. Macros
either abut or stand at least 14 um apart where they share rows, so that
every row piece between them gets a tap. Rows are cut 1 um around each macro.

Pins
----

Every port is placed by ``place_pin`` at a computed position on a track and
fixed. The bottom and left pins are moved onto the die edge. The egress pins
hang under the notch floor, inside the die box, and keep M5's wide-metal
spacing (72 nm) from the notch's obstruction. A netlist that flattens a
processor bundle into one bus is matched by its bit index. Spans are pin
centres at the outline of RTL freeze.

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
     - over p's own return buffer, beside its return pins; return pins keep
       1 um from the macro edge and from the channel's middle
   * - notch floor
     - ``egr0_*``, ``egr1_*``
     - M5
     - west and east halves of x = 264.384 to 440.64 um
   * - left
     - ``arr0_*``, ``arr1_*``
     - M4
     - y = 122.5 to 219.1 um, port 0 at the top
   * - left
     - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``
     - M6
     - y = 50.000, 51.024, 52.048 and 53.072 um
   * - left
     - ``apb_*``, ``scan_*``
     - M6
     - y = 1.2 to 47.8 um, over return buffer 0, which blocks only M1 to M4

Each processor's 262 pins therefore lie together and in processor order along
the bottom: dispatch, return, return, dispatch for each pair. The clock and
reset pins keep their place at every die width.

Power grid
----------

The grid is built by ``flow/pdn.tcl`` with pdngen and checked for supplies
cut off in the grid stage and again after placement.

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
     - macro grid on the M4 supply pins, 1 um halo
     - 0.12 um
     - a pair every 2.7 um

The rails reach M5 through stacked vias. The default via arrays from M5 up
break the cut spacing of V6 and V8, so M5 reaches M8 through stacks with a
78 nm cut pitch, and M8 and M9 are joined with a 114 nm cut pitch. Each
macro's M5 straps join its M4 supply pins and stack up to the M8 mesh. The
platform gives M8 and M9 no resistance, so ``pdn.tcl`` sets 8.4e-3 and
8.9e-3 for drop analysis. The notch's obstructions stop every strap at its
edges.

Taps and fill
-------------

``TAPCELL_ASAP7_75t_R`` is placed as a well tap every 50 um along each row,
offset by 25 um in every other row (``tapcell -distance 25``), and at both
ends of every row piece. A cell is then within 25 um of a tap in its own row
and within about 12.5 um of one in the row that shares each of its wells,
against the kit's 30 um. The last stage fills the rows with decap cells
(``DECAPx10`` down to ``DECAPx1``) and then ``FILLER`` and ``FILLERxp5``, each
in all three Vt flavours, since the filler placer fills beside each flavour
with its own. On the layout of commit 857f54c that is 217,798 fill cells;
fill of ``FILLER`` and ``FILLERxp5`` alone came to about 1.4 million, on
which sign-off's routing check took over two hours.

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

Clock tree
----------

``flow/cts.tcl`` builds the structure that *RXB fabric specification*,
section Clock tree, gives. The script places the root, centre and tap buffers
itself at the centroids of their sinks, copies and sizes the clock gates,
and then has the tree builder grow the leaf trees below the taps only. It
gives every clock net its layer range and the built trunk its width rule,
writes the tree as ``7_cts_tree.odb``, and reads the constraints again with
propagated clocks before repair. The macro clock gates keep the places that
the placement stage gave them, and their clock pins are sinks of the leaf
clusters like the registers' clock pins.

Macro clock gates
-----------------

Every macro clock pin is driven by a clock gate of its wrapper: the ``clk``
pin of each 64x256 buffer and the ``rclk`` and ``wclk`` pins of each table
bank. ``flow/place.tcl`` finds these gates by query, as the clock gates whose
output net reaches a macro's clock pin, right after the incremental global
placement. Each gate is fixed in the nearest free run of the rows beside its
pin (``flow/rows.tcl``), outside the rows' 1 um cut around the macro, before
the placement stage's repairs, so that its enable is timed from its real
place. Each gate takes the left end of a run twice its width, so that the
tree stage can size it up in place.

The tree builder is given the tap nets alone, so it never buffers a gate's
output, which stays a leaf net of a few microns on M2 to M5. Before this
placement the tree stage moved each macro gate onto its one sink, the pin on
the macro's edge, and legalization then left it wherever a row had room.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro clock gates
     - 900 MHz
     - 1 GHz
   * - gate to pin, centre to pin, after legalization by the tree stage
     - 2.5 to 3.4 um, not fixed
     - up to 4.0 um, not fixed
   * - gate to pin, fixed by the placement stage (layouts of release 2.1)
     - at most 2.6 um
     - at most 2.6 um

Spare cells
-----------

``flow/spares.tcl`` inserts the clusters of *RXB fabric specification*,
section Spare cells, at the end of the placement stage, once its repairs and
port buffers are in and the cells are legal. Each cluster takes the nearest
free run of a row to its site, so no placed cell moves, and the placement
stage's repairs are those of a layout without spares. The sites follow the
plan: the median of each tile's cells, a second cluster beside the first in
each tile where control registers are at least half of the flip-flops, and a
cluster for each free point of the rows that no placed cluster reaches within
28 um. The reach is measured from each cluster's centre as placed, the mean
of its cells' centres, and the last sample of each line of points lies on
the core's edge, so the top row and the row ends are sampled too.
``SPARES=0`` leaves the clusters out, for a layout to compare with.

Flow
----

The flow runs in eleven stages, each one session that reads the database of
the stage before it and writes its own database and DEF into ``build/flow``.
``make place``, ``make cts``, ``make route`` and ``make final`` run them up
to stages 6, 7, 9 and 11. Each stage has a stamp of its inputs' content, so a
stage is redone only when a script, setting or input it reads has changed,
and every later stage then follows. From the clock tree on, every stage
times the ``SS_EOL`` and ``FF`` views together, and repair fixes setup at the
first and hold at the second. The margins follow the grade: 145 ps of setup
and 12 ps of hold at 900 MHz, 60 ps and 5 ps at 1 GHz. At 900 MHz the ECO
stage's repair also takes the core clock's data inputs with a min input
delay 8 ps lower than the constraints give, because the flow reads hold on
those ports up to 9.4 ps better than sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Stage
     - Script
     - Work
   * - 1_floorplan
     - ``flow/init.tcl``
     - netlist, constraints, ``floorplan.tcl``
   * - 2_grid
     - ``flow/grid.tcl``
     - ``pdn.tcl``, supply check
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
     - incremental global placement, macro clock gates beside their pins,
       slew and load repair, setup repair with ``scan_en`` at 0, port
       buffers, legalisation, spare cells (``flow/spares.tcl``), checks,
       timing with ``scan_en`` free and at 0, routability estimate, placed
       netlist
   * - 7_cts
     - ``flow/cts.tcl``
     - clock tree, clock net layers, setup and hold repair, legalisation
   * - 8_global_route
     - ``flow/global_route.tcl``
     - global routing on M2 to M7 with clock nets on their own layers,
       repair on the global routes, global routing again, route guides
   * - 9_route
     - ``flow/detail_route.tcl``
     - detailed routing on M2 to M7
   * - 10_eco
     - ``flow/eco.tcl``
     - extraction, repair on the extracted parasitics, routing of the nets
       whose pins changed, routing again of any trunk net detoured below
       M6 with its neighbours, extraction again
   * - 11_final
     - ``flow/finish.tcl``
     - fill, database, DEF and netlist, then extraction read back for both
       corners, timing reports and SPEF

``make gds`` then streams the final DEF to ``build/flow/rxb.gds`` with
KLayout (``scripts/stream_gds.py``), taking every standard cell's layout from
the kit's GDS files. The ``fakeram7_64x256`` and ``fakeregfile_128x64`` cells
stay empty, because the kit has no layout for them.

The ECO stage locks every cell that stands before the repair, so only new and
resized cells move, and routes again only the nets whose pins or cells
changed. Global routing leaves 30% of every layer's capacity free
(``ROUTING_LAYER_ADJUSTMENT``). The target density of 0.55 was chosen from
five placement trials at the first outline (commit dfbafd3).

The flow stops on a constraint query that matches nothing, on a gap that
``check_setup`` reports (unconstrained endpoints, missing port delays,
unclocked registers), on an illegal cell or macro (``check_placement``) and
on a supply that ``check_power_grid`` finds cut off.

Routed layout
-------------

These are the figures of the routed layout on the 400 um die at commit
36af7b9 (``make final``). Timing rests on the macros' typical-only views, so
every slack is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Value
   * - standard cells after routing
     - 108,852, without 7,410 taps and the fillers
   * - standard-cell area
     - 16,481 um2
   * - macro area
     - 19,797 um2
   * - buffers from repair in timing-driven global placement
     - about 25,000, for the slew, load and fanout limits
   * - hold buffers after the clock tree
     - about 12,200
   * - router violations
     - none
   * - fast-corner hold slack in the ECO stage, by its own extraction
     - -15.3 ps before, +5.5 ps after, with no router faults

The ECO stage's figures on this die came from an extraction that annotated
only one of its two corners, so they overstate the slack.

At the outline of RTL freeze the routed layout of commit 857f54c holds
110,197 standard cells (without taps and fill; 7.31% SLVT) and the 16
macros on 45.5% of the L, routes with no router violation, and reads setup
+54.7 ps and hold +8.2 ps by the ECO stage's extraction, read once a corner.
Hold repair added 10,746 buffers after the tree, 2,447 on the global routes
and 2,152 in the ECO stage. Its full sign-off is recorded in the runs.

The clock tree's insertion and skew at every corner are given in *RXB fabric
specification*, section Clock tree.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed
DEF and ``flow/config.mk``, and ``make check-final`` on the final DEF. Each
fails on any of these:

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
     - cells and macros over the L at most 48% when placed, and at 46% +- 2
       points when routed (``--stage routed``)
   * - pins
     - each group on its edge, processor spans in order along the bottom,
       APB below the clocks below the arrival ports, ``core_clk`` on M6
       within 2 um of y = 50 um, every signal pin on M2 to M7
   * - macros
     - fixed, inside the die, M4 pins on track, no overlap, abutting or at
       least 14 um apart where they share rows; return row flush with the
       bottom, left and right edges in processor order, pins facing their
       channels of 28 to 48 um, pairs abutting; arrival buffers along the
       top of the left arm facing west; banks under them facing east
   * - dispatch registers
     - each processor's 130 dispatch data, last and valid registers within
       its return buffer's width and within 5 um above its top
   * - macro clock gates
     - each macro clock pin on a net with one clock gate's output alone,
       the gate fixed, and the gate's centre within 5 um (Manhattan) of the
       pin
   * - scan
     - 23 + 1 chains of at most 1,000 flops in the settings; each chain
       traced through buffers from ``scan_in`` to ``scan_out``, one clock
       per chain as above, no chain ending on a synchronizer's first stage,
       every scan flop on a chain and no flop without scan but the spares
   * - spare cells
     - 110 to 150 clusters, each of exactly the planned cells in order
       (``SPARE_TIE`` and ``SPARE_CLUSTER``), fixed, every input on its
       cluster's tie net and that net on nothing else, no output loaded, no
       spare on a scan chain or a clock net, and every standard cell within
       30 um (Manhattan) of a cluster's centre
   * - layers
     - signal layers M2 to M7 in the settings, no signal wire outside them,
       supply mesh on M8 and M9

It also reports how full each return channel is, the largest distance from
a macro clock gate to its pin, and the spares' count, cells, area and
largest distance. ``make check-floorplan-bad`` runs it on six copies of the
placed DEF that must fail: one cluster without its XOR gate, one spare input
taken off its tie net, only the first cluster left, a spare flop clocked by
``core_clk``, a spare flop whose data input hangs on the input of scan
chain 0, and the clock gate of return buffer 0 moved 10 um east.

The channel range and the utilisation rules follow the outline of RTL
freeze, whose channels are 43.66 um wide and whose 46% lies on the routed
area.

The check was seen to fail on a bad input, on the placed DEF of the first
outline (commit c2a169b). A copy with return buffer 3 moved 5 um to the east
and one scan flop moved into the notch
(``build/flow/bad/moved_macro_cell_in_notch.def``, made with ``sed`` from
``build/flow/6_place.def``) gives::

    FAIL 1 cells or macros in the notch, such as ['g_arr[0].u_arr_lane.arrived$_DFF_P_']
    FAIL macros g_proc[3].u_ret_lane.u_buffer.u_macro and g_proc[4].u_ret_lane.u_buffer.u_macro overlap
    FAIL macros g_proc[3].u_ret_lane.u_buffer.u_macro and g_proc[4].u_ret_lane.u_buffer.u_macro are -5.00 um apart
    FAIL channel 1 is 35.70 um wide, outside (28.0, 34.0)
    FAIL pairs 1 and 2 do not abut (-5.000 um)
    floorplan check: FAIL, 5 findings

and exits with 1. The unchanged DEF passes.

The dispatch rule was seen to fail on the placed DEF of commit 91a8237,
made before the fences, with one finding a processor::

    FAIL 130 dispatch registers of processor 0 are not within 5.0 um above its return buffer, such as ['g_proc[0].u_dsp_port.dsp_data[0]$_DFF_P_', 'g_proc[0].u_dsp_port.dsp_data[100]$_DFF_P_']
    ...
    floorplan check: FAIL, 8 findings

and passes on the placed DEF of the fenced floorplan.
