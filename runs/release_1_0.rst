Release 1.0 build
=================

Release 1.0 is commit 5976dcb. Two clean checkouts of that
commit, each with an empty build folder, were built side by side on the
15-core machine:

- ``make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` gave
  SIGNOFF PASS and every own check passed, in 94 min 36 s.
- ``make handoff THREADS=4`` built and checked every view in 18 min 30 s.

Both rebuilt synthesis and the layout, and their final DEFs are identical.
``make signoff`` ran the project's own checks and the whole sign-off run side
by side. In the same hour, CI's ``.ci/run`` passed on a third clean checkout
of the commit in 10 min 43 s.

Sign-off
--------

``signoff run signoff/monazite_dem.toml -j 4 --record``, started by ``make
signoff`` once the layout was built. The lines of its report, in the order
they finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  crossings    6 of 6 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  grid         7 of 7 items passed, 277 s
    PASS  antenna      1 of 1 items passed, 287 s
    PASS  parasitics   3 of 3 items passed, 457 s
    PASS  electrical   19 of 19 items passed, 459 s
    PASS  slack        42 of 42 items passed, 464 s
    PASS  corners      12 of 12 items passed, 464 s
    PASS  bench        16 of 16 items passed, 464 s
    PASS  exceptions   3 of 3 items passed, 631 s
    PASS  clocks       16 of 16 items passed, 631 s
    PASS  constrained  19 of 19 items passed, 631 s
    PASS  sdc          21 of 21 items passed, 632 s
    PASS  coverage     3 of 3 items passed, 652 s
    PASS  power        4 of 4 items passed, 920 s
    PASS  lvs          11 of 11 items passed, 1130 s
    PASS  ir           2 of 2 items passed, 1379 s
    PASS  macros       11 of 11 items passed, 3029 s
    PASS  routing      6 of 6 items passed, 3229 s
    PASS  gatesim      24 of 24 items passed, 4037 s
    PASS  rtl          7 of 7 items passed, 4099 s
    PASS  mutants      2 of 2 items passed, 4427 s
    PASS  drc          3 of 3 items passed, 5412 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monazite_dem: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Frozen, rebuilt, levels and faults had nothing to judge (no frozen
database, no committed view to rebuild, no hardened block, no fault of the
project's own). Record wrote the figures instead of comparing them; a
partial run on the same layout before (``--only
bench,size,slack,exceptions,constrained,power,routing,record``) had compared
them with the figures recorded for c0f5d15 and passed 16 of 16.

=========================  ======================  ======================
Figure                     8e39826 (whole run)     5976dcb (release)
=========================  ======================  ======================
setup slack, slow corner   +0.8305 ns              +0.8324 ns
hold slack, fast corner    +0.0690 ns              +0.0761 ns
cells after synthesis      50,720                  50,720
standard-cell area         1,196,950 um2           1,204,920 um2
wire length                3,542,800 um            3,530,590 um
power (sign-off's figure)  65.20 mW                65.84 mW
IR drop, VDD / VSS         0.064% / 0.065%         0.165% / 0.048%
mutants caught             27 of 30, 18 of 20      30 of 30, 19 of 20
bench runs                 11                      12
=========================  ======================  ======================

The worst VDD drop of the release lies at an input buffer near the west
edge (1.98 mV). The notes of the run say what it left out:

- the rtl check compares the netlist with the RTL only with ``scan_en`` at 0
  and without the scan outputs, and 411 of its 34,132 compare points rest on
  20,000 random cycles rather than a proof,
- the shift mode is not searched for crossings, and structure leaves Gray
  coding, pulse widths and the data's stability to the bench,
- the router's checker skips some LEF58_ENCLOSURE rules, which the DRC deck
  then covers.

Own checks
----------

All passed in the ``make signoff`` run::

    SCAN PASS 8 chains, 768 pattern bits each, 2113 shifts at 40.0 ns
    XPROP PASS 2000 cycles, outputs checked in 1995        (RTL and placed netlist)
    PASS idle_of_full_pct 5.6 (at most 12)
    PASS one_slot_of_full_pct 32.4 (at most 35)
    PASS gated_flop_pct 97.5 (10493 of 10760 flops, at least 90)
    PASS pins: 213 ports on their sides
    PASS chains: 8 chains of 1345 to 1345 flops
    all passed

Each bad input failed as it must (two broken scan chains, an output FIFO
without a reset, bypassed clock gates, activity of another run, a port on the
wrong side).

Hand-off
--------

``build/handoff/MANIFEST.txt`` of the ``make handoff`` run (commit 5976dcb)
lists, with size and SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - made by
   * - ``monazite_dem.gds``
     - 77,875,402
     - GDS merge with the kit's cell and SRAM layouts
   * - ``monazite_dem.lef``
     - 128,426
     - abstract, checked
   * - ``monazite_dem.v``
     - 8,794,898
     - netlist without fill, tie and antenna cells
   * - ``monazite_dem_physical.v``
     - 12,980,349
     - netlist of every placed cell
   * - ``monazite_dem_{slow,typ,fast}.lib``
     - 672,696 to 682,425
     - timing model, one session a corner
   * - ``monazite_dem_{slow,typ,fast}.spef``
     - about 95 MB each
     - extraction, capacitance scaled for the corner
   * - ``monazite_dem_{func,shift}_{slow,typ,fast}.sdc``
     - about 60 kB each
     - stand-alone constraints, six files
   * - ``power/{idle,one_slot,four_slots}.rpt``
     - about 1 kB each
     - the power reports

Its check lines::

    LEF PASS: build/final/views/monazite_dem.lef
    PASS func_slow: worst setup 0.730 / 0.730 ns, hold 0.297 / 0.221 ns (project / standalone)
    PASS func_fast: worst setup 2.524 / 2.524 ns, hold 0.089 / 0.059 ns (project / standalone)
    PASS shift_slow: worst setup 17.572 / 17.572 ns, hold 0.195 / 0.195 ns (project / standalone)
    PASS shift_fast: worst setup 18.324 / 18.324 ns, hold 0.073 / 0.059 ns (project / standalone)

The slack here is the flow's own reading of its extraction, one corner a
session, and not sign-off's.

Power reports
-------------

From ``build/handoff/power`` (typical corner, routed netlist, extracted
parasitics, activity of the bench run on the routed netlist)::

    Report      Bench run       Window                      Cycles  Clock tree  Flops   Logic   Gates  Cells   SRAMs
    idle        +test=idle      3,272.822 to 46,124.822 ns  6,000   1.562       1.634   0.268   0.080  3.544   0.001
    one slot    +test=one_slot  2,471.132 to 62,799.607 ns  8,447   6.572       10.370  2.899   0.769  20.610  4.099
    four slots  +test=workload  7,913.336 to 88,353.683 ns  11,263  15.373      31.757  14.960  1.539  63.629  16.728
                                                                                                  (mW)

    idle of four-slot standard cells                  5.6%  at most 12%   PASS
    one slot of four-slot standard cells             32.4%  at most 35%   PASS
    flops behind a clock gate                        97.5%  at least 90%  PASS (10,493 of 10,760)

The SRAM figures rest on the kit's SRAM power models and are estimates.

Not run
-------

- The release bars (``signoff run --release``), which leave out DRC's extra
  rule sets at this size, were not run: the whole run above includes them.
- Scan capture and test patterns, flat timing across a hierarchy (the block is
  one flat level) and the timing views at a chip top.
- The bench's reset from time zero: in two-state starts, flops whose clock is
  gated off during the reset are reset only at their first clock edge (see the
  testbench notes).
