Release 1.1 build
=================

Release 1.1 is commit a19bd4a. Two clean clones of that commit, each with an
empty build folder, were built side by side on the 15-core machine:

- ``make signoff-eco THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` built
  release 1.0's layout, the patched copy, its synthesis and the ECO, and ran
  the ECO configuration's whole sign-off, its own checks and the equivalence
  job side by side: SIGNOFF PASS and every own check passed, in 83 min 34 s.
- ``make handoff RELEASE=1.1 THREADS=4`` built the same layouts and every view
  of release 1.1 in 19 min 21 s, and ``make handoff-tables
  handoff-check-fails RELEASE=1.1`` then rewrote the integration notes'
  tables and saw each check of the hand-off fail on its bad input.

Both rebuilt release 1.0's final DEF exactly as its release build made it
(SHA-256 30be0973...), and both made the same ECO'd final DEF (95091f11...),
as did a third build in a working copy. In the same hour CI's ``.ci/run``
passed on a clean clone of the documents' commit e2e0f94, whose sources equal
the release's, in 10 min 18 s.

Sign-off
--------

``signoff run signoff/monazite_dem_eco.toml -j 4 --record``, started by
``make signoff-eco`` once the ECO's layout was built. The lines of its
report, in the order they finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 53 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 2
            note: unread inputs that are listed: 6
    PASS  placement    3 of 3 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 195 s
    PASS  crossings    6 of 6 items passed, 256 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 288 s
    PASS  bench        16 of 16 items passed, 496 s
    PASS  frozen       6 of 6 items passed, 514 s
            note: placement: frozen.except allows 934 changes
    PASS  parasitics   3 of 3 items passed, 624 s
    PASS  electrical   19 of 19 items passed, 640 s
    PASS  slack        42 of 42 items passed, 655 s
    PASS  corners      12 of 12 items passed, 659 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  power        4 of 4 items passed, 717 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  coverage     3 of 3 items passed, 730 s
            note: 17 points in constant functions, or in code that constants switch off, are not counted
    PASS  exceptions   3 of 3 items passed, 808 s
    PASS  constrained  19 of 19 items passed, 809 s
    PASS  clocks       16 of 16 items passed, 809 s
    PASS  sdc          21 of 21 items passed, 809 s
    PASS  equiv        6 of 6 items passed, 1199 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  lvs          11 of 11 items passed, 1236 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  macros       11 of 11 items passed, 1403 s
    PASS  rtl          7 of 7 items passed, 2500 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 431 of 34177 compare points rest on 20000 random cycles (g_lane[0].u_lane.g_level.s3_level_q, g_lane[0].u_lane.s2_rot_i_q[0], g_lane[0].u_lane.s2_rot_i_q[1] and 428 more)
    PASS  routing      6 of 6 items passed, 2937 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 3511 s
            note: static, with ideal supplies: VDD at the 147 points of power.sources; VSS at the 154 points of power.sources
    PASS  gatesim      24 of 24 items passed, 4047 s
    PASS  mutants      2 of 2 items passed, 4415 s
            note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 110. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 90 (control): ../../var/cache/monazite/rel11_build/eco/src/rtl/monazite_regs.sv:430: u_regs.g_count[3].count_q[13] inverted in 'count_q + 1'b1', in the logic of u_regs.g_count[3].count_q (Yosys's $add, pin A, bit 13 of 16)
            note: survivor 105 (control): ../../var/cache/monazite/rel11_build/eco/src/rtl/monazite_frame.sv:424: u_frame.g_decoder[0].u_decoder.level inverted in 'retry_level ^ (^(EARLY_MASKS[3*n +: 3] & retry_hit)) ^ (^(LATE_MASKS[3*n +: 3] & retry_late_hit))', in the logic of u_frame.g_decoder[5].u_decoder.level
    PASS  drc          3 of 3 items passed, 4676 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monazite_dem_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Rebuilt, levels and faults had nothing to judge, and record wrote the 19
figures of the configuration to ``runs/signoff.csv`` instead of comparing
them, since it had none recorded yet. The goals were the locked ones
(throughput and die area) and the ECO's own: ``bench_late_pair_frames`` 7 (at
least 7) and ``cells_added`` 1,072 (at most 1,100).

=========================  ======================  ======================
Figure                     5976dcb (release 1.0)   a19bd4a (release 1.1)
=========================  ======================  ======================
setup slack, slow corner   +0.832 ns               +0.504 ns
hold slack, fast corner    +0.076 ns               +0.076 ns
cells after synthesis      50,720                  50,726
placed cells               63,345                  63,483
standard-cell area         1,204,920 um2           1,206,282 um2
wire length                3,530,590 um            3,571,542 um
power (sign-off's figure)  65.84 mW                65.94 mW
IR drop, VDD / VSS         0.165% / 0.048%         0.171% / 0.053%
IR feed                    every supply pin        TopMetal2 every 200 um
mutants caught             30 of 30, 19 of 20      30 of 30, 18 of 20
=========================  ======================  ======================

The worst setup path runs from ``u_output_stream.position_q[2]`` through the
patch's late-pair comparison to ``u_out_decoder.ones_q[0]``. The control
draw's survivors are mutant 90 (bit 13 of ``FRAMES_FAILED``, as in release
1.0) and mutant 105, which inverts every level into retry decoder 5 and which
NRZI decoding cannot see. The notes of the run say what it left out: the rtl
check rests 431 of its 34,177 compare points on random cycles, DRC did not
check density, and the router's checker skips some LEF58_ENCLOSURE rules,
which the DRC deck covers.

Own checks and equivalence
--------------------------

All passed in the ``make signoff-eco`` run. The last line is the equivalence
job's, whose message then named the checker; it is shown here without that
name::

    SCAN PASS 8 chains, 768 pattern bits each, 2113 shifts at 40.0 ns
    XPROP PASS 2000 cycles, outputs checked in 1995        (changed RTL and ECO'd netlist)
    PASS idle_of_full_pct 5.6 (at most 12)
    PASS one_slot_of_full_pct 32.4 (at most 35)
    PASS gated_flop_pct 97.5 (10493 of 10760 flops, at least 90)
    PASS pins: 213 ports on their sides
    PASS chains: 8 chains of 1345 to 1345 flops
    (equivalence job) build/eco/final/monazite_dem.v equals the RTL

The scan shift simulation reads the chains that release 1.0 stitched, since
the ECO added and removed no flop. The power runs use the bench of the
project's root, whose ``idle``, ``one_slot`` and ``workload`` runs and case
files are the same in the patched copy. Each bad input failed as it must.

Hand-off
--------

``build/eco/handoff/MANIFEST.txt`` of the ``make handoff RELEASE=1.1`` run
lists, with size and SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``monazite_dem.gds``
     - 78,425,578
   * - ``monazite_dem.lef``
     - 128,426
   * - ``monazite_dem.v``
     - 8,829,387
   * - ``monazite_dem_physical.v``
     - 13,008,608
   * - ``monazite_dem_{slow,typ,fast}.lib``
     - about 680 kB each
   * - ``monazite_dem_{slow,typ,fast}.spef``
     - about 97 MB each
   * - ``monazite_dem_{func,shift}_{slow,typ,fast}.sdc``
     - about 60 kB each
   * - ``power/{idle,one_slot,four_slots}.rpt``
     - about 1 kB each

The first hand-off of release 1.1 wrote its netlists and the model
comparison from release 1.0's database, because those scripts read the final
database under ``BUILD_DIR``; the netlists then had release 1.0's sizes. The
Makefile now hands them the ECO's folder, and the run above is the second.

Not run
-------

- ``--release`` bars were not run.
- Scan capture and test patterns are not checked, as in release 1.0.
