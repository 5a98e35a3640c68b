Release 2.0 power
=================

Release 1.1 met every power limit, but at idle half of its standard-cell power
was in the clock tree, and at full load half was in flops. Release 2.0 is a new
layout of release 1.1's RTL with lower power and the same function. We first
found where the power goes on a layout of the folded RTL, then gave the
registers that load on a condition their own clock gates.

Analysis
--------

Run A is ``make layout`` and ``make power`` on commit 72dc632, which holds
release 1.1's RTL, model, cases and bench as its sources and the flow of
release 1.0 with the ports placed from release 1.1's DEF. The unit tables are
from the power step of commit b6369a9 on the same measurement. Standard cells
at the typical corner, from the bench's activity:

==========  ==========  ===========  =========  =========  ========  ======
Run A       Clock tree  Clock gates  Flops      Logic      Total     SRAMs
==========  ==========  ===========  =========  =========  ========  ======
idle        1.543       0.080        1.632      0.253      3.507     0.001
one slot    6.166       0.767        10.352     2.913      20.199    4.099
four slots  14.545      1.533        31.711     14.993     62.782    16.728
==========  ==========  ===========  =========  =========  ========  ======

The figures are in mW and lie within 2.2% of release 1.1's layout (3.543,
20.647 and 63.764 mW). Three things stand out in the tables by unit and class
(``measure/units_by_class.rpt``, ``clock_root.rpt``, ``idle_clocked.rpt``):

- 3,212 of the 10,760 flops load through a multiplexer in front of the flop.
  They are clocked on every cycle of their branch whether they load or not,
  at 5 to 7 uW a bit, and draw 17.7 of the 31.7 mW of flops at four slots,
  6.8 mW at one slot and 1.4 mW at idle. The largest groups are the survivor
  memories' write data (256 bits), the seed estimator's angle store (240), the
  traceback engines' packing registers (448), the frame decoders' CRC
  registers (128) and the burst buffers' write data (128).
- At idle 363 flops are clocked and draw 1.608 mW. The 267 ungated ones are
  the scheduler's turn, issue and look-ahead registers (150 flops, 0.915 mW of
  flops), the loader's input, tag and sample registers (76, 0.458 mW), the root
  gates' enable registers, the synchronizers and the register slave on
  ``hclk``. The scheduler and loader also hold most of the idle clock tree
  (0.546 and 0.225 mW), because their leaf buffers run on the free clock.
- The tree above the root gates is 11 buffers (two ``sg13g2_buf_16``, eight
  ``sg13g2_buf_8``, one ``sg13g2_buf_4``) and 6,579 um of routed wire from
  ``clk`` on the south edge to the root gates near the centre, with 0.29 to
  0.61 ns of typical insertion delay (rise, min to max). It draws 0.295 mW,
  8% of idle power.

Changes weighed
---------------

=========================================  ===========================================
Change                                     Decision, from run A
=========================================  ===========================================
a clock gate for every register group of   made: 17.7 mW of flops at four slots and
8 bits or more that loads on a condition,  most of the idle flops and tree
enabled by exactly that condition
root gating nearer the clock's entry       not made: the tree above the root gates
                                           draws 0.295 mW, and the free-running
                                           registers below it must keep their clock
SRAM selects and read enables              not made: every macro is already enabled
                                           only on an access
the SRAM clock latency and its hold cells  not made: the survivor memories' logic,
(review row DR-5)                          hold cells included, draws about 0.26 mW
                                           each at four slots
clock tree construction                    not changed: the tree follows the gates,
                                           and it fell with them (below)
the register slave on ``hclk``             not made: its counter copy and handshake
                                           run at idle by design (0.528 mW); to stop
                                           them would change the function
=========================================  ===========================================

The change
----------

Every register group of about 8 bits or more that loads on a condition got
its own ``monazite_clock_gate``, with its test enable on ``scan_en`` and its
enable exactly the old load condition, clear and restart terms included. The
multiplexer goes, and registers keep their names, widths and resets. The
groups are in the scheduler and loader (17 gates), the seed estimator and
angle unit (17), the frame unit (11) and the traceback engines, survivor
memories, burst buffers, track writer and output FIFO (54). The slot counter,
which must keep the slot phase, single bits, the survivor memories' address
(it loads on three of four cycles at full load) and the frame decoders (they
load on about nine of ten cycles of a pass) are left as they were. Synthesis
infers no gates: it only considers registers on ungated clocks, 358 bits in
all, so it could not do this.

The change touched the clock plan, so it was reviewed first against the
requirements and the specification (review table, rows P-1 to P-6).

Result
------

Run B is ``make layout`` and ``make power`` on commit 1f31667 (the RTL of
release 2.0 with the flow of run A), measured again with the power step of
commit 5de8e00. The release build of release 2.0 (commit 3dfcf3c) made the same
final DEF and gave the same reports and tables:

==========  ==========  ===========  =========  =========  ========  ======
Run B       Clock tree  Clock gates  Flops      Logic      Total     SRAMs
==========  ==========  ===========  =========  =========  ========  ======
idle        1.234       0.111        0.394      0.268      2.008     0.001
one slot    4.595       0.913        5.992      2.747      14.247    4.099
four slots  11.012      1.910        22.717     14.440     50.079    16.728
==========  ==========  ===========  =========  =========  ========  ======

======================================  ===========  ===========  ==========
Figure                                  Run A        Run B        Target
======================================  ===========  ===========  ==========
four slots, standard cells              62.782 mW    50.079 mW    57.4 mW
idle, standard cells                    3.507 mW     2.008 mW     2.5 mW
idle of four slots                      5.6%         4.0%         12%
one slot of four slots                  32.2%        28.4%        35%
flops behind a clock gate               97.5%        99.6%        90%
flops with a load multiplexer           3,212        718
flops clocked at idle                   363          142
clock gates                             666          765
cells after synthesis                   50,734       45,440
standard cells placed (no fill, taps)   63,804       57,974
hold cells                              1,008        1,231
clock tree cells                        3,176        3,342
starting utilization                    52.0%        50.6%
setup, slow corner (flow's report)      +0.780 ns    +0.794 ns
hold, fast corner (flow's report)       +0.079 ns    +0.081 ns
======================================  ===========  ===========  ==========

By unit, standard cells and SRAMs together in mW (the per-slot units summed;
``measure/units_by_class.rpt`` of runs A and B):

============================  ======  ======  ======  ======  ======  ======
Unit                          Idle A  Idle B  One A   One B   Four A  Four B
============================  ======  ======  ======  ======  ======  ======
survivor memories (4)         0.000   0.000   5.110   4.827   20.806  19.709
lanes (2)                     0.002   0.002   3.322   3.277   14.301  14.156
frame unit                    0.004   0.004   3.423   2.702   9.312   8.164
gain unit                     0.010   0.015   1.107   1.079   8.026   7.918
traceback engines (4)         0.056   0.088   1.831   0.688   7.219   2.534
seed estimator                0.001   0.001   1.602   0.547   5.681   1.969
track FIFO                    0.002   0.002   1.118   1.008   4.139   3.866
burst buffers (4)             0.000   0.000   2.091   1.015   3.304   2.610
scheduler                     1.635   0.416   1.702   0.953   1.916   1.505
loader                        0.770   0.256   1.311   0.476   1.795   1.457
track writer                  0.000   0.000   0.281   0.207   0.987   0.774
lane control                  0.009   0.009   0.251   0.257   0.611   0.622
register slave                0.528   0.563   0.534   0.567   0.540   0.576
tree above the root gates     0.295   0.329   0.295   0.329   0.295   0.329
frame FIFO                    0.000   0.000   0.082   0.052   0.274   0.182
root gates and enables        0.153   0.245   0.193   0.278   0.235   0.321
reset synchronizer            0.039   0.077   0.039   0.077   0.039   0.077
cells that drive only ports   0.000   0.000   0.007   0.009   0.030   0.035
total                         3.509   2.009   24.298  18.346  79.510  66.807
============================  ======  ======  ======  ======  ======  ======

The traceback engines, the seed estimator, the scheduler and the loader gain
most. A few units gain a little, because their leaf buffers now feed gates
on the free clock, which the attribution gives to the unit of their sinks.

At idle, 142 flops still clock: the register slave's 125 (its handshake and
counter copy on ``hclk``), the root gates' enable registers, the synchronizers,
the slot counter and the loader's ready and valid flags. The gates add 223 hold
cells, on direct paths between gated subtrees that lost their multiplexer
(review P-4). At the SRAM inputs, ``make sram-clocks`` in the release 2.0
hand-off build counts 510 hold cells on 360 pins, some in chains, against 281
single cells in release 1.1, so review row DR-5 is open again.

In the sign-off's own timing of run B's layout, the worst setup slack of the
new enables at the slow corner is +1.403 ns, at ``u_loader.u_tag_gate`` from
``smp_valid``, and the worst of any path is +0.870 ns, in the gain unit (review
P-1). The worst hold slack at a gate's enable at the fast corner is +0.195 ns,
at the register slave's read gate from ``ahb_hwrite``.

Equivalence with release 1.1
----------------------------

The change must keep release 1.1's function bit for bit. ``make
equivalence-release`` proves the synthesized netlist of the checkout against
release 1.1's RTL (commit dd548a4). On the whole release 2.0 netlist the
equivalence checker was stopped with no verdict after 127 minutes of a
180-minute budget, so the change was proved in the three steps in which it was
written, each against the RTL before it. For steps 2 and 3, a working copy
of commit 7c9ac5a took the step's RTL (``git checkout COMMIT -- rtl/``) and
ran::

    make equivalence-release RELEASE_REF=REFERENCE THREADS=3 RELEASE_WALL_S=10800

and then the equivalence job of ``make equivalence`` on the same synthesized
netlist against the step's own RTL, with its hints and a budget of 3,600 s.
The first proves the step's netlist equal to the RTL before the step, the
second the same netlist equal to the step's own RTL, so the two RTLs are equal
(with ``scan_en`` held at 0, as both jobs hold it).

======  ===========================================  =========  =========  ==================
Step    Change                                       RTL        Reference  Result
======  ===========================================  =========  =========  ==================
1       loader and scheduler                         c56d4da    dd548a4    model checker
                                                                           (below); the
                                                                           equivalence checker
                                                                           had no verdict
2       seed estimator, angle unit, frame unit       a5258f8    c56d4da    equal, both jobs
3       traceback engines, survivor memories,        1f31667    a5258f8    equal, both jobs
        burst buffers, track writer, output FIFO
======  ===========================================  =========  =========  ==================

Commit 1f31667 holds release 2.0's RTL. Steps 2 and 3 each finished within
11 minutes, run side by side on the loaded machine. Step 1's job was stopped
with no verdict after 68 minutes, and the same step split into the loader
(fce6bf5) and the scheduler (c56d4da) after 45 minutes each, so the loader
and scheduler were proved with the open model checker, unit by unit, as
below. The top's only change in step 1 ties the loader's new test enable to
``scan_en``, which both proofs hold at 0.

Equivalence of the loader and scheduler
---------------------------------------

The equivalence checker's step with the loader and scheduler against release
1.1's RTL had no verdict after 40 min, so we proved these two units with the
open model checker flow of the frame unit (Open model checker on the frame
unit, in Mutant 105: proof attempt on the frame unit).
``tests/formal/unit_equivalence.sh`` takes a unit, an old commit, parameters
and an output folder. It builds a miter of the unit in the old commit
(dd548a4, release 1.1) against the unit in the checkout:

- Each copy is the unit as its own top with a harness. The instances in
  ``monazite_dem`` set no parameters, so none are given. The harness holds
  ``rst_n`` low for the first two cycles and leaves it free after them, ties
  ``test_enable`` to 0 where the unit has it (release 1.1's loader has no such
  port), and leaves every other input free in every cycle. All outputs are
  compared in every cycle.
- The loader has two clocks. ``clk_free`` is the root clock, and ``clk`` is
  driven from it through a clock gate in the harness with a free enable, as
  the chip drives it from the loader's root gate.
- Both copies read the checkout's ``monazite_clock_gate`` and a box for
  ``sg13g2_slgcp_1``. Each flop behind a gate becomes a flop on the root clock
  with the gate's enable, and registers without a reset take the same free
  value in both copies at power-up, as in the frame unit's flow.
- ABC merges the register pairs with ``&scorr``. With no flop left, a SAT
  proof (``iprove``) closes the miter. Otherwise a bounded search and then PDR
  run, and a counterexample, a time-out or no verdict fails the check.

We ran ``make formal-units formal-units-fails`` on commit 826cc57 with Yosys
0.69 and its ABC, on the shared machine at a load of about 15 on 15 cores. All
four runs took 13.7 s together. The results are in ``build/formal_units/``.

====================  ==========  ==========  ===========  ==============  ======
Run                   Gates       Shared      Flops in     Flops after     Time
                      (old, new)  power-up    the miter    ``&scorr``
====================  ==========  ==========  ===========  ==============  ======
loader                1, 7        119         277          0               3 s
scheduler             8, 19       482         1105         0               3 s
loader control        1, 7        119         277          47              3 s
scheduler control     8, 19       482         1105         65              5 s
====================  ==========  ==========  ===========  ==============  ======

The gate counts include the harness's gate on the loader's ``clk``, so the
change added 6 gates in the loader and 11 in the scheduler. Every register
pair merged, as expected with registers that keep their value in every cycle,
and the pairwise register assertions with 1-induction were not needed::

    miter : i/o =  214/    2  lat =    0  and =      0  lev =  0
    UNSATISFIABLE  Time =     0.02 sec
    unit_equivalence: monazite_loader against dd548a4, outputs equal for all time, 3 s
    miter : i/o =  672/    2  lat =    0  and =      0  lev =  0
    UNSATISFIABLE  Time =     0.01 sec
    unit_equivalence: monazite_sched against dd548a4, outputs equal for all time, 3 s

The controls widen one gate enable in a copy of the new unit. In the loader,
``u_tag_gate`` loads on ``accept`` alone (line 90, ``smp_first`` dropped), and
in the scheduler ``u_read_gate`` loads on ``decide_valid`` alone (line 241,
``!decide_sym[0]`` dropped). Both must give a counterexample, and both did::

    Output 0 of miter "reduced" was asserted in frame 4. Time =     0.02 sec
    unit_equivalence: monazite_loader against dd548a4, new copy edited, outputs differ, counterexample in cex.txt, 3 s
    Output 0 of miter "reduced" was asserted in frame 13. Time =     0.05 sec
    unit_equivalence: monazite_sched against dd548a4, new copy edited, outputs differ, counterexample in cex.txt, 5 s

The following is not checked:

- The clock gates are modelled as enables on a clean clock. The latch timing of
  ``sg13g2_slgcp_1`` and glitches on its enable are for timing sign-off.
- ``test_enable`` is 0 only, so scan mode is not compared.
- Only the loader and scheduler were proved here, on their RTL. The other
  changed units rest on the equivalence checker's steps, and the netlist on
  the release's own equivalence run.
- The loader's ``clk`` may be gated in any pattern, which covers what the chip
  does, but the chip's own enable for it is not part of this check.
