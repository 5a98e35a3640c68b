160 MHz grade: closure at 6.25 ns
=================================

Release 2.0's layout met 6.25 ns by 5 ps in the sign-off's extraction and
missed it by 70 ps in the flow's own (``runs/grade_160.rst``), because the
flow had synthesized and repaired it against 7.142 ns. The closure plan had six
steps, each to be judged on the new layout by ``make paths-160`` before the
next. The first step closed every class with margin, so steps 2 to 5 changed
nothing, and the RTL, floorplan and clock plan are release 2.0's.

Step 1: synthesis and repair at 6.25 ns
---------------------------------------

``flow/grade.tcl`` sets the Tcl variables ``CORE_PERIOD_NS = 6.25`` and
``CORE_SETUP_UNCERTAINTY_NS = 0.1875``. Synthesis reads it before the
functional constraints, and ``flow/settings.tcl`` reads it, so every layout
stage repairs against 6.25 ns from the same constraint files. The 140 MHz
configuration reads those files without the variables and times the layout at
7.142 ns. Every stage's stamp counts the grade file.

Synthesis estimated the clock met at 6.25 ns with 0.04 ns to spare
(``FLOW-040``), at 46,372 cells. The whole layout, from an empty build folder
to the final views, took under five minutes on eight threads.

The path record of the new layout at 6.25 ns, slow corner, with a margin of
0.6 ns so that every class shows (``make paths`` with ``PATHS_MARGIN_NS=0.6``
and the parasitics of a ``--only slack,electrical`` run of the 160 MHz
configuration, and again with the flow's)::

    class            endpoints  worst ns     (sign-off's parasitics)
    SRAM reads               3     0.424
    lane S1                  6     0.484
    lane S2                  3     0.432
    lane S3                118     0.325
    lane S4                 20     0.405
    gain covariance         86     0.358
    rest                     4     0.289
    total                  240     0.289

Worst slack by class at 6.25 ns, release 2.0's layout (``runs/grade_160.rst``)
against the new one, each by the sign-off's and by the flow's extraction:

.. list-table::
   :header-rows: 1

   * - class
     - 2.0, sign-off's
     - 2.0, flow's
     - new, sign-off's
     - new, flow's
   * - gain covariance
     - +0.005
     - -0.070
     - +0.358
     - +0.282
   * - lane S3
     - +0.031
     - -0.030
     - +0.325
     - +0.262
   * - SRAM reads
     - +0.048
     - +0.032
     - +0.424
     - +0.424
   * - lane S4
     - +0.071
     - 0.000
     - +0.405
     - +0.326
   * - lane S1
     - +0.147
     - +0.051
     - +0.484
     - +0.413
   * - lane S2
     - +0.207
     - +0.119
     - +0.432
     - +0.350
   * - ports
     - +0.229
     - +0.191
     - above +0.6
     - above +0.6
   * - rest
     - +0.217
     - +0.114
     - +0.289
     - +0.280
   * - WNS
     - +0.005
     - -0.070
     - +0.289
     - +0.262
   * - TNS
     - 0
     - -0.230 (12 endpoints)
     - 0
     - 0
   * - endpoints below +0.25 ns
     - 203
     - 259
     - 0
     - 0

The worst path is now in the frame unit (``u_frame.port_address_q[5]`` to
``port_levels_q[1]``, 13 cells over 2,019 um, +0.289 ns), ahead of lane S3
across lanes (lane 0's ``s2_level_q`` into lane 1's ``s3_metric_q``, 37
cells, +0.325 ns) and gain covariance K3 to K4 (+0.358 ns). The flow's final
report gives +0.261 ns at the slow corner, within 1 ps of the record.

Steps 2 to 5
------------

Each was judged on the record above and none was needed:

- Step 2, rebalancing gain K1 and K2, was to follow only if step 1 left gain
  covariance below +0.1 ns in the flow's extraction. It left +0.282 ns, so
  the recursion is unchanged.
- Step 3, gain K3 to K4: the worst K3 to K4 path is +0.358 ns (sign-off's),
  met by the flow's repair alone.
- Step 4, lane S3 across lanes: +0.325 ns (sign-off's) and +0.262 ns (flow's)
  without a placement region, so the floorplan is unchanged.
- Step 5, SRAM reads: +0.424 ns in both extractions, so the read registers
  stay where the placer puts them.

Since no step changed the architecture, the floorplan or the clock plan, no
change went to a reviewer and the review table gets no V rows. The RTL is
release 2.0's (``git diff 3dfcf3c -- rtl`` is empty), so the equivalence chain
from release 2.0's RTL has no step: the netlist is proved equal to that RTL by
the equivalence job of ``make test`` and by the sign-off's ``equiv`` check in
each whole run.

Step 6: power
-------------

The 160 MHz goal left 3.1 mW above release 2.0's 61.59 mW. The new layout uses
1.17 mW of it:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - new layout
   * - ``power_mw``, 160 MHz (goal at most 64.7)
     - 61.59
     - 62.76
   * - ``power_mw``, 140 MHz (goal at most 59.3)
     - 53.95
     - 54.97
   * - four slots, standard cells, 160 MHz
     - 57.196 mW
     - 58.617 mW
   * - one slot, 160 MHz (at most 35%)
     - 28.4%
     - 28.7%
   * - idle, 160 MHz (at most 12%, 2.5 mW)
     - 2.265 mW (4.0%)
     - 2.257 mW (3.8%)
   * - four slots, 140 MHz (at most 57.4 mW)
     - 50.079 mW
     - 51.316 mW
   * - idle, 140 MHz (at most 2.5 mW)
     - 2.008 mW
     - 1.995 mW
   * - flops behind a gate (at least 90%)
     - 99.6%
     - 99.6%

``power_mw`` comes from the partial runs that wrote the record (below); the
standard-cell figures from ``make own-checks-grades`` on the same layout.

Size and hold
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - new layout
   * - cells after synthesis
     - 45,432
     - 46,364
   * - cell area
     - 1,151,685 um2
     - 1,171,040 um2
   * - utilization at the floorplan, placed
     - 50.6%, 54.5%
     - 50.9%, 55.1%
   * - wire length
     - 3.31 m
     - 3.42 m
   * - setup, 140 MHz, slow corner
     - +0.870 ns
     - +1.154 ns
   * - hold, fast corner
     - +0.077 ns
     - +0.080 ns
   * - hold cells at SRAM inputs
     - 510 on 360 pins
     - 377 on 316 pins
   * - static IR drop, worst rail, 160 MHz
     - 0.082%
     - 0.076%
   * - static IR drop, worst rail, 140 MHz
     - 0.072%
     - 0.066%

The IR figures of the new layout come from the release runs of release 3.0
(record Release 3.0 build), those of release 2.0 from its release run and
from the 160 MHz run on its layout (record 160 MHz grade: release 2.0's
layout at 6.25 ns).

The growth, 932 cells and 1.7% of cell area, comes with synthesis and repair
at 6.25 ns; the same scripts at 7.142 ns gave release 2.0's figures. We did
not break the growth down by unit. The outline, pins and macros are release 2.0's, and the
floorplan check passed at both periods.

Record of the figures
---------------------

Each configuration compares its own rows of ``runs/signoff.csv``. Both were
written on this layout by partial runs with ``--record``, one per
configuration, each in a working copy of its own with a copy of the build
folder: ``--only lock,design,bench,size,placement,routing,power,slack,
exceptions,constrained``. Both gave ``SIGNOFF PARTIAL ... 10 passed``, and
each wrote 19 figures. The 140 MHz rows moved from release 2.0's (setup
+0.870 to +1.154 ns, ``power_mw`` 53.95 to 54.97, 45,432 to 46,364 cells); the
160 MHz rows are new (setup +0.289 ns, hold +0.080 ns, ``power_mw`` 62.76).
