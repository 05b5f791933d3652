Integration notes
=================

The RXB fabric is delivered as one hard block, ``rxb``, with an L-shaped
outline. It sits between the parser, the eight match-action processors and
the traffic manager of one pipeline, and there is one instance in each of the
eight pipelines. Its function, ports and registers are specified in *RXB
fabric interface*, and its design in *RXB fabric specification*.

The block is signed off at the outline of RTL freeze. The figures below come
from two runs on the same layout, that of commit ``857f54c``:

* the sign-off run, ``make signoff`` from a clean checkout of ``181cefa``,
  whose layout is that of ``857f54c`` (SIGNOFF PASS, recorded in *Runs*,
  section Clean sign-off of 857f54c);
* the views run, ``make views`` on that layout, which wrote the hand-off
  views and their timing reports.

Release 1.0 (commit ``cb2f36f``, tag ``v1.0``) was built and signed off again
from a clean checkout with the release bars, and gave the same layout and
the same figures (*Runs*, section Release run of cb2f36f).

Hand-off views
--------------

``make views`` builds every view from the final database into
``build/flow/views``, one session for each timing model and one for each mode
and corner of the timing reports, and then reads every view back in a session
of its own. The target fails when a view can't be read. ``make views-bad``
shows the read-back failing on a timing model cut short.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents, and how it is read back
   * - ``rxb.gds``
     - routed layout with the standard cells' layouts merged, 156.1 MB. The
       ``fakeram7_64x256`` and ``fakeregfile_128x64`` cells are empty,
       because the kit has no layout for them. KLayout reads it and finds
       the top cell, the die and the two empty macro cells.
   * - ``rxb.v``
     - routed netlist with the 24 scan chains, linked against the kit's
       Liberty on read-back
   * - ``rxb_scan_chains.txt``
     - chain order: clock, length, first and last flip-flop of each chain
   * - ``rxb.lef``
     - abstract with the pins and the obstructions of the L. Its size is the
       440.64 x 220.32 um bounding box, and no obstruction enters the notch.
   * - ``rxb_SS_EOL.lib``, ``rxb_SS.lib``, ``rxb_TT.lib``, ``rxb_FF.lib``
     - timing models, each written in a session with only its own corner
       loaded, from the functional constraints without a driving cell. Each
       is read back with the LEF under a generated top level that
       instantiates ``rxb`` and times it with the block's port budgets.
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

The timing models agree with the routed block to within 1 ps in clock to
output, and are 1 to 18 ps pessimistic in setup. In hold they are up to
13.3 ps optimistic (``scan_in`` at ``SS_EOL``: 199.0 ps in the model,
212.3 ps in the block), so a top level should keep that margin on the
block's inputs.
The models carry no derate of their own, so the top level applies its own.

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

``core_clk`` runs at 900 MHz and ``pclk`` at 100 MHz, asynchronous to each
other. In scan shift both run at 100 MHz. Each clock pin drives one root
buffer. The pin capacitance in the ``SS_EOL`` model is 2.84 fF on
``core_clk`` and 2.40 fF on ``pclk``. The block's insertion delay from its
clock pin is at most 350 ps, with a skew of at most 80 ps. The chip's clock
tree must reach the pin early by the insertion delay, so that the block's
registers are balanced with the neighbours' registers.

Insertion and skew of ``core_clk`` over its registers, from ``make
clock-tree`` on the final DEF with the flow's SPEF and the 5% late derate,
in the sign-off run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register
     - Latest register
     - Skew
   * - ``SS_EOL``
     - 272.4 ps
     - 321.5 ps
     - 49.1 ps
   * - ``SS``
     - 263.5 ps
     - 311.0 ps
     - 47.5 ps
   * - ``TT``
     - 201.4 ps
     - 237.9 ps
     - 36.5 ps
   * - ``FF``
     - 168.3 ps
     - 199.6 ps
     - 31.3 ps

``pclk`` is below 129 ps at every corner. In the sign-off run the port
registers of ``core_clk`` lie within 13.5 ps of their mean arrival at
``SS_EOL``.

Port timing
-----------

Every signal port is registered next to its pin. The chip's side of each
path must fit in the budget below, counted from the mean clock arrival at
the block's registers. The minimum delay of every input is 0. The slack is
the worst of the interface in mode ``func``, from the views run's reports:
setup at ``SS_EOL`` and hold at ``FF``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``arr*`` (arrival ports)
     - 555 ps
     - 98.3 ps
     - 20.7 ps
     - 160.6 ps
     - 84.8 ps
   * - ``dsp_*`` (dispatch links)
     - 445 ps
     - 196.7 ps
     - 28.5 ps
     - 106.7 ps
     - 33.6 ps
   * - ``ret_*`` (return links)
     - 445 ps
     - 297.6 ps
     - 13.0 ps
     - 147.9 ps
     - 53.9 ps
   * - ``egr*`` (egress ports)
     - 500 ps
     - 87.7 ps
     - 26.2 ps
     - 138.9 ps
     - 15.5 ps
   * - ``apb_*``
     - 5 ns
     - 3,993.7 ps
     - 21.9 ps
     - 4,422.6 ps
     - 71.6 ps

The reset inputs are timed to their synchronizers' first stage with 747.1 ps
of setup slack. In mode ``shift`` every port has a budget of half the 10 ns
period, and the worst port slack is 3,993.7 ps.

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
sign-off run the workload run of the testbench draws 145.7 mW at ``TT`` in
mode ``func``, of which 106.7 mW is in the macros (their typical-only
views, so an estimate). The static drop is 1.26% (8.8 mV) on VDD and 1.38%
(9.6 mV) on VSS, measured from those pins with the macros at full load
(4 mW for each of the twelve 64x256 macros, 2 mW for each of the four 128x64
macros). The drops of the levels add, so the chip's grid must deliver the
supply to the block's M9 pins within its own share of the 2% budget, and
the sum must stay within the chip's limit.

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
