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
its own, in ``build/flow`` and ``build/flow_1ghz``. Stepping B0, release
2.0, is a new base layout of both grades with the function of release 1.3
and lower power (section Changes in stepping B0).

The figures below come from the sign-off runs of release 2.1 named in each
section, and from ``make views`` on the same layouts. The layouts of
releases 1.0 to 2.0 are not those of 2.1; each rebuilds from its own commit.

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
     - routed layout with the standard cells' layouts merged, about 159 MB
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
test at 100 MHz, ``scan_mode`` at 1, ``scan_en`` free) and are read as a
pair in the same way, with the top level's shift constraints, which must
hold ``scan_mode`` at 1 by case analysis and leave ``scan_en`` free. The
models carry its setup and hold to ``core_clk`` and ``pclk``, so the top
level times the change of ``scan_en`` between shift and capture at the shift
period. The models of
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
``make views`` on the layouts of release 2.1 at ec8955d (final DEF sha256
``d193d430...`` at 900 MHz and ``519294ce...`` at 1 GHz):

.. list-table::
   :header-rows: 1

   * - Corner
     - 900 MHz ``func``
     - 900 MHz ``shift``
     - 1 GHz ``func``
     - 1 GHz ``shift``
   * - ``SS_EOL``
     - +1.02 ps
     - +1.02 ps
     - +1.24 ps
     - +1.24 ps
   * - ``SS``
     - +1.07 ps
     - +1.07 ps
     - +1.27 ps
     - +1.27 ps
   * - ``TT``
     - +1.35 ps
     - +1.35 ps
     - +1.54 ps
     - +1.54 ps
   * - ``FF``
     - +1.49 ps
     - +1.49 ps
     - +1.55 ps
     - +1.55 ps

At 900 MHz the least margin lies on ``scan_in[9]`` (setup) at ``SS_EOL``,
``SS`` and ``TT``, and on ``apb_pwdata[20]`` (setup) at ``FF``. The macro
clock gates add no arc, pin or clock to the models: the gated clocks end at
the macros inside the block.

The timing reports are the router's, on the flow's own extraction. Their
slack differs from sign-off's (for example the worst setup of the egress
inputs at ``SS_EOL`` at 900 MHz, +190.5 ps here against +195.9 ps in
sign-off), and sign-off's figures are the ones signed off.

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
model is 2.73 fF on ``core_clk`` and 2.54 fF on ``pclk`` at 900 MHz, and
2.63 fF and 2.40 fF at 1 GHz. The block's insertion delay from its clock
pin is at most 350 ps, with a skew of at most 80 ps, in both grades. The
chip's clock tree must reach the pin early by the insertion delay, so that
the block's registers are balanced with the neighbours' registers.

Insertion and skew of ``core_clk`` over its registers and macro clock pins,
from ``make clock-tree`` on the final DEF with the flow's SPEF and the 5%
late derate, in the release runs of 2.1 (ec8955d at 900 MHz, 686aade at
1 GHz):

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
     - 277.7 ps
     - 327.8 ps
     - 50.2 ps
     - 283.7 ps
     - 324.5 ps
     - 40.9 ps
   * - ``SS``
     - 268.4 ps
     - 316.9 ps
     - 48.5 ps
     - 274.3 ps
     - 313.8 ps
     - 39.6 ps
   * - ``TT``
     - 203.2 ps
     - 241.8 ps
     - 38.5 ps
     - 207.9 ps
     - 239.4 ps
     - 31.5 ps
   * - ``FF``
     - 168.2 ps
     - 201.9 ps
     - 33.7 ps
     - 172.6 ps
     - 201.1 ps
     - 28.5 ps

In the record runs of c7c65b1 the port registers of ``core_clk`` lie within
22.2 ps (900 MHz) and 13.9 ps (1 GHz) of their mean arrival. A macro clock
pin arrives one gate delay after its gate's clock pin, which the leaf tree
balances with the registers, so the macros are among the sinks of these
figures.

Port timing
-----------

Every signal port is registered next to its pin. The chip's side of each
path must fit in the budget below, counted from the mean clock arrival at
the block's registers. The minimum delay of every input is 0. The slack is
the worst of the interface in mode ``func``, from the timing reports of the
views of release 2.1 (``timing_func_setup_SS_EOL.rpt`` and
``timing_func_hold_FF.rpt``), which time the block on the router's own
extraction. Sign-off's extraction reads hold on the input ports lower: in
the record runs of c7c65b1 its worst hold of the return links at ``FF`` was
+19.7 ps at 900 MHz and +11.8 ps at 1 GHz, against 21.8 ps and 13.4 ps
below.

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
     - 201.4 ps
     - 24.3 ps
     - 236.2 ps
     - 62.9 ps
   * - ``dsp_*`` (dispatch links)
     - 445 ps
     - 268.9 ps
     - 34.5 ps
     - 240.7 ps
     - 33.8 ps
   * - ``ret_*`` (return links)
     - 445 ps
     - 234.3 ps
     - 21.8 ps
     - 237.5 ps
     - 31.9 ps
   * - ``egr*`` (egress ports)
     - 500 ps
     - 190.5 ps
     - 32.9 ps
     - 250.1 ps
     - 19.8 ps
   * - ``apb_*``
     - 5 ns
     - 3,781.2 ps
     - 39.5 ps
     - 4,308.0 ps
     - 77.2 ps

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
     - 95.9 ps
     - 20.1 ps
     - 142.6 ps
     - 86.1 ps
   * - ``dsp_*`` (dispatch links)
     - 400 ps
     - 188.1 ps
     - 30.8 ps
     - 117.3 ps
     - 33.2 ps
   * - ``ret_*`` (return links)
     - 400 ps
     - 195.1 ps
     - 13.4 ps
     - 125.8 ps
     - 51.4 ps
   * - ``egr*`` (egress ports)
     - 450 ps
     - 96.3 ps
     - 24.3 ps
     - 140.3 ps
     - 19.3 ps
   * - ``apb_*``
     - 5 ns
     - 3,738.8 ps
     - 35.1 ps
     - 4,485.3 ps
     - 79.0 ps

The scan ports in ``func`` take the arrival budget of the grade. The reset
inputs are timed to their synchronizers' first stage with 729.4 ps (900 MHz)
and 474.6 ps (1 GHz) of setup slack. In mode ``shift`` every port has a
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
     - 112.6 mW
     - 73.8 mW
     - 4 mW a 64x256, 2 mW a 128x64
     - 1.45% (10.1 mV)
     - 1.54% (10.8 mV)
   * - 1 GHz
     - 123.6 mW
     - 81.7 mW
     - 4.45 mW a 64x256, 2.23 mW a 128x64
     - 1.22% (8.56 mV)
     - 1.42% (9.95 mV)

The power comes from the record runs of c7c65b1 on the same layouts, and
the drop from the release runs of ec8955d (900 MHz) and 686aade (1 GHz).
Release 2.0 drew 112.0 mW and 123.7 mW on the same workload. At
900 MHz the clock buffers now draw 0.6 mW more and the repair buffers
0.4 mW less, and the rest moved by less than 0.3 mW each way. At 1 GHz no
unit moved by more than 0.2 mW.

The drops of the levels add, so the chip's grid must deliver the supply to
the block's M9 pins within its own share of the 2% budget, and the sum must
stay within the chip's limit.

Scan
----

The block has full scan with 24 chains, ``scan_in[23:0]`` to
``scan_out[23:0]``. Chains 0 to 22 are on ``core_clk`` with 832 to 835
flip-flops each, and chain 23 is on ``pclk`` with 273. Every scan flip-flop
has only an inverted output, so each chain inverts at every stage. In scan
shift ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz.
``scan_en`` falls for capture and rises again within that period, and mode
``shift`` times it.
``scan_mode`` also takes both resets straight from their pins, so the tester
controls them. The tester must change ``core_rst_n`` and ``presetn`` only
while both clocks are stopped, because mode ``shift`` bounds their paths at
the 10 ns period without a hold check and no synchronizer stands in them. In functional mode both are 0. ``make scan-shift`` shifts a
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

The layout of release 2.1 carries 125 clusters of spare cells at
900 MHz and 126 at 1 GHz, so that a functional fix after the base layers
are fixed can be made in metal and vias alone. Each cluster is one run of eleven LVT cells in a row: a tie-low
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
timing optimization in the flow changes them. They add 162.2 um2 (900 MHz)
and 163.5 um2 (1 GHz) to the cell area (about 0.2% of the L) and a small
leakage, which the power figures include.

Changes in stepping B0
----------------------

Stepping B0 (release 2.0) is a new base layout of both grades. Its ports,
pins, pin order, outline, clocks, resets, port budgets, registers and
neighbour rules are those of release 1.3, and so is its function, in which
ERROR_CLEAR (CMD bit 1) also clears PROTOCOL_ERRORS and ORDER_ERRORS in the
core cycle in which it clears PROTOCOL_ERROR and ORDER_ERROR in STATUS
(*RXB fabric interface*, section Registers). Software that keeps error
totals across a clear must read both counters before it writes
ERROR_CLEAR. Every mask differs from release 1.3's, since cells moved and
the clock tree was built again.

What B0 changes is inside the block and lowers its power:

- Each macro clock pin (``clk`` of the twelve 64x256 buffers, ``rclk`` and
  ``wclk`` of the four 128x64 banks) is driven through a clock gate of its
  own, enabled only in the cycles in which that port reads or writes. The
  gate is an ``ICGx8DC`` fixed beside the pin. In scan shift the gates are
  open and no macro is written (*RXB fabric specification*, section Scan
  and clock gating).
- Some register groups that were clocked in every cycle got clock gates:
  the allocator's grant and request registers, each dispatch port's data
  register, each return lane's free mask and the counter snapshot.
- Each arrival lane's head queue ring holds 58 entries instead of 63, the
  most that an input can fill.
- The clock tree's two taps serve regions of their nearest sinks, and the
  spare clusters are placed after the placement repairs.

The block's clock pins, their capacitance and the way the chip's tree meets
them are unchanged. Inside the block a macro's clock now arrives one gate
delay after the clock pin of its gate, and the gate's clock pin is a sink
of the leaf tree like a register's, so the block's insertion delay and skew
(section Clocks) include the macro pins behind their gates. The timing
models carry the gates as part of the block: the macros' paths are timed
inside the block, and no gated clock reaches a port, so a top level sees no
new clock, arc or pin, and reads the models as before (section Timing
models). The macros' paths rest on their typical-only views, as before.

Changes in release 2.1
----------------------

Release 2.1 is a new layout of both grades with three mends of release 2.0.
Its ports, pins, pin order, outline, clocks, port budgets, registers and
neighbour rules are those of release 2.0, and every mask differs from
release 2.0's.

- A context of arrival port 1 takes a turn in its bucket after a grant of
  the bucket to port 0, on the terms of the flow-order table (*RXB fabric
  interface*, section Flow order). In release 2.0 a flow on port 0 could
  keep such a context waiting without bound and stop port 1. Only the order between flows changes, which
  the interface leaves free.
- A start of the core that is due when an APB reset acts (a drain or the
  table sweep after a core reset ending with ENABLE at 1) uses the
  configuration as it stood when ENABLE was set, and ``arr*_tready`` is 0
  from the fifth core cycle after the reset (section Resets). In release 2.0
  such a start could copy the registers' reset values, or a mix of old and
  new bits. The configuration crosses as a held copy on the APB side, so
  chain 23 on ``pclk`` has 273 flip-flops instead of 167.
- Mode ``shift`` leaves ``scan_en`` free and times it at the 10 ns period
  from the tester's input delay, so the shift models carry its arcs to
  ``core_clk`` and ``pclk``. The top level's shift constraints hold
  ``scan_mode`` at 1 and leave ``scan_en`` free (section Timing models).

