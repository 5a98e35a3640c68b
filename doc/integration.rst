Integration notes
=================

monazite-dem is one flat hard block of 2,205.60 x 1,470.42 um in IHP SG13G2,
with eight SRAM macros inside. It runs on two asynchronous clocks (``clk`` at
140 MHz for the detector and both streams, ``hclk`` at 70 MHz for the AHB-Lite
registers), has one supply pair, and routes its signals on Metal1 to Metal5.
These notes are for the chip team that places it. The ports, stream formats
and registers are specified in the interface notes, and the floorplan is
derived in the floorplan notes.

These notes describe release 1.1, the current release. Unless a figure names
another run, it comes from ``make handoff RELEASE=1.1`` on a clean checkout of
commit a19bd4a (run record of the release 1.1 build). Its layout equals that
of the release's sign-off run. The tables that these notes call generated are
written by ``make handoff-tables RELEASE=1.1`` from the files of that run, and
are refreshed the same way after a new layout. Release 1.1 differs from
release 1.0 only inside the frame unit: the outline, pins, grid and clock
tree of release 1.0 are kept.

Hand-off views
--------------

At commit a19bd4a, ``make handoff RELEASE=1.1`` builds every view from the
routed layout of release 1.1 into ``build/eco/handoff/``. On the main line,
``make handoff`` builds those of its own layout into ``build/handoff/``. Each writes ``MANIFEST.txt`` with the
size, SHA-256 and origin of each file and the results of the checks below.
Nothing of it is committed.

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
   * - ``monazite_dem_{func,shift}_{slow,typ,fast}.sdc``
     - one a file
     - standalone constraints of each mode
   * - ``power/{idle,one_slot,four_slots}.rpt``
     - typical
     - the three power reports of ``make power``

The corners are the kit's: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C). The kit ships the SRAMs' fast view at -55 C only, so the
fast files use it.

The parasitics come from one extraction of the routed wires with the
platform's rules and the technology LEF's via resistances. Capacitance is
scaled by 1.12 at the slow corner and by 0.88 at the fast one, resistance is
kept, and the typical file is the extraction itself. Sign-off scales the same
way.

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
budget. A chip grid feeds the block's TopMetal1 straps only where its
TopMetal2 crosses them, so release 1.1 is signed off with the block fed at
those crossings alone, spaced as the requirement above allows. We also
measured each strap fed at its two ends only, as for a chip that runs no
TopMetal2 over the block.

The feed points are read from the final layout's TopMetal1 straps (``make
ir-sources``). The crossings lie one pitch in from each end of the straps and
one pitch apart between, so each strap end overhangs its last crossing by the
whole 200 um that the requirement allows, which bounds every grid that meets
it. The pitch is coarser than that of the OpenROAD flow's grid for the kit
(TopMetal2 every 75.6 um), so a usual chip grid meets it.

==========================  ==================  ==================  ======================================
Feed                        VDD                 VSS                 run
==========================  ==================  ==================  ======================================
every pin, whole length     0.165% (1.98 mV)    0.048%              sign-off of release 1.0 (5976dcb)
TopMetal2 every 200 um      0.171% (2.05 mV)    0.053% (0.64 mV)    sign-off of release 1.1
each strap at its two ends  0.351% (4.21 mV)    0.256% (3.07 mV)    partial run on release 1.1 (``make ir-ends``)
==========================  ==================  ==================  ======================================

The first row holds every strap at the supply along its whole length, which
no chip grid gives. The layouts of the two releases share the grid and differ
only in the frame unit's patch. At 200 um the crossings add 0.07 mV on
``VDD``, and the worst cell is an input buffer near the west edge in both
cases, so at this pitch the drop is set by the grid below TopMetal1. Fed at
the strap ends only, the drop at that buffer doubles and stays near a tenth
of the limit. The partial run, on commit a19bd4a, was::

    signoff run signoff/monazite_dem_eco.toml -D feed=ir_sources_ends -j 4 --only power,ir --out build/signoff_ir_ends

All figures rest on the kit's SRAM power models, so they are estimates. The
grid was sized for 100 mW (83 mA at 1.2 V), of which about 49 mW are the
SRAMs' datasheet power, also an estimate. The run record IR drop with the
chip's TopMetal2 feeds gives the report lines.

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
     - 1.888
     - 2.132
     - 2.458
     - 0.353
     - 0.492 to 0.697
   * - ``clk``
     - typ
     - 10,493
     - 1.205
     - 1.374
     - 1.589
     - 0.245
     - 0.303 to 0.428
   * - ``clk``
     - fast
     - 10,493
     - 0.818
     - 0.933
     - 1.079
     - 0.167
     - 0.198 to 0.278
   * - ``hclk``
     - slow
     - 267
     - 2.228
     - 2.360
     - 2.501
     - 0.036
     - none
   * - ``hclk``
     - typ
     - 267
     - 1.389
     - 1.479
     - 1.569
     - 0.033
     - none
   * - ``hclk``
     - fast
     - 267
     - 0.934
     - 0.997
     - 1.058
     - 0.025
     - none

.. generated clocks end

- ``clk`` and ``hclk`` are asynchronous in function. Every crossing inside the
  block is synchronized or held under a synchronized request, and bounded to one
  ``clk`` period, so the chip needs no phase relation between them.
- The register handshakes assume both clocks run near their nominal rates,
  because each side waits a fixed number of its own cycles (15 ``hclk`` or 31
  ``clk`` cycles) after its own reset before it moves a handshake.
- In scan shift both clocks come from one tester source at 25 MHz. A chain of
  13 buffers at the ``hclk`` root (``hclk_balance*``, marked ``dont_touch``)
  brings the ``hclk`` registers' mean close to that of ``clk``, so that shift
  paths between the domains keep their hold.

Port budgets and constraints
----------------------------

Port budgets count from the mean clock arrival at the block's registers
(interface notes, Port budgets). Every port is driven by ``sg13g2_buf_4`` and
loaded with 20 fF.

============================  ==============  ===============
Ports                         Input delay     Output delay
============================  ==============  ===============
``smp_*``                     3.6 ns          3.6 ns
``frm_*``, ``trk_*``          2.9 ns          2.9 ns
``ahb_*``, ``hresetn``        6.4 ns          6.4 ns
``scan_*``, func mode         25% of 7.142    25% of 7.142
every port, shift mode        10.0 ns         10.0 ns
============================  ==============  ===============

Minimum delays are 0 ns. ``rst_n`` is bounded to one ``clk`` period with no
hold requirement in func mode, and is timed as a shift input in shift mode.

The project's constraints source each other and the sign-off helper that
finds the registers' mean arrival. The hand-off constraints stand alone
instead: one file for each mode and corner, written after the clock tree from
the constraints as sign-off reads them (OpenROAD with the physical netlist and
the corner's parasitics). Each budget counts from a number: the clock arrival
at the register that the helper picks near the mean, late for a launch and
early for a capture, as the timer takes a reference pin. The numbers stand in
the header of each file and are generated into this table.

.. generated references begin

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - early (ns)
     - late (ns)
     - reference register pin
   * - func
     - slow
     - ``clk``
     - 2.0256
     - 2.2388
     - ``u_sched.set_f0_q[12]$_DFF_P_/CLK``
   * - func
     - slow
     - ``hclk``
     - 2.2425
     - 2.4785
     - ``u_regs.count_copy_q[9]$_DFF_PN0_/CLK``
   * - func
     - typ
     - ``clk``
     - 1.3054
     - 1.4428
     - ``u_trace2.tr_tag_q[7]$_DFFE_PP_/CLK``
   * - func
     - typ
     - ``hclk``
     - 1.4048
     - 1.5527
     - ``u_regs.slot_en_q[3]$_DFF_PN1_/CLK``
   * - func
     - fast
     - ``clk``
     - 0.8866
     - 0.9799
     - ``u_smem3.capture_q$_DFF_PP0_/CLK``
   * - func
     - fast
     - ``hclk``
     - 0.9472
     - 1.0469
     - ``u_regs.count_copy_q[84]$_DFF_PN0_/CLK``
   * - shift
     - slow
     - ``clk``
     - 2.0256
     - 2.2388
     - ``u_sched.set_f0_q[12]$_DFF_P_/CLK``
   * - shift
     - slow
     - ``hclk``
     - 2.2425
     - 2.4785
     - ``u_regs.count_copy_q[9]$_DFF_PN0_/CLK``
   * - shift
     - typ
     - ``clk``
     - 1.3054
     - 1.4428
     - ``u_trace2.tr_tag_q[7]$_DFFE_PP_/CLK``
   * - shift
     - typ
     - ``hclk``
     - 1.4048
     - 1.5527
     - ``u_regs.slot_en_q[3]$_DFF_PN1_/CLK``
   * - shift
     - fast
     - ``clk``
     - 0.8866
     - 0.9799
     - ``u_smem3.capture_q$_DFF_PP0_/CLK``
   * - shift
     - fast
     - ``hclk``
     - 0.9472
     - 1.0469
     - ``u_regs.count_copy_q[84]$_DFF_PN0_/CLK``

.. generated references end

Each file is read alone by OpenROAD with the physical netlist, the parasitics
and the kit's Liberty, and must give no warning, no error, no unmatched object
and no unconstrained endpoint other than the unread inputs. Its slack at every
port is then compared with the project's constraints in the session that wrote
it, and no port may read better. The router's reading of the same file is
recorded beside it. The comparison is generated from the check logs. Its
worst slacks include paths at the SRAM pins, which rest on the kit's SRAM
models.

.. generated sdc begin

.. list-table::
   :header-rows: 1

   * - mode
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
     - slow
     - 0.419
     - 0.419
     - 0.418
     - 0.297
     - 0.221
     - 0.221
     - 0.236
     - 0.236
     - pass
   * - func
     - typ
     - 2.086
     - 2.086
     - 2.087
     - 0.168
     - 0.118
     - 0.118
     - 0.148
     - 0.148
     - pass
   * - func
     - fast
     - 2.524
     - 2.523
     - 2.523
     - 0.090
     - 0.059
     - 0.058
     - 0.100
     - 0.100
     - pass
   * - shift
     - slow
     - 17.573
     - 17.573
     - 17.573
     - 0.195
     - 0.195
     - 0.196
     - 0.236
     - 0.236
     - pass
   * - shift
     - typ
     - 18.052
     - 18.052
     - 18.052
     - 0.134
     - 0.118
     - 0.118
     - 0.148
     - 0.148
     - pass
   * - shift
     - fast
     - 18.324
     - 18.324
     - 18.324
     - 0.073
     - 0.059
     - 0.058
     - 0.100
     - 0.100
     - pass

.. generated sdc end

One difference remains, and it is known. A reference pin earns the timer's
reconvergence credit for the clock path that it shares with the port's
register, and a number does not. Output checks therefore read worse with the
standalone files, most on the AHB read data, whose registers share the
``hclk`` root and its balance chain with the reference register. The worst
port loss in the table is that credit. The check takes no exemption.

``make handoff-check-fails`` also feeds the check a copy of the functional
slow-corner file that names a port the block lacks, which must fail.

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
(``flow/model_compare.tcl``).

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
     - -0.218
     - -0.212
     - -0.006
   * - ``smp_valid``
     - ``clk``
     - hold
     - 1.487
     - 1.480
     - +0.007
   * - ``smp_i[0]``
     - ``clk``
     - setup
     - -1.124
     - -1.118
     - -0.006
   * - ``smp_i[0]``
     - ``clk``
     - hold
     - 1.541
     - 1.534
     - +0.007
   * - ``smp_first``
     - ``clk``
     - setup
     - -0.430
     - -0.424
     - -0.006
   * - ``smp_first``
     - ``clk``
     - hold
     - 1.314
     - 1.307
     - +0.007
   * - ``frm_tready``
     - ``clk``
     - setup
     - -0.069
     - -0.063
     - -0.006
   * - ``frm_tready``
     - ``clk``
     - hold
     - 1.506
     - 1.499
     - +0.007
   * - ``trk_tready``
     - ``clk``
     - setup
     - 0.652
     - 0.655
     - -0.003
   * - ``trk_tready``
     - ``clk``
     - hold
     - 1.429
     - 1.425
     - +0.004
   * - ``ahb_hsel``
     - ``hclk``
     - setup
     - -1.005
     - -1.008
     - +0.003
   * - ``ahb_hsel``
     - ``hclk``
     - hold
     - 1.766
     - 1.766
     - +0.000
   * - ``ahb_hwdata[0]``
     - ``hclk``
     - setup
     - -0.904
     - -0.904
     - +0.001
   * - ``ahb_hwdata[0]``
     - ``hclk``
     - hold
     - 1.792
     - 1.793
     - -0.000
   * - ``hresetn``
     - ``hclk``
     - setup
     - 0.501
     - 0.499
     - +0.002
   * - ``hresetn``
     - ``hclk``
     - hold
     - 1.741
     - 1.743
     - -0.001
   * - ``smp_ready``
     - ``clk``
     - clock to output, max
     - 3.022
     - 3.014
     - +0.008
   * - ``smp_ready``
     - ``clk``
     - clock to output, min
     - 2.711
     - 2.704
     - +0.006
   * - ``frm_tvalid``
     - ``clk``
     - clock to output, max
     - 3.536
     - 3.528
     - +0.008
   * - ``frm_tvalid``
     - ``clk``
     - clock to output, min
     - 3.099
     - 3.095
     - +0.004
   * - ``frm_tdata[0]``
     - ``clk``
     - clock to output, max
     - 3.264
     - 3.255
     - +0.008
   * - ``frm_tdata[0]``
     - ``clk``
     - clock to output, min
     - 2.890
     - 2.884
     - +0.006
   * - ``trk_tvalid``
     - ``clk``
     - clock to output, max
     - 3.257
     - 3.249
     - +0.008
   * - ``trk_tvalid``
     - ``clk``
     - clock to output, min
     - 2.910
     - 2.904
     - +0.006
   * - ``trk_tdata[0]``
     - ``clk``
     - clock to output, max
     - 2.905
     - 2.897
     - +0.008
   * - ``trk_tdata[0]``
     - ``clk``
     - clock to output, min
     - 2.619
     - 2.613
     - +0.006
   * - ``ahb_hrdata[0]``
     - ``hclk``
     - clock to output, max
     - 3.086
     - 3.085
     - +0.000
   * - ``ahb_hrdata[0]``
     - ``hclk``
     - clock to output, min
     - 2.780
     - 2.780
     - +0.000
   * - ``clk``
     - ``clk``
     - insertion, earliest
     - 1.439
     - 1.363
     - +0.076
   * - ``clk``
     - ``clk``
     - insertion, latest
     - 2.351
     - 2.458
     - -0.107
   * - ``hclk``
     - ``hclk``
     - insertion, earliest
     - 2.346
     - 2.228
     - +0.117
   * - ``hclk``
     - ``hclk``
     - insertion, latest
     - 2.398
     - 2.517
     - -0.119

.. generated model end

The setup, hold and clock-to-output arcs agree with flat timing within a few
picoseconds. The insertion rows differ because the model's clock tree paths
hold no derate, while the flat figures are the earliest early and latest late
arrival at any clock pin, SRAMs included, with the 5% derates. Divided by
0.95 and 1.05, the flat figures meet the model's.

Netlists
--------

Both netlists are flat and written from the routed database.

- ``monazite_dem_physical.v`` holds every placed cell: 121,283 fill cells
  (``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``), 1,273 tie cells and six antenna
  diodes. Its instances are exactly those of the parasitics, so it is the
  netlist to time with the SPEF.
- ``monazite_dem.v`` leaves out the cell masters ``sg13g2_fill_1``,
  ``sg13g2_fill_2``, ``sg13g2_fill_4``, ``sg13g2_fill_8``, ``sg13g2_antennanp``,
  ``sg13g2_tiehi`` and ``sg13g2_tielo``. The tie cells carry logic constants, so
  each of their 1,273 nets becomes an assign: 399 to ``1'b1`` and 874 to
  ``1'b0``. Of these nets 1,264 hold the SRAMs' tie-offs, five the reset pins of
  four flops without a reset and of the lockup latch, and four the buffers and
  inverters behind the two constant outputs. The equivalence check proves this netlist
  equal to the RTL (``make handoff-eqcheck``), with ``scan_en`` held at 0 and
  ``scan_out`` left out, as for the placed netlist.

The SPEF names the tie cells and diodes, so timing the logic netlist with it
gives a warning for each of those 1,279 instances.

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
     - ``u_trace2.pack_q[32]$_DFFE_PP_``
     - ``u_frame.g_bank_slot[0].g_bank[1].g_word[15].levels_q[0]$_DFF_P_``
     - ``scan_out[0]``
   * - 1
     - ``scan_in[1]``
     - 1345
     - 0
     - clk
     - ``u_frame.g_bank_slot[0].g_bank[1].g_word[14].levels_q[0]$_DFF_P_``
     - ``u_frame.g_bank_slot[3].g_bank[1].g_word[36].levels_q[3]$_DFF_P_``
     - ``scan_out[1]``
   * - 2
     - ``scan_in[2]``
     - 1345
     - 0
     - clk
     - ``u_frame.g_bank_slot[3].g_bank[1].g_word[37].levels_q[3]$_DFF_P_``
     - ``u_trace3.ro_sym_q[5]$_DFFE_PP0P_``
     - ``scan_out[2]``
   * - 3
     - ``scan_in[3]``
     - 1345
     - 0
     - clk
     - ``u_trace3.ro_sym_q[3]$_DFFE_PP0P_``
     - ``u_loader.ld_tag[5]$_DFFE_PP_``
     - ``scan_out[3]``
   * - 4
     - ``scan_in[4]``
     - 1345
     - 0
     - clk
     - ``u_loader.ld_tag[12]$_DFFE_PP_``
     - ``u_trk_out.g_entry[44].entry_q[22]$_DFF_P_``
     - ``scan_out[4]``
   * - 5
     - ``scan_in[5]``
     - 1345
     - 0
     - clk
     - ``u_trk_out.g_entry[46].entry_q[32]$_DFF_P_``
     - ``u_trk_out.g_entry[18].entry_q[12]$_DFF_P_``
     - ``scan_out[5]``
   * - 6
     - ``scan_in[6]``
     - 1345
     - 0
     - clk
     - ``u_trk_out.g_entry[21].entry_q[12]$_DFF_P_``
     - ``u_frame.g_decoder[7].u_decoder.crc_q[6]$_DFFE_PP1P_``
     - ``scan_out[6]``
   * - 7
     - ``scan_in[7]``
     - 1345
     - 1
     - hclk, clk
     - ``u_regs.u_sync_cnt_req.stage1_q$_DFF_PN0_``
     - ``u_frame.g_decoder[7].u_decoder.crc_q[7]$_DFFE_PP1P_``
     - ``scan_out[7]``

8 chains hold 10,760 scan flops and 1 lockup latch. The lockup latch ``scan_lockup_7_0`` sits in chain 7 after ``u_regs.read_data_q[14]$_DFF_PN0_``, where the chain passes from hclk to clk.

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

Each SRAM is clocked early on purpose, ahead of the registers that drive it,
so that its input hold time (up to about 1.1 ns at the slow corner) is met and
the read path gets the same time back. The leads in the clock table above are
measured on the routed tree against the mean of all ``clk`` registers. Against
the registers that launch each SRAM's inputs the lead is 0.67 to 0.89 ns at
the slow corner (``make sram-clocks``), as planned, but only 0.27 to 0.34 ns at
the fast corner, so 281 SRAM inputs carry one hold cell each, never a chain.
All SRAM timing rests on the kit's SRAM Liberty models, and the SRAM power in
the power reports on the kit's power figures, so both are estimates.

Fill
----

The rows are filled with ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8`` only. The
block holds no decap cells, because the kit's decap cells break rule M1.b, so
the supply's decoupling is the cells' own and the chip's. No metal fill is
drawn inside the block.

Known limits
------------

These stand in the review table (Design review) or in the status of the
project, and none of them is closed by the hand-off:

- The block has about 50,700 cells against the 32,000 of the plan, and two
  trellis states, which decode worse than four at 6 to 8 dB (S-4).
- At the fast corner the SRAMs lead their registers by only 0.27 to 0.34 ns,
  so 281 SRAM inputs carry one hold cell each (DR-5).
- A pair error that turns a stuffed 0 into a sixth 1 stops the live decoder at
  a false flag, and no retry mask can repair it (S-3).
- Scan capture and test patterns are not checked.
- The hand-off constraints read output checks worse than the project's, by
  up to 0.236 ns at the slow corner (see Port budgets and constraints).
