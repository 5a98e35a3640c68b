Design review
=============

Before design work, the plan was reviewed from the requirements and the plan
alone. Each finding below holds the failing case that the review showed, its
severity, the fix that went into the plan and the specification, and the test
or run that covers it. A second review of the plan added the cases R2-1 to
R2-5. Cases found while writing the specification are listed as S-1 onwards,
and those found by reading the first full layout and its checks as L-1
onwards. The retry change of release 1.1 was reviewed in the same way, from
the specification and the model's measurements, and added E-1 to E-3.
The clock gates of release 2.0 were reviewed from the requirements, the
specification and the change's plan while the RTL was written, and the review
read each unit's change before it was merged. It added P-1 to P-6. The plan
of the 160 MHz speed grade (the same layout signed off at 6.25 ns and at
7.142 ns) was reviewed before its bench and configuration were written, and
added G-1 to G-4. The clock plan of release 3.1 was reviewed from the
requirements, the specification, the integration notes and its first layout
before the scripts were final, and added C-1 to C-11. Its clock power plan
(run record Clock tree of release 3.1, section Clock power plan) was reviewed
from the same documents and a trial layout built to it, and added C-12 to
C-16. The trial was built by ``make layout`` from commit 43f76cb with the
plan's changes to the tree stage, its settings and the builder's options
left uncommitted (final DEF SHA-256 0fb97a88...). It predates the balance
stage after routing. Its figures come from ``make power`` and, at commit
7fec87f, from ``make clock-tree``, ``make clock-levels`` and ``make
paths-forecast`` on that layout. The plan of the compact derivative
(floorplan notes, section Compact derivative) was reviewed while it was
written, which added K-1 to K-5, and again on two trial layouts built to the
global route at 6.25 ns, which added K-6 to K-10. The fixes of K-6 to K-10
were built at commit 0270d8a (run record Compact derivative, closure).

The "status" column says what has been run on the frozen RTL. "passed" names
a bench run or check that passed; "open" means the covering test or run has
not passed, or the finding is kept as a known limit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - One track packet per burst cannot leave on ``trk_``: a slot's phases come
       out in pieces over about 770 cycles while the other slots add 576 more,
       and no unit budgets the storage, so tracks are cut or dropped at full
       load.
     - serious
     - One packet per 64-symbol window, started only when the FIFO has room for
       all of it, read from the packed words in the survivor memory.
     - bench runs ``workload`` (no packet dropped with ``trk_tready`` high) and
       ``backpressure`` (packets dropped whole, never cut, and counted)
     - passed: bench runs ``workload`` and ``backpressure``
   * - DR-2
     - A transfer in the first ``hclk`` cycle after ``hresetn`` is lost when the
       reset is released through a synchronizer, because the address-phase
       flops are still in reset while ``ahb_hreadyout`` reads high.
     - serious
     - ``hresetn`` drives the ``hclk`` flops directly and is timed as a
       synchronous input with the AHB budget.
     - bench run ``fabric_reset``: write and read in the first cycle after
       release, in mid-traffic
     - passed: bench run ``fabric_reset``
   * - DR-3
     - A throughput figure of trellis steps over busy cycles is 1.0 by
       construction and cannot show a slow loader.
     - serious
     - The figure is samples accepted over the cycles from the first accepted
       sample to the last, with samples offered in every cycle; the run fails on
       any drop, mismatch or late output.
     - bench run ``workload``, ``FIGURE symbols_per_cycle`` against 0.999
     - passed: ``workload`` measures 1.0 symbol per cycle
   * - DR-4
     - The V&V majority vote needs a residual offset below 1/(2MN) of the symbol
       rate (800 Hz at M = 2, N = 3), while low-orbit Doppler reaches about
       3.7 kHz.
     - serious
     - A coarse frequency estimate from the training sequence comes first; the
       specification supports ±4.0 kHz.
     - bench run ``freq_ends`` at +4.0 and -4.0 kHz, bit-exact
     - passed: bench run ``freq_ends``
   * - DR-5
     - SRAM input hold (about 1.0 ns at the slow corner) fails against a flop's
       0.3 ns clock-to-output with a balanced macro clock.
     - serious
     - Each macro is clocked about 0.7 ns ahead of the registers that drive it.
     - routed timing: hold at both corners at the macro pins with no delay-cell
       chains; ``make sram-clocks`` for each macro's advance at the slow and
       fast corners
     - passed with a cost: the macros are clocked 0.67 to 0.89 ns ahead of
       their launching registers at the slow corner. At the fast corner the
       lead is only 0.27 to 0.34 ns against hold times of 0.39 to 0.61 ns, so
       281 macro inputs carry one hold cell each (4,111 um2, 0.063 mW), never
       a chain (run record DR-5: SRAM clock advance). Open in release 2.0: the
       leads are 0.67 to 0.80 ns and 0.28 to 0.33 ns, and 360 macro inputs
       carry 510 hold cells, some in chains (``make sram-clocks`` in the
       release 2.0 hand-off build); hold is met at both corners. Kept with
       a cost in release 3.0: the leads are 0.74 to 0.91 ns and 0.31 to
       0.37 ns, and 316 macro inputs carry 377 hold cells (4,665 um2,
       0.092 mW at full load), none with two delay cells in series. Only the
       survivor memories' write data misses hold without them (by up to
       0.039 ns at the fast corner, 147 inputs); the other 228 cells come
       from the repair margin of 0.13 ns. No tree setting tried removes them
       without losing setup or slew (``make sram-hold``, record DR-5: SRAM
       input hold cells on the 6.25 ns layout). Open in release 3.1: with
       light SRAM taps and no late branch, 333 inputs carry 392 hold cells
       (see C-1)
   * - DR-6
     - CRC-syndrome retries cannot undo a channel-bit error next to a stuffed
       bit, because the flip shifts the rest of the frame.
     - serious
     - Each slot keeps the burst's levels, and the retry decoder re-runs NRZI,
       de-stuffing and the CRC for each of the eight masks.
     - bench run ``flips``: detector pair errors next to stuffed bits and
       inside the end flag, bit-exact
     - passed: bench run ``flips``
   * - DR-7
     - The lanes overtake the loader when the source pauses inside a burst.
     - serious
     - A slot starts a burst only once its last sample is written.
     - bench run ``pauses``
     - passed: bench run ``pauses``
   * - DR-8
     - One seed register per slot serves two bursts, so the next burst's noise
       estimate overwrites the running one's.
     - serious
     - Seed sets are held per buffer half and move into the lanes and the gain
       unit at the burst's start.
     - bench run ``noise_mix``
     - passed: bench run ``noise_mix``
   * - DR-9
     - A toggle handshake loses the configuration after a reset of one domain
       and an even number of writes.
     - serious
     - A level request that the core re-raises after each of its resets,
       ``smp_ready`` low until the first set has landed, and a status bit.
     - bench run ``core_reset`` after two and after three writes
     - passed: bench run ``core_reset``
   * - DR-10
     - A configuration written during traffic reaches a running slot two or
       three cycles later depending on the clocks' phase, so results are not
       reproducible.
     - serious
     - Each slot latches the set when its burst starts; disabling a slot only
       refuses new bursts.
     - bench run ``config_mid``
     - passed: bench run ``config_mid``
   * - DR-11
     - The one-slot power ratio had no margin (about 34% against 35%) with only
       the lanes gated per stage.
     - serious
     - The gain unit is gated per slot and stage; the frame unit's per-slot state
       and banks and the FIFO entries are gated per write.
     - power script on the routed netlist: idle, one-slot and four-slot ratios
       and the gated-flop share
     - passed: own power check on c0f5d15, idle 5.7%, one slot 32.4%,
       97.5% of flops gated
   * - DR-12
     - The floorplan and macro list hold only at four states; eight states need
       two 64-bit macros per slot.
     - moderate
     - The sizing rule stands; eight states would redo the floorplan and return
       to review.
     - first synthesis: cells per unit and the choice of ``NUM_STATES``,
       recorded in the runs table
     - done: First synthesis record
   * - DR-13
     - The flop and area estimate was low (5,500 flops before the track FIFO
       against 4,100 planned).
     - moderate
     - About 6,300 flops and 720,000 um2 of cells; the outline is derived from
       the synthesized area at RTL freeze.
     - first synthesis: flops and area per unit against the plan
     - done: First synthesis record
   * - R2-1
     - A shared serial retry decoder takes about 1,330 cycles for seven passes
       and the slot's next burst overwrites the only frame store meanwhile.
     - serious
     - All eight masks are decoded side by side in one pass of at most 232
       cycles; a separate output decoder writes the frame; each slot keeps two
       banks, so a bank is rewritten only two bursts later.
     - bench runs ``flips`` and ``workload`` (every frame bit-exact, latency
       bound held)
     - passed: bench runs ``flips`` and ``workload``
   * - R2-2
     - Channel bits and reliabilities never leave the block, so the canceller
       cannot rebuild a burst whose CRC fails, and a wrong reliability is
       invisible at the ports.
     - serious
     - Each track word carries two symbols with level, reliability and phase; a
       packet is 33 words and the track FIFO holds 64.
     - every bench run compares track packets, levels and reliabilities
       included, bit for bit
     - passed: every bench run
   * - R2-3
     - A half-turn left in the seed inverts the whole track, and the canceller's
       replica then doubles the interferer; the model shares the fault, so a
       bit-exact comparison cannot see it.
     - serious
     - The seed resolves the last half-turn against the known training
       waveform, and the specification defines the track's phase reference.
     - bench check in every run that each packet's phases agree with the input
       samples; model test with the resolution switched off fails
     - passed: every bench run; model test
   * - R2-4
     - Slot 0 runs burst A, and burst B waits in the slot's next half with its
       samples arriving and its seed forming, when software writes a new set
       and ``STATUS.cfg_current`` shows it held, all before B starts. The plan
       says only that a slot latches the set at its burst's start, so it is
       open which set each unit of A and B uses.
     - moderate
     - The specification defines the start cycle, after the burst's last
       sample is written, and names the readers: ``CTRL`` acts at sample 0,
       the gain unit latches the other fields at the start, and no other unit
       reads the configuration. A uses the old set throughout and B the new
       one, with its slot chosen under the old.
     - bench run ``config_mid``: B's sample 0 is taken into slot 0 while A
       runs there, the new set is current before B's last sample, and both
       bursts are compared bit for bit under their own sets
     - passed: bench run ``config_mid``, B's sample 0 at cycle 6,559, the set
       current by cycle 6,614, B's last sample at cycle 6,814
   * - R2-5
     - An asynchronous reset of one domain while the other captures crossing
       data can leave the receiver with a mix of two sets or with a set that
       was never sent.
     - serious
     - Neither held set has a reset, and a reset only drops the sender's
       request, so the receiver captures a whole set or keeps the one it had.
       The specification gives the handshake edges and the outcome.
     - bench run ``reset_capture``: ``hresetn`` at 16 points a quarter
       ``clk`` period apart across the core's capture of a set, and ``rst_n``
       at 16 points a quarter ``hclk`` period apart across the fabric's copy
       of the counters; each probe burst matches exactly one of two sets bit
       for bit, and the counters read one whole set
     - passed: bench run ``reset_capture``, old set after 6 and new after 10
       fabric resets, old counts after 5 and new after 11 core resets
   * - S-1
     - The coarse frequency summed 23 phase steps of the training pattern, an
       odd count, so the ±192 steps did not cancel: a bias of about 15 units
       per symbol (140 Hz), and the V&V phase was more than a quarter turn off
       in 26 of 60 model bursts at 40 dB.
     - serious
     - The sum runs over k = 12 to 31, five whole periods; the model then shows
       no quarter-turn error at 15 dB and above.
     - model test of the seed estimator; bench runs ``freq_ends`` and
       ``workload``, bit-exact
     - passed: model test, bench runs
   * - S-2
     - Retries that flip single levels never repair the detector's own errors.
       Those come as pairs of adjacent levels, whose low reliability shows two
       symbols later, so none of 57 failed model frames at 6 dB was recovered.
     - serious
     - A flagged position stands for the pair of levels that its compare
       decided; masks flip pairs. At four states the model then recovers 36 of
       57 at 6 dB (at two states, see S-4).
     - bench run ``flips`` with detector pair errors next to stuffed bits and
       in the end flag; model test
     - passed: bench run ``flips``; model test
   * - S-3
     - A pair error that turns a stuffed 0 into a sixth 1 makes the live decoder
       stop at a false flag before the pair's flagged position, so no mask can
       name it (burst 14 of the ``flips`` run; 3 of 113 model failures at 6 dB
       at two states).
     - minor
     - None yet. Tracking L + 1 symbols past the stopping flag would catch it;
       kept as a known limit of the retry.
     - bench run ``flips`` expects no frame for burst 14
     - open
   * - S-4
     - The sizing rule chose two states (52,434 cells against 59,659 at four).
       At two states a pair error (p, p + 1) shows its lowest reliability at
       p + 2 in only 64 of 175 model cases at 6 dB, and at p + 1 in 91, where
       release 1.0 read the pair p - 1, p. Release 1.0 therefore fixed 21
       frames at 6 dB where four states fix 61, and 87 of 200 frames passed
       against 159.
     - moderate
     - Release 1.1, made as an ECO on the routed layout of release 1.0: at
       two states each of the three entries is tried on its late pair m - 1, m
       and then on its early pair, singly, and the two least reliable entries
       on their late pairs together. On the bursts of the model's pass-rate
       table the retry fixes 50 frames at 6 dB (116 of 200 pass) and 19 at
       8 dB (189), with no loss at any SNR and no frame passed with wrong
       data. Four states still decode better at 6 dB (159).
     - model pass rates before and after (model notes); bench run ``flips``
       with seven frames that only the late pairs fix; sign-off run of
       release 1.1
     - passed: model measurement; ``FIGURE late_pair_frames 7`` in the
       sign-off bench of release 1.1. The gap to four states stays a known
       limit of the sizing rule.
   * - L-1
     - Three mutants survived the bench: a track writer state code that serves
       a waiting packet one cycle late, the output branch's wake request stuck
       on, and the scan-mode reset bypass stuck off. None showed in any port
       comparison the bench made.
     - moderate
     - No design change. The interface notes now give the track packet timing
       and the output branch's restart cycle, and the specification the clk
       edge at which ``smp_ready`` rises after a core reset, in functional and
       in scan mode. The bench checks all three.
     - sign-off mutant check; bench runs ``freq_ends``, ``noise_mix`` and
       ``core_reset`` catch the three
     - passed: 30 of 30 and 19 of 20 mutants caught (sign-off run of
       release 1.0). The control draw's last survivor is bit 13 of the
       ``FRAMES_FAILED`` counter, 8,192 failed bursts away. A further one, the
       write of word 7 of slot 2's level bank 1, is caught since the ``flips``
       run holds bursts whose start flag ends at symbol 31 (in release 1.1,
       burst 18 reads bank 0 from word 7, since burst 10 yields no frame at
       two states). Release 1.1: 30 of 30 and 18 of 20. Its draw adds mutant
       105, which inverts every level into retry decoder 5; NRZI decoding
       reads only level changes and the decoder loads its first level from
       the same stream, so no output can show it. Release 2.0: that mutant is
       proved to change no output of the frame unit by 1-induction on a miter
       with the retry invariants asserted alongside (``make formal-105``, run
       record of mutant 105), where the equivalence checker gave no verdict.
       Release 2.0: 30 of 30 and 17 of 20. The survivors are the counter bit
       (now mutant 91), the decoder-5 levels (now 104) and mutant 92, the lost
       reset of the output stream's ``position_q``, which every run loads
       before it is read; the model checker proves 92 harmless the same way
       (``make formal-92``). The bench is locked for release 2.0, so the
       counter bit keeps no test.
       Its rehearsal left mutant 29 alive (a rank miscount in slot 2's kept
       list), which the ``flips`` bursts in slot 2 fixed only through entries
       1 and 2 now catch.
   * - L-2
     - Scan chain 7 ended on an ``hclk`` flop, so ``scan_out[7]`` was
       launched by ``hclk`` in functional mode against an output budget that
       counts from ``clk``, and the crossing check passed only through an
       entry that it does not verify.
     - minor
     - Every chain takes its ``clk`` flops last, and chain 7 passes from
       ``hclk`` to ``clk`` through the lockup latch. The entry is gone. The
       new order needed a hold margin of 0.13 ns on the global routes.
     - sign-off crossing and timing groups; scan shift simulation of the
       routed netlist
     - passed: crossings 6 of 6 with no unverified entry, setup +0.832 ns and
       hold +0.076 ns (sign-off run of release 1.0); scan shift through all
       eight chains
   * - L-3
     - The power activity runs used an open simulator by default, chosen for
       speed, although the team's simulator ran them without a fault.
     - minor
     - The team's simulator runs the three activity runs side by side by
       default, and each power report now splits standard-cell power into
       clock tree, flops, logic and clock gates.
     - ``make power`` with its two bad inputs (``make power-check-fails``)
     - passed: idle 5.6%, one slot 32.4%, 97.5% of flops gated (own checks of
       the release 1.0 sign-off)
   * - L-4
     - The README's layout picture showed routing on black, where cells, macros
       and pin sides could not be made out.
     - minor
     - The picture is drawn from the routed layout with the standard cells,
       each SRAM outlined and named, and the ports by side.
     - ``make readme-picture``
     - passed: picture redrawn from the routed layout
   * - E-1
     - The late-pair masks of release 1.1 take the places of release 1.0's
       combinations of two and three early pairs at two states. Bursts that
       need such a combination (``flips`` bursts 8 to 13) get no frame at two
       states. On the model's pass-rate bursts the combinations fixed one
       frame at 6 dB and one at 8 dB.
     - minor
     - None: the late pairs fix 29 more frames at 6 dB and 11 more at 8 dB on
       the same bursts. Kept as a known limit of the retry.
     - bench run ``flips`` expects no frame for bursts 8 to 13; model test
       ``test_flips``
     - passed: bench run ``flips`` (release 1.1); model test
   * - E-2
     - The retry index in the frame header names other pairs at two states in
       release 1.1 (odd indices flip late pairs). A receiver that reads it
       with release 1.0's mask table reports the wrong flipped levels.
     - minor
     - The interface notes give the index table for two states and for four
       and eight, and say that release 1.0 used the early pairs only.
     - bench run ``flips`` checks every header word against the model's
       frames
     - passed: bench run ``flips`` (release 1.1)
   * - E-3
     - The ECO's netlist patch is found by random simulation of both
       netlists. A register whose function changes only under rare inputs (a
       flag under a count of five ones) can look unchanged, and a new net can
       be paired with an old one that differs from it only there, which would
       leave a wrong netlist.
     - serious
     - Every register that a copied net reaches is patched too, along the
       nets that the copies reach, and the final netlist is proved equal to
       the changed RTL by sign-off's equivalence and RTL checks and by the
       project's equivalence job.
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` of release 1.1; ``make
       eco-equivalence``
     - passed: equiv 6 of 6, rtl 7 of 7 (431 of 34,177 points on random
       cycles), gatesim 24 of 24 (sign-off run of release 1.1); the
       equivalence job proved the ECO's final netlist equal to the changed RTL
   * - P-1
     - A new gate sees its clock one subtree before its registers, so its
       enable has less than a period. Some enables start at ports
       (``smp_valid``, ``smp_first``, ``trk_tready``), come from another unit
       (the survivor write bus) or pass through compares and adders (the
       frame unit's output). Synthesis and the landing checks use ideal
       clocks, so only the full sign-off times them.
     - minor
     - None needed: the lighter load on an enable (one gate pin in place of
       up to 64 multiplexer selects) pays for the earlier clock.
     - sign-off ``slack`` at the slow corner, at every gate's enable pin
     - passed: worst enable +1.403 ns (``smp_valid`` to
       ``u_loader.u_tag_gate``), worst path +0.870 ns in the gain unit
       (sign-off timing of the layout of commit 1f31667, release 2.0 RTL)
   * - P-2
     - The change must keep release 1.1's function bit for bit, but the bench
       sees only its runs, and the proof against the RTL proves the netlist
       against the new RTL only.
     - serious
     - An equivalence job proves the synthesized netlist of the new RTL equal
       to release 1.1's RTL, with a control whose gate takes a wider enable.
     - ``make equivalence-release``, ``make equivalence-release-fails``;
       ``make formal-units``, ``make formal-units-fails``
     - passed in steps: the seed, angle and frame change and the traceback,
       memory, buffer and FIFO change each proved equal to the RTL before
       it, the loader and scheduler proved equal to release 1.1 by the model
       checker, and each control differs; the single job on the whole
       netlist had no verdict (release 2.0 power record). Since the loader
       takes ``CTRL.run`` into its slot candidates, ``make formal-units``
       proves it equal to release 1.1's loader with that one change, and
       ``make equivalence-release`` no longer applies to the whole netlist.
   * - P-3
     - The scan step joins a clock gate whose test enable is tied low to
       ``scan_en``, as inferred gates need. A new RTL gate whose test enable
       were left low would then shift in the netlist and pass the scan shift
       check, while the RTL stops shift behind it.
     - minor
     - ``make test-enables`` requires every gate of the synthesized netlist to
       take ``scan_en``; ``make test-enables-fails`` ties one low.
     - ``make test-enables`` in the landing checks
     - passed: 765 gates on ``scan_en``, and the tied-low copy fails
   * - P-4
     - Paths between two stages that lost their multiplexer now run between
       two gated subtrees with nothing between them, so fast-corner hold
       falls.
     - minor
     - None needed: hold repair buffers them.
     - sign-off ``slack`` at the fast corner, both modes
     - passed: these paths keep 0.138 to 0.150 ns, the worst hold is
       +0.077 ns; hold cells rose from 1,008 to 1,231 (release 2.0 record)
   * - P-5
     - The scheduler's issue and wake registers, which start the slot-enable
       fan-out and the lanes' first stage, now launch from gated subtrees.
     - minor
     - None needed.
     - sign-off ``slack`` at the slow corner
     - passed: worst path from them to the lanes' first stage +1.012 ns
       (1.027 ns in release 1.0)
   * - P-6
     - The specification said that at idle only the root gates, the slot
       counter, the gate enables, the synchronizers and the input register
       are clocked, and held the starting utilization at 52%, while the
       change gates more registers and frees cells in the fixed outline.
     - minor
     - The specification lists the new gates and what still clocks at idle,
       and says that 52% is the figure at RTL freeze; the floorplan check
       bars more than 53% and reports the figure.
     - floorplan check; power check's idle table
     - passed: 142 flops clocked at idle, as the specification lists (power
       run of the layout of commit 1f31667)
   * - G-1
     - The bench fails at 6.25 ns. Its ``reset_capture`` run stops at cycle
       10,536 because a handshake edge at 66,000,000 ps falls on a ``clk``
       edge, which the simulator may order either way. The bench predicts
       each crossing from exact edge times, and the guard fails the run
       rather than guess.
     - serious
     - Before the ``KALMAN_P`` write and before the fabric's release, the
       bench waits whole ``hclk`` periods until every handshake edge of the
       step and its sweep point lie clear of the other clock's edges. No
       point, run or check was dropped, and the guard stays.
     - every bench run at 7.142 ns and 6.25 ns (the two configurations'
       ``bench`` check); ``make bench-period-sweep`` from 5.50 to 7.50 ns;
       ``make bench-period-sweep-fails``
     - passed: 16 of 16 bench items at each period, 41 of 41 sweep periods
       (release 2.0's bench failed at 6.20 and 6.25 ns); record of the bench
       at any core period
   * - G-2
     - Sharing the design description makes the 160 MHz bench and power run
       at 140 MHz. The design file gives ``clk`` 7.142 ns, the bench takes
       the first clock's period, and the power check fixed 7.142 ns in its
       make file.
     - serious
     - The 160 MHz configuration names its own design file, generated from
       ``design.json`` with ``clk`` at 6.25 ns (``make design-grades``). The
       own checks take ``CORE_PERIOD_NS``, and each report states it.
     - the 160 MHz configuration's ``bench`` check; the own power reports
     - passed: the bench ran with ``+period_ns=6.25``, and the power
       reports give ``clk at 6.25 ns``, checked against the constraints and
       each bench run (160 MHz grade record)
   * - G-3
     - The crossing and reset bounds could stay at 7.142 ns under the 160 MHz
       clock, since the constraints fixed the core period in one variable
       that bounds both crossings and ``rst_n``.
     - serious
     - The constraints take the core period and its setup uncertainty from
       ``CORE_PERIOD_NS`` and ``CORE_SETUP_UNCERTAINTY_NS``, which the 160 MHz
       configuration's modes set, so every bound follows the period.
     - the 160 MHz configuration's ``sdc`` check (``max_delay_ns`` 6.25)
     - passed: 23 of 23 items; the effective constraints give ``clk``
       6.25 ns, 0.1875 ns of setup uncertainty and every ``set_max_delay`` at
       6.25 ns (160 MHz run on release 2.0's layout, 160 MHz grade record)
   * - G-4
     - A power goal of 61.7 mW at 160 MHz (release 2.0's 53.95 mW scaled by
       160/140) leaves about 0.1 mW for the closure, since release 2.0's
       layout would measure about 61.6 mW at 160 MHz.
     - serious
     - The goal is 64.7 mW, release 2.0's energy per symbol with 5% for the
       closure's upsizing and copied registers, written before any 160 MHz
       run.
     - sign-off ``power_mw`` of the 160 MHz configuration, as a goal
     - passed on release 2.0's layout: 61.59 mW (160 MHz grade record);
       passed on the layout built at 6.25 ns: 62.76 mW (record run of the
       160 MHz configuration, closure record)
   * - C-1
     - The SRAM taps add a stage, so the SRAMs lead their launching registers
       by less (survivor memories 0.41 to 0.47 ns at the slow corner against
       0.53 to 0.56 ns in release 3.0), and the burst buffers' write data no
       longer gains from a late branch: more hold cells at the SRAM inputs.
     - serious
     - Near SRAMs hang on the tap buffer alone, without the second buffer.
       Repair on global routes keeps 0.08 ns of hold in hand instead of
       0.13 ns, the margin that detailed routing and sign-off's extraction
       were seen to use on the balanced tree (0.03 ns).
     - ``make sram-hold`` and the forecast's SRAM hold report (count against
       377 cells on 316 inputs); hold at the fast corner in sign-off
     - open: 392 hold cells on 333 inputs (forecast of the 3.1 layout), 15
       more than release 3.0; hold met with +0.041 ns (forecast). Four
       settings tried (clock tree record)
   * - C-2
     - ``hclk`` misses its 0.03 ns spread: the fine trim adds whole buffer
       delays, coarser than its band, and cannot speed up a late leaf that a
       tree driver feeds.
     - moderate
     - Kept open with its best figure. The tree builder takes one slew aim
       for both clocks, and the aim that keeps ``clk``'s insertion delay and
       clock-pin slew leaves ``hclk`` at about 0.1 ns.
     - ``make clock-tree``, ``hclk`` rows
     - open: 0.096 ns slow, 0.043 ns fast (release 3.0: 0.074 and 0.037 ns)
   * - C-3
     - The ``hclk`` balance chain is sized on wire estimates, so after
       routing ``hclk`` can lag ``clk`` in scan shift, where both come from
       one source, and ``clk`` to ``hclk`` paths need hold cells.
     - serious
     - Shift-mode hold is repaired in the flow's shift scenes at both
       corners, and judged by sign-off in the shift mode.
     - sign-off hold in shift mode at the fast corner; ``make clock-tree``
       (means of both clocks)
     - passed: the balance stage after routing (``make balance``) sizes the
       chain on the extracted routes; ``hclk`` is +0.019 ns from ``clk`` slow
       and -0.027 ns fast (``make clock-tree`` on the layout of 9dcf0c5),
       shift hold in the stage's report +0.148 and +0.279 ns; sign-off hold
       +0.041 ns in both modes at the fast corner (release run of 9dcf0c5,
       both configurations)
   * - C-4
     - A slew aim of 0.18 ns put root-gate clock pins at 0.154 to 0.162 ns
       at the typical corner, over sign-off's 150 ps.
     - serious
     - The aim is 0.13 ns.
     - sign-off ``clocks`` (``clock_slew_ps``); ``make clock-tree`` slew
       table
     - passed: ``clocks`` 16 of 16 items, 87.7 ps (partial run of the 160 MHz
       configuration on the 3.1 layout); registers 0.090 ns, gates
       0.110 ns, SRAMs 0.067 ns at the typical corner
   * - C-5
     - Clock-gate enables at 6.25 ns: the trim delays ungated enable
       registers relative to the root gates.
     - moderate
     - None needed: the enable registers keep at least 3.5 ns of slack.
     - sign-off ``slack`` gating items at both grades
     - passed: ``slack`` 42 of 42 items at both grades, gating included
       (release run of the 3.1 candidate)
   * - C-6
     - Reset release: the synchronizer's flops move to a trimmed leaf.
     - minor
     - None needed.
     - sign-off recovery and removal items in both modes
     - passed: ``slack`` 42 of 42 items in both configurations, recovery and
       removal in both modes (release run of the 3.1 candidate)
   * - C-7
     - A directly attached SRAM loads a tree leaf with its pin and wire, against
       the plan's rule, and makes that leaf's registers late.
     - moderate
     - Every SRAM hangs on a tap buffer; near ones on the tap alone.
     - the tree stage's spread check (FLW-55 and FLW-56)
     - passed: the taps widen the spread by 0.002 ns (tree stage log)
   * - C-8
     - The 140 MHz grade on the same layout, and the 160 MHz setup margin
       after the tree change.
     - moderate
     - None needed.
     - sign-off of both configurations
     - passed: SIGNOFF PASS at both grades on one DEF, setup +0.375 ns at
       6.25 ns and +1.241 ns at 7.142 ns (release 3.0: +0.289 and +1.154 ns;
       release run of the 3.1 candidate)
   * - C-9
     - The spread check of the tree stage sees the slow corner's estimates
       only and has not been seen to fail on a bad input.
     - moderate
     - It failed on three trial layouts whose taps widened the spread by
       0.029 to 0.075 ns, and stopped their stage. Routing and the fast
       corner are judged by ``make clock-tree`` on the final layout.
     - the tree stage's FLW-56; ``make clock-tree``
     - seen to fail on trial layouts (clock tree record); not a test of its
       own
   * - C-10
     - Routing adds about 0.1 ns to the spread that the trim left, so the
       targets are met with thin margin.
     - moderate
     - Kept as margin; the trim works on estimates.
     - ``make clock-plan`` (own checks), which fails a miss and failed on
       release 3.2's layout (0.1506 ns fast)
     - passed on release 3.3, the ECO on release 3.1's layout (final DEF
       877cb305...): 0.225 ns slow (limit 0.30), 0.101 ns fast (0.15),
       earliest to latest 0.441 ns (0.55), mean 2.160 ns (2.209)
   * - C-11
     - Clock power: fewer but slower-edged tree buffers can draw more, and the
       147 to 231 resized drivers are not protected from later repairs.
     - moderate
     - Power is judged at both grades; the clock cells were seen unchanged
       from the tree stage to routing.
     - own power checks at both periods, clock tree column
     - closed as a listed miss of release 3.1 after three attempts: the
       release draws 12.574 mW at 140 MHz and 14.347 mW at 160 MHz against
       11.385 and 12.997 mW (``make power`` on the release layout, final DEF
       1d21fce8...); the third attempt's best, 11.405 mW at 140 MHz (trial
       H7), misses the ``clk`` spread, and the trial that kept every ``clk``
       target drew 12.415 mW (run record Clock tree of release 3.1, Clock
       power, build). The README and Releases, Release 3.1 list it
   * - C-12
     - The plan keeps SRAM taps off every gate's output and off the input of
       any buffer that a gate drives, so the earliest net left in an SRAM's
       branch is a buffer output below its root gate. On the trial the tree
       stage clocked every SRAM 0.20 to 0.38 ns later than its 0.7 ns advance
       (FLW-51, which only warns). After routing the SRAMs lead the
       registers' mean by 0.38 to 0.49 ns at the slow corner and 0.16 to
       0.21 ns at the fast corner (candidate: 0.54 to 0.68 and 0.22 to
       0.29 ns), and the forecast puts 551 hold cells on 392 SRAM inputs,
       against 392 on 333 for the candidate and 377 on 316 for release 3.0.
     - serious
     - One small tap on each gate output that feeds SRAMs, shared by the
       SRAMs of that branch, hung before the leaf trim so that the trim
       absorbs its load. The stage fails, rather than warns, when an SRAM
       clock misses its advance by more than 0.1 ns.
     - the tree stage's FLW-50 and FLW-51 lines; ``make paths-forecast``
       (SRAM hold cells against 377 on 316); ``make sram-hold``; sign-off
       hold at the fast corner
     - passed on release 3.3, whose tree is release 3.1's: 392 hold cells on
       333 SRAM inputs (``make sram-clocks`` on the ECO layout, final DEF
       877cb305...), sign-off hold +0.041 ns in both modes at the fast
       corner (release run of release 3.3, both configurations). The plan's
       tap rule was not kept, and the suggested fix was not built
   * - C-13
     - With the trim band at 0.07 ns and the unit gates moved, the trial's
       ``clk`` registers spread 0.166 ns at the fast corner (limit 0.15 ns)
       and 0.293 ns at the slow corner (limit 0.30 ns). At the tree stage
       the trim stopped after 7 passes with 39 leaves outside its band and
       the registers at 2.232 to 2.466 ns. The leaves below the moved stage
       gates of the lanes (``u_lane_ctrl.u_gate_s1`` and ``u_gate_s4``) and
       below ``u_sched.g_set[6]`` stay 0.14 to 0.16 ns late with drivers
       already at ``sg13g2_buf_16``, the trim's largest size. After routing
       the late end is the read data of ``u_bbuf3`` (+0.166 ns slow,
       +0.088 ns fast against the mean), whose capture gate moved from
       x = 204 um on the candidate to its branch point at x = 314 um while
       its 32 registers span 414 um. The early end is the ungated registers
       at the root gates (-0.128 and -0.079 ns), and the trim sees the slow
       corner only. The mean (2.160 ns) and earliest to latest (0.511 ns)
       are met.
     - serious
     - The band stays 0.05 ns. A gate stays at its registers when they span
       more than the builder's cluster diameter of 100 um, and the stage
       fails when a leaf is still outside the band after the last pass.
     - ``make clock-tree``, ``clk`` rows at the slow and fast corners; the
       tree stage's FLW-58 line
     - passed on release 3.3, which keeps release 3.1's tree: 0.225 ns slow
       and 0.101 ns fast (``make clock-plan`` on the ECO layout, final DEF
       877cb305...). The finding held on every later trial with gate moves
       (0.157 to 0.184 ns fast), so the moves were not kept
   * - C-14
     - The trim places an early leaf's delay buffer at the leaf driver's
       place, which the gate move has put at the branch point. On the trial
       ``u_seed.u_noise_gate`` sits 103 um from its place on the candidate,
       and the trim's ``sg13g2_buf_1`` beside it drives six
       ``noise_sum_q`` registers 91 to 148 um away, whose clock pins reach
       0.171 ns at the typical corner against sign-off's 150 ps. The
       ``amp_sum_q`` and the angle pipeline's ``tag5_q`` registers behind
       trim buffers of the same kind reach 0.161 and 0.159 ns, 18 register
       pins in all. Trim buffers are ``dont_touch``, so no repair reaches
       them.
     - serious
     - Each trim buffer is placed at the centre of the registers that it
       drives, and the tree stage fails when a register clock pin exceeds
       0.24 ns at the slow corner (0.273 ns there gave 0.171 ns at the
       typical corner on the trial).
     - sign-off ``clocks`` (``clock_slew_ps``); ``make clock-tree`` slew
       table at the typical corner
     - passed: trial H7 placed trim buffers at their registers' centre and its
       worst register clock pin was 0.080 ns at the typical corner; the main
       line keeps the candidate's trim (worst 0.090 ns, ``make clock-tree`` on
       the layout of 9dcf0c5; sign-off ``clocks`` 16 of 16 with 87.7 ps in the
       release run of 9dcf0c5)
   * - C-15
     - The trial's clock tree draws 11.639 mW at 140 MHz (four slots,
       typical) against release 3.0's 11.385 mW. The trunks between the
       root and the unit gates are release 3.0's cells again (158, with
       ``sg13g2_buf_16``, ``_8`` and ``_4`` at 10, 85 and 63), on 25.3 mm of
       wire against 39.8 mm, and draw 2.873 mW against 3.186 mW. Below the
       unit gates the tree draws 5.718 mW against 5.198 mW: 1.964 against
       1.702 mW below the lanes' stage gates and 1.118 against 1.050 mW
       below the gain unit's, whose branches run at every cycle with four
       slots busy, and 0.881 against 0.829 mW below the frame unit's gates
       over 89.7 mm of wire against 58.7 mm. The trim's 137 buffers draw
       0.234 mW. Idle (2.053 mW) and the one-slot ratio (28.5%) are met.
       The 160 MHz grade was not run.
     - serious
     - Only gates whose branches run rarely move (the frame unit's per-write
       gates and the output unit's). The lanes', gain unit's and seed
       estimator's gates stay at their registers, and the trim's buffers
       and stronger drivers are priced against the trunk's saving before
       the release.
     - ``make power`` at both grades (clock tree column against 11.385 and
       12.997 mW, idle and one-slot ratio); ``make clock-levels``
     - closed as a listed miss of release 3.1, with C-11: the restricted
       moves of trials H7 and T1 drew 11.405 and 11.573 mW at 140 MHz
       against 11.385 mW, and missed the ``clk`` spread; the 160 MHz grade
       was not priced on a trial
   * - C-16
     - On the trial ``hclk`` spreads 0.118 ns at the slow corner (candidate
       0.096 ns, release 3.0 0.074 ns, target 0.03 ns), and after routing it
       lags ``clk`` by 0.163 ns at the slow corner and 0.093 ns at the fast
       corner, where the tree stage foresaw 0.07 and 0.00 ns. Shift hold at
       the fast corner is +0.058 ns in the flow's final report.
     - minor
     - None in the plan. C-2 stays open with the larger figure, and the
       balance stage after routing must close the gaps on the plan's layout
       (its chain has 14 buffers, and two fewer would give about -0.04 ns
       slow and +0.01 ns fast at the candidate's stage delays).
     - ``make clock-tree``, ``hclk`` rows; ``make balance`` (gaps and shift
       hold in its report); sign-off hold in the shift mode
     - passed on the main line: ``hclk`` within 0.05 ns of ``clk`` at both
       corners after the balance stage (+0.019 and -0.027 ns); its spread
       stays C-2's 0.096 ns
   * - K-1
     - The shared placement density of 0.60 does not fit the derivative. Its
       cells, with the scan twins counted, fill about 0.60 of the rows that
       the macros, halos and pin bands leave, so the first global placement
       stops, and a density raised without thought leaves the final cells at
       about 68% of that area with no judgement of routability.
     - serious
     - The derivative has a density of its own, derived from the placer's
       free area, and its routability is judged at the first global route,
       with the overflow and the router's congestion report, before any
       detailed route.
     - placement and global route of the derivative, with the placer's free
       area and least density, in a run record
     - passed: density 0.70 with one site of padding over a free area of
       1,616,725 um2 (least density 0.660); global route with no edge over
       its adjusted capacity (commit 0270d8a)
   * - K-2
     - A die built as whole rows and sites with equal margins cannot be the
       slot: the slot less two release margins is 337.92 rows and 4,014.5
       sites, so such a die misses the slot's window or overruns it, and a
       leftover split evenly puts the rows 0.05 um and the sites 0.12 um off
       the track grid.
     - serious
     - The die is exactly the slot. The core is 4,014 sites by 337 rows from
       (11.52, 11.34) um, and the leftover goes to the east (0.24 um) and
       north (3.46 um) margins.
     - the derivative's floorplan check (die, core origin, rows on the grid)
       with its bad input of even margins; the sign-off's die area
     - passed: ``make floorplan-check VARIANT=compact CHECK_STAGE=route`` and
       ``floorplan-slot-fails``; sign-off ``size`` (quick run)
   * - K-3
     - The first plan placed the burst-buffer pairs about 75 um apart, a
       figure taken from an outline that was not the derivative's. The
       floorplan script's own sum of the column gives about 241 um, above
       the two halos that the script needs and the 101 um span of the west
       ports, so a change of the arrangement resting on 75 um had no basis.
     - moderate
     - The figure is derived from the script's sum and the release's
       arrangement is kept where it fits. With the end channels 20 um deeper
       (K-7) the gap is 201.18 um, 202.52 um after snapping.
     - the floorplan notes' column sum; the derivative's floorplan check
       (macros, halos and pin channels)
     - passed: floorplan check of the routed layout of commit 0270d8a
   * - K-4
     - The derivative took over release 3.1's clock targets that were
       missed there after three attempts (``hclk`` spread 0.096 against
       0.03 ns, tree power above release 3.0's), and expected shorter trunks
       to draw less, which no trial of release 3.1 showed.
     - moderate
     - The derivative lists release 3.1's two misses from the start and
       reports its tree power beside 3.1's without a claim. ``power_mw``
       stays held to 64.7 mW.
     - ``make clock-tree VARIANT=compact``; ``make power VARIANT=compact``;
       sign-off ``power_mw``
     - closed as the listed misses of release 3.1: ``hclk`` spread 0.113 ns
       (3.1: 0.096 ns, target 0.03 ns); tree 13.374 mW at 160 MHz, four
       slots, typical, against 3.0's 12.997 mW and 3.1's 14.347 mW.
       ``power_mw`` 62.646 mW against 64.7 mW (quick sign-off)
   * - K-5
     - The release's floorplan check cannot judge the derivative: it holds the
       core to 52% utilization and every port and macro to release 1.1's
       places, which lie outside the derivative's die, and the release's
       floorplan script places the ports there.
     - minor
     - The derivative has its own floorplan settings, port placement in the
       release's order, reference and check. The release's settings and
       check stay as they were.
     - the release's check unchanged and its final DEF rebuilt byte for byte
       after each change of a shared script; the derivative's own check and
       its bad inputs
     - passed: release rebuilt at commits 0270d8a and 19812df with final
       DEF 1d21fce8...; ``floorplan-check``, ``floorplan-reference-fails`` and
       ``floorplan-slot-fails`` with ``VARIANT=compact``
   * - K-6
     - At 0.65 the plan leaves no room for the cells added after placement.
       The first trial's global route ends with 1,166,661 um2 of cells, 67.7%
       of the placer's free area and above its target, 12.8% of the bins
       above 80% full, and 14 tracks on 13 gcell edges over the adjusted
       capacity, while the plan gives no bar for routability.
     - serious
     - The notes give the bar: after the global route stage no gcell edge over
       its adjusted capacity and no slew or capacitance violation, and no
       router violation after the detailed route. The density comes from the
       final fill: one site of padding at a target of 0.70.
     - ``make groute VARIANT=compact`` (overflow lines, report); the detailed
       route's violation count
     - passed: no overflowing edge after the global route or the repair, no
       violation in the report, 0 router violations and 0 antenna nets after
       the detailed route. The bins are as full as in the trial (by our own
       count 16.8% above 80% on global routes, the trial 17.3%), since the
       final cell area is the same.
   * - K-7
     - The mouths of the west column's end channels carry about twice the
       release's nets (215 and 164 nets with a pin in the channel and one east
       of its mouth, release 106 and 94), because the even spread at 0.65
       places 329 synthesized logic cells, lane and scheduler cells among
       them, in the south channel. The first global route overflows at that
       mouth.
     - serious
     - The channels at the column's ends are 20 um deeper, and the rest of
       each, outside the pin registers' regions (K-8), is held to 50%
       density by a partial blockage up to the column's east halo.
     - global route of the fixed plan, with the cells in each channel and the
       nets across each mouth counted from its DEF
     - passed: no overflow at the mouths. By our own count the south channel
       holds the cells of ``u_smem2``, ``u_trace2`` and their buffers and 66
       synthesized cells, no lane or scheduler cell, and 141 nets cross its
       mouth (the first trial 339 cells and 219 nets by the same count)
   * - K-8
     - 47 SRAM inputs are driven from registers behind their own macro, such
       as 19 data inputs of ``u_bbuf0`` from write registers in the south
       survivor memory's channel. Their nets run round the macro through the
       die's west margin, which overflows, and two ``A_DIN`` pins end the
       global route with slew violations that sign-off fails.
     - serious
     - The registers on each SRAM's pins, with the gates that clock only
       them, are held in a region just beyond the band in front of its pins,
       found by query from the macro's pins and orientation. The routing
       stage stops on a slew or capacitance violation at an SRAM pin after
       the repair on global routes.
     - global route of the fixed plan; ``make groute-sram-pins-fails``;
       sign-off slack and electrical items
     - passed: no SRAM input driven from behind its macro, no violation at an
       SRAM pin, the bad input stops the stage with FLW-88, and sign-off's
       ``slack`` and ``electrical`` groups pass (partial reads)
   * - K-9
     - The clock plan holds on the first trial with no margin, and the first
       change of placement breaks it: the tree stage stops because the SRAM
       taps widen the ``clk`` registers' spread by 0.026 ns against 0.02 ns,
       and ``u_smem3`` leads its branch by only 0.52 ns with its gate 573 um
       away. Nothing in the plan shows that a fix of K-6 or K-7 keeps the
       tree stage passing.
     - serious
     - The cause was found: every tap went onto a weak clock gate's output,
       four of them onto the loader's gate in front of the burst buffers, and
       each delayed the gate's whole branch by about 0.02 ns. The derivative
       keeps the taps off the gates and shares one tap among SRAMs of a
       branch, with the release's limit of 0.02 ns. The notes give the tree
       stage's leads, spreads and gate distances.
     - the tree stage's FLW-50, FLW-55 and FLW-56 lines on the fixed plan;
       ``make clock-tree VARIANT=compact``
     - passed: spread 0.137 ns before the taps and 0.142 ns after; leads
       0.42 to 0.53 ns, short of the 0.7 ns aim and met by hold cells
       (FLW-51 warnings)
   * - K-10
     - Two figures of the notes were off: the placer counts 93,955 um2 of
       soft blockages (drawn 96,090 um2), not about 91,000 um2, and release
       3.1's final cells are 1,168,069 um2, while 1,171,000 um2 is release
       3.0's figure. Neither changes a conclusion.
     - minor
     - Both figures corrected in the notes, each with the run that gives it.
     - the placement stage's free area; release 3.1's sign-off record
     - passed
