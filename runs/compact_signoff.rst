Compact derivative, sign-off
============================

Two layouts of the compact derivative went through the whole sign-off run of
``monazite_dem_compact`` with the release bars. The first relaxed one check
of the tree stage and kept the trial's placement. The second is the closure
layout of the run record Compact derivative, closure, which removed the
causes instead, and is the main line's. Each configuration's record was
written first by a partial run with ``--record`` (``--only
lock,design,bench,size,placement,routing,power,slack,exceptions,constrained``)
in a clone with a copy of the build folder, because a run with the release
bars compares its figures with ``runs/signoff.csv`` and refuses
``--record``. Every run used four threads, beside other runs on the same
machine.

First routed layout
-------------------

With the trial's committed settings and only the SRAM tap check relaxed to
0.06 ns in ``flow/compact/cts.tcl`` (commit c20ba24), the taps widened the
``clk`` spread from 0.131 to 0.181 ns at the tree stage, the global route
ended with 6 gcell edges one track over the router's adjusted capacity (all
with free tracks), and detailed routing went from 377 violations after its
first pass to none. ``make layout VARIANT=compact`` gave final DEF SHA-256
4903b513... from the uncommitted copy and again from the commit, in 4 min
13 s from the trial's placement.

- Record: ``SIGNOFF PARTIAL monazite_dem_compact (not signed off): 10
  passed`` in 18 min 42 s.
- Whole run (``make signoff-run VARIANT=compact`` on a clone of 9fdbb78):
  ``SIGNOFF PASS monazite_dem_compact: 30 passed; not applicable: frozen,
  rebuilt, levels, faults`` in 35 min 22 s.
- ``make -j 4 own-checks VARIANT=compact``: passed in 24 min 37 s, every
  bad input failing.
- ``make handoff handoff-check-fails VARIANT=compact``: the first try failed
  in the power reports' bad input, which copied the 140 MHz report that a
  160 MHz hand-off does not have. The case now copies the first grade's
  report into the other grade's folder (unchanged for the release), and the
  second try passed, with both equivalence steps (25 s and 2 s).

The closure merged after this run replaced the relaxed check by its cause's
fix, so this layout is no longer built by the main line. Its figures stand
in the table below as a second point.

Closure layout
--------------

The main line's scripts (commit be3d5e9 and later) give final DEF SHA-256
8d517d64... in the closure's build folder and again, with no stage rerun,
in the sign-off clones.

- Record: ``SIGNOFF PARTIAL monazite_dem_compact (not signed off): 10
  passed`` in 11 min 11 s, committed as 79ab829.
- Whole run (``make signoff-run VARIANT=compact`` on a clone of 79ab829):
  ``SIGNOFF PASS monazite_dem_compact: 30 passed; not applicable: frozen,
  rebuilt, levels, faults`` in 33 min 11 s, the same final DEF.
- ``make handoff handoff-check-fails VARIANT=compact`` on a clone of 821cbc0
  with a copy of the closure's build folder: passed in 14 min 4 s, with both
  equivalence steps (28 s and 2 s) and every bad input failing. ``make
  sram-clocks paths-forecast VARIANT=compact`` after it: the SRAMs lead their
  branches by 0.47 to 0.57 ns slow and 0.22 to 0.24 ns fast, and 490 hold
  cells sit on 435 SRAM inputs (release 3.1: 392 on 333), of 814 in all.
  ``.ci/run`` on a clean clone of 79ab829, with the derivative's placement
  checks, passed in 11 min 41 s.

Figures
-------

====================================  =============  ==============  ==============  ==========
Item                                  release 3.1,   first routed    closure layout  limit
                                      160 MHz        layout
====================================  =============  ==============  ==============  ==========
die (um2)                             3,243,158      2,535,000       2,535,000       2,534,950
                                                                                     to 2,535,050
setup at 6.25 ns (sign-off)           +0.375 ns      +0.313 ns       +0.319 ns       0
hold (sign-off)                       +0.041 ns      +0.050 ns       +0.071 ns       0
``power_mw``                          64.14 mW       63.66 mW        62.65 mW        64.7 mW
static IR drop                        0.097%         0.317%          0.283%            3%
DRC, LVS                              clean          clean           clean           clean
placed cells without fill             58,230         58,424          58,382          64,000
cell area                             1,168,078 um2  1,165,830 um2   1,165,030 um2   none
utilization, sign-off                 55.0%          70.8%           70.7%           none
wire length                           3.36 m         3.20 m          3.10 m          none
clock-pin slew, typical               87.7 ps        94.8 ps         94.2 ps          150 ps
====================================  =============  ==============  ==============  ==========

The derivative's static IR drop is about three times the release's. Its rail
via stacks are two cuts wide under the TopMetal1 straps (floorplan notes,
Power grid and IR feeds); the cause was not analysed further, and the drop
stays a tenth of the limit.
The clock figures, hold cells and own checks of the closure layout are in
the run record Compact derivative, closure.
