monazite-dem reference model
============================

The reference model in ``model/`` computes, burst by burst, every value that
leaves monazite-dem: the frame packets, the track packets and the frame
counters. It follows the specification bit for bit, with every rounding,
saturation and wrap in integer arithmetic, and has no notion of cycles. The
testbench compares the RTL against the case files that the model writes
under ``tests/cases/``. The model is Python 3.11 and needs numpy only.

What it covers
--------------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``model/tables.py``
     - COS, SIN, ATAN_T, INV and AMP, and the four ROM modules of the RTL
       that it writes from them
   * - ``model/detector.py``
     - seed estimator, gain unit, survivor lanes for ``NUM_STATES`` of 2, 4
       or 8, best state, the three traceback passes, track packets, live and
       retry frame decoders, frame packets and the frame counters
   * - ``model/gmsk.py``
     - AIS burst builder, GMSK modulator (BT 0.4, one sample per symbol) and
       channel
   * - ``model/gen_cases.py``
     - the bench runs, with fixed seeds, and their expected outputs
   * - ``model/trace.py``
     - intermediate values of one burst of a case, in hex
   * - ``model/measure.py``
     - seed and frame figures over many bursts at chosen SNRs, and the
       retry masks of a run folder
   * - ``model/test_model.py``
     - sanity tests of the model and the transmitter, each also run once
       against a broken variant that it must reject

Transmitter and channel
-----------------------

A burst carries the alternating ramp-up and training bits, the start flag,
168 random data bits and the HDLC frame check sequence, bit-stuffed, the end
flag and random buffer bits, all NRZI coded. A burst whose end flag would
start after symbol 248 is drawn again. The first level is random, so
both training polarities occur.

The modulator integrates the Gaussian-filtered frequency pulse (BT 0.4,
modulation index 0.5) exactly and samples the phase at the symbol
boundaries. Over the sampling instants we tried (a grid of 0.01 symbol), this
one fits the specification's three-tap step model best. The true weights of
a_k, a_(k-1) and a_(k-2) are 33.77, 188.40 and 33.77 phase units against the
model's 32, 192 and 32, and the taps beyond are 0.03. The step model is
therefore off by 4.4 phase units rms and 7.2 at most (1024 units per turn).

The channel adds a random carrier phase, the frequency offset and complex
white noise at the given SNR (signal power over noise power per sample). The
signal amplitude is 100 unless a run varies it, and the samples are rounded
half up and clipped to 8 bits.

Case files
----------

Every run folder holds the files below, plain hex for ``$readmemh``. The
first line of each is a comment that names the generator.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``meta.hex``
     - burst count B, then one word per burst: configuration index (31:24),
       zero (23:16), tag (15:0)
   * - ``samples.hex``
     - B x 256 samples, burst by burst: I (15:8), Q (7:0)
   * - ``configs.hex``
     - set count C, then ``CTRL``, ``KALMAN_Q``, ``KALMAN_P`` and ``NOISE`` of
       each set
   * - ``frames.hex``
     - per burst, the word count (0 when no frame is expected) and the frame
       words, header first
   * - ``tracks.hex``
     - per burst, the four track packets of 33 words, first symbols 0, 64,
       128 and 192
   * - ``counts.hex``
     - ``FRAMES_OK``, ``FRAMES_FIXED``, ``FRAMES_FAILED`` and ``BURSTS``

Tags are unique in a run (run number in bits 15:8, burst number in 7:0). The
slot field of the headers (15:14) holds the slot that the loader chooses when
bursts are offered back to back: the enabled slots in turn, lowest first. It
is exact for runs with one enabled slot and for a feed without gaps. Where
pauses or resets change the order of arrival, the testbench should check
instead that a burst's frame and packets name the same enabled slot.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - bursts
     - sets
     - content
     - ok, fixed, failed
   * - ``workload``
     - 48
     - 1
     - 12 to 25 dB, within ±3 kHz, amplitude 70 to 100
     - 48, 0, 0
   * - ``one_slot``
     - 10
     - 1
     - as workload, 15 to 25 dB, ``CTRL`` 0x11
     - 10, 0, 0
   * - ``idle``
     - 0
     - 1
     - configuration only
     - 0, 0, 0
   * - ``backpressure``
     - 24
     - 1
     - as workload
     - 24, 0, 0
   * - ``core_reset``
     - 16
     - 3
     - sets 0, 1 and 2 for bursts 0 to 5, 6 to 10 and 11 to 15
     - 16, 0, 0
   * - ``fabric_reset``
     - 16
     - 2
     - a programmed set for bursts 0 to 7, then the register reset values
       with ``CTRL.run`` set
     - 16, 0, 0
   * - ``freq_ends``
     - 12
     - 1
     - +4.0 kHz and -4.0 kHz in turn, 12 to 25 dB
     - 12, 0, 0
   * - ``flips``
     - 16
     - 1
     - detector pair errors next to stuffed bits and inside the end flag,
       one to four per burst, described below
     - 0, 14, 2
   * - ``pauses``
     - 16
     - 1
     - as workload
     - 16, 0, 0
   * - ``noise_mix``
     - 12
     - 1
     - one slot, 5 to 30 dB alternating, amplitude 20 to 120
     - 11, 0, 1
   * - ``config_mid``
     - 25
     - 5
     - five bursts per set, the default set first
     - 25, 0, 0

The table gives the counts that ``python3 -m model.gen_cases`` prints and
writes into ``counts.hex``. No run holds a frame that passes its CRC with
wrong data.

Retry bursts
~~~~~~~~~~~~

Every burst of ``flips`` is sent correctly at 25 dB. At each chosen position
p the samples p to p+2 are pulled towards the waveform with levels p and p+1
inverted, with a weight of 0.58 to 0.68 on the wrong waveform, so the
detector itself decides the pair wrong, with a reliability of 1 to 16
instead of 31. A position lies within one symbol of a stuffed bit or inside
the end flag. A shared pair inverts levels p and p+2 instead (samples p to
p+3, weight 0.52 to 0.58), which the frame unit can undo only as two flagged
pairs with level p+1 in common. A faded sample (one sample at a tenth of its
amplitude) adds a correct but weak decision elsewhere in the frame, which
pushes the real error down the order of the three weakest positions.

.. list-table::
   :header-rows: 1

   * - bursts
     - errors
     - mask index
   * - 0 to 5
     - one pair, stuffed bit and end flag in turn
     - 1
   * - 6, 7
     - one pair and a faded sample
     - 1, 2
   * - 8, 9
     - two pairs, one at a stuffed bit and one in the end flag
     - 4, 4
   * - 10
     - as 8, with a faded sample
     - 6
   * - 11, 12
     - one shared pair, at a stuffed bit and in the end flag
     - 4, 4
   * - 13
     - three pairs, two at stuffed bits and one in the end flag
     - 7
   * - 14
     - one pair that turns a stuffed bit into a false flag
     - none
   * - 15
     - four pairs
     - none

Bursts 14 and 15 are expected to yield no frame and are counted in
``FRAMES_FAILED``. In burst 14 the live decoder stops at the false flag
(symbol 0x57), two symbols before the pair's reliability would show, so none
of its three positions names the pair. Burst 15 has more pairs than
positions. Of the 14 recovered frames, 8 use a mask of one bit (index 1 or
2) and 6 a mask of two or three bits (index 4, 6 or 7), as
``python3 -m model.measure --what masks`` counts them from ``frames.hex``.

Measured figures
----------------

The seed figures below come from ``python3 -m model.measure --what seed``,
200 bursts per SNR at amplitude 100 and offsets within ±4 kHz. The phase
error is :math:`\theta_v` less the noiseless phase of sample 8, in units of
1/1024 turn. Its mean depends on the training polarity (level of symbol 8,
0 or 1), so the table gives the mean for each polarity, the rms about it and
the number of bursts more than a quarter turn off. The frequency error is
the rms of :math:`\omega` less the true offset, in 1/1024 turn per symbol.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - mean, level 0
     - mean, level 1
     - rms about mean
     - beyond a quarter turn
     - frequency rms
     - noise mean (min, max)
   * - 40
     - 64
     - -71
     - 27
     - 0
     - 1.3
     - 34 (22, 56)
   * - 20
     - 70
     - -67
     - 33
     - 0
     - 1.5
     - 36 (12, 63)
   * - 15
     - 61
     - -76
     - 51
     - 0
     - 2.4
     - 42 (7, 76)
   * - 10
     - 70
     - -68
     - 140
     - 20
     - 7.2
     - 61 (4, 125)
   * - 6
     - -18
     - -33
     - 228
     - 54
     - 20.6
     - 107 (27, 251)

At 6 dB so many errors wrap that the means say little. At 15 dB and above the
V&V phase sits about 66 units to one side of sample 8's phase, the side set by
the training polarity. The method assumes quarter-turn steps, while the
training steps are ±192 units, so within a block the doubled and derotated
phases spread over 128 units and their sum points 64 units off. The tracker
takes the offset out during the ramp-up, and the track passes the phase check
of the model tests. The noise estimate has a floor of about 34 that depends on
the carrier phase, for the same spread and because ``MAG`` reads up to 12%
high, so it rises only below about 15 dB.

Frames over a plain channel come from
``python3 -m model.measure --what frames --snr 6 8 10 12``, 200 bursts per
SNR, amplitude 100, offsets within ±3 kHz:

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - ok
     - fixed
     - failed
     - fixed by mask index 1, 2, 3, 4, 5
   * - 6
     - 98
     - 61
     - 41
     - 28, 14, 7, 10, 2
   * - 8
     - 177
     - 20
     - 3
     - 16, 2, 2, 0, 0
   * - 10
     - 199
     - 1
     - 0
     - 1, 0, 0, 0, 0
   * - 12
     - 200
     - 0
     - 0
     - none

No frame passed with wrong data. Of the 41 failures at 6 dB, 29 hold a pair
error whose reliability is not among the three lowest, 9 lost the start
flag, 2 hold longer error events and 1 stopped at a false flag.

Running it
----------

.. code-block:: sh

   python3 -m model.tables             # write the ROM modules into rtl/
   python3 -m model.tables --check     # fail if rtl/ differs from the tables
   python3 -m model.gen_cases          # write tests/cases/ (about 5 s)
   python3 -m model.gen_cases --check  # fail if tests/cases differs from the model
   python3 -m model.test_model         # sanity tests, also that tests/cases is current
   python3 -m model.measure --what seed
   python3 -m model.trace --case tests/cases/workload --burst 3 --what seed

The trace's ``--what`` takes ``seed``, ``gains``, ``lanes``, ``survivors``,
``decoded`` or ``frame``, and ``--states`` selects 2, 4 or 8 states. The lane
trace gives, per symbol and survivor, the old phase and frequency, the rotated
sample and both candidates with their phase errors. The survivor trace gives,
per symbol, the best state, the survivor word with state 0 in the low 16 bits,
and the new path metrics. The frame trace gives the three weakest positions
and the level pairs they name. Signed values are printed as two's complement
of their register width.

The case check (``--check``) regenerates every run into a temporary folder and
compares it with ``tests/cases`` byte for byte. It fails on a missing, changed
or extra file in a run folder, and on a folder of generated files that is no
longer a run. Other files and folders under ``tests/cases`` are left alone.

What it leaves out
------------------

The model has no clock. It does not model the loader's slot choice beyond
the rule above, pauses, back-pressure, FIFO room, resets or the register
crossings. ``FRAMES_DROPPED`` and ``TRACKS_DROPPED`` are therefore not in
``counts.hex``, and a testbench that applies back-pressure or resets must
remove from its expectations the packets it saw dropped or cut, and the
bursts that a reset lost. ``BURSTS`` is the number of bursts in the run and
assumes that none was lost.
