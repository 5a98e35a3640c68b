Bench at any core period
========================

The 160 MHz grade runs the same bench with the core clock at 6.25 ns. On the
RTL of release 2.0, with ``clk`` at 6.25 ns in the design file, 11 of the 12
runs passed and ``reset_capture`` stopped on the bench's own guard::

    BENCH FAIL reset_capture: cycle 10536: a handshake edge at 66000000 ps falls
    on an edge of the other clock, which the simulator may order either way

Cause
-----

Each step of ``reset_capture`` writes ``KALMAN_P`` and drops ``hresetn`` at a
sweep point near the ``clk`` edge at which the core captures the set, then
releases the fabric and drops ``rst_n`` near the ``hclk`` edge at which the
fabric copies the second count set. The bench predicts each of these edges
from exact clock times (three edges of the receiving clock after the
launching edge). The write and the release started wherever the run happened
to be, so at some core periods a launching edge of one clock fell exactly on
an edge of the other. With ``hclk`` edges at 3,300 + 14,285k ps, that
happens at 6.25 ns (k = 4,620 at 66,000,000 ps, also a ``clk`` edge) and at
6.20 ns, and the guard stops the run rather than guess the simulator's order.

Fix
---

Before the write and before the release, the bench now waits whole ``hclk``
periods until every handshake edge of the step (the request's launch, and
for the release the fabric's copy, the core's drop, the acknowledge's fall
and the core's new request) lies off the other clock's edges, and the step's
sweep point (``hresetn`` or ``rst_n``) lies off the edges of the clock that
it does not follow. The sweep points keep their offsets from the capturing
edges (a quarter of a ``clk`` period and an eighth of an ``hclk`` period
apart), so each step tests what it did before. The guard stays, and the bench
also fails if the write takes its data, or ``hresetn`` rises, on another edge
than the one predicted. Each step's line now gives the periods waited.

A second fault was found while the fix was tested. The bench computed the
time in ps as ``longint'($realtime * 1000.0)``, which the bench's simulator
(sign-off's) evaluates in whole nanoseconds, so ``wait_until_ps`` placed each
sweep point up to 1 ns after its computed time. Through a real variable the
time is exact. At 7.142 ns every step still holds the same sets as before,
and the run takes 34,416 cycles in place of 34,414.

Changes to the bench
--------------------

Against release 1.1's bench, which release 2.0 kept unchanged:

.. list-table::
   :header-rows: 1

   * - hunk
     - reason
   * - ``now_ns()``
     - the time through a real variable, for the simulator's whole-nanosecond
       product
   * - power window ends
     - read through ``now_ns()`` like every other time; the window figures
       did not move (7,941.9 and 88,382 ns at 7.142 ns)
   * - ``now_ps()``
     - exact to the ps, so that sweep points land where they are computed
   * - ``on_clk_edge``, ``on_hclk_edge``
     - the two edge tests, shared by the guard and the waits
   * - ``third_edge_after``, ``crossing``
     - the prediction without the guard, so that a step can be tried before
       it runs; ``crossing`` keeps the guard
   * - ``next_hclk_edge``
     - the edge that the next ``hclk_tick`` waits for, stepping 1 ps off an
       ``hclk`` edge first
   * - ``fabric_point``, ``core_point``
     - the sweep points' formulas, unchanged, shared by the prediction and
       the step
   * - ``write_clear``, ``release_clear``
     - whether a write or a release at a given ``hclk`` edge keeps every edge
       of the step clear
   * - waits in ``reset_capture_step``
     - the waits before the ``KALMAN_P`` write and the release, with checks
       that the predicted edges were the ones used
   * - step line
     - the number of ``hclk`` periods waited

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-off bench check, 140 MHz configuration (``make function``)
     - 16 of 16 items passed
   * - sign-off bench check, 160 MHz configuration (``make bench-160``)
     - 16 of 16 items passed, with ``+period_ns=6.25``
   * - ``reset_capture`` at 5.50 to 7.50 ns in steps of 0.05 ns (``make
       bench-period-sweep``)
     - 41 of 41 passed; waits at 6.20 and 6.25 ns only, in one step each
   * - the same sweep with release 2.0's bench
     - 39 of 41 passed; 6.20 and 6.25 ns failed on the guard
   * - ``make bench-period-sweep-fails``
     - the bench with its waits taken out fails at 6.25 ns on the guard
   * - mutants, 140 MHz configuration (``make function``)
     - all 30 of 30, control 17 of 20, as in release 2.0; the survivors are
       still 91, 92 and 104

At every period of the sweep the core held the old set after 6 and the new
one after 10 fabric resets, and the fabric held the old counts after 5 and
the new ones after 11 core resets, as at 7.142 ns. The sweep ran in the
project's simulator on the RTL; the sign-off's bench check runs in its own.

Mutant 91 (bit 13 of a 16-bit counter) still survives. Reaching it takes
8,192 counted bursts, some two million cycles, far beyond the bench's time
budget, so no run was added for it.
