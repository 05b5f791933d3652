Timing models that bound the routed block
=========================================

The hand-off comparison showed the timing models short of the routed block
in hold by up to 13.3 ps at ``SS_EOL``, on ``scan_in[5]``, ``apb_pwdata[24]``
and ``dsp_credit[0]``. The supposed cause was that the models carry no
derate while the block's figures carry the 5% on-chip variation of the
constraints. This record covers ``make views`` and ``make views-bad`` on the
release layout of the 900 MHz grade and on the first 1 GHz layout.

Cause
-----

The models did carry the derates in their checks. The router's
``write_timing_model`` scales setup and hold checks by the session's
derates. At the smallest slews the hold check of ``scan_in[5]`` at
``SS_EOL`` is 182.0 ps rising and 201.5 ps falling with the constraints'
derates, and 162.7 and 182.2 ps with every derate at 1. Its two
clock-to-output arcs of each output, one from the earliest path and one from
the latest, and its clock tree arcs stay at the nominal delay whatever the
derates are. OpenROAD's own ``write_timing_model`` wrote byte-identical
models with and without the derates, with scalar checks and a single
clock-to-output arc from the latest path.

The 13.3 ps came from the comparison itself. It took a top-level input's
arrival at the top's port, ahead of the port's driving cell, but the routed
block's at the block's port, which the router places behind the driving
cell. The model's hold figure lacked the driver's delay, 10 to 13 ps, and
its setup figure had it added. Taken at the block's own pin on both sides,
the release models agree with the routed block within 0.70 ps:

.. code-block:: text

   before  SS_EOL  scan_in    scan_in[5]       hold        199.0    212.3      -13.3
   at pin  min     scan_in[5]  model 212.30, routed 212.33

The release models were right only because the top level of the read-back
applied the block's own derates to the model's nominal clock-to-output
arcs. A top with other derates, or one that sets the model's derate to 1 as
a chip team does for a derated model, would have timed them wrong.

Fix
---

Each corner now has an early model for min timing and a late model for max
timing, ``rxb_CORNER_early.lib`` and ``rxb_CORNER_late.lib``. Each keeps one
clock-to-output arc of each output, scaled by the ratio of the derated to
the nominal clock to output that the writing session measures at that
output. The ratio is 1.05 late and 0.95 early at every output of both
layouts, so no macro lies on a path to an output. Both models keep every check as
the router derated it. Every check and late arc is moved out by a 1 ps
guard band and every early arc in by as much, for the difference between the
block's timer and a top level's reading of the tables. The read-back reads
the pair with ``read_liberty -min`` and ``-max`` and sets the derate of the
model's instance to 1.

The comparison now takes every port with a routed figure, at the block's
pin, and fails on a model optimistic by more than 0.5 ps. Functional reports
of ``SS`` hold, ``TT`` setup and hold and ``FF`` setup go to the work folder,
so every figure has a routed reference at every corner, ``TT`` included.

.. list-table:: Least margin of the models over the routed block (ps)
   :header-rows: 1

   * - Grade
     - Corner
     - Release comparison
     - Release models at the pin
     - Early and late models
   * - 900 MHz
     - SS_EOL
     - -13.3, ``scan_in[5]`` hold
     - -0.70, ``dsp_data[238]`` late
     - +0.30, ``dsp_data[238]`` late
   * - 900 MHz
     - SS
     - +0.1, ``dsp_valid[3]`` late
     - -0.65, ``dsp_data[238]`` late
     - +0.35, ``dsp_data[238]`` late
   * - 900 MHz
     - TT
     - no routed figure
     - -0.66, ``dsp_credit[3]`` setup
     - +0.34, ``dsp_credit[3]`` setup
   * - 900 MHz
     - FF
     - -5.5, ``apb_pwdata[24]`` hold
     - -0.56, ``dsp_credit[3]`` setup
     - +0.44, ``dsp_credit[3]`` setup
   * - 1 GHz
     - SS_EOL
     - target stopped
     - -0.66, ``dsp_data[491]`` late
     - +0.34, ``dsp_data[491]`` late
   * - 1 GHz
     - SS
     - target stopped
     - -0.65, ``dsp_credit[1]`` hold
     - +0.35, ``dsp_credit[1]`` hold
   * - 1 GHz
     - TT
     - target stopped
     - -0.58, ``dsp_data[491]`` late
     - +0.42, ``dsp_data[491]`` late
   * - 1 GHz
     - FF
     - target stopped
     - -0.40, ``dsp_credit[1]`` hold
     - +0.60, ``dsp_credit[1]`` hold

A margin is how far a model lies on the safe side, above the routed figure
for setup, hold and late clock to output and below it for early clock to
output. For the release comparison it is its own difference with the early
outputs' sign turned. The 1 GHz column of the release models comes from the
early and late models built without the guard band, which give the same
figures as the release models under the release read-back, as they do at
900 MHz.

Summary and printed path
------------------------

Each group of a hand-off timing report printed ``report_checks`` over the
group's whole ``-from`` or ``-to`` set with three paths for each clock, the
core clock's first. In the shift hold report at ``FF`` the ``scan_in``
summary gives 18.4 ps, the slack of ``scan_in[23]``, the only chain on
``pclk``. That path stood fourth, under three core clock paths from 21.0 ps,
and the excerpts took the first path printed. Each group now prints the one
path of its summary line, found again from that path's startpoint to its
endpoint. The writer fails when a group's WNS is not the slack of the one
path under it, and the read-back checks every report again.

.. code-block:: text

   scan_in          18.4        0.0        0        24  26 ports
   Startpoint: scan_in[23] (input port clocked by pclk)
                                 18.4   slack (MET)

Bad inputs
----------

Each check was seen to fail once. ``make views-bad`` runs the last three.

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - the release models under the new comparison
     - ``view_compare: rxb 900mhz SS_EOL dsp_out dsp_data[238] clock to
       output, late: model 583.85 ps, routed 584.55 ps, optimistic by 0.70
       ps`` and 17 more
   * - the reports written before the change, read back
     - ``views: group arr_in has 3 paths printed (20.7, 20.8, 21.1), not
       one`` and the same in every group
   * - the late model at ``SS_EOL`` cut short
     - ``[ERROR STA-0164] ... rxb_SS_EOL_late.lib line 78193, syntax error``
   * - the model at ``SS_EOL`` as the router wrote it, read as both models
     - ``view_compare: rxb 900mhz, model as written SS_EOL dsp_out
       dsp_valid[3] clock to output, late: model 755.05 ps, routed 792.29
       ps, optimistic by 37.24 ps``, 2,738 port figures in all
   * - the shift hold report at ``FF`` with the ``scan_in`` WNS moved by
       2.6 ps
     - ``views: group scan_in has WNS 21.0 in the summary but 18.4 on its
       path``

Open items
----------

With the release code ``make views GRADE=1ghz`` stopped in the functional
timing report at ``SS_EOL``. The worst ``reset_in`` setup path of that
layout ends on a pin with no clock (``_085004_/A``), and the port figure of
the group's worst path needed one. The resets now get no port figure, as
they are bounded by ``set_max_delay``.

The first ``make views GRADE=1ghz`` of this work ran synthesis of the 1 GHz
grade again, because its netlist in the build folder was older than the
end-of-life libraries. The netlist came out byte-identical, every layout
stamp stayed the same, and no layout stage ran.

The build folder's scan chain records of both grades were overwritten from
outside this work after the layouts were built, so the
``rxb_scan_chains.txt`` of these runs does not describe their layouts. For
that reason the excerpts of these runs were not committed. The views
folder's other files come from the layout stages' own databases, which
were not touched.

The clock tree arcs of the models keep the nominal insertion delay. A timer
does not add them to path timing, and a top level that budgets clock
latency from them should derate them itself. The 1 ps guard band is set
from the largest error seen, 0.70 ps, and a later layout may need it
reviewed.
