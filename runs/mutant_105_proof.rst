Mutant 105: proof attempt on the frame unit
===========================================

The retry pass of the frame unit runs eight decoders side by side. Decoder n
takes the level stream with the pairs of mask n flipped, and at two states
decoder 5 flips only by its late mask (``retry_late_hit[2]``). The sign-off
mutation test left this mutant alive::

    survivor 105 (control): rtl/monazite_frame.sv:424:
    u_frame.g_decoder[0].u_decoder.level inverted in 'retry_level ^
    (^(EARLY_MASKS[3*n +: 3] & retry_hit)) ^ (^(LATE_MASKS[3*n +: 3] &
    retry_late_hit))', in the logic of u_frame.g_decoder[5].u_decoder.level

Decoder 0 has no flips at two states, so its ``level`` is ``retry_level``
itself and the note names that operand by decoder 0's port. The mutant
inverts ``retry_level`` in the level of decoder 5 alone. Our documents say,
on reasoning only, that no output can see this because NRZI decoding ignores
an inversion of every level. We set out to prove or refute that with the
equivalence checker.

What was run
------------

The mutation is made on a copy of ``rtl/monazite_frame.sv`` in the build
folder. On line 424 the operand ``retry_level`` becomes
``((n == 5) ? ~retry_level : retry_level)``, which changes generate
iteration 5 and no other. The design RTL is untouched.

The unit is ``monazite_frame`` with its submodules, with ``NUM_STATES=2`` and
``FIFO_DEPTH=8`` as the top sets them. It has no macros, and its clock gates
are the kit's cells. The checker takes only a netlist as its second design, so
the mutated copy is synthesized and its netlist is proved against the
unchanged RTL. The job has the one clock ``clk``, the reset ``rst_n`` low for
two clock ticks, free registers, ``test_enable`` left free and an x of the RTL
taken as any value. Each job also gets the synthesis stages as hints.

::

    make mutant-proof

The target runs three jobs under ``build/mutant_proof/``. The unmutated unit
must be equal, the control mutant must differ, and mutant 105 must be equal.
The tool versions are those of the Tools document (section Versions), and its
section Mutant proof holds the checker's own lines from these runs. The machine was
shared with other proofs at a load of about 14 on 15 cores, so the times are
long.

Results
-------

.. list-table::
   :header-rows: 1

   * - job
     - mutation
     - reset named
     - budget (s)
     - run time
     - result
   * - unit
     - none
     - yes
     - 3600
     - 9 s
     - equal (exit 0)
   * - control
     - line 421, ``retry_begin`` inverted into decoder 5's ``start``
     - yes
     - 3600
     - 22 s
     - differs (exit 1) at ``cnt_frm_failed``, frame 42 after reset
   * - mutant 105, first try
     - line 424, ``retry_level`` inverted for decoder 5
     - no
     - 1200
     - 12 min 31 s
     - no verdict (exit 2), no relation between the registers found
   * - mutant 105
     - as above
     - yes
     - 2400
     - 31 min 44 s
     - no verdict (exit 2), budget used up at 1904 s
   * - mutant 105, both designs from reset
     - as above
     - yes
     - 2400
     - 32 min 3 s
     - no verdict (exit 2), budget used up at 1922 s

Mutant 105 is neither proved nor refuted. In every try the checker's bounded
search found no run in which the outputs part, and it found no relation
between the registers that would prove them equal. It named decoder 5's level
logic as the place where the two designs disagree, a net that "should be the
complement" of the unmutated one. The first try ran without a reset, and the
checker then asked for the reset to be named. The two later tries were the job
of the committed script run by hand with 6 threads and a budget of 2400 s,
the second one with both designs started from reset. The make target itself
has not been run to its end for mutant 105. With its default budget of 3600 s
it would end as no verdict or a pass, and a no verdict fails the target.

The control shows that the job sees a change in decoder 5. By the RTL, decoder
5 is then held in its start state and never ends, so a pass waits for symbol
255 where the unchanged unit ends it early. The checker reported the first
difference on ``cnt_frm_failed``, and we did not read its trace further. The
unmutated run shows that synthesis of the unit and the job itself pass.

Why no register relation exists
-------------------------------

This part is reasoning and was not checked by a run. In the mutant, decoder
5's ``prev_q`` holds the complement of the unmutated ``prev_q`` from its first
load on, so every decoded bit is the same. Both registers reset to 0, though,
so before the first load they are equal. No pairing, straight or inverted,
holds from reset, which matches the checker's finding. Equality rests on a
load always coming before a step in each pass. The stream starts at position
``4 * start[7:2]``, which is at most ``retry_start_q``, and it counts up by one
for each level taken. The level at ``retry_start_q`` is therefore always a
load before any position beyond it is a step. A proof needs this as an
invariant, for example that decoder 5's ``prev_q`` registers are complements
whenever the retry stream runs past ``retry_start_q``, with the retry stream's
``run_q`` equal to ``retry_run_q``.

Not checked
-----------

- No counterexample exists to write up as a case, because the checker found
  none. The bench cases are unchanged.
- The claim in our documents is still reasoning only.
- The proof goes through synthesis of the mutant, so a pass would also have
  rested on the synthesized netlist.
- Only two states were checked, the parameter at which the survivor was drawn.
- A longer budget than 2400 s, a proof with the invariant above given to the
  checker, and a model checker of the open tools on the unit were not tried.

Open model checker on the frame unit
------------------------------------

Because the equivalence checker gave no verdict, we built a miter of the unit
against its mutant with Yosys and gave it to ABC. The flow is
``tests/formal/mutant_105.sh``, and ``make formal-105`` runs the unmutated
unit and mutant 105 under ``build/formal_105/``. The control is
``make formal-105-fails``, which passes only on a counterexample.

The miter is built as follows:

- Both copies are ``monazite_frame`` with its submodules from the RTL, with
  ``NUM_STATES=2`` and ``FIFO_DEPTH=8`` as the top sets them. The mutant is
  made on a copy in the build folder. Line 441 becomes
  ``((n == 5) ? ~retry_level : retry_level)`` and the control's line 438
  becomes ``((n == 5) ? ~retry_begin : retry_begin)``.
- A harness holds ``rst_n`` low for the first two cycles and leaves it free
  after them. ``test_enable`` is tied to 0, and every other input is free in
  every cycle. Both copies share the inputs, and all outputs are compared in
  every cycle.
- The kit's clock gate is kept as a box, and each flop behind it is moved to
  ``clk`` with the gate's ``GATE | SCE`` as its enable
  (``tests/formal/gate_enables.py``). Gates behind gates give the AND of the
  enables. This is what the latch gate does on a clean clock whose enable
  settles before the rising edge.
- The asynchronous resets go through ``async2sync``.
- A flop without a reset takes one free value in the first cycle, and the
  same value in both copies (``tests/formal/powerup_pairs.py``, 2549 bits per
  copy). Without this the two copies could start with different bank
  contents and differ for that reason alone.
- ABC first merges the flops that agree (``&scorr``). A bounded search
  (``bmc3``, at most 40 cycles or 180 s) follows, and then PDR (``pdr``)
  takes what is left.

Results
~~~~~~~

The runs were made with Yosys 0.69 and the ABC built into it, on the shared
machine at a load of 15 to 21 on 15 cores.

.. list-table::
   :header-rows: 1

   * - run
     - flops after merging
     - run time
     - result
   * - unit, no mutation
     - 0 of 6767
     - 38 s
     - proved, all outputs equal
   * - control, line 438
     - 4153 of 6767
     - 48 s
     - differs, counterexample at cycle 19
   * - mutant 105, line 441
     - 4192 of 6767
     - PDR stopped after 10 min
     - no verdict

The result lines of the unit and the control were::

    miter : i/o = 2919/    2  lat =    0  and =      0  lev =  0
    UNSATISFIABLE  Time =     0.02 sec
    Output 0 of miter "reduced" was asserted in frame 19. Time =     4.08 sec

For mutant 105 the bounded search found no difference up to cycle 22, where
its 180 s ran out. This bound is past cycle 19, where the control was seen to
differ. The PDR runs were made with an earlier form of the script that had no
bounded search, and a second PDR run with progress output was made alongside
it on the same reduced miter. That run reached frame 14 after about 2.5 min of
CPU time and frame 15 after about 6 min, and it was still in frame 15 at 9 min
with the clause counts of the last frames rising. Both PDR runs were stopped
after about 10 min. This is no verdict and not a pass. The mutant target no
longer runs this flow, and the strengthened proof below replaced it. PDR on the control, run
alongside, had not found the difference after 10 min either, which is why the
bounded search now comes first. One copy holds 3383 flops, so about 800 flops
of the mutant stay apart from their copy after merging. We expect these to be
decoder 5 and the state that follows its result, because the merging step
takes only equalities and decoder 5's ``prev_q`` is equal to its copy only
until the first load. We did not list them.

Strengthened proof
~~~~~~~~~~~~~~~~~~

Merging finds only equal flops, and decoder 5's ``prev_q`` is equal to its
copy before the first load and inverted after it. We therefore wrote the
relation down and proved it together with the outputs. The step
``tests/formal/retry_invariants.py`` works on the same miter as
``powerup_pairs.py`` and adds these invariants:

- Every flop of the unit except decoder 5's ``prev_q`` holds the same value in
  both copies (3382 pairs, matched by name).
- In the unmutated copy, the retry stream's ``run_q`` equals ``retry_run_q``.
- While the retry stream runs and ``retry_position`` is above
  ``retry_start_q``, decoder 5's ``prev_q`` in the mutant is the complement of
  the one in the unmutated copy. Otherwise nothing is said about it.

The invariants and the output equality are ANDed into the miter's single
assertion, so nothing is assumed and each of them is proved. The flops are
compared at their named nets, which show the reset value while the reset is
asserted. The proof is 1-induction in ABC. A bounded search (``bmc3 -F 2``)
from power-up is the base case, and ``ind -F 2`` is the step, which holds the
assertion in one cycle of a free state and asks for a failure in the next.

The third invariant is inductive for the following reasons. A pass can only
begin while ``retry_run_q`` is low, and it loads ``retry_start_q`` and the
stream's start position ``4 * start[7:2]`` from the same queue entry, so
the stream never starts above ``retry_start_q``. The position then counts up by
one for each level taken, so it goes above ``retry_start_q`` only by taking
the level at ``retry_start_q``. That level is a load, and decoder 5 stores it
inverted in the mutant. A step needs the position above ``retry_start_q``, so
every use of ``prev_q`` sees the complement and decodes the same bit. The
second invariant is needed because the decoders' clock gate follows
``retry_run_q`` and the position follows the stream's own ``run_q``.

::

    make formal-105-mutant

The run took 187 s on the shared machine at a load of about 19 on 15 cores. The
step took 117 s of it. The result lines were::

    strong : i/o = 2919/    1  lat = 6767  and =  93678  lev =3389
    No output asserted in 2 frames. Resource limit reached (conf limit 0). Time =     1.04 sec
    Frame    1 : PI = 9517. PO = 6768. AIG =93678. Var =  67065. Clau = 203497. Conf = 366491. Time =   116.75 sec
    Networks are equivalent.  Time =   116.99 sec
    mutant_105: mutation rtl/monazite_frame.sv:441:retry_level:n=5, outputs equal for all time by 1-induction, 187 s

The strengthened flow must also be able to fail, so we ran its step with one
invariant weakened at a time, and the control with the full set.

.. list-table::
   :header-rows: 1

   * - run
     - base case
     - step
   * - mutant 105, all invariants
     - holds for 2 cycles
     - proved (117 s)
   * - mutant 105, without the ``run_q`` invariant
     - not run
     - undecided (57 s)
   * - mutant 105, no relation on ``prev_q``
     - not run
     - undecided (2 s)
   * - control, line 438, all invariants
     - holds for 2 cycles
     - undecided (17 s), exit 2

We then ran ``make formal-105-unit`` and ``make formal-105-fails`` again on
the changed script. The unit was proved in 40 s, and the control's
counterexample was again at cycle 19 (48 s).

Also not checked
~~~~~~~~~~~~~~~~

- The proof holds for this model of the unit. The clock gates are enables on
  ``clk``, ``test_enable`` is tied to 0, and the reset is held low for the
  first two cycles. A run with the latch model and ``clk2fflogic`` was started
  and had twice the flops. PDR on that model was at frame 22 after about
  5 min when we stopped it, and we did not try the strengthened proof on it.
- Only two states were checked, the parameter at which the survivor was drawn.
- The proof was not repeated with a second engine. PDR on the strengthened
  miter took 468 s for its first frame and ended undecided in frame 12 at its
  limit of 800 s.
- The equivalence checker's job on the synthesized mutant is unchanged and
  still gives no verdict.
- The control's counterexample was not read further.

Mutant 92
---------

The sign-off mutation check on the release 2.0 RTL left a second survivor in
the frame unit::

    survivor 92 (control): rtl/monazite_frame_stream.sv:102:
    u_frame.u_output_stream.position_q is never reset

The output stream counts its level position in ``position_q``. The register
sits on the stream's gated clock, whose enable is ``start | run_q``. A pass
loads it with ``{start_group, 2'b00}`` on ``start``, which also sets
``run_q``, and it then counts up by one for each level taken. Every reader of
``out_position`` in the unit feeds the output decoder, as its ``load``,
``step``, ``last`` and ``level`` inputs, and ``last`` and ``level`` count only
under ``load`` or ``step``. Both are gated by ``out_level_valid``, which holds
only while the stream's ``run_q`` is set. So the value left by the reset is overwritten before it can
be read, and no output should see the mutant.

What was run
~~~~~~~~~~~~

The flow takes a new kind of mutation, ``noreset:FILE:LINE:REGISTER``. It
reads the mutant copy as the unmutated one, then finds the flop that the
frontend names after the register and checks that it comes from that line
(``tests/formal/drop_reset.py``). The flop loses its reset pin and reset value
and keeps its clock, enable and data, so it is clocked as usual while
``rst_n`` is low. The change is made in the netlist rather than in a copy of
the source file, because the file holds both streams and only the output
stream's instance is mutated. The retry stream's ``position_q`` keeps its
reset.

The register then has no reset in the mutant alone, so ``powerup_pairs.py``
gives each of its 8 bits a free power-up value of its own. Every other flop
without a reset still shares one power-up value between the two copies, as
before. ``tests/formal/idle_invariants.py`` adds these invariants to the
miter's assertion:

- Every other flop of the unit holds the same value in both copies (3375
  pairs).
- While the unmutated copy's output stream has ``run_q`` set, the two
  ``position_q`` are equal. Otherwise nothing is said about them.

The proof is the same 1-induction as for mutant 105. The invariant is
inductive because ``run_q`` can only rise on ``start``, which loads both
copies from the same ``retry_start_q``. While ``run_q`` stays set, both copies
add the same ``consume``. While it is low, nothing else reads the position.
The reset's visible value of 0 in the unmutated copy comes with ``run_q`` at
0, so the free value of the mutant is allowed then.

::

    make formal-92
    make formal-92-fails
    make formal-mutants

``formal-92`` is the proof and ``formal-92-fails`` is its control. The
control takes the reset off the output stream's ``run_q`` (line 46), which
can then start a pass at power-up, and it passes only on a counterexample.
``formal-mutants`` runs the three targets of mutant 105 and both of mutant
92, and the own checks now run it in place of ``formal-105`` and
``formal-105-fails``.

A failing step of the script (a missing register, a crash of one of its scripts) used
to end it with the exit code of that step, which could be 1 and so pass a
control. It now ends with exit 2, which is no verdict. A run with a register
name that does not exist was seen to end with exit 2.

Results
~~~~~~~

The runs were made with Yosys 0.69 and its ABC, on the shared machine at a
load of 11 to 19 on 15 cores. The weakened runs were made by hand on the
miter of ``formal-92``, with a changed copy of the invariant step.

.. list-table::
   :header-rows: 1

   * - run
     - base case
     - step
     - result
   * - mutant 92, line 102
     - holds for 2 cycles
     - proved (109 s)
     - equal for all time, 165 s in all
   * - mutant 92, ``position_q`` equal in every cycle
     - fails at cycle 0
     - not run
     - differs from power-up, as it must
   * - mutant 92, no relation on ``position_q``
     - not run
     - undecided (6 s)
     - no verdict
   * - control, line 46, plain flow
     - not used
     - not used
     - differs at cycle 4, 41 s

The result lines of mutant 92 were::

    strong : i/o = 2927/    1  lat = 6767  and =  93666  lev =3381
    No output asserted in 2 frames. Resource limit reached (conf limit 0). Time =     0.92 sec
    Frame    1 : PI = 9525. PO = 6768. AIG =93666. Var =  67120. Clau = 203553. Conf = 353800. Time =   109.04 sec
    Networks are equivalent.  Time =   109.25 sec
    mutant_105: mutation noreset:rtl/monazite_frame_stream.sv:102:u_frame.u_output_stream.position_q, outputs equal for all time by 1-induction, 165 s

The run with the position compared in every cycle shows that the miter holds
the mutant's free power-up value. The control shows that a lost reset is seen
at the outputs when it matters. Its result lines were::

    miter : i/o = 2920/    2  lat = 4237  and =  51598  lev = 35
    Output 0 of miter "reduced" was asserted in frame 4. Time =     0.19 sec

After the change, the targets of mutant 105 were run again with their
results unchanged.

.. list-table::
   :header-rows: 1

   * - target
     - run time
     - result
   * - ``formal-105-unit``
     - 39 s
     - proved, all outputs equal
   * - ``formal-105-mutant``
     - 188 s
     - equal for all time by 1-induction
   * - ``formal-105-fails``
     - 45 s
     - differs, as the control must

``make formal-mutants`` then ran all five targets in one go and passed in
7 min 40 s, with mutant 92 proved in 160 s and its control differing in 35 s.

Not checked for mutant 92
~~~~~~~~~~~~~~~~~~~~~~~~~

- The model is the one of mutant 105. The clock gates are enables on
  ``clk``, ``test_enable`` is tied to 0, and the reset is held low for the
  first two cycles.
- The mutant takes the sign-off's wording of a lost reset as a flop without
  its reset that is clocked as usual. A mutant that holds its value while
  ``rst_n`` is low was not run.
- Only two states and a FIFO depth of 8 were checked.
- The control's counterexample was not read further.
