Releases
========

monazite-dem has seven signed-off releases. Releases 1.0, 1.1 and 2.0 were
signed off at 140 MHz, and releases 3.0, 3.1, 3.2 and 3.3 at 140 MHz and
160 MHz on one layout each. Release 3.3 is the current release: it carries
release 3.2's mend of the sample loader, so that a set that clears
``CTRL.run`` stops the next sample 0 from the edge that captures it, which
releases 3.1 and earlier miss by one burst, as an ECO on release 3.1's
layout. Release 3.2 carried the same mend on a new layout that missed
figures release 3.1 had met. The clock tree of releases 3.1 and 3.3 draws
more than release 3.0's at full load, a listed miss, so release 3.0 stays
signed off at its own commit. Each release rebuilds from a clean checkout of
its commit, and its run records give the reports behind the figures below.

Compact derivative
------------------

The compact derivative lays out the release's netlist in a second chip's
slot of 1,950.00 x 1,300.00 um at 160 MHz (``VARIANT=compact``). It is not a
release. At commit 3e90ac1 it is an ECO with the loader's mend, the same
four gates as the release's, on its layout of release 3.1's netlist at
commit be3d5e9 (final DEF 8d517d64...; run records Compact derivative,
closure and Compact derivative, sign-off). Its final DEF is SHA-256
b5285c3e..., and on a clean clone of that commit it gives ``SIGNOFF PASS
monazite_dem_compact: 31 passed`` with the release bars (setup +0.319 ns,
hold +0.071 ns, ``power_mw`` 62.65 mW, IR drop 0.283%), passes its own
checks at 6.25 ns and its hand-off checks, with be3d5e9's clock tree
(13.374 mW) and hold cells (490 on 435 SRAM inputs) (run record Release 3.3, Compact
derivative). At commit b296d96 it was a new layout of release 3.2's netlist
(final DEF a594f15c...). It rebuilds from the main line with::

    make layout VARIANT=compact
    make signoff-run VARIANT=compact   # whole sign-off, release bars
    make -j 4 own-checks VARIANT=compact
    make handoff VARIANT=compact       # views in build/compact/handoff

Release 3.3
-----------

=====================  ====================================================
Release commit         3e90ac1
Layout                 final DEF SHA-256 877cb305..., final netlist
                       81c072a0...; an ECO on release 3.1's layout (final
                       DEF 1d21fce8...), which the flow rebuilds from the
                       checkout with ``eco/start_3_1.patch``
Change from 3.1        the sample loader's slot candidates take
                       ``CTRL.run`` (release 3.2's mend); the patch gates
                       four nets of release 3.1's netlist with ``run``:
                       four AND gates, 14 pins rewired, no cell removed,
                       9 nets routed again. Placement, clock tree and every
                       other route are release 3.1's
Change from 3.2        release 3.2's layout is replaced; the own checks
                       now judge the ``clk`` plan (``make clock-plan``) and
                       the hand-off the timing model's 0.005 ns, and both
                       fail on release 3.2's layout
Sign-off runs          ``make signoff`` on a clean clone of 3e90ac1, four
                       threads: both configurations with the release bars
                       on one final DEF (SHA-256 877cb305...), in 51 min 28 s
Verdicts               ``SIGNOFF PASS monazite_dem: 31 passed`` and
                       ``SIGNOFF PASS monazite_dem_160: 31 passed``, with
                       the ``[frozen]`` check against release 3.1's DEF
Figures                setup +0.375 ns at 6.25 ns and +1.240 ns at
                       7.142 ns, hold +0.041 ns, ``power_mw`` 64.15 and
                       56.19 mW, static IR drop 0.097% and 0.085%,
                       clock-pin slew 87.7 ps
Own checks             at 7.142 ns and at 6.25 ns, in the same run: every
                       check passed and every bad input failed as required,
                       the clock plan and the start digest among them
Hand-off               ``make handoff handoff-check-fails`` on a clean clone
                       of 3e90ac1 in 24 min 8 s, beside the release run:
                       every check passed, with both equivalence steps
                       (119 s and 1 s) and every model arc within 0.005 ns
                       of flat timing or pessimistic. The integration notes'
                       tables come from this build
Listed misses          clock tree power (C-11, C-15), ``hclk`` spread
                       (C-2), hold cells at the SRAM inputs (DR-5), cells
                       after synthesis (46,368 against release 3.1's
                       46,364)
Run records            Release 3.3
=====================  ====================================================

Release 3.3 rebuilds from a clean checkout of its commit::

    git worktree add ../monazite-dem-3.3 3e90ac1 && cd ../monazite-dem-3.3
    make signoff    # start layout, ECO, both release sign-off runs, own checks at both periods
    make handoff    # views in build/handoff, with the equivalence proof

Against release 3.1, the figures that the ECO moves: cells after synthesis
46,368 (46,364); ``power_mw`` 56.19 and 64.15 mW (56.19 and 64.14 mW);
setup +1.240 and +0.375 ns (+1.241 and +0.375 ns); four slots at typical
52.725 mW of standard cells at 140 MHz (52.724 mW). The ``clk`` plan
(0.225 / 0.101 ns, 0.441 ns, mean 2.160 ns), ``hclk`` (0.096 ns), the clock
tree (12.574 mW at 140 MHz), idle power (2.006 mW) and the hold cells (928
in all, 392 on 333 SRAM inputs) are release 3.1's.

Open items of release 3.3, besides the block's known limits:

- Clock tree power above release 3.0's at both grades (C-11, C-15).
- ``hclk`` spread 0.096 ns against 0.03 ns (C-2).
- 392 hold cells on 333 SRAM inputs (DR-5).
- 46,368 cells after synthesis, four more than release 3.1's: the patch
  adds four AND gates and removes none.
- DRC density, test patterns (ATPG) and a stuck-at coverage figure are not
  produced. Mutant 91 survives.

Release 3.2
-----------

=====================  ====================================================
Release commit         b296d96
Layout                 final DEF SHA-256 62cdb9ee..., final netlist
                       aea3f7c9..., the same in the working copy and in
                       both clean clones of the release commit
Change from 3.1        the sample loader's slot candidates take
                       ``CTRL.run``, so that ``run`` and ``slot_en`` come
                       from one set for each sample 0 (interface notes,
                       Sample input); a new layout of that netlist, with
                       the SRAM clock taps kept off the clock gates as in
                       the compact derivative, since the tap check stopped
                       the tree stage otherwise. Outline, pins, macros,
                       grid and gates are release 3.1's
Bench                  ``config_mid`` ends with seven race trials of
                       ``CTRL.run`` cleared at a capture edge; they fail on
                       release 3.1's loader and pass on the mend
Sign-off runs          ``make signoff`` on a clean clone of b296d96, four
                       threads: both configurations with the release bars
                       on one final DEF (SHA-256 62cdb9ee...), in 44 min 18 s
Verdicts               ``SIGNOFF PASS monazite_dem: 30 passed`` and
                       ``SIGNOFF PASS monazite_dem_160: 30 passed``
Figures                setup +0.292 ns at 6.25 ns and +1.157 ns at
                       7.142 ns, hold +0.041 ns, ``power_mw`` 63.59 and
                       55.70 mW, static IR drop 0.073% and 0.064%,
                       clock-pin slew 87.2 ps
Own checks             at 7.142 ns and at 6.25 ns, in the same run: every
                       check passed and every bad input failed as required
Hand-off               ``make handoff handoff-check-fails`` on a clean clone
                       of b296d96 in 18 min 35 s, beside the release run:
                       every check passed, with both equivalence steps
                       (15 s and 1 s) and the inverted gate failing the
                       second. The integration notes' tables come from this
                       build. The timing model reads two ``clk`` arc
                       classes at the slow corner 0.006 ns optimistic
                       against flat timing (integration notes, Timing
                       model)
Listed misses          clock tree power (C-11, C-15), ``clk`` spread at the
                       fast corner 0.151 ns against 0.15 ns, ``hclk``
                       spread (C-2), hold cells at the SRAM inputs (DR-5)
Run records            Release 3.2
=====================  ====================================================

Release 3.2 rebuilds from a clean checkout of its commit::

    git worktree add ../monazite-dem-3.2 b296d96 && cd ../monazite-dem-3.2
    make signoff    # layout, both release sign-off runs, own checks at both periods
    make handoff    # views in build/handoff, with the equivalence proof

Against release 3.1, four slots at typical draw 52.182 and 59.596 mW of
standard cells at 140 and 160 MHz (3.1: 52.724 and 60.217 mW), of which the
clock tree 12.322 and 14.057 mW (12.574 and 14.347 mW); idle 1.870 and
2.103 mW (2.006 and 2.260 mW); one slot 28.6% of four at both grades
(28.8%). The
``clk`` registers spread 0.185 ns at the slow corner and 0.151 ns at the fast
one (0.225 and 0.101 ns), around a mean of 2.077 ns (2.160 ns). The SRAMs
lead their registers by 0.47 to 0.64 ns slow and 0.21 to 0.26 ns fast, so
480 hold cells sit on 423 SRAM inputs (392 on 333), of 892 hold cells in all
(928).

Open items of release 3.2, besides the block's known limits:

- Clock tree power above release 3.0's at both grades (C-11, C-15).
- ``clk`` spread 0.151 ns at the fast corner against the plan's 0.15 ns.
- ``hclk`` spread 0.111 ns against 0.03 ns (C-2).
- 480 hold cells on 423 SRAM inputs against 392 on 333 in release 3.1 (DR-5).
- The timing model asks up to 0.006 ns less setup at the ``clk`` inputs and
  gives earliest outputs up to 0.006 ns later than flat timing at the slow
  corner (release 3.1: within 0.005 ns).
- DRC density, test patterns (ATPG) and a stuck-at coverage figure are not
  produced. Mutant 91 survives.

Release 3.1
-----------

Release 3.1 and every earlier release take one more burst when a set that
clears ``CTRL.run`` is captured at the edge that accepts a sample 0 or one
edge before it (Release 3.2).

=====================  ====================================================
Release commit         e5bda94
Layout                 the second candidate build's, unchanged: final DEF
                       SHA-256 1d21fce8..., final netlist 91b60a8c...
Change from 3.0        the clock tree built to a plan of its own, with the
                       ``hclk`` balance chain sized again after routing.
                       RTL, outline, pins, macros, gates and SRAM advance
                       are release 3.0's
Change from the        the hand-off netlist is proved against the RTL in
candidate              two steps at four threads (run record Hand-off
                       equivalence of release 3.1), and the lock holds the
                       limits of the compact derivative, which no
                       configuration of the release includes
Sign-off runs          ``make signoff`` on a clean clone of e5bda94, four
                       threads: both configurations with the release bars
                       on one final DEF (SHA-256 1d21fce8...), in 80 min 30 s
Verdicts               ``SIGNOFF PASS monazite_dem: 30 passed`` and
                       ``SIGNOFF PASS monazite_dem_160: 30 passed``
Figures                as the second candidate build's below: setup
                       +0.375 ns at 6.25 ns and +1.241 ns at 7.142 ns, hold
                       +0.041 ns, ``power_mw`` 64.14 and 56.19 mW, static
                       IR drop 0.097% and 0.085%
Own checks             at 7.142 ns and at 6.25 ns, in the same run: every
                       check passed and every bad input failed as required
Hand-off               ``make handoff handoff-check-fails`` on a clean clone
                       of e5bda94 in 33 min 33 s, beside the release run:
                       every check passed, with both equivalence steps
                       (23 s and 1 s) and the inverted gate failing the
                       second. The integration notes' tables come from this
                       build
Listed misses          clock tree power (C-11, C-15), ``hclk`` spread
                       (C-2), hold cells at the SRAM inputs (DR-5)
Run records            Release 3.1 candidate build (Release run of 3.1),
                       Hand-off equivalence of release 3.1, Clock tree of
                       release 3.1
=====================  ====================================================

Release 3.1 rebuilds from a clean checkout of its commit::

    git worktree add ../monazite-dem-3.1 e5bda94 && cd ../monazite-dem-3.1
    make signoff    # layout, both release sign-off runs, own checks at both periods
    make handoff    # views in build/handoff, with the equivalence proof

Release 3.1 is signed off with its clock power listed. Its clock tree column
draws 12.574 mW at 140 MHz and 14.347 mW at 160 MHz (four slots, typical)
against release 3.0's 11.385 and 12.997 mW. Three attempts, each on its own
cause, did not bring it below release 3.0's while keeping the ``clk``
targets: the best trial drew 11.405 mW with the ``clk`` spread missed, and the
trial that kept every ``clk`` target 12.415 mW (run record Clock tree of
release 3.1). The cost falls at full load only. Idle standard-cell power is
2.006 and 2.260 mW against release 3.0's 1.995 and 2.257 mW, one slot is
28.8% of four against 28.7%, and ``power_mw`` is within both goals. In return
the tree has a bounded spread (0.225 and 0.101 ns against 0.711 and
0.359 ns), 928 hold cells against 1,329, +0.375 ns of setup at 6.25 ns
against +0.289 ns, ``hclk`` aligned with ``clk`` after routing, and a
timing model within 5 ps of flat timing or pessimistic. Release 3.0 is the
build to use where full-load power matters more than the tree's balance.

Open items of release 3.1, besides the block's known limits:

- Clock tree power above release 3.0's at both grades (C-11, C-15).
- ``hclk`` spread 0.096 ns against 0.03 ns (C-2).
- 392 hold cells on 333 SRAM inputs against 377 on 316 (DR-5).
- DRC density, test patterns (ATPG) and a stuck-at coverage figure are not
  produced. Mutant 91 survives.

Release 3.1 candidate, second build
-----------------------------------

=====================  ====================================================
Candidate commit       9dcf0c5 (released as 3.1 at e5bda94)
Change                 the first build's clock tree, with the ``hclk``
                       balance chain sized again after routing by a stage
                       of its own (``make balance``). RTL, outline, pins,
                       macros, gates and SRAM advance are release 3.0's
Clock tree             ``clk`` spread 0.225 ns slow and 0.101 ns fast
                       (limits 0.30 and 0.15), earliest to latest 0.441 ns
                       (0.55), mean 2.160 ns (2.209); ``hclk`` mean
                       +0.019 ns from ``clk``'s slow and -0.027 ns fast
                       (limit 0.05; first build +0.395 and +0.120);
                       ``hclk`` spread 0.096 ns (limit 0.03, missed);
                       clock-pin slew at typical 0.090 ns at registers and
                       0.110 ns at gates (``make clock-tree``)
Clock power            clock tree column, four slots, typical: 12.574 mW at
                       140 MHz and 14.347 mW at 160 MHz against release
                       3.0's 11.385 and 12.997 mW (missed after three
                       attempts); idle 2.006 and 2.260 mW (3.0: 1.995 and
                       2.257; limit 2.5); one slot 28.8% at both periods
                       (3.0: 28.7%; limit 35%)
Timing                 setup at 6.25 ns +0.375 ns (flow's own +0.368 ns),
                       at 7.142 ns +1.241 ns; hold +0.041 ns in both modes
Power                  ``power_mw`` 64.14 mW at 160 MHz (goal 64.7; 3.0:
                       62.76) and 56.19 mW at 140 MHz (goal 59.3; 54.97)
Hold cells             928 in all (3.0: 1,329); 392 on 333 SRAM inputs
                       (377 on 316, missed; ``make paths-forecast``)
Size                   58,230 cells without fill (first build 58,233, 3.0:
                       59,880); cell area 1.1681e6 um2 in the sign-off's
                       record (3.0: 1.1710e6)
Sign-off runs          each configuration's record written first by a
                       partial run with ``--record`` of its own (15 min
                       35 s and 16 min 9 s, side by side), then ``make
                       signoff`` on a clean clone of 9dcf0c5: both
                       configurations with the release bars on one final
                       DEF (SHA-256 1d21fce8...), in 87 min 38 s
Verdicts               ``SIGNOFF PASS monazite_dem: 30 passed`` and
                       ``SIGNOFF PASS monazite_dem_160: 30 passed``, with
                       frozen, rebuilt, levels and faults not applicable;
                       static IR drop 0.085% and 0.097%, clock-pin slew
                       87.7 ps at typical
Extra DRC rules        a whole 160 MHz run without the release bars on the
                       same DEF, with the kit's extra DRC rules: ``SIGNOFF
                       PASS monazite_dem_160: 30 passed``, drc 3 of 3
                       (density not checked), in 75 min 10 s
CI                     ``.ci/run`` on a clean clone of 0b5c980 passed in
                       10 min 8 s
Own checks             at 7.142 ns and at 6.25 ns, in the same run: every
                       check passed and every bad input failed as required,
                       the ``hclk`` balance stage's included
Scan capture           256 random states and 124 targeted ones that open
                       every clock gate: all 10,760 flops captured a new
                       value that matches the synthesized netlist
                       (first build: 7,569). Three bad inputs fail (Design
                       for test, Scan capture check)
ECO stage              ``make eco`` with the main line's RTL on this
                       layout: an empty patch, and DEF and netlist come
                       back byte for byte (run record ECO stage on the
                       release 3.1 layout)
Hand-off               ``make handoff`` on a clean clone of 42457ca (the
                       same layout) in 34 min 6 s with every check passed,
                       the timing model within 0.005 ns of flat timing or
                       pessimistic at every corner of both grades.
                       ``handoff-check-fails`` passed. ``handoff-equivalence``
                       ran out of its 3,600 s with 63 compare points
                       undecided at four threads beside the release run,
                       and proved the netlist equal to the RTL in 1 min
                       52 s at eight threads
Run records            Clock tree of release 3.1 (sections from Clock
                       power between the root and the unit gates), Release
                       3.1 candidate build, ECO stage on the release 3.1
                       layout
=====================  ====================================================

The candidate rebuilds from a clean checkout of commit 9dcf0c5::

    git worktree add ../monazite-dem-3.1 9dcf0c5 && cd ../monazite-dem-3.1
    make signoff    # layout, both release sign-off runs, own checks at both periods
    make handoff    # views in build/handoff

The clock tree's power was the reason for a third attempt, which changed the
tree's structure between the root gates and the unit gates: unit gates
placed next to the tree buffers that drive them, the builder's stock slew aim
with a lighter trim, and SRAM taps kept off the gates' outputs. Its best
trial drew 11.405 mW at 140 MHz but missed the ``clk`` spread at both
corners, and the trial that kept every ``clk`` target drew 12.415 mW (run
record Clock tree of release 3.1, Clock power, build). The main line kept
the first build's tree, and this build became release 3.1 with the clock
power listed.

Release 3.1 candidate, first build
----------------------------------

=====================  ====================================================
Candidate commit       30bcf64 (layout of 122736e)
Change                 the clock tree is built to a plan: every SRAM's early
                       clock hangs on a small tap buffer instead of four
                       full-size buffers on a weak root gate, which had made
                       the burst buffers' branch 0.5 ns late. The tree
                       builder takes a 0.2 ns skew limit and a 0.13 ns slew
                       aim, a leaf trim brings each leaf within a band of
                       its clock's target, and repair on global routes keeps
                       0.08 ns of hold in hand. RTL, outline, pins, macros,
                       gates and SRAM advance are release 3.0's
Clock tree             ``clk`` spread 0.225 ns slow and 0.101 ns fast
                       (3.0: 0.711 and 0.359; limits 0.30 and 0.15),
                       earliest to latest 0.441 ns (0.951; 0.55), mean
                       2.160 ns (2.209; not later); ``hclk`` spread 0.096 ns
                       (0.074; limit 0.03, missed); clock-pin slew 87.7 ps
                       at typical (``make clock-tree``, run record Clock
                       tree of release 3.1)
Timing                 setup at 6.25 ns +0.375 ns by the sign-off's
                       extraction and +0.368 ns by the flow's (3.0: +0.289
                       and +0.262); at 7.142 ns +1.241 ns (+1.154); hold
                       +0.041 ns in both modes (+0.080)
Power                  ``power_mw`` 64.14 mW at 160 MHz (goal 64.7; 3.0:
                       62.76) and 56.19 mW at 140 MHz (goal 59.3; 54.97);
                       clock tree column, four slots, typical: 12.569 mW at
                       140 MHz against 3.0's 11.385 and 14.342 mW at
                       160 MHz against 12.997 (missed)
Hold cells             928 placed by hold repair (3.0: 1,329); 392 on 333
                       SRAM inputs (377 on 316, missed)
Timing model           every ``clk`` and ``hclk`` arc within 0.005 ns of
                       flat timing or pessimistic, at every corner of both
                       grades (Integration notes, Timing model)
Size                   46,364 cells after synthesis (as 3.0), 58,233 placed
                       (59,880), cell area 1,168,069 um2 (1,171,041), 55.0%
                       placed (55.1%)
Sign-off runs          each configuration's record written first by a
                       partial run with ``--record`` of its own, in two
                       working copies side by side, then ``make signoff`` on
                       a clean clone of 30bcf64: both configurations with
                       the release bars on one final DEF (SHA-256
                       47e1271c...)
Verdicts               ``SIGNOFF PASS monazite_dem: 30 passed`` and
                       ``SIGNOFF PASS monazite_dem_160: 30 passed``, with
                       frozen, rebuilt, levels and faults not applicable
                       in both
Own checks             at 7.142 ns and at 6.25 ns: scan shift and capture,
                       test enables, four-state reset, power reports with
                       their targets, the model checker's proofs and the
                       floorplan against release 1.1. All passed in the
                       same run, and every bad input failed as required
Time                   76 min 46 s for ``make signoff``
Scan capture           ``make scan-capture``: 256 random states in the eight
                       chains of the routed netlist, one capture edge, all
                       10,760 flops compared with the synthesized netlist.
                       It fails on an inverted flop input and on two swapped
                       chain positions (Design for test, Scan capture check)
Hand-off               ``make handoff`` on a clean clone of 068ef46 (the
                       same layout) in 33 min 51 s with every check passed,
                       and ``handoff-check-fails`` and ``handoff-equivalence``
                       passed in 2 min 51 s
Run records            Clock tree of release 3.1, Release 3.1 candidate
                       build
=====================  ====================================================

.. image:: images/clock_arrivals_3_1.png
   :width: 440
   :alt: clk register arrivals of the release 3.1 layout by location

The picture shows the ``clk`` arrivals by location at the slow corner, blue
early and red late at 0.35 ns either side of the mean. It is generated by
``make clock-tree`` (its last step, ``make clock-picture``) on the main line's
layout (final DEF SHA-256 1d21fce8...). Its ``clk`` row at the slow corner is
the one measured on the layout of 122736e in the run record Clock tree of
release 3.1 (mean 2.160 ns, spread 0.225 ns).

The candidate rebuilds from a clean checkout of the main line. Its release run
used commit 30bcf64::

    git worktree add ../monazite-dem-3.1 30bcf64 && cd ../monazite-dem-3.1
    make signoff    # layout, both release sign-off runs, own checks at both periods
    make handoff    # views in build/handoff

The candidate misses three targets (run record Clock tree of release 3.1).
The ``hclk`` spread and the SRAM hold cells were each tried three ways or
more, and the clock power at two slew aims only, because the stock aim missed
the insertion delay target at the tree stage and was not priced.

- ``hclk`` spread 0.096 ns against 0.03 ns. The builder takes one slew aim
  for both clocks, and a trim buffer's delay is coarser than the band.
- Clock tree power above release 3.0's. 793 tree cells sit between the root
  gates and the unit gates, against 589 in 3.0, and those run at nearly
  every cycle with four slots busy.
- 392 hold cells on 333 SRAM inputs against 377 on 316. The earliest point of
  a gated branch is its gate's output, and release 3.0's cheap hold at the
  burst buffers came from their branch being late.

Open items of the candidate, besides the block's known limits (monazite-dem,
Known limits and open items):

- ``hclk`` lags ``clk`` by 0.395 ns at the slow corner after routing, since
  its balance chain is sized on estimates. Shift hold is met (C-3).
- The whole 160 MHz run without the release bars, with the kit's extra DRC
  rules, was not run on the candidate's layout.
- DRC density, test patterns (ATPG) and a stuck-at coverage figure are not
  produced, because the flow has no ATPG tool.
- The ECO stage has not run on release 2.0's, 3.0's or the candidate's
  database.
- Mutant 91 survives.

Release 3.0
-----------

=====================  ====================================================
Release commit         8c29704
Change                 the layout is built at the 160 MHz grade's core
                       period. Synthesis and every layout stage read
                       ``flow/grade.tcl`` (6.25 ns, 0.1875 ns of setup
                       uncertainty) before the constraints. RTL, outline,
                       pins, macros and clock plan are release 2.0's
Timing at 6.25 ns      setup +0.289 ns by the sign-off's extraction and
                       +0.262 ns by the flow's (release 2.0's layout: +0.005
                       and -0.070 ns). No endpoint is below +0.25 ns, so the
                       plan's steps 2 to 5 (gain K1/K2 rebalance, K3/K4,
                       lane-pair placement, SRAM read registers) were not
                       needed (run record 160 MHz grade: closure at 6.25 ns)
Timing at 7.142 ns     setup +1.154 ns (release 2.0: +0.870 ns), hold
                       +0.080 ns at either period (+0.077 ns)
Power                  ``power_mw`` 62.76 mW at 160 MHz (goal 64.7), 54.97 mW
                       at 140 MHz (goal 59.3); four slots 58.617 and
                       51.316 mW of standard cells
Size                   46,364 cells after synthesis (release 2.0: 45,432),
                       cell area 1,171,041 um2 (1,151,685), 50.9% at the
                       floorplan and 55.1% placed (50.6%, 54.5%)
Sign-off runs          ``make signoff`` on a clean clone of 8c29704: both
                       configurations with the release bars, one after the
                       other, on the same final DEF (SHA-256 389cc503...),
                       after each configuration's record was written by a
                       partial run with ``--record`` of its own
Verdicts               ``SIGNOFF PASS monazite_dem: 30 passed`` and
                       ``SIGNOFF PASS monazite_dem_160: 30 passed``, with
                       frozen, rebuilt, levels and faults not applicable
                       in both
Own checks             at 7.142 ns and at 6.25 ns: scan shift, test
                       enables, four-state reset, power reports with their
                       targets, the model checker's proofs of mutants 105
                       and 92 and the floorplan against release 1.1, all
                       passed in the same run
Extra DRC rules        a whole run of the 160 MHz configuration without the
                       release bars on the same DEF, with the kit's extra
                       rules: ``SIGNOFF PASS monazite_dem_160: 30 passed``
                       in 73 min 50 s (drc 3 of 3)
Time                   85 min 3 s for ``make signoff`` (both runs, one
                       after the other, and the own checks beside them),
                       33 min 2 s for ``make handoff``
Equivalence            release 3.0's RTL is release 2.0's. The netlist is
                       proved equal to it by the equivalence job of ``make
                       test`` and by the sign-off's ``equiv`` check in both
                       runs
Hand-off               ``make handoff`` on a clean clone of 0436c8c, whose
                       layout and hand-off scripts are 8c29704's: GDS, LEF,
                       netlists, SPEF and Liberty at three corners,
                       stand-alone constraints for each mode, grade and
                       corner (12 files) and power reports of both grades.
                       Every check passed and failed on its bad input, and
                       the hand-off netlist is equal to the RTL
Run records            Release 3.0 build, 160 MHz grade: closure at
                       6.25 ns, Extraction: the flow against sign-off,
                       DR-5: SRAM input hold cells on the 6.25 ns layout
=====================  ====================================================

Release 3.0 rebuilds from a clean checkout of its release commit::

    git worktree add ../monazite-dem-3.0 8c29704 && cd ../monazite-dem-3.0
    make signoff    # layout, both release sign-off runs, own checks at both periods
    make handoff    # views in build/handoff

Open items of release 3.0, besides the block's known limits:

- The release runs' DRC leaves out the kit's extra rules above 10,000 cells.
  They passed in the whole run without the bars on the same DEF. Density was
  checked in neither.
- The sign-off's RTL check rests 429 of 34,177 compare points on random
  cycles.
- The flow's extraction reads a median 7.5% more capacitance a net than the
  sign-off's, mostly on short nets. The difference is kept as setup margin
  (27 ps of WNS on this layout, run record Extraction: the flow against
  sign-off).
- Mutant 91 (bit 13 of the ``FRAMES_FAILED`` counter) survives, since
  reaching it takes about 8,192 counted bursts. Scan capture and test
  patterns are not checked.
- The ECO stage has not run on release 2.0's or 3.0's database.

Release 2.0
-----------

=====================  ====================================================
Release commit         3dfcf3c
Change                 a clock gate of its own for every register group of
                       about 8 bits or more that loads on a condition, with
                       exactly that condition as its enable: 99 gates, 2,494
                       flops freed of their load multiplexer. The outline,
                       pins and macros of release 1.1 are kept
Power, typical         four slots 62.782 to 50.079 mW, one slot 20.199 to
                       14.247 mW, idle 3.507 to 2.008 mW (standard cells,
                       against the folded RTL before, run record Release
                       2.0 power), and sign-off ``power_mw`` 65.94
                       (release 1.1) to 53.95
Sign-off run           ``make signoff SIGNOFF_FLAGS=--release`` on a clean
                       clone of 3dfcf3c, after the record of its figures
                       was written by a partial run with ``--record``
Verdict                ``SIGNOFF PASS monazite_dem: 30 passed; not
                       applicable: frozen, rebuilt, levels, faults``
Own checks             scan shift, test enables, four-state reset, power
                       reports with the release 2.0 targets, the model
                       checker's proofs of mutants 105 and 92 and the
                       floorplan against release 1.1, all passed in the
                       same run
Time                   39 min 52 s for ``make signoff``, 17 min 5 s for
                       ``make handoff``
Equivalence            release 2.0's RTL proved equal to release 1.1's in
                       the three steps of the change, the loader and
                       scheduler by the open model checker and the other
                       units by the equivalence checker (``make
                       equivalence-release`` in steps 2 and 3). One
                       job on the whole netlist gave no verdict in time
                       (run record Release 2.0 power)
Hand-off               ``make handoff`` on a clean clone of 3dfcf3c: the
                       views listed under release 1.0 below, with the three
                       power reports of release 2.0, every check passed
Run records            Release 2.0 power, Release 2.0 build, Mutant 105:
                       proof attempt on the frame unit
=====================  ====================================================

Release 2.0 rebuilds from a clean checkout of its release commit::

    git worktree add ../monazite-dem-2.0 3dfcf3c && cd ../monazite-dem-2.0
    make signoff SIGNOFF_FLAGS=--release   # layout, release sign-off run and own checks
    make handoff                           # views in build/handoff

Open items of release 2.0, besides the block's known limits:

- The release run's DRC leaves out the kit's extra rules above 10,000 cells
  and checks no density. The extra rules passed in the earlier whole run on
  the same final DEF, and density was not checked.
- The sign-off's RTL check still rests 410 of 34,177 compare points on
  random cycles.
- The frame decoders and the survivor memories' addresses keep their load
  multiplexers, since they load on most cycles, and the register slave's
  handshakes and counter copy run at idle by design (0.563 mW in the
  release build).
- The ECO stage has not run on release 2.0's database.

Release 1.1
-----------

=====================  ====================================================
Release commit         a19bd4a
Change                 at two states each of the three least reliable
                       entries is tried on its late pair m - 1, m before its
                       early pair (S-4). 50 instead of 21 frames are fixed
                       at 6 dB in the model, with no loss at any SNR
ECO                    on release 1.0's routed database: 1,072 cells added,
                       934 removed, no start cell moved, 2,718 nets
                       rerouted (run record Release 1.1: the retry ECO)
Sign-off run           ``make signoff-eco SIGNOFF_FLAGS=--record`` on commit
                       a19bd4a, configuration
                       ``signoff/monazite_dem_eco.toml``
Verdict                ``SIGNOFF PASS monazite_dem_eco: 30 passed; not
                       applicable: rebuilt, levels, faults, record`` (the
                       run wrote its figures to ``runs/signoff.csv``)
Own checks             scan shift, four-state reset, power reports,
                       floorplan and equivalence of the final netlist, all
                       passed in the same run
Time                   83 min 34 s for ``make signoff-eco``, 19 min 21 s
                       for ``make handoff RELEASE=1.1``
Run records            Release 1.1: the retry ECO, Release 1.1 build
=====================  ====================================================

The hand-off of release 1.1 holds the same views as that of release 1.0
below, from the ECO's database. Its open items are the block's known limits.
Release 1.1 rebuilds from a clean checkout of its release commit, where the
change is still a patch applied to a copy of the sources::

    git worktree add ../monazite-dem-1.1 a19bd4a && cd ../monazite-dem-1.1
    make signoff-eco SIGNOFF_FLAGS=--record   # layout of 1.0, the ECO, sign-off and own checks
    make handoff RELEASE=1.1                  # views in build/eco/handoff

Release 1.0
-----------

=====================  ====================================================
Release commit         5976dcb
Sign-off run           ``make signoff`` on a clean checkout of 5976dcb, the
                       release commit itself, with an empty build folder
Verdict                ``SIGNOFF PASS monazite_dem: 29 passed; not
                       applicable: frozen, rebuilt, levels, faults,
                       record`` (the run wrote its figures to
                       ``runs/signoff.csv`` instead of comparing them)
Own checks             scan shift, four-state reset, power reports and
                       floorplan, all passed in the same run
Time                   94 min 36 s for ``make signoff``, 18 min 30 s for
                       ``make handoff``
Run record             Release 1.0 build
=====================  ====================================================

Release 1.0 rebuilds from a clean checkout of its release commit::

    git worktree add ../monazite-dem-1.0 5976dcb && cd ../monazite-dem-1.0
    make signoff      # layout, sign-off run and own checks
    make handoff      # views in build/handoff

The final DEF of such a rebuild was identical to that of the release build
(SHA-256 30be0973...), on commit 8f4c911 with the same layout scripts. Its
hand-off holds these views:

- ``monazite_dem.gds``, merged with the kit's cell and SRAM layouts
- ``monazite_dem.lef``, the abstract
- ``monazite_dem_{slow,typ,fast}.lib``, the timing models
- ``monazite_dem.v`` and ``monazite_dem_physical.v``, the netlists without and
  with the physical-only cells
- ``monazite_dem_{slow,typ,fast}.spef``, the parasitics
- ``monazite_dem_{func,shift}_{slow,typ,fast}.sdc``, stand-alone constraints
- ``power/{idle,one_slot,four_slots}.rpt``, the power reports
- ``MANIFEST.txt``, with the size, SHA-256 and origin of each file
