monazite-dem specification
==========================

monazite-dem is the per-survivor GMSK burst detector of the AIS/VDES satellite
receiver. It takes AIS bursts that the beamformer and channelizer have already
isolated (GMSK, BT 0.4, 9,600 baud, one complex sample per symbol), estimates
each burst's carrier from its training sequence, runs a trellis of
``NUM_STATES`` states (two in the delivered block) with
a second-order phase and frequency tracker in every survivor, and returns
checked frames on one AXI4-Stream port and the winning phase track, with the
decided channel bits and their reliabilities, on another. Configuration and
counters sit behind an AHB-Lite slave on the 70 MHz fabric clock.

It is one flat block in IHP SG13G2 with eight SRAM macros, closed at 140 MHz
at the slow corner. The ports and registers are specified in the interface
notes (monazite-dem interface), the floorplan in the floorplan notes, and the
review findings in Design review.

The bit-exact reference model in model/ implements every rule of this
document. Where the two disagree, the document is corrected first and the
model and RTL follow.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``monazite_dem``
   * - core clock and reset
     - ``clk``, 140 MHz (7.142 ns); ``rst_n``, active low
   * - fabric clock and reset
     - ``hclk``, 70 MHz (14.285 ns), asynchronous to ``clk``; ``hresetn``,
       active low, released on an ``hclk`` edge
   * - modes
     - ``func`` (both clocks at speed) and ``shift`` (scan shift, both clocks
       at 25 MHz)
   * - sizing parameter
     - ``NUM_STATES``, 2, 4 or 8, set to 2 by the sizing rule below
   * - throughput figure
     - testbench line ``FIGURE symbols_per_cycle``

Burst format
------------

A burst is exactly 256 samples, one per symbol, numbered 0 to 255. Samples
are 8-bit two's complement I and Q. ``smp_first`` marks sample 0, which also
carries the 16-bit tag. The AIS slot layout is assumed as the channelizer
delivers it:

.. list-table::
   :header-rows: 1

   * - symbols
     - content
   * - 0 to 7
     - ramp-up
   * - 8 to 31
     - training sequence, data bits 0, 1, 0, 1, ... starting with 0
   * - 32 to 39
     - start flag 01111110
   * - 40 onwards
     - message and CRC-16 with bit stuffing, end flag, buffer

The channel carries NRZI levels :math:`a_k \in \{-1, +1\}`. A data bit 0 is
sent as a change of level and a 1 as no change, so the decoded bit is
:math:`d_k = 1` when :math:`a_k = a_{k-1}`. A level is written as a bit
:math:`b_k = 1` for +1 and 0 for -1.

Supported carrier offsets
~~~~~~~~~~~~~~~~~~~~~~~~~

The block supports carrier frequency offsets of at least ±4.0 kHz (0.417 of
the symbol rate), which covers the Doppler shift of a low orbit at 162 MHz.
The frequency register spans ±0.5 turn per symbol (±4.8 kHz). The testbench
runs bursts at +4.0 kHz and -4.0 kHz.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - samples
     - signed 8-bit, two's complement
   * - phase
     - unsigned 10-bit, 1024 units per turn, wrapping
   * - frequency
     - signed 12-bit, units of 1/4096 turn per symbol, saturating
   * - gains
     - unsigned 12-bit, units of 1/4096
   * - path metrics
     - unsigned 14-bit modulo 16384, compared by the sign of their difference
   * - reliabilities
     - unsigned 5-bit, saturating at 31

Every product is rounded half up: a value shifted right by *n* after a
product has :math:`2^{n-1}` added first and is then shifted arithmetically.
The notation ``rnd(x, n)`` below stands for ``(x + 2**(n-1)) >> n`` with an
arithmetic shift, and ``sat(x, lo, hi)`` for clamping.

Shared tables
~~~~~~~~~~~~~

Two tables are used by the seed estimator and the lanes. Both are generated
from the formulas below by ``model/tables.py``, which also writes the ROM
modules of the RTL.

* ``COS[p] = floor(127 cos(2 pi p / 1024) + 0.5)`` and
  ``SIN[p] = floor(127 sin(2 pi p / 1024) + 0.5)`` for p in 0..1023. No
  argument falls on a half, so the quarter-wave symmetries hold exactly.
* ``ATAN_T[r] = floor(1024 atan(r / 64) / (2 pi) + 0.5)`` for r in 0..64,
  which runs from 0 to 128.

The angle of a vector (x, y) of any width is defined by octant folding:

1. u = \|x\|, v = \|y\|; if v > u, swap them and note the swap.
2. If u = 0 the angle is 0. Otherwise r = floor(64 v / u), in 0..64, and
   t = ATAN_T[r].
3. If swapped, t = 256 - t. If x < 0, t = 512 - t. If y < 0,
   t = (1024 - t) mod 1024.

This is written ``ANGLE(x, y)``. The magnitude estimate
``MAG(x, y) = max(|x|, |y|) + (min(|x|, |y|) >> 1)`` is used for the noise
and amplitude estimates.

Schedule
--------

The four burst slots are interleaved in time. A 2-bit slot counter runs
freely from reset. In every cycle the slot it names enters stage S1 of the
lane pipeline, so each slot advances one symbol every four cycles and the
block as a whole one symbol per cycle. A slot that holds no burst leaves its
stages idle, and their registers are not clocked.

With all four slots busy the input, the lanes and the outputs each carry one
symbol per cycle with no slack, so no unit may stall another and no memory
access may block the input.

A slot starts a burst in its first turn after both of these hold: its
running burst has finished symbol 255 (an idle slot has), and the next
burst's last sample is written. The exact cycle is defined under Registers
and clock crossings. A slot whose next half holds a complete
burst when the running burst finishes starts it in the very next S1 entry of
that slot, with no gap. This is what keeps a sustained input at one sample
per cycle.

Sample loader
-------------

The loader accepts a sample when ``smp_valid`` and ``smp_ready`` are both high
at a rising edge of ``clk``. It packs two samples into one 32-bit burst buffer
word (sample 2w in bits 15:0 with Q in bits 15:8 and I in bits 7:0, sample
2w+1 in bits 31:16 alike) and writes it to the next half of the chosen slot's buffer.

When a sample with ``smp_first`` arrives, the loader assigns the burst to a
slot: among the enabled slots whose next half is free, the one whose running
burst ends first, where an idle slot ends now; ties go to the lowest slot
number. The tag is stored with the burst. If no enabled slot has a free next
half, ``smp_ready`` is low until one has.

``smp_first`` on any sample other than a burst's sample 0 is not allowed. A
burst is always 256 samples; ``smp_first`` on the 257th sample starts the next
burst. The source may pause within a burst for any number of cycles.

``smp_ready`` is low while the core is in reset, until the core holds a
configuration set, while ``CTRL.run`` is 0 at a burst boundary, and while no
enabled slot can take a new burst. Within a burst it stays high: a buffer
write deferred by a lane read is held in the loader and written in the next
cycle, so the input never stalls on a memory access.

Burst buffers
~~~~~~~~~~~~~

Each slot has one 256 x 32 buffer. Addresses 0 to 127 and 128 to 255 are its
two halves, and they swap at each burst start. A buffer sees at most one
loader write every two cycles and one lane read every eight. When both fall in
one cycle the lane read goes first and the write is done in the following
cycle.

Seed estimator
--------------

The seed estimator works on the samples of the burst being loaded, as they
arrive, and leaves one seed set for the buffer half that the burst occupies.
Each slot holds two seed sets, one for each half. The set moves into the lanes
and the gain unit when the burst starts.

Coarse frequency
~~~~~~~~~~~~~~~~

The angle of every training sample is taken with a fixed magnitude, as in
*Novel Non-Data-Aided Phase Detector Algorithms for 16-APSK Signals*,
section 3, rather than weighted by the sample's power:
:math:`\alpha_k` = ANGLE(i_k, q_k) for k = 8 to 31.

The training levels repeat +, +, -, - , so their phase steps alternate in
sign with equal size and cancel in a vector sum over whole periods, whatever
the level of the first symbol. The coarse frequency is therefore taken
without knowledge of the data, over 20 steps (five periods), because an odd
count leaves a bias of about 15 units per symbol:

* for k = 12 to 31: :math:`s_k = (\alpha_k - \alpha_{k-1}) \bmod 1024`,
  FC += COS[s_k], FS += SIN[s_k]
* :math:`\omega` = ANGLE(FC, FS), read as signed in -512..511 (units of
  1/1024 turn per symbol)

The estimate is unambiguous for any offset within ±0.5 turn per symbol. The
frequency seed is :math:`f_0 = 4\omega` (12-bit).

Phase by the V&V method with majority vote
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the frequency correction each angle is derotated by the quarter-turn
per symbol of MSK-type modulation and doubled, which removes the data and
leaves a half-turn ambiguity:

* :math:`\psi_k = 2(\alpha_k - (k-8)\omega - 256(k-8)) \bmod 1024` for
  k = 8 to 31
* block b = 0 to 5 covers k = 8 + 4b to 11 + 4b:
  BC_b = sum COS[psi_k], BS_b = sum SIN[psi_k]
* block estimate :math:`\hat\theta_b` = ANGLE(BC_b, BS_b) >> 1, in 0..511,
  with the candidates :math:`\hat\theta_b` and :math:`\hat\theta_b + 512`

The ambiguity is resolved by majority vote over the preceding N = 3 resolved
estimates, as in *A New Method for Eliminating the Carrier Phase Equivocation
of V&V Algorithm*, section 3 (steps 1 to 5):

* blocks 0, 1 and 2 take :math:`\theta_b = \hat\theta_b` (step 1)
* for block b = 3 to 5 and each k = 1 to 3, the distance
  :math:`\delta = (\hat\theta_b - \theta_{b-k}) \bmod 1024` votes for the
  candidate :math:`\hat\theta_b` when :math:`\delta < 256` or
  :math:`\delta \ge 768`, and for :math:`\hat\theta_b + 512` otherwise. The
  candidate with two or three votes is :math:`\theta_b`.

The V&V phase is :math:`\theta_v = \theta_5`, an estimate of the carrier
phase at symbol 8. The quarter-turn derotation assumes steps of ±256, while the
training steps are ±192, so the estimate sits about 66 units off, with the sign
of the training's polarity. The tracker removes that offset within the ramp-up
symbols, and it costs the half-turn vote below about 66 of its 256 units of
margin.

Absolute phase reference
~~~~~~~~~~~~~~~~~~~~~~~~

A half-turn left in :math:`\theta_v` would not change the decoded frame. If
the trellis carried it through the burst, it would invert every phase of the
track, and the chip's interference canceller would then add its replica
instead of removing it. The estimator therefore resolves the last half-turn
against the known training waveform before the seed is loaded. (The model
shows that the trellis also absorbs a forced half-turn within the ramp-up
symbols, by an early level decision, so the track is right in either case;
the bench checks every packet's phases against the input samples.)
At every fourth training symbol the modulation phase equals that of symbol 8
whatever the first level, so for j = 0 to 5:

* :math:`\beta_j = (\alpha_{8+4j} - \theta_v - 4j\omega) \bmod 1024`
* a vote for no change when :math:`\beta_j < 256` or :math:`\beta_j \ge 768`

With four or more votes for a change, 512 is added to :math:`\theta_v`; a tie
keeps it. The track's phase reference is then the carrier phase of the
training sequence, and a replica :math:`A e^{j 2\pi \theta_k / 1024}` built
from the track lies in phase with the received samples.

Noise and amplitude
~~~~~~~~~~~~~~~~~~~

* noise :math:`\nu = sat((6 \cdot 508 - \sum_b MAG(BC_b, BS_b)) >> 3, 0, 255)`

  The same derotation residue gives the noise estimate a floor of about 34 at
  high SNR. It rises clearly only below about 15 dB (61 at 10 dB, 107 at 6 dB).
* amplitude :math:`A = (\sum_{k=16}^{31} MAG(i_k, q_k)) >> 4`, and the
  amplitude class :math:`c_A = \min(15, A >> 4)`

Seed set
~~~~~~~~

The seed set of a burst holds the start phase
:math:`\phi_0 = (\theta_v - 8\omega) \bmod 1024`, the frequency :math:`f_0`,
the noise :math:`\nu`, the amplitude class :math:`c_A` and the tag. It is
complete when sample 31 has been processed, long before the burst's last
sample.

Trellis
-------

GMSK with BT 0.4 at one sample per symbol is modelled as a phase step from
sample k-1 to sample k that depends on three levels:

.. math::

   \Delta(a_{k-2}, a_{k-1}, a_k) = 32 a_k + 192 a_{k-1} + 32 a_{k-2}

in phase units, which gives steps of ±256, ±192 and ±128. At four states,
state j holds the last two levels, j = 2 b_{k-1} + b_k. Next state j has the
predecessors p0 = j >> 1 and p1 = 2 + (j >> 1), and the branch from p with
new level bit b has the step index (p >> 1, p & 1, b).

The lanes are built for NUM_STATES of 2, 4 or 8, with the state holding
the last log2(NUM_STATES) level bits. The branch from p with new level bit b
goes to next state ``((p << 1) | b) mod NUM_STATES``, and next state j has the
predecessors ``(j >> 1) + d * NUM_STATES / 2`` for d = 0, 1. The step index
always takes the newest three levels. Where the state holds fewer than two
levels (NUM_STATES = 2), each survivor keeps its own previous level bit as
path history and supplies :math:`b_{k-2}` from it, as per-survivor processing
does. At four states the history equals the state's high bit, and at eight it
is not needed. The survivor word is 16 bits per state.

The architecture sets NUM_STATES at the first synthesis to the value whose
total lies nearest 32,000 cells. That synthesis gave 52,434 cells at two
states, 59,659 at four and 79,813 at eight (First synthesis, in the run records), so the
delivered block has two states and two lanes. The survivor memories stay
64 bits wide, because the traceback's packed words fill them.

Two states cost decoding margin at low SNR. Over 200 model bursts per point,
two states pass 116 frames at 6 dB and 189 at 8 dB, against 159 and 197 at
four states. From 10 dB up both pass all but one or two (monazite-dem
reference model, Pass rates). Most of the loss is in the retry, because at two
states a pair error often shows its low reliability one symbol earlier than
the flagged position assumes. The two-state retry therefore also tries the
pair one symbol later (Frame unit). With the early pairs alone, as in release
1.0, two states passed 87 and 178 frames.

For each step value the branch constants are C = COS[Δ mod 1024] and
S = SIN[Δ mod 1024]: (0, ±127) for ±256, (49, ±117) for ±192 and (90, ±90)
for ±128.

Survivor lanes
--------------

One lane per trellis state, lane j computing next state j. A survivor holds
its path metric PM (14-bit), its phase :math:`\phi` (10-bit) and its frequency
f (12-bit). :math:`\phi` is the phase predicted for the coming sample, less its
modulation step.

At a burst's first symbol every survivor of the slot starts with PM = 0,
:math:`\phi = \phi_0` and :math:`f = f_0` from the seed set and, at two
states, a path-history bit of 0.

The recursion of one slot is exactly four cycles:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S1
     - c = COS[φ_p], s = SIN[φ_p] for the lane's own survivor p
   * - S2
     - rotation: ``zi = rnd(i*c + q*s, 7)``, ``zq = rnd(q*c - i*s, 7)``
   * - S3
     - for b = 0, 1: branch metric ``bm = rnd(zi*C + zq*S, 7)`` and phase
       error ``e = rnd(zq*C - zi*S, 7)``; candidates ``PM_p + bm``;
       compare-select in the lane of each next state; decision and
       reliability
   * - S4
     - gain multiply of the winner's phase error; new phase and frequency
       from the winner's old values

In S3 the candidate of next state j from p1 wins when
``diff = (cand_p1 - cand_p0) mod 16384``, read as signed 14-bit, is greater
than zero; a tie goes to p0. The decision bit d is 1 when p1 wins, which at
four states is the level bit :math:`b_{k-2}` of the surviving path. The reliability is
``rel = min(31, |diff| >> 2)``. The new path metric is the winning candidate
modulo 16384.

In S4, with the winner's phase error e, step Δ, phase and frequency, and the
slot's gains G_p and G_f for this symbol:

* track phase ``theta = (phi_w + delta_w + rnd(G_p*e, 12)) mod 1024``
* next phase ``phi' = (theta + rnd(f_w, 2)) mod 1024``
* next frequency ``f' = sat(f_w + rnd(G_f*e, 12), -2048, 2047)``

The track phase :math:`\theta` is the phase estimate of sample k itself and is
what the survivor word stores.

Survivor word
~~~~~~~~~~~~~

The survivor word of a slot's symbol k holds, for each state j, 16 bits at
bits 16j+15 to 16j: the decision d (bit 15), the reliability (bits 14:10)
and the track phase :math:`\theta` (bits 9:0). It is registered once more
after S4 and written at address k of the slot's survivor memory in the next
cycle. The lanes also give the best state of the symbol: the state with the
largest new path metric, compared by the sign of 14-bit differences, ties to
the lower state number.

Gain unit
---------

The covariance recursion does not depend on the data, so one unit runs it for
every slot, interleaved like the lanes, and broadcasts each slot's phase and
frequency gains to every lane. Each lane registers them one stage before
S4. The parameters are latched per slot at the burst's start from the
configuration set (``KALMAN_Q``, ``KALMAN_P``, ``NOISE``) and the seed set.

At the burst start: P_pp = p_init, P_pf = 0, P_ff = f_init. The measurement
noise is R = 64 + r_scale · ν. For every symbol k = 0 to 255, in this order:

1. ``a = sat(P_pp + 2 P_pf + P_ff + q_phase, 0, 65535)``,
   ``b = sat(P_pf + P_ff, 0, 65535)``,
   ``c = sat(P_ff + q_freq, 0, 65535)``, ``S = a + R``
2. reciprocal: e = floor(log2 S), ``idx = floor(64 S / 2**e) - 64`` in 0..63,
   ``INV[idx] = floor(2**21 / (64 + idx + 0.5) + 0.5)``
3. ``Kp = min(4095, (a * INV[idx]) >> (e + 3))``,
   ``Kf = min(4095, (b * INV[idx]) >> (e + 3))``
4. ``P_pp = max(0, a - rnd(Kp*a, 12))``, ``P_pf = max(0, b - rnd(Kp*b, 12))``,
   ``P_ff = max(0, c - rnd(Kf*b, 12))``
5. lane gains for symbol k: ``G_p = min(4095, (Kp * AMP[c_A]) >> 8)``,
   ``G_f = min(4095, (Kf * AMP[c_A]) >> 6)`` with
   ``AMP[c] = floor(256 * 163 / (16 c + 8) + 0.5)``

The gains convert the phase error, which is in units of the rotated sample's
amplitude, into phase units (1024 / (2 pi) ≈ 163 per radian) and, for the
frequency, into 1/4096 turn.

Soft-output traceback
---------------------

Each slot has a 256 x 64 survivor memory, written by the lanes at address k for
symbol k, a circular window reused by the slot's next burst. One traceback
engine per memory traces and decodes in three passes per burst:

.. list-table::
   :header-rows: 1

   * - after symbol
     - reads
     - decodes
   * - 127
     - 127 down to 0
     - 0 to 63
   * - 191
     - 191 down to 64
     - 64 to 127
   * - 255
     - 255 down to 128
     - 128 to 255

A pass starts from the best state of its first symbol. At symbol i with state
s it reads word i, emits the level bit s & 1, the reliability and the track
phase of entry s, and continues with state ``d * NUM_STATES / 2 + (s >> 1)``,
where d is entry s's decision. Only symbols of the decode range are emitted.

Decoded symbols come out newest first. The engine packs four of them (16 bits
each: level in bit 15, reliability in 14:10, phase in 9:0; symbol 4m + n in
bits 16n+15 to 16n) into one word and writes it at address 4m, which it has
already read. It then reads the packed words oldest first and hands them on
to the frame unit and the track output. The lanes write a slot's memory once
every four cycles, and the engine has the other three.

Track packets
~~~~~~~~~~~~~

The phase track leaves on ``trk_`` as one packet per window of 64 symbols,
four per burst, starting at symbols 0, 64, 128 and 192. A packet is a header
word and 32 data words. Data word w holds symbol first + 2w in bits 15:0 and
symbol first + 2w + 1 in bits 31:16, each as level, reliability and phase in
the packed format. The decided channel bits and their reliabilities thus leave
the block with the phases, so the interference canceller can rebuild every
burst, whether its CRC passes or not.

An engine whose window is packed asks for the track writer. The writer serves
one packet at a time, the lowest slot first among those waiting. When it
serves a packet and the 64-word FIFO has room for all 33 words, the packet is
written whole; otherwise it is dropped whole and ``TRACKS_DROPPED`` counts it.
The outputs never stall the decoder, and a packet is never cut.

Frame unit
----------

The frame unit receives every slot's decided symbols in order, packed four at a
time. For each slot it keeps, per burst, the 256 levels in one of two banks
(alternating by burst, so a bank is rewritten only two bursts later) and
runs a live decoder:

* NRZI: :math:`d_k = 1` when :math:`b_k = b_{k-1}`, for k ≥ 1
* the start flag is the first k_s ≥ 8 with d_{k_s-7} to d_{k_s} equal to
  0, 1, 1, 1, 1, 1, 1, 0; the frame's channel bits start at k_s + 1
* from k_s + L + 2 (k_s + 3 at two states) the three least reliable
  positions are kept in a list that starts empty, ordered by
  reliability and then position; a new symbol replaces the last of the three
  only when its reliability is strictly lower
* tracking stops after the first later k with d_{k-7..k} equal to the flag,
  or at symbol 255

When a burst's last symbol has arrived, a decode job for it joins a queue of
four entries, in the order of completion (lower slot first in one cycle).

The reliability stored with symbol m comes from the compare-select at symbol
m, which decides level m - 2 (at four states; in general m - L with
L = log2(NUM_STATES)). The detector's errors come as pairs of adjacent levels,
because a single wrong level would shift every later phase, and such a pair
shows its low reliability at position m = p + L + 1 for the pair (p, p + 1).
A flagged position m therefore stands for the two levels m - L - 1 and m - L,
which are both at or after k_s + 1, the early pair of m. At two states the
pair often shows one symbol early instead, so there m also stands for its late
pair m - 1, m.

The shared retry decoder reads the bank from k_s + 1 onwards, one level per
cycle, into eight decoders side by side. Decoder n is retry index n. At four
and eight states it flips the early pairs named by mask n of the fixed order
000, 001, 010, 100, 011, 101, 110, 111 (bit 0 is the least reliable
position). At two states the decoders flip the pairs below, where entry 0 is
the least reliable of the three positions. Release 1.0 used the early-pair
masks at two states as well.

.. list-table::
   :header-rows: 1

   * - retry index
     - pairs flipped at two states
   * - 0
     - none
   * - 1
     - entry 0, late pair
   * - 2
     - entry 0, early pair
   * - 3
     - entry 1, late pair
   * - 4
     - entry 1, early pair
   * - 5
     - entry 2, late pair
   * - 6
     - entry 2, early pair
   * - 7
     - entries 0 and 1, late pairs

Where two flipped pairs share a level, that level is flipped twice and so
kept. Flipped levels change decoded bits and can add or remove a stuffed bit,
so every decoder redoes NRZI, de-stuffing and the CRC:

* after five 1s in a row, a 0 is a stuffed bit and is dropped; a sixth 1
  ends the frame, and the last six bits appended (the flag's leading 0 and
  five 1s) are removed
* CRC-16 as in HDLC: register 0xFFFF; for each kept bit x,
  ``fb = (crc ^ x) & 1; crc >>= 1; if fb: crc ^= 0x8408``
* a decoder passes when the sixth 1 of its end flag is at symbol 254 or
  earlier, with 24 to 184 kept bits, and its register holds 0xF0B8

The passing decoder of lowest retry index gives the frame. If none passes the
burst yields no frame and ``FRAMES_FAILED`` counts it. A pass takes at most
232 cycles, so the decoder keeps up with one burst every 256 cycles.

A separate output decoder then decodes the bank once more with the flips of
that index and writes the frame to the 8-word ``frm_`` FIFO: a header word
and the data bits (the kept bits less the 16 CRC bits), 32 to a word, bit i in
word i >> 5 at bit i & 31, unused bits zero. The header holds the tag (31:16),
the slot (15:14), the retry index of the passing decoder (13:11) and the
number of data bits (7:0). The frame is written only if the FIFO has room for
all of it when the output pass starts; otherwise it is dropped whole and
``FRAMES_DROPPED`` counts it.

Order and latency
-----------------

Within one slot, frames and track packets leave in burst order and track
packets in window order. Across slots the order follows completion and the
arbitration above, and a consumer must take it as free. Each packet carries
its tag and slot.

With ``frm_tready`` and ``trk_tready`` high, the last word of a burst's frame
and of its last track packet leave within 4,096 cycles of the acceptance of
the burst's last sample.

Registers and clock crossings
-----------------------------

Configuration and counters sit behind AHB-Lite in the ``hclk`` domain, and the
AHB side never waits for the core. The register map is in the interface notes.

The configuration crosses to ``clk`` as one word set under a four-phase
handshake. The ``hclk`` side copies its registers into a held set and raises a
level request when a register has been written since the last transfer, or
when the core asks for a set. The core side asks from its own reset until it
has captured a set, so a reset of either domain alone never leaves the two
copies apart. ``STATUS.cfg_current`` reads whether the core holds the current
set.

The counters cross back as one set under a second handshake of the same kind,
which the core repeats whenever that handshake is idle, busy or not. At each
request it copies the counters into its held set if one of them has moved
since the last copy.

Each request and acknowledge passes a two-flop synchronizer, and the
receiving side acts on it at the third edge of its own clock after it
changed:

.. list-table::
   :header-rows: 1

   * - step
     - configuration
     - counters
   * - request rises, held set written
     - ``hclk`` edge after the one that takes a write's data, or third
       ``hclk`` edge after the acknowledge of the transfer in flight fell
     - third ``clk`` edge after the acknowledge fell
   * - receiver captures the held set, acknowledge rises
     - third ``clk`` edge after the request rose
     - third ``hclk`` edge after the request rose
   * - request falls
     - third ``hclk`` edge after the acknowledge rose
     - third ``clk`` edge after the acknowledge rose
   * - acknowledge falls
     - third ``clk`` edge after the request fell
     - third ``hclk`` edge after the request fell

After its own reset each side leaves its handshakes alone for 15 ``hclk`` or
31 ``clk`` cycles, so that a request or acknowledge cut short by the reset
has left the other side's synchronizer. The first edge at which the ``hclk``
side acts is the 16th after ``hresetn`` rises, and the first at which the
core acts is the 32nd after its reset synchronizer releases.

Configuration of a burst
~~~~~~~~~~~~~~~~~~~~~~~~

A burst reads the configuration at two points, each time from the set that
the core holds then:

* When its sample 0 is accepted, ``CTRL.run`` and ``CTRL.slot_en`` decide
  whether it is taken and which slot takes it. Clearing a bit of
  ``CTRL.slot_en`` therefore only stops new bursts from going to that slot.
* When it starts, its slot latches ``KALMAN_Q``, ``KALMAN_P`` and ``NOISE``
  for the gain unit, which uses them for all 256 symbols of the burst.

A burst starts in the cycle in which the gain unit looks ahead to its symbol
0, four cycles before that symbol enters S1. The scheduler chooses that turn
only after the burst's last sample has been written and the slot's running
burst has finished symbol 255, so a burst never starts before its last sample
has been accepted. The set that the core holds in the start cycle is the
burst's set. A set that the core captures at the end of that cycle or later
applies to the next burst.

No other unit reads the configuration. The seed estimator, the lanes apart
from their gains, the traceback, the track writer and the frame unit work
alike under every set. A burst that waits in its slot's next half, with its
samples arriving and its seed set forming, is therefore decoded under the set
of its start, and a burst that has started keeps its set until its last frame
and track packet have left. Results never depend on the phase between the
clocks.

Resets
~~~~~~

``rst_n`` asserts asynchronously and is released through a two-flop
synchronizer. While the core is in reset, ``smp_ready``, ``frm_tvalid`` and
``trk_tvalid`` are low, every burst in flight is lost, and the FIFOs are
emptied, so a packet cut by the reset is never completed; the consumer must
share the reset or drop a partial packet. The AHB side keeps working. Its
registers keep their values, ``STATUS.core_ready`` reads 0, and the counters
read their last received values until the core's first set after reset, which
holds zeros. After release the core asks for the configuration, and
``smp_ready`` rises once the set has landed.

``hresetn`` drives the ``hclk`` flops directly and is timed as a synchronous
input with the AHB budget, because an AHB master may start a transfer in the
first cycle after release. While it is low the registers hold their reset
values. The core keeps running on the set it holds. After release the
``hclk`` side sends its registers to the core at the 16th ``hclk`` edge, with
their reset values unless they have been written meanwhile, and the core
applies them to bursts that start after they land. A transfer in the first
cycle after release is served normally.

Neither held set has a reset. A reset of the sending side drops its request
at once and leaves its held set as it is, so the receiving side captures a
whole set or none:

* If ``hresetn`` falls before the configuration request rises, the core keeps
  its old set. If it falls after the core has captured the new set, the core
  holds the new one. In between the core holds one of the two, whole.
* If ``rst_n`` falls before the core raises the request that carries a new
  count set, the registers keep the counts they had. If it falls after the
  ``hclk`` side has copied the new set, they show the new one. In between they
  show one of the two, whole, and they keep it until the core's first set
  after its reset arrives.

With ``scan_mode`` high, as in ``shift`` mode, ``rst_n`` reaches the flops
without the synchronizer, so the tester controls the reset directly. The core
then leaves reset as ``rst_n`` rises, two ``clk`` edges before the synchronizer
would release it, and all that it does after the release comes two cycles
sooner. When the fabric side has already sent a set during the reset,
``smp_ready`` rises at the 35th rising edge of ``clk`` after ``rst_n`` rises in
functional mode, and at the 33rd with ``scan_mode`` high.

Clocks and power
----------------

``clk`` enters at the middle of the south edge. A row of root clock gates
(``sg13g2_slgcp_1`` behind a wrapper) sits near the die's centre, one for each
branch: lanes, gain unit, seed estimator, loader and burst buffers, each
slot's survivor memory and traceback engine, frame unit, and outputs. Their
enables come from registers on the ungated branch, computed one cycle ahead,
because a gate near the root sees its clock about one insertion delay before
the registers do.

Below the lane branch every stage register has its own gate, enabled when that
stage holds a busy slot, and the gain unit's stage registers are gated the same
way. The frame unit's per-slot state and banks, and the FIFO entries, are
gated per write. ``hclk`` gates its registers on an AHB transfer. From
release 2.0 every other register group of about 8 bits or more that loads
on a condition has a gate of its own whose enable is exactly that load
condition: the scheduler's turn, issue and look-ahead registers, the
loader's input, sample and word registers, the seed estimator and angle
pipeline, the traceback engines' tags, counters and packing registers, the
SRAM and burst-buffer write data, the track writer, the output FIFO's read
pointer and the frame unit's job, output and stream registers. With all
slots idle only the root gates, the slot counter, the gate enables, the
synchronizers, the loader's input valid, ready and load flags and the
register slave's handshake and counter copy are clocked.

The targets are standard-cell power at idle at most 12% of full load and with
one slot busy at most 35%, at the typical corner and from testbench activity,
and at least 90% of flops behind a clock gate. Macro power is not counted in
the ratios. Release 2.0 adds its own targets: standard-cell power at most
2.5 mW at idle and 57.4 mW at four slots, and at most 59.3 mW in the sign-off's
power run, SRAMs included.

Each SRAM is clocked from its slot's gated branch about 0.7 ns ahead of the
registers that drive it. Its input hold time (about 1.0 ns at the slow corner)
is then met without delay cells, and the read path gets the same time back.
Read data goes straight into a register at the macro's pins.

Timing budget
-------------

At 7.142 ns the setup uncertainty is 0.214 ns and the derates are 5%. A scan
flop's clock-to-output and setup take about 0.8 ns at the slow corner, which
leaves 6.1 ns, or about 5.8 ns of logic and wire per stage once derated. The
known critical paths are the four lane stages, the gain broadcast, the
slot-enable fan-out to the clock gates, the survivor write bus and every SRAM
read. Each is registered at both ends, with the sending register placed near
its loads. Crossings between ``clk`` and ``hclk`` are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``.

Scan
----

Full scan in 8 chains, stitched by location after the first global placement.
A chain never changes clock domain without a lockup latch and never ends on a
synchronizer's first stage. The clock gates open on their test enable while
``scan_en`` is high.

RTL freeze
----------

The RTL is frozen at the commit that gates the scheduler's seed sets per
write, the last change that a report called for (the one-slot power ratio).
The outline is derived from that synthesis (50,728 cells, 10,760 registers)
at 52% starting utilization and 3:2: 1,071,015 um2 of cells, with flops
counted as scan flops, and 570,676 um2 of macros give a core of
2,182.56 x 1,447.74 um in a die of 2,205.60 x 1,470.42 um. The floorplan
settings hold these sizes from now on. A later RTL change needs a reason from
a report, a review or a failing test.

Release 1.1 changes the frame unit's retry masks at two states (review case
S-4, from the model's pass rates). The change was made as an ECO on the routed
database of release 1.0, which kept the outline, the pins, the clock tree and
the place of every cell that release 1.0 kept. The main line has since taken
release 1.1's RTL, model, cases and bench as its own sources, so every later
layout carries the retry change (run record of the release 1.1 sign-off).

Release 2.0 changes the RTL for power only, with the reason from the power
table by unit and class of the folded RTL (run record of the release 2.0
power analysis): 3,212 flops that load through a multiplexer were clocked on
every cycle of their branch and drew 17.7 mW of the 31.7 mW of flops at four
slots. The new gates keep every register, its name and what it loads in each
cycle, and the outline, pins and macros of release 1.1 stay. The starting
utilization in that outline falls to 50.6%.
