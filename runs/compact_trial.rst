Compact derivative, trial to global route
=========================================

The compact derivative (floorplan notes, section Compact derivative) was laid
out from the release's synthesized netlist through the floorplan, scan swap,
grid, placement, clock tree and global route, at 6.25 ns with the scan flops,
the clock gates on ``scan_en``, 5% early and late derates and 0.1875 ns of setup
uncertainty, as the flow's constraints give them. ``make groute
VARIANT=compact`` runs the routing stage up to its repair on global routes and
stops there. No detailed route was started. Every run used four threads.

The derivative does not yet reach the global route with the committed
settings. After the first global route and three attempts at its causes, the
tree stage stops on its own check of the SRAM clock taps (FLW-0056), and the
global route reached with that check relaxed still has 6 gcell edges one track
over their adjusted capacity.

First global route
------------------

With the settings of commit 15c78ef (density 0.65, the release's channels,
bands and grid) and the routing stage's stop of commit 1781e9f, placement and
the tree took 2 min 47 s and the global route 41 s. The placer's log gave a
free area of 1,722,053 um2 for 1,039,000 um2 of cells, a least density of
0.6033, which is the 0.60 of the floorplan notes, so the release's density of
0.60 would not have fitted. Timing met at the global route, as the stage's
report gives it:

::

    slow: setup worst 0.187 ns, total 0.000 ns; hold worst 0.226 ns, total 0.000 ns
    fast: setup worst 1.791 ns, total 0.000 ns; hold worst 0.088 ns, total 0.000 ns

The global route left 13 gcell edges over their adjusted capacity, by 14
tracks in all, and the incremental route after the repair 11 edges by 11
tracks. Every such edge still had free tracks beyond the 30% held back. The
congestion report placed the overflow at three kinds of places:
at the south-east corner of the burst-buffer column and the mouth of the
south-west survivor memory's pin channel under it (x = 410 to 432 um,
y = 158 to 209 um), in the die's west margin at the column's south-west corner
(x = 0 to 14 um, y = 209 to 216 um), and in gcell columns under TopMetal1
straps (x = 763 to 770, 511 to 518 and 914 to 921 um). The nets at the column
were the burst buffers' write and read registers and the scheduler's issue
registers with lanes 0 and 1, placed in the survivor memory's channel and
wired round the column. ``u_loader.wr_data[1]``, for example, ran from the
loader at (41, 548) um to ``u_bbuf0.write_data_q[1]`` at (63, 197) um, below the
buffer whose pins face north.

Attempts
--------

Each attempt changed the derivative's settings alone and was built from the
floorplan on.

1. Routability-driven global placement, so that cells swell where the routes
   crowd. Placement's congestion estimate fell from 63 to 12 overflowing
   edges and its worst slack from -0.30 to -0.09 ns. The tree stage stopped:
   ``the SRAM taps widen the clk registers' spread by 0.026 ns``, against its
   limit of 0.02 ns (1 min 57 s). A copy of the variant with that limit at
   0.03 ns, in a build folder of its own and never committed, reached the
   global route in 3 min 0 s with 15 and then 6 overflowing edges.
2. Soft blockages of 10 um instead of 20 um in the burst buffers' shared
   channels, which doubles the rows between the facing buffers, so that
   their own registers stand between their pins. The overflow at the
   column's corners and in the west margin went, but the tree's leaf trim
   ended at its limit of 8 passes with the registers 0.253 ns apart, and the
   taps widened that by 0.023 ns (2 min 31 s). The copy with the limit at
   0.03 ns gave 16 and then 15 overflowing edges (3 min 23 s), nearly all in
   columns under TopMetal1 straps.
3. Rail via stacks two cuts wide (``add_pdn_connect -max_columns 2``), since
   the release's stacks of 12 cuts at every row under every 5 um strap cut the
   vertical capacity of those gcell columns to 4 tracks. Metal2 rose from
   333,429 to 363,771 tracks of derated resource and Metal4 from 331,301 to
   361,643, and placement's estimate fell to 7 edges. This is commit 1781e9f.
   The tree stage stopped with the taps widening the spread by 0.050 ns
   (2 min 10 s on the commit, the same figures as the run before it). The copy
   with the limit at 0.06 ns reached the global route in 2 min 32 s on the
   commit's scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - attempt 1
     - attempt 2
     - attempt 3
   * - placement estimate, overflowing edges (tracks)
     - 63 (67)
     - 12 (13)
     - 17 (17)
     - 7 (7)
   * - worst slack at placement
     - -0.30 ns
     - -0.09 ns
     - +0.10 ns
     - +0.13 ns
   * - ``clk`` spread before and after the SRAM taps
     - 0.145, 0.164 ns
     - 0.143, 0.169 ns
     - 0.253, 0.276 ns
     - 0.131, 0.181 ns
   * - tree stage check
     - passed
     - stopped
     - stopped
     - stopped
   * - global route, first and after repair (edges)
     - 13, 11
     - 15, 6 *
     - 16, 15 *
     - 10, 6 *
   * - setup, slow, global route
     - +0.187 ns
     - +0.498 ns *
     - +0.358 ns *
     - +0.385 ns *
   * - hold, fast, global route
     - +0.088 ns
     - +0.086 ns *
     - +0.081 ns *
     - +0.084 ns *

Figures marked * come from the uncommitted copy with the tap limit raised.

Global route of the last attempt
--------------------------------

From the copy of commit 1781e9f's settings with ``sram_clock_spread_limit
0.06``:

::

    slow: setup worst 0.385 ns, total 0.000 ns; hold worst 0.199 ns, total 0.000 ns
    fast: setup worst 1.808 ns, total 0.000 ns; hold worst 0.084 ns, total 0.000 ns

The global route left 10 gcell edges over their adjusted capacity by one track
each, and the incremental route after the repair 6. The design area was
1,736,499 um2 with the macros, so the cells, 1,165,823 um2 at this stage, fill
67.7% of the placer's free area.
The worst setup paths end in lanes 0 and 1 and the gain unit
(``g_lane[1].u_lane.s4_phase_q[9]``, ``u_gain.k4_lane_f_q[0]``, +0.39 ns), and
the worst hold paths at SRAM inputs (``u_smem3.u_mem/A_DIN[62]``, +0.08 ns).
The remaining overflow stands in one gcell column, x = 763.2 to 770.4 um from
y = 129.6 to 187.2 um, under the VSS strap at x = 765.02 um. It is the first
strap column inside the south-west survivor memory's pin channel, which the
wires to that memory's pins further west cross, and the report gives its
horizontal capacity as 16 to 21 tracks a gcell edge, each edge one track over.

The clock tree, from the same run's tree stage (slow corner, placement
estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - plan of release 3.1
   * - ``clk`` register spread
     - 0.181 ns
     - at most 0.30 ns
   * - ``clk`` mean arrival
     - 2.247 ns
     - at most 2.209 ns
   * - ``hclk`` register spread
     - 0.097 ns
     - 0.03 ns (missed in 3.1)
   * - ``hclk`` mean against ``clk``
     - +0.03 ns, and -0.03 ns at the fast corner
     - within 0.05 ns
   * - SRAM clocks
     - 1.63 to 1.71 ns, branches at 2.21 to 2.28 ns
     - about 0.7 ns before their branch

The tree used 148 trim buffers, 303 stronger drivers and 13 balance buffers
on ``hclk``. The SRAMs lead their branches by 0.53 to 0.61 ns, short of the
0.7 ns aim. At this stage the ``clk`` mean misses the plan by 0.038 ns, and the
``hclk`` spread misses it as in release 3.1. The fast corner's spread, the
tree's power and the final figures after routing were not measured.

``make picture VARIANT=compact`` drew the placement of commit 1781e9f
(``build/compact/picture/monazite_dem_place.png``, 3.4 s). It shows cells in
every channel, including the burst buffers' shared channels.

Checks
------

On commit 1781e9f's placement, ``make floorplan-check VARIANT=compact`` passed
every item (4.8 s): ``outline slot: die 1950.00 x 1300.00 um, core 4014 sites
by 337 rows from (11.52, 11.34) um, margins east 11.76 and north 14.80 um``,
65.6% at the floorplan and 67.7% placed, 213 ports on their sides, macros,
the reference, 8 chains of 1,345 flops and the layers. ``make
floorplan-slot-fails VARIANT=compact`` printed ``FAIL outline slot: core origin
(11.640, 13.070) against (11.52, 11.34) um; 337 of 337 rows off the grid``, and
``make floorplan-reference-fails VARIANT=compact`` ``FAIL reference: port
smp_valid at (0.36, 684.18) on Metal3, reference (0.36, 694.18) on Metal3``.
The IR feed files written again from the grid stage of commit 1781e9f were
equal to the committed ones.

The release was built again with commit 1781e9f's scripts (``make layout``,
4 min 10 s, every stage rerun): its final DEF (SHA-256 1d21fce8...), netlist,
views, database and SPEF, and the twelve hand-off SDC files with both hand-off
netlists (3 min 45 s), were equal to those before the change (run record
Layout variants and settings by stage). ``make floorplan-check
CHECK_STAGE=route`` printed the same lines as on commit c4911cc, and
``floorplan-check-fails`` and ``floorplan-reference-fails`` failed as they
must.

Not done
--------

- The tree stage's check of the SRAM taps stops the derivative in every
  attempt, at 0.023 to 0.050 ns against 0.02 ns. Its cause in the derivative
  was not analysed, and the limit was raised only in uncommitted copies, so
  the figures marked * have no committed setting behind them.
- The last 6 overflowing edges, one track each, were not removed. A deeper
  survivor pin channel or a strap column kept clear of the channel's throat
  are the next candidates, beyond the three attempts.
- No detailed routing, sign-off run, power or IR analysis was started for
  the derivative, and its tree power was not compared with release 3.1's.
