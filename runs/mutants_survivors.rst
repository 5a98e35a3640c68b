Mutation test: the three survivors of the all-modules draw
==========================================================

The partial sign-off run with lock, design, bench and mutants (out folder
``signoff_mut``) caught 27 of 30 mutants over all modules and 18 of 20 in
control logic. The three survivors of the all-modules draw were::

    survivor 10 (all): rtl/monazite_track_writer.sv:86: bit 1 of a constant
    inverted in 'state_q <= IDLE;', in the logic of u_trk_writer.state_q
    survivor 19 (all): rtl/monazite_dem.sv:97: 'wake_frm_out | wake_trk_out'
    stuck at 1 in 'wake_frm_out | wake_trk_out | wake_trk_writer', in the
    logic of u_clk_ctrl.wake_out
    survivor 23 (all): rtl/monazite_reset_sync.sv:21: u_rst_sync.scan_mode
    stuck at 0 as the condition of 'scan_mode ? rst_n : released'

Diagnosis
---------

All three only move events in time, and the bench compared words but not
cycles. We made each change by hand in a copy of the RTL and ran the bench on
it beside the unchanged RTL.

- Survivor 10 sends the track writer from the end of a packet into its drop
  state, which goes back to idle one cycle later without counting a drop. A
  packet that waits is served one cycle late, so a gap opens between packet
  128 and packet 192 of every burst.
- Survivor 19 keeps the output branch clocked all the time. In the design the
  branch needs one cycle to restart when an engine asks, so a packet that finds
  the outputs idle leaves one cycle later than with the mutant. Packet 0 of the
  first burst of ``one_slot`` left at cycle 1063 on the RTL and at 1062 with the
  mutant. This mutant is visible on ``trk_tvalid``, so it is not a power-only
  change and no proof of equivalence can exist. It needed a test like the
  other two.
- Survivor 23 makes the core leave reset through the synchronizer in scan
  mode too, two clk cycles late. No run set ``scan_mode``.

Fix and result
--------------

The design is unchanged. The timing that the design has is now written down
(monazite-dem interface, Track stream, Packet timing, and monazite-dem
specification, Resets), and the bench checks it:

- With ``trk_tready`` held high, a header leaves in the cycle after the last
  word of every packet 128, and it is packet 192 of that burst unless a lower
  slot's packet was waiting. This is checked in every run that holds
  ``trk_tready`` high, which is every run but ``backpressure``.
- With one slot enabled and the outputs idle, the header of packet 0 leaves
  exactly 717 cycles after ``smp_ready`` rises at its burst's start. This is
  checked in ``one_slot`` and ``noise_mix``. The bench takes the outputs as
  idle when neither stream carried a word in the 64 cycles before.
- ``core_reset`` ends with a third core reset, this time with ``scan_mode``
  high, after it has checked the counters of the functional part. ``smp_ready``
  must rise at the 35th clk edge after each functional release and at the
  33rd after the scan-mode release.

Each check failed on the hand-made mutant, in the runs shown below, before
the sign-off's mutation test was run again::

    BENCH FAIL one_slot: cycle 1634: no track header in the cycle after packet
    128 of burst 0 tag 0x0200, where packet 192 waits
    BENCH FAIL one_slot: cycle 1062: packet 0 of burst 0 tag 0x0200 left 716
    cycles after smp_ready rose at its start, expected 717 with the outputs idle
    BENCH FAIL core_reset: cycle 9266: smp_ready rose 35 clk edges after the
    release in scan mode, expected 33

Survivor 10 failed nine runs (all but ``idle`` and ``backpressure``),
survivor 19 failed ``one_slot`` and ``noise_mix``, and survivor 23 failed
``core_reset``.

The figures after come from the same partial run on the new bench (out folder
``signoff_mut_final``) and from a run with lock, design, bench and coverage
(out folder ``signoff_cov``).

==============================  ===================  ===========================
Figure                          before               after
==============================  ===================  ===========================
mutants, all modules            27 of 30 caught      30 of 30 caught
mutants, control logic          18 of 20 caught      18 of 20 caught
survivor 10                     survived             caught by ``freq_ends``
survivor 19                     survived             caught by ``noise_mix``
survivor 23                     survived             caught by ``core_reset``
``core_reset`` simulated time   64 us                70 us
bench, 11 runs, wall time       10.4 s               13.6 s
coverage, lines and branches    not run              99.06% and 98.12%
==============================  ===================  ===========================

The wall times were measured on a shared machine, so they vary by about a
third from run to run.

Still open
----------

- Two survivors of the control draw remain, within the bar: bit 13 of the
  ``FRAMES_FAILED`` counter (survivor 90), which 8,192 failed bursts would
  reach, and the write enable of word 7 of bank 1 of slot 2 in the frame unit
  (survivor 104), which needs a frame in that slot and bank that reaches level
  224.
- The packet 0 timing is checked only with one slot enabled, and its idle test
  sees the ports, not the frame unit's output pass. The back-pressure run
  checks neither timing rule.
- Gate-level simulation of the new checks was not run.

Survivor 104: bank word 7
-------------------------

The note above was wrong about the level that survivor 104 needs. Word 7 of
a level bank holds levels 28 to 31, and the retry and output passes start at
the group that holds k_s. Every burst of the AIS layout has k_s = 39, so its
passes start at word 9 and never read word 7, whatever the frame's length. A
copy of the RTL with the change made by hand, and a print of every read of
that word, showed no read of slot 2, bank 1, word 7 in ``workload``, ``one_slot``,
``flips`` or ``noise_mix``.

The design is unchanged. Bursts 6, 7 and 10 of ``flips`` now carry their
start flag on symbols 24 to 31 (monazite-dem model, Retry bursts), so k_s = 31
and the passes read level 31 from word 7. Each still has its pair error and
its mask index. An unwritten word keeps the simulator's start value. From a
start of zeros the bench's first reset has no falling edge, so the live
search's bank flop, whose clock gate is closed, keeps its start value too and
the banks swap. From all ones, which the mutation test uses, slot 2's bank 1
takes bursts 6 and 14. From zeros it takes bursts 2 and 10. Burst 6 has level 31 at 0 and burst 10 at 1, so either start catches the
mutant::

    BENCH FAIL flips: cycle 5973: burst 6 tag 0x0806 incomplete 4096 cycles
    after its last sample: frame missing, track packets seen 1111
    BENCH FAIL flips: cycle 6997: burst 10 tag 0x080a incomplete 4096 cycles
    after its last sample: frame missing, track packets seen 1111

These are the sign-off's own mutant bench (out folder ``signoff_mut_final2``,
``+signoff_mutant=104``) started from all ones and from zeros. A first try
with the early flag in bursts 2 and 10 failed from zeros only, and the
sign-off run on it (out folder ``signoff_mut``) still listed survivor 104. A
second try with bursts 6 and 10 alone (out folder ``signoff_mut_final``)
caught survivor 104 but let survivor 29 of the all-modules draw (an order
count in slot 2's live list) through, because its new draws no longer met
it. Burst 7 was added to those two to give draws that catch both.

==============================  ======================  ========================
Figure                          ``signoff_mut``         ``signoff_mut_final2``
==============================  ======================  ========================
mutants, all modules            30 of 30 caught         30 of 30 caught
mutants, control logic          18 of 20 caught         19 of 20 caught
survivor 104                    survived                caught by ``flips``
coverage, lines and branches    99.06% and 98.12%       99.06% and 98.12%
bench                           16 of 16 items passed   16 of 16 items passed
``flips`` simulated time        43 us                   43 us
==============================  ======================  ========================

Survivor 90 is still open. That survivor 29 is caught depends on the draw of
the ``flips`` bursts, not on a property that the generator holds. The bench
still starts with ``rst_n`` low and no edge, so from zeros the first reset
does not reach flops whose clock gate is closed. Gate-level simulation was
not run.
