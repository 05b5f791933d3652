Integration notes
=================

The RXB fabric is delivered as one hard block, ``rxb``, with an L-shaped
outline. It sits between the parser, the eight match-action processors and
the traffic manager of one pipeline, and there is one instance in each of the
eight pipelines. Its function, ports and registers are specified in *RXB
fabric interface*, and its design in *RXB fabric specification*.

The block comes in two speed grades on the same outline, the outline of RTL
freeze: ``core_clk`` at 900 MHz (since release 1.0) and at 1 GHz (since
release 1.1).
The grades share the RTL, the floorplan and the flow, and differ in the core
period and the port budgets, which the make variable ``GRADE`` selects
(``900mhz``, the default, or ``1ghz``). Each grade has a layout and views of
its own, in ``build/flow`` and ``build/flow_1ghz``. Release 1.3 keeps the base
layers of release 1.2 in both grades and changes one register behaviour in
metal (section Changes in release 1.3).

The figures below come from the release runs of release 1.2 (commit
daf59ef), whose base layout carries the spare cells (*Runs*, sections Clean
record runs of release 1.2, Record of the timing audit and Release runs of
1.2), and from ``make views`` on the same layouts. Release 1.1's layouts (commit
``4090c79``) and release 1.0's (commit ``cb2f36f``) are not those of 1.2.

Hand-off views
--------------

``make views`` builds every view from the final database into
``build/flow/views``, and ``make views GRADE=1ghz`` into
``build/flow_1ghz/views``, with one session for each pair of timing models
and one for each mode and corner of the timing reports. It then reads every
view back in a session of its own. The target fails when a view can't be read or a model does not
bound the routed block. ``make views-bad`` shows the read-back failing on a
timing model cut short, on the model of each mode as the router writes it,
and on a timing report whose summary disagrees with its path.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents, and how it is read back
   * - ``rxb.gds``
     - routed layout with the standard cells' layouts merged, about 155 MB
       in each grade. The ``fakeram7_64x256`` and ``fakeregfile_128x64``
       cells are empty,
       because the kit has no layout for them. KLayout reads it and finds
       the top cell, the die and the two empty macro cells.
   * - ``rxb.v``
     - routed netlist with the 24 scan chains, linked against the kit's
       Liberty on read-back
   * - ``rxb_scan_chains.txt``
     - chain order: clock, length, first and last flip-flop of each chain
   * - ``rxb_spares.txt``
     - every spare cell with its cell, place, orientation and the net on
       each pin (see Spare cells)
   * - ``rxb.lef``
     - abstract with the pins and the obstructions of the L. Its size is the
       440.64 x 220.32 um bounding box, and no obstruction enters the notch.
   * - ``rxb_CORNER_early.lib``, ``rxb_CORNER_late.lib`` for ``SS_EOL``,
       ``SS``, ``TT`` and ``FF``
     - timing models for min and max timing (see Timing models), each pair
       written in a session with only its own corner loaded, from the
       functional constraints without a driving cell. Each pair is read back
       with the LEF under a generated top level that instantiates ``rxb``
       and times it with the grade's port budgets.
   * - ``rxb_shift_CORNER_early.lib``, ``rxb_shift_CORNER_late.lib`` for the
       same corners
     - timing models of the mode ``shift``, written and read back in the
       same way from the shift constraints without a driving cell
   * - ``rxb.spef``
     - extracted parasitics. The kit has one set of extraction rules, so
       the same SPEF serves all four corners. Read back on the routed
       netlist, every driver with a load is annotated.
   * - ``rxb_func.sdc``, ``rxb_shift.sdc``
     - constraints of the modes ``func`` and ``shift``, each read back on
       the routed netlist
   * - ``clock_layers.txt``
     - routed length of every clock net by layer. No trunk wire lies below
       M6.
   * - ``timing_*.rpt``
     - aged and fresh timing reports (below)
   * - ``files.txt``
     - every file with its size and the commit of its layout

The timing reports cover setup at ``SS_EOL`` (aged) and ``SS`` (fresh) and
hold at ``SS_EOL`` (aged) and ``FF`` (fresh), in both modes, from the final
database with its parasitics and the constraints' 5% derate. Each has a
summary by path group and the worst paths of each group. The groups are each
port interface, inputs and outputs apart, register to register, the macros,
and the bounded paths of the clock-domain crossings. No group fails.

Timing models
~~~~~~~~~~~~~

Each corner has two timing models of ``rxb`` in the mode ``func``.
``rxb_CORNER_early.lib`` is for min timing and ``rxb_CORNER_late.lib`` for
max timing. They are read as a pair, for example ``read_liberty -min
rxb_SS_EOL_early.lib`` and ``read_liberty -max rxb_SS_EOL_late.lib`` in
OpenSTA, or as the early and late library of the corner in another timer.
Reading only one of them is wrong for the other kind of analysis. Both
models already carry the block's on-chip variation, 0.95 early and 1.05 late
on cells and wires and 0.90 and 1.10 on the macros, and a guard band of 2 ps
on every check and clock-to-output arc. The top level must therefore set the
derate of the ``rxb`` instance to 1 (``set_timing_derate -cell_delay -early
1.0`` and ``-late 1.0`` on the instance, and the same with ``-cell_check``
if the top derates timing checks), or the variation is applied twice. The
clock tree arcs give the nominal insertion delay and take no part in path
timing.

The chip times its scan chains through the block with the models of the
mode ``shift``, ``rxb_shift_CORNER_early.lib`` and
``rxb_shift_CORNER_late.lib``. They are written from ``shift.sdc`` (scan
shift at 100 MHz, ``scan_mode`` and ``scan_en`` at 1) and are read as a
pair in the same way, with the top level's shift constraints, which must
hold ``scan_mode`` and ``scan_en`` at 1 by case analysis. The models of
both modes name their cell ``rxb``, so a top level loads one mode's pair at
a time. In
``shift`` the resets bypass their synchronizers, and 21 outputs have an
input-to-output arc: ``core_rst_n`` to ``arr*_tready``, ``dsp_valid*``,
``ret_credit*`` and ``egr*_tvalid``, and ``presetn`` to ``apb_pready``. The
late arcs carry the 1.05 derate and the guard band. The early arcs carry
0.90, the smallest early derate of the constraints, because the hold paths
of the resets are false paths and their early delay is not measured.

``make views`` compares every port's setup and hold requirement, early and
late clock to output and late input to output in the models of each mode
with the routed block's, taken at the block's pin, at every corner. It
fails on a model that is optimistic by more than 0.5 ps. Every figure lies
on the safe side. The least margin of each mode, grade and corner, from
``make views`` on the layouts of release 1.2 (final DEF sha256
``497614b8...`` at 900 MHz and ``b71d32e2...`` at 1 GHz):

.. list-table::
   :header-rows: 1

   * - Corner
     - 900 MHz ``func``
     - 900 MHz ``shift``
     - 1 GHz ``func``
     - 1 GHz ``shift``
   * - ``SS_EOL``
     - +0.97 ps
     - +0.97 ps
     - +1.36 ps
     - +1.36 ps
   * - ``SS``
     - +1.04 ps
     - +1.04 ps
     - +1.34 ps
     - +1.34 ps
   * - ``TT``
     - +1.32 ps
     - +1.32 ps
     - +1.40 ps
     - +1.40 ps
   * - ``FF``
     - +1.39 ps
     - +1.39 ps
     - +1.26 ps
     - +1.26 ps

The least margin of the shift models lies on the same port as that of the
``func`` models at every corner (``scan_in[9]``, ``scan_in[2]`` and
``arr1_tvalid`` at 900 MHz, ``dsp_credit[7]``, ``dsp_credit[2]`` and
``scan_in[15]`` at 1 GHz). Their input-to-output arcs have a margin of
+1.94 ps or more at 900 MHz and +1.97 ps or more at 1 GHz.

The timing reports are the router's, on the flow's own extraction. Their
register-to-register slack differs from sign-off's (for example +20.0 ps
against +22.6 ps at ``SS_EOL`` in the 1 GHz grade), and sign-off's figures
are the ones signed off.

Neighbours
----------

The block relies on these rules, which the chip must keep:

* Every context of one flow arrives on the same arrival port.
* Processors return the flow hash unchanged.
* Dispatch and return links carry the four beats of a context on consecutive
  cycles.
* A processor starts a return only with a return credit, received as a
  ``ret_credit`` pulse with each dispatch.
* The processors and the egress side of the traffic manager are reset by
  ``core_rst_n`` with the block.

Pins
----

Every pin is on a track at a computed place and fixed. The bottom and left
pins lie on the die edge, and the egress pins under the notch's floor.

.. list-table::
   :header-rows: 1
   :widths: 18 36 10 36

   * - Edge
     - Ports
     - Layer
     - Order
   * - bottom
     - ``dsp_*`` and ``ret_*`` of the eight processors
     - M5
     - processor 0 at the left, each pair as dispatch, return, return,
       dispatch, each processor's dispatch pins over its own return buffer
   * - notch floor
     - ``egr0_*``, ``egr1_*``
     - M5
     - port 0 in the west half of x = 264.384 to 440.64 um, port 1 in the
       east half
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
     - y = 1.2 to 47.8 um

*RXB fabric floorplan*, section Pins, gives every span.

Outline and notch
-----------------

The die is 440.64 x 220.32 um (``die_area_um2`` 97,081.8). The notch is the
top right 176.256 x 99.036 um, from x = 264.384 um and y = 121.284 um, which
leaves an L of 79,626 um2. The notch holds nothing of the block on any layer
and is left for the traffic manager's input stage. Because the LEF's size is
the bounding box, the chip's placer must be allowed into the notch, for
example by a region or by placing that stage by hand.

Signals use M1 to M7 inside the L. M8 and M9 carry the block's power mesh
over the L, so the chip routes no signal over the L on any layer. The chip
may route over the notch on every layer.

Clocks
------

``core_clk`` runs at 900 MHz or 1 GHz, after the grade, and ``pclk`` at
100 MHz, asynchronous to each other. In scan shift both run at 100 MHz. Each
clock pin drives one root buffer. The pin capacitance in the ``SS_EOL``
model is 2.84 fF on ``core_clk`` and 2.40 fF on ``pclk``. The block's
insertion delay from its clock pin is at most 350 ps, with a skew of at
most 80 ps, in both grades. The chip's clock tree must reach the pin early
by the insertion delay, so that the block's registers are balanced with the
neighbours' registers.

Insertion and skew of ``core_clk`` over its registers, from ``make
clock-tree`` on the final DEF with the flow's SPEF and the 5% late derate,
in each grade's sign-off run:

.. list-table::
   :header-rows: 1

   * - Corner
     - 900 MHz earliest
     - 900 MHz latest
     - 900 MHz skew
     - 1 GHz earliest
     - 1 GHz latest
     - 1 GHz skew
   * - ``SS_EOL``
     - 264.7 ps
     - 321.1 ps
     - 56.3 ps
     - 274.4 ps
     - 319.9 ps
     - 45.5 ps
   * - ``SS``
     - 256.0 ps
     - 310.3 ps
     - 54.3 ps
     - 265.3 ps
     - 309.5 ps
     - 44.2 ps
   * - ``TT``
     - 196.1 ps
     - 236.2 ps
     - 40.2 ps
     - 203.4 ps
     - 236.7 ps
     - 33.3 ps
   * - ``FF``
     - 164.3 ps
     - 198.5 ps
     - 34.2 ps
     - 170.5 ps
     - 198.6 ps
     - 28.1 ps

``pclk`` is below 139 ps at every corner in both grades. In the sign-off
runs the port registers of ``core_clk`` lie within 17.1 ps (900 MHz) and
15.2 ps (1 GHz) of their mean arrival at ``SS_EOL``. The latest registers,
a source register of return lane 3 (``g_proc[3].u_ret_lane.src_data[22]``)
at 900 MHz and ``u_xbar.dst_data[1240]`` at 1 GHz, are 28.9 ps and 30.1 ps
under the insertion limit.

Port timing
-----------

Every signal port is registered next to its pin. The chip's side of each
path must fit in the budget below, counted from the mean clock arrival at
the block's registers. The minimum delay of every input is 0. The slack is
the worst of the interface in mode ``func``, from the views' timing reports:
setup at ``SS_EOL`` and hold at ``FF``.

.. list-table:: 900 MHz grade
   :header-rows: 1

   * - Interface
     - Budget outside
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``arr*`` (arrival ports)
     - 555 ps
     - 147.8 ps
     - 20.9 ps
     - 175.7 ps
     - 46.4 ps
   * - ``dsp_*`` (dispatch links)
     - 445 ps
     - 205.6 ps
     - 24.9 ps
     - 162.9 ps
     - 23.1 ps
   * - ``ret_*`` (return links)
     - 445 ps
     - 304.1 ps
     - 20.1 ps
     - 190.7 ps
     - 42.9 ps
   * - ``egr*`` (egress ports)
     - 500 ps
     - 156.5 ps
     - 23.6 ps
     - 184.5 ps
     - 14.8 ps
   * - ``apb_*``
     - 5 ns
     - 3,943.0 ps
     - 41.7 ps
     - 4,268.5 ps
     - 76.6 ps

.. list-table:: 1 GHz grade
   :header-rows: 1

   * - Interface
     - Budget outside
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``arr*`` (arrival ports)
     - 500 ps
     - 52.9 ps
     - 21.8 ps
     - 116.4 ps
     - 46.7 ps
   * - ``dsp_*`` (dispatch links)
     - 400 ps
     - 114.7 ps
     - 32.1 ps
     - 102.7 ps
     - 25.6 ps
   * - ``ret_*`` (return links)
     - 400 ps
     - 216.2 ps
     - 15.2 ps
     - 89.2 ps
     - 42.5 ps
   * - ``egr*`` (egress ports)
     - 450 ps
     - 24.1 ps
     - 24.5 ps
     - 83.5 ps
     - 15.8 ps
   * - ``apb_*``
     - 5 ns
     - 3,608.9 ps
     - 39.2 ps
     - 4,414.6 ps
     - 73.5 ps

The scan ports in ``func`` take the arrival budget of the grade. The reset
inputs are timed to their synchronizers' first stage with 729.9 ps (900 MHz)
and 581.3 ps (1 GHz) of setup slack. In mode ``shift`` every port has a
budget of half the 10 ns period in both grades.

Resets
------

``core_rst_n`` and ``presetn`` are asynchronous, active low, and each is
synchronized by two flip-flops in its own domain. Either may be asserted
alone at any time, in mid-traffic or in the middle of an APB access. The
ready and valid outputs of a domain are forced to 0 from the first cycle in
which its synchronized reset is asserted, so no port accepts or offers a
transfer while the logic behind it is in reset. After a core reset they stay
0 until the table sweep ends, 128 cycles after the reset, and the core then
runs again on its own if ENABLE is still 1. An APB reset clears ENABLE, so
the core drains and stops, and the counters survive it. *RXB fabric
interface*, section Resets, gives what each reset does at every port and
register.

Power
-----

The block is fed at its M9 power pins, which lie over the L only. In the
sign-off runs the workload run of the testbench, at the grade's period, draws
the power below at ``TT`` in mode ``func``. The macros' share rests on their
typical-only views and on the full-load figures given to sign-off, so it is
an estimate. The static drop is measured from those pins.

.. list-table::
   :header-rows: 1

   * - Grade
     - Power
     - Macros
     - Macro power at full load
     - Drop on VDD
     - Drop on VSS
   * - 900 MHz
     - 145.3 mW
     - 106.7 mW
     - 4 mW a 64x256, 2 mW a 128x64
     - 1.31% (9.2 mV)
     - 1.58% (11.1 mV)
   * - 1 GHz
     - 162.4 mW
     - 118.5 mW
     - 4.45 mW a 64x256, 2.23 mW a 128x64
     - 1.29% (9.0 mV)
     - 1.37% (9.6 mV)

The drops of the levels add, so the chip's grid must deliver the supply to
the block's M9 pins within its own share of the 2% budget, and the sum must
stay within the chip's limit.

Scan
----

The block has full scan with 24 chains, ``scan_in[23:0]`` to
``scan_out[23:0]``. Chains 0 to 22 are on ``core_clk`` with 840 to 844
flip-flops each, and chain 23 is on ``pclk`` with 167. Every scan flip-flop
has only an inverted output, so each chain inverts at every stage. In scan
shift ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz.
``scan_mode`` also takes both resets straight from their pins, so the tester
controls them. In functional mode both are 0. ``make scan-shift`` shifts a
pattern through every chain of the routed netlist. The chain order is in
``rxb_scan_chains.txt``.

Macros
------

The chip's stream must supply the layouts of the two macro cells, which are
empty in the block's GDS:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``fakeram7_64x256``
     - 12
     - arrival buffers (four) and return buffers (eight)
   * - ``fakeregfile_128x64``
     - 4
     - flow-order table banks

Every path into and out of the macros rests on their typical-only timing
views, so those slacks are estimates.

Spare cells
-----------

The base layout of both grades carries 129 clusters of spare cells, so that
a functional fix after the base layers are fixed can be made in metal and
vias alone. Each cluster is one run of eleven LVT cells in a row: a tie-low
cell, NAND2, NOR2, two inverters, a buffer, AOI22, OAI22, XOR2, AO22 and a
flip-flop without scan or reset. The plan and its derivation are in *RXB
fabric specification*, section Spare cells. Every standard cell lies within
30 um (Manhattan) of a cluster's centre, and tiles dominated by control
registers (allocator, flow-order table, registers and counters, the ports'
state) have two clusters.

``make views`` writes ``rxb_spares.txt``, which lists every spare cell with
its cell, its lower left corner in um, its orientation and the net on each
pin. The names are ``spare_N_tie`` and ``spare_N_I_KIND``, and the inputs of
cluster ``N`` are all on its tie-low net ``spare_N_tie_lo``. Outputs are
left open.

A fix is made as follows:

1. The fix is made in the RTL, synthesized, and its changed cones are mapped
   onto the nearest clusters' cells. One cluster serves a fix of up to nine
   gates and one flip-flop, such as a changed enable, a corrected select or
   one added state bit. A larger fix draws on the neighbouring clusters,
   which stand about 30 um apart.
2. Each used input is taken off its tie net and joined to its new net. An
   input that the fix leaves unused stays tied. A 2:1 multiplexer is built
   from AO22 and one inverter on the select, because the library has no
   multiplexer cell.
3. A spare flip-flop's clock input is joined to the nearest leaf net of the
   ``core_clk`` tree. Its clock then arrives within the skew of that leaf's
   own registers. Its D input takes its reset through a gate, and the new
   state bit is outside the scan chains, so scan does not test it.
4. Only the changed nets are routed again, in metal and vias. The cells stay
   where they are, and the ECO's sign-off configuration names the used
   spares in its frozen layout's exceptions.

The spares are ``dont_touch`` and their tie nets too, so no repair or
timing optimization in the flow changes them. They add 167.4 um2 to the
cell area (0.21% of the L) and a small leakage, which the power figures
include.

Changes in release 1.3
----------------------

Release 1.3 changes one register behaviour and keeps the ports, pins,
outline, clocks, resets, port budgets and neighbour rules of release 1.2.
ERROR_CLEAR (CMD bit 1) now also clears the counters PROTOCOL_ERRORS and
ORDER_ERRORS, in the core cycle in which it clears PROTOCOL_ERROR and
ORDER_ERROR in STATUS. ARRIVED, DISPATCHED, RECIRCULATED and EGRESSED are
still cleared only by a core reset. *RXB fabric interface*, section
Registers, gives the outcome for an error in the clear's own cycle and for a
counter read that meets the clear. Software that keeps error totals across a
clear must read both counters before it writes ERROR_CLEAR, and errors that
fall between that read and the clear are lost to the totals.

The change is made in metal on the base layers of release 1.2, in both
grades, with spare cells beside the counters (*RXB fabric specification*,
section Registers and counters). No cell is added, removed, moved or
resized, and the ports, pins, pin order, outline and clock tree are those
of release 1.2. The new and changed wires reach from M1 (the enclosures of
new V1 vias at the spare cells' pins) to M7, so these masks change in both
grades:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - Release 1.3 against release 1.2
   * - M1 to M7, V1 to V6
     - changed (new and rerouted wires and vias)
   * - V7, M8, V8, M9
     - unchanged (supply grid only)
   * - every base layer (wells, fins, gates, active, LIG, LISD, V0, implants
       and threshold layers)
     - unchanged, the same cells in the same places

The comparison is that of ``make signoff``, layer by layer between the
base's GDS and the ECO's (``build/eco1/reports/masks.txt``, and
``build/eco1_1ghz`` for the 1 GHz grade). Unless a figure names release
1.3, the timing, power, clock and view figures in these notes are those of
the release 1.2 layouts; the section Release 1.3 figures gives those that
the change moved.

Release 1.3 figures
-------------------

These are the figures that the change of release 1.3 moved, from the
release runs of 1.3 on 31fb4a9 and, for release 1.2, from sign-off's slack
check alone on the 1.2 layout that the same checkout rebuilt byte for byte.
WNS is the worse of the register and output checks of mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 900 MHz, 1.2
     - 900 MHz, 1.3
     - 1 GHz, 1.2
     - 1 GHz, 1.3
   * - setup WNS at ``SS_EOL``
     - +130.8 ps
     - +129.9 ps
     - +22.6 ps
     - +22.7 ps
   * - hold WNS at ``SS_EOL``
     - +31.3 ps
     - +31.3 ps
     - +23.4 ps
     - +24.1 ps
   * - setup WNS at ``FF``
     - +311.5 ps
     - +312.6 ps
     - +249.1 ps
     - +248.7 ps
   * - hold WNS at ``FF``
     - +8.2 ps
     - +8.2 ps
     - +2.7 ps
     - +2.3 ps
   * - least margin of the timing models over the routed block
     - +0.97 ps
     - +0.97 ps
     - +1.26 ps
     - +1.26 ps

The worst setup path at ``SS_EOL`` runs from ``u_counters.order_err_reg``
to a bit of ORDER_ERRORS in both grades, before and after. The new paths
of the clear, by the ECO stage's own timer, have at least +318.7 ps of
setup and +48.6 ps of hold at 900 MHz, and +352.0 ps and +62.6 ps at
1 GHz. The 1 GHz grade's hold at ``FF`` lost 0.4 ps on the input path from
``ret_valid[6]`` to a clock gate of return lane 6, which the ECO does not
touch: the port budgets follow the earliest port register, whose clock
moved 0.3 ps with the load that an ECO wire added beside the clock root.
A top level that reads hold at the return ports from the 1.2 models should
read it again from those of 1.3.

Power (145.3 mW and 162.4 mW), the static drop, the clock tree's insertion
and skew, the port registers' skew, the clock slew and the utilization are
those of release 1.2 to the digits given in these notes. The spare list of
each view set marks the spares that the ECO used: 9 at 900 MHz (clusters
44, 45, 53 and 54) and 11 at 1 GHz (clusters 43, 44, 52, 53 and 120); the
rest stay free for a later change.
