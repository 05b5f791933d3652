Power of release 1.3 by group and by unit
=========================================

Sign-off's power check takes the activity of the testbench's workload run
(``test=workload,seed=1``), simulated on the RTL, and annotates it on the
routed ECO layout in mode ``func`` at ``TT`` with the extracted parasitics.
Release 1.3 sets no window in ``[power]``, and the activity covers the
whole run with its reset, 10,233.7 ns at 900 MHz and 9,213.7 ns at 1 GHz
(``workload_ns``). The figures below come from the release runs of 1.3 on
clean checkouts of 31fb4a9, ``make signoff SIGNOFF_ARGS=--release``
(``rxb_eco1``, 145.3 mW) and ``make signoff GRADE=1ghz
SIGNOFF_ARGS=--release`` (``rxb_1ghz_eco1``, 162.4 mW), both SIGNOFF PASS.

Accounting
----------

The power check adds a fixed full-load figure for each macro instance, from
``[power] macro_mw`` of the limits, on top of the Liberty power. The
per-instance table of the check (``power/instances.tsv``) holds the Liberty
power alone, and the report's ``macro_power_mw`` holds both parts.
``scripts/power_table.py`` therefore multiplies each macro kind's figure by
its instance count and shows the product in rows of its own:

.. list-table::
   :header-rows: 1

   * - Grade
     - 64x256 buffers
     - 128x64 banks
     - Full load
   * - 900 MHz
     - 12 x 4.00 mW
     - 4 x 2.00 mW
     - 56.00 mW
   * - 1 GHz
     - 12 x 4.45 mW
     - 4 x 2.23 mW
     - 62.32 mW

The full load does not depend on activity, so no change of the RTL can
reduce it. The script sums the instances by their hierarchical names, adds
the full load and stops unless the sum is within 0.5% of ``power_mw``. Both
grades add up to the report's total within 0.001 mW. The same holds for the
report's own groups: internal, switching and leakage with the full load, and
clock, sequential, combinational and macro, each add up to the total.

Synthesis flattens the combinational logic under names such as
``_041000_``, so a unit's row holds its flops and the few named cells next
to them (tie cells). The combinational logic and the buffers that the
placement and routing repairs insert are rows of their own. Every clock
gate (``ICG`` cells, including the copies that the clock tree stage makes)
is counted in the row of clock gates, wherever it sits, and the macros are
counted by kind rather than in their lanes. With the layout's netlist, the
script also splits each unit's flops into those clocked through a clock
gate and those clocked straight from the tree. The tables were written from
the files of each release run, named here by their paths in its checkout::

  python3 scripts/power_table.py build/signoff/rxb_eco1/report.json \
    --limits signoff/rxb_eco1.limits.toml --netlist build/eco1/flow/eco1.v
  python3 scripts/power_table.py build/signoff/rxb_1ghz_eco1/report.json \
    --limits signoff/rxb_1ghz_eco1.limits.toml --netlist build/eco1_1ghz/flow/eco1.v

In the group tables, the first four rows add up to the total, and so do
the four from clock to macro.

900 MHz
-------

.. list-table:: Power of rxb_eco1 by group (mW)
   :header-rows: 1

   * - Group
     - Power
     - Share (%)
   * - internal
     - 69.01
     - 47.5
   * - switching
     - 18.01
     - 12.4
   * - leakage
     - 2.30
     - 1.6
   * - macros' full load
     - 56.00
     - 38.5
   * - clock
     - 11.78
     - 8.1
   * - sequential
     - 11.96
     - 8.2
   * - combinational
     - 14.87
     - 10.2
   * - macro, with full load
     - 106.70
     - 73.4
   * - total
     - 145.31
     - 100.0

.. list-table:: Power of rxb_eco1 by unit (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - arrival lanes
     - 4326
     - 1.437
     - 0.159
     - 0.013
     - 1.608
     - 1.1
   * - return lanes
     - 7240
     - 2.828
     - 0.322
     - 0.021
     - 3.171
     - 2.2
   * - dispatch ports
     - 1056
     - 1.433
     - 0.111
     - 0.003
     - 1.546
     - 1.1
   * - egress ports
     - 2374
     - 0.807
     - 0.067
     - 0.007
     - 0.882
     - 0.6
   * - allocator
     - 1834
     - 1.673
     - 0.071
     - 0.005
     - 1.750
     - 1.2
   * - flow table
     - 912
     - 0.269
     - 0.016
     - 0.002
     - 0.287
     - 0.2
   * - crossbar
     - 1300
     - 1.832
     - 0.218
     - 0.004
     - 2.054
     - 1.4
   * - counters
     - 236
     - 0.270
     - 0.004
     - 0.001
     - 0.275
     - 0.2
   * - registers
     - 486
     - 0.381
     - 0.000
     - 0.001
     - 0.383
     - 0.3
   * - reset synchronizers
     - 4
     - 0.003
     - 0.000
     - 0.000
     - 0.003
     - 0.0
   * - clock buffers
     - 483
     - 2.555
     - 6.131
     - 0.016
     - 8.702
     - 6.0
   * - clock gates
     - 1220
     - 2.395
     - 0.578
     - 0.109
     - 3.082
     - 2.1
   * - fakeram7_64x256 macros, Liberty
     - 12
     - 29.138
     - 0.119
     - 1.547
     - 30.804
     - 21.2
   * - fakeregfile_128x64 macros, Liberty
     - 4
     - 19.380
     - 0.000
     - 0.516
     - 19.896
     - 13.7
   * - spares
     - 1419
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.0
   * - fillers and taps
     - 227239
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - logic without a unit name
     - 41638
     - 1.249
     - 1.970
     - 0.028
     - 3.247
     - 2.2
   * - repair buffers
     - 45135
     - 3.356
     - 8.240
     - 0.024
     - 11.620
     - 8.0
   * - other
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - fakeram7_64x256 full load, 12 x 4.00 mW
     -
     -
     -
     -
     - 48.000
     - 33.0
   * - fakeregfile_128x64 full load, 4 x 2.00 mW
     -
     -
     -
     -
     - 8.000
     - 5.5
   * - sum
     - 336918
     -
     -
     -
     - 145.310
     - 100.0

.. list-table:: Flops of rxb_eco1 by clock (mW)
   :header-rows: 1

   * - Unit
     - Gated flops
     - Power
     - Ungated flops
     - Power
   * - arrival lanes
     - 4114
     - 1.352
     - 212
     - 0.256
   * - return lanes
     - 6664
     - 2.463
     - 576
     - 0.708
   * - dispatch ports
     - 0
     - 0.000
     - 1056
     - 1.546
   * - egress ports
     - 2346
     - 0.844
     - 28
     - 0.038
   * - allocator
     - 518
     - 0.094
     - 1315
     - 1.656
   * - flow table
     - 564
     - 0.098
     - 156
     - 0.189
   * - crossbar
     - 0
     - 0.000
     - 1300
     - 2.054
   * - counters
     - 0
     - 0.000
     - 236
     - 0.275
   * - registers
     - 0
     - 0.000
     - 486
     - 0.383
   * - reset synchronizers
     - 0
     - 0.000
     - 4
     - 0.003
   * - sum
     - 14206
     - 4.850
     - 5369
     - 7.108

1 GHz
-----

.. list-table:: Power of rxb_1ghz_eco1 by group (mW)
   :header-rows: 1

   * - Group
     - Power
     - Share (%)
   * - internal
     - 77.50
     - 47.7
   * - switching
     - 20.32
     - 12.5
   * - leakage
     - 2.27
     - 1.4
   * - macros' full load
     - 62.32
     - 38.4
   * - clock
     - 13.78
     - 8.5
   * - sequential
     - 13.21
     - 8.1
   * - combinational
     - 16.94
     - 10.4
   * - macro, with full load
     - 118.47
     - 72.9
   * - total
     - 162.41
     - 100.0

.. list-table:: Power of rxb_1ghz_eco1 by unit (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - arrival lanes
     - 4326
     - 1.598
     - 0.181
     - 0.013
     - 1.791
     - 1.1
   * - return lanes
     - 7240
     - 3.134
     - 0.332
     - 0.021
     - 3.487
     - 2.1
   * - dispatch ports
     - 1056
     - 1.579
     - 0.121
     - 0.003
     - 1.703
     - 1.0
   * - egress ports
     - 2374
     - 0.894
     - 0.077
     - 0.007
     - 0.978
     - 0.6
   * - allocator
     - 1834
     - 1.830
     - 0.080
     - 0.005
     - 1.915
     - 1.2
   * - flow table
     - 912
     - 0.298
     - 0.018
     - 0.002
     - 0.318
     - 0.2
   * - crossbar
     - 1300
     - 2.031
     - 0.259
     - 0.004
     - 2.294
     - 1.4
   * - counters
     - 236
     - 0.299
     - 0.004
     - 0.001
     - 0.303
     - 0.2
   * - registers
     - 486
     - 0.419
     - 0.000
     - 0.001
     - 0.420
     - 0.3
   * - reset synchronizers
     - 4
     - 0.003
     - 0.000
     - 0.000
     - 0.003
     - 0.0
   * - clock buffers
     - 611
     - 3.349
     - 7.006
     - 0.020
     - 10.375
     - 6.4
   * - clock gates
     - 1223
     - 2.652
     - 0.648
     - 0.109
     - 3.409
     - 2.1
   * - fakeram7_64x256 macros, Liberty
     - 12
     - 32.403
     - 0.138
     - 1.547
     - 34.088
     - 21.0
   * - fakeregfile_128x64 macros, Liberty
     - 4
     - 21.551
     - 0.000
     - 0.516
     - 22.067
     - 13.6
   * - spares
     - 1419
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.0
   * - fillers and taps
     - 224692
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - logic without a unit name
     - 41613
     - 1.358
     - 2.134
     - 0.015
     - 3.507
     - 2.2
   * - repair buffers
     - 48419
     - 4.100
     - 9.319
     - 0.012
     - 13.430
     - 8.3
   * - other
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - fakeram7_64x256 full load, 12 x 4.45 mW
     -
     -
     -
     -
     - 53.400
     - 32.9
   * - fakeregfile_128x64 full load, 4 x 2.23 mW
     -
     -
     -
     -
     - 8.920
     - 5.5
   * - sum
     - 337761
     -
     -
     -
     - 162.411
     - 100.0

.. list-table:: Flops of rxb_1ghz_eco1 by clock (mW)
   :header-rows: 1

   * - Unit
     - Gated flops
     - Power
     - Ungated flops
     - Power
   * - arrival lanes
     - 4114
     - 1.512
     - 212
     - 0.279
   * - return lanes
     - 6664
     - 2.713
     - 576
     - 0.774
   * - dispatch ports
     - 0
     - 0.000
     - 1056
     - 1.703
   * - egress ports
     - 2346
     - 0.938
     - 28
     - 0.041
   * - allocator
     - 518
     - 0.104
     - 1315
     - 1.811
   * - flow table
     - 564
     - 0.108
     - 156
     - 0.210
   * - crossbar
     - 0
     - 0.000
     - 1300
     - 2.294
   * - counters
     - 0
     - 0.000
     - 236
     - 0.303
   * - registers
     - 0
     - 0.000
     - 486
     - 0.420
   * - reset synchronizers
     - 0
     - 0.000
     - 4
     - 0.003
   * - sum
     - 14206
     - 5.375
     - 5369
     - 7.839

Macro clock pin duty
--------------------

The duty of a macro clock pin is the number of core cycles in which its
port reads or writes, over the core cycles of the workload run. The port's
strobe marks an access: ``ce_in`` for ``clk`` of a 64x256 buffer, ``ren_in``
for ``rclk`` and ``wen_in`` for ``wclk`` of a 128x64 bank.
``scripts/macro_duty.py`` runs the workload run of the locked testbench on
the RTL with the project's simulator, with a monitor bound into the two
macro models, generated under ``build/``. The monitor counts each pin's
rising edges, those at which the strobe is 1, and the rising edges of
``core_clk``. The testbench is not changed. The counts cover the whole run,
as sign-off's activity does, 9,203 core cycles at 900 MHz and 9,214 at
1 GHz. Sign-off's activity log of the same runs lists 9,202 and 9,213
clock periods. The run printed the same figures as sign-off's workload run
in each grade (dispatch rate 0.9316 and 0.9384, window from 2424.7 and
2283.5 ns).

The RTL is that of release 1.3, taken from commit 5099933::

  make macro-duty DUTY_REVISION=5099933
  make macro-duty GRADE=1ghz DUTY_REVISION=5099933

In release 1.3 every macro clock pin takes ``core_clk`` in every cycle, so
each pin has 9,203 (9,214) edges against the access cycles below.

.. list-table:: Macro clock pins on the workload run, RTL of 5099933
   :header-rows: 1

   * - Instance
     - Pin
     - Access cycles, 900 MHz
     - Duty, 900 MHz
     - Access cycles, 1 GHz
     - Duty, 1 GHz
   * - ``g_arr[0].u_arr_lane.g_macro[0].u_buffer.u_macro``
     - ``clk``
     - 5256
     - 0.571
     - 5324
     - 0.578
   * - ``g_arr[0].u_arr_lane.g_macro[1].u_buffer.u_macro``
     - ``clk``
     - 1544
     - 0.168
     - 1476
     - 0.160
   * - ``g_arr[1].u_arr_lane.g_macro[0].u_buffer.u_macro``
     - ``clk``
     - 4676
     - 0.508
     - 4684
     - 0.508
   * - ``g_arr[1].u_arr_lane.g_macro[1].u_buffer.u_macro``
     - ``clk``
     - 2124
     - 0.231
     - 2116
     - 0.230
   * - ``g_proc[0].u_ret_lane.u_buffer.u_macro``
     - ``clk``
     - 3520
     - 0.382
     - 3344
     - 0.363
   * - ``g_proc[1].u_ret_lane.u_buffer.u_macro``
     - ``clk``
     - 3356
     - 0.365
     - 3332
     - 0.362
   * - ``g_proc[2].u_ret_lane.u_buffer.u_macro``
     - ``clk``
     - 3392
     - 0.369
     - 3448
     - 0.374
   * - ``g_proc[3].u_ret_lane.u_buffer.u_macro``
     - ``clk``
     - 3352
     - 0.364
     - 3440
     - 0.373
   * - ``g_proc[4].u_ret_lane.u_buffer.u_macro``
     - ``clk``
     - 3336
     - 0.362
     - 3404
     - 0.369
   * - ``g_proc[5].u_ret_lane.u_buffer.u_macro``
     - ``clk``
     - 3376
     - 0.367
     - 3416
     - 0.371
   * - ``g_proc[6].u_ret_lane.u_buffer.u_macro``
     - ``clk``
     - 3404
     - 0.370
     - 3432
     - 0.372
   * - ``g_proc[7].u_ret_lane.u_buffer.u_macro``
     - ``clk``
     - 3404
     - 0.370
     - 3324
     - 0.361
   * - ``u_flow_table.g_bank[0].u_bank.u_macro``
     - ``rclk``
     - 2469
     - 0.268
     - 2469
     - 0.268
   * - ``u_flow_table.g_bank[0].u_bank.u_macro``
     - ``wclk``
     - 1795
     - 0.195
     - 1797
     - 0.195
   * - ``u_flow_table.g_bank[1].u_bank.u_macro``
     - ``rclk``
     - 2649
     - 0.288
     - 2649
     - 0.287
   * - ``u_flow_table.g_bank[1].u_bank.u_macro``
     - ``wclk``
     - 1915
     - 0.208
     - 1917
     - 0.208
   * - ``u_flow_table.g_bank[2].u_bank.u_macro``
     - ``rclk``
     - 2487
     - 0.270
     - 2487
     - 0.270
   * - ``u_flow_table.g_bank[2].u_bank.u_macro``
     - ``wclk``
     - 1807
     - 0.196
     - 1809
     - 0.196
   * - ``u_flow_table.g_bank[3].u_bank.u_macro``
     - ``rclk``
     - 2595
     - 0.282
     - 2595
     - 0.282
   * - ``u_flow_table.g_bank[3].u_bank.u_macro``
     - ``wclk``
     - 1879
     - 0.204
     - 1881
     - 0.204

Where B0 can save
-----------------

The macros take 73% of the power, 106.7 mW at 900 MHz and 118.5 mW at
1 GHz. The full load, 56.0 and 62.3 mW, is fixed. Of the Liberty part,
almost all is the clock pins. The macros' Liberty charges 1.345 pJ on each
rise and each fall of ``clk``, ``rclk`` and ``wclk``, with no condition on
the strobes, so each of the 20 pins costs 2.42 mW at 900 MHz and 2.69 mW at
1 GHz whether or not its port is accessed. Together that is 48.4 mW at
900 MHz (54% of the Liberty power, 33% of the total) and 53.8 mW at 1 GHz.
The mean duty is 0.317 in both grades (0.369 for the buffers and 0.239 for
the banks). A pin clocked only in its access cycles would cost 15.3 mW in
all at 900 MHz and 17.0 mW at 1 GHz, a saving of about 33.1 mW (23% of the
total) and 36.8 mW, less the power of the 20 clock gates that it takes.
Commit 89f0be9 adds these gates. On its RTL, the same count gives each pin
three edges more than its access cycles, with the same access cycles as
5099933.

.. list-table::
   :header-rows: 1

   * - Item, 900 MHz
     - Now (mW)
     - Estimate (mW)
     - Basis
   * - macro clock pins
     - 48.4
     - 15.3
     - 2.42 mW a pin times its duty
   * - flops clocked straight from the tree
     - 7.11
     - 1.83
     - 5,369 flops at the gated flops' mean of 0.34 uW
   * - clock tree buffers and clock gates
     - 11.78
     - not estimated
     - runs in every cycle up to the gates

The clock tree takes 11.8 mW at 900 MHz and 13.8 mW at 1 GHz, the report's
``clock_power_mw``. Its buffers account for 8.7 mW (10.4 mW), mostly the
switching of the tree's own wires, and its 1,220 (1,223) clock gates for
3.1 mW (3.4 mW). Gating at the flops does not reduce this part, because the
tree runs in every cycle up to the gates. It would shrink only with less
load or fewer levels in the tree, which was not tried.

Of the 19,575 flops, 5,369 are clocked straight from the tree. They draw
7.11 mW at 900 MHz, 1.32 uW each, against 4.85 mW for the 14,206 gated
flops, 0.34 uW each. Most of them are in the crossbar (1,300 flops,
2.05 mW), the allocator (1,315, 1.66 mW), the dispatch ports (1,056,
1.55 mW), the return lanes (576, 0.71 mW) and the register block (486,
0.38 mW). If they fell to the gated flops' mean, about 5.3 mW would be
saved at 900 MHz and 5.8 mW at 1 GHz. This is an upper bound, because how
often each of these groups loads was not counted.

The buffers of the placement and routing repairs draw 11.6 mW at 900 MHz
and 13.4 mW at 1 GHz, more than the clock tree, mostly as switching. Hold
buffers alone take 1.68 mW at 900 MHz. They follow from the layout, not
from the RTL.

Unchecked
---------

The activity comes from a simulation without cell delays, so glitch power
is left out, and the macros' power rests on their Liberty and the full-load
figures, as the power check notes. The savings above are estimates from
the same Liberty and the measured duties. They do not include the power of
the new gates or any change of the clock tree, and no layout of B0 has been
measured. The split of flops by clock traces each flop's clock net back
through buffers and inverters to a clock gate or to a port of the netlist
of the ECO layout.

Bad input
---------

The power table was run on copies of the 900 MHz report with a broken
input, and each run exited 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - ``instances.tsv`` cut after 9,000,000 bytes, in the middle of a line
     - ``power_table: FAIL, build/power_bad/cut/power/instances.tsv line 171411: cannot parse 'FILLER_543_750\tDECAPx10_ASAP7'``
   * - ``instances.tsv`` cut after 300,000 lines
     - ``power_table: FAIL, units and full load give 102.481 mW against the report's total 145.310 mW (-29.47%, at most 0.5%)``
   * - ``report.json`` without ``clock_power_mw``
     - ``power_table: FAIL, build/power_bad/figure/report.json lacks the figures clock_power_mw``
   * - the 1 GHz limits with the 900 MHz report
     - ``power_table: FAIL, units and full load give 151.630 mW against the report's total 145.310 mW (+4.35%, at most 0.5%)``
