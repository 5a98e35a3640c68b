Scan chain 7 order
==================

Chain 7 ran from ``clk`` flops through the lockup latch into the ``hclk``
flops and ended on ``u_regs.read_data_q[14]``. In functional mode
``scan_out[7]`` was therefore launched by ``hclk`` while its output delay
counts from ``clk``, and the crossings check passed only with an entry of
scheme "other" for it, which it prints as not verified::

    PASS  crossings    7 of 7 items passed, 48 s
            note: listed with a reason, and not verified: other/u_regs.read_data_q[14]

Fix
---

The stitching step now takes the ``clk`` flops last in every chain, so chain 7
starts with its ``hclk`` run and passes to ``clk`` through the lockup latch,
which is open while ``hclk`` is low. The step stops if a chain would end outside
``clk``. The crossing entry for ``scan_out[7]`` is gone from the sign-off
configuration.

The first layout with the new order kept the ``clk`` run in serpentine order,
so it started far from the end of the ``hclk`` run and ended in the top band,
far from the scan ports. The changed scan nets moved the timing-driven
placement, and sign-off setup fell to +0.651 ns on a path in the gain unit
(``u_gain.k3_b_q[5]`` to ``u_gain.k4_p_ff_q[0]``). A later run is therefore
reversed where that starts it nearer the end of the run before. That layout
gave +0.851 ns of setup but only +0.060 ns of hold, at ``u_smem1.u_mem``
``A_DIN[33]``, against +0.100 ns on the route stage's estimate. Repair on the
global routes now keeps 0.13 ns of hold in hand, and the tree stage 0.1 ns as
before.

Result
------

Before is the layout of the unchanged flow, after the layout with the new order
and hold margin. Both were timed with
``signoff run signoff/monazite_dem.toml -j 4 --only slack,electrical`` and
checked with ``--only crossings,structure``.

===============================  =============================  =============================
Figure                           before                         after
===============================  =============================  =============================
chain 7, first flop              ``u_frame.g_decoder[7].``      ``u_regs.u_sync_cnt_req.``
                                 ``u_decoder.crc_q[7]`` (clk)   ``stage1_q`` (hclk)
lockup latch                     ``scan_lockup_7_0`` after      ``scan_lockup_7_0`` after
                                 ``u_regs.count_hold_q[63]``,   ``u_regs.read_data_q[14]``,
                                 clk to hclk                    hclk to clk
chain 7, last flop               ``u_regs.read_data_q[14]``     ``u_frame.g_decoder[7].``
                                 (hclk)                         ``u_decoder.crc_q[7]`` (clk)
crossings                        7 of 7, one listed "other"     6 of 6, none listed "other"
structure                        7 of 7, one listed latch       7 of 7, one listed latch
setup, func, slow                +0.830 ns                      +0.832 ns
setup, shift, slow               +18.030 ns                     +17.584 ns
hold, func, fast                 +0.069 ns                      +0.092 ns
hold, shift, fast                +0.069 ns                      +0.076 ns
electrical, slack                19 of 19, 42 of 42             19 of 19, 42 of 42
standard-cell area               1,196,947 um2                  1,204,921 um2
hold buffers and delay cells     651                            1,052
power, full load (typical)       62.88 mW                       63.63 mW
idle and one-slot ratios         5.7%, 32.4%                    5.6%, 32.5%
===============================  =============================  =============================

The worst shift hold after the change is on ``u_regs.count_hold_q[59]`` to
``count_copy_q[59]``, a path from ``clk`` to ``hclk`` that shift times as
synchronous. The higher hold margin costs 401 more hold cells and 0.7% of
standard-cell area. The power figures come from ``make power`` on each layout,
and both pass their limits.

``make scan-shift SCAN_STAGE=route`` traces the routed netlist and simulates
it::

    7    1345     1345        1         0  \u_frame.g_decoder[7].u_decoder.crc_q[7]$_DFFE_PP1P_
    chains agree with the report: 10760 flops in 8 chains
    SCAN PASS 8 chains, 768 pattern bits each, 2113 shifts at 40.0 ns

``make scan-shift-fails`` fails on its broken netlist as required, and
``make floorplan-check CHECK_STAGE=route`` passes, with 8 chains of 1,345
flops, none ending on a synchronizer's first stage.

With ``scan_out_domain`` set to ``hclk``, the stitching step on the same
first placement stops as it should::

    [ERROR FLW-0047] a chain ends in domain clk, not hclk

Not run: the full sign-off, gate-level simulation and the equivalence check
on the new layout.
