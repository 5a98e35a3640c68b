Floorplan
=========

monazite-dem is one flat block with eight SRAMs. The four survivor memories sit in the
corners with their pins towards the centre, the four burst buffers stand in a column on the
west edge, and the logic fills the cross between them, with the lanes and the gain unit at
the centre. Samples enter on the west edge, frames and phase tracks leave on the east edge,
AHB-Lite comes from the north and scan and the core clock from the south. The layout
scripts find every object by query (macros by master name, ports by pattern), so the
numbers below follow from the netlist and hold for any synthesis of it.

Outline
-------

The core area is the standard-cell area after scan insertion plus the macro area, at 52%
utilization. The scan flops replace the plain flops only after the outline is drawn, so the
floorplan counts every flop at the size of its scan twin. The die is 3:2, wider than tall,
with three rows (11.34 um, and 11.52 um across) between die and core for the ports' wires.

The plan estimated 720,000 um2 of cells. The frozen RTL (two states) gives
1,071,015 um2 of cells, with flops counted as scan flops, and 570,676 um2 of
macros:

=====================  ==================================
Item                   Value
=====================  ==================================
Core area              3,159,779 um2
Core                   2,182.56 x 1,447.74 um
Die                    2,205.60 x 1,470.42 um
Utilization            52.0% at the floorplan at RTL freeze
=====================  ==================================

The height is whole rows (383 rows of 3.78 um) and the width whole sites
(4,547 sites of 0.48 um), which keeps the aspect within 0.1% of 3:2. These
sizes are fixed in the floorplan settings since RTL freeze; the floorplan
derives them again from the netlist only where the settings leave them out.
The clock gates of release 2.0 free cells inside the same outline: its
floorplan starts at 50.6% and its placement holds 54.5% (floorplan check of
the layout of commit 1f31667).

Macros
------

=============  ===============================  ===========  =================================
Instances      Master                           Orientation  Place
=============  ===============================  ===========  =================================
u_smem0, 1     RM_IHPSG13_1P_256x64_c2_bm_bist  R0           north-west, north-east corners
u_smem2, 3     RM_IHPSG13_1P_256x64_c2_bm_bist  MX           south-west, south-east corners
u_bbuf0, 2     RM_IHPSG13_1P_256x32_c2_bm_bist  MX           west edge, lower macro of a pair
u_bbuf1, 3     RM_IHPSG13_1P_256x32_c2_bm_bist  R0           west edge, upper macro of a pair
=============  ===============================  ===========  =================================

All SRAM pins lie on the bottom edge of the macro. The north survivor memories are
unflipped and the south pair is mirrored, so every pin edge faces the centre, and each
survivor memory is flush with the core edges of its corner. Instances are taken in name
order, so slot 0 is north-west.

The burst buffers form two facing pairs, so that each pair shares one pin channel. Going up
from the south survivor memory the column holds:

- the survivor memory's pin channel (80 um),
- u_bbuf0 (MX), the shared channel (80 um), u_bbuf1 (R0),
- the gap between the pairs, where the loader and the seed estimator are placed,
- u_bbuf2 (MX), the shared channel (80 um), u_bbuf3 (R0),
- the north survivor memory's pin channel (80 um).

The gap between the pairs is what remains of the core height, 248.7 um at the planned
outline. Each macro's y is snapped to the row grid so that the rows between macros are
whole. The floorplan fails if the gap is smaller than two halos.

Channels and halos
------------------

We keep 80 um in front of every pin edge. Stacked SRAMs with 40 um pin channels have failed
global routing on this kit, and 80 um leaves room for the traceback engines and the capture
registers.

- Halo: two rows (7.56 um) on every side of every macro. Rows are cut there, so no cell
  stands where the macro's Metal1 to Metal4 obstruction ends and every pin keeps a clear
  Metal2 landing.
- Pin escape: a soft placement blockage of 20 um beyond the halo, across the macro's width.
  The pins stand about 2 um apart, and the band lets each leave on Metal2 and turn onto
  Metal3 before the cells start. The global placer keeps out of it, while buffers and tie
  cells may still be legalized there.
- Capture registers: the rest of the channel. Read data goes straight into a register, and
  a data output pin drives at most 0.06 pF, so the register must stand within about 300 um
  of wire.

The halo and escape band are to be resized from the first global route of the real netlist.

Pins
----

============================  =====  ===============================================
Ports                         Edge   Interval
============================  =====  ===============================================
``smp_*``                     west   level with the gap between the burst-buffer pairs
``frm_*``, ``trk_*``          east   middle quarter of the core height
``ahb_*``, ``hclk``,          north  between the survivor memories, inside their halos
``hresetn``
``scan_*``, ``clk``,          south  between the survivor memories, inside their halos
``rst_n``
============================  =====  ===============================================

Vertical edges take their pins on Metal3 and horizontal edges on Metal2. At the planned
outline the north and south gaps are 364 um wide, which holds the 88 north ports at the
minimum pin pitch many times over. A port that matches no pattern stops the floorplan, so a
new port cannot land on an arbitrary edge.

Tracks follow the cells' own grid on Metal1 to Metal5: 0.48 um across and 0.42 um up, in
place of the kit's default pitches. On this kit that took routing time down to a third.

Power grid
----------

The grid uses Metal5 (horizontal) and TopMetal1 (vertical). The block's supply pins are the
TopMetal1 straps, and TopMetal2 is left to the chip.

============  =========  ======================  ======================================
Layer         Width      Pitch                   Use
============  =========  ======================  ======================================
Metal1        0.44 um    one row                 cell rails
Metal5        2.0 um     105.84 um (28 rows)     ties the TopMetal1 straps across rows
TopMetal1     5.0 um     100.8 um                straps and block supply pins
Metal5        3.0 um     19.8 um, over SRAMs     crosses the SRAMs' Metal4 supply bars
============  =========  ======================  ======================================

The rails join TopMetal1 through via stacks at every crossing. Both nets' Metal5 straps run
between two rails, never over one, because a rail under an opposite strap has no room on
Metal5 for its stack. So the Metal5 pitch is an even number of rows and its offset ends half
a row off a rail.

The SRAMs bring VDD!, VDDARRAY! and VSS! as upright Metal4 bars over their full height
(VDD! and VDDARRAY! both join VDD). Six Metal5 stripes of each net cross every bar of each
macro and meet the TopMetal1 straps above.

Static IR drop
~~~~~~~~~~~~~~

We size for 100 mW, 83 mA at 1.2 V: about 50 mW of cells, the survivor memories at
4 x 8.9 mW (72.6 uW/MHz at 140 MHz, 224 of 256 cycles) and the burst buffers at 4 x 3.3 mW
(37.7 uW/MHz, 5 of 8 cycles). The limit is 3% per rail, 36 mV.

- TopMetal1 (21 mohm/sq): if the chip fed each strap only at its two ends, the drop at the
  middle of a strap would be J x pitch x Rsq / width x H^2 / 8, with J = 33 nA/um2 and
  H = 1.30 mm. That is 0.15 mV for every unit of pitch over width, 2.9 mV for 5 um straps
  at 100.8 um.
- Metal1 rails (0.31 ohm/um): a rail carries 0.17 uA/um between stacks 100.8 um apart,
  which drops 0.07 mV.
- Via stacks from Metal1 to TopMetal1: about 8 ohm each at 17 uA, 0.13 mV.

The grid therefore holds about 3 mV against the 36 mV that is allowed, even with the
chip's feed only at the block's edges. The sign-off figure, fed over the whole straps, will
be lower. The estimate assumes the SRAMs' datasheet power (typical corner) and our own
estimate of cell power, and is checked by the sign-off IR analysis once the block is
routed.

Clock entry and SRAM clocks
---------------------------

``clk`` enters in the middle of the south edge and ``hclk`` in the middle of the north edge.
The tree is built for the registers alone, with leaf clusters of at most 8 sinks, because
the Liberty fanout limit of 8 holds on clock nets too.

Scan shift drives both clocks from the tester's one source, so paths between the two
domains are timed there as synchronous, while the ``hclk`` tree is far shallower than the
``clk`` tree (about 0.8 against 2.1 ns at the slow corner). A chain of ``sg13g2_buf_2``
cells at the ``hclk`` root (``hclk_balance*``) brings the mean arrival of its registers
close to that of the ``clk`` registers. The chain's delay shrinks faster than the tree's
towards the fast corner, so the chain grows only while one more buffer narrows the worse of
the two gaps, as a share of the ``clk`` arrival. On the netlists so far that took 13 or 14 buffers and left
the two means within 0.12 ns of each other at both corners. The chain carries
``dont_touch``.

Each SRAM is then clocked about 0.7 ns (slow corner) ahead of the registers of its branch.
The clock gates sit far from the SRAMs, and a long wire on a net of the tree would delay its
registers too, so an SRAM joins a tree net directly only where the net's driver lies within
100 um of its clock pin. Otherwise it gets a buffer of its own at the driver
(``sram_clock_N``): a copy of the driver on the same input where that is a buffer, or else
an ``sg13g2_buf_8`` on the net. The flow tries the nets that arrive up to the target and
keeps the one that brings the clock pin nearest to it. It warns when the pin ends more than
0.2 ns off.

This early clock meets the burst buffers' input hold at the slow corner (up to 1.1 ns),
leaves the survivor memories up to 0.11 ns short there, and gives the read path the same
time. The gate's output is the earliest point of the branch, and the gates stand 290 to 590
um from their SRAMs, so the buffer and wire to the clock pin take 0.2 to 0.5 ns of the
gate's lead. The tree stage's log, on placement estimates, gives 0.53 to 0.70 ns. ``make
sram-clocks`` times the final layout at the slow and the fast corner
(``build/final/sram_clocks_*.rpt``) and gives each SRAM's gate, tap, clock arrival, advance
over the registers that launch its inputs, hold cells and setup slack. On the routed layout
the advance is 0.67 to 0.89 ns at the slow corner. At the fast corner the same taps are
only 0.27 to 0.34 ns early, against hold times of 0.39 ns (``A_DIN``) to 0.61 ns
(``A_ADDR``), so hold repair still puts a single delay cell or buffer in front of most
macro inputs, never a chain of delay cells.

Scan
----

The plain flops are swapped for their scan twins right after the floorplan, with ``SCE``
on ``scan_en``. Synthesis ties the test enable of each clock gate that it infers low, so
the same step joins it to ``scan_en`` too, and removes a tie cell that is left without
loads. A gate whose test enable has any other source stops the step.

The chains are stitched after the first global placement, and ``scan_en`` gets a buffer
tree of fanout 8. The flops are cut into chains in serpentine order, domain by domain,
largest first. Each chain then takes its ``clk`` flops last, so every scan output is
launched by ``clk`` and functional mode needs no crossing at the scan outputs. A run of a
later domain is reversed where that starts it nearer the end of the run before it. The
step stops if a chain would end outside ``clk``. Besides the log lines, it writes
``build/place/scan_chains.rpt``:

- a first line with the totals (``8 chains over N flops, L lockup latches``),
- one line for each chain in shift order, for example
  ``chain 7: 1345 flops, lockups 1, domains hclk clk, first NAME, last NAME``,
- one line for each lockup latch, for example
  ``lockup scan_lockup_7_0: chain 7, after NAME, from hclk to clk``.

Names are flat instance names as the timer gives them, without the database's escapes.
Nets and instances that the flow adds never share a name, because a netlist in which they
do is refused by Verilator, and every stage stops if one does.

Timing repair
-------------

The flow reads ``constraints/flow.sdc`` (make variable ``SDC``), which leaves ``scan_en``
and ``scan_mode`` free, so that shift paths get hold repair too. From placement on, every
stage loads the slow and the fast corner, so setup is repaired at the slow corner and hold
at the fast one. The flow's constraints keep no hold between ``clk`` and ``hclk``, which
are asynchronous in function. From the clock tree on, the stages therefore also time scan
shift from ``constraints/shift.sdc`` (``SHIFT_SDC``), in a mode of its own with the scenes
``shift_slow`` and ``shift_fast``, and hold repair sees both modes. Hold is repaired to
0.1 ns after the tree and to 0.13 ns on the global routes. Hold into the SRAMs needs that
much in hand to pass sign-off, because detailed routing and sign-off extraction took up to
0.05 ns off the route stage's estimate. The constraints are read again once the tree
exists, because the port budgets count from the registers' mean clock arrival.

=============  ====================================================================
Stage          Repair
=============  ====================================================================
place          port buffers, tie cells, slew, capacitance and fanout
cts            long clock nets, setup, hold
route          slew, capacitance and fanout, setup, hold on global routes; antennas
               after global routing and, up to three rounds, after detailed routing
=============  ====================================================================

Finishing and views
-------------------

The finishing stage fills the rows with ``sg13g2_fill_*`` cells only, because the kit's
decap cells break rule M1.b, and writes ``build/final/monazite_dem.{odb,def,v}``.
Sign-off reads the DEF. The netlist leaves the fill cells out.

The GDS is streamed from the DEF by KLayout with the kit's cell GDS and the two SRAM GDS,
and every path is given absolute, because the technology file's LEF paths count from the
DEF's folder and a missing LEF loses the vias with only a warning. The merge fails if a
placed cell has no layout or if the GDS holds another number of instances than the DEF.
Ports come out on the pin datatype with their labels, so no shapes need to be copied.

The final report extracts the routed wires with the platform's rules and the technology
LEF's via resistances, and scales capacitance by 1.12 at the slow corner and by 0.88 at
the fast one, as sign-off does. The hand-off views go to ``build/final/views/``: an
abstract LEF and one Liberty timing model for each of the slow, typical and fast corners.
Each model is written in a session of its own, from copies of the constraints without
``set_driving_cell``, which would add the port driver's delay to every arc.

Checks
------

The flow stops with an error on a constraint that matches nothing, an unconstrained
endpoint, a macro outside the core, off the manufacturing grid or overlapping another, a
burst-buffer column that does not fit, a scan chain that would end outside ``clk``, a
supply pin that is unconnected or not reached by the grid, a clock gate whose test enable
is neither ``scan_en`` nor tied low, a net that shares its name with an instance, a clock
that needs more than 40 balance buffers, an SRAM that finds no clock net below the fanout
limit, and a placed cell without a layout in the GDS. A separate check holds the placed
layout and the flow settings to the targets: utilization at the floorplan of at most 53%,
aspect within 1%, every port on its edge, macro orientation, corners and halos, the soft
blockages in front of the pins, 8 balanced scan chains that end on no synchronizer's first
stage, and no signal above Metal5. The chip's floorplan holds the die, the ports and the
macros where release 1.1 has them, so the check also compares each port's layer and place
and each macro's place and orientation with ``flow/floorplan_release_1_1.txt``,
written by ``make floorplan-reference`` from the final DEF of release 1.1 (commit
a19bd4a), within 1 nm. ``make floorplan-reference-fails`` shows it failing on a reference
with ``smp_valid`` moved by 10 um.

Compact derivative
------------------

A second chip places the same block in a slot of exactly 1,950.00 x 1,300.00 um,
with the same pin sides and order, at 160 MHz. The derivative lays out the
release's synthesized netlist unchanged with the same scripts and settings of
its own (``flow/compact/``, ``make layout VARIANT=compact``, built in
``build/compact``). Its outline comes from the second chip's slot, not from the
52% rule of the release. The figures below come from the floorplan and grid
stages of commit 15c78ef, and those of the column and the channels from commit
6a5d49f, unless a run is named.

Outline
~~~~~~~

The die is the slot. The core keeps the release's origin, three rows (11.34 um)
up and the next whole site (11.52 um) across, and takes the largest whole
number of sites and rows that leaves at least that margin on the far sides:

=====================  ============================================
Item                   Value
=====================  ============================================
Die                    1,950.00 x 1,300.00 um (2,535,000 um2)
Core                   4,014 sites by 337 rows from (11.52, 11.34) um,
                       1,926.72 x 1,273.86 um (2,454,372 um2)
Margins                west 11.52, south 11.34, east 11.76, north 14.80 um
Utilization            65.6% at the floorplan (50.9% in the release)
=====================  ============================================

The slot less two release margins is 1,926.96 x 1,277.32 um, which is 4,014.5
sites and 337.92 rows. A die built as whole rows and sites with equal margins
therefore misses the slot, and splitting the leftover evenly would put the
rows 0.05 um and the sites 0.12 um off the track grid. We give the leftover
0.24 um to the east margin and 3.46 um to the north margin, so rows and sites
stay on the 0.48 x 0.42 um grid of the tracks.

The cells count 1,039,000 um2 with every flop at the size of its scan twin, and
the macros 570,676 um2, the same as in the release.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The release's arrangement fits the smaller core, and the floorplan script
derives it again from the core's corners and height:

=========  ====================  ===========  ===========
Instance   Place (um)            Corner       Orientation
=========  ====================  ===========  ===========
u_smem0    (11.52, 1,166.42)     north-west   R0
u_smem1    (1,153.76, 1,166.42)  north-east   R0
u_smem2    (11.52, 11.34)        south-west   MX
u_smem3    (1,153.76, 11.34)     south-east   MX
u_bbuf0    (11.52, 230.58)       west column  MX
u_bbuf1    (11.52, 427.14)       west column  R0
u_bbuf2    (11.52, 748.44)       west column  MX
u_bbuf3    (11.52, 948.78)       west column  R0
=========  ====================  ===========  ===========

The channels at the two ends of the column are 100 um deep, against the
release's 80 um, because in the trials their mouths carried about twice the
release's nets. The column sum is the core height less two survivor memories
with their 100 um channels, four burst buffers and two shared 80 um channels:
1,273.86 - 2 x 218.78 - 4 x 118.78 - 160 = 201.18 um between the pairs, against
415.06 um in the release. After each macro is snapped to the row grid, 202.52 um
stand between the upper edge of u_bbuf1 and the lower edge of u_bbuf2, which
still holds the 100.80 um span of the west ports and two halos. The gap between
the survivor memories falls from 613.60 to 357.76 um.

After snapping, the channels are 100.46 um in front of the south survivor
memories, 77.78 and 81.56 um shared by the two burst-buffer pairs, and 98.86 um
in front of the north-west survivor memory. Halos are the release's 7.56 um,
and the soft blockages in front of the survivor memories' pins reach 20 um
beyond them, as in the release. In the burst buffers' shared channels the
blockages reach 10 um, which leaves 42.66 and 46.44 um of rows between the
facing buffers, against 22.66 and 26.44 um with 20 um bands. With 20 um bands
the first global route overflowed where the buffers' own registers, finding no
room between the bands, were placed across the column and wired round it (run
record Compact derivative, trial to global route).

Pin registers and channel density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that drive an SRAM's inputs or capture its outputs, with the
clock gates that clock only them, are placed in a region just beyond the soft
blockage in front of the SRAM's pins. The placement script finds them from the
macro's pins and finds the side from its orientation. A region is as deep as
its cells need at half density, in whole rows, and two facing burst buffers
split their channel at the row nearest its middle. The placer keeps other cells
out of a region, so the regions are kept small:

=====================  ==============  ==============  ==========  ======
Macros                 Cells (each)    Area (um2)      Depth (um)  Fill
=====================  ==============  ==============  ==========  ======
u_bbuf0 to u_bbuf2     78              4,855           18.90       62%
u_bbuf3                78              4,855           22.68       51%
u_smem0 to u_smem3     141             8,889           22.68       50%
=====================  ==============  ==============  ==========  ======

The rest of the two end channels, from the core edge to the column's east halo,
is held to 50% density by a partial blockage, so that mainly the traceback
engines and the buffers of the macros' own nets are placed there. In the first
trial the south channel held 329 synthesized logic cells, lane and scheduler
cells among them, and 47 SRAM inputs were driven from registers behind their
macro, through the die's west margin (design review, K-7 and K-8).

Pins
~~~~

Each edge keeps the order of the release's ports along it, read from
``flow/floorplan_release_1_1.txt``. The bands are those of the release rule,
measured on this outline. Within its band a side keeps the release's spacing,
centred. Where the release's span does not fit, as on the north and south
edges between the closer survivor memories, the spacing is scaled down
until it does. Every pin stands on a track of its layer, at least two tracks
from the one before, with its centre 0.36 um inside the die:

=======================  =====  ======  =====================  ======================
Ports                    Edge   Layer   Band (um)              Placed (um)
=======================  =====  ======  =====================  ======================
35 ``smp_*``             west   Metal3  y 545.92 to 748.44     y 596.82 to 697.62
70 ``frm_*``, ``trk_*``  east   Metal3  y 490.77 to 809.23     y 572.04 to 727.44
88 ``ahb_*``, ``hclk``,  north  Metal2  x 803.56 to 1,146.20   x 804.96 to 1,144.32
``hresetn``
20 ``scan_*``, ``clk``,  south  Metal2  x 803.56 to 1,146.20   x 804.00 to 1,145.76
``rst_n``
=======================  =====  ======  =====================  ======================

The west and east sets keep the release's spans of 100.80 and 155.40 um. The
north span of 597.12 um is scaled to 339.36 um and the south span to 341.76 um,
and neighbours on those edges stand 0.96 um apart or more. ``clk`` enters at
x = 804.00 um and ``hclk`` at x = 920.64 um. Every port's place is in
``flow/floorplan_compact.txt``, which ``make floorplan-reference VARIANT=compact``
writes from the floorplan DEF.

Power grid and IR feeds
~~~~~~~~~~~~~~~~~~~~~~~

The grid has the release's layers, widths and pitches. Only the via stacks
from the rails to the TopMetal1 straps differ: the release's fill the 5 um
strap with 12 cuts on every layer at every row, which leaves about 4 vertical
tracks a gcell under each strap, and in the derivative's trials most of the
global route's overflow stood in those strap columns. The derivative's stacks
are two cuts wide. With 20 ohm a cut on Via1 to Via4, a stack then has about
42 ohm, 0.7 mV at the 17 uA that a rail brings it.

The outline holds 19 TopMetal1 straps of each net, from x = 59.42 to
1,929.22 um and y = 10.71 to 1,285.83 um. The chip feeds them at its TopMetal2 crossings every
200 um, one pitch in from each strap end, at y = 210.71, 410.71, 610.71, 810.71,
1,010.71 and 1,085.83 um: 114 points on each net
(``signoff/ir_sources_compact.toml``). The fragment with the strap ends alone
holds 38 points on each net (``signoff/ir_sources_compact_ends.toml``). Both are
written by ``make ir-sources VARIANT=compact`` from the grid stage's DEF. The
straps do not move after that stage: in the release, the grid stage's DEF gives
the same feed points as the final DEF.

At the release's sizing of 100 mW (83 mA), the smaller core draws
33.8 nA/um2. Fed at the two ends of a 1,275 um strap only, the middle of a strap
drops J x pitch x Rsq / width x H^2 / 8, which is 2.9 mV, against 36 mV (3%)
allowed. The crossings cut that further.

Placement density
~~~~~~~~~~~~~~~~~

The placer's free area is the rows left after the macros and their halos cut
them, 1,816,008 um2 (638,364 um2 cut from 2,454,372 um2), less the soft
blockages that it counts as blocked. Those are drawn as 96,090 um2 with 20 um
bands, and the placer counts 93,955 um2 of them: its free area was 1,722,053 um2
with a least density of 0.603 (placement stage of commit 15c78ef), and
1,737,802 um2 and 0.598 with the 10 um bands of the burst buffers (commit
1781e9f). The cells thus fill about 0.60 of it, against 0.43 in the release, so
the release's density of 0.60 does not fit.

The density is derived from the final fill, not from the placed cells. The
tree, hold and repair cells took release 3.1 from 1,039,000 um2 to 1,168,069 um2
of cells (its sign-off record), and the derivative's first trial ended its
global route with 1,166,661 um2, about 67% of the free area. Global placement
therefore pads every cell by one site on its right, about 8% of the cell area
at a mean cell width of 5.9 um, at a target density of 0.70, so that the room
kept by the padding is there for the cells that come later. The regions of the
pin registers take another 104,000 um2 of rows from the other cells and the
half-density caps about 17,000 um2, which leaves 1,616,725 um2 and a least
density of 0.660 with the padding (placement stage of commit 6a5d49f).

Global placement is not routability-driven in the derivative. In the trials
that setting moved the registers enough to fail the tree stage's check of the
SRAM taps, and the padding and the channels' regions and caps now keep the
mouths free.

Routability is judged at the global route stage (``make groute
VARIANT=compact``) before any detailed routing. After that stage no gcell edge
may exceed the router's adjusted capacity, its report may show no slew or
capacitance violation, and the stage stops on a violation at an SRAM pin. The
detailed route must then end with no router violation.

Clocks
~~~~~~

The derivative takes over the clock plan of release 3.1 (section Clock entry
and SRAM clocks above, and the integration notes, section Clocks) with its
targets at the slow corner: a ``clk`` spread of at most 0.30 ns (0.15 ns at
the fast corner), at most 0.55 ns from the earliest early to the latest late
arrival, and a mean no later than release 3.1's 2.160 ns. The ``hclk`` mean
stays within 0.05 ns of ``clk``'s at both corners after the balance stage. The
``hclk`` spread and the tree's power stay listed as missed in release 3.1.

Every SRAM hangs on its own branch through a tap. In the trials most taps went
onto a clock gate's output, the earliest net of a branch, and each tap there
delayed the whole branch by about 0.02 ns, because the gate drives weakly. The four burst buffers sit behind the loader's one gate, 339 to 438 um
from their clock pins, and their four taps widened the ``clk`` registers'
spread by 0.050 ns against the tree stage's limit of 0.02 ns. The derivative
therefore keeps the taps off the gates' outputs, on the first buffer after a
gate at the earliest, and lets SRAMs of one branch share a tap where the
buffer's fanout allows no more. The tap is an ``sg13g2_buf_8``, since it loads a
strong buffer and drives up to four SRAM buffers. The tree stage of commit
c471af4 on the placement of commit 6a5d49f gave:

=====================  ==========  ============  =========  ============
SRAM                   Clock (ns)  Branch (ns)   Lead (ns)  Gate (um)
=====================  ==========  ============  =========  ============
u_bbuf0 to u_bbuf3     1.72-1.75   2.17          0.42-0.45  279-357
u_smem0                1.64        2.17          0.53       317
u_smem1                1.68        2.16          0.48       350
u_smem2                1.73        2.17          0.44       354
u_smem3                1.69        2.15          0.46       303
=====================  ==========  ============  =========  ============

The gate column gives the distance from the branch's clock gate to the SRAM's
clock pin. The registers' spread was 0.137 ns before the taps and 0.142 ns
after, so the tree stage's limit of 0.02 ns stays as in the release. The SRAMs
now lead their branches by 0.42 to 0.53 ns against the release's aim of 0.7 ns,
and hold repair adds the difference at their inputs.

Checks
~~~~~~

``make floorplan-check VARIANT=compact`` holds the derivative to
``signoff/monazite_dem_compact.limits.toml`` and its own reference. In place of
the 52% rule and the aspect setting, the outline check holds the die to the
slot within 1 nm and to the limits' die area, the core origin to (11.52,
11.34) um, each far margin to three rows plus less than one row or site, and
every row to the site and track grid. Utilization is reported for
information. ``make floorplan-slot-fails VARIANT=compact`` requires the check
to fail on ``tests/cases/floorplan_slot_even_margins.def``, the same die with
the leftover split evenly (written by ``scripts/make_floorplan_case.py --case
even_margins``), and ``make floorplan-reference-fails VARIANT=compact`` on its
reference with ``smp_valid`` moved by 10 um. The release's check, run on the
derivative's grid stage, fails it on the 52% rule (65.6% against at most 53%)
and on the die and the ports that moved from release 1.1's places.

``make own-checks VARIANT=compact`` runs the derivative's checks at 6.25 ns in
``build/compact``: scan shift and capture, the four-state reset, test enables,
power, the balance stage's bad input, the clock tree report and these
floorplan checks on the routed layout. ``make groute-sram-pins-fails
VARIANT=compact`` requires the routing stage to stop on a slew violation at an
SRAM pin.
