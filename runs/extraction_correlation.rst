Extraction: the flow against sign-off
=====================================

The layout built at 6.25 ns (final DEF sha256 ``389cc5038309b0cf...``) is
extracted twice. The flow's final stage extracts it in the router and writes
``build/final/monazite_dem.spef`` with its corner copies. The partial sign-off
run (``--only slack,electrical``) extracts the same DEF with OpenROAD's
extractor. Both read the kit's pattern rules. The platform's
``rcx_patterns.rules`` links to a copy that is identical to the kit's
``IHP_rcx_patterns.rules``. The final report gives setup +0.261 ns and
sign-off +0.289 ns. On release
2.0's layout the flow's extraction read a median of 7.5% more capacitance a
net and its worst path was 75 ps slower. We looked for the cause and for a
correlated flow extraction.

Setup
-----

=========================  ==================================  ==================================
Item                       Flow (final stage)                  Sign-off
=========================  ==================================  ==================================
extractor                  the router's own                    OpenROAD (OpenRCX), one thread
input                      database after fill, in memory      DEF exported to a new database
rules                      pattern rules, model 0              the same file, model 0
                                                               (``define_process_corner``)
options                    ``-ext_model_file`` only            ``-ext_model_file`` only
via resistance             put back from the technology LEF    the same values (Cont 22, Via1 to
                           (Cont 22, Via1 to Via4 20,          Via4 20, TopVia1 4, TopVia2
                           TopVia1 4, TopVia2 2.2 ohm)         2.2 ohm)
couplings                  all kept, none grounded             under 0.1 fF grounded
corner scale               1.12 slow, 0.88 fast, on            the same, on ``*C_UNIT``
                           ``*C_UNIT``
=========================  ==================================  ==================================

The corner scale multiplies every capacitance, ground and coupling, and no
resistance. We checked that the timer applies it. On ``net2755`` OpenROAD
reads 0.36872 pF of wire from the flow's typical copy and 0.41296 pF from its
slow copy, exactly 1.12 times as much. Both timers ground the couplings
(``read_spef`` with its default factor of 1), so only a net's total counts for
timing, and the coupling threshold of sign-off changes no delay.

Per net
-------

``scripts/spef_compare.py`` compares the flow's unscaled file with sign-off's
typical file (both at 1 PF), net by net. 60,357 nets are in both. The flow
also lists six unrouted input ports (``ahb_haddr[0]``, ``ahb_hsize[0]`` and
others).

=======================================  =========  =========
Whole design                             flow       sign-off
=======================================  =========  =========
total capacitance                        498.2 pF   482.5 pF
of it in couplings                       232.1 pF   120.8 pF
median net                               3.505 fF   3.246 fF
median sum of resistance                 127.4 ohm  128.0 ohm
median driver-to-pin resistance          88.9 ohm   89.3 ohm
=======================================  =========  =========

The ratio flow over sign-off by net:

=================  =====  =====  =====  ======  =====  =====  =====
Figure             min    p1     p25    median  p75    p99    max
=================  =====  =====  =====  ======  =====  =====  =====
capacitance        0.913  0.963  1.032  1.075   1.140  1.459  2.736
sum of resistance  0.755  0.984  0.994  0.996   0.997  1.012  1.311
driver to pin      0.877  0.983  0.993  0.995   0.997  1.015  1.347
=================  =====  =====  =====  ======  =====  =====  =====

The capacitance ratio falls with the net's routed length. It is higher on the
lower layers, which carry the short nets, and on clock nets, most of which
are short leaf nets.

========================  ======  ======  =====  ======  =====
Nets                      count   p1      p25    median  p75
========================  ======  ======  =====  ======  =====
under 20 um               28,044  0.953   1.075  1.137   1.221
20 to 50 um               14,765  0.984   1.034  1.062   1.095
50 to 100 um              10,309  0.976   1.023  1.050   1.080
100 to 200 um             4,168   0.963   1.006  1.024   1.046
200 to 500 um             2,143   0.956   0.992  1.006   1.018
500 to 1000 um            746     0.962   0.987  0.999   1.008
over 1000 um              182     0.966   0.988  0.996   1.005
mostly Metal2             25,558  0.951   1.056  1.098   1.162
mostly Metal3             25,795  0.989   1.036  1.072   1.142
mostly Metal4             5,913   0.957   0.993  1.016   1.051
mostly Metal5             3,091   0.983   1.006  1.022   1.052
clock nets                4,130   1.002   1.071  1.106   1.154
signal nets               56,227  0.962   1.030  1.072   1.138
========================  ======  ======  =====  ======  =====

A least-squares fit of each net's total over its routed length by layer and
its vias (all routed nets) gives the same values per unit:

=========  ===============  ===============  ================
Layer      flow fF/um       sign-off fF/um   ohm/um, both
=========  ===============  ===============  ================
Metal2     0.1455           0.1413           0.438 to 0.440
Metal3     0.1625           0.1616           0.439 to 0.442
Metal4     0.1157           0.1206           0.434 to 0.440
Metal5     0.1342           0.1337           0.440
=========  ===============  ===============  ================

The vias fit at 19.96 to 19.99 ohm in the flow and 20.03 to 20.15 ohm at
sign-off, against 20 ohm in the LEF. On the 42,809 nets under 50 um the
flow's excess fits as 0.037 fF a net, 0.020 fF a via, 0.051 fF for each of
the router's patches (``RECT`` in the DEF) and 0.002 fF/um.

==========================  ===============================  ============  ============
Net                         route                            flow          sign-off
==========================  ===============================  ============  ============
``_020572_``, shortest      1.4 um Metal3, 4 vias, 2         0.609 fF      0.222 fF
                            patches
``_025277_``, short         14.8 um, 4 vias, 1 patch         2.489 fF      2.338 fF
``_000551_``, gated clock   10.7 um, 4 vias                  1.256 fF      1.199 fF
``clknet_1_0__f_clk``       1,260 um, mostly Metal5          129.550 fF    129.727 fF
``net2755``, long           2,040 um, mostly Metal4          368.717 fF    377.881 fF
==========================  ===============================  ============  ============

The resistance of these nets agrees within 1%. On the clock trunk sign-off
keeps 0.015 fF as couplings and the flow 35.3 fF, with the same total.

Cause
-----

The two extractors differ in what metal they count, not in their options,
rules, per-unit values, via resistance or corner scale. By the fit above, the
router's extractor adds capacitance for each via landing and each patch and a
little at every net, about 0.1 to 0.3 fF on a short net, where OpenROAD's
extractor adds none. A net under 20 um has a few fF, so the excess is 14%
there (median) and 6% from 20 to 50 um. It vanishes on long nets, where the
flow reads slightly less (median -0.4% over 1000 um). The median net is
short, so the median ratio is 7.5%, as on release 2.0.

A path of many short stages collects the excess. The lane S3 path from
``g_lane[0].u_lane.g_level.s2_level_q`` to ``g_lane[1].u_lane.s3_metric_q[8]``
(37 stages, 1,127 um) reads 5.328 ns of cell delay on the flow's parasitics
and 5.266 ns on sign-off's, with 0.064 ns of wire on both. Sign-off's worst
path (``u_frame.port_address_q[5]`` to ``u_frame.port_levels_q[1]``, 13
stages, 2,019 um) is mostly wire and differs by 9 ps. The WNS therefore moves
by 27 ps here, where it moved by 75 ps on release 2.0, whose worst path was
of the deep kind.

Timing
------

All records at 6.25 ns with 0.1875 ns setup uncertainty. Setup is at the slow
corner and hold at the fast corner, both func mode.

=========================================  ===================  ==========  =====  =========
Record                                     parasitics           setup WNS   TNS    hold WNS
=========================================  ===================  ==========  =====  =========
flow's final report (``final.rpt``)        flow's               +0.261 ns   0      +0.085 ns
``build/paths_160_flow``                   flow's               +0.262 ns   0      +0.085 ns
``build/paths_160``                        sign-off's           +0.289 ns   0      +0.080 ns
``build/paths_rcx_try``                    correlated try       +0.289 ns   0      +0.080 ns
sign-off report (``report.json``)          sign-off's           +0.2886 ns  none   +0.0799 ns
=========================================  ===================  ==========  =====  =========

Of the 20 worst setup endpoints, 17 are in both path records, and the flow's
parasitics give them 9 to 77 ps less slack (median 61 ps). Of the 20 smallest
hold slacks, 18 are in both, and the flow's parasitics give them -4 to
+5 ps more (median +3 ps). The flow's extraction is pessimistic for setup and
slightly optimistic for hold.

What was tried
--------------

In the router we extracted the final database again with the flow's via
resistances and one option changed each time, and compared the result with
sign-off's typical file:

==============================  =============  ==============  ==============  ============
Option                          median ratio   under 20 um     over 1000 um    total
==============================  =============  ==============  ==============  ============
none (the flow's file again)    1.075          1.137           0.996           498.2 pF
``-coupling_threshold 0.1``     same file
``-context_depth 8``            same file
``-cc_model 20``                1.075          1.137           0.996           498.2 pF
``-cc_model 3``                 1.071          1.134           0.987           495.5 pF
``-context_depth 1``            1.057          1.119           0.982           490.6 pF
``-lef_res``                    1.075          1.137           0.996           498.2 pF
the router's older engine       1.029          1.082           0.992           487.0 pF
==============================  =============  ==============  ==============  ============

No option closes the gap on short nets, and ``-lef_res`` raises the median
resistance by 22%. The router's three older engines write the same file,
which still reads 8% more on short nets.

``scripts/extract_final.tcl`` runs sign-off's extraction in OpenROAD on the
final DEF and writes the corner copies with the scales of the flow's settings.
It took 45 s with two threads. Its slow file equals sign-off's line for line
below the header, and the path record on it (``PATHS_TAG=rcx_try``) gives
sign-off's figures.

Decision
--------

We keep the flow's extraction as it is and treat the difference as margin.

- The gap lies in the extractor and no option of the router's extraction
  removes it. The repairs run in the router, which has no OpenROAD extractor
  and whose database OpenROAD cannot read, so they cannot see sign-off's
  parasitics.
- For setup the margin is on the safe side: 27 ps of WNS on this layout and
  up to 77 ps on deep paths, which is what the 160 MHz plan counts on.
- For hold the flow reads up to 5 ps better than sign-off. The repair's hold
  margin of 0.13 ns covers this.
- Which extraction lies nearer the silicon is unknown. The router counts
  metal that exists, and sign-off leaves it out.

Sign-off's figures can be forecast without a sign-off run at the cost of
about 2 minutes, beside the final report rather than in place of it.
``make paths-forecast`` extracts the final DEF with this script and runs the
path record on it at 6.25 ns (``build/paths_160_forecast``). On this layout it
gave +0.289 ns setup, no failing endpoint and +0.080 ns hold, sign-off's
figures, in 2 min 11 s together with ``make extraction-compare``, which
repeats the net-by-net comparison below against the forecast's typical file.

Neither changes the layout. Were the final report to read this extraction
instead of its own, it would give +0.289 ns setup and +0.080 ns hold on this
layout and would no longer show the margin that the repairs were made with.

The comparison itself is ``make extraction-compare``, or by hand::

   python3 scripts/spef_compare.py build/final/monazite_dem.spef \
     build/signoff/monazite_dem_160/parasitics/typ_1p20V_25C.spef \
     --def build/final/monazite_dem.def --net net2755 --out build/rcx

It fails on a missing, empty or unreadable SPEF (seen:
``FAIL input: build/rcx/empty.spef is empty``, and an unparsed line stops it
with its line number), and ``extract_final.tcl`` fails on a missing DEF.

Not checked
-----------

- Which shapes the router's extractor counts is inferred from the fit above,
  not from its documentation. No field solver was run.
- Only this layout was compared. The release 2.0 figures are those of its own
  record.
- The fast files were compared through their scale only.
- The path records hold the 20 worst endpoints of each kind, not all of them.
- The slow session of the path record on sign-off's parasitics ended with a
  segmentation fault in OpenROAD's path expansion twice with one thread
  (``PATHS_THREADS=1``) and finished with the default two. The cause was not
  looked for.
- The sign-off export read the platform's LEF of the 256 x 64 SRAM and the
  try read the kit's. The extracted files are equal, so this changes no
  parasitics, but the two LEFs were not compared.
