DR-5: SRAM clock advance
========================

The plan clocks each SRAM about 0.7 ns (slow corner) ahead of the registers that
drive it, so that its input hold is met without delay cells. The tree stage's
log of the sign-off layout gave only 0.53 to 0.60 ns, and one delay cell sat on
each of 231 macro inputs. We measured the advance on the routed layout and
traced each SRAM clock back to its tap and clock gate.

Taps
----

``make sram-clocks`` times the final layout at each repair corner, with the
final extraction scaled as sign-off does (``build/final/sram_clocks_slow.rpt``
and ``_fast.rpt``). The advance counts from the mean clock arrival of the
registers that launch the macro's inputs. The tree stage chose these taps on
the layout with the chain 7 order (record Scan chain 7 order):

=======  ======================  ===================================  ================
Macro    Clock gate              Tap                                  Gate to pin (um)
=======  ======================  ===================================  ================
u_bbuf0  ``u_gate_loader``       own ``buf_8`` on the gate output     590
u_bbuf1  ``u_gate_loader``       own ``buf_8`` on the gate output     512
u_bbuf2  ``u_gate_loader``       copy of a first-level tree buffer    287
u_bbuf3  ``u_gate_loader``       copy of a first-level tree buffer    368
u_smem0  ``g_trace[0].u_gate``   own ``buf_8`` on the gate output     384
u_smem1  ``g_trace[1].u_gate``   own ``buf_8`` on the gate output     333
u_smem2  ``g_trace[2].u_gate``   own ``buf_8`` on the gate output     471
u_smem3  ``g_trace[3].u_gate``   own ``buf_8`` on the gate output     530
=======  ======================  ===================================  ================

On the unchanged layout all eight SRAMs hung on their gate's output through an
own ``buf_8``, 291 to 563 um from the pin.

Cause
-----

The gate's output is the earliest point of the gated branch, and every gate
stands 290 to 590 um from its SRAM. The fanout cap does not bind, because the
gate nets carry 3 (loader) and 2 (traceback) loads of 8. The reach only gives
each SRAM a buffer of its own, because the drivers of the chosen taps lie 278
to 590 um from the clock pins. What limits the advance is the distance from
the gate:

- The tree stage works on placement estimates. On the unchanged layout its
  target (registers less 0.7 ns) lay 0.05 to 0.23 ns after the gate's output,
  while the own buffer and its wire took 0.24 to 0.41 ns, so the log showed
  0.53 to 0.60 ns. Where a tap below the gate lands nearer the target, the
  flow takes it, as for u_bbuf2 and u_bbuf3 on the new layout.
- On the routed layout the SRAM clock pins arrive 0.08 to 0.14 ns earlier than
  that estimate. The gate then leads the launching registers by 0.89 to
  1.19 ns at the slow corner on both layouts, and the delivery takes 0.21 to
  0.49 ns of it.

Advance on the routed layout, in ns:

=======  ==========  ==========  ==========  ==========
Macro    slow,       slow,       fast,       fast,
         unchanged   new order   unchanged   new order
=======  ==========  ==========  ==========  ==========
u_bbuf0  0.725       0.856       0.288       0.332
u_bbuf1  0.725       0.885       0.290       0.337
u_bbuf2  0.709       0.690       0.285       0.275
u_bbuf3  0.711       0.707       0.290       0.282
u_smem0  0.685       0.715       0.276       0.292
u_smem1  0.679       0.669       0.267       0.279
u_smem2  0.694       0.716       0.275       0.293
u_smem3  0.666       0.709       0.268       0.289
=======  ==========  ==========  ==========  ==========

So the planned advance is reached at the slow corner on both layouts, within
0.03 ns, and the read paths out of the SRAMs keep 0.97 to 1.59 ns of setup
slack (unchanged layout 1.06 to 1.47). The paths into the SRAMs, which the
advance shortens, keep 4.3 ns or more.

The delay cells come from the fast corner. There every delay shrinks by about
2.4 times, so the same taps lead by only 0.27 to 0.34 ns, against hold times of
0.39 ns (``A_DIN``) to 0.61 ns (``A_ADDR``). With the hold cells' delay taken
out, six of the eight macros would miss hold at the fast corner by up to
0.05 ns, and the survivor memories at the slow corner by up to 0.11 ns
(unchanged layout: all eight at the fast corner, by up to 0.06 ns). The
delivery costs 0.09 to 0.21 ns at the fast corner. By estimate, even a
delivery of zero would leave the survivor memories' worst inputs only 0.04 to
0.06 ns above their hold time, below the repair margin of 0.13 ns, so hold
cells would stay there.

Cost
----

=============================  ==============  ==============
Hold cells at macro inputs     unchanged       new order
=============================  ==============  ==============
cells                          321             389
delay cells                    231             157
buffers                        90              232
macro pins with a hold cell    289             281
area                           4,280 um2       4,111 um2
power, full load (typical)     0.069 mW        0.063 mW
=============================  ==============  ==============

The power figures are sums over these cells in the workload run of the power
check (``make power``) on each layout, 0.11% and 0.10% of 62.88 and 63.63 mW of
standard-cell power. None of the macro inputs has a chain of delay cells. In functional
mode the worst hold of the sign-off timing group on the new layout is at a
macro input (``u_bbuf2.u_mem``, +0.092 ns at the fast corner).

Result
------

DR-5 is closed as met with a stated cost: the macros are clocked 0.67 to
0.89 ns ahead of their launching registers at the slow corner, and the fast
corner's hold is met with single hold cells on 281 macro inputs (4,111 um2),
never chains. Meeting the fast-corner hold without cells would need a tap ahead
of the slot's clock gate, while the RTL clocks each SRAM from its gated branch.

Not checked: the advance under sign-off's own extraction, which the timing
group does not report per macro.
