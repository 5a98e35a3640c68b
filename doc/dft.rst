Design for test
===============

monazite-dem has full scan in 8 chains. Every flop of the synthesized netlist is replaced
by its mux-D scan twin (``sg13g2_sdfrbpq_1`` or ``_2``) after the floorplan, and the
chains are stitched by location after the first global placement. Each chain runs
serpentine through the core, the clock domains follow each other, largest first, and a
lockup latch (``sg13g2_dllrq_1`` with ``RESET_B`` tied high) sits at every change of
domain. Within a chain the ``clk`` flops come last, so every ``scan_out`` bit is launched
by ``clk`` in functional mode too. ``scan_en`` drives the SCE pin of every scan flop and
of every clock gate through a buffer tree of its own, so all clock gates are open while
it is high. ``scan_mode`` takes the release synchronizer out of ``rst_n``.

Chains
------

The stitching step writes a chain report (``build/place/scan_chains.rpt``) with
each chain's length, lockup latches, clock domains and end flops, and logs the
same lengths. The placement of release 2.0 gives eight chains of 1,345 flops
each, 10,760 scan flops in all, as every placement of the frozen RTL has.
Chains 0 to 6 hold ``clk`` flops only. Chain 7 holds all the ``hclk`` flops
(chain report of the release 2.0 build):

=========================  ==================================================
Position on chain 7        Element
=========================  ==================================================
first                      ``u_regs.u_sync_cnt_req.stage0_q`` (``hclk``)
end of the ``hclk`` run    ``u_regs.read_data_q[14]``
lockup latch               ``scan_lockup_7_0``, open while ``hclk`` is low
last                       ``u_frame.g_decoder[1].u_decoder.fill_q[1]`` (``clk``)
=========================  ==================================================

The ``clk`` run of chain 7 is taken in reverse serpentine order, because that
starts it next to the end of the ``hclk`` run. The chains are not changed
after placement, so the report holds for the clock tree and routing stages
too.

Shift mode
----------

=============  ============================================================
Port           Value in shift
=============  ============================================================
``scan_mode``  1
``scan_en``    1
``rst_n``      1, reaching the flops directly
``hresetn``    1
``clk``        25 MHz (40 ns)
``hclk``       the same waveform as ``clk``, from one source
``scan_in``    chain inputs, changed a quarter period after the rising edge
``scan_out``   chain outputs, valid at the falling edge
=============  ============================================================

A chain of N flops returns the bit shifted in at rising edge e on ``scan_out`` after
edge e + N. The lockup latch adds no cycle, because it is open while the sending clock is
low.

Scan shift check
----------------

``make scan-shift`` checks the stitched netlist of a stage (``SCAN_STAGE``, ``place`` by
default) in two steps, and fails if either fails or the simulation does not end within
``SCAN_TIMEOUT_S`` (900 s).

- A script traces every chain in the netlist from ``scan_in[k]`` to ``scan_out[k]``
  through SCD pins, lockup latches, buffers and inverters. It fails if a chain forks or
  ends early, if a length differs from the stitching log, if the latch count differs, if
  a scan flop lies on no chain, or if the SCE pin of a scan flop or clock gate does not
  follow ``scan_en``.
- The four-state simulation of the netlist, with the kit's cell and SRAM models, starts
  from X and shifts 768 bits into each chain, in three parts of 256: ``0011`` repeated, a
  one walking across the 8 chains, and random bits. It then shifts for the longest chain
  length again, so the last bit leaves every chain. Every bit on ``scan_out`` is compared
  with the bit shifted in exactly one chain length earlier, taken from the stitching
  log. A wrong bit, an unknown or floating bit once the chain is flushed, or a first
  known bit at another shift than the chain length fails the run.

``make scan-shift-fails`` runs the same check on a copy of the placed netlist, written
under ``build/dft/cases/scan_chain_faults`` from the current placement, in which chain 0
has the scan input of its middle flop left open and chain 6 bypasses its middle flop. The
target passes only if the run fails and names both chains.

The scan step joins to ``scan_en`` any clock gate whose test enable is tied low,
which suits gates that synthesis infers, but it would also hide an RTL gate whose
test enable was left low, since the stitched netlist then shifts. Synthesis infers
no gates, so ``make test-enables`` requires every ``sg13g2_slgcp_1`` of the
synthesized netlist to take its SCE pin from ``scan_en`` (765 gates in release
2.0). ``make test-enables-fails`` ties the first gate's SCE low in a copy and must
see the check fail.

Capture mode
------------

=============  ============================================================
Port           Value in capture
=============  ============================================================
``scan_mode``  1
``scan_en``    0 from a quarter period after the last shift edge to a
               quarter period after the capture edge
``rst_n``      1, reaching the flops directly
``hresetn``    1
``clk``        one rising edge in the 40 ns waveform of shift
``hclk``       the same edge, from the same source
data inputs    held at the values of the pattern
=============  ============================================================

A clock gate's latch takes its enable while the clock is low, so after ``scan_en`` falls
each gate passes the capture edge only if its enable, which the loaded state decides, is
high. The two flops of the reset synchronizer are loaded and captured like any other.

Scan capture check
------------------

``make scan-capture`` checks that every flop of the routed netlist
(``CAPTURE_NETLIST``, ``build/final/monazite_dem.v``) captures what the netlist before
scan insertion (``CAPTURE_REFERENCE``, ``build/synth/monazite_dem.v``) gives from the
same state, and that every flop which can take a new value at the capture edge is seen
to take one. It runs in five steps and fails if any of them fails.

- A script traces the chains of the routed netlist as the shift check does and writes a
  map from each chain position to its flop, with any inversion on the way. The map must
  hold every scan flop once, agree with the chain lengths of the stitching log, and name
  exactly the flops of the synthesized netlist. The script then draws 256 random patterns
  (``CAPTURE_PATTERNS``) from ``CAPTURE_SEED``. A pattern is a state for every flop,
  values on the 88 data input bits and words on the eight SRAM outputs.
- The same script adds targeted patterns for the flops that no random pattern changes,
  as described below.
- The synthesized netlist is simulated as the reference, with its flops replaced by
  plain models whose state the testbench can set. Gates, clock gates and SRAMs keep the
  kit's models. For each pattern the testbench sets every flop, the SRAM output registers
  and the inputs while the clock is low, gives one rising edge and reads every flop back.
- The routed netlist is simulated with the kit's models in four states and without
  delays, as in the shift check. Each pattern is shifted in, the SRAM output registers
  are set to the same words after the last shift edge, one capture edge follows with
  ``scan_en`` low, and the result is shifted out while the next pattern is shifted in.
- A script compares every unloaded bit with the reference's bit for the flop at that
  position, and checks that the flops are seen to capture.

The SRAM output registers are set in both simulations because the macros are clocked in
shift too, so their outputs at the capture edge would otherwise depend on the shifted
data. The paths from the SRAM outputs to the flops are checked in this way, but not the
macros themselves.

Targeted patterns
~~~~~~~~~~~~~~~~~

Random states leave some clock gates closed in every pattern, because their enables
decode an address or a pointer. A word gate of the frame's level banks opens only for
its slot's bank and word (one of 128 per slot), and an entry gate of the track output
FIFO only at its write pointer (one of 63). We therefore evaluate the synthesized
netlist in capture mode (``scan_mode`` 1, ``scan_en`` 0, both resets high), with the
functions of the kit's typical cell library. Its variables are the flop states, the data
input bits and the SRAM output bits. The random patterns are evaluated first, and every
flop that none of them changes becomes a target.

For a target, a PODEM search looks for values that open every clock gate between the
clock port and the flop and set the flop's D against its loaded value. A pattern starts
from the first target that has none yet, with up to 2,000 backtracks, and then takes
every further target that a search of 4 backtracks can add without undoing what is
already set. Values that the search leaves free are drawn from the same seed, so the
patterns depend only on the seed and the netlists. The model is then evaluated on all
patterns, and ``expected.txt`` gives for every flop how many patterns clock it and
change it, and the first that changes it.

The search also names the cause when no state can change a flop. A flop that is never
seen to capture in the run is listed in ``unchanged.txt`` of the run folder with one of
these causes:

===========================  ==========================================================
Cause                        Meaning
===========================  ==========================================================
``gate_held``                a gate on the clock path has its enable at 0 in capture
                             mode whatever is loaded, and the line names the ports
                             (such as ``scan_mode``) or constants that hold it
``gate_never_opens``         the search has shown that no state opens the gates of the
                             path together
``d_follows_q``              D equals Q in capture mode, as in a held value
``d_equals_q_when_clocked``  D equals Q in every state that opens the path
``search_gave_up``           the search ended after 2,000 backtracks without an answer
``expected_but_unseen``      the model changes the flop in the pattern given, but the
                             run never saw it capture
===========================  ==========================================================

A flop is seen to capture when, in at least one pattern, its unloaded bit equals the
reference's and differs from the bit loaded. The check fails if a flop that the capture
model changes in some pattern is never seen to capture (``expected_but_unseen``). Flops
listed with any other cause do not fail the check, because the search found no pattern
that changes them. If the model and the reference count a different number of clocked or
changed patterns for a flop, the log says so in a ``CAPTURE NOTE`` line. That alone does
not fail the check, since the reference decides what each flop must capture.

Failures
~~~~~~~~

A wrong bit, an unknown bit on either side, a missing or short result, a flop expected
to capture that is never seen to, a simulator error, a netlist that the capture model
cannot read (a cell without a function, a combinational loop, a reset not released or a
test enable not low in capture mode) or a simulation longer than ``CAPTURE_TIMEOUT_S``
(900 s) fails the check. No flop is excluded, and the lockup latch holds no captured
bit. Every failing flop is listed in ``misses.txt`` of the run folder.

``make scan-capture-fails`` writes three bad inputs under ``build/dft/capture/cases``
from the current routed netlist and passes only if the check rejects all three.

- In a copy of the netlist an inverter drives the D input of one flop. The flop is the
  one nearest the middle of the lowest chain among the flops whose clock has no gate, so
  it captures in every pattern. The check must find that flop alone wrong, in every
  pattern.
- In a copy of the chain map two neighbouring positions are swapped, one of them holding
  a flop whose clock has no gate. The check must name both positions.
- In a copy of the netlist the enable of one clock gate is tied low. The gate is the one
  with most flops behind it among those that no random pattern opens, so only the
  targeted patterns clock these flops. The check must name every one of them as never
  capturing a new value, and no other flop.

Four-state reset check
----------------------

``make xprop`` simulates the RTL (``xprop-rtl``) and the placed netlist
(``xprop-netlist``) in four states. Every register and every SRAM word starts unknown.
The testbench:

- starts with ``rst_n`` and ``hresetn`` low and every input at a defined value,
- releases ``rst_n`` after 16 ``clk`` cycles, 2.9 ns after a rising edge,
- releases ``hresetn`` a quarter ``hclk`` period after a rising edge, and reads ``ID`` in
  the first cycle after release,
- writes ``CTRL`` with ``run`` and all slots enabled, and then reads ``STATUS`` and the six
  counters for the rest of the run,
- offers the first burst of ``tests/cases/one_slot`` as soon as ``smp_ready`` rises, and
- runs 2,000 ``clk`` cycles (``XPROP_CYCLES``), with both stream outputs always ready.

From the fifth ``clk`` cycle on, ``smp_ready``, ``frm_tvalid``, ``frm_tlast``,
``trk_tvalid``, ``trk_tlast``, ``ahb_hreadyout`` and ``ahb_hresp`` must be 0 or 1 at every
falling edge of their clock. ``frm_tdata`` and ``trk_tdata`` are checked while their valid
is high, and ``ahb_hrdata`` in the data phase of every read. While ``rst_n`` is low,
``smp_ready``, ``frm_tvalid`` and ``trk_tvalid`` must be 0. The run also fails if
``STATUS.core_ready`` never reads 1 or the burst is not taken whole, because then the
check has not covered the running core.

``make xprop-fails`` runs the RTL with a copy of the output FIFO whose valid flag has no
reset (made under ``build/dft/cases`` from the current RTL), and passes only if the run fails on
``frm_tvalid``.

Running
-------

======================  ======================================================
Target                  Result
======================  ======================================================
``scan-shift``          ``build/dft/scan/STAGE/``: ``chains.log``, ``sim.log``
``scan-shift-fails``    ``build/dft/scan-shift-fails.log``
``scan-capture``        ``build/dft/capture/final/``: ``prepare.log``,
                        ``expected.txt``, ``reference.log``, ``sim.log``,
                        ``misses.txt``, ``unchanged.txt``
``scan-capture-fails``  ``build/dft/capture/inverted.log``, ``swapped.log``
                        and ``closed_gate.log``
``xprop``               ``build/dft/xprop/rtl/`` and ``xprop/netlist/``
``xprop-fails``         ``build/dft/xprop-fails.log``
======================  ======================================================

``SCAN_NETLIST``, ``SCAN_REPORT``, ``CAPTURE_NETLIST``, ``CAPTURE_REFERENCE``,
``XPROP_NETLIST`` and ``RTL_LIST`` take other inputs, and ``SCAN_SEED``,
``CAPTURE_SEED`` and ``XPROP_SEED`` set the random bits. The simulator command line is
in ``tools/``.

Results
-------

These come from ``make own-checks`` on a clean checkout of commit c0f5d15, whose
routed layout equals the one that the full sign-off run read. The scan shift
run took the routed netlist (``SCAN_STAGE=route``) and the chain report.

==============================  ==============================================
Run                             Result
==============================  ==============================================
``make scan-shift``             pass, 8 chains, 768 pattern bits each,
                                2,113 shifts at 40 ns
``make scan-shift-fails``       the run fails as required
``make xprop``                  pass on the RTL and on the placed netlist,
                                2,000 cycles each
``make xprop-fails``            the run fails as required
==============================  ==============================================

With chain 7 in its present order (``hclk`` flops first), the same two scan targets on the
routed netlist give the same results, recorded in the run record Scan chain 7 order. The
four-state reset check has not been repeated on that layout.

The failure cases give::

   SCAN FAIL chain 0: no known bit after 2113 shifts, the chain holds 1345 flops
   SCAN FAIL chain 6: first known bit after 1344 shifts, the chain holds 1345 flops
   XPROP FAIL cycle 5: frm_tvalid is x

The scan capture check came later. It was first run on its own, with random patterns
only, on the routed netlist of the release 3.0 layout with the chain lengths of its
placement log, as in the table below. In the release run of the 3.1 candidate it ran
among the own checks and passed with the same figures of patterns and flops compared,
and both bad inputs of that time failed as required.

==============================  ==============================================
Run                             Result
==============================  ==============================================
``make scan-capture``           pass, 256 patterns, 10,760 flops compared in
                                each (2,754,560 bits), none excluded,
                                110 s and 111 s in two runs
Flops reached by the capture    8,593 of 10,760 in at least one pattern,
edge                            7,569 of them with a new value
``make scan-capture-fails``     the run fails as required on both inputs,
                                3 min 22 s and 4 min 24 s in two runs
==============================  ==============================================

With 16 random patterns the capture edge reached 5,136 flops and with 64 patterns 6,919.

The targeted patterns came with commit c8f0b4f. The table compares ``make scan-capture``
at commit 43f76cb (random patterns only) with the same target at commit c8f0b4f. Both
runs read the same netlists (SHA-256 596c2659... for the routed netlist and 9b336bcf...
for the synthesized one). The first 256 patterns of the second run are those of the
first, so its log gives both sets of figures.

==============================  ===================  ===================
Figure                          43f76cb              c8f0b4f
==============================  ===================  ===================
Patterns                        256 random           256 random and
                                                     124 targeted
Bits compared                   2,754,560            4,088,800
Flops reached by the capture    8,593 of 10,760      10,760
edge in some pattern
Flops that took a new value     7,569                10,760
Flops never seen to capture     not counted          0
Run time                        132 s                189 s
==============================  ===================  ===================

The search took 8 s for its 3,191 targets and found a state for every one of them, so
``unchanged.txt`` is empty and no cause applies. Every flop was clocked in some pattern,
so no gate is held closed in capture mode, by ``scan_mode`` or otherwise, and no flop
holds its value by function. Of the 765 gates, 189 never open in the random patterns:
171 word gates of the level banks, 12 entry gates of the track output FIFO, 3 start
gates of the frame slots and the pend gates of three trace units. Because at most one
word gate of a slot opens in any pattern, the level banks alone need nearly 128
patterns, and the search needs 124. The capture model and the reference agreed on how
often every flop was clocked and changed. Each run simulated with 4 threads.

``make scan-capture-fails`` at commit c8f0b4f took 10 min 19 s for its three runs
(223 s, 205 s and 185 s) and failed each as required. The gate held closed was
``u_trk_out.g_entry[11].u_gate.u_cell``, with 33 flops behind it. The scripts of
commit 43f76cb passed the netlist with that gate held closed, with the figures of the
random patterns above, because no random pattern opens it. The failure cases give::

   CAPTURE FAIL chain 0 position 672 \u_clk_ctrl.enable_trace_q[3]$_DFF_PP1_: 380 of 380 patterns differ, ...
   CAPTURE FAIL 380 bits differ from the reference in 1 of 10760 flops, ...
   CAPTURE FAIL chain 0 position 661 \u_frame.g_slot[2].levels_q[3]$_DFF_P_: 220 of 380 patterns differ, ...
   CAPTURE FAIL chain 0 position 662 \u_clk_ctrl.enable_trace_q[2]$_DFF_PP1_: 172 of 380 patterns differ, ...
   CAPTURE FAIL chain 5 position 821 \u_trk_out.g_entry[11].entry_q[12]$_DFF_P_: never captured a new value, ...
   CAPTURE FAIL 33 flops never captured a new value that the capture model expects, ...

The swapped pair holds a clock enable, and the swap also loads the targeted states into
the wrong flops, so 423 flops differ in that case.

Not checked: test patterns and a stuck-at coverage figure, because the flow has no ATPG
tool, the SRAM macros in capture, and shift and capture with real delays.
