Release 3.2: one set decides each sample 0
==========================================

Release 3.2 mends the sample loader so that ``CTRL.run`` and
``CTRL.slot_en`` come from the same configuration set for each sample 0
(specification, Configuration of a burst; interface notes, Sample input), and
lays the block out again with that netlist. This record gives the cause, the
bench trials before and after the mend, the layout, the records of the
figures, the release run, the own checks, the hand-off and the compact
derivative laid out again with the same netlist. Every layout and sign-off
run used four threads on the 15-core machine, often beside other runs, so the
times are upper bounds.

Cause and mend
--------------

In the sample loader the slot candidates were ``cfg_slot_en[s] &
next_free[s]``, read in the cycle after a sample 0 is accepted. They decide
whether the burst is kept, its slot, the allocation that ``BURSTS`` counts
and the sample stage's writes. ``cfg_run`` entered only ``boundary_ok``,
which feeds the registered ``smp_ready`` and so acts one edge later. A set
that the core captured at ``clk`` edge C and that cleared ``run`` therefore
still let a burst whose sample 0 was accepted at C or C + 1 be taken,
decoded and counted; with old ``CTRL`` 0x91 and new 0xF0 that burst went to
slot 1, which only the new set enables. The candidates are now ``cfg_run &
cfg_slot_en[s] & next_free[s]``, and ``boundary_ok`` loses its ``cfg_run``
term, which the candidates now carry. No other unit reads ``cfg_run``.

Bench trials
------------

The bench allows twelve runs, so the trials end the ``config_mid`` run
(testbench notes, Runs): 14 more bursts and three sets that differ only in
``CTRL`` (0xF1, 0x91 and 0xF0). In each of seven trials a burst loads under
0xF1 or 0x91, the bench times a write of 0xF0 from the two clocks' edges so
that the core captures it at a known edge C, and holds the source so that
sample 0 of the next burst is taken at C - 1, C or C + 1, back to back behind
sample 255 or behind one sample between bursts. The case files mark the
bursts at C and C + 1 as discarded (``meta.hex`` bit 23), and the bench fails
on any of their output and on ``BURSTS``, checks the edges that took the
samples, and checks that ``smp_ready`` is low at the next boundary. The
simulator ran ``+test=config_mid`` on the RTL:

- Before the mend (the loader of d64a3db), the run failed at its end:
  ``BENCH FAIL config_mid: ... 25 frames and track packets of bursts that
  the captured set discards``, listing bursts 28, 30, 32, 34 and 36 (every
  trial at C and C + 1, from 0xF1 and from 0x91), burst 34 decoded in
  slot 1.
- After it, ``BENCH PASS`` at 7.142 and 6.25 ns (28,875 and 28,926 cycles),
  ``BURSTS`` 34. The trials alone, as a separate run before they were folded
  into ``config_mid``, also passed at 5.5, 6.9 and 7.5 ns.
- The other eleven runs passed unchanged on the mended RTL, and the sign-off's
  function group (``make function``, bench, coverage and mutants) passed.

The loader's proof against release 1.1 (``make formal-units``) failed on the
mend with a counterexample in its first frame, as it must. Its reference copy
now gets the same one-line change, and the loader is then equal to release
1.1's for all time; its control still differs.

Layout
------

The release's tree stage stopped on its check of the SRAM clock taps with
the mended netlist::

    [INFO FLW-0055] clk registers: mean 2.271 ns, spread 0.122 ns before the SRAM taps, 2.276 and 0.170 ns after
    [ERROR FLW-0056] the SRAM taps widen the clk registers' spread by 0.047 ns

The compact derivative had stopped on the same check and was closed by
keeping the taps off the clock gates' outputs (run record Compact
derivative, closure). The release now takes the same three settings
(``flow/release/cts.tcl``), and the tree stage reads ``0.122 ns before the
SRAM taps, 2.272 and 0.122 ns after``. The layout then routed with no router
violation, with the flow's own setup +0.226 ns at 6.25 ns and hold
+0.046 ns. ``make layout`` from synthesis took 2 min 35 s, and the final DEF
(SHA-256 62cdb9ee...) and netlist (aea3f7c9...) came out the same in the
working copy and in both clean clones of the release commit.

Records of the figures
----------------------

A release run compares its figures with ``runs/signoff.csv`` and refuses
``--record``, so each configuration's rows were written first by a partial
run with ``--record`` of its own (``--only lock,design,bench,size,placement,
routing,power,slack,exceptions,constrained``), each in a working copy of
28dbcaf with a copy of the build folder, side by side. A first attempt on
5b49b5f stopped in the design check, because the race trials were then a
thirteenth bench run and the sign-off allows twelve; the trials were folded
into ``config_mid`` before the records were written.

============  ==========  ====================  =================================
config        time        verdict               figures against the earlier rows
============  ==========  ====================  =================================
140 MHz       7 min 13 s  PARTIAL, 10 passed    ``power_mw`` 55.70 (56.19) mW,
                                                setup +1.157 (+1.241) ns, hold
                                                +0.041 ns
160 MHz       7 min 30 s  PARTIAL, 10 passed    ``power_mw`` 63.59 (64.14) mW,
                                                setup +0.292 (+0.375) ns
compact       7 min 2 s   PARTIAL, 10 passed    ``power_mw`` 62.99 (62.65) mW,
                                                setup +0.377 (+0.319) ns, hold
                                                +0.069 (+0.071) ns
============  ==========  ====================  =================================

Cells after synthesis rose from 46,364 to 46,811, and the release's cell area
fell from 1,168,078 to 1,163,988 um2. The rows were committed as b296d96, the
release commit.

Release run
-----------

``make signoff THREADS=4 SIGNOFF_JOBS=4`` on a clean clone of b296d96 with an
empty build folder: synthesis and the layout, then both configurations with
the release bars one after the other, beside the own checks at 7.142 ns and
then at 6.25 ns. ``make handoff handoff-check-fails`` ran on a second clean
clone of the same commit beside it for its first 19 minutes, and ``.ci/run``
on a third for 8 minutes. ``make signoff`` took 44 min 18 s and exited 0.
The final DEF is SHA-256 62cdb9ee... and the final netlist aea3f7c9..., as
in the working copy and in the hand-off clone. Report lines of the 140 MHz
run::

    PASS  slack        42 of 42 items passed, 351 s
    PASS  clocks       16 of 16 items passed, 570 s
    PASS  lvs          11 of 11 items passed, 866 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  power        4 of 4 items passed, 990 s
    PASS  gatesim      24 of 24 items passed, 1026 s
    PASS  ir           2 of 2 items passed, 1186 s
    PASS  mutants      2 of 2 items passed, 1262 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +1.157 ns, hold +0.041 ns at the fast corner in both
modes, ``power_mw`` 55.70 mW (clock 12.43 mW), static IR drop 0.064%
(0.77 mV) on ``VDD`` and 0.053% on ``VSS``, clock-pin slew 87.2 ps at the
typical corner, mutants 30 of 30 and 17 of 20 (91, 92 and 104 survive in
control logic, as before), coverage 99.0% of lines and 97.9% of branches.
The 160 MHz run on the same DEF::

    PASS  slack        42 of 42 items passed, 266 s
    PASS  power        4 of 4 items passed, 572 s
    PASS  lvs          11 of 11 items passed, 620 s
    PASS  clocks       16 of 16 items passed, 838 s
    PASS  ir           2 of 2 items passed, 892 s
    PASS  drc          3 of 3 items passed, 1131 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.292 ns, hold +0.041 ns, ``power_mw`` 63.59 mW against
the goal of 64.7 mW (clock 14.18 mW), static IR drop 0.073% (0.88 mV) on
``VDD`` and 0.060% on ``VSS``.

Own checks
----------

Every own check passed at both periods in the release run, and each bad input
failed as required: scan shift and its broken chains, scan capture (389
patterns, all 10,760 flops compared) and its inverted, swapped and closed-gate
inputs, four-state reset, test enables (765 gates on ``scan_en``), the power
reports and their bad inputs, the model checker's proofs (mutants 105 and 92
proved equal, the loader and scheduler equal to release 1.1 with the loader's
mend in the reference, each control differing), the floorplan check and the
``hclk`` balance stage's bad input. The power reports, four slots, typical,
standard cells, against release 3.1's release run:

======================  ===========  ===========  ===========  ===========
mW                      3.1 140 MHz  3.2 140 MHz  3.1 160 MHz  3.2 160 MHz
======================  ===========  ===========  ===========  ===========
clock tree              12.574       12.322       14.347       14.057
total                   52.724       52.182       60.217       59.596
idle                    2.006        1.870        2.260        2.103
idle share of four      3.8%         3.6%         3.8%         3.5%
one slot of four        28.8%        28.6%        28.8%        28.6%
======================  ===========  ===========  ===========  ===========

The release 3.1 column is that of its README at commit c3013f3.

On the same layout, in the working copy: ``make clock-tree`` gives the
``clk`` registers' midway arrivals a spread of 0.185 ns slow, 0.174 ns
typical and 0.151 ns fast, 0.393 ns from the earliest early to the latest
late arrival at the slow corner, and a mean of 2.077 ns; ``hclk`` spreads
0.111 ns slow, with its mean equal to ``clk``'s slow and 0.006 ns after it
fast. The fast spread is 1 ps over the plan's 0.15 ns. Its latest registers
are ``u_bbuf1``'s read-data capture registers behind their capture gate
(late arrival 0.994 ns), its earliest the ungated trace enables (early
arrival 0.757 ns); without the 20 latest registers it would be 0.140 ns.
The layout was not changed for it. ``make sram-clocks paths-forecast``: the
SRAMs lead their launching registers by 0.47 to 0.64 ns slow and 0.21 to
0.26 ns fast, 480 hold cells sit on 423 of the 472 SRAM inputs, and the
layout holds 892 hold cells in all (release 3.1: 392 on 333, 928).

Hand-off
--------

``make handoff handoff-check-fails THREADS=4`` on a clean clone of b296d96
took 18 min 35 s beside the release run and exited 0. Both equivalence steps
passed (the RTL against the netlist after scan stitching in 15 s, that
netlist against the hand-off netlist register by register in 1 s), every
constraint file passed its check, and every bad input failed. The timing
model's comparison with flat timing, which the hand-off reports and does not
judge, reads two arc classes optimistic by 0.006 ns, both of ``clk`` at the
slow corner in both grades (setup at the inputs, earliest outputs); every
other class lies within 0.005 ns or is pessimistic. In release 3.1's build
every class did. ``make handoff-tables`` in the same clone rewrote the
integration notes' generated tables from this build.

Compact derivative
------------------

The compact derivative lays out the same synthesized netlist, so it was laid
out again with the mend (``make layout VARIANT=compact``, 2 min 54 s in the
working copy): the tree stage passed its tap check, the route had no router
violation, and the flow read setup +0.311 ns at 6.25 ns and hold +0.070 ns.
Its final DEF (SHA-256 a594f15c...) came out the same in the working copy
and in two clean clones of b296d96.

- Whole run, ``make signoff-run VARIANT=compact`` on a clean clone of b296d96
  after the release run, 16 min 18 s to its last check::

      PASS  slack        42 of 42 items passed, 374 s
      PASS  lvs          11 of 11 items passed, 445 s
      PASS  drc          3 of 3 items passed, 733 s
      PASS  clocks       16 of 16 items passed, 737 s
      PASS  ir           2 of 2 items passed, 825 s
      PASS  mutants      2 of 2 items passed, 978 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS monazite_dem_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Setup +0.377 ns, hold +0.069 ns, ``power_mw`` 62.99 mW (clock 13.86 mW),
  static IR drop 0.252% on ``VDD`` and 0.266% (3.19 mV) on ``VSS``,
  clock-pin slew 85.2 ps, 57,954 cells, 70.5% utilization.
- Own checks at 6.25 ns (``make -j 2 own-checks VARIANT=compact`` in the
  working copy, on the same DEF): all passed and every bad input failed.
  Idle 2.007 mW, 3.4% of four slots idle and 28.4% with one slot, 99.6% of
  flops gated; ``clk`` spread 0.180 ns slow and 0.148 ns fast, 0.388 ns from
  earliest to latest, mean 2.073 ns; ``hclk`` mean 0.007 ns after ``clk``'s
  slow and 0.019 ns fast, spread 0.100 ns; clock tree 13.710 mW at four
  slots. The same checks started in the clone beside the whole run stopped
  at once: two makes in one build folder wrote the synthesis stamp together
  (``mv: cannot stat 'build/synth/inputs.sha.new'``), the collision that
  ``make signoff-runs`` avoids by calling the command directly. Run again
  alone in the clone after the whole run (``make -j 4 own-checks
  VARIANT=compact``, 4 min 38 s), they passed with the same figures.
- ``make sram-clocks paths-forecast VARIANT=compact``: the SRAMs lead their
  launching registers by 0.46 to 0.69 ns slow and 0.22 to 0.28 ns fast, 498
  hold cells sit on 436 SRAM inputs, 900 hold cells in all.
- ``make handoff handoff-check-fails VARIANT=compact`` on a third clean clone
  of b296d96, beside the whole run: passed in 9 min 23 s, with both
  equivalence steps (13 s and 1 s) and every bad input failing.
