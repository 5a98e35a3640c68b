DR-5: SRAM input hold cells on the 6.25 ns layout
=================================================

The layout built at 6.25 ns (final DEF SHA-256 389cc503...) carries 377 hold
cells on 316 of the 472 timed SRAM inputs, against 510 cells on 360 inputs in
release 2.0. We split each input's hold check into clock advance, Liberty hold
time and launch path at both corners, priced the cells, and rebuilt the layout
with larger advances and two other clock settings to see whether the cause
can be removed in the layout.
The RTL was not changed.

Advance
-------

Every SRAM hangs on the output of its slot's clock gate through one buffer of
its own, placed at the gate. The burst buffers use copies (``sg13g2_buf_16``)
of the first tree buffer below ``u_gate_loader``, and the survivor memories a
``sg13g2_buf_8`` on the output of ``g_trace[N].u_gate``. No point of the gated
branch is earlier. The registers that launch the macro inputs sit below a
second gate in the macro's wrapper (``u_smem0.u_write_gate`` for the write
data, ``u_bbuf0.u_address_gate`` for the address in the worst paths) and two
or three tree levels.

``make sram-clocks`` on the final layout, final extraction scaled per corner,
one corner per session, arrivals in ns:

.. list-table::
   :header-rows: 1

   * - macro
     - gate to pin (um)
     - slow: gate
     - clock pin
     - launch
     - advance
     - fast: gate
     - clock pin
     - launch
     - advance
   * - u_bbuf0
     - 436
     - 1.570
     - 1.918
     - 2.791
     - 0.873
     - 0.678
     - 0.825
     - 1.191
     - 0.366
   * - u_bbuf1
     - 358
     - 1.570
     - 1.911
     - 2.788
     - 0.878
     - 0.678
     - 0.822
     - 1.190
     - 0.368
   * - u_bbuf2
     - 359
     - 1.570
     - 1.922
     - 2.827
     - 0.905
     - 0.678
     - 0.829
     - 1.201
     - 0.372
   * - u_bbuf3
     - 441
     - 1.570
     - 1.926
     - 2.809
     - 0.884
     - 0.678
     - 0.829
     - 1.198
     - 0.369
   * - u_smem0
     - 524
     - 1.427
     - 1.649
     - 2.392
     - 0.743
     - 0.594
     - 0.686
     - 1.000
     - 0.313
   * - u_smem1
     - 430
     - 1.364
     - 1.574
     - 2.337
     - 0.763
     - 0.561
     - 0.646
     - 0.968
     - 0.322
   * - u_smem2
     - 488
     - 1.431
     - 1.644
     - 2.425
     - 0.781
     - 0.593
     - 0.680
     - 1.012
     - 0.332
   * - u_smem3
     - 465
     - 1.364
     - 1.577
     - 2.360
     - 0.784
     - 0.561
     - 0.648
     - 0.978
     - 0.330

The distance is from the gate to the clock pin. Launch is the mean clock
arrival of the registers that launch the macro's inputs. From the gate to
those registers the branch takes 0.97 to 1.26 ns at the slow corner and 0.41
to 0.52 ns at the fast one. That bounds the advance. The delivery from the gate
to the clock pin (own buffer and 358 to 524 um of wire) takes 0.21 to 0.36 ns
and 0.09 to 0.15 ns of it.

Hold budget
-----------

``make sram-hold`` times every macro input in one session per corner with the
path record's views and the sign-off constraints (``func`` mode, cell and net
delays derated by 5% early and late, 0.05 ns hold uncertainty) and the final
extraction scaled per corner, and writes ``build/sram_hold/sram_hold.rpt``.
For each input's worst hold path it takes the launching register's clock
arrival, the macro's clock arrival, the Liberty hold time, the reconvergence
credit and the delay of the hold cells on the path. The slack without cells is
the slack less the cells' own delay. The wire that a removed cell would leave
is not re-estimated, so it is an estimate.
``A_BM``, ``A_DLY`` and the BIST inputs are tied and have no check.

.. list-table::
   :header-rows: 1

   * - corner
     - inputs
     - Liberty hold (ns)
     - clock slew (ns)
     - advance in the check (ns)
     - launch path, min (ns)
     - worst slack without cells (ns)
     - inputs below 0
     - inputs below 0.13 ns
   * - slow
     - burst buffers ``A_DIN``
     - 0.67-0.91
     - 0.13-0.16
     - 0.62-0.64
     - 0.317
     - +0.136
     - 0
     - 0
   * - slow
     - survivor memories ``A_DIN``
     - 0.90-1.03
     - 0.08-0.10
     - 0.53-0.56
     - 0.316
     - -0.090
     - 137
     - 184
   * - slow
     - ``A_ADDR``
     - 0.64-0.90
     - 0.08-0.16
     - 0.45-0.62
     - 0.501
     - +0.347
     - 0
     - 0
   * - slow
     - ``A_WEN``, ``A_REN``, ``A_MEN``
     - 0.28-0.47
     - 0.08-0.16
     - 0.48-0.64
     - 0.343
     - +0.619
     - 0
     - 0
   * - fast
     - burst buffers ``A_DIN``
     - 0.29-0.36
     - 0.07-0.09
     - 0.26-0.27
     - 0.130
     - +0.050
     - 0
     - 66
   * - fast
     - survivor memories ``A_DIN``
     - 0.36-0.40
     - 0.04-0.05
     - 0.22-0.24
     - 0.129
     - -0.039
     - 147
     - 243
   * - fast
     - ``A_ADDR``
     - 0.30-0.38
     - 0.04-0.09
     - 0.19-0.25
     - 0.198
     - +0.092
     - 0
     - 7
   * - fast
     - ``A_WEN``, ``A_REN``, ``A_MEN``
     - 0.14-0.23
     - 0.04-0.09
     - 0.20-0.24
     - 0.139
     - +0.180
     - 0
     - 0

The advance in the check is the launching registers' early arrival less the
macro's late arrival, so the derating takes 0.22 to 0.27 ns (slow) and 0.09 to
0.11 ns (fast) off the nominal advance above, by macro. The reconvergence
credit gives 0.13 to 0.15 ns and 0.05 to 0.06 ns back. The hold times are the
``hold_rising`` tables of the two macros' slow and fast views at the clock
slew shown and input slews of 0.06 to 0.30 ns (slow) and 0.03 to 0.10 ns
(fast).

What the cells fill:

- Only the survivor memories' write data is short without cells. Its hold
  time at the fast corner (0.36 to 0.40 ns) exceeds the advance in the check
  (0.22 to 0.24 ns) plus the shortest launch path (0.129 ns), by up to
  0.039 ns on 147 of 256 inputs. At the slow corner it is short by up to
  0.090 ns on 137.
- All other inputs meet hold without cells at both corners, the burst
  buffers' write data by +0.050 ns at the fast corner. They carry cells
  because hold repair keeps 0.13 ns in hand after the tree and on global
  routes.
- The fast corner decides where the cells go. Of the 316 inputs below
  0.13 ns there, 308 are among the 316 that carry cells. The cells on an
  input give 2.3 to 2.8 times their fast delay at the slow corner, where the
  worst macro input keeps +0.259 ns.

So 149 of the 377 cells sit on the 147 inputs that miss hold without them, and
228 sit on inputs that only fall short of the repair margin.

Cost
----

``make sram-hold`` prices the hold cells by cell from the final DEF and the
typical Liberty (area), and from the per-instance figures that ``make power
CORE_PERIOD_NS=6.25`` left in ``build/power_160`` for the same layout
(typical corner, workload run, 58.618 mW of standard cells). Without those
figures the target fails.

========================  =====  ===========  =========
Cell                      Count  Area (um2)   Power (mW)
========================  =====  ===========  =========
``sg13g2_buf_1``          151    1,095.9      0.0197
``sg13g2_dlygate4sd1_1``  10     145.2        0.0021
``sg13g2_dlygate4sd2_1``  57     827.4        0.0131
``sg13g2_dlygate4sd3_1``  159    2,596.4      0.0568
total                     377    4,664.8      0.0917
========================  =====  ===========  =========

That is 0.16% of the standard cells' power at full load (0.0196 mW in the
one-slot run, 0.0001 mW idle). The burst buffers carry 107 of the cells on 79
inputs and the survivor memories 270 on 237.

Hold cells in series at a macro input (``make paths PATHS_TAG=160_flow``,
``sram_hold_cells.rpt``):

===========  ======
In series    Inputs
===========  ======
0            156
1            257
2            57
3            2
===========  ======

No input has two delay cells in series. By ``make sram-hold``, the chains of
two or three are hold buffers only (56 inputs, 2 of them chains of three) or
one buffer and one delay cell (3 inputs). Of the 632 buffers and delay cells
in front of the macro inputs, 377 are hold cells.

Trials
------

Each trial changed only the settings named and ran ``make layout
THREADS=4``, ``make sram-clocks`` and ``make paths PATHS_TAG=160_flow
CORE_PERIOD_NS=6.25 CORE_SETUP_UNCERTAINTY_NS=0.1875``. The settings are an
input of every stage, so the layout was rebuilt from the floorplan, and the
placement came out identical (DEF SHA-256 08e305c6...). Rebuilding with the
committed settings gave the final DEF of the layout above again, bit for bit.
Setup is the path record's at the slow corner, SRAM write and read slacks are
the worst of ``make sram-clocks`` at the slow corner, and hold is the path
record's at the fast corner.

.. list-table::
   :header-rows: 1

   * - settings
     - advance 0.7 (committed)
     - advance 1.0 or 1.2
     - advance 1.2, reach 600 um
     - advance 1.0, ``sg13g2_buf_16``
   * - SRAM clock buffer
     - ``buf_16`` copies, ``buf_8``
     - ``buf_8``
     - none
     - ``buf_16``
   * - advance, slow (ns)
     - 0.74-0.91
     - 0.75-0.87
     - 1.05-1.38
     - 0.76-0.91
   * - advance, fast (ns)
     - 0.31-0.37
     - 0.32-0.37
     - 0.43-0.52
     - 0.32-0.38
   * - hold cells
     - 377
     - 388
     - 490
     - 361
   * - delay cells, buffers
     - 226, 151
     - 241, 147
     - 239, 251
     - 218, 143
   * - inputs with cells
     - 316
     - 324
     - 278
     - 303
   * - longest chain
     - 3
     - 3
     - 4
     - 2
   * - cell area (um2)
     - 4,665
     - 4,863
     - 5,518
     - 4,460
   * - setup WNS (ns)
     - +0.262
     - +0.292
     - +0.140
     - -0.059
   * - SRAM writes, worst (ns)
     - +3.476
     - +3.545
     - +3.304
     - +3.442
   * - SRAM reads, worst (ns)
     - +0.424
     - +0.440
     - +0.401
     - +0.158
   * - hold WNS (ns)
     - +0.085
     - +0.083
     - -0.026
     - +0.084
   * - max slew
     - met
     - met
     - 7 clock pins
     - met

- ``sram_clock_advance`` 1.0 and 1.2 give the same layout (DEF SHA-256
  213d42c4...). No tap arrives by the earlier target, so every SRAM falls
  back to a ``sg13g2_buf_8`` on its gate's output, and the tree stage warns
  that it misses the target by 0.31 to 0.63 ns. The burst buffers lose their
  ``buf_16`` copies and 0.03 ns of advance, and the layout gains 11 cells.
- ``sram_clock_reach`` 600 (with the advance at 1.2) connects every clock pin
  straight to its gate's output. The delivery drops to 0.01 to 0.06 ns, but
  the single-drive gates now drive 358 to 524 um of wire each. The clock slew
  at the burst buffers reaches 2.00 ns at the slow corner against a limit of
  0.60 ns, which raises their Liberty hold time to 1.26 to 1.42 ns, and the
  survivor memories' pins miss the limit by up to 0.08 ns. Cells rise to 490
  with chains of four, and ``scan_in[0]`` misses hold at
  ``u_smem3.rd_data[31]`` by 0.026 ns.
- ``sram_clock_buffer`` ``sg13g2_buf_16`` (with the advance at 1.0) saves 16
  cells (205 um2), but the repair closes setup 0.32 ns worse. Lane S3 fails
  at 9 endpoints (-0.059 ns) and the worst SRAM read drops to +0.158 ns.

In every trial the survivor memories' write data stays short without cells at
the fast corner by 0.015 to 0.037 ns, on 135 to 147 inputs.

Result
------

The hold cells stay. The cause is the survivor memories' write-data hold time
against an advance that the clock plan cannot make larger in the layout. The
SRAM clock already leaves at the slot gate's output, and the rest of the branch
down to the write registers takes only 0.41 to 0.42 ns at the fast corner.
Even a delivery of zero would leave those inputs below the 0.13 ns repair
margin. The trial with the clock pins on the gate outputs came close to that
(0.01 to 0.06 ns of delivery), and ``make sram-clocks`` still gave their
write data only +0.026 to +0.037 ns without cells at the fast corner. No
setting we tried lowers the count without costing setup or slew, so the
committed settings stay (advance 0.7, ``sg13g2_buf_8``, reach 100 um). The cells cost 4,665 um2 and 0.092 mW at
full load, and no macro input has a chain of delay cells.

Two ways remain, neither tried here:

- Delay the write registers' branch below ``u_write_gate`` in the tree stage.
  The SRAM writes have 3.4 ns or more of setup slack at the slow corner for it,
  while the paths into those registers would lose hold.
- Hold repair keeps 0.13 ns at every macro input, which places 228 of the
  cells. A smaller margin there needs the sign-off extraction's hold at the
  macro pins first.

Not checked
-----------

- Hold and slew under the sign-off run's own extraction, for the layout and
  for every trial. All figures above use the flow's extraction.
- The slack without cells is estimated by subtracting the cells' delay, with
  no re-timing of the paths without them.
- Power of the trials' cells was not measured. Only the committed layout went
  through ``make power``.
- ``make sram-hold`` covers the committed layout only, because its cost needs
  the power check's figures for the same cells. The trials' cell areas and
  their write-data hold without cells were made with the same session on the
  trial layouts, not with the committed target.
- The power check ran on a copy of the final layout with the same DEF
  SHA-256. The target checks that every hold cell has a figure there, not
  that the layout is the same.
