Release 3.3: the loader's mend as an ECO on release 3.1's layout
=================================================================

Release 3.2 carried the sample loader's mend (run record Release 3.2) on a
new layout, which missed figures that release 3.1 had met. Release 3.3 puts
the same one-term mend into release 3.1's routed database as an ECO, so that
the layout keeps release 3.1's clock tree, placement and routing outside the
patch. This record gives the regression and its cause, the checks that now
judge it, the ECO, the records of the figures, the release run, the own
checks, the hand-off and the compact derivative. Every layout and sign-off
run used four threads on the 15-core machine, often beside other runs, so
the times are upper bounds.

The regression
--------------

Release 3.2's layout (final DEF SHA-256 62cdb9ee...) against release 3.1's
(1d21fce8...), each figure as release 3.1's README and integration notes
gave it:

=====================================  ==================  ==================
figure                                 release 3.1         release 3.2
=====================================  ==================  ==================
``clk`` spread, fast corner            0.101 ns            0.151 ns (0.15)
timing model against flat timing       within 0.005 ns     0.006 ns
                                                           optimistic
``hclk`` spread, slow corner           0.096 ns            0.111 ns
hold cells on SRAM inputs              392 on 333          480 on 423
cells after synthesis                  46,364              46,811
=====================================  ==================  ==================

The cause was the new netlist, not the one-term mend: synthesis of the
mended RTL gave 447 more cells, the release's tree stage then stopped on its
SRAM tap check (0.047 ns against 0.02 ns), and the release took the compact
derivative's tap rule. The SRAMs then led their registers by less, so more
SRAM inputs needed hold cells, and the fast spread's late end was
``u_bbuf1``'s read-data capture registers behind their capture gate.

Checks that judge it
--------------------

Two of these figures were reported but judged by no check. Both are now
checks, and both failed on release 3.2's layout:

- ``make clock-plan`` (own checks of both variants) holds the ``clk``
  registers' midway arrivals to release 3.1's plan (spread 0.30 ns slow and
  0.15 ns fast, earliest to latest 0.55 ns, mean at most 2.209 ns), the
  ``hclk`` mean to within 0.05 ns of ``clk``'s at both corners, and the
  ``hclk`` spread to the start layout's listed figure (0.096 ns for the
  release). On the clock tree tables of release 3.2's layout (``make
  clock-tree`` at b296d96; ``scripts/clock_tree.py --plan-only``) it failed on
  two of seven limits: ``clk`` fast spread 0.1506 ns and ``hclk`` slow
  spread 0.1109 ns. Its bad input (``clock-plan-fails``) moves the latest
  ``clk`` register 0.2 ns later at the fast corner.
- The hand-off's model comparison (``scripts/handoff_tables.py model
  --limit-ns 0.005``) now fails where a setup, hold or clock to output arc of
  the model is more optimistic than flat timing by more than 0.005 ns. On
  release 3.2's hand-off build (b296d96) it failed at the slow corner of
  both grades on seven arcs at 0.006 ns (setup of ``smp_i[0]`` and
  ``frm_tready``; earliest outputs of ``smp_ready``, ``frm_tvalid``,
  ``frm_tdata[0]``, ``trk_tvalid`` and ``trk_tdata[0]``), and passed at the
  typical and fast corners (``scripts/handoff_tables.py model`` on that
  build's six comparisons). Its bad input in ``handoff-check-fails`` sets one setup arc
  of the model 0.006 ns below flat timing.

The ECO
-------

``eco/start_3_1.patch`` puts back release 3.1's loader and its tree
settings. A variant whose make settings name it builds its start layout
from a copy of the checkout with the patch applied (``build/eco/start``),
and the start must have the final DEF that the variant names: release 3.1's
1d21fce8... for the release, and be3d5e9's 8d517d64... for the compact
derivative. Both came out byte for byte, each in 2 min 40 s from synthesis.
The netlist patch (``eco/netlist_patch.py``) compares the start's netlist
with the netlist synthesised from the mended RTL by random simulation,
register by register. The ECO stage puts the patch in with every start cell
fixed, repairs and routes the touched nets, and the flow's finishing stage
then reads the ECO's routed database, so ``build/final``, the hand-off and
every check that reads the final folder take the ECO's layout. The same
patch, applied to the start's netlists after synthesis and after placement,
gives the layout's netlist after synthesis (sign-off's ``files.synth``) and
the netlist that the hand-off's first equivalence step and the scan and
four-state checks read.

First patch: copied cones (849f097)
    The patch copied the new netlist's cones of every sink that differs:
    46 sinks (16 whose function differs, 30 more that the copied cones
    reach), 212 cells in for 208 on the final netlist, 8 more cells by
    repair, 382 nets routed again. The netlist after synthesis had 46,372
    cells besides the SRAMs (the commit message of 849f097 wrongly says
    "with the macros"). The layout (final DEF 18163c0a...) met the ``clk``
    plan (0.223 / 0.100 ns, 0.439 ns, 2.160 ns), ``hclk`` 0.096 ns and 392
    hold cells on 333 SRAM inputs, but its clock tree drew 12.576 and
    14.350 mW against release 3.1's 12.574 and 14.347 mW: in the extraction
    the rerouted nets added 0.032 pF of coupling to 355 clock nets. The
    compact derivative's setup fell from +0.319 ns to +0.225 ns, on a path
    from ``u_sched.turn_valid_q[0]`` through the copied slot-choice cone to
    ``u_loader.slot_q[0]``. The records of 2e7cf4e and a release run were
    made on it: the 140 MHz configuration gave ``SIGNOFF PASS monazite_dem:
    31 passed`` (setup +1.241 ns, hold +0.041 ns, ``power_mw`` 56.21 mW,
    IR 0.085%); the 160 MHz run, the hand-off and the derivative's run were
    stopped when the second patch was found. ``.ci/run`` passed on 2e7cf4e
    in 15 min 13 s.

Second patch: the old candidates gated (de78840)
    The only reader of ``CTRL.run``'s register (``u_regs.cfg_set_q[60]``)
    in release 3.1's netlist is one NAND3 of the loader's ready logic, and
    the mend only adds ``run`` to the slot candidates. ``netlist_patch.py
    --rectify`` looks for old nets X for which the new netlist holds X AND
    ``run`` and the old one nothing equal (ten such nets), gates them all,
    and drops each that the sinks can do without. Four stay (``_001329_``,
    ``_001330_``, ``_001334_``, ``_002753_`` in the netlist after
    synthesis): four AND gates take over 14 loads, no cell is removed, and
    the same 16 sinks change. On the final netlist the ECO stage added the
    four cells, repair none, and 9 nets were routed again. The netlist after
    synthesis has 46,368 cells, four more than release 3.1's. No patch
    that also removes cells was found: ``run``'s one old reader keeps its
    function, and the gated nets have other loads.

On the second patch's layout (final DEF 877cb305..., netlist 81c072a0...),
in the working copy: ``make clock-plan`` gives ``clk`` 0.225 ns slow and
0.101 ns fast, earliest to latest 0.441 ns, mean 2.160 ns, ``hclk`` 0.096 ns
with its mean 0.019 ns after ``clk``'s slow and 0.027 ns before it fast;
``make sram-clocks`` 392 hold cells on 333 SRAM inputs, leads of 0.58 to
0.73 ns slow and 0.24 to 0.31 ns fast; ``make power`` at 7.142 ns a clock
tree of 12.574 mW, 52.725 mW of standard cells at four slots and 2.006 mW
idle. Each is release 3.1's figure, except the four-slot total, 0.001 mW
more. In the working copy, with synthesis and the start done, ``make
layout`` took 1 min 56 s for the second patch (4 min 16 s for the first,
with the start built).

The removed cells are the exceptions of the sign-off's ``[frozen]`` tables
(``signoff/monazite_dem.frozen.toml``, ``signoff/monazite_dem_compact.frozen
.toml``), which ``make eco-frozen`` writes and ``eco-frozen-check``
compares; with the second patch they list none. ``eco-start-fails`` shows
the start's digest check failing.

Records of the figures
----------------------

Each configuration's rows were written by a partial run with ``--record``
(``--only lock,design,bench,size,placement,routing,power,slack,exceptions,
constrained``) in clones that read the working copy's build, side by side:
first on the first patch (clones of 849f097, committed as 2e7cf4e), then on
the second (clones of de78840, committed as 3e90ac1, the release commit):

============  ==========  ====================  =================================
config        time        verdict               figures (first patch; 3.1 or
                                                be3d5e9)
============  ==========  ====================  =================================
140 MHz       6 min 30 s  PARTIAL, 10 passed    ``power_mw`` 56.19 (56.21; 56.19)
                                                mW, setup +1.240 (+1.241;
                                                +1.241) ns, hold +0.041 ns
160 MHz       6 min 28 s  PARTIAL, 10 passed    ``power_mw`` 64.15 (64.17; 64.14)
                                                mW, setup +0.375 (+0.376;
                                                +0.375) ns
compact       5 min 53 s  PARTIAL, 10 passed    ``power_mw`` 62.65 (62.65;
                                                62.65) mW, setup +0.319
                                                (+0.225; +0.319) ns
============  ==========  ====================  =================================

The first patch's runs took 7 min 38 s to 7 min 58 s. Against release 3.1's
rows, setup is 0.6 ps lower at 140 MHz (+1.23999 against +1.24059 ns) and
``power_mw`` 0.001 mW higher; cells after synthesis are 46,368 against
46,364, and cell area 1,168,114 against 1,168,078 um2. The compact figures
in parentheses are those of be3d5e9's whole run.

Release run
-----------

``make signoff THREADS=4 SIGNOFF_JOBS=4`` on a clean clone of 3e90ac1 with an
empty build folder: synthesis, the start layout and the ECO, then both
configurations with the release bars one after the other, beside the own
checks at 7.142 ns and then at 6.25 ns. ``make handoff handoff-check-fails``
ran on a second clean clone beside it, ``.ci/run`` on a third, and the
compact derivative's runs on a fourth. ``make signoff`` took 51 min 28 s and
exited 0. The final DEF is SHA-256 877cb305... and the final netlist
81c072a0..., as in the working copy and in the hand-off clone. Report lines
of the 140 MHz run::

    PASS  equiv        6 of 6 items passed, 230 s
    PASS  frozen       5 of 5 items passed, 249 s
    PASS  slack        42 of 42 items passed, 431 s
    PASS  power        4 of 4 items passed, 471 s
    PASS  lvs          11 of 11 items passed, 740 s
    PASS  ir           2 of 2 items passed, 844 s
    PASS  clocks       16 of 16 items passed, 924 s
    PASS  drc          3 of 3 items passed, 1073 s
    PASS  gatesim      24 of 24 items passed, 1246 s
    PASS  rtl          7 of 7 items passed, 1363 s
    PASS  mutants      2 of 2 items passed, 1444 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem: 31 passed; not applicable: rebuilt, levels, faults

The ``frozen`` check now applies: the outline, pins, pin order, clock tree
and placement of every start cell are those of release 3.1's DEF. Its
figures: setup +1.240 ns, hold +0.041 ns at the fast corner in both modes,
``power_mw`` 56.19 mW (clock 12.68 mW), static IR drop 0.085% (1.02 mV) on
``VDD`` and 0.065% on ``VSS``, clock-pin slew 87.7 ps at the typical corner,
mutants 30 of 30 and 17 of 20 (91, 92 and 104 survive in control logic, as
before), coverage 99.0% of lines and 97.9% of branches, cells added 4 and
nets rerouted 11 against the start. The ``rtl`` check notes, as in earlier
releases, that 431 of 34,177 compare points rest on 20,000 random cycles (the
lanes' stage-3 cones); the hand-off's two proofs below decide every point.
The 160 MHz run on the same DEF::

    PASS  slack        42 of 42 items passed, 371 s
    PASS  clocks       16 of 16 items passed, 631 s
    PASS  lvs          11 of 11 items passed, 666 s
    PASS  drc          3 of 3 items passed, 970 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  power        4 of 4 items passed, 1050 s
    PASS  ir           2 of 2 items passed, 1269 s
    PASS  mutants      2 of 2 items passed, 1345 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem_160: 31 passed; not applicable: rebuilt, levels, faults

Its figures: setup +0.375 ns, hold +0.041 ns, ``power_mw`` 64.15 mW against
the goal of 64.7 mW (clock 14.47 mW), static IR drop 0.097% (1.17 mV) on
``VDD`` and 0.074% on ``VSS``. Against release 3.1's release run (+1.241 and
+0.375 ns, 56.19 and 64.14 mW, IR 0.085% and 0.097%) setup is 1 ps lower at
140 MHz and ``power_mw`` 0.001 mW higher at 160 MHz; the rest is the same.

Own checks
----------

Every own check passed at both periods in the release run, and each bad input
failed as required: scan shift and its broken chains, scan capture (386
patterns, all 10,760 flops compared) and its bad inputs, four-state reset,
test enables (765 gates on ``scan_en``, on the netlist after synthesis with
the patch), the power reports and their bad inputs, the model checker's
proofs, the floorplan check on the ECO's routed layout, the ``hclk`` balance
stage's bad input (on the start's routed database), the clock plan and its
bad input (the latest ``clk`` register 0.2 ns later fails the fast spread at
0.3001 ns), the ``[frozen]`` table and the start digest's bad input. The
power reports, four slots, typical, standard cells:

======================  ===========  ===========  ===========  ===========
mW                      3.1 140 MHz  3.3 140 MHz  3.1 160 MHz  3.3 160 MHz
======================  ===========  ===========  ===========  ===========
clock tree              12.574       12.574       14.347       14.347
total                   52.724       52.725       60.217       60.218
idle                    2.006        2.006        2.260        2.261
idle share of four      3.8%         3.8%         3.8%         3.8%
one slot of four        28.8%        28.8%        28.8%        28.8%
======================  ===========  ===========  ===========  ===========

The release 3.1 column is that of its README at commit c3013f3. The
``clk`` plan, the ``hclk`` figures and the hold cells are those given under
The ECO (``make clock-plan`` and ``make sram-clocks`` in the working copy on
the same DEF); the layout holds 928 hold cells in all, as release 3.1's.

Hand-off
--------

``make handoff handoff-check-fails THREADS=4`` on a clean clone of 3e90ac1
took 24 min 8 s beside the release run and exited 0. Both equivalence steps
passed: the RTL against the start's netlist after placement with the patch
in 119 s, and that netlist against the hand-off netlist register by register
in 1 s. Every constraint file passed its check and every bad input failed,
among them the new model bad input (``FAIL model: smp_valid clk setup model
-0.625 ns, flat -0.619 ns: 0.006 ns optimistic``). Every model arc is within
0.005 ns of flat timing or pessimistic at every corner of both grades; the
most optimistic is ``smp_i[0]`` setup, by 0.005 ns at the slow and typical
corners and 0.004 ns at the fast one. The models' minimum periods are 5.883,
3.691 and 2.464 ns. ``make handoff-tables`` with this build's files rewrote
the integration notes' generated tables.

Compact derivative
------------------

The compact derivative lays out the same netlist, so it takes the same ECO on
its own layout of release 3.1's netlist (be3d5e9, final DEF 8d517d64...):
the same four gates, 9 nets routed again, final DEF b5285c3e.... In a clean
clone of 3e90ac1, after one another, beside the release run:

- ``make signoff-run VARIANT=compact`` with the release bars, 27 min 3 s
  with the layout::

      PASS  frozen       5 of 5 items passed, 294 s
      PASS  ir           2 of 2 items passed, 1156 s
      PASS  rtl          7 of 7 items passed, 1206 s
      PASS  mutants      2 of 2 items passed, 1315 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS monazite_dem_compact: 31 passed; not applicable: rebuilt, levels, faults

  Setup +0.319 ns, hold +0.071 ns, ``power_mw`` 62.65 mW (clock 13.57 mW),
  static IR drop 0.283% (3.39 mV), clock-pin slew 94.2 ps, 58,386 cells,
  70.7% utilization.
- ``make -j 4 own-checks VARIANT=compact``, 5 min 38 s: all passed and every
  bad input failed. Idle 2.084 mW, 3.6% of four slots idle and 28.4% with one
  slot, 99.6% of flops gated, clock tree 13.374 mW at four slots; ``clk``
  0.208 ns slow and 0.139 ns fast, 0.412 ns from earliest to latest, mean
  2.022 ns; ``hclk`` spread 0.113 ns, its mean within 0.005 ns of ``clk``'s.
- ``make sram-clocks VARIANT=compact`` in the working copy on the same DEF:
  490 hold cells on 435 SRAM inputs, 814 hold cells in all.
- ``make handoff handoff-check-fails VARIANT=compact``, 9 min 35 s: passed,
  with both equivalence steps (107 s and 2 s) and every bad input failing.

Each of these is be3d5e9's figure (run record Compact derivative, sign-off):
setup +0.319 ns, hold +0.071 ns, ``power_mw`` 62.65 mW, IR drop 0.283%, clock
tree 13.374 mW, 490 hold cells on 435 SRAM inputs.

CI
--

``.ci/run`` on a clean clone of 3e90ac1, beside the release run, passed in
17 min 7 s; on 2e7cf4e it had passed in 15 min 13 s.
