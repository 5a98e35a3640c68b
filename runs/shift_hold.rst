Scan shift: hold across the two clocks
======================================

The timing group of the sign-off failed ``hold/shift`` at all three corners,
worst -0.68 ns at the slow corner, on 63 endpoints of paths between ``clk``
and ``hclk`` (mainly ``u_regs.cfg_hold_q`` to ``cfg_set_q``) and 4 ps on
``scan_out[7]``.

Diagnosis
---------

In shift both clocks come from one tester source and are timed as one clock,
so the crossings between them have a hold check there. The ``hclk`` tree is
shallow (0.8 ns) against the ``clk`` tree (2.1 ns). The flow timed only the
flow constraints, which keep the crossings' hold false paths of the
functional mode, so it never repaired these paths.

Fix and result
--------------

A chain of buffers at the ``hclk`` root brings its mean arrival within
0.12 ns of ``clk`` at both corners, and from the clock tree on the repair also
times the shift constraints as a second mode.

=================================  ===========  ==========
Figure (sign-off timing group)     before       after
=================================  ===========  ==========
hold, shift, slow                  -0.68 ns     +0.25 ns
hold, worst over modes, fast       failing      +0.069 ns
setup, func, slow                  +0.77 ns     +0.83 ns
items passed                       failing      135 of 135
=================================  ===========  ==========

Not done: the SRAMs are clocked 0.50 to 0.58 ns ahead of their registers
rather than the planned 0.7 ns, because the RTL's clock gates sit about
0.6 ns ahead of their registers at most; 231 macro inputs carry one delay
cell each (no chains), and hold at the macro pins is met at both corners.
