Release 3.0 build
=================

Release 3.0 is commit 8c29704: release 2.0's RTL with the layout built at the
160 MHz grade's core period (``runs/grade_160_closure.rst``). One layout is
judged by both configurations, ``signoff/monazite_dem_160.toml`` at 6.25 ns
and ``signoff/monazite_dem.toml`` at 7.142 ns.

Records of the figures
----------------------

A release run compares its figures with ``runs/signoff.csv`` and refuses
``--record``, so each configuration's rows were written first, on the same
layout (final DEF SHA-256 389cc503...), by a partial run with ``--record`` of
its own: ``--only lock,design,bench,size,placement,routing,power,slack,
exceptions,constrained``, in two working copies of commit 40f8689 with a copy
of the build folder each, side by side. Both ended ``SIGNOFF PARTIAL ... 10
passed`` and wrote 19 figures, and the two sets of rows were committed
together as 0436c8c.

Whole run without the release bars
----------------------------------

The 160 MHz configuration ran whole, without the release bars and so with the
kit's extra DRC rules, on the same final DEF while the record runs went on:
``signoff run signoff/monazite_dem_160.toml -j 4``, 73 min 50 s. Its record
check read the rows that had been written meanwhile::

    PASS  drc          3 of 3 items passed, 4126 s
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 4419 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules ran in six decks on one core each and took most of the run.
Density was not checked.

First release run
-----------------

The first ``make signoff`` on a clean clone of 0436c8c lost its 140 MHz run.
``signoff-runs`` called ``make signoff-run`` as a sub-make, which checked the
synthesis stamp at the same moment as the own checks' sub-make, and one
writer's temporary file vanished under the other::

    mv: cannot stat 'build/synth/inputs.sha.new': No such file or directory
    make[2]: *** [tools/tools.mk:39: build/synth/inputs.sha] Error 1

The 160 MHz run went on and gave ``SIGNOFF PASS monazite_dem_160: 30
passed``, and every own check passed at both periods, but ``make signoff``
failed, as it must with a run missing. Commit 8c29704 calls the command in
``signoff-runs``' own recipe, so only the own checks' sub-make checks the
stamps, and the release run was made again from a new clean clone.

Release run
-----------

``make signoff`` on a clean clone of 8c29704 with an empty build folder, on
the 15-core machine, with the defaults (``THREADS=4``, ``SIGNOFF_JOBS=4``,
``SIGNOFF_FLAGS=--release``). It built the layout, whose final DEF is the one
above (SHA-256 389cc503...), and then ran the 140 MHz and the 160 MHz
configurations one after the other, while the own checks ran at 7.142 ns and
then at 6.25 ns beside them. ``make signoff`` took 85 min 3 s: the 140 MHz run
about 40 minutes from its start, the 160 MHz run about 40 minutes after it.
Both gave SIGNOFF PASS, and every own check passed.

The 140 MHz run, in the order its checks finished::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 68 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 2
            note: unread inputs that are listed: 6
    PASS  placement    3 of 3 items passed, 119 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  antenna      1 of 1 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 240 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_...
    PASS  crossings    6 of 6 items passed, 595 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[...
            note: structure only: Gray coding, pulse widths and the data's stability are left to ...
    PASS  macros       11 of 11 items passed, 647 s
    PASS  bench        16 of 16 items passed, 739 s
    PASS  parasitics   3 of 3 items passed, 769 s
    PASS  electrical   19 of 19 items passed, 770 s
    PASS  corners      12 of 12 items passed, 773 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance time...
    PASS  slack        42 of 42 items passed, 773 s
    PASS  lvs          11 of 11 items passed, 1214 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P...
    PASS  coverage     3 of 3 items passed, 1214 s
            note: 17 points in constant functions, or in code that constants switch off, are not ...
    PASS  power        4 of 4 items passed, 1639 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 1752 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 1773 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P...
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  exceptions   3 of 3 items passed, 1987 s
    PASS  clocks       16 of 16 items passed, 1988 s
    PASS  constrained  19 of 19 items passed, 1988 s
    PASS  sdc          21 of 21 items passed, 1988 s
    PASS  gatesim      24 of 24 items passed, 2065 s
    PASS  rtl          7 of 7 items passed, 2100 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_...
            note: not a full proof: 429 of 34177 compare points rest on 20000 random cycles (g_la...
    PASS  ir           2 of 2 items passed, 2197 s
            note: static, with ideal supplies: VDD at the 147 points of power.sources; VSS at the...
    PASS  mutants      2 of 2 items passed, 2374 s
            note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM...
            note: survivor 91 (control): rtl/monazite_regs.sv:430: u_regs.g_count[3].count_q[13] ...
            note: survivor 92 (control): rtl/monazite_frame_stream.sv:102: u_frame.u_output_strea...
            note: survivor 104 (control): rtl/monazite_frame.sv:441: u_frame.g_decoder[0].u_decod...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 160 MHz run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 71 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 2
            note: unread inputs that are listed: 6
    PASS  placement    3 of 3 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 189 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_...
    PASS  grid         7 of 7 items passed, 213 s
    PASS  antenna      1 of 1 items passed, 288 s
    PASS  crossings    6 of 6 items passed, 306 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[...
            note: structure only: Gray coding, pulse widths and the data's stability are left to ...
    PASS  macros       11 of 11 items passed, 1264 s
    PASS  electrical   19 of 19 items passed, 1426 s
    PASS  parasitics   3 of 3 items passed, 1427 s
    PASS  slack        42 of 42 items passed, 1432 s
    PASS  corners      12 of 12 items passed, 1432 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance time...
    PASS  routing      6 of 6 items passed, 1591 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        16 of 16 items passed, 1661 s
    PASS  coverage     3 of 3 items passed, 1751 s
            note: 17 points in constant functions, or in code that constants switch off, are not ...
    PASS  lvs          11 of 11 items passed, 1844 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P...
    PASS  exceptions   3 of 3 items passed, 1872 s
    PASS  constrained  19 of 19 items passed, 1872 s
    PASS  clocks       16 of 16 items passed, 1873 s
    PASS  sdc          23 of 23 items passed, 1873 s
    PASS  drc          3 of 3 items passed, 1910 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P...
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  power        4 of 4 items passed, 1980 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      24 of 24 items passed, 2029 s
    PASS  rtl          7 of 7 items passed, 2108 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_...
            note: not a full proof: 429 of 34177 compare points rest on 20000 random cycles (g_la...
    PASS  ir           2 of 2 items passed, 2401 s
            note: static, with ideal supplies: VDD at the 147 points of power.sources; VSS at the...
    PASS  mutants      2 of 2 items passed, 2421 s
            note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM...
            note: survivor 91 (control): rtl/monazite_regs.sv:430: u_regs.g_count[3].count_q[13] ...
            note: survivor 92 (control): rtl/monazite_frame_stream.sv:102: u_frame.u_output_strea...
            note: survivor 104 (control): rtl/monazite_frame.sv:441: u_frame.g_decoder[0].u_decod...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS monazite_dem_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of the two runs:

.. list-table::
   :header-rows: 1

   * - figure
     - 160 MHz
     - 140 MHz
   * - setup slack, slow corner
     - +0.289 ns
     - +1.154 ns
   * - hold slack, fast corner
     - +0.080 ns
     - +0.080 ns
   * - crossings and ``rst_n`` bounded to
     - 6.25 ns
     - 7.142 ns
   * - ``power_mw`` (goal)
     - 62.76 mW (at most 64.7)
     - 54.97 mW (at most 59.3)
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.076% and 0.063%
     - 0.066% and 0.055%
   * - ``sdc`` items
     - 23 of 23
     - 21 of 21
   * - bench
     - 16 of 16 at 6.25 ns
     - 16 of 16 at 7.142 ns
   * - mutants caught, all and control
     - 30/30, 17/20
     - 30/30, 17/20
   * - lines and branches covered
     - 99.0%, 97.9%
     - 99.0%, 97.9%
   * - cells after synthesis, placed cells, cell area
     - 46,364, 59,880, 1,171,041 um2
     - the same layout
   * - wire length, router violations, DRC
     - 3.42 m, 0, 0
     - the same layout

Own checks
----------

They ran beside the sign-off runs and all passed, each with its bad input
seen to fail where the target has one:

- at 7.142 ns: scan shift through all eight chains of 1,345 flops and the
  chain fault case; all 765 clock gates on ``scan_en`` and the copy with one
  tied low; the four-state reset run on RTL and netlist for 2,000 cycles and
  the FIFO without a reset; the power reports, idle 1.995 mW (3.9%), one slot
  14.721 mW (28.7%), four slots 51.316 mW, 99.6% of flops behind a gate, and
  their bad inputs; the model checker's proofs of mutants 105 and 92; the
  floorplan check, 50.9% at the floorplan and 55.1% placed, every port and
  macro where release 1.1 has them, and the moved-port reference failing;
- at 6.25 ns: scan shift, test enables, the four-state reset run, the power
  reports (idle 2.257 mW, 3.8%; one slot 16.798 mW, 28.7%; four slots
  58.617 mW; 99.6% gated) and the floorplan check, each stating the period.

Hand-off
--------

``make handoff`` on a clean clone of 0436c8c, whose layout and hand-off
scripts are those of 8c29704, built the same final DEF and every view in
33 min 2 s with four threads, with 29 files in the manifest: the GDS, the
LEF, Liberty at three corners, the two netlists, SPEF at three corners,
stand-alone constraints for ``func`` and ``shift`` at each grade and corner
(12 files), and the power reports of both grades. In the same clone ``make
handoff-check-fails handoff-equivalence`` saw every check of the hand-off
fail on its bad input and found the hand-off netlist equal to the RTL
(13 min 20 s), and ``make handoff-tables`` rewrote the integration notes'
tables.

Not run
-------

- The release runs leave out the kit's extra DRC rules above 10,000 cells;
  they passed in the whole run without the bars above. Density was checked
  in none of the runs.
- Scan capture and test patterns, as in every release.
- The ECO stage on release 3.0's database.
