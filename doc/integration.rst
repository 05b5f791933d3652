Integration notes
=================

The RXB fabric is delivered as one hard block, ``rxb``, with an L-shaped
outline. It sits between the parser, the eight match-action processors and
the traffic manager of one pipeline, and there is one instance in each of the
eight pipelines. Its function, ports and registers are specified in *RXB
fabric interface*, and its design in *RXB fabric specification*.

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

Every signal port is registered next to its pin. The chip's side of each
path must fit in the delay below, counted from the mean clock arrival at the
block's registers. The minimum delay of every input is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
   * - ``dsp_*``, ``ret_*`` (processor links)
     - 445 ps
   * - ``arr*`` (arrival ports)
     - 555 ps
   * - ``egr*`` (egress ports)
     - 500 ps
   * - ``apb_*``
     - 5 ns

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz and ``pclk`` at 100 MHz, asynchronous to each
other. In scan shift both run at 100 MHz. Each clock pin drives one root
buffer, so the chip sees one ``BUFx16f`` input as the load of each clock. The
block's clock insertion delay from its clock pin is at most 350 ps, with a
skew of at most 80 ps. The chip's clock tree must reach the pin early by the
insertion delay, so that the block's registers are balanced with the
neighbours' registers. On the routed layout at the outline of RTL freeze
(commit 69ee35b, ``make clock-tree`` with the flow's SPEF, 5% late derate
included) the insertion delay of ``core_clk`` was:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register
     - Latest register
   * - ``SS_EOL``
     - 293.2 ps
     - 339.8 ps
   * - ``SS``
     - 283.6 ps
     - 328.2 ps
   * - ``TT``
     - 216.9 ps
     - 252.5 ps
   * - ``FF``
     - 181.6 ps
     - 212.8 ps

``pclk`` was below 114 ps at every corner.
``core_rst_n`` and ``presetn`` are asynchronous, active low, and synchronized
inside the block. A reset of either domain alone is allowed at any time, with
the effects given in *RXB fabric interface*, section Resets.

Outline and notch
-----------------

The outline at RTL freeze is 440.64 x 220.32 um, twice as wide as it is
high. The notch is the top right 40% of the width and 45% of the height,
176.256 x 99.036 um from x = 264.384 um and y = 121.284 um, which leaves an
L of 79,626 um2. The notch is not part of the block, holds nothing of it on
any layer, and is left for the traffic manager's input stage. The LEF
abstract declares the L outline, so the chip's placer sees the notch as
free. The egress pins lie along the notch's horizontal edge, next to that
stage. The only routed layout so far was made on a die of
401.76 x 200.88 um (commit 36af7b9), with the same shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - bottom
     - processor links, processor 0 at the left (M5)
   * - left
     - arrival ports beside the left arm, port 0 at the top (M4), clocks and
       resets from y = 50 um (``core_clk`` at 50.0 um), APB and scan ports
       below them (M6)
   * - notch, horizontal edge
     - egress ports, port 0 to the west (M5)

The clock and reset pins keep their place at every die width. *RXB fabric
floorplan*, section Pins, gives every span.

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power
mesh, so the chip routes no signal over the block.

Power
-----

The block is fed at its M9 power pins, which lie over the L only. Its static
drop is at most 2% on each rail, measured from those pins, with the macros at
full load (4 mW for each of twelve 64x256 macros, 2 mW for each of four
128x64 macros). The drops of the levels add, so the chip's grid must deliver
the supply to the block's M9 pins within the chip's own share of the budget,
and the sum must stay within the chip's limit.

Scan
----

The block has full scan with 24 chains of at most 1,000 flip-flops,
``scan_in[23:0]`` to ``scan_out[23:0]``. Chains 0 to 22 are on ``core_clk``
and chain 23 on ``pclk``. In scan shift, ``scan_mode`` and ``scan_en`` are 1
and both clocks run at 100 MHz. In functional mode both are 0. The chain
order is reported with the netlist.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - routed layout with the standard cells' layouts merged. The
       ``fakeram7_64x256`` and ``fakeregfile_128x64`` cells are empty,
       because the kit has no layout for them, and the chip's stream must
       supply them.
   * - LEF
     - abstract with the L outline, pins and blockages
   * - Liberty
     - timing abstract at ``SS_EOL``, ``SS``, ``TT`` and ``FF``
   * - netlist
     - routed netlist with the scan chains
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints of the modes ``func`` and ``shift``
   * - clock-layer report
     - routed clock length of every clock net by layer, with no trunk wire
       below M6
   * - timing reports
     - setup at ``SS_EOL`` (aged) and ``SS`` (fresh), hold at ``FF`` (fresh)
       and ``SS_EOL`` (aged)

Not yet delivered
-----------------

* the layout at the outline of RTL freeze (the clock tree, routing and
  figures so far come from the 400 um die)
* static IR drop and sign-off
* the LEF and Liberty abstracts, and every other hand-off view at the
  outline of RTL freeze
