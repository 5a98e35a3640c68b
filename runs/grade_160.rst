160 MHz grade: release 2.0's layout at 6.25 ns
===============================================

The 160 MHz grade is the same block with the core clock at 6.25 ns and every
other limit as at 140 MHz. One layout must be signed off at both periods. We
set up the grade's configuration and own checks first and then judged release
2.0's final layout with them, so that the closure starts from measured paths.
No RTL, floorplan or flow was changed.

Configuration
-------------

``signoff/monazite_dem_160.toml`` includes the 160 MHz limits and names
``design_160.json``, which is ``design.json`` with ``clk`` at 6.25 ns
(``make design-grades``, checked in ``make test``). Both configurations
include ``signoff/monazite_dem_project.toml`` for the files, macros, inserted
ports, crossings, allowed items and the late-pair goal, and the IR feeds. The
``func`` mode reads the same constraints with ``CORE_PERIOD_NS = 6.25`` and
``CORE_SETUP_UNCERTAINTY_NS = 0.1875``, so the crossing and reset bounds and
the scan budget follow the period. The constraints read these as Tcl
variables only, so the layout flow keeps its 140 MHz constraints. The
grade's power goal is 64.7 mW, written before this run. ``make signoff-160``
runs the configuration on the layout in ``build/final`` with its own output
folder, and ``make own-checks-160`` runs the own checks at 6.25 ns in folders
of their own.

While the own checks were first run at 6.25 ns, the constraints still read the
period from the environment too, and a sub-make that rebuilt stale layout
stages took 6.25 ns into synthesis. The build was stopped before routing, the
constraints were changed to read Tcl variables alone, and the layout was
rebuilt. The final DEF is release 2.0's (SHA-256 611de259...) in every run
below. The interrupted synthesis estimated the clock met at 6.25 ns with
0.009 ns to spare, at 46,559 cells against 45,440 at 7.142 ns.

Sign-off run
------------

The run is ``make signoff-160-run`` on a working copy whose configurations,
constraints, bench and RTL are those of commit 239968d, with the layout
rebuilt from it, whose final DEF is release 2.0's. It took 80 min 49 s::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for monazite_dem_160: run once
            with --record, and commit it
    SIGNOFF FAIL monazite_dem_160 (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults

Every check but ``record`` passed. ``record`` fails because the grade has no
recorded figures. They are not recorded from this layout: the grade's figures
are to be those of the layout that the closure makes, and release 2.0's
layout meets the clock by 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 160 MHz
     - 140 MHz (release 2.0)
   * - setup slack, func, slow corner
     - +0.005 ns
     - +0.870 ns
   * - hold slack, func, fast corner
     - +0.077 ns
     - +0.077 ns
   * - setup slack, shift, slow corner
     - +17.665 ns
     - +17.665 ns
   * - crossings and ``rst_n`` bounded to
     - 6.25 ns
     - 7.142 ns
   * - ``power_mw``
     - 61.59 mW (goal at most 64.7)
     - 53.95 mW (goal at most 59.3)
   * - static IR drop, worst rail
     - 0.082%
     - 0.072%
   * - mutants caught, all and control
     - 30/30, 17/20
     - 30/30, 17/20
   * - bench
     - 16 of 16 at 6.25 ns
     - 16 of 16 at 7.142 ns

The ``sdc`` check passed 23 of 23 items with ``max_delay_ns = 6.25``, and its
effective constraints give ``clk`` 6.25 ns with 0.1875 ns of setup
uncertainty and every ``set_max_delay`` at 6.25 ns (review rows G-2 and G-3).
The ``rtl`` check rests 385 of 34,132 compare points on random cycles, as the
140 MHz runs do.

Path record
-----------

``make paths-160`` times the layout at 6.25 ns, once with the parasitics of
the sign-off run above and once with the flow's own. With the sign-off's
parasitics at 7.142 ns the record gives the sign-off's +0.870 ns setup and
+0.077 ns hold exactly. The flow's extraction reads more capacitance (median
7.5% a net), which makes its worst path 75 ps slower, so the flow saw
+0.795 ns at 7.142 ns.

Setup at the slow corner:

.. list-table::
   :header-rows: 1

   * - 
     - sign-off's parasitics
     - flow's parasitics
   * - WNS
     - +0.005 ns
     - -0.070 ns
   * - TNS
     - 0
     - -0.230 ns
   * - failing endpoints
     - 0
     - 12: 6 gain covariance, 6 lane S3
   * - endpoints below +0.25 ns
     - 203
     - 259

Endpoints below +0.25 ns by class, with the worst slack of each:

.. list-table::
   :header-rows: 1

   * - class
     - sign-off's parasitics
     - flow's parasitics
   * - gain covariance
     - 67, worst +0.005
     - 81, worst -0.070
   * - lane S3
     - 102, +0.031
     - 119, -0.030
   * - SRAM reads
     - 6, +0.048
     - 6, +0.032
   * - lane S4
     - 17, +0.071
     - 26, 0.000
   * - lane S1
     - 6, +0.147
     - 11, +0.051
   * - lane S2
     - 2, +0.207
     - 6, +0.119
   * - ports
     - 1, +0.229
     - 1, +0.191
   * - rest
     - 2, +0.217
     - 9, +0.114
   * - gain broadcast, slot and gate enables, survivor write bus, SRAM writes
     - none
     - none

The 20 worst paths (sign-off's parasitics) are of three kinds:

- Gain covariance, K1 to K2: ``k1_index_q`` through the reciprocal ROM and a
  16 x 16 multiply into ``k2_product_a_q``, 26 to 33 cells, 5.6 ns of cell
  delay. The worst, +0.005 ns, runs 587 um with one hop of 158 um. K3 to K4
  (``k3_keep_q`` or ``k3_b_q`` times the other into ``k4_p_pf_q``,
  ``k4_p_ff_q`` and ``k4_p_pp_q``) follows at +0.035 ns.
- Lane S3 across lanes: ``g_lane[0].u_lane.s2_rot_i_q[7]`` into lane 1's
  ``s3_reliability_q`` and ``s3_error_q``, the branch from the other
  predecessor, 27 to 28 cells, about 590 um, from +0.031 ns.
- SRAM reads: ``u_bbuf3.u_mem/A_DOUT`` to ``u_bbuf3.rd_data``, one stage of
  6.07 ns with the macro's access time, 329 um, from +0.048 ns.

Wire delay is 0.02 to 0.04 ns on each of them; the cells carry the wires'
load. The worst path, stage by stage (``build/paths_160/worst_paths.rpt``)::

    stage  instance                           cell              fanout  cell ns  wire ns     um
        0  u_gain.k1_index_q[2]$_DFF_P_       sg13g2_sdfrbpq_1       1    0.374        -      -
        1  _52160_                            sg13g2_inv_4           4    0.094    0.000    5.1
        2  rebuffer10273                      sg13g2_buf_2           5    0.190    0.006  157.9
        ...
       13  _52788_                            sg13g2_a221oi_1        3    0.387    0.003   27.0
        ...
       28  rebuffer5135                       sg13g2_inv_1           1    0.055    0.003   82.9
        ...
       33  u_gain.k2_product_a_q[13]$_DFF_P_  sg13g2_sdfrbpq_1       -        -    0.000    4.2
    cells 5.630 ns, wires 0.035 ns, logic depth 32, distance 586.9 um

Hold at the fast corner is +0.077 ns (sign-off's parasitics) with no failing
endpoint. Of the 20 smallest, 17 are SRAM write data (+0.077 to +0.108 ns),
one is a traceback tag and two are scan paths into ``SCD`` pins. Hold does
not depend on the period.

The SRAM inputs (review row DR-5), traced back to the first cell that is
neither a buffer nor a delay cell, 1,264 tied inputs left out:

.. list-table::
   :header-rows: 1

   * - in series
     - pins by buffers and delay cells
     - pins by hold cells
   * - 0
     - 10
     - 112
   * - 1
     - 311
     - 264
   * - 2
     - 72
     - 42
   * - 3 or more
     - 79
     - 54
   * - total
     - 472
     - 472

That is 510 hold cells (246 delay cells, 264 buffers) on 360 pins, as the
review row gives, among 693 buffers and delay cells in these chains. The
longest chain, four cells, drives ``u_smem3.u_mem/A_DIN[58]``.

Power
-----

``make own-checks-160`` on the same layout, typical corner, standard cells,
with the bench at 6.25 ns:

.. list-table::
   :header-rows: 1

   * - run
     - 140 MHz
     - 160 MHz
     - 160 MHz target
   * - four slots
     - 50.079 mW
     - 57.196 mW
     - 
   * - one slot
     - 14.247 mW (28.4%)
     - 16.250 mW (28.4%)
     - at most 35%
   * - idle
     - 2.008 mW (4.0%)
     - 2.265 mW (4.0%)
     - at most 12% and 2.5 mW
   * - flops behind a gate
     - 99.6%
     - 99.6%
     - at least 90%
   * - SRAMs (apart)
     - 16.728 mW
     - 19.115 mW
     - 

Power scales with the clock, 1.142 times from 140 to 160 MHz at four slots.
The sign-off's own ``power_mw`` is 61.59 mW at 160 MHz against the goal of
64.7 mW (53.95 mW at 140 MHz), 1.142 times as well. The scan shift,
test-enable, four-state reset and floorplan checks passed at 6.25 ns, each
stating the period.

Plan for the closure
--------------------

Release 2.0's layout meets 160 MHz at sign-off by 5 ps, and misses by 70 ps by
the flow's own extraction. Each change below comes from the record above.

1. Run synthesis and the flow's repairs at 6.25 ns. The flow is to set
   ``CORE_PERIOD_NS`` before it reads the constraints, so that the same files
   give 160 MHz. Because the flow's extraction reads 75 ps slower than the
   sign-off's, a layout that the flow closes keeps that as margin at
   sign-off. The interrupted synthesis estimated 6.25 ns met with 1,119 more
   cells. Flow only.
2. Gain covariance K1 to K2: K2 holds the reciprocal ROM and a 16 x 16
   multiply. K1's own ends (``k1_index_q``, after the innovation's leading-one
   search) are at +0.153 ns, so the ROM cannot move whole into K1. The
   balance between K1 and K2 (for example the ROM's first level in K1, or the
   products' partial sums registered) is to be weighed with both stages'
   paths. The four stages stay four, since the recursion holds one slot in
   each, and the products stay the same. It changes the contents of the gain
   unit's pipeline, so it counts as an architecture change.
3. Gain covariance K3 to K4: the 13 x 16 products of ``k3_keep_q`` with
   ``k3_a_q`` and ``k3_b_q`` land at +0.035 ns. The repair of item 1 comes
   first; if they stay short, ``4096 - Kp`` moves into K2 as in item 2. Flow
   first, RTL only if needed.
4. Lane S3 across lanes: the path from lane 0's rotation to lane 1's branch
   runs about 590 um, so the other predecessor's rotation crosses much of the
   lane area. Keeping the two lanes side by side (a placement region for the
   pair) shortens it. Floorplan.
5. SRAM reads: the path from ``u_bbuf3``'s read data to its register runs
   329 um, while the access takes most of the period. Place the read
   registers at the macros' pin edges. Placement only, if it keeps to the floorplan's keep-outs.
   Launching the SRAMs earlier would help the read but lengthen the write
   hold chains of DR-5, so the clock plan stays.
6. Power: the goal leaves 3.1 mW above release 2.0's 61.59 mW for the cells
   that items 1 to 5 add. The interrupted synthesis at 6.25 ns added 2.5% of
   cells.

Items 2 and 4 touch the architecture and the floorplan. They get one reviewer
before their RTL or scripts. Item 1 is needed in any case, and the layout of
item 1 alone is judged at placement and global route before items 2 to 5
start.

The 140 MHz grade
-----------------

``make signoff`` on the working copy of commit e8cf4e2 (documents aside), with
the same layout, ran the 140 MHz configuration's whole run and every own check
after the bench change: ``SIGNOFF PASS monazite_dem: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` in 81 min 16 s, with setup
+0.870 ns, hold +0.077 ns, ``power_mw`` 53.95 mW and IR 0.072%, the figures
of release 2.0. Every own check passed and each bad input failed.

Not run
-------

- No layout was made at 6.25 ns; the RTL, floorplan and flow are release
  2.0's.
- The record of the 160 MHz grade was not written (see above).
- Scan capture and test patterns are not checked, as at 140 MHz.
