Compact derivative, closure
===========================

The compact derivative (floorplan notes, section Compact derivative) now
reaches the global route with its committed settings, with no gcell edge over
the router's adjusted capacity and no slew or capacitance violation, and ``make
layout VARIANT=compact`` takes it through the detailed route, the ``hclk``
balance, fill, GDS and the hand-off views. Every layout run used four threads
on a machine shared with other jobs, so the times are upper bounds. The
figures below come from the layout scripts and settings of commit 0270d8a
unless another commit is named. The own checks and the quick sign-off ran at
commit 03931fd, which changed only make files.

Causes and fixes
----------------

**SRAM taps (K-9).** The tree stage stopped the trial because the SRAM taps
widened the ``clk`` registers' spread by 0.050 ns against its limit of
0.02 ns. A copy of the tree stage that logged each tap on the trial's placement
showed the cause. The four burst buffers sit behind the loader's one clock
gate (``u_clk_ctrl.u_gate_loader``), 339 to 438 um from their clock pins, and
the tree arrives about 0.15 ns earlier than in the release, so the only net of
their branch early enough was the root buffer's output. The flow then hangs
the tap on that buffer's input, which is the gate's output. Each of the four
taps loaded the weak gate and delayed its whole branch by about 0.021 ns, and
that branch held the latest registers, so the spread grew from 0.131 to 0.145,
0.164 and 0.181 ns. In the release the burst buffers tap leaf nets of the same
branch 61 to 96 um from their pins, behind the gate's root buffer. On the first
placement with the other fixes below, one tap on the gate of ``u_smem2``'s
traceback branch did the same and widened the spread by 0.023 ns. The derivative therefore keeps the taps off the
gates' outputs, on the first buffer after a gate at the earliest, lets SRAMs of
one branch share a tap where that buffer has no fanout left, and uses an
``sg13g2_buf_8`` as the tap. The spread now grows from 0.137 to 0.142 ns, so the
limit stays the release's 0.02 ns. The SRAMs lead their branches by 0.42 to
0.53 ns instead of 0.53 to 0.61 ns, and hold repair adds the rest at their
inputs.

**Pin registers (K-8).** 47 SRAM inputs were driven from registers behind
their own macro, 20 of them into ``u_bbuf0``. The registers on each SRAM's
pins, with the clock gates that clock only them, are now held in a region just
beyond the band in front of the pins (78 cells of a burst buffer and 141 of a
survivor memory). The first build also put the branches' own gates into the
regions, since their outputs reach the SRAMs' clock pins. The loader's gate
then stood in a burst buffer's channel and each traceback gate in its survivor
memory's, away from their branches, and the routed ``clk`` mean was 2.217 ns
against 2.160 ns. Only gates that clock nothing but the region's registers now
join it.

**Channels (K-7).** The channels at the column's ends are 20 um deeper (100.46
and 98.86 um), and the rest of each, outside the regions, is held to 50%
density. No lane or scheduler cell is placed in a west channel any more.

**Density (K-6).** Global placement pads every cell by one site at a target
of 0.70, so that the final cells, about 67% of the free area, find the room
that the padding kept. Routability-driven placement is off: in the trials it
moved the registers enough to fail the tap check, and the regions and caps
keep the mouths free.

**Routing stage.** The stage stops with FLW-88 on a slew or capacitance
violation at an SRAM pin after the repair on global routes. ``make
groute-sram-pins-fails VARIANT=compact`` lowers the design's slew limit to
0.05 ns before the check and must fail (32 s)::

    [ERROR FLW-0088] 864 slew or capacitance violations at SRAM pins on global routes, such as u_smem2.u_mem/A_ADDR[6]

The router writes its congestion report only where edges overflow, so the
stage now removes an earlier run's report first. The report of the trial's
first global route had stayed in ``build/compact/groute`` through the first
runs without overflow.

Global route, before and after
------------------------------

``make groute VARIANT=compact`` on commit 0270d8a's scripts took 2 min 32 s
for the tree stage and the global route. Before means the last attempt of the
trial, whose tree stage passed only in an uncommitted copy with the tap limit
at 0.06 ns (run record Compact derivative, trial to global route).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tree stage
     - stopped, 0.050 ns
     - passed, 0.005 ns
   * - ``clk`` spread before and after the taps (tree stage)
     - 0.131, 0.181 ns
     - 0.137, 0.142 ns
   * - edges over capacity, global route and after repair
     - 10, 6
     - 0, 0
   * - congestion report (total)
     - ``2 / 0 / 10``
     - ``0 / 0 / 0``, none written
   * - slew and capacitance violations
     - none (2 at ``u_bbuf0`` pins on the first trial)
     - none
   * - SRAM inputs driven from behind their macro
     - 47 on the first trial, not counted on the last attempt
     - 0
   * - setup, slow
     - +0.385 ns
     - +0.415 ns
   * - hold, fast
     - +0.084 ns
     - +0.083 ns
   * - cell area
     - 1,165,823 um2
     - 1,165,050 um2
   * - hold cells (named by hold repair)
     - not counted
     - 814

The worst setup paths end in lane 0's stage 3 (``s3_metric_q``,
``s3_base_phase_q``, +0.41 ns) and the worst hold paths at SRAM inputs
(``u_smem0.u_mem/A_DIN[2]`` and ``A_ADDR[2]``, +0.08 ns). The placement stage's
congestion estimate ended with no overflowing edge (7 before). Counted from
the DEF by our own script, the south end channel holds the cells of
``u_smem2``, ``u_trace2``, their buffers and 66 synthesized cells, and 141 nets
cross its mouth, against 339 synthesized cells and 219 nets on the first trial
by the same count. By the same script the bins of 28.8 um are as full as on
the first trial, 16.8% of them above 80% (17.3%), since the final cell area is
the same.

Routed layout
-------------

``make layout VARIANT=compact`` then ran the detailed route, the balance stage,
fill, GDS and the views in 2 min 18 s. The final DEF has SHA-256
8d517d641581d8cf43690ee046aaac9565725b68db4b99299a77724800898b28. The flow's
final report, on the extracted layout::

    slow: setup worst 0.253 ns, total 0.000 ns; hold worst 0.203 ns, total 0.000 ns
    fast: setup worst 1.662 ns, total 0.000 ns; hold worst 0.074 ns, total 0.000 ns
    shift_slow: setup worst 17.928 ns, total 0.000 ns; hold worst 0.203 ns, total 0.000 ns
    shift_fast: setup worst 18.403 ns, total 0.000 ns; hold worst 0.074 ns, total 0.000 ns
    Design area 1735706 um^2 71% utilization.

======================================  ==================================
Figure                                  Value
======================================  ==================================
setup at 6.25 ns, slow (flow)           +0.253 ns
hold, fast and shift fast (flow)        +0.074 ns
router violations, antenna nets         0, 0 (route and balance stages)
slew, capacitance, fanout violations    none in the final report
cells without fill                      58,382
cell area                               1,165,030 um2
utilization, floorplan                  65.6% (scan twins counted)
utilization, placed                     67.7%
utilization, final                      70.7%
hold cells in all                       814 (release 3.1: 928)
hold cells at SRAM inputs               481 on 427 inputs (release 3.1:
                                        383 on 329 by the same count)
======================================  ==================================

The hold cells are those that hold repair names. The SRAM count is our own
count of hold cells chained directly in front of an SRAM input in the final
DEF, so it is lower than the sign-off-like count of ``make paths-forecast``
(392 on 333 for release 3.1), which was not run on the derivative.

Clock tree
----------

The balance stage brought ``hclk`` from +0.091 and +0.050 ns after ``clk``
to -0.001 and +0.005 ns at the slow and fast corners, removing two of its
twelve buffers and resizing the last (41 s). ``make clock-tree
VARIANT=compact`` on the final layout::

    clock  corner  registers  earliest  mean   latest  spread  earliest-to-latest
    clk    slow       10,493     1.840  2.022   2.252   0.208   0.412
    hclk   slow          267     1.903  2.022   2.223   0.113   0.319
    clk    typ        10,493     1.135  1.280   1.429   0.166   0.294
    hclk   typ           267     1.198  1.272   1.387   0.059   0.188
    clk    fast       10,493     0.741  0.852   0.964   0.139   0.224
    hclk   fast          267     0.808  0.857   0.938   0.043   0.130

========================================  ===========  ===========  ==========
Target                                    derivative   release 3.1  limit
========================================  ===========  ===========  ==========
``clk`` spread, slow                      0.208 ns     0.225 ns     0.30 ns
``clk`` spread, fast                      0.139 ns     0.101 ns     0.15 ns
earliest early to latest late, slow       0.412 ns     0.441 ns     0.55 ns
mean ``clk`` insertion, slow              2.022 ns     2.160 ns     2.160 ns
``hclk`` mean against ``clk``, slow       +0.000 ns    +0.019 ns    0.05 ns
``hclk`` mean against ``clk``, fast       +0.005 ns    -0.027 ns    0.05 ns
``hclk`` spread, slow                     0.113 ns     0.096 ns     0.03 ns
========================================  ===========  ===========  ==========

The ``hclk`` spread stays listed as missed, as in release 3.1. With the
regions' bug described above, the first routed build had a ``clk`` mean of
2.217 ns (final DEF 896f16ca...).

Own checks at 6.25 ns
---------------------

``make -j 3 own-checks VARIANT=compact`` ran the derivative's own list in
``build/compact`` at 6.25 ns, beside the quick sign-off, in 14 min 5 s. Every
check passed, and every bad input failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad input
   * - scan shift (``scan-shift``)
     - ``SCAN PASS 8 chains, 768 pattern bits each, 2113 shifts at 40.0 ns``
     - chain 0 open and chain 6 short: ``no known bit after 2113 shifts``,
       ``first known bit after 1344 shifts``
   * - scan capture (``scan-capture``)
     - ``CAPTURE PASS 379 patterns (256 random, 123 targeted), 10760 flops
       compared in each``, 471 s
     - one inverted flop (379 of 379 patterns differ), two neighbours
       swapped on the map (both named), a gate held closed (33 flops never
       captured a new value)
   * - four-state reset (``xprop``)
     - RTL and placed netlist: ``XPROP PASS 2000 cycles of 6.250 ns``
     - FIFO valid flag without reset: ``XPROP FAIL cycle 5: frm_tvalid is x``
   * - test enables
     - ``PASS test enables: 765 clock gates on scan_en``
     - one gate's enable tied low: ``1 of 765 clock gates not on scan_en``
   * - power (``power``)
     - idle 3.6% of four slots (at most 12%), one slot 28.4% (at most 35%),
       idle standard cells 2.084 mW (at most 2.5 mW), 99.6% of flops gated
       (at least 90%)
     - bypassed gates (12.5% gated), idle activity as full load, three times
       the wire capacitance (idle 3.136 mW), runs and constraints at 9.0 ns,
       a class file without the scheduler: each refused
   * - balance stage (``clock-balance-fails``)
     - ``hclk`` within 0.005 ns of ``clk`` (section Clock tree)
     - a gap of 1 ps asked: ``FLW-0084 hclk is off clk by more than 0.001
       ns: -0.001 ns slow, +0.005 ns fast``
   * - floorplan check, routed layout
     - ``all passed``: slot outline, 65.6% at the floorplan, 70.7% routed,
       213 ports on their sides, macros and pin channels, the reference,
       8 chains of 1,345 flops, signals up to Metal5
     - ``smp_valid`` moved 10 um in the reference, and the die with even
       margins (``FAIL outline slot: core origin (11.640, 13.070)``)
   * - flat timing (flow's final report)
     - setup +0.253 ns, hold +0.074 ns, no failing endpoint in either mode
     - none of its own
   * - clock tree (``clock-tree``)
     - section Clock tree, 1 min 22 s
     - none of its own

At four slots the standard cells draw 58.529 mW at the typical corner, 13.374
mW of it in the clock tree, and the SRAMs 19.115 mW apart. Release 3.1's tree
draws 14.347 mW and release 3.0's 12.997 mW at 160 MHz, so the tree's power
stays listed as missed against release 3.0, as in release 3.1. Release 3.1's
idle cells draw 2.260 mW at 160 MHz and its one slot 28.8%.

Quick sign-off
--------------

``signoff run signoff/monazite_dem_compact.toml --only
lock,design,size,placement,routing,slack,power --out
build/compact/signoff_quick`` on the final DEF (8d517d64...) took 9 min 54 s,
beside the own checks::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  slack        42 of 42 items passed, 239 s
    PASS  power        4 of 4 items passed, 357 s
    PASS  routing      6 of 6 items passed, 592 s
    figures: synth_cells=46364 die_area_um2=2.535e+06 core_area_um2=2.4544e+06 cell_area_um2=1.165e+06
      wire_length_um=3.1012e+06 power_mw=62.646 period_ns=6.25 setup_slack_ns=0.31861 hold_slack_ns=0.070991
    SIGNOFF PARTIAL monazite_dem_compact (not signed off): 7 passed

A second partial read, ``--only electrical,clocks --out
build/compact/signoff_electrical`` (3 min 48 s), passed too::

    PASS  electrical   19 of 19 items passed, 108 s
    PASS  clocks       16 of 16 items passed, 227 s

``power_mw`` is 62.646 mW against the goal of 64.7 mW (release 3.1: 64.14 mW),
and the clock-pin slew at the typical corner is 94.2 ps against 150 ps.
The power check notes that its activity comes from a run without cell delays,
and the routing check that the router's checker skips some enclosure rules of
the LEF.

Release rebuilt
---------------

The tree, placement and routing scripts are shared, so the release was built
again with ``make layout`` in the same build folder, once on the scripts of
the first build (5 min 23 s) and once on those of commit 0270d8a (3 min 15 s).
Its placement, tree and routing stages reran, and their databases and DEFs
came out equal to the main line's build (route DEF SHA-256 8244e45f...). The
balance, finishing, GDS and view stages did not rerun, because their inputs
were equal byte for byte. At commit 19812df, which only rewrapped comments of
the placement script, both layouts were built again (22 s and 25 s): each
placement database came out equal to the one before, so no later stage reran.
The release's final files are unchanged::

    1d21fce8a7aee63e95a29847e0d5488e977b24895d60b791bbde521604ab724d  final/monazite_dem.def
    91b60a8c092eceaa6e7973d223ad5c407e25696ece0a2f65cd690a98c7271fa4  final/monazite_dem.v

Not done
--------

- The whole sign-off run, the hand-off, ``make paths-forecast`` and ``make
  sram-clocks`` on this layout came after this record (run record Compact
  derivative, sign-off). ``make sram-hold`` was not run.
- The SRAMs lead their branches by 0.42 to 0.53 ns at the tree stage, short
  of the 0.7 ns aim, and the tree stage warns (FLW-51) for seven of them. Hold
  repair puts 481 cells on 427 SRAM inputs, against 383 on 329 in release 3.1
  by the same count, within 814 hold cells in all.
- The ``hclk`` spread (0.113 ns against 0.03 ns) and the tree's power (13.374
  mW against release 3.0's 12.997 mW) stay listed as missed, as in release
  3.1. The fast corner's ``clk`` spread keeps 0.011 ns to its limit.
- The bins are not emptier than in the first trial: the padding keeps room
  at placement, but the final cells fill the same share.
- The hand-off views were built but not checked, and no equivalence proof was
  run on the derivative's netlist.
- No ECO stage was needed: the routed layout has no violation.

The IR feed files written again by ``make ir-sources VARIANT=compact`` from the
grid stage and from the final DEF hold the same points as the committed ones.
