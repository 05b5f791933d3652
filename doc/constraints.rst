RXB fabric constraints
======================

The RXB fabric is timed in two modes, each with its own SDC file:
``constraints/func.sdc`` for functional operation and
``constraints/shift.sdc`` for scan shift at 100 MHz. The block comes in two
speed grades, 900 MHz and 1 GHz, which differ only in the core period and
the port budgets of ``func`` (see Speed grades). Times are in ps and
capacitances in fF, the units of the ASAP7 Liberty. Setup binds at the
``SS_EOL`` corner, whose Liberty is derived from the kit's SS files at build
time (see End-of-life Liberty). Both files are read again after the clock
tree is built, with ``clock_tree_built`` set to 1, so that the port budgets
count from the clock tree's mean arrival.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 1111 ps (900 MHz), 1000 ps (1 GHz)
     - 10000 ps
     - 33 ps
     - 10 ps
   * - ``pclk``
     - ``pclk``
     - 10000 ps
     - 10000 ps
     - 33 ps
     - 10 ps

The two clocks are asynchronous. Once the tree is built both are
propagated. Every input, clock ports included, is driven by
``BUFx4_ASAP7_75t_R``, and every output drives 5 fF. The maximum transition
is 120 ps on data paths and 70 ps on clock paths.

On-chip variation is a derate of 5% early and late on cell and net delays,
at every corner. The macros (``fakeram7_64x256`` and ``fakeregfile_128x64``)
have only a typical view, so their cell delays are derated by 10%.

Port budgets
------------

Each port delay counts from the mean clock arrival at the block's registers
(``at_mean_arrival``), so the time left inside the block does not depend on
the insertion delay of the tree. The minimum delay of every input and output
is 0, which keeps the hold check at each port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, 900 MHz
     - Inside, 900 MHz
     - Outside delay, 1 GHz
     - Inside, 1 GHz
   * - ``dsp_*``, ``ret_*`` (processor links)
     - ``core_clk``
     - 445 ps
     - 666 ps
     - 400 ps
     - 600 ps
   * - ``arr*`` (arrival ports)
     - ``core_clk``
     - 555 ps
     - 556 ps
     - 500 ps
     - 500 ps
   * - ``egr*`` (egress ports)
     - ``core_clk``
     - 500 ps
     - 611 ps
     - 450 ps
     - 550 ps
   * - ``apb_*``
     - ``pclk``
     - 5000 ps
     - 5000 ps
     - 5000 ps
     - 5000 ps
   * - ``scan_mode``, ``scan_en``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``core_clk``
     - 555 ps
     - 556 ps
     - 500 ps
     - 500 ps
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``pclk``
     - 555 ps
     - 9445 ps
     - 500 ps
     - 9500 ps

In functional mode the test ports are static or unused, and they are given
the arrival ports' budget. In ``shift`` the tester drives and samples every signal
port at half the 10 ns period, 5000 ps, on the clock of the port's domain.
Chains 0 to 22 shift on ``core_clk`` and chain 23 on ``pclk``. Before the
chains are stitched ``scan_in`` drives nothing and ``scan_out`` is tied low,
and the same constraints hold after stitching.

Speed grades
------------

``func.sdc`` takes the core period and the three core port budgets as
parameters, in ps, from the environment variables ``RXB_PERIOD_PS``,
``RXB_LINK_PS``, ``RXB_ARRIVAL_PS`` and ``RXB_EGRESS_PS``, and stops with an
error if one is missing. The make variable ``GRADE`` (``900mhz``, the
default, or ``1ghz``) sets them for the flow and for the project's checks,
and each grade's sign-off configuration gives them to the mode ``func`` as
its variables. Each budget keeps its share of the period in both grades:
40% for the processor links, 50% for the arrival ports and 45% for the
egress ports. The bounds of the resets and of the crossings follow the
period. ``shift.sdc`` is the same for both grades.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``GRADE``
     - ``RXB_PERIOD_PS``
     - ``RXB_LINK_PS``
     - ``RXB_ARRIVAL_PS``
     - ``RXB_EGRESS_PS``
     - Sign-off configuration
   * - 900 MHz
     - ``900mhz``
     - 1111
     - 445
     - 555
     - 500
     - ``signoff/rxb.toml``
   * - 1 GHz
     - ``1ghz``
     - 1000
     - 400
     - 500
     - 450
     - ``signoff/rxb_1ghz.toml``

Far paths
---------

The period is 1111 ps. After the setup uncertainty of 33 ps a path has
1078 ps at ``SS_EOL``. Taken back to fresh SS delay, with the 4% ageing and
the 5% late derate removed, that is 1078 / (1.04 x 1.05) = 987 ps, about
985 ps, for registers that share most of their clock path.

Registers far apart on the die share little of the tree. About 300 ps of
their clock latency is unshared, and the derates on it cost
300 x (1.05 - 0.95) x 1.04 = about 31 ps. Up to 80 ps of skew comes on top.
That leaves 1078 - 31 - 80 = 967 ps at ``SS_EOL``, or
967 / (1.04 x 1.05) = about 886 ps of fresh SS delay. The crossbar and
allocator paths are planned against 886 ps.

At 1 GHz the same steps give 1000 - 33 = 967 ps at ``SS_EOL``,
967 - 31 - 80 = 856 ps between far registers, and
856 / (1.04 x 1.05) = about 784 ps of fresh SS delay.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - ``scan_en`` is 0 in functional operation.
   * - ``set_case_analysis 1`` on ``scan_mode``
     - ``shift``
     - The tester holds ``scan_mode`` at 1 for the whole scan test.
       ``scan_en`` is left free, because it switches between shift and
       capture within the 10 ns period, so its paths to every scan enable and
       clock gate test enable are timed from the tester's input delay.
   * - ``set_max_delay -ignore_clock_latency`` from ``core_rst_n`` (one core
       period) and ``presetn`` (10000 ps), with ``set_false_path -hold``
     - ``func``
     - Each reset is asynchronous and enters a two-flop synchronizer in its
       own domain. One period of that clock bounds it, so that a release
       reaches the first stage within a cycle.
   * - ``set_max_delay -ignore_clock_latency`` of one core period between
       ``pclk`` and ``core_clk`` both ways, with ``set_false_path -hold``
     - ``func``
     - Every path between the clocks ends on a synchronizer or on a held bus
       that a synchronized bit qualifies. One core period bounds them, so that
       a bus has settled before its qualifier is seen.
   * - The bounds of both rows above at 10000 ps, from ``core_rst_n``,
       ``presetn`` and between the clocks, each with ``set_false_path
       -hold``
     - ``shift``
     - One core period of the shift mode. No chain mixes the clocks, so only
       functional paths cross. ``scan_mode`` at 1 takes both resets
       straight from their pins, so in ``shift`` they also reach outputs
       without a register, which the shift timing models carry as
       input-to-output arcs.

No path is cut without a bound and no clock group is declared. A layout flow
that sets the Tcl variable ``scan_free`` to 1 before it reads ``func.sdc``
leaves ``scan_en`` free, so that its hold repair also covers the shift
paths. Sign-off reads the file without it.

With ``scan_free`` set, the setup of paths from ``scan_en`` is not timed
(``set_false_path -setup -from scan_en``). The flow's view then holds no
path that operation can exercise: in ``func`` the port is 0, which sign-off
applies by case analysis, and in ``shift`` sign-off times it at the 10 ns
period from the tester's input delay of 5 ns. Without the exception these paths were timed from the
core clock's mean arrival plus the arrival budget, through the whole enable
tree to the ``pclk`` flops under the crossing bound and to the test enables
of clock gates near the root. At 1 GHz they stood at -42.6 ps in the flow's
final report while sign-off's worst setup was +15.3 ps, and the repair had
added about 5,600 cells and 6,000 SLVT cells to the enable tree (run record
Scan enable in the flow's view).

End-of-life Liberty
-------------------

``SS_EOL`` is SS (0.63 V, 100 C) at end of life, with every cell delay 4%
slower. ``scripts/derive_eol_lib.py`` reads the kit's SS NLDM files of the
AO, INVBUF, OA, SEQ and SIMPLE groups in the RVT, LVT and SLVT flavours from
``$FLOW_HOME/platforms/asap7/lib/NLDM``, multiplies every ``cell_rise`` and
``cell_fall`` table by 1.04, renames the library from ``_SS_`` to
``_SS_EOL_``, and writes the 15 files to ``build/lib/SS_EOL``.

Output transitions and the setup, hold, recovery, removal and pulse-width
tables are left as characterized. A slower output slew would feed the next
cell's delay table and compound to more than 4% a stage, and the checks are
not cell delays. The derate and clock uncertainty already cover the flops'
own margin.

The script stops with exit code 1 and a message on a missing folder or file,
a file that cannot be read or is cut short, a table that holds anything but
numbers, a delay group without its table, and a file in which no table was
scaled. Each of these was seen to fail:

.. code-block:: text

   $ python3 scripts/derive_eol_lib.py --out build/lib/eol_check tests/cases/eol_bad_table_SS_nldm.lib
   derive_eol_lib: error: tests/cases/eol_bad_table_SS_nldm.lib:11: 'fast' is not a number
   $ python3 scripts/derive_eol_lib.py --out build/lib/eol_check tests/cases/eol_no_delay_SS_nldm.lib
   derive_eol_lib: error: tests/cases/eol_no_delay_SS_nldm.lib: no cell_rise or cell_fall table was scaled
   $ python3 scripts/derive_eol_lib.py --out build/lib/eol_check tests/cases/missing_SS.lib
   derive_eol_lib: error: tests/cases/missing_SS.lib: no such file
   $ python3 scripts/derive_eol_lib.py --out build/lib/eol_check /tmp/cut_SS_nldm.lib.gz
   derive_eol_lib: error: /tmp/cut_SS_nldm.lib.gz: cannot read (Compressed file ended before the end-of-stream marker was reached)

On the kit it scales 30,873 tables in the 15 files.

Threshold flavours
------------------

Synthesis may use RVT, LVT and SLVT cells. Flip-flops are LVT, like the
clock tree. SLVT cells may be at most 25% of the cells.
``scripts/count_vt.py`` counts the share of each flavour in a gate netlist or
a DEF, leaves out tap, fill and decap cells and the macros, and exits 1 above
25% SLVT or on an input that it cannot read. It was seen to fail on
``tests/cases/vt_slvt_heavy.v`` (66.67% SLVT) and on
``tests/cases/vt_cut_components.def``, whose component count does not match
its list.

Synthesis is described in ``tools/README.rst``.
