Release 2.0 build
=================

Release 2.0 is commit 3dfcf3c. Two clean clones of that commit, each with an
empty build folder, were built side by side on the 15-core machine:

- ``make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` built the
  layout and ran the whole sign-off with the release bars and the project's
  own checks side by side: ``SIGNOFF PASS monazite_dem: 30 passed; not
  applicable: frozen, rebuilt, levels, faults`` and every own check passed, in
  39 min 52 s.
- ``make handoff THREADS=4`` built the same layout and every view in
  17 min 5 s, and ``make handoff-tables handoff-check-fails`` then rewrote the
  integration notes' tables and saw each check of the hand-off fail on its bad
  input. In the same clone ``make sram-clocks`` measured the SRAMs' clock
  leads and ``make handoff-equivalence`` found the hand-off netlist equal to
  the RTL.

The targets ``equivalence`` and ``handoff-equivalence`` are cited by the names
that they were given after this release. At the time they were named after the
equivalence checker.

Both made the final DEF of the earlier builds of the release RTL (SHA-256
611de259...). A release run compares its figures with ``runs/signoff.csv``
and refuses ``--record``, so the record was written first, by a partial run
with ``--record`` (lock, design, bench, size, placement, routing, power,
slack, exceptions and constrained) on that same layout in a working copy, and
committed as 3dfcf3c itself. A whole run without the release bars on the
layout of commit 1f31667, whose final DEF is the same, had passed every check
but the record 35 minutes earlier (94 min 15 s, with the kit's extra DRC rules,
which the release run leaves out above 10,000 cells).

Sign-off
--------

``signoff run signoff/monazite_dem.toml -j 4 --release``, started by ``make
signoff`` once the layout was built. The lines of its report, in the order
they finished::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  placement    3 of 3 items passed, 89 s
    PASS  crossings    6 of 6 items passed, 124 s
    PASS  grid         7 of 7 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  electrical   19 of 19 items passed, 763 s
    PASS  parasitics   3 of 3 items passed, 766 s
    PASS  corners      12 of 12 items passed, 768 s
    PASS  slack        42 of 42 items passed, 768 s
    PASS  lvs          11 of 11 items passed, 1252 s
    PASS  routing      6 of 6 items passed, 1436 s
    PASS  bench        16 of 16 items passed, 1437 s
    PASS  antenna      1 of 1 items passed, 1487 s
    PASS  macros       11 of 11 items passed, 1529 s
    PASS  coverage     3 of 3 items passed, 1558 s
    PASS  exceptions   3 of 3 items passed, 1560 s
    PASS  constrained  19 of 19 items passed, 1560 s
    PASS  clocks       16 of 16 items passed, 1560 s
    PASS  sdc          21 of 21 items passed, 1560 s
    PASS  power        4 of 4 items passed, 1609 s
    PASS  gatesim      24 of 24 items passed, 1819 s
    PASS  drc          3 of 3 items passed, 1848 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1857 s
            note: not a full proof: 410 of 34177 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1948 s
    PASS  mutants      2 of 2 items passed, 2081 s
            note: survivor 91 (control): rtl/monazite_regs.sv:430: u_regs.g_count[3].count_q[13] inverted
            note: survivor 92 (control): rtl/monazite_frame_stream.sv:102: u_frame.u_output_stream.position_q is never reset
            note: survivor 104 (control): rtl/monazite_frame.sv:441: ... in the logic of u_frame.g_decoder[5].u_decoder.level
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem: 30 passed; not applicable: frozen, rebuilt, levels, faults

=======================================  ==============  ==============
Figure                                   Release 1.1     Release 2.0
=======================================  ==============  ==============
setup slack, slow corner                 +0.504 ns       +0.870 ns
hold slack, fast corner                  +0.076 ns       +0.077 ns
``power_mw`` (workload, SRAMs included)  65.94           53.95 (goal 59.3)
static IR drop, worst rail               0.171%          0.072%
cells after synthesis                    50,726          45,432
placed cells without fill                63,483          57,971
cell area                                1,206,282 um2   1,151,685 um2
placed utilization                       not recorded    54.5%
wire length                              3.57 m          3.31 m
mutants caught, all and control          30/30, 18/20    30/30, 17/20
lines covered                            99.1%           99.0%
=======================================  ==============  ==============

The goals were ``bench_symbols_per_cycle`` (1.000), ``die_area_um2``
(3,243,158), ``bench_late_pair_frames`` (7) and ``power_mw`` (53.95 against
at most 59.3).

Own checks
----------

They ran beside the sign-off and all passed, each with its bad input seen to
fail:

- scan shift through all eight chains of 1,345 flops, and the chain fault
  case;
- every one of the 765 clock gates on ``scan_en`` (``make test-enables``), and
  the copy with one tied low;
- the four-state reset run on RTL and netlist for 2,000 cycles, and the FIFO
  without a reset;
- the power reports: idle 2.008 mW (4.0%), one slot 14.247 mW (28.4%), four
  slots 50.079 mW, 99.6% of flops behind a gate; the bypassed-gate netlist,
  the idle activity as full load, the tripled wire capacitance and the class
  file without the scheduler all fail;
- the model checker's proofs of mutants 105 and 92 (144 s and 142 s by
  1-induction), the unmutated unit, and both controls differing;
- the floorplan check, with 50.6% at the floorplan and 54.5% placed, every
  port and macro where release 1.1 has them, and the moved-port reference
  failing.

Not run in the release build: the ``--release`` DRC's extra rules and density
(the extra rules passed in the earlier whole run on the same DEF), scan
capture and ATPG, and the equivalence of the netlist with release 1.1's RTL,
which runs apart (``make equivalence-release``, see Releases, Release 2.0).
