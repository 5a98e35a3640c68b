Runs
====

One row for each run that reached a stage worth recording. Setup slack (WNS
and TNS) is at the slow corner and hold at the fast corner, both with
extracted parasitics from routing on. Overflow is global routing's, DRC the
router's final count, area the standard-cell area. The records below the table
give cause and fix for the runs that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - first synthesis, four states
     - 1267d28
     - placement
     - +0.52
     - 0
     - not timed
     - not routed
     -
     - 1,009,047 after synthesis
   * - first full layout, four states
     - 1267d28
     - routing
     - +0.73
     - 0
     - +0.06
     - 0
     - 0
     - not recorded
   * - shift-mode hold miss, two states
     - 022b15a
     - sign-off timing group
     - not recorded
     - not recorded
     - -0.68 (shift, slow corner, clk to hclk)
     - not recorded
     - 0
     - not recorded
   * - balanced hclk root, two states
     - bc21afd
     - sign-off layout and timing groups
     - +0.83
     - 0
     - +0.069
     - 1 edge, cleared by detailed routing
     - 0
     - 1,196,900
   * - frozen RTL, full sign-off run
     - c0f5d15
     - GDS, sign-off
     - +0.83
     - 0
     - +0.069
     - 1 edge, cleared by detailed routing
     - 0
     - 1,196,900
   * - whole sign-off run, SIGNOFF PASS (see its record)
     - 8e39826
     - GDS, sign-off
     - +0.8305
     - 0
     - +0.069
     - not recorded
     - 0
     - 1,196,900
   * - scan chain 7 order, hold margin 0.13 ns
     - c0f5d15
     - sign-off timing and crossing groups
     - +0.832
     - 0
     - +0.076 (shift), +0.092 (func)
     - not recorded
     - 0
     - 1,204,921
   * - release 1.0, whole sign-off run, SIGNOFF PASS
     - 5976dcb
     - GDS, sign-off
     - +0.832
     - 0
     - +0.076
     - not recorded
     - 0
     - 1,204,920
   * - release 1.1 ECO, whole sign-off run of its configuration before the
       release (record check not yet written, lock not compared; that patch
       did not repeat from run to run)
     - 5976dcb and the release 1.1 patch
     - GDS, sign-off
     - +0.651
     - 0
     - +0.076
     - not run (incremental routing)
     - 0
     - 1,206,300
   * - release 1.1, whole sign-off run, SIGNOFF PASS
     - a19bd4a
     - GDS, sign-off
     - +0.504
     - 0
     - +0.076
     - not run (incremental routing)
     - 0
     - 1,206,282
   * - release 2.0 power analysis, release 1.1's RTL as the main line's
       sources (run A of the power record)
     - 72dc632
     - GDS, flow's final report
     - +0.780
     - 0
     - +0.079
     - not recorded
     - 0
     - not recorded
   * - release 2.0 RTL, whole sign-off run before the record was written
       (SIGNOFF FAIL on record alone; run B of the power record)
     - 1f31667
     - GDS, sign-off
     - +0.870
     - 0
     - +0.077
     - not recorded
     - 0
     - 1,151,685
   * - release 2.0, whole sign-off run with the release bars, SIGNOFF PASS
     - 3dfcf3c
     - GDS, sign-off
     - +0.870
     - 0
     - +0.077
     - not recorded
     - 0
     - 1,151,685
   * - release 2.0 RTL with the bench for any core period, ``make
       signoff`` (whole 140 MHz run and own checks), SIGNOFF PASS
     - e8cf4e2
     - GDS, sign-off
     - +0.870
     - 0
     - +0.077
     - not recorded
     - 0
     - 1,151,685
   * - release 2.0's layout judged at 160 MHz (6.25 ns), whole run of the
       160 MHz configuration (SIGNOFF FAIL on record alone)
     - 239968d
     - GDS, sign-off
     - +0.005
     - 0
     - +0.077
     - not recorded
     - 0
     - 1,151,685
   * - layout built at 6.25 ns, 160 MHz configuration, ``--only
       slack,electrical`` and the record runs (figures at 6.25 ns)
     - 40f8689
     - GDS, sign-off timing
     - +0.289
     - 0
     - +0.080
     - not recorded
     - 0
     - 1,171,040
   * - release 3.0 layout, 160 MHz configuration, whole run without the
       release bars (extra DRC rules), SIGNOFF PASS
     - 40f8689
     - GDS, sign-off
     - +0.289
     - 0
     - +0.080
     - not recorded
     - 0
     - 1,171,040
   * - release 3.0, ``make signoff`` with the release bars, lost its 140 MHz
       run to a stamp race; 160 MHz SIGNOFF PASS
     - 0436c8c
     - GDS, sign-off
     - +0.289
     - 0
     - +0.080
     - not recorded
     - 0
     - 1,171,040
   * - release 3.0, ``make signoff`` with the release bars, SIGNOFF PASS at
       140 MHz (+1.154 ns) and 160 MHz (figures at 6.25 ns)
     - 8c29704
     - GDS, sign-off
     - +0.289
     - 0
     - +0.080
     - not recorded
     - 0
     - 1,171,040
   * - release 3.1 candidate, first build, ``make signoff`` with the
       release bars, SIGNOFF PASS at 140 MHz (+1.241 ns) and 160 MHz
       (figures at 6.25 ns)
     - 30bcf64
     - GDS, sign-off
     - +0.375
     - 0
     - +0.041
     - not recorded
     - 0
     - 1,168,069
   * - clock power trial H7 (gate moves, stock slew aim, taps kept off the
       spread), flow's final report at 6.25 ns; clock tree 11.405 mW,
       ``clk`` spread missed
     - e3ed085 with the trial's edits
     - GDS
     - +0.138
     - 0
     - +0.051
     - not recorded
     - 0
     - not recorded
   * - release 3.1 candidate, second build (``hclk`` balanced after
       routing), ``make signoff`` with the release bars, SIGNOFF PASS at
       140 MHz (+1.241 ns) and 160 MHz (figures at 6.25 ns)
     - 9dcf0c5
     - GDS, sign-off
     - +0.375
     - 0
     - +0.041
     - not recorded
     - 0
     - 1.16808e6 (record)
   * - release 3.1 candidate, second build, 160 MHz configuration, whole
       run without the release bars (extra DRC rules), SIGNOFF PASS
     - 9dcf0c5
     - GDS, sign-off
     - +0.375
     - 0
     - +0.041
     - not recorded
     - 0
     - 1.16808e6 (record)
   * - release 3.1, ``make signoff`` on the release commit with the release
       bars, SIGNOFF PASS at 140 MHz (+1.241 ns) and 160 MHz (figures at
       6.25 ns), same final DEF as 9dcf0c5
     - e5bda94
     - GDS, sign-off
     - +0.375
     - 0
     - +0.041
     - not recorded
     - 0
     - 1.16808e6 (record)
   * - compact derivative, trial to global route with the SRAM tap check
       relaxed (settings of 1781e9f, uncommitted limit 0.06 ns; see its
       record)
     - 1781e9f
     - global route
     - +0.385 (global routes)
     - 0
     - +0.084 (global routes)
     - 6 gcell edges
     - not routed
     - 1,165,823
   * - compact derivative, global route with its committed settings
     - 0270d8a
     - global route
     - +0.415 (global routes)
     - 0
     - +0.083 (global routes)
     - 0
     - not routed
     - 1,165,050
   * - compact derivative, ``make layout VARIANT=compact`` (final DEF
       8d517d64...), quick sign-off read PARTIAL with 7 groups passed
     - 0270d8a
     - GDS, quick sign-off
     - +0.253 (flow), +0.319 (sign-off)
     - 0
     - +0.074 (flow), +0.071 (sign-off)
     - 0
     - 0
     - 1,165,030
   * - release layout with the loader's mend and release 3.1's settings:
       the tree stage stopped, SRAM taps widen the ``clk`` spread by
       0.047 ns (limit 0.02 ns)
     - 5b49b5f
     - clock tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - release layout with the SRAM taps off the clock gates (final DEF
       62cdb9ee...)
     - 364c704
     - GDS
     - +0.226 (flow, 6.25 ns)
     - 0
     - +0.046 (flow)
     - 5 gcell edges over the adjusted capacity, with free tracks
     - 0
     - 1.16399e6 (record)
   * - release 3.2, ``make signoff`` on the release commit with the release
       bars, SIGNOFF PASS at 140 MHz (+1.157 ns) and 160 MHz (figures at
       6.25 ns)
     - b296d96
     - GDS, sign-off
     - +0.292
     - 0
     - +0.041
     - as above
     - 0
     - 1.16399e6 (record)
   * - compact derivative with the loader's mend (final DEF a594f15c...),
       whole sign-off run with the release bars
     - b296d96
     - GDS, sign-off
     - +0.377 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 0
     - 0
     - 1.15896e6 (record)
   * - release 3.3, ECO on release 3.1's layout, first patch (copied cones,
       212 cells), partial record runs and the 140 MHz release run (SIGNOFF
       PASS, +1.241 ns); the other runs were stopped
     - 2e7cf4e
     - GDS, sign-off
     - +0.376 (record, 6.25 ns)
     - 0
     - +0.041
     - not global-routed (ECO)
     - 0
     - 1.16837e6 (record)
   * - release 3.3, ECO on release 3.1's layout, four gates, ``make
       signoff`` on the release commit with the release bars, SIGNOFF PASS at
       140 MHz (+1.240 ns) and 160 MHz (figures at 6.25 ns)
     - 3e90ac1
     - GDS, sign-off
     - +0.375
     - 0
     - +0.041
     - not global-routed (ECO)
     - 0
     - 1.16811e6 (record)
   * - compact derivative, the same ECO on its be3d5e9 layout, whole sign-off
       run with the release bars
     - 3e90ac1
     - GDS, sign-off
     - +0.319 (sign-off)
     - 0
     - +0.071 (sign-off)
     - not global-routed (ECO)
     - 0
     - 1.16507e6 (record)

Records
-------

- ``first_synthesis.rst``: cells and flops per unit at two, four and eight
  states, and the choice of two states.
- ``mutants_netlist_select.rst``: the mutation test's own bench run failed on
  the RTL as its netlist reader sees it.
- ``shift_hold.rst``: hold across the two clocks in scan shift.
- ``one_slot_power.rst``: the one-slot power ratio at two states.
- ``signoff_c0f5d15.rst``: the first full sign-off run.
- ``scan_chain7_order.rst``: chain 7 reordered so that every scan output is
  launched by ``clk``, and the hold margin that the new order needed.
- ``dr5_sram_clock.rst``: the SRAMs' clock advance at both corners and the
  cost of the hold cells at their inputs (DR-5).
- ``mutants_survivors.rst``: the three surviving mutants and the bench checks
  that now catch them.
- ``signoff_8e39826.rst``: the whole sign-off run on the configuration fixed
  after the first one.
- ``release_1_0.rst``: the release build, ``make signoff`` and ``make
  handoff`` from clean checkouts of the release commit, with the sign-off
  report, the hand-off list and the power reports.
- ``ir_sources.rst``: the static drop with the block fed only at the chip's
  TopMetal2 crossings (200 um pitch) and only at the strap ends.
- ``eco_1_1.rst``: release 1.1, the retry change made as an ECO on release
  1.0's routed database: cause, change, patch, sign-off and the figures
  before and after.
- ``release_1_1.rst``: the release build of 1.1, ``make signoff-eco`` and
  ``make handoff RELEASE=1.1``, with the sign-off report and the hand-off
  list, and the rebuild of release 1.0.
- ``release_2_0.rst``: the release build of 2.0, ``make signoff`` with the
  release bars and ``make handoff``, with the sign-off report and the own
  checks.
- ``power_2_0.rst``: where the power of the folded RTL goes, by unit and
  class, the changes weighed, the clock gates of release 2.0 and the figures
  before and after.
- ``mutant_105_proof.rst``: mutants 105 and 92 against the frame unit, with
  the equivalence checker (no verdict) and the open model checker (proved by
  1-induction on a strengthened miter), with their controls.
- ``bench_periods.rst``: the bench at any core period, the sweep of
  ``reset_capture`` from 5.50 to 7.50 ns and the bench's changes, each with
  its reason.
- ``grade_160.rst``: release 2.0's layout judged at 160 MHz, the path record by
  class at 6.25 ns, the power at both periods and the plan for the closure.
- ``grade_160_closure.rst``: the layout built at 6.25 ns, the path classes
  before and after, the steps of the plan that were not needed, power at both
  periods and how each configuration's record was written.
- ``extraction_correlation.rst``: where the flow's extraction reads more
  capacitance than the sign-off's, net by net, and why the difference stays
  as margin.
- ``dr5_hold_cells_3_0.rst``: the SRAM inputs' hold budget on the 6.25 ns
  layout, split into clock advance, hold time and launch path at both
  corners, the cost of the hold cells, and the tree settings tried.
- ``release_3_0.rst``: the release build of 3.0, both configurations' records,
  the whole run without the bars, the first release run and its stamp race,
  ``make signoff`` with both release runs and the own checks, and the
  hand-off.
- ``clock_tree_3_1.rst``: the cause of release 3.0's clock spread on its own
  layout, the clock plan of release 3.1, the tree trials, the figures before
  and after with pictures of the arrivals, the targets that stay missed, and
  the ``hclk`` balance chain sized again after routing.
- ``release_3_1.rst``: the release builds of the 3.1 candidate and the
  release run of 3.1, both configurations' records, ``make signoff`` with
  both release runs and the own checks, clock power before and after, and
  the hand-off.
- ``eco_3_1.rst``: the ECO stage run with the main line's RTL on the 3.1
  layout: an empty patch, the layout unchanged, and a fix to its report.
- ``equivalence_3_1.rst``: the hand-off equivalence proof whose verdict
  followed the thread count, the 63 stage-3 points it left open and why,
  and the proof in two steps with its bad input.
- ``flow_variants.rst``: the layout settings split by stage with a folder for
  each variant, the files that each stage's stamp counts, and the release
  rebuilt from them with its final DEF, netlist, views and hand-off
  constraints byte for byte as before.
- ``compact_trial.rst``: the compact derivative laid out to its first global
  route and three attempts at the causes of its overflow, the tree stage's
  check of the SRAM taps that stops it, and the global route, timing and
  clock figures reached with that check relaxed.
- ``compact_closure.rst``: the compact derivative's taps kept off the clock
  gates, its pin registers held in front of their SRAMs and its west channels
  capped, the global route with no overflow, the routed layout with its clock
  figures, its own checks at 6.25 ns and a quick sign-off read.
- ``compact_signoff.rst``: the whole sign-off runs of the compact
  derivative's first routed layout and of its closure layout, their records,
  hand-off builds and figures against release 3.1.
- ``release_3_2.rst``: the loader's mend of ``CTRL.run`` at a set's capture
  edge, the bench's race trials before and after it, the release layout's
  stopped tree stage and the SRAM taps moved off the gates, the records, the
  release run of 3.2, its own checks and hand-off, and the compact derivative
  laid out again with the mended netlist.
- ``release_3_3.rst``: release 3.2's regression against release 3.1, the
  clock plan and timing model checks that now fail it, the mend as an ECO on
  release 3.1's layout (copied cones, then four gates), the records, the
  release run of 3.3, its own checks and hand-off, and the compact
  derivative's ECO on its be3d5e9 layout.
