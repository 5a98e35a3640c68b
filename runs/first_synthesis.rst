First synthesis
===============

The RTL of commit 1267d28 was synthesized flat at the slow corner (1.08 V,
125 C) against the functional constraints, so the 7.142 ns core clock and the
port budgets apply. Registers keep their names, and the only clock gates in
the netlist are the RTL's own. The same RTL was then synthesized with every
module kept apart, once for each value of ``NUM_STATES``, to count cells and
flops per unit. The architecture sets ``NUM_STATES`` to the value whose total
lies nearest 32,000 cells (monazite-dem architecture, Units).

Delivered design
----------------

At ``NUM_STATES = 4`` the flat netlist holds:

==========================================  ==============
Figure                                      Value
==========================================  ==============
cells, all                                  58,745
cells without buffers and ties              56,632
flops (``sg13g2_dfrbpq_1`` and ``_2``)      11,281
clock gates (``sg13g2_slgcp_1``)            658
SRAM macros                                 8
area, all cells                             1,579,723 um2
area, standard cells                        1,009,047 um2
setup slack, layout estimate                +0.07 ns
setup slack after placement                 +0.52 ns
==========================================  ==============

The worst path by the layout estimate runs inside the gain unit, from
``u_gain.k1_index_q[4]`` to ``u_gain.k2_product_a_q[21]`` (arrives at
6.688 ns, needed at 6.758 ns). With ideal clocks, wires by fan-out and no
repair the worst setup slack is -1.03 ns, in a survivor lane
(``g_lane[3].u_lane.s3_error_q[1]`` to ``g_lane[3].u_lane.s4_freq_q[0]``).
The placed layout meets the clock with 0.52 ns to spare, so the estimate is
the better guide.

We have about 11,300 flops against the 6,300 of the plan, and about
1,009,000 um2 of standard cells against 720,000 um2 (Design review, DR-13).
The outline in Floorplan, Outline is derived from the older estimate and has
to be redrawn from this netlist.

- 164 register bits reset to 1. The kit's only flop with a set pin is a scan
  flop that its Liberty bars, so these bits are built on flops with a clear
  pin and store their complement, with an inverter at D and at Q. 128 of them
  are the CRC registers of the frame unit's decoders. The rest are
  configuration, clock-enable, bank and FIFO select bits.
- 20 register bits are removed because nothing reads them:
  ``u_frame.u_out_decoder.crc_q[15:0]``, ``u_frame.u_out_decoder.pass_q`` and
  ``u_seed.u_angle.mag_tag[2:0]``.
- The reset bypass of ``monazite_reset_sync`` (``scan_mode ? rst_n :
  released``) is built of gates, which may glitch when ``scan_mode`` and an arm
  change together. A multiplexer cell of the kit instantiated there
  (``sg13g2_mux2_2``) clears the warning. A trial on a copy of an earlier RTL
  gave 122 cells more and the same registers, which is within the spread of
  builds.
- Synthesis warns that a read of ``port_levels`` in
  ``monazite_frame_stream.sv`` (line 87) can pass the end of its four
  entries. The enclosing condition keeps the index within 0 to 3, so the
  hardware is not affected, but the read counts as an x and the equivalence
  proof then lets any value pass there. Indexing with a 2-bit value removes
  the warning.

Commands: ``make synth THREADS=4``, then ``make place THREADS=4`` for the
placed slack.

Cells per unit
--------------

``make units THREADS=4`` synthesizes with ``NUM_STATES`` of 2, 4 and 8
(``UNIT_STATES``) and writes ``build/units/states_N/units.tsv``. All three
values elaborate and synthesize. The cells of the replicated units are summed
over their instances, and the survivor memory and burst buffer wrappers
include their macros. The planned figures are those of monazite-dem
architecture, Units, at four states. The two output FIFOs were planned at
2,000 cells together.

=========================================  =======  ========  ========  ========  ========  ========  ========
Unit                                       Planned  Cells, 2  Cells, 4  Cells, 8  Flops, 2  Flops, 4  Flops, 8
=========================================  =======  ========  ========  ========  ========  ========  ========
survivor lanes (``g_lane[*].u_lane``)       17,200     9,668    16,036    33,365       528     1,040     2,080
frame unit (``u_frame``)                     4,000    13,288    13,297    13,354     3,381     3,381     3,381
gain unit (``u_gain``)                       3,000     8,464     8,501     8,448       540       540       540
track FIFO (``u_trk_out``)                       -     4,628     4,622     4,610     2,189     2,189     2,189
seed estimator (``u_seed``)                  4,000     4,231     4,262     4,179       687       687       687
traceback (``u_trace0..3``)                  2,400     3,204     3,350     3,643       936       944       952
scheduler (``u_sched``)                          -     2,489     2,487     2,491       550       550       550
survivor memory wrappers (``u_smem0..3``)        -     1,815     1,917     3,104       560       560     1,072
top level                                        -     1,016     1,314     1,686         0         0         0
registers (``u_regs``)                       1,500     1,017     1,021     1,018       533       533       533
burst buffer wrappers (``u_bbuf0..3``)           -       804       806       801       304       304       304
track writer (``u_trk_writer``)                  -       610       603       601        80        80        80
frame FIFO (``u_frm_out``)                       -       545       544       545       279       279       279
sample loader (``u_loader``)                   700       480       483       484       136       136       136
lane control (``u_lane_ctrl``)                   -        99       342     1,408        45        46        47
clock control (``u_clk_ctrl``)                 200        74        72        74        10        10        10
reset synchronizer (``u_rst_sync``)              -         2         2         2         2         2         2
total                                       35,000    52,434    59,659    79,813    10,760    11,281    12,842
=========================================  =======  ========  ========  ========  ========  ========  ========

Kept apart, the units come to 1.6% more cells than the flat netlist (59,659
against 58,745 at four states), so the per-unit figures are slightly high.
Without buffers and ties the totals are 49,394, 56,632 and 75,580. At eight
states the layout estimate misses the clock by 0.87 ns, and the survivor
memories need twelve macros (Design review, DR-12).

Choice of NUM_STATES
--------------------

============  ============  ==================
NUM_STATES    Cells         Distance to 32,000
============  ============  ==================
2             52,434        20,434
4             59,659        27,659
8             79,813        47,813
============  ============  ==================

The rule gives ``NUM_STATES = 2``. No value comes near the planned size, and
mainly the lanes and lane control scale with the parameter. The excess lies
in units that do not: the frame unit (13,300 cells against 4,000 planned), the
gain unit (8,500 against 3,000) and the track FIFO of 64 words (4,600 cells,
2,189 flops). Going from four states to two saves 7,200 cells and leaves the
total 64% above the plan.

Not checked
-----------

- The netlists at two and eight states were neither placed nor proved
  equivalent, since they serve the count only.
- The per-unit figures rest on one build each. A small change of the RTL or
  of the settings moves a total by a few hundred cells.
