Hand-off equivalence of release 3.1
===================================

Until release 3.1 the hand-off netlist was proved against the RTL in one
job, with the synthesis hints. In the hand-off build of the release 3.1
candidate that job gave two verdicts on one netlist. At four threads, beside
the release run, it ran out of its 3,600 s with 63 compare points undecided.
At eight threads alone it proved equivalence in 1 min 52 s. A hand-off check
whose verdict follows the thread count and the load cannot be repeated by the
chip team, so we looked for the points and changed the proof.

The undecided points
--------------------

The 63 points are the stage-3 registers of one lane: ``s3_error_q`` (10
bits), ``s3_reliability_q`` (5), ``s3_base_phase_q`` (10),
``s3_base_theta_q`` (10), ``s3_freq_q`` (12), ``s3_metric_q`` (14),
``s3_decision_q`` and ``g_level.s3_level_q``. The checker reports each cone
as about 6,000 gates over 69 inputs and registers. It is the lane's
compare-select and phase update. Fourteen of the 20 worst setup endpoints at
6.25 ns end in these registers (31 to 35 cells deep, +0.482 ns and up, ``make
paths-forecast`` on the release layout), so repair worked hardest there.

The checker first follows the hints from synthesis stage by stage. On the
netlist after scan stitching this ladder decides every point (4,142
compared, 29 s at four threads). On the hand-off netlist it leaves these 63
points, and the checker then searches them without the hints. That search
took 105 s at eight threads alone, and did not end within 1,800 s at four
threads (run E0 below), nor within 3,600 s at four threads beside the release
run. Which lane is left depends on the reference's register numbering: lane
1 in the first run, lane 0 in the reruns.

``scripts/netlist_cones.py`` compares each register's logic cone in two
netlists. Between the netlist after scan stitching and the hand-off
netlist (hand-off build of 42457ca), the stage-3 cones of lane 0 are the
largest in the lane and the most changed by the layout's repair:

==========================  =========  ===============  ===========  ==========
registers                   registers  cells in a cone  resized (%)  added (%)
==========================  =========  ===============  ===========  ==========
``s3_error_q``              10         2,032            25.7         2.7
``s3_reliability_q``        5          1,528            32.6         2.8
``s3_base_phase_q``         10         1,510            30.8         2.8
``s3_base_theta_q``         10         1,449            32.3         2.9
``s3_freq_q``               12         1,439            32.2         2.9
``s3_metric_q``             14         1,388            32.2         3.1
``s4_phase_q``              10         517              11.1         1.4
``sw_entry``                16         322              10.9         1.4
``s2_rot_i_q``              9          519              1.0          1.9
==========================  =========  ===============  ===========  ==========

The layout resized about a third of these cones' cells and added buffers
and inverters to about 3%. The hints follow the synthesized netlist's
structure, so they no longer cut these cones into small steps. Lane 1's
cones changed alike (15,394 of 67,792 cone cells resized and 1,862 added
over its 42 widest registers, against 20,096 and 1,886 in lane 0), so the
hard points are not a fault of one lane but of the deepest cones.

The proof in two steps
----------------------

``make handoff-equivalence`` now proves in two steps at a pinned four
threads, as a block owner does:

#. The RTL against the netlist after scan stitching, the target that
   ``make test`` also runs (``make equivalence``). Synthesis hints
   decide every point here.
#. That netlist against the hand-off netlist, register by register. The
   layout adds buffers, hold cells and clock tree cells and resizes cells,
   but never moves or merges a register, so every register, lockup latch
   and clock gate pairs by name. Ports, ``scan_en`` and the chains are
   compared too, with no constant held.

The hand-off build writes both verdicts into ``equivalence.log`` and the
manifest quotes them. ``make handoff-equivalence-fails`` turns the first
two-input NAND gate of the hand-off netlist into an AND gate and requires
the second step to find a difference. It is part of ``make
handoff-check-fails``.

Runs
----

All runs are on the hand-off netlist of the build of 42457ca (the same final
DEF as the release, SHA-256 1d21fce8...) unless the row says otherwise.

====  ====================================================  =======  =================================
run   job                                                   threads  result
====  ====================================================  =======  =================================
A     RTL against the hand-off netlist, beside the release  4        no verdict after 3,600 s,
      run (candidate hand-off build)                                 63 points open
B     RTL against the hand-off netlist, alone               8        equivalent, 105 s
E0    RTL against the hand-off netlist, beside a layout     4        no verdict after 1,794 s (budget
      run and, for its last 8 minutes, the release run               1,800 s), 150 points open
E3    RTL against the netlist after scan stitching          4        equivalent, 29 s, ladder decides
                                                                     every point
E1    netlist after scan stitching against the hand-off     4        equivalent register by register,
      netlist                                                        1.4 s
E1b   the same with one NAND gate turned into AND           4        not equivalent, 2.5 s; the
                                                                     diagnosis names the changed gate
R     hand-off build on a clean clone of the release        4        both steps equivalent, 23 s and
      commit e5bda94, beside its release run                         1 s; the inverted gate fails the
                                                                     second step
====  ====================================================  =======  =================================

Run R is the release's hand-off build: ``make handoff handoff-check-fails``
on a clean clone of e5bda94 took 33 min 33 s, while ``make signoff`` ran on
another clean clone of the same commit. Before that, the new target took 26 s
and 2 s at four threads on the build of 42457ca
(``make handoff-equivalence handoff-equivalence-fails``, 56 s with a
repeated synthesis).

Open
----

- The single proof from the RTL to the final netlist stays undecided at
  four threads. The ECO stage's own equivalence check (``make
  eco-equivalence``) is such a proof and was not changed. On a patch that
  touches the stage-3 cones it may need eight threads or the two steps.
- The second step relies on the first: a fault that synthesis or scan
  stitching put into the netlist after scan stitching is found by the first
  step only.
