Timing models of mode shift
===========================

The hand-off views had timing models of the mode ``func`` only, so the chip
could not time its scan chains through the block from a model. ``make
views`` now writes an early and a late model of ``shift`` at each corner,
``rxb_shift_CORNER_early.lib`` and ``rxb_shift_CORNER_late.lib``, each in a
router session of its own with only its corner loaded, from ``shift.sdc``
without ``set_driving_cell``. Scripts/view_model.py draws them from the
written model with the block's derates and the 2 ps guard band, the
read-back times them under the generated top level with the shift
constraints, and the comparison takes every port against routed shift
reports at all four corners (``SS`` hold, ``TT`` setup and hold and ``FF``
setup also go to the work folder in ``shift``). This record covers ``make
views`` and ``make views-bad`` in both grades, on the layouts whose final
DEF has the sha256 ``1bd79d09...`` (900 MHz) and ``0f321fc6...`` (1 GHz).

Cause
-----

The first run of the shift models failed the comparison on 84 port figures,
all of them late clock to output, by 103 to 323 ps:

.. code-block:: text

   shift  SS_EOL       -323.06  ret_out ret_credit[2], clock to output, late
   shift  FF           -199.11  dsp_out dsp_valid[7], clock to output, late
   view_compare: rxb 900mhz shift SS_EOL ret_out ret_credit[2] clock to output,
     late: model 613.60 ps, routed 936.66 ps, optimistic by 323.06 ps

With ``scan_mode`` at 1 each reset bypasses its synchronizer, and
``core_rst_n`` reaches 20 outputs and ``presetn`` reaches ``apb_pready``
without passing a register. For these 21 outputs the worst path started at
the reset port. Its arrival at the output counted the input delay, which
the block's constraints set from the mean clock arrival (``-reference_pin``)
and the top level from the clock edge, so the shortfall was the clock
insertion delay, not the model. The routed figure of those outputs also
hid the clock-to-output paths behind the reset path.

The written model keeps the 21 input-to-output arcs as pairs of an early
and a late arc at the nominal delay, as it does with clock to output, and
scripts/view_model.py left them as written. The writing session measured
its clock-to-output ratios on the worst path to each output, which for the
21 outputs was the reset path.

Fix
---

The port figures of an output now come from two queries. Clock to output
takes the paths from the registers' clock pins, and input to output takes
the paths from the inputs, its figure being the delay from the input's pin
to the output's pin at the block. The comparison keeps the two apart. The
writing session measures clock to output from the registers only, and the
late ratio of each input and output that a path joins (1.05 at every pair
of both layouts). Scripts/view_model.py draws the combinational arcs like
the clock-to-output arcs. The early ones get 0.90, the smallest early
derate of the constraints, because the resets' hold paths are false paths
in ``shift.sdc`` and their early delay can't be measured. The ``func``
models came out the same as those of the release runs, apart from their
comment line.

.. list-table:: Least margin of the shift models over the routed block (ps)
   :header-rows: 1

   * - Grade
     - Corner
     - First shift models
     - Shift models
     - Input to output
   * - 900 MHz
     - SS_EOL
     - -323.06, ``ret_credit[2]`` late
     - +0.92, ``dsp_data[529]`` late
     - +1.94
   * - 900 MHz
     - SS
     - -312.22, ``ret_credit[2]`` late
     - +0.94, ``dsp_credit[3]`` hold
     - +1.76
   * - 900 MHz
     - TT
     - -237.58, ``dsp_valid[7]`` late
     - +1.31, ``dsp_credit[3]`` hold
     - +2.07
   * - 900 MHz
     - FF
     - -199.11, ``dsp_valid[7]`` late
     - +1.32, ``dsp_credit[3]`` hold
     - +1.93
   * - 1 GHz
     - SS_EOL
     - not run
     - +0.85, ``dsp_credit[4]`` setup
     - +2.19
   * - 1 GHz
     - SS
     - not run
     - +0.94, ``dsp_credit[4]`` setup
     - +2.27
   * - 1 GHz
     - TT
     - not run
     - +1.20, ``dsp_credit[4]`` setup
     - +2.19
   * - 1 GHz
     - FF
     - not run
     - +1.15, ``dsp_credit[4]`` setup
     - +2.19

The least margin of the shift models equals that of the ``func`` models on
the same port at every corner. ``make views`` took 7 min 15 s at 900 MHz
and 7 min 28 s at 1 GHz, against 3 min 59 s and 3 min 10 s in the
release runs without them.

Bad inputs
----------

``make views-bad`` passed in both grades. Its new case reads the shift model
at ``SS_EOL`` as the router wrote it as both models, which fails the shift
comparison, input-to-output figures included:

.. list-table::
   :header-rows: 1

   * - Grade
     - Message
   * - 900 MHz
     - ``view_compare: rxb 900mhz, model as written shift SS_EOL dsp_out
       dsp_data[491] clock to output, late: model 713.39 ps, routed 748.87
       ps, optimistic by 35.48 ps``, 2,764 port figures in all, among them
       ``dsp_valid[2]`` input to output by 29.40 ps
   * - 1 GHz
     - ``view_compare: rxb 1ghz, model as written shift SS_EOL dsp_out
       dsp_data[479] clock to output, late: model 697.22 ps, routed 730.65
       ps, optimistic by 33.43 ps``, 2,766 port figures in all

The other cases still fail as they should. The ``func`` model as written is
36.56 ps optimistic at 900 MHz (``ret_credit[2]``) and 34.73 ps at 1 GHz
(``dsp_valid[3]``), the late model cut short stops the read-back
(``STA-0164 ... syntax error``), and the moved ``scan_in`` WNS stops the
report read-back.

Open items
----------

The early input-to-output arcs are not compared, because the routed block
has no hold figure of the resets. The 0.90 factor bounds them whatever
cells the paths pass. The shift model cut short was not tried, since the
cut case reads the ``func`` model through the same read-back.
