Integration notes
=================

monazite-dem is one flat hard block of 2,205.60 x 1,470.42 um in IHP SG13G2,
with eight SRAM macros inside. It runs on two asynchronous clocks (``clk`` for
the detector and both streams, ``hclk`` at 70 MHz for the AHB-Lite
registers), has one supply pair, and routes its signals on Metal1 to Metal5.
One layout serves two speed grades, which differ only in the ``clk`` period:
160 MHz (6.25 ns) and 140 MHz (7.142 ns). The layout is built at the 160 MHz
grade's period, and the hand-off carries the constraints and power reports of
both grades. ``hclk`` and scan shift are the same in both grades. These notes
are for the chip team that places it. The ports, stream formats and registers
are specified in the interface notes, and the floorplan is derived in the
floorplan notes.

These notes describe release 3.3: release 2.0's RTL with the sample loader
mended, so that one configuration set decides each sample 0 (interface notes,
Sample input), put into release 3.1's routed layout as an ECO (run record
Release 3.3). Both speed grades give SIGNOFF PASS on its layout. Its clock
tree, which is release 3.1's, draws more than release 3.0's at full load,
which stays a listed miss, as do the ``hclk`` spread and the hold cells at the
SRAM inputs (Releases, Release 3.3). Releases 3.2 (commit b296d96), 3.1
(commit e5bda94) and 3.0 (commit 8c29704) stay signed off, and their notes
are those of their commits. Unless a figure names another run, it comes from
the release 3.3 hand-off build, in which ``make handoff handoff-check-fails``
ran with four threads on a clean clone of the release commit 3e90ac1 in
24 min 8 s, beside the release run. Its final DEF is that of the release
(SHA-256 877cb305...). The tables that these notes call generated are
written by ``make handoff-tables`` from the files of that build, and are
refreshed the same way after a new layout.

Release 3.3 is an ECO, not a new layout. The start is release 3.1's layout,
built from the checkout with ``eco/start_3_1.patch`` and required to have its
final DEF (SHA-256 1d21fce8...). The netlist patch gates four nets of the
old slot choice with ``CTRL.run``: four AND gates, placed with every start
cell fixed, take over 14 of their loads, and only the 9 touched nets are
routed again. The outline, pins, macros, power grid, gates, clock tree and the
placement of every other cell are release 3.1's. The netlist after synthesis
is release 3.1's with the same four gates: 46,368 cells besides the eight
SRAMs (release 3.1: 46,364).

Hand-off views
--------------

On the main line, ``make handoff`` builds every view from the routed layout of
release 3.3 into ``build/handoff/``. Release 3.2's views come from a clean
checkout of b296d96, release 3.1's from e5bda94 and release 3.0's from
8c29704, each with ``make handoff``. The views of an earlier release come from
a clean checkout of its release commit: release 2.0 from 3dfcf3c with ``make
handoff``, and release 1.1 from a19bd4a with ``make handoff RELEASE=1.1``,
which builds them into ``build/eco/handoff/``. Release 2.0's hand-off holds
the 140 MHz constraints only. Each writes ``MANIFEST.txt`` with the size,
SHA-256 and origin of each file and the results of the checks below. Nothing
of it is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - file
     - corners
     - content and origin
   * - ``monazite_dem.gds``
     - all
     - the routed block merged with the kit's standard-cell and SRAM layouts
   * - ``monazite_dem.lef``
     - all
     - abstract: outline, pins, supply straps and obstructions
   * - ``monazite_dem_{slow,typ,fast}.lib``
     - one a file
     - timing model of the routed block, one session for each corner
   * - ``monazite_dem.v``
     - all
     - logic netlist, without fill, tie cells and antenna diodes
   * - ``monazite_dem_physical.v``
     - all
     - every placed cell, for timing with the parasitics
   * - ``monazite_dem_{slow,typ,fast}.spef``
     - one a file
     - parasitics of the routed wires
   * - ``monazite_dem_{func,shift}_{140,160}_{slow,typ,fast}.sdc``
     - one a file
     - standalone constraints of each mode and speed grade
   * - ``power/{140,160}/{idle,one_slot,four_slots}.rpt``
     - typical
     - the three power reports of ``make power`` at each grade's ``clk``
       period

The corners are the kit's: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C). The kit ships the SRAMs' fast view at -55 C only, so the
fast files use it.

The parasitics come from one extraction of the routed wires with the
platform's rules and the technology LEF's via resistances. Capacitance is
scaled by 1.12 at the slow corner and by 0.88 at the fast one, resistance is
kept, and the typical file is the extraction itself. Sign-off scales the same
way.

This is the router's extraction, which reads a median of 7.5% more
capacitance a net than the sign-off's, mostly on nets under 50 um, and nearly
the same resistance (median ratio 0.996). On release 3.0's layout, timed at
6.25 ns at the slow corner, it gives a setup WNS of +0.262 ns against the
sign-off extraction's +0.289 ns, and fast-corner hold slacks up to 5 ps better
(run record Extraction: the flow against sign-off). Timing with the hand-off
SPEF is therefore slightly pessimistic for setup and slightly optimistic for
hold.

The constraints and the power reports carry the speed grade in MHz in their
names, and the other views serve both grades. The grades differ in the
``clk`` period and its setup uncertainty alone:

=====  ==========  ==================  ==================================
Grade  ``clk``     setup uncertainty   power reports
=====  ==========  ==================  ==================================
140    7.142 ns    0.2143 ns           ``make power``
160    6.25 ns     0.1875 ns           ``make power`` with
                                       ``CORE_PERIOD_NS=6.25``
=====  ==========  ==================  ==================================

The functional files of the two grades differ in that period, its setup
uncertainty and every bound derived from it (see Port budgets and
constraints). Scan shift runs at 25 MHz in both grades, so the two shift files
of a corner hold the same constraints and differ only in their title line.
Each power report states the period it was measured at, and the manifest
fails if that is not the period of its folder's grade.

Outline and pins
----------------

The block's origin is its lower left corner, and the sides and coordinates
below hold for the block placed unrotated (R0). Signal pins
sit on the die edge: Metal3 on the west and east edges and Metal2 on the north
and south edges, each 0.72 um deep. The table is generated from the LEF.

.. generated pins begin

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 6 16 54

   * - side
     - layer
     - direction
     - pins
     - centres along the edge (um)
     - ports
   * - west
     - Metal3
     - input
     - 34
     - 727.86 to 828.66
     - ``smp_first``, ``smp_i[7:0]``, ``smp_q[7:0]``, ``smp_tag[15:0]``, ``smp_valid``
   * - west
     - Metal3
     - output
     - 1
     - 820.26
     - ``smp_ready``
   * - east
     - Metal3
     - input
     - 2
     - 848.82 to 900.90
     - ``frm_tready``, ``trk_tready``
   * - east
     - Metal3
     - output
     - 68
     - 760.62 to 916.02
     - ``frm_tdata[31:0]``, ``frm_tlast``, ``frm_tvalid``, ``trk_tdata[31:0]``, ``trk_tlast``, ``trk_tvalid``
   * - north
     - Metal2
     - input
     - 54
     - 804.00 to 1401.12
     - ``ahb_haddr[11:0]``, ``ahb_hready``, ``ahb_hsel``, ``ahb_hsize[2:0]``, ``ahb_htrans[1:0]``, ``ahb_hwdata[31:0]``, ``ahb_hwrite``, ``hclk``, ``hresetn``
   * - north
     - Metal2
     - output
     - 34
     - 886.56 to 1171.68
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
   * - south
     - Metal2
     - input
     - 12
     - 804.00 to 1401.12
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_mode``
   * - south
     - Metal2
     - output
     - 8
     - 1097.76 to 1107.36
     - ``scan_out[7:0]``

.. generated pins end

``ahb_haddr[1:0]``, ``ahb_hsize[2:0]`` and ``ahb_htrans[0]`` are never read,
and ``ahb_hreadyout`` (1) and ``ahb_hresp`` (0) are constant. The LEF carries
the antenna areas of every pin, so the chip's router can repair the nets that
reach them.

Supplies and grid
-----------------

The block has one supply pair, ``VDD`` (1.2 V) and ``VSS``. The SRAMs'
``VDD!`` and ``VDDARRAY!`` join ``VDD`` inside the block. The grid runs Metal1
rails, Metal5 straps and upright TopMetal1 straps, and the TopMetal1 straps are
the supply pins. The table is generated from the LEF.

.. generated supplies begin

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 8 66

   * - pin
     - use
     - layer
     - straps
     - shapes
   * - ``VDD``
     - power
     - TopMetal1
     - 21
     - 5.00 um wide at x = 112.32 to 2128.32 um, pitch 100.80 um, y = 11.12 to 1459.30 um
   * - ``VSS``
     - ground
     - TopMetal1
     - 22
     - 5.00 um wide at x = 61.92 to 2178.72 um, pitch 100.80 um, y = 11.12 to 1459.30 um

.. generated supplies end

The chip must:

- run TopMetal2 straps of each net east to west across the block, over the
  TopMetal1 straps, at most 200 um apart and with the outermost within 200 um
  of the north and south edges, and drop TopVia2 at every crossing with a
  TopMetal1 strap of the same net, because the block is fed only there,
- keep the straps' whole length free of its own TopMetal1, which the LEF
  blocks everywhere else over the block,
- feed both nets at 1.2 V nominal, with no power switch, since the block has
  one always-on domain.

Static IR drop
--------------

The static IR-drop limit of 3% per rail (36 mV) is the block's own share. The
chip's grid adds its own drop above the supply pins, and that is the chip's
budget. A chip grid feeds the block's TopMetal1 straps only where its TopMetal2
crosses them, so the sign-off feeds the block at those crossings alone, spaced
as the requirement above allows. We also measured each strap fed at its two
ends only, as for a chip that runs no TopMetal2 over the block.

The feed points are read from the final layout's TopMetal1 straps (``make
ir-sources``). The crossings lie one pitch in from each end of the straps and
one pitch apart between, so each strap end overhangs its last crossing by the
whole 200 um that the requirement allows, which bounds every grid that meets
it. The pitch is coarser than that of the OpenROAD flow's grid for the kit
(TopMetal2 every 75.6 um), so a usual chip grid meets it.

==========================  ==================  ==================  ==========================================================
Feed                        VDD                 VSS                 run
==========================  ==================  ==================  ==========================================================
every pin, whole length     0.165% (1.98 mV)    0.048%              sign-off of release 1.0 (5976dcb)
TopMetal2 every 200 um      0.171% (2.05 mV)    0.053% (0.64 mV)    sign-off of release 1.1
each strap at its two ends  0.351% (4.21 mV)    0.256% (3.07 mV)    partial run on release 1.1 (``make ir-ends``)
TopMetal2 every 200 um      0.072% (0.86 mV)    0.065% (0.78 mV)    sign-off run on the layout of 1f31667 (release 2.0)
each strap at its two ends  0.239% (2.87 mV)    0.226% (2.71 mV)    partial run on that layout (``make ir-ends``)
TopMetal2 every 200 um      0.076% (0.91 mV)    0.063% (0.76 mV)    whole run of the 160 MHz configuration on release 3.0
TopMetal2 every 200 um      0.066% (0.79 mV)    0.055% (0.67 mV)    release run of the 140 MHz configuration on release 3.0
TopMetal2 every 200 um      0.073% (0.88 mV)    0.060% (0.72 mV)    release run of the 160 MHz configuration on release 3.2
TopMetal2 every 200 um      0.064% (0.77 mV)    0.053% (0.63 mV)    release run of the 140 MHz configuration on release 3.2
TopMetal2 every 200 um      0.097% (1.17 mV)    0.074% (0.89 mV)    release run of the 160 MHz configuration on release 3.3
TopMetal2 every 200 um      0.085% (1.02 mV)    0.065% (0.78 mV)    release run of the 140 MHz configuration on release 3.3
==========================  ==================  ==================  ==========================================================

The first row holds every strap at the supply along its whole length, which
no chip grid gives. Release 3.0's row comes from a whole run of the 160 MHz
configuration without the release bars on release 3.0's final DEF (SHA-256
beginning 389cc503), which passed. It is the grade that draws the more
power. The 140 MHz row comes from the release run of release 3.0 on the same
DEF. The strap ends alone were not measured on release 3.0's layout. Release
3.2's rows come from its release run (final DEF SHA-256 beginning 62cdb9ee),
and release 3.3's from its own (877cb305); the strap ends alone were not
measured on either.
Release 2.0's rows come from the layout of commit 1f31667, whose final DEF is
identical to that of the release 2.0 hand-off build (SHA-256 beginning
611de259). Its sign-off run passed the IR check and failed only the record
check, whose figures were still those of the earlier layout.

All releases share the grid. In release 1.1 the worst ``VDD`` cell was an
input buffer near the west edge with every feed, and the crossings added only
0.07 mV to its drop, so at this pitch the drop was set by the grid below
TopMetal1. In release 3.0 the worst ``VDD`` cell is again near the west edge,
a scan enable buffer at (36.51, 778.85) um, and the worst ``VSS`` cell is a
clock buffer at (894.96, 563.61) um. In release 3.2 they are a repair buffer
at (436.83, 499.13) um and a clock buffer at (909.48, 555.28) um. In the
sign-off's power run release 3.3 draws 64.15 mW at 160 MHz and 56.19 mW
at 140 MHz, release 3.2 63.59 and 55.70 mW, release 3.0 62.76 and 54.97 mW,
against 53.95 mW for release 2.0 and 65.94 mW for release 1.1 at 140 MHz. Fed at the strap ends
only, release 2.0's drop stayed under a tenth of the limit. The partial run
on release 2.0's layout was::

    signoff run signoff/monazite_dem.toml -D feed=ir_sources_ends -j 4 --only power,ir --out build/signoff_ir_ends

On release 1.1 the same run read ``signoff/monazite_dem_eco.toml`` at commit
a19bd4a.

All figures rest on the kit's SRAM power models, so they are estimates. The
grid was sized for 100 mW (83 mA at 1.2 V), of which about 49 mW are the
SRAMs' datasheet power, also an estimate. The run record IR drop with the
chip's TopMetal2 feeds gives the report lines of the release 1.1 runs.

Keep-outs
---------

The LEF obstructs every layer that the block uses, from Metal1 to TopMetal1
with the cut layers between them, over the whole outline. It leaves free:

- each signal pin with one spacing of its layer around it (0.21 um on Metal2
  and Metal3), so a wire from outside can land on the pin's edge,
- each TopMetal1 strap with one TopMetal1 spacing (1.64 um) around it, so that
  TopVia2 can land anywhere on it,
- TopVia2 and TopMetal2 over the whole block.

The block needs no placement halo of its own. Its rows start 11.34 um inside
the north and south edges and 11.52 um inside the west and east edges, and the
pins' wires run in that margin. The chip must leave a routing channel in front
of each pin edge that holds the nets of that edge on the pins' layer, because
the pins cannot be reached from above.

``make handoff`` checks the LEF (``scripts/check_lef.py``) and copies it only
if it passes: the outline equals the die, every port is a pin of the same
direction on its side and layer, ``clk`` and ``hclk`` are clock pins, both
supplies are pins with exactly the layout's TopMetal1 straps and nothing else,
the obstructions cover every used layer except the openings above, no
obstruction covers a pin, and nothing lies on TopVia2 or TopMetal2.
``make handoff-check-fails`` runs the same check on a copy of the LEF without
its supply pins, which must fail. The abstract that the flow wrote before this
check (one obstruction over the whole die on each routing layer, supply straps
and edge pins covered, no cut layers, clocks as plain signals) fails it on
those four counts.

Clocks
------

Both clocks enter at the middle of their edge (``clk`` south, ``hclk`` north)
and have a built tree inside the block. The chip delivers each clock to its pin
and balances its own registers against the block's insertion delay. The figures
below are measured on the routed tree with the extracted parasitics, in func
mode, one corner a session, on the rising edge. A register's arrival is taken
midway between its early and late arrival, with the 5% derates. The mean is the
figure that the port budgets count from, and the skew is the spread of the
registers' midway arrivals. The SRAM lead is how far each SRAM's clock pin is
ahead of the mean, and it rests on the kit's SRAM models, so it is an estimate.
The table is generated from the clock report of the SDC step.

.. generated clocks begin

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register sinks
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - skew (ns)
     - SRAM lead on the mean (ns)
   * - ``clk``
     - slow
     - 10,493
     - 1.943
     - 2.160
     - 2.384
     - 0.225
     - 0.536 to 0.681
   * - ``clk``
     - typ
     - 10,493
     - 1.248
     - 1.404
     - 1.536
     - 0.149
     - 0.336 to 0.432
   * - ``clk``
     - fast
     - 10,493
     - 0.850
     - 0.959
     - 1.046
     - 0.101
     - 0.221 to 0.290
   * - ``hclk``
     - slow
     - 267
     - 2.010
     - 2.179
     - 2.322
     - 0.096
     - none
   * - ``hclk``
     - typ
     - 267
     - 1.265
     - 1.372
     - 1.461
     - 0.060
     - none
   * - ``hclk``
     - fast
     - 267
     - 0.859
     - 0.932
     - 0.994
     - 0.043
     - none

.. generated clocks end

The tree is release 3.1's, built to its clock plan (run record Clock tree of
release 3.1): every SRAM's early clock hangs on a small tap buffer, and a
leaf trim brings each leaf net's registers within a band of their clock's
target. At the slow corner the ``clk`` registers' midway arrivals span
0.225 ns around a mean of 2.160 ns, as in release 3.1 (release 3.0:
0.711 ns around 2.209 ns), and 0.101 ns at the fast corner (the plan:
0.15 ns). With the derates, the earliest early and latest late arrival at
the slow corner lie 0.441 ns apart (1.943 to 2.384 ns). ``make clock-plan``, one of the own checks, fails when a
figure of the plan is missed. The port budgets count from the mean, and the block meets them with
each register's own arrival (see Port budgets and constraints), so a chip that
balances its registers against the mean keeps to the budgets. Where the chip
bounds the block's insertion delay itself, it must take the earliest and
latest arrivals above, not the mean alone. ``hclk`` spreads 0.096 ns at the
slow corner, as in release 3.1 (release 3.0: 0.074 ns), above the plan's
0.03 ns.

- ``clk`` and ``hclk`` are asynchronous in function. Every crossing inside the
  block is synchronized or held under a synchronized request, and bounded to one
  ``clk`` period, so the chip needs no phase relation between them.
- The register handshakes assume both clocks run near their nominal rates,
  because each side waits a fixed number of its own cycles (15 ``hclk`` or 31
  ``clk`` cycles) after its own reset before it moves a handshake.
- In scan shift both clocks come from one tester source at 25 MHz. A chain of
  13 buffers at the ``hclk`` root (``hclk_balance*``, marked ``dont_touch``)
  brings the ``hclk`` registers' mean near that of ``clk``. The tree stage
  sizes it on its estimates, and a stage after routing sizes it again on the
  extracted routes, so that ``hclk``'s mean is 0.019 ns after ``clk``'s at
  the slow corner and 0.027 ns before it at the fast corner. Shift paths
  between the domains keep their hold through hold repair in the shift mode.

Port budgets and constraints
----------------------------

Port budgets count from the mean clock arrival at the block's registers
(interface notes, Port budgets). In release 3.3 the ``clk`` registers spread
0.225 ns around that mean at the slow corner (see Clocks).
Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

============================  ==============  ===============
Ports                         Input delay     Output delay
============================  ==============  ===============
``smp_*``                     3.6 ns          3.6 ns
``frm_*``, ``trk_*``          2.9 ns          2.9 ns
``ahb_*``, ``hresetn``        6.4 ns          6.4 ns
``scan_*``, func mode         25% of clk      25% of clk
every port, shift mode        10.0 ns         10.0 ns
============================  ==============  ===============

Minimum delays are 0 ns. ``rst_n`` is bounded to one ``clk`` period with no
hold requirement in func mode, and is timed as a shift input in shift mode.
The crossings between ``clk`` and ``hclk`` are also bounded to one ``clk``
period, so in func mode the scan budgets, the ``rst_n`` bound and the crossing
bounds follow the grade (a scan budget of 1.7855 ns at 140 MHz and of
1.5625 ns at 160 MHz).

The project's constraints source each other and the sign-off helper that
finds the registers' mean arrival. The hand-off constraints stand alone
instead: one file for each mode, grade and corner, written after the clock
tree from the constraints as sign-off reads them (OpenROAD with the physical
netlist and the corner's parasitics). The layout flow's settings set the
160 MHz grade, at which the layout is built, so the session that writes a
file sets the period and setup uncertainty of the file's grade after reading
them. Each budget counts from a number: the clock arrival
at the register that the helper picks near the mean, late for a launch and
early for a capture, as the timer takes a reference pin. The numbers stand in
the header of each file and are generated into this table. They are the
same in both grades, since the grade changes only the period and its setup
uncertainty.

.. generated references begin

.. list-table::
   :header-rows: 1

   * - mode
     - grade
     - corner
     - clock
     - early (ns)
     - late (ns)
     - reference register pin
   * - func
     - 140 MHz
     - slow
     - ``clk``
     - 2.0519
     - 2.2679
     - ``u_frame.g_slot[0].u_live.history_q[5]$_DFF_PP0_/CLK``
   * - func
     - 140 MHz
     - slow
     - ``hclk``
     - 2.0692
     - 2.2870
     - ``u_regs.fabric_settle_q[2]$_DFFE_PN0P_/CLK``
   * - func
     - 140 MHz
     - typ
     - ``clk``
     - 1.3335
     - 1.4739
     - ``u_trk_out.m_tdata[18]$_DFF_PP0_/CLK``
   * - func
     - 140 MHz
     - typ
     - ``hclk``
     - 1.3078
     - 1.4454
     - ``u_regs.u_sync_core_ready.stage0_q$_DFF_PN0_/CLK``
   * - func
     - 140 MHz
     - fast
     - ``clk``
     - 0.9111
     - 1.0071
     - ``u_seed.u_angle.y0_q[10]$_DFF_P_/CLK``
   * - func
     - 140 MHz
     - fast
     - ``hclk``
     - 0.8859
     - 0.9791
     - ``u_regs.u_sync_core_ready.stage0_q$_DFF_PN0_/CLK``
   * - func
     - 160 MHz
     - slow
     - ``clk``
     - 2.0519
     - 2.2679
     - ``u_frame.g_slot[0].u_live.history_q[5]$_DFF_PP0_/CLK``
   * - func
     - 160 MHz
     - slow
     - ``hclk``
     - 2.0692
     - 2.2870
     - ``u_regs.fabric_settle_q[2]$_DFFE_PN0P_/CLK``
   * - func
     - 160 MHz
     - typ
     - ``clk``
     - 1.3335
     - 1.4739
     - ``u_trk_out.m_tdata[18]$_DFF_PP0_/CLK``
   * - func
     - 160 MHz
     - typ
     - ``hclk``
     - 1.3078
     - 1.4454
     - ``u_regs.u_sync_core_ready.stage0_q$_DFF_PN0_/CLK``
   * - func
     - 160 MHz
     - fast
     - ``clk``
     - 0.9111
     - 1.0071
     - ``u_seed.u_angle.y0_q[10]$_DFF_P_/CLK``
   * - func
     - 160 MHz
     - fast
     - ``hclk``
     - 0.8859
     - 0.9791
     - ``u_regs.u_sync_core_ready.stage0_q$_DFF_PN0_/CLK``
   * - shift
     - 140 MHz
     - slow
     - ``clk``
     - 2.0519
     - 2.2679
     - ``u_frame.g_slot[0].u_live.history_q[5]$_DFF_PP0_/CLK``
   * - shift
     - 140 MHz
     - slow
     - ``hclk``
     - 2.0692
     - 2.2870
     - ``u_regs.fabric_settle_q[2]$_DFFE_PN0P_/CLK``
   * - shift
     - 140 MHz
     - typ
     - ``clk``
     - 1.3335
     - 1.4739
     - ``u_trk_out.m_tdata[18]$_DFF_PP0_/CLK``
   * - shift
     - 140 MHz
     - typ
     - ``hclk``
     - 1.3078
     - 1.4454
     - ``u_regs.u_sync_core_ready.stage0_q$_DFF_PN0_/CLK``
   * - shift
     - 140 MHz
     - fast
     - ``clk``
     - 0.9111
     - 1.0071
     - ``u_seed.u_angle.y0_q[10]$_DFF_P_/CLK``
   * - shift
     - 140 MHz
     - fast
     - ``hclk``
     - 0.8859
     - 0.9791
     - ``u_regs.u_sync_core_ready.stage0_q$_DFF_PN0_/CLK``
   * - shift
     - 160 MHz
     - slow
     - ``clk``
     - 2.0519
     - 2.2679
     - ``u_frame.g_slot[0].u_live.history_q[5]$_DFF_PP0_/CLK``
   * - shift
     - 160 MHz
     - slow
     - ``hclk``
     - 2.0692
     - 2.2870
     - ``u_regs.fabric_settle_q[2]$_DFFE_PN0P_/CLK``
   * - shift
     - 160 MHz
     - typ
     - ``clk``
     - 1.3335
     - 1.4739
     - ``u_trk_out.m_tdata[18]$_DFF_PP0_/CLK``
   * - shift
     - 160 MHz
     - typ
     - ``hclk``
     - 1.3078
     - 1.4454
     - ``u_regs.u_sync_core_ready.stage0_q$_DFF_PN0_/CLK``
   * - shift
     - 160 MHz
     - fast
     - ``clk``
     - 0.9111
     - 1.0071
     - ``u_seed.u_angle.y0_q[10]$_DFF_P_/CLK``
   * - shift
     - 160 MHz
     - fast
     - ``hclk``
     - 0.8859
     - 0.9791
     - ``u_regs.u_sync_core_ready.stage0_q$_DFF_PN0_/CLK``

.. generated references end

Each file is read alone by OpenROAD with the physical netlist, the parasitics
and the kit's Liberty, and must give no warning, no error, no unmatched object
and no unconstrained endpoint other than the unread inputs. The timer must
also find the ``clk`` period of the file's grade (7.142 or 6.25 ns), or 40 ns
in a shift file. Its slack at every
port is then compared with the project's constraints in the session that wrote
it, and no port may read better. The router's reading of the same file is
recorded beside it. The comparison is generated from the check logs. Its
worst slacks include paths at the SRAM pins, which rest on the kit's SRAM
models.

.. generated sdc begin

.. list-table::
   :header-rows: 1

   * - mode
     - grade
     - corner
     - setup, project
     - setup, standalone
     - setup, router
     - hold, project
     - hold, standalone
     - hold, router
     - worst port loss, setup
     - worst port loss, hold
     - check
   * - func
     - 140 MHz
     - slow
     - 1.234
     - 1.234
     - 1.232
     - 0.209
     - 0.147
     - 0.147
     - 0.218
     - 0.218
     - pass
   * - func
     - 140 MHz
     - typ
     - 2.311
     - 2.311
     - 2.311
     - 0.111
     - 0.065
     - 0.066
     - 0.140
     - 0.140
     - pass
   * - func
     - 140 MHz
     - fast
     - 2.668
     - 2.668
     - 2.668
     - 0.043
     - 0.026
     - 0.026
     - 0.096
     - 0.096
     - pass
   * - func
     - 160 MHz
     - slow
     - 0.369
     - 0.369
     - 0.367
     - 0.209
     - 0.147
     - 0.147
     - 0.218
     - 0.218
     - pass
   * - func
     - 160 MHz
     - typ
     - 1.446
     - 1.446
     - 1.446
     - 0.111
     - 0.065
     - 0.066
     - 0.140
     - 0.140
     - pass
   * - func
     - 160 MHz
     - fast
     - 1.803
     - 1.803
     - 1.803
     - 0.043
     - 0.026
     - 0.026
     - 0.096
     - 0.096
     - pass
   * - shift
     - 140 MHz
     - slow
     - 17.798
     - 17.798
     - 17.798
     - 0.209
     - 0.147
     - 0.147
     - 0.218
     - 0.218
     - pass
   * - shift
     - 140 MHz
     - typ
     - 18.203
     - 18.203
     - 18.203
     - 0.111
     - 0.065
     - 0.065
     - 0.140
     - 0.140
     - pass
   * - shift
     - 140 MHz
     - fast
     - 18.419
     - 18.419
     - 18.420
     - 0.043
     - 0.026
     - 0.026
     - 0.096
     - 0.096
     - pass
   * - shift
     - 160 MHz
     - slow
     - 17.798
     - 17.798
     - 17.798
     - 0.209
     - 0.147
     - 0.147
     - 0.218
     - 0.218
     - pass
   * - shift
     - 160 MHz
     - typ
     - 18.203
     - 18.203
     - 18.203
     - 0.111
     - 0.065
     - 0.065
     - 0.140
     - 0.140
     - pass
   * - shift
     - 160 MHz
     - fast
     - 18.419
     - 18.419
     - 18.420
     - 0.043
     - 0.026
     - 0.026
     - 0.096
     - 0.096
     - pass

.. generated sdc end

One difference remains, and it is known. A reference pin earns the timer's
reconvergence credit for the clock path that it shares with the port's
register, and a number does not. Output checks therefore read worse with the
standalone files, most on the AHB read data, whose registers share the
``hclk`` root and its balance chain with the reference register. The worst
port loss in the table is that credit. The check takes no exemption.

``make handoff-check-fails`` also feeds the check a copy of the 140 MHz
functional slow-corner file that names a port the block lacks, and the same
file as a 160 MHz file, which must both fail. It also hands the manifest a
140 MHz power report in the 160 MHz folder, which must fail.

Timing model
------------

Each Liberty model is written by the router's timing model writer in a session
of its own, because with several corners loaded the fast model took the slow
corner's clock-to-output delays. The session loads one corner, the routed
block, the extracted parasitics with that corner's capacitance scale and the
flow's constraints with propagated clocks. The flow's constraints are the
functional budgets with ``scan_en`` and ``scan_mode`` left free, so every port
has its arcs, and they are read from copies without ``set_driving_cell``,
which would add the port driver's delay to every arc.

The flow's settings set the 160 MHz grade, so the models are written with
``clk`` at 6.25 ns (release 2.0's were written at 7.142 ns). The grade reaches
only the minimum period of ``clk``. On the layout built at 6.25 ns at commit
40f8689 we wrote each corner's model once more with the 140 MHz grade set, and
every arc, capacitance and pulse width came out identical. The minimum period
differs by 0.027 ns, the gap between the two setup uncertainties, because the
writer adds the setup uncertainty to the worst path between registers. The
models of the release 3.0 hand-off build give the minimum periods of the
right-hand column:

======  ====================  ====================
Corner  written at 7.142 ns   written at 6.25 ns
======  ====================  ====================
slow    6.016 ns              5.989 ns
typ     3.778 ns              3.752 ns
fast    2.525 ns              2.499 ns
======  ====================  ====================

In the release 3.3 hand-off build the models, written at 6.25 ns, give
5.883, 3.691 and 2.464 ns. Both grades' periods lie above the minimum period
at every corner, so one set of models serves both grades.

The model holds, for each corner: setup and hold arcs of every timed input
against its clock, clock-to-output arcs of every registered output, the clock
tree's earliest and latest insertion (``min_clock_tree_path`` and
``max_clock_tree_path``), pin capacitances, and the minimum period and pulse
widths. It leaves out:

- every path inside the block, which the block's own sign-off covers,
- path exceptions with ``-through`` or ``-to``, among them the crossing bounds
  between the clocks, so a crossing path through the ports would be timed too
  tightly (the block has none),
- power and leakage, noise and current-source data,
- the two constant outputs, which have no arc.

The setup and hold arcs hold the block's own derates. The clock-to-output arcs
and the clock tree paths hold none, so the chip applies its usual derates to
the model. We compared the model with flat timing of the routed block at the
slow corner: the same standalone functional constraints, the model in a wrapper
that passes each port through, and every figure taken from the slack under
those constraints. The table is generated from that comparison
(``flow/model_compare.tcl``) with the 140 MHz constraints. ``make handoff``
repeats it with the 160 MHz constraints, and in the release 3.0 hand-off build
the two comparisons gave the same table.

.. generated model begin

.. list-table::
   :header-rows: 1

   * - path
     - clock
     - arc
     - model (ns)
     - flat (ns)
     - model - flat (ns)
   * - ``smp_valid``
     - ``clk``
     - setup
     - -0.623
     - -0.619
     - -0.004
   * - ``smp_valid``
     - ``clk``
     - hold
     - 1.620
     - 1.614
     - +0.006
   * - ``smp_i[0]``
     - ``clk``
     - setup
     - -1.053
     - -1.048
     - -0.005
   * - ``smp_i[0]``
     - ``clk``
     - hold
     - 1.450
     - 1.444
     - +0.006
   * - ``smp_first``
     - ``clk``
     - setup
     - -0.738
     - -0.734
     - -0.004
   * - ``smp_first``
     - ``clk``
     - hold
     - 1.653
     - 1.648
     - +0.005
   * - ``frm_tready``
     - ``clk``
     - setup
     - -0.259
     - -0.256
     - -0.003
   * - ``frm_tready``
     - ``clk``
     - hold
     - 1.515
     - 1.511
     - +0.004
   * - ``trk_tready``
     - ``clk``
     - setup
     - 0.322
     - 0.321
     - +0.000
   * - ``trk_tready``
     - ``clk``
     - hold
     - 1.682
     - 1.682
     - +0.001
   * - ``ahb_hsel``
     - ``hclk``
     - setup
     - -0.863
     - -0.866
     - +0.003
   * - ``ahb_hsel``
     - ``hclk``
     - hold
     - 1.586
     - 1.586
     - +0.000
   * - ``ahb_hwdata[0]``
     - ``hclk``
     - setup
     - -0.798
     - -0.798
     - +0.000
   * - ``ahb_hwdata[0]``
     - ``hclk``
     - hold
     - 1.548
     - 1.548
     - -0.000
   * - ``hresetn``
     - ``hclk``
     - setup
     - 0.277
     - 0.275
     - +0.002
   * - ``hresetn``
     - ``hclk``
     - hold
     - 1.653
     - 1.654
     - -0.002
   * - ``smp_ready``
     - ``clk``
     - clock to output, max
     - 3.188
     - 3.182
     - +0.006
   * - ``smp_ready``
     - ``clk``
     - clock to output, min
     - 2.846
     - 2.843
     - +0.003
   * - ``frm_tvalid``
     - ``clk``
     - clock to output, max
     - 3.475
     - 3.467
     - +0.009
   * - ``frm_tvalid``
     - ``clk``
     - clock to output, min
     - 3.057
     - 3.052
     - +0.005
   * - ``frm_tdata[0]``
     - ``clk``
     - clock to output, max
     - 3.263
     - 3.255
     - +0.008
   * - ``frm_tdata[0]``
     - ``clk``
     - clock to output, min
     - 2.895
     - 2.890
     - +0.004
   * - ``trk_tvalid``
     - ``clk``
     - clock to output, max
     - 3.501
     - 3.494
     - +0.006
   * - ``trk_tvalid``
     - ``clk``
     - clock to output, min
     - 3.086
     - 3.083
     - +0.003
   * - ``trk_tdata[0]``
     - ``clk``
     - clock to output, max
     - 3.083
     - 3.075
     - +0.008
   * - ``trk_tdata[0]``
     - ``clk``
     - clock to output, min
     - 2.759
     - 2.754
     - +0.005
   * - ``ahb_hrdata[0]``
     - ``hclk``
     - clock to output, max
     - 2.788
     - 2.787
     - +0.000
   * - ``ahb_hrdata[0]``
     - ``hclk``
     - clock to output, min
     - 2.513
     - 2.513
     - +0.000
   * - ``clk``
     - ``clk``
     - insertion, earliest
     - 1.482
     - 1.405
     - +0.077
   * - ``clk``
     - ``clk``
     - insertion, latest
     - 2.279
     - 2.384
     - -0.105
   * - ``hclk``
     - ``hclk``
     - insertion, earliest
     - 2.116
     - 2.010
     - +0.106
   * - ``hclk``
     - ``hclk``
     - insertion, latest
     - 2.213
     - 2.323
     - -0.110

.. generated model end

Each arc's figure is what the chip must meet or can count on: the setup or
hold time at an input, and the latest or earliest clock-to-output delay. The
model is optimistic where it asks less setup or hold, gives an earlier latest
output or a later earliest output than flat timing. The table below takes the
comparison of both grades at every corner, each corner in a session of its
own, and gives for each clock and arc class the most optimistic and the most
pessimistic difference (a negative optimism is pessimism).

.. generated model classes begin

.. list-table::
   :header-rows: 1

   * - grade
     - corner
     - clock
     - arc class
     - most optimistic (ns)
     - most pessimistic (ns)
     - reading
   * - 140
     - slow
     - ``clk``
     - setup
     - +0.005
     - -0.000
     - within 0.005 ns
   * - 140
     - slow
     - ``clk``
     - hold
     - -0.001
     - -0.006
     - pessimistic
   * - 140
     - slow
     - ``hclk``
     - setup
     - -0.000
     - -0.003
     - pessimistic
   * - 140
     - slow
     - ``hclk``
     - hold
     - +0.002
     - -0.000
     - within 0.005 ns
   * - 140
     - slow
     - ``clk``
     - clock to output max
     - -0.006
     - -0.009
     - pessimistic
   * - 140
     - slow
     - ``clk``
     - clock to output min
     - +0.005
     - +0.003
     - within 0.005 ns
   * - 140
     - slow
     - ``hclk``
     - clock to output max
     - -0.000
     - -0.000
     - pessimistic
   * - 140
     - slow
     - ``hclk``
     - clock to output min
     - +0.000
     - +0.000
     - pessimistic
   * - 140
     - typ
     - ``clk``
     - setup
     - +0.005
     - -0.000
     - within 0.005 ns
   * - 140
     - typ
     - ``clk``
     - hold
     - -0.001
     - -0.005
     - pessimistic
   * - 140
     - typ
     - ``hclk``
     - setup
     - -0.000
     - -0.003
     - pessimistic
   * - 140
     - typ
     - ``hclk``
     - hold
     - +0.001
     - -0.000
     - within 0.005 ns
   * - 140
     - typ
     - ``clk``
     - clock to output max
     - -0.006
     - -0.007
     - pessimistic
   * - 140
     - typ
     - ``clk``
     - clock to output min
     - +0.004
     - +0.004
     - within 0.005 ns
   * - 140
     - typ
     - ``hclk``
     - clock to output max
     - -0.000
     - -0.000
     - pessimistic
   * - 140
     - typ
     - ``hclk``
     - clock to output min
     - +0.000
     - +0.000
     - pessimistic
   * - 140
     - fast
     - ``clk``
     - setup
     - +0.004
     - +0.000
     - within 0.005 ns
   * - 140
     - fast
     - ``clk``
     - hold
     - -0.001
     - -0.004
     - pessimistic
   * - 140
     - fast
     - ``hclk``
     - setup
     - -0.000
     - -0.002
     - pessimistic
   * - 140
     - fast
     - ``hclk``
     - hold
     - +0.001
     - -0.000
     - within 0.005 ns
   * - 140
     - fast
     - ``clk``
     - clock to output max
     - -0.004
     - -0.005
     - pessimistic
   * - 140
     - fast
     - ``clk``
     - clock to output min
     - +0.003
     - +0.003
     - within 0.005 ns
   * - 140
     - fast
     - ``hclk``
     - clock to output max
     - -0.000
     - -0.000
     - pessimistic
   * - 140
     - fast
     - ``hclk``
     - clock to output min
     - +0.000
     - +0.000
     - pessimistic
   * - 160
     - slow
     - ``clk``
     - setup
     - +0.005
     - -0.000
     - within 0.005 ns
   * - 160
     - slow
     - ``clk``
     - hold
     - -0.001
     - -0.006
     - pessimistic
   * - 160
     - slow
     - ``hclk``
     - setup
     - -0.000
     - -0.003
     - pessimistic
   * - 160
     - slow
     - ``hclk``
     - hold
     - +0.002
     - -0.000
     - within 0.005 ns
   * - 160
     - slow
     - ``clk``
     - clock to output max
     - -0.006
     - -0.009
     - pessimistic
   * - 160
     - slow
     - ``clk``
     - clock to output min
     - +0.005
     - +0.003
     - within 0.005 ns
   * - 160
     - slow
     - ``hclk``
     - clock to output max
     - -0.000
     - -0.000
     - pessimistic
   * - 160
     - slow
     - ``hclk``
     - clock to output min
     - +0.000
     - +0.000
     - pessimistic
   * - 160
     - typ
     - ``clk``
     - setup
     - +0.005
     - -0.000
     - within 0.005 ns
   * - 160
     - typ
     - ``clk``
     - hold
     - -0.001
     - -0.005
     - pessimistic
   * - 160
     - typ
     - ``hclk``
     - setup
     - -0.000
     - -0.003
     - pessimistic
   * - 160
     - typ
     - ``hclk``
     - hold
     - +0.001
     - -0.000
     - within 0.005 ns
   * - 160
     - typ
     - ``clk``
     - clock to output max
     - -0.006
     - -0.007
     - pessimistic
   * - 160
     - typ
     - ``clk``
     - clock to output min
     - +0.004
     - +0.004
     - within 0.005 ns
   * - 160
     - typ
     - ``hclk``
     - clock to output max
     - -0.000
     - -0.000
     - pessimistic
   * - 160
     - typ
     - ``hclk``
     - clock to output min
     - +0.000
     - +0.000
     - pessimistic
   * - 160
     - fast
     - ``clk``
     - setup
     - +0.004
     - +0.000
     - within 0.005 ns
   * - 160
     - fast
     - ``clk``
     - hold
     - -0.001
     - -0.004
     - pessimistic
   * - 160
     - fast
     - ``hclk``
     - setup
     - -0.000
     - -0.002
     - pessimistic
   * - 160
     - fast
     - ``hclk``
     - hold
     - +0.001
     - -0.000
     - within 0.005 ns
   * - 160
     - fast
     - ``clk``
     - clock to output max
     - -0.004
     - -0.005
     - pessimistic
   * - 160
     - fast
     - ``clk``
     - clock to output min
     - +0.003
     - +0.003
     - within 0.005 ns
   * - 160
     - fast
     - ``hclk``
     - clock to output max
     - -0.000
     - -0.000
     - pessimistic
   * - 160
     - fast
     - ``hclk``
     - clock to output min
     - +0.000
     - +0.000
     - pessimistic

.. generated model classes end

In the release 3.3 hand-off build every ``clk`` and ``hclk`` arc lies within
0.005 ns of flat timing or is pessimistic, at every corner of both grades, as
in release 3.1's. The hand-off now fails otherwise: each comparison is held
to 0.005 ns of optimism on its setup, hold and clock to output arcs, and a
model with one setup arc 0.006 ns below flat timing fails it (``make
handoff-check-fails``). On release 3.2's layout it failed on seven arcs at
0.006 ns at the slow corner of both grades. In
release 3.0's build, at the slow corner, the model asked up to 0.013 ns less
setup at the ``clk`` inputs and gave earliest outputs up to 0.018 ns later
than flat timing. Its notes read the input hold arcs as optimistic, but by
the definitions above the model asked more hold than flat timing there, up to
0.014 ns, so it was pessimistic for input hold.

The insertion rows differ because the model's clock tree paths hold no
derate, while the flat figures are the earliest early and latest late arrival
at any clock pin, SRAMs included, with the 5% derates.

Netlists
--------

Both netlists are flat and written from the routed database.

- ``monazite_dem_physical.v`` holds every placed cell: 119,938 fill cells
  (``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``), 1,271 tie cells and three
  antenna diodes. Its instances are exactly those of the parasitics, so it is
  the netlist to time with the SPEF.
- ``monazite_dem.v`` leaves out the cell masters ``sg13g2_fill_1``,
  ``sg13g2_fill_2``, ``sg13g2_fill_4``, ``sg13g2_fill_8``, ``sg13g2_antennanp``,
  ``sg13g2_tiehi`` and ``sg13g2_tielo``. The tie cells carry logic constants, so
  each of their 1,271 nets becomes an assign: 397 to ``1'b1`` and 874 to
  ``1'b0``. Of these nets 1,264 hold the SRAMs' tie-offs, three the reset pins
  of two flops without a reset and of the lockup latch, and four the buffers
  and inverters that pass constants on to other cells. ``make
  handoff-equivalence``, part of ``make handoff``, proves it in two steps at
  four threads: the RTL against the netlist after scan stitching, which for
  the ECO is release 3.1's with the netlist patch (``build/eco/place``), with
  ``scan_en`` held at 0 and ``scan_out`` left out (119 s in the release 3.3
  hand-off build), and that netlist against this one register by register,
  with every port compared (1 s). The manifest quotes both verdicts. A copy
  of this netlist with one NAND gate turned into an AND gate fails the
  second step (``make handoff-equivalence-fails``, part of ``make
  handoff-check-fails``). A single proof from the RTL gave no verdict at
  four threads on the stage-3 cones of one lane (run record Hand-off
  equivalence of release 3.1).

The SPEF names the tie cells and the diodes, so timing the logic netlist with
it gives a warning for each of those 1,274 instances.

Resets
------

- ``rst_n`` resets the core and may assert and release at any time. It asserts
  asynchronously and is released through a two-flop synchronizer, so
  ``smp_ready`` rises a few tens of cycles after the release, once the
  configuration set has crossed.
- ``hresetn`` resets the register slave. It must be released on an ``hclk``
  edge, as AHB requires, and the block times it as a synchronous input with the
  AHB budget, so a transfer in the first cycle after release is served.
- The two may be released in either order, and each domain may be reset alone.
  The core asks for the configuration after each of its resets, and the slave
  sends its reset values after each of its own, so the two copies never stay
  apart.
- A core reset empties both output FIFOs. A packet that was leaving at that
  moment is cut, so the consumers of ``frm_`` and ``trk_`` must share ``rst_n``
  or drop a packet that ends without ``tlast``.
- In scan mode ``rst_n`` reaches the core flops directly, past the
  synchronizer, and the tester holds it high while it shifts.

Streams and software
--------------------

- The block never waits on ``frm_tready`` or ``trk_tready``. A frame or track
  packet that finds too little FIFO room is dropped whole and counted in
  ``FRAMES_DROPPED`` or ``TRACKS_DROPPED``. With both ready signals high no
  packet is dropped, and the last word of a burst's frame and of its last track
  packet leave within 4,096 ``clk`` cycles of the burst's last sample.
- Across slots the order of frames and packets is free. Each packet carries its
  burst's tag and slot.
- After reset ``CTRL.run`` is 0. Software writes the Kalman and noise registers
  as needed and then sets ``run``. ``STATUS.cfg_current`` reads 1 once the core
  holds the set now in the registers, and a changed set applies to bursts that
  start after it has landed.

Scan test
---------

The block has full scan in eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. Every flop is a mux-D scan flop, every clock gate opens on
its test enable while ``scan_en`` is high, and ``scan_en`` reaches them through
a buffer tree of its own. The chains are stitched by location after the first
global placement, so their order follows the placement, and the table is
generated from the stitching step's chain report.

.. generated chains begin

.. list-table::
   :header-rows: 1
   :widths: 5 9 6 6 8 28 28 10

   * - chain
     - input
     - flops
     - lockup latches
     - domains
     - first flop
     - last flop
     - output
   * - 0
     - ``scan_in[0]``
     - 1345
     - 0
     - clk
     - ``u_smem3.rd_data[31]$_DFF_P_``
     - ``u_bbuf1.write_data_q[8]$_DFF_P_``
     - ``scan_out[0]``
   * - 1
     - ``scan_in[1]``
     - 1345
     - 0
     - clk
     - ``u_bbuf0.write_data_q[8]$_DFF_P_``
     - ``u_frame.g_bank_slot[1].g_bank[1].g_word[50].levels_q[2]$_DFF_P_``
     - ``scan_out[1]``
   * - 2
     - ``scan_in[2]``
     - 1345
     - 0
     - clk
     - ``u_frame.g_bank_slot[1].g_bank[1].g_word[50].levels_q[1]$_DFF_P_``
     - ``u_trk_out.g_entry[33].entry_q[23]$_DFF_P_``
     - ``scan_out[2]``
   * - 3
     - ``scan_in[3]``
     - 1345
     - 0
     - clk
     - ``u_trk_out.g_entry[32].entry_q[23]$_DFF_P_``
     - ``u_sched.start_tag[6]$_DFF_P_``
     - ``scan_out[3]``
   * - 4
     - ``scan_in[4]``
     - 1345
     - 0
     - clk
     - ``u_sched.start_tag[15]$_DFF_P_``
     - ``u_frame.g_slot[0].u_live.track_from_q[5]$_DFF_PP0_``
     - ``scan_out[4]``
   * - 5
     - ``scan_in[5]``
     - 1345
     - 0
     - clk
     - ``u_frame.g_slot[0].u_live.track_from_q[4]$_DFF_PP0_``
     - ``u_frame.g_decoder[0].u_decoder.crc_q[3]$_DFFE_PP1P_``
     - ``scan_out[5]``
   * - 6
     - ``scan_in[6]``
     - 1345
     - 0
     - clk
     - ``u_frame.g_decoder[0].u_decoder.crc_q[14]$_DFFE_PP1P_``
     - ``u_trk_out.g_entry[29].entry_q[6]$_DFF_P_``
     - ``scan_out[6]``
   * - 7
     - ``scan_in[7]``
     - 1345
     - 1
     - hclk, clk
     - ``u_regs.u_sync_cnt_req.stage0_q$_DFF_PN0_``
     - ``u_trk_out.g_entry[29].entry_q[7]$_DFF_P_``
     - ``scan_out[7]``

8 chains hold 10,760 scan flops and 1 lockup latch. The lockup latch ``scan_lockup_7_0`` sits in chain 7 after ``u_regs.read_data_q[8]$_DFF_PN0_``, where the chain passes from hclk to clk.

.. generated chains end

The lockup latch is ``sg13g2_dllrq_1`` with ``RESET_B`` tied high. It is open
while ``hclk`` is low, so it adds no shift cycle: a chain of N flops returns the
bit shifted in at rising edge e on its output after edge e + N.

=============  ============================================================
Port           Value in shift
=============  ============================================================
``scan_mode``  1, for the whole test
``scan_en``    1 while shifting
``rst_n``      1, reaching the flops directly
``hresetn``    1
``clk``        25 MHz (40 ns)
``hclk``       the same waveform as ``clk``, from the same source
``scan_in``    changed a quarter period after the rising edge
``scan_out``   valid at the falling edge
=============  ============================================================

In function ``scan_mode`` and ``scan_en`` must be held low. Shift through all
eight chains is simulated on the routed netlist (Design for test, Scan shift
check). Capture and test patterns are not checked.

SRAMs
-----

The block holds four survivor memories (``RM_IHPSG13_1P_256x64_c2_bm_bist``)
and four burst buffers (``RM_IHPSG13_1P_256x32_c2_bm_bist``). Their BIST ports
are tied inactive inside the block, so the chip has nothing to connect:

================  ===================================
Pin               Tie-off
================  ===================================
``A_BIST_EN``     0, the functional port is selected
``A_BIST_CLK``    0
``A_BIST_MEN``,   0
``A_BIST_WEN``,
``A_BIST_REN``
``A_BIST_ADDR``   all 0
``A_BIST_DIN``    all 0
``A_BIST_BM``     all 0
``A_BM``          all 1, every bit written
``A_DLY``         1, as the datasheet asks
================  ===================================

Each SRAM is clocked early on purpose, ahead of the registers that drive it, so
that its input hold time (up to about 1.1 ns at the slow corner) is met and the
read path gets the same time back. The leads in the clock table above are
measured on the routed tree against the mean of all ``clk`` registers. Against
the registers that launch each SRAM's inputs, ``make sram-clocks`` measured a
lead of 0.58 to 0.73 ns at the slow corner on release 3.3's layout, and only
0.24 to 0.31 ns at the fast corner. Each SRAM's clock comes from a small tap
buffer on its branch (release 3.1's clock plan). Without delay, the survivor
memories' and burst buffers' write data miss hold at the fast corner, and
hold repair keeps 0.08 ns in hand at every macro input, so 333 of the 472
timed SRAM inputs carry 392 hold cells (``make sram-clocks``), as in release
3.1. Release 3.2's layout, with the taps off the clock gates, had leads of
0.47 to 0.64 and 0.21 to 0.26 ns and 480 hold cells on 423 inputs, release
3.0's leads of 0.74 to 0.91 and 0.31 to 0.37 ns and
377 hold cells on 316 inputs, because its burst buffers' branch arrived 0.5 ns late (run record
Clock tree of release 3.1), release 2.0's 510 cells on 360 inputs, and
release 1.1's one hold cell on each of 281 inputs.
All SRAM timing rests on the kit's SRAM Liberty models, and the SRAM power in
the power reports on the kit's power figures, so both are estimates.

Fill
----

The rows are filled with ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8`` only. The
block holds no decap cells, because the kit's decap cells break rule M1.b, so
the supply's decoupling is the cells' own and the chip's. No metal fill is
drawn inside the block.

Compact derivative
------------------

A second chip places the block in a slot of exactly 1,950.00 x 1,300.00 um at
160 MHz. The compact derivative lays out the same netlist in that slot with
the same scripts and settings of its own (``make layout VARIANT=compact``,
floorplan notes, Compact derivative): like the release, it is an ECO with
the loader's mend on its own layout of release 3.1's netlist, that of commit
be3d5e9 (final DEF SHA-256 8d517d64...). Its ports keep the
release's sides and order, and its function, registers, streams, constraints
and scan are the release's. It is judged at 160 MHz only, with the 160 MHz
grade's constraints and the locked limits of ``monazite_dem_compact``. ``make
handoff VARIANT=compact`` builds its views into ``build/compact/handoff/``,
with the constraints and power reports of the 160 MHz grade alone.

================  ==========================================================
Item              Value
================  ==========================================================
Die               (0, 0) to (1,950.00, 1,300.00) um
Core              4,014 sites by 337 rows from (11.52, 11.34) um
Macros            survivor memories in the corners, burst buffers in a
                  column on the west edge, as in the release
Signals           Metal1 to Metal5
Supply pins       TopMetal1 straps, 19 of each net
================  ==========================================================

The ports stand on these edges, in the release's order along each edge, with
their centres 0.36 um inside the die. Every port's place is in
``flow/floorplan_compact.txt``, which is written from the derivative's
floorplan, and the floorplan check holds the routed layout to it.

==========================  =====  ======  ======================
Ports                       Edge   Layer   Span (um)
==========================  =====  ======  ======================
35 ``smp_*``                west   Metal3  y 596.82 to 697.62
35 ``trk_*``, 35 ``frm_*``  east   Metal3  y 572.04 to 727.44
86 ``ahb_*``, ``hclk``,     north  Metal2  x 804.96 to 1,144.32
``hresetn``                                (``hclk`` at 920.64)
18 ``scan_*``, ``clk``,     south  Metal2  x 804.00 to 1,145.76
``rst_n``                                  (``clk`` at 804.00)
==========================  =====  ======  ======================

The grid has the release's layers, widths and pitches. Its 19 VDD straps run
from x = 109.82 to 1,929.22 um and its 19 VSS straps from x = 59.42 to
1,878.82 um. The chip feeds them at its TopMetal2 crossings 200 um apart,
one pitch in from each strap end, at y = 210.71, 410.71, 610.71, 810.71,
1,010.71 and 1,085.83 um: 114 points on each net
(``signoff/ir_sources_compact.toml``, written by ``make ir-sources
VARIANT=compact``). The sign-off's static drop with these feeds is 0.283% (3.39 mV) on
the derivative's ECO layout (run record Release 3.3, Compact derivative).

Known limits
------------

These stand in the review table (Design review) or in the status of the
project, and none of them is closed by the hand-off:

- The block has about 46,400 cells after synthesis against the 32,000 of the
  plan, and two trellis states, which decode worse than four at 6 to 8 dB
  (S-4).
- The SRAMs lead their registers at the fast corner by only 0.24 to 0.31 ns,
  so 333 SRAM inputs carry 392 hold cells in release 3.3, as in release 3.1,
  against 480 cells on 423 inputs in release 3.2, 377 cells on 316 inputs in
  release 3.0 and 510 cells on 360 inputs in release 2.0.
  No clock tree setting tried removes them (DR-5, C-1).
- Power comes from testbench activity at the typical corner, and the SRAMs'
  share rests on the kit's power models, so every figure is an estimate.
  At four slots ``make power`` gives 60.218 mW of standard cells and
  19.115 mW of SRAMs at 160 MHz, and 52.725 and 16.728 mW at 140 MHz. With
  one slot the standard cells draw 17.329 and 15.193 mW, and idle 2.261 and
  2.006 mW. The sign-off's power run,
  over its own workload window and with the SRAMs included, gives 64.15 mW
  at 160 MHz and 56.19 mW at 140 MHz (release run of 3.3).
- A pair error that turns a stuffed 0 into a sixth 1 stops the live decoder at
  a false flag, and no retry mask can repair it (S-3).
- Scan capture and test patterns are not checked.
- The hand-off constraints read output checks worse than the project's, by
  up to 0.209 ns at the slow corner (see Port budgets and constraints).
