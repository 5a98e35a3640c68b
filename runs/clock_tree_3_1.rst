Clock tree of release 3.1
=========================

Release 3.0's ``clk`` registers arrived over 0.711 ns at the slow corner and
0.359 ns at the fast corner, against 0.296 and 0.142 ns in release 2.0, built
by the same scripts. We measured where the spread comes from before changing
the tree, wrote the plan below from those figures, and then built the tree to
it.

The figures come from ``scripts/clock_tree.tcl``, which reads the final DEF,
the extracted parasitics of one corner and the functional constraints in a
session of its own, walks each clock from its port through every buffer and
gate, and writes a row for every register, SRAM and tree cell.
``scripts/clock_tree.py`` summarizes the rows (``make clock-tree``). A
register's arrival is midway between its early and late arrival with the 5%
derates, as in the integration notes' Clocks table, whose 3.0 figures the
script reproduces to the picosecond.

Cause, on release 3.0's final layout
------------------------------------

Run on the layout of commit 8c29704, rebuilt from an empty build folder (final
DEF SHA-256 389cc503..., as released)::

    clock  corner  registers  earliest  mean   latest  spread  earliest-to-latest
    clk    slow       10,493     1.942  2.209   2.892   0.711   0.951
    hclk   slow          267     2.094  2.254   2.393   0.074   0.299
    clk    fast       10,493     0.783  0.913   1.242   0.359   0.459
    hclk   fast          267     0.881  0.954   1.012   0.037   0.131

The late end is one gated branch. The 440 registers behind the loader's root
gate (``u_clk_ctrl.u_gate_loader``), the loader and the four burst buffers,
arrive at 2.59 to 2.76 ns, while every other branch lies between 2.04 and
2.35 ns::

    gates  unit of the last gate  registers  earliest  mean   latest
    0      ungated                       29     2.044  2.138   2.180
    2      u_bbuf0 .. u_bbuf3        4 x 72     2.590  2.691   2.755
    2      u_loader                      59     2.653  2.687   2.717
    2      u_frame                    3,257     2.099  2.177   2.258
    2      u_trk_out                  2,175     2.099  2.155   2.213
    2      u_smem0 .. u_smem3       4 x 128     2.198  2.279   2.353
    2      u_trace0 .. u_trace3     4 x 198     2.147  2.269   2.344

The earliest registers are the ungated ones at the root gates
(``u_clk_ctrl.enable_trace_q``, the reset synchronizer) at 2.04 to 2.06 ns,
10 buffers from the port, and the frame unit's slot flags at 2.10 ns.

The tree builder did not make this spread. We rebuilt 3.0's clock tree stage
from its placement with a database written after each step, and measured each
on the flow's wire estimates (slow corner)::

    step of the clock tree stage            clk spread  mean
    after the tree builder                       0.147  2.206
    after the hclk balance and SRAM taps         0.561  2.228
    after repair (end of the stage)              0.585  2.229
    final layout, extracted                      0.711  2.209

The SRAM taps of DR-5 added 0.41 ns. The loader's root gate, an
``sg13g2_slgcp_1``, drove the branch's ``sg13g2_buf_16`` and, after the taps,
four more copies of that buffer on the same output, one for each burst
buffer's early clock: 80 fF on the weakest gate of the kit. The gate's delay
to the branch went from about 0.25 ns, as at the other root gates, to 0.547 ns,
and the whole branch with it. The other root gates with an SRAM tap carry one
``sg13g2_buf_8`` and lose 0.03 to 0.06 ns.

Neither did the tree spend skew on timing. Of the registers off the mean, only
one needs its lateness at 6.25 ns: ``u_bbuf1.rd_data[0]``, 0.515 ns late, with
0.424 ns of setup slack on its SRAM read, which would be -0.091 ns at the mean.
No register needs its earliness. Those figures are first order: each register
is moved to the mean with the other ends of its paths held. The late branch
did buy hold: the burst buffers' write data registers sit in it, and their
SRAMs' lead on them grew with it, so those inputs needed no hold cells.

``hclk`` has 267 registers behind one buffer chain (the scan balance) and four
gates, and spreads 0.074 ns at the slow corner, against 0.015 ns in release
2.0. Its tree is built in the same call as ``clk``'s.

Clock plan
----------

The plan keeps release 2.0's gates, enables and SRAM clock advance, and
changes how the tree is built and balanced:

- **SRAM taps.** An SRAM's early clock never loads a tree net with more than a
  small buffer. Where the SRAM's clock pin lies beyond 100 um of the chosen
  net's driver, an ``sg13g2_buf_2`` on that driver's input (or on the net)
  drives an ``sg13g2_buf_8`` at the same place, which drives the SRAM's wire.
  The stage fails if the taps widen the registers' spread by more than 20 ps.
  The lead stays 0.7 ns at the slow corner, so the hold cells at the SRAM
  inputs should not grow.
- **Tree builder.** A skew limit of 0.2 ns, under which the builder reports
  that it finds no skew worth spending on purpose, and a slew aim of 0.18 ns at
  the registers in place of the stock 84 ps. The slower aim gives about 800
  fewer clock buffers and 0.17 ns less insertion delay, and stays far under the
  libraries' and sign-off's transition limits.
- **Balance across the gating levels.** The builder balances the branches
  behind root, unit and wrapper gates coarsely, so a leaf trim follows it: each
  leaf net's registers are brought within 50 ps of the median register by a
  delay buffer at an early leaf's driver or a stronger driver at a late one,
  pass by pass. ``hclk``, with 42 leaves, is trimmed a leaf at a time with
  buffers of its own against its 90th percentile, within 10 ps, because
  resizing a driver of a small tree moves its other leaves. Trim buffers are
  kept from later repairs.
- **Gates.** Root gates stay in their row near the die's centre and unit gates
  next to their registers, as placed. Their enables come from registers one
  cycle ahead, so the tree's insertion delay ahead of a gate is the setup
  budget of its enable, as before.
- **Scan shift.** The ``hclk`` balance chain follows ``clk``'s new mean, since
  the chain is sized after the trim from the registers' arrivals at both
  corners.
- **Order.** Tree, leaf trim, ``hclk`` balance chain, SRAM taps, repair.
- **Skew targets after routing:** at most 0.30 ns at the slow corner and
  0.15 ns at the fast corner for ``clk``, 0.55 ns from earliest early to
  latest late, a mean no later than 3.0's 2.209 ns, and 0.03 ns for ``hclk``.

Build
-----

Each trial below rebuilt the tree stage from the same placement in a build
folder of its own and was judged on the stage's database with the flow's wire
estimates (``scripts/clock_tree.tcl`` on the stage's database), and the
promising ones after routing. Spread and mean are the slow corner's::

    trial                                        stage spread  stage mean  routed spread slow / fast
    release 3.0 (tree, then 3.0 taps)                   0.585       2.229   0.711 / 0.359
    light taps, stock builder                    stage failed: taps widen the spread by 0.057
    skew limit 0.08 ns, stock slew aim                  0.137       2.273   -
    skew limit 0.1 ns, slew aim 0.18 ns                 0.214       2.061   0.324 / 0.183
      + leaf trim of clk                                0.140       2.064   0.276 / 0.132
      + fine trim of hclk (layout 3.1a)                 0.139       2.064   0.265 / 0.129
    skew limit 0.2 ns, slew aim 0.13 ns, trims (3.1)        -           -   0.225 / 0.101
    slew aim 0.13 ns without the skew limit      trim did not settle: 302 buffers, 0.186 at the stage
    stock slew aim with the 0.2 ns limit         builder's latency 2.30 to 2.44 ns, 0.2 ns later than 3.0's

The skew limit does not tighten the builder's balance: at 0.08, 0.1, 0.12 and
0.2 ns it built the same tree for a given slew aim, and at 0.2 ns it reported
that it found no skew worth spending on purpose. The slew aim decides the
tree. At 0.18 ns it gave 800 fewer buffers and 0.17 ns less insertion delay
than the stock 84 ps, but gate clock pins reached 0.154 to 0.162 ns at the
typical corner, over sign-off's 150 ps (finding C-4), and the clock tree drew
11.940 mW against release 3.0's 11.385 mW at 140 MHz, four slots, typical:
fewer buffers, but each with slower edges. The release takes 0.13 ns.

The leaf trim moved 127 early leaves of ``clk`` by a ``sg13g2_buf_1`` and
gave 231 late leaves a stronger driver, in 7 passes, and the taps then widened
the spread by 0.002 ns. Routing still adds about 0.1 ns to the spread, as in
release 3.0, which the trim does not see.

Results
-------

Measured by ``make clock-tree`` on the final layout of commit 122736e (final
DEF SHA-256 47e1271c...), as the Clocks table measures::

    clock  corner  registers  earliest  mean   latest  spread  earliest-to-latest
    clk    slow       10,493     1.944  2.160   2.384   0.225   0.441
    hclk   slow          267     2.367  2.555   2.717   0.096   0.350
    clk    typ        10,493     1.248  1.404   1.536   0.149   0.287
    hclk   typ           267     1.482  1.600   1.701   0.060   0.219
    clk    fast       10,493     0.850  0.959   1.046   0.101   0.196
    hclk   fast          267     0.998  1.079   1.148   0.043   0.150

========================================  ============  ===========  ========
Target                                    release 3.0   release 3.1  limit
========================================  ============  ===========  ========
``clk`` spread, slow                      0.711 ns      0.225 ns     0.30 ns
``clk`` spread, fast                      0.359 ns      0.101 ns     0.15 ns
earliest early to latest late, slow       0.951 ns      0.441 ns     0.55 ns
mean ``clk`` insertion, slow              2.209 ns      2.160 ns     2.209 ns
``hclk`` spread, slow                     0.074 ns      0.096 ns     0.03 ns
clock-pin slew, typical (sign-off)        not recorded  87.7 ps      150 ps
tree cells of both clocks, gates aside    3,363         2,942        none
hold cells in all (named by hold repair)  1,329         928          not more
hold cells at SRAM inputs                 377 on 316    392 on 333   not more
setup at 6.25 ns, flow's final report     +0.262 ns     +0.368 ns    0
========================================  ============  ===========  ========

The SRAM hold count comes from the sign-off-like extraction of
``make paths-forecast``. The pictures below show the ``clk`` arrivals by
location at the slow corner, before and after, with blue early and red late
at 0.35 ns either side of each layout's mean. Both are generated by ``make
clock-tree`` from its sink table of the slow corner. The first shows release
3.0's layout (final DEF SHA-256 389cc503...), from the sink table that
gives the release 3.0 column above. The second shows the main line's release 3.1 layout
(final DEF SHA-256 1d21fce8...), whose ``clk`` figures at the slow corner are
those in the release 3.1 column above.

.. image:: ../doc/images/clock_arrivals_3_0.png
   :width: 440
   :alt: clk register arrivals of release 3.0 by location

.. image:: ../doc/images/clock_arrivals_3_1.png
   :width: 440
   :alt: clk register arrivals of release 3.1 by location

Missed targets
--------------

- ``hclk`` spread, 0.096 ns against 0.03 ns. Tried: the builder's skew
  limit (0.033 ns at the tree stage, but only with the stock slew aim, which
  makes ``clk`` 0.2 ns later), a leaf trim with resized drivers (it swings on
  a tree of 42 leaves: 0.223 ns), and trims by buffers of its own (0.090 ns at
  the stage, 0.124 and 0.096 ns routed). A buffer's delay is coarser than the
  band, the builder takes one slew aim for both clocks, and the trim does not
  see routing.
- Hold cells at the SRAM inputs, 392 on 333 against 377 on 316. Tried: light
  taps with the 0.13 ns repair margin (471 on 365), an advance of 0.9 and
  1.0 ns with an ``sg13g2_buf_16`` behind the tap (the SRAM clocks came no
  earlier, 1.43 to 1.61 ns, and the stage failed its spread check), a margin
  of 0.10 ns (393 on 327), and near SRAMs on the tap alone with a margin of
  0.08 ns (392 on 333). The earliest point of a gated branch is its gate's
  output, and any load there delays the whole branch, which is what made
  release 3.0's burst-buffer branch late and its hold cheap.
- Clock tree power, four slots, typical: 12.569 mW at 140 MHz and 14.342 mW
  at 160 MHz against release 3.0's 11.385 and 12.997 mW (record Release 3.1
  candidate build). Measured at two slew aims, 0.18 ns (11.940 mW at
  140 MHz, but over sign-off's clock-pin slew) and 0.13 ns. The stock aim
  with the skew limit put the tree 0.2 ns later at the tree stage and was not
  routed or priced. The cells between the root and the unit gates grew from
  589 to 793.
- ``hclk`` lags ``clk`` by 0.395 ns at the slow corner and 0.120 ns at the
  fast corner after routing (release 3.0: 0.045 and 0.041 ns), because the
  balance chain is sized on the tree stage's estimates. Shift hold is met in
  the flow (+0.060 ns, fast).

So the tree targets are not all met, and release 3.0 stays the signed-off
release while 3.1 is a candidate.

Clock power between the root and the unit gates
-----------------------------------------------

The candidate's tree draws more than release 3.0's: 12.569 against
11.385 mW at 140 MHz with four slots busy (typical corner, ``make power``),
and the whole rise is in the cells with one gate above them. We measured
that level root gate by root gate on the candidate's final layout (commit
122736e, final DEF SHA-256 47e1271c...) and on release 3.0's and 2.0's
layouts, each rebuilt from an empty build folder by ``make layout`` at its
own commit (8c29704, DEF 389cc503...; 3dfcf3c, DEF 611de259..., both as
released). Each layout's instance power comes from ``make power`` at its own
commit, whose clock tree columns reproduce the released 11.385 and
11.012 mW. ``make clock-levels`` (``scripts/clock_levels.py``) joins that
power with the tree tables of ``make clock-tree`` (typical corner) and the
routed lengths in the DEF.

For each root gate, the trunk is every tree cell between it and its unit
gates, and the leaf cells are the tree cells below it that reach only
registers and SRAMs. A trunk cell balances delay rather than drives load when
it drives one load over less than 50 um of wire, or is a trim buffer. Power
is split into the cells' internal power and the switching of the wire and
pins that each cell drives::

    candidate 3.1     unit   median  trunk  balancing  trunk    trunk mW             leaf   leaf
    root gate         gates  um      cells  cells      wire mm  internal  switching  cells  mW
    g_trace[0]           12     396      6          2     2.36     0.057      0.072     29  0.230
    g_trace[1]           12     417      6          2     2.43     0.067      0.071     12  0.142
    g_trace[2]           12     296      5          0     2.38     0.057      0.076     23  0.205
    g_trace[3]           12     453      6          2     2.56     0.062      0.085     34  0.247
    u_gate_frame        537     375    128         10    25.72     1.064      1.288     29  0.243
    u_gate_gain          11     160      5          2     1.40     0.046      0.051      8  0.062
    u_gate_lanes          4      96      5          2     0.28     0.030      0.012      6  0.046
    u_gate_loader        14     371      9          3     4.25     0.088      0.132     25  0.190
    u_gate_out           74     323     21          1     5.26     0.217      0.223     32  0.244
    u_gate_seed          17     155     16         10     1.33     0.112      0.063     13  0.079
    all                 705            207         34    47.97     1.799      2.073    211  1.686

    all root gates    trunk  balancing  trunk    trunk mW             leaf   leaf    frame trunk
                      cells  cells      wire mm  internal  switching  cells  mW      cells, mm, mW
    release 2.0         163         19    40.33     1.265      1.800    114  1.159   102, 20.43, 1.758
    release 3.0         158         16    39.83     1.379      1.807    123  1.356   101, 19.18, 1.877
    candidate 3.1       207         34    47.97     1.799      2.073    211  1.686   128, 25.72, 2.352

(The distance is from the root gate to its unit gates, median.) Against
release 3.0, the candidate's trunks draw 0.686 mW more and its leaf cells
0.330 mW more, and the tree above the root gates, which idle draws, is the
same (85 cells and 1.047 mW against 87 and 1.107 mW). Three things stand
out:

- **The frame unit's trunk is half of it.** ``u_gate_frame`` drives 537 unit
  gates, the per-write gates of the frame unit's stores and FIFO entries,
  spread over 750 by 980 um. Its trunk is 25.7 mm of wire and 128 buffers,
  and its last level alone, 101 buffers that each reach 5.3 gates over
  19.1 mm, draws 1.890 mW. Release 3.0's last level was 87 buffers and
  12.8 mm. The candidate's slower slew aim gave fewer and larger clusters.
- **Wire above a unit gate costs five to seventeen times wire below it.**
  The frame trunk draws 0.091 mW a millimetre, the 52.9 mm below the frame's
  unit gates 0.016 mW, and below the output unit's gates 0.005 mW: most unit
  gates open rarely, while a root gate's branch runs at nearly every cycle
  with four slots busy. The lanes' and gain's stage gates are the exception
  (0.10 and 0.08 mW a millimetre below them).
- **Balancing is a small part of the trunk** (34 of 207 cells), but the leaf
  trim is not: its 127 ``clk`` and 28 ``hclk`` delay buffers draw 0.631 mW in
  all, and 231 drivers were upsized, which were not priced apart because the
  builder's own size is not kept.

Release 2.0 reached a spread of 0.296 ns with 163 trunk cells because its
builder ran at the stock slew aim with nothing on the root gates' outputs but
the tree: no trim, no tap on a gate's output, and repair at 7.142 ns. Its
spread is what the builder's balance gives after routing. Release 3.0 kept
that tree and hung four full-size buffers on the loader's root gate, which
made its spread 0.711 ns, and the candidate bought the balance back with a
slower slew aim, larger clusters and the leaf trim, which is where its
power went.

hclk after routing
------------------

The tree stage sizes the ``hclk`` balance chain on its wire estimates, and on
the candidate's final layout ``hclk`` lagged ``clk`` by 0.395 ns at the slow
corner and 0.120 ns at the fast corner (``make clock-tree``). A new stage
after routing, ``flow/clock_balance.tcl`` (``make balance``, part of ``make
layout``), sizes the chain again on the extracted routes.

A chain buffer (``sg13g2_buf_2``) delays ``hclk`` by 0.101 ns at the slow
corner and 0.043 ns at the fast corner, a ratio of 2.35, close to the 2.37 to
2.40 by which ``hclk``'s arrival at every tree cell scales. ``clk``'s tree
scales by only 2.25 (2.160 against 0.959 ns), so the gap scales by 3.3, and
removing chain buffers alone meets the 0.05 ns limit at both corners only for
3.4 to 4.0 buffers. Three whole buffers leave about +0.064 ns slow and -0.018 ns fast,
four about -0.044 and -0.064 ns. The last chain buffer drives 163 um of wire
to the tree's root (``clkbuf_0_hclk``, ``sg13g2_buf_16``), whose input slew was
0.134 ns at the slow corner. A stronger last buffer takes more off the slow
corner than off the fast one, by a ratio of 3 to 4, so a removal count and a
size for the last buffer together fit both corners.

The stage works as follows:

- It extracts the routed database as the finishing stage does and takes the
  mean register arrivals at both corners as the clock report takes them.
- It prices removals at the port end by the chain's own stage delays,
  additions by their mean, and each size of the last buffer by trying it on
  the routed parasitics, and picks the plan with the smallest larger gap.
- The changed buffers are legalised with every other cell locked, only their
  nets are rerouted, and the stage measures again. It takes up to three rounds
  while the larger gap exceeds 0.03 ns.
- It fails if either gap exceeds 0.05 ns, if hold at the fast corner is
  negative in either mode, if setup at the slow corner is negative at
  6.25 ns, or if the router leaves a violation or an antenna net. Any figure
  that it cannot read fails it too.

On this layout it removed three buffers and made the last one an
``sg13g2_buf_16``, with gaps of +0.011 and -0.029 ns foreseen and +0.020 and
-0.027 ns measured. From the stage's report (``build/balance/balance.rpt``)::

    ns                             before    after
    hclk - clk slow                +0.396   +0.020
    hclk - clk fast                +0.120   -0.027
    shift hold hclk to clk         +0.287   +0.148
    shift hold clk to hclk         +0.125   +0.279
    cells removed 3, added 0, resized 1
    nets rerouted 3: hclk hclk_balance11025 hclk_balance11024
    hold worst 0.060 ns (fast), 0.060 ns (shift_fast); setup worst 0.368 ns (slow)
    router violations 0, antenna nets 0

The removed cells are ``hclk_balance11050``, ``hclk_balance11052`` and
``hclk_balance11054``, and their output nets went with them.
``hclk_balance11032`` became an ``sg13g2_buf_16`` and was legalised 28.6 um
away, and no other cell moved. The stage took 41 s within ``make layout
THREADS=4`` at commit 3240bb6, which rebuilt the layout from the floorplan in
4 min 38 s because the settings changed. The routed DEF came out
byte-identical to the candidate's.

Measured by ``make clock-tree`` on the final layout of commit 3240bb6 (final
DEF SHA-256 1d21fce8...), against the candidate (commit 122736e):

============================================  ===========  ===========
Figure                                        122736e      3240bb6
============================================  ===========  ===========
``hclk`` mean, slow                           2.555 ns     2.179 ns
``hclk`` mean, fast                           1.079 ns     0.932 ns
``hclk`` minus ``clk``, slow (limit 0.05)     +0.395 ns    +0.019 ns
``hclk`` minus ``clk``, fast (limit 0.05)     +0.120 ns    -0.027 ns
``hclk`` minus ``clk``, typical (no limit)    +0.196 ns    -0.032 ns
``hclk`` spread, slow                         0.096 ns     0.096 ns
``clk`` mean, slow                            2.160 ns     2.160 ns
``clk`` spread, slow                          0.225 ns     0.225 ns
hold at the fast corner, func and shift       +0.060 ns    +0.060 ns
setup at 6.25 ns, flow's final report         +0.368 ns    +0.368 ns
============================================  ===========  ===========

``make paths-forecast`` on the same layout gave setup +0.375 ns at 6.25 ns,
hold +0.041 ns at the fast corner and 392 hold cells on 333 SRAM inputs. It
was not run on the candidate's layout in this build folder.

``make clock-balance-fails`` holds the stage to a target of 1 ps and requires
its failure::

    [ERROR FLW-0084] hclk is off clk by more than 0.001 ns: +0.020 ns slow, -0.027 ns fast

A trial copy of the stage that first removed eight chain buffers (not
committed) checked the rounds and the additions. From -0.433 and -0.227 ns
the first round added five buffers and made the last an ``sg13g2_buf_4``,
foreseen +0.024 and -0.029 ns but measured +0.049 and -0.021 ns, since the
added buffers came out slower than the chain's mean stage. The second round
made the last buffer an ``sg13g2_buf_16`` and reached +0.024 and -0.025 ns,
and the shift hold from ``hclk`` to ``clk`` went from -0.043 to +0.149 ns.

Not run: sign-off, ``make paths-160`` (it reads the sign-off run's
parasitics), the own checks, the hand-off and the ECO flow, whose finishing
step now reads the database named by ``FINISH_DB`` (checked with ``make -n``
only). The stage needs at least two chain buffers to price its plan, removes
buffers only at the port end and sizes only the last one, and its best plan
on this layout leaves 0.023 ns of the limit at the fast corner. The
integration notes' Clocks table and their scan-shift paragraph still give the
candidate's figures until the hand-off is written again.

Clock power plan
----------------

The figures above say where the candidate's extra milliwatt went: the slew
aim of 0.13 ns made the builder's tree above the unit gates heavier (205
``sg13g2_buf_8`` between the root gates and the unit gates straight from the
builder, against 148 at the stock aim, on the candidate's placement), and the
leaf trim then added 155 buffers and upsized 231 drivers, mostly on the same
level. The fewer buffers of the slower aim are below the unit gates, where
they cost little. On the candidate's placement the builder alone gives
(late arrivals with the 5% derate, tree stage estimates, ``clk`` registers)::

    slew aim        registers' mean  spread  sg13g2_buf_16 / _8 / _4 with one gate above
    stock, 84 ps    2.316            0.154   37 / 148 / 396
    0.10 ns         2.405            0.157   45 / 230 / 395
    0.13 ns (3.1)   2.380            0.200   42 / 205 / 441

The stock aim is also the earliest and the tightest. The builder's spread
lies between the unit gates' groups of registers, not inside them: the
registers' arrivals spread with a standard deviation of 0.025 ns, and the
means of the groups behind each gate path account for 0.024 ns of it.

The plan changes the tree's structure between the root and the unit gates,
and puts the builder back to the aim of releases 2.0 and 3.0:

- **Unit gates at their branch points.** After the builder, every gate below
  a root gate moves next to the tree buffer that drives it, with the buffers
  that it drives, so that the last level of each root gate's trunk is a short
  net and the distance to the registers is wired below the gate, where it
  runs only when the gate opens. On the candidate's tree this cut the frame
  trunk's estimated length from 21.5 to 12.5 mm. Root gates stay where the
  placer put them: a root gate moved next to its driver shifts its whole
  branch, and in a trial that moved every gate the trim did not settle
  (2,959 buffers) and the stage failed its spread check at 0.585 ns. A gate
  moved without the buffers that it drives is slow on the longer wire (up
  to 0.50 ns from clock to gated clock in a trial). Idle power: none moves,
  since every root gate is closed at idle.
- **The builder's stock slew aim** in place of 0.13 ns, which brings the
  tree above the unit gates back to release 3.0's cells and leaves the
  clock-pin slew at the stock 84 ps aim. Idle power: the tree above the root
  gates is the builder's either way (85 to 87 cells).
- **SRAM taps never on a gate's output.** A tap is not hung on a net that a
  clock gate drives, nor on the input of a buffer that a gate drives. On the
  stock tree, the four burst buffers' taps on the loader's gate output made
  364 registers of the loader and burst buffers up to 0.082 ns late, and the
  stage failed its spread check.
- **The trim only where it pays.** The trim works on the tails: a band of
  0.07 ns around the median in place of 0.05 ns, since the stock tree leaves
  0.15 ns before the taps. Its buffers and resized drivers are counted in the
  record, and the ``hclk`` fine trim stays (28 small buffers, 0.069 mW).
- **``hclk`` after routing** by the balance stage above.

Directions weighed and not taken, with the figures that decided them:

- Unit gates near their root gate: the frame unit's 537 gates lie a median
  375 um from it, which would put about 200 mm of wire below the gates at
  0.016 mW a millimetre, 3.2 mW, against its trunk's 2.35 mW.
- Groups of unit gates placed together before the builder: tried first, the
  builder's clusters of eight did not follow the groups (their last-level
  nets still spanned 138 um), the frame trunk kept 26.2 mm and the tree drew
  13.193 mW, with idle at 2.529 mW.
- Group buffers of the flow's own ahead of the builder: the builder builds a
  tree on each group net too (443 frame trunk cells in a trial).
- A slew aim of its own above the unit gates: the builder takes one aim for a
  call, and a second call rebuilds the first tree.
- Shared trunks above the root gates: they would lengthen the tree that runs
  at idle, and the trunks below the root gates cannot be shared, since each
  is gated apart.

Targets after routing are those of the release: the clock tree column below
11.385 mW at 140 MHz and 12.997 mW at 160 MHz, idle at most 2.5 mW and the
one-slot ratio at most 35%, the ``clk`` spread at most 0.30 ns slow and
0.15 ns fast, earliest to latest at most 0.55 ns, mean at most 2.209 ns, and
``hclk``'s mean within 0.05 ns of ``clk``'s at both corners.

Clock power, build
------------------

Each trial rebuilt the layout from the placement in a build folder of its
own (``make layout``, six threads), with the changes of the trial as
uncommitted edits of ``flow/cts.tcl``, ``flow/settings.tcl`` and the tree
builder's options on commit 43f76cb (trials before H5) or e3ed085 (H5 on,
with the ``hclk`` balance stage). Power is ``make power`` at 140 MHz on the
trial's final layout (four slots, typical, clock tree column), and the
spreads are ``make clock-tree`` after routing::

    trial                                             clock tree  clk spread     mean   idle
                                                      mW          slow / fast    slow   mW
    candidate 3.1 (aim 0.13 ns, trim band 0.05)       12.569      0.225 / 0.101  2.160  2.001
    A  unit gates grouped by eights before the tree   13.193      0.189 / 0.106  2.191  2.529
    B  every gate next to its tree buffer             stage failed: trim did not settle, 0.585 ns
    C  unit gates moved without their buffers         stopped: 2,166 trim buffers at the stage
    D  only gates without a buffer below moved (305)  12.415      0.233 / 0.100  2.170  2.001
    G  no clk trim                                    stage failed: taps widen the spread 0.036 ns
    H1 stock aim, trim band 0.05                      stopped: the trim swung, 0.257 ns at the stage
    H2 stock aim, band 0.07, candidate's taps         stage failed: taps widen the spread 0.073 ns
    H3 stock aim, band 0.07, no tap on a gate's net   not priced  0.241 / 0.151  2.180  -
    H4 H3 and unit gates moved with their buffers     11.639      0.293 / 0.166  2.160  2.053
    H6 H4, a move kept within 15 ps of the registers  11.495      0.280 / 0.157  2.180  2.057
    H7 H6 without the lanes' and gain's gates,
       trim buffers at their registers, taps kept
       only where they leave the spread               11.405      0.302 / 0.171  2.181  2.063
    H8-H10 delay buffers only, no resized drivers     stopped: 790 to 6,134 trim buffers
    T1 H7 on frame and output gates, band 0.06,
       no hclk trim                                   11.573      0.305 / 0.184  2.169  1.986
    T2 T1 without gate moves                          11.604      0.309 / 0.196  2.192  2.000

H3's power was lost to a rebuild of its folder. The review (rows C-12 to
C-16 of the review table) read H4.

What the trials show:

- **The gates at their branch points cut the trunk, not the power.** H7's
  trunks are 34.6 mm against release 3.0's 39.8 mm and draw 3.072 against
  3.186 mW, and the cells with one gate above them draw 4.798 against
  4.969 mW. Below the moved gates the wire grows (72.5 against 58.7 mm below
  the frame unit's gates) and the trim spends what is left: the cells with
  two gates above draw 5.315 against 5.198 mW. Between T1 and T2 the moves
  are worth 0.031 mW.
- **A moved gate unbalances what the builder balanced.** Every trial with
  moves widened the spread at the fast corner past 0.15 ns. Keeping a move
  only when its registers stay within 15 ps did not hold the tree's balance,
  since later moves on the same tree buffer change the earlier ones.
- **The stock aim's tree cannot be trimmed tightly.** With a band under
  0.07 ns the trim's resized drivers load their parents and the leaves swing
  (H1, T1, T2), and delay buffers alone are too coarse: 790 of them left
  the stage at 0.252 ns (H9).
- **The taps cost SRAM hold cells.** Keeping the SRAM taps off the gates'
  outputs clocked the SRAMs 0.20 to 0.38 ns later than their advance, and
  the forecast of H4 put 551 hold cells on 392 SRAM inputs (C-12).

The best power of the third attempt, H7's 11.405 mW, is still above release
3.0's 11.385 mW, and it misses the ``clk`` spread at both corners. The trial
that keeps every ``clk`` target, D, draws 12.415 mW. So the main line keeps
the candidate's tree, adds the ``hclk`` balance stage after routing, and the
clock tree column stays a listed miss after three attempts: the candidate's
two slew aims, and the structural attempt recorded here, which also priced
the stock aim with a lighter trim.
