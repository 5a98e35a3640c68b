Power ratios
============

The block's power plan rests on clock gating: a row of root gates cuts whole
branches, and below them the lane and gain stages and the per-slot stores have
gates of their own. We measure its effect as the plan asks (Clocks and power):
standard-cell power at idle and with one slot busy, each as a share of the
four-slot workload, at the typical corner, and the share of flops behind a
clock gate. Release 2.0 adds two targets of its own in milliwatts: at most
2.5 mW of standard cells at idle and at most 57.4 mW at four slots, each 10%
or more below release 1.1 (3.543 and 63.764 mW). ``make power`` measures all
of them on the final layout, writes one report for each run and fails when a
limit is missed or when any figure can't be measured.

Method
------

We take the layout of the finishing stage: its DEF, its netlist and the
typical-corner parasitics (``build/final``). The finishing stage extracts the
routed layout once, and the timing model of each corner writes a copy with the
capacitance scaled: 1.12 at the slow corner, 0.88 at the fast one and 1.0 at
the typical one. The typical copy, ``monazite_dem_typ.spef``, is the one read
here, so the rule depends on the typical timing model. Activity comes from the
testbench itself, run on the routed netlist:

- The simulator runs the netlist at gate level in four states from X, with no
  delays. The cell models are read from the typical Liberty by Yosys. The
  Liberty describes the clock gates (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``)
  with a state table, which gives no model, so ``scripts/power_ratios.v``
  holds a latch model of each. The SRAMs use the kit's models.
- The simulator leaves cell-defined modules out of its activity, and the kit's
  SRAM models are cell defined. The runs read copies of them without the
  ``celldefine`` directives, so that the macro pins get activity too.
- Each run is simulated twice. The first goes to the bench's end, so the
  netlist is checked bit for bit against the model, and must end with
  ``BENCH PASS``, print its power window (``FIGURE window_start_ns``,
  ``FIGURE window_end_ns``) and take fewer than 50,000 cycles. The second
  repeats the first up to the window's end and records the activity of the
  block from the window's start. Both run on one thread with a fixed seed, so
  the second follows the first exactly. It must stop at the window's end within
  2 ps with no error, and its activity must cover the first run's window.
- OpenROAD's reader takes instance names as they stand, so the activity file
  is rewritten with instance names spelled as the layout database spells them
  (brackets escaped, nothing else).
- The three runs are independent and go side by side (``POWER_JOBS``, 3).
- OpenROAD reads the typical Liberty of the cells and the SRAMs, the
  functional constraints with propagated clocks, the SPEF and each run's
  activity, and reports power for the design and for every instance. Glitches
  are not counted, since the simulation has no delays.

The simulator's commands and options are listed in Tools (Power activity).

==========  =====================================  ===================================
Run         Plusargs                               Power window
==========  =====================================  ===================================
idle        ``+test=idle +period_ns=7.142``        6,000 quiet cycles after the
                                                   register transfers
one slot    ``+test=one_slot +period_ns=7.142``    from the first sample of burst 1,
                                                   with ``CTRL.slot_en`` = 0001
four slots  ``+test=workload +period_ns=7.142``    from the first sample of burst 4 to
                                                   the last sample of the last burst
==========  =====================================  ===================================

What is counted
---------------

Every standard cell falls into exactly one of four classes, and the four add up
to the standard-cell power, which is the total less the macro and pad groups.

===========  ===================================================================
Class        Cells
===========  ===================================================================
clock tree   buffers and inverters (delay cells included) whose output carries a
             clock in the timing graph
clock gates  ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``
flops        sequential cells: every flop and the scan lockup latch
logic        every other standard cell; fill cells are counted here and draw
             nothing
===========  ===================================================================

The classes are written to ``build/power/measure/cell_classes.tsv``. When the
split differs from the standard-cell power by more than 0.1%, the measurement
fails. The clock tree and the clock gates together equal the clock group of
OpenROAD's own report, which the summary lists beside them. The SRAMs' power
is reported apart and is not in the ratios.

Every pin must carry activity from the run. Below 95% of pins the measurement
fails. A net that holds X through part of the window is read as low for that
time, and its step from X to 0 or 1 is not counted as a toggle.

A flop is behind a clock gate when its clock pin traces back through buffers
and inverters alone to the output of ``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``.
The count covers every edge-triggered standard cell, scan flops included, and
the ungated ones are listed in ``build/power/measure/ungated_flops.txt``.

The script also fails on a missing file, a bench run that did not pass, a
missing window figure, a run of 50,000 cycles or more, a window run that did
not stop cleanly at the window's end, and activity whose window does not match
its run's log. ``make power-check-fails`` shows two of these: a netlist in
which seven of eight flops bypass their clock gate
(``tests/cases/power_gates_bypassed.v``, written by ``make power-case``) must
fail the gated share, and the idle run's activity given as the full load must
fail as activity of another run. A copy of the typical parasitics with every
capacitance tripled must fail both milliwatt targets. A fourth case runs the unit tables on the last
measurement with the scheduler's cells taken out of ``cell_classes.tsv``, and
must fail because the rows no longer add up to the measured power.

Units
-----

The per-unit tables let us see where a power change would pay. Every cell of
the layout is given to exactly one unit, and the table of each run splits each
unit's power into the four classes and the SRAMs:

- A cell with a hierarchical name goes to the first part of it (``u_frame``,
  ``u_smem0``, ``g_lane[0]``).
- A cell without one (``_NNNN_``, ``rebuffer``, ``fanout``, ``hold``,
  ``scan_enable_buffer``, ``input`` and the like) is followed forward through
  combinational cells to the first inputs of flops, SRAMs and clock gates. It
  goes to the unit that holds most of these endpoints, and a tie goes to the
  unit whose name sorts first. A cell that reaches only output ports goes to
  ``ports``, and one that reaches nothing to ``no load``.
- A clock buffer goes to the unit that holds most of the clock sinks below it,
  where a clock gate is a sink and the buffers below it are not followed.
- The buffers between the clock ports and the clock pins of the root gates
  (the ten gates of ``u_clk_ctrl``) form a row of their own, "clock tree above
  root gates". ``hclk`` has no root gate, so its buffers go by their sinks.
- Fill cells have no pins and a row of their own.

The rows of each run must add up to the run's standard-cell and SRAM power
within 0.1%, or the tables fail. For this, OpenROAD also writes the signal
connections of every cell (``connections.tsv``), the activity at every
register clock pin (``<run>.clock_pins.tsv``) and the clock arrival at every
clock gate (``clock_gate_arrivals.tsv``). The wire of the tree above the root
gates is summed from the routes in the DEF.

A flop is clocked at idle when its clock pin has any activity in the idle
run's window. The flops on an ungated clock take the clock's own activity in
OpenROAD rather than the file's, which is the same for a clock that runs
through the whole window.

Reports
-------

``make power`` writes these files under ``build/power``:

==============================  ================================================
File                            Content
==============================  ================================================
``reports/idle.rpt``            idle run: layout, parasitics, Liberty, plusargs,
                                window in ns and cycles, pins annotated, the
                                four classes and their total, SRAM power, the
                                idle ratio against 12%, the idle power against
                                2.5 mW and the gated share against 90%
``reports/one_slot.rpt``        the same for the one-slot run, with its ratio
                                against 35%
``reports/four_slots.rpt``      the same for the workload, with both ratios,
                                whose base it is, and both milliwatt targets
``measure/power_ratios.rpt``    summary of the three runs and the verdicts
``measure/units.rpt``           power by unit of the flat netlist, for finding
                                where the power goes
``measure/units_by_class.rpt``  power of each run by unit and class, with every
                                cell attributed as in Units, and the check that
                                the rows add up to the measured power, which
                                ``make power-check-fails`` sees fail on a class
                                file without the scheduler's cells
``measure/clock_root.rpt``      the tree above the root gates: buffers and
                                their cells, routed wire by net and layer,
                                insertion delay to each root gate (typical
                                corner, min and max analysis) and its power
``measure/idle_clocked.rpt``    flops clocked in the idle window, by unit and
                                by register (bus index taken out), with edges
                                per cycle and idle power, and the same for the
                                ungated flops
==============================  ================================================

Results
-------

Release 2.0
~~~~~~~~~~~

These figures come from ``make power`` in the release build of release 2.0
(run record of the release 2.0 build), with the RTL's own clock gates on every
register group that loads on a condition (45,432 cells and 10,760 registers
after synthesis). The bench passed all three runs on the final netlist, and
every pin carried activity.

==========  =========================  ======  ==============  ============  =====  =========
Run         Window                     Cycles  Standard cells  Of full load  Limit  SRAMs
==========  =========================  ======  ==============  ============  =====  =========
idle        3,301.4 to 46,153.4 ns      6,000  2.008 mW        4.0%          12%    0.001 mW
one slot    2,499.7 to 62,828.2 ns      8,447  14.247 mW       28.4%         35%    4.099 mW
four slots  7,941.9 to 88,382.3 ns     11,263  50.079 mW       100%                 16.728 mW
==========  =========================  ======  ==============  ============  =====  =========

==========  ==========  =========  =========  ===========
Run         Clock tree  Flops      Logic      Clock gates
==========  ==========  =========  =========  ===========
idle        1.234 mW    0.394 mW   0.268 mW   0.111 mW
one slot    4.595 mW    5.992 mW   2.747 mW   0.913 mW
four slots  11.012 mW   22.717 mW  14.440 mW  1.910 mW
==========  ==========  =========  =========  ===========

The milliwatt targets hold: 2.008 mW at idle against 2.5, and 50.079 mW at
four slots against 57.4. 10,714 of 10,760 flops (99.6%) are behind a clock
gate. The 46 ungated ones are the root gates' enable registers, the
synchronizers, the slot counter, the loader's ready and valid flags and the
register slave's handshake, settle and write-select flops. The tables by unit and the analysis that led
to the change are in the run record of release 2.0's power.

Release 1.0
~~~~~~~~~~~

These figures come from ``make power`` on the final layout of the flow with
the scan chain order of commit 8bdb1b2 (two states, 50,728 cells and 10,760
registers after synthesis, RTL unchanged since c0f5d15). The bench passed all three runs on the final
netlist, and every pin carried activity.

==========  =========================  ======  ==============  ============  =====  =========
Run         Window                     Cycles  Standard cells  Of full load  Limit  SRAMs
==========  =========================  ======  ==============  ============  =====  =========
idle        3,272.8 to 46,124.8 ns      6,000  3.544 mW        5.6%          12%    0.001 mW
one slot    2,471.1 to 62,799.6 ns      8,447  20.610 mW       32.4%         35%    4.099 mW
four slots  7,913.3 to 88,353.7 ns     11,263  63.629 mW       100%                 16.728 mW
==========  =========================  ======  ==============  ============  =====  =========

The cycles are those of the window. The whole runs took 6,976, 11,740 and
14,602 cycles.

==========  ==========  =========  =========  ===========
Run         Clock tree  Flops      Logic      Clock gates
==========  ==========  =========  =========  ===========
idle        1.562 mW    1.634 mW   0.268 mW   0.080 mW
one slot    6.572 mW    10.370 mW  2.899 mW   0.769 mW
four slots  15.373 mW   31.757 mW  14.960 mW  1.539 mW
==========  ==========  =========  =========  ===========

10,493 of 10,760 flops (97.5%) are behind a clock gate, against at least 90%.
The ungated flops are mainly the root gates' enable registers, the loader's
input registers, the synchronizers and the slot counter.

On the layout before the scan chain change (commit 8e39826) the same
measurement gave 3.591, 20.303 and 62.875 mW (5.7% and 32.3%); the new order
added 401 hold cells. On that earlier layout, activity from a two-state run of
the open simulator (Verilator) gave 3.591, 20.354 and 62.881 mW. The toggle
counts agree net for net wherever no X is involved. The differences come from
nets that leave X inside a window, which a two-state run starts at random
values, so one slot reads 0.051 mW (0.25%) lower here. The figures recorded
earlier for c0f5d15 (5.7% and 32.4%) came from a two-state run of that kind.

Before the scheduler's seed sets were gated per write, the same check on
commit 86ff371 gave 35.6% for one slot, over the limit (see the run record
on one-slot power).

Run times
---------

Times on a shared machine with a load of 10 to 13 on 15 cores, for the same
layout. The simulator compiles the netlist in each run, in a few seconds, so
it needs no separate build. Its figures are from one ``make power`` in an empty
build folder, which took 4 min 37 s in all.

===============================  ==============  ==========================
Step                             Simulator       Verilator, for comparison
===============================  ==============  ==========================
Bench build (4 jobs)             none            7 min 44 s
``idle`` run                     13 s            7 s, and 21 s for the
                                                 window files
``one_slot`` run                 42 s            20 s, and 22 s
``workload`` run                 2 min 33 s      84 s, and 17 s
Three runs side by side          2 min 33 s      about 9.5 min with the
                                                 build
Measurement (three runs)         2 min 4 s       the same step
===============================  ==============  ==========================

On the layout of the release 1.1 ECO, the unit tables took 15 s after the
measurement, and writing the connections added about 12 s to the measurement.

A run of the simulator is mostly its second pass, which records the activity.
The first passes took 3 s, 6 s and 11 s. The simulator's Verilator-compatible
front end built the bench in 10 s, but its idle run with the two window files
took 2 min 8 s, so it is not used.
