Release 3.1 candidate build
===========================

The candidate is release 3.0's RTL with the clock tree built to the plan of
the record Clock tree of release 3.1. Its layout is that of commit 122736e
(final DEF SHA-256 47e1271c...), and every later commit of the candidate
changes documents, hand-off tables or records only. The same DEF came out
of builds with 7 and 8 threads.

Records of the figures
----------------------

A release run compares its figures with ``runs/signoff.csv`` within 2% and
refuses ``--record``, so each configuration's rows were written first, on the
candidate's layout, by a partial run with ``--record`` of its own: ``--only
lock,design,bench,size,placement,routing,power,slack,exceptions,constrained
--record``, in two working copies of commit 6ab3a69 with a copy of the build
folder each, side by side. Both ended ``SIGNOFF PARTIAL ... 10 passed``, in
15 min 57 s and 15 min 37 s. The two sets of rows were merged into the file
and committed as dd7176d. Against release 3.0's rows, ``power_mw`` rose from
54.97 to 56.19 mW at 140 MHz and from 62.76 to 64.14 mW at 160 MHz, setup
slack from +1.154 to +1.241 ns and from +0.289 to +0.375 ns, and hold slack
fell from +0.080 to +0.041 ns.

A first ``make signoff`` on a clean clone of 122736e was stopped after
14 minutes, before any verdict, because the rows of ``runs/signoff.csv``
were still release 3.0's and the record check would have failed on them.

Release run
-----------

``make signoff`` on a clean clone of commit 30bcf64, with four threads: the
layout from an empty build folder, then both configurations with the release
bars one after the other, beside the own checks at 7.142 ns and then at
6.25 ns. The 140 MHz run::

    PASS  slack        42 of 42 items passed, 619 s
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 1714 s
    SIGNOFF PASS monazite_dem: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +1.241 ns, hold +0.041 ns at the fast corner in both
modes, ``power_mw`` 56.19 mW (clock 12.68 mW), static IR drop 0.085%
(1.02 mV), clock-pin slew 87.7 ps at the typical corner, ``clk`` arrivals
2.151 ns slow and ``hclk`` 2.538 ns slow. The 160 MHz run on the same DEF::

    PASS  lvs          11 of 11 items passed, 1165 s
    PASS  power        4 of 4 items passed, 1746 s
    PASS  drc          3 of 3 items passed, 1820 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 2030 s
    PASS  mutants      2 of 2 items passed, 2099 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.375 ns, hold +0.041 ns, ``power_mw`` 64.14 mW against
the goal of 64.7 mW (clock 14.46 mW), static IR drop 0.097% (1.17 mV).
``make signoff`` took 76 min 46 s and ended with status 0.

Own checks
----------

Every own check passed at both periods, and each bad input failed as
required, scan capture included. The power reports, four slots, typical,
standard cells, with release 3.0's from a rebuild of its layout (final DEF
SHA-256 389cc503..., as released) measured by the same ``make power`` at
both periods:

======================  ===========  ===========  ===========  ===========
mW                      3.0 140 MHz  3.1 140 MHz  3.0 160 MHz  3.1 160 MHz
======================  ===========  ===========  ===========  ===========
clock tree              11.385       12.569       12.997       14.342
flops                   22.787       22.831       26.031       26.081
logic                   15.220       15.398       17.392       17.594
clock gates             1.925        1.923        2.198        2.196
total                   51.316       52.719       58.617       60.212
idle                    1.995        2.001        2.257        2.256
======================  ===========  ===========  ===========  ===========

The clock tree draws more, not less. By tree cells and the gates above them
(140 MHz, four slots)::

    gates above  release 3.0           release 3.1
    none          110 cells, 1.196 mW   114 cells, 1.191 mW
    one (root)    589 cells, 4.989 mW   793 cells, 6.087 mW
    two           2,648 cells, 5.198 mW 2,013 cells, 5.289 mW

The cells between the root gates and the unit gates, which run at nearly
every cycle with four slots busy, grew by 204 and 1.1 mW. The slew aim of
0.18 ns drew 11.940 mW at 140 MHz on a layout that sign-off would have
failed on its clock-pin slew, and the stock aim gives release 3.0's tree.

Hand-off
--------

``make handoff`` on a clean clone of 068ef46, whose layout is 122736e's, took
33 min 51 s with four threads and passed every check, including the timing
model against flat timing at all three corners of both grades. ``make
handoff-check-fails handoff-equivalence`` in the same clone passed in
2 min 51 s. The integration notes' generated tables come from this build.

CI
--

``.ci/run`` on a clean clone of 30bcf64 passed in 12 min 9 s, beside the
release run and the hand-off.

Not run
-------

The whole 160 MHz run without the release bars, with the kit's extra DRC
rules, was not run on the candidate's layout. DRC density was not checked.

Second build
------------

The main line then kept the candidate's tree, after the clock power attempt
of the record Clock tree of release 3.1 (section Clock power, build) did not
bring the tree below release 3.0's, and added the ``hclk`` balance stage
after routing. Its layout, final DEF SHA-256 1d21fce8..., came out the same
from four threads in the main build, in the hand-off clone and in the
release run. Against the first build it removes three ``hclk`` balance
buffers and upsizes one, and reroutes three nets.

The records were written first, by partial ``--record`` runs of commit
e3ed085 in two working copies side by side, ``SIGNOFF PARTIAL ... 10
passed`` in 16 min 9 s (140 MHz) and 15 min 35 s (160 MHz), and committed
as 9dcf0c5. Against the first build's rows ``power_mw`` moved by 0.005 mW
and the wire length by 0.02%.

``make signoff`` on a clean clone of 9dcf0c5 with four threads took 87 min
38 s and ended with status 0::

    SIGNOFF PASS monazite_dem: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS monazite_dem_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are the first build's: setup +1.241 ns at 140 MHz and
+0.375 ns at 160 MHz, hold +0.041 ns, ``power_mw`` 56.19 and 64.14 mW
(clock 12.68 and 14.47 mW in the sign-off's own split), IR drop 0.085% and
0.097%, clock-pin slew 87.7 ps. The run took 11 minutes longer than the
first build's because a hand-off build and its equivalence job ran beside
it. Every own check passed at both periods, and every bad input failed as
required. The capture check ran 380 patterns, 256 random and 124 targeted,
and all 10,760 flops captured a new value. The power reports, four slots,
typical, standard cells:

======================  ===========  ===========  ===========  ===========
mW                      3.0 140 MHz  3.1 140 MHz  3.0 160 MHz  3.1 160 MHz
======================  ===========  ===========  ===========  ===========
clock tree              11.385       12.574       12.997       14.347
total                   51.316       52.724       58.617       60.217
idle                    1.995        2.006        2.257        2.260
one slot                28.7%        28.8%        28.7%        28.8%
======================  ===========  ===========  ===========  ===========

``make clock-tree`` on the layout: ``clk`` 0.225 ns slow and 0.101 ns fast,
0.441 ns earliest to latest, mean 2.160 ns; ``hclk`` mean 2.179 ns slow
(+0.019 ns from ``clk``) and 0.932 ns fast (-0.027 ns), spread 0.096 ns.
``make paths-forecast``: hold +0.041 ns, 392 hold cells on 333 SRAM inputs.

``make handoff`` on a clean clone of 42457ca (same layout) took 34 min 6 s
with every check passed, and ``make handoff-check-fails`` passed. Its
``handoff-equivalence`` at four threads, beside the release run, ended
without a verdict after its 3,600 s budget, with 63 compare points
undecided. Run again alone with eight threads it proved the hand-off
netlist equal to the RTL in 1 min 52 s. Both runs are kept in this record;
the first is a failed check, not a pass.

After the release run, a whole run of the 160 MHz configuration without the
release bars, so with the kit's extra DRC rules, on the same DEF in the same
clone (``signoff run signoff/monazite_dem_160.toml -j 4``, output folder of
its own) gave ``SIGNOFF PASS monazite_dem_160: 30 passed`` in 75 min 10 s,
drc 3 of 3 with density not checked. ``.ci/run`` on a clean clone of 0b5c980
passed in 10 min 8 s.

Release run of 3.1
------------------

The release commit e5bda94 adds the hand-off equivalence in two steps (run
record Hand-off equivalence of release 3.1) and the compact derivative's
locked limits, which no configuration of the release includes, to the second
build. Its layout scripts, constraints and RTL are the second build's.
``make signoff`` on a clean clone of e5bda94 with four threads took
80 min 30 s and exited 0, with ``make handoff handoff-check-fails`` running
on another clean clone of the same commit beside it for its first 34 minutes.
The final DEF is the second build's, SHA-256 1d21fce8..., and the final
netlist 91b60a8c...::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  ir           2 of 2 items passed, 1964 s
    PASS  lvs          11 of 11 items passed, 2030 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are the second build's to the last digit: setup +1.241 ns at
7.142 ns and +0.375 ns at 6.25 ns, hold +0.041 ns in both modes,
``power_mw`` 56.19 and 64.14 mW, static IR drop 0.085% and 0.097%, 58,230
placed cells. The own checks passed at both periods, and every bad input
failed as required, the balance stage's included (``hclk`` +0.020 ns slow
and -0.027 ns fast against a target of 1 ps). From ``make power`` in the
same run::

    idle_cells_mw 2.006 / 2.260      one_slot_of_full_pct 28.8 / 28.8
    clock tree    12.574 / 14.347 mW (four slots, typical, 140 / 160 MHz)

The hand-off build took 33 min 33 s and passed every check, with both
equivalence steps (23 s and 1 s) quoted in its manifest and the inverted gate
failing the second step. ``make handoff-tables`` on it left the integration
notes' tables unchanged.
