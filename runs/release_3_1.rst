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
