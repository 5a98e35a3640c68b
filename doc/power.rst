Power ratios
============

The block's power plan rests on clock gating: a row of root gates cuts whole
branches, and below them the lane and gain stages and the per-slot stores have
gates of their own. We measure its effect as the plan asks (Clocks and power):
standard-cell power at idle and with one slot busy, each as a share of the
four-slot workload, at the typical corner, and the share of flops behind a
clock gate. ``make power`` measures all three on the final layout and fails
when a limit is missed or when any figure can't be measured.

Method
------

We take the layout of the finishing stage: its DEF, its netlist and the
parasitics that the flow extracted from it (``build/final``). Activity comes
from the testbench itself, run on that netlist:

- The netlist is simulated at gate level with Verilator. The cell models are
  read from the typical Liberty by Yosys. The Liberty describes the clock
  gates (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``) with a state table, which
  gives no model, so ``scripts/power_ratios.v`` holds a latch model of each.
  The SRAMs use the kit's models.
- The three runs are ``+test=idle``, ``+test=one_slot`` and
  ``+test=workload``. Each must end with ``BENCH PASS``, so the netlist is
  checked bit for bit against the model at the same time, and each must print
  its power window (``FIGURE window_start_ns``, ``FIGURE window_end_ns``) and
  fewer than 50,000 cycles.
- A module bound into the bench hands the window to the simulation harness as
  soon as the bench sets it. The simulator's SAIF counts from time zero and
  counts a toggle for every bit that is high at its first dump, so the harness
  writes one file up to each end of the window and the script subtracts them.
  The file for the window's start is written by a forked copy of the running
  simulation, so one run gives both.
- OpenROAD reads the typical Liberty of the cells and the SRAMs, the
  functional constraints with propagated clocks, the SPEF and each run's
  activity, and reports power. Glitches are not counted, since the
  simulation has no delays.

What is counted
---------------

- Standard-cell power is the total less the macro and pad groups, so it holds
  the clock tree, the flops, the logic and the clock gates. The SRAMs' power
  is reported apart and is not in the ratios.
- Every pin must carry activity from the run. Below 95% of pins the
  measurement fails.
- A flop is behind a clock gate when its clock pin traces back through
  buffers and inverters alone to the output of ``sg13g2_slgcp_1`` or
  ``sg13g2_lgcp_1``. The count covers every edge-triggered standard cell,
  scan flops included, and the ungated ones are listed in
  ``build/power/measure/ungated_flops.txt``.

The script also fails on a missing file, a bench run that did not pass, a
missing window figure, a run of 50,000 cycles or more, and activity whose
window does not match its run's log. ``make power-check-fails`` shows two of
these: a netlist in which seven of eight flops bypass their clock gate
(``tests/cases/power_gates_bypassed.v``, written by ``make power-case``) must
fail the gated share, and the idle run's activity given as the full load must
fail as activity of another run.

Results
-------

These figures come from ``make own-checks`` on a clean checkout of commit
c0f5d15 (two states, 50,728 cells and 10,760 registers after synthesis),
whose final DEF equals the one that the full sign-off run read. The bench
passed all three runs on the final netlist, and every pin carried activity.

========  ==========  =======  ===============  ============  =====  =========
Run       Window      Cycles   Standard cells   Of full load  Limit  SRAMs
========  ==========  =======  ===============  ============  =====  =========
idle      42,852 ns     6,976  3.59 mW          5.7%          12%    0.001 mW
one_slot  60,328 ns    11,740  20.35 mW         32.4%         35%    4.10 mW
workload  80,440 ns    14,602  62.88 mW         100%                 16.73 mW
========  ==========  =======  ===============  ============  =====  =========

10,493 of 10,760 flops (97.5%) are behind a clock gate, against at least 90%.
At full load the clock tree takes 16.1 mW, the flops 31.8 mW and the
combinational logic 15.0 mW. The ungated flops are mainly the root gates'
enable registers, the loader's input registers, the synchronizers and the
slot counter (``build/power/measure/ungated_flops.txt``).

Before the scheduler's seed sets were gated per write, the same check on
commit 86ff371 gave 35.6% for one slot, over the limit (see the run record
on one-slot power).

Run times
---------

The gate-level bench takes most of the time. Times on a shared machine, at
four states:

========================================  ===========
Step                                      Time
========================================  ===========
Cell models from Liberty                  under 1 s
Gate-level bench build (4 threads)        8 to 10 min
``idle`` run                              7 s
``one_slot`` run                          29 s
``workload`` run                          116 s
Window files of one run                   about 20 s
Measurement (three runs)                  2.5 min
========================================  ===========

The simulator's own Verilator-compatible front end builds the same bench in
10 s, but runs it about 15 times slower (the idle run took 2 min). On the idle
run both gave the same activity bit for bit. ``POWER_VERILATOR`` picks the
front end.
