IR drop with the chip's TopMetal2 feeds
=======================================

The sign-off IR check feeds a net over its block pins on their highest layer.
The block's pins are its TopMetal1 straps, whole, so the figures of the
release's sign-off run (0.165% on VDD, 0.048% on VSS) hold every strap at the
supply along its full length. That is the case of a chip TopMetal2 strap
lying on each TopMetal1 strap, which no chip grid gives. On the chip the
block is fed only where its TopMetal2 straps cross the block's straps and
drop TopVia2. We measured the drop with those feeds, and with each strap fed
at its two ends only, as the worst case of a chip that runs no TopMetal2 over
the block.

Configuration
-------------

``scripts/ir_sources.py`` (``make ir-sources``) reads the TopMetal1 special
wires of ``VDD`` and ``VSS`` from the final DEF and writes the feed points as
``power.sources`` fragments:

- ``signoff/ir_sources.toml``: TopMetal2 crossings at a 200 um pitch, 147
  points on the 21 ``VDD`` straps and 154 on the 22 ``VSS`` straps,
- ``signoff/ir_sources_ends.toml``: the two ends of each strap, 42 and 44
  points.

The straps are upright, 5 um wide, at x = 112.32 to 2128.32 um (``VDD``) and
61.92 to 2178.72 um (``VSS``) on a 100.8 um pitch, and run from y = 10.71 or
11.12 um to 1459.30 or 1459.71 um. The crossings run east to west at
y = 210.71, 410.71, 610.71, 810.71, 1010.71, 1210.71 and 1259.71 um, the same
for both nets. The first and last lie one pitch in from the strap ends, so
each end overhangs its last crossing by a whole pitch. An exact 200 um grid can
leave that overhang at one end, and a grid of at most 200 um with the outer
straps within 200 um of the edges can leave it at both, so the case bounds
every grid that meets the requirement. Each net is solved alone, so where the
chip puts its ``VSS`` straps relative to its ``VDD`` straps does not matter.

We chose 200 um because it is coarser than the TopMetal2 pitch of the OpenROAD
flow's SG13G2 platform grid (75.6 um), so a usual chip grid meets it with
room.

``signoff/ir_trial.toml`` repeats ``signoff/monazite_dem.toml`` and includes a
fragment, ``signoff/$feed.toml``, with ``feed = "ir_sources"`` by default. It
keeps the name ``monazite_dem``.

The runs read ``build/final``, which holds the layout that the whole sign-off
run on commit 8e39826 judged (DEF SHA-256 ``0fd968c0...``, 65.20 mW), not the
release build's (``30be0973...``, 65.84 mW). Both layouts come from the same
floorplan and grid scripts, and the straps' positions, width and pitch match
the supply table of the release LEF (Integration notes, Supplies and grid).
The fully fed figures of this layout come from that run's report.

Runs
----

From the project root, one after the other, on the shared 15-core machine
(load about 7 during the first run). Power runs the workload on the final
netlist itself, so no other group was needed.

::

    signoff run signoff/ir_trial.toml -j 4 --only power,ir --out build/signoff_ir_cross
    signoff run signoff/ir_trial.toml -D feed=ir_sources_ends -j 4 --only power,ir --out build/signoff_ir_ends

``make ir-crossings`` and ``make ir-ends`` run the same.

==================  ===============  ============  ===========
Case                power passed at  ir passed at  whole run
==================  ===============  ============  ===========
crossings, 200 um   283 s            722 s         12 min 4 s
strap ends          310 s            639 s         10 min 41 s
==================  ===============  ============  ===========

Both ended ``SIGNOFF PARTIAL`` with power and ir passed.

Results
-------

Worst static drop of each net at 65.20 mW, typical corner, func mode:

=========================  ==================  ==================  =============  =============
Feed                       VDD                 VSS                 VDD average    VSS average
=========================  ==================  ==================  =============  =============
every pin, whole length    0.0635% (0.762 mV)  0.065% (0.780 mV)   0.130 mV       0.125 mV
crossings, 200 um          0.0666% (0.799 mV)  0.0716% (0.859 mV)  0.162 mV       0.156 mV
strap ends only            0.274% (3.28 mV)    0.267% (3.20 mV)    1.63 mV        1.55 mV
=========================  ==================  ==================  =============  =============

The first row is the whole sign-off run on 8e39826, the averages are the
solver's own lines in each ``ir/NET.log``. The limit is 3% (36 mV).

At 200 um the crossings add 0.04 mV on ``VDD`` and 0.08 mV on ``VSS``. The
worst cells lie where they did with every pin fed (on ``VDD`` an input buffer
at the west edge, 92 um west of the first strap, and on ``VSS`` the same
buffer near the middle of the block), so at this pitch the drop is set by the
grid below TopMetal1. Fed at the ends only, the drop gathers
along the straps and peaks 450 to 750 um from the south edge, between two
straps. The grid script's note on strap sizes estimates 2.9 mV for that case
at 100 mW over 1.30 mm of strap. At 65.2 mW over the 1.45 mm of these straps
the same formula gives 2.4 mV, and with the 0.8 mV of the fully fed case on
top it comes close to the 3.28 mV measured.

Report lines, crossings::

    PASS  power        4 of 4 items passed, 283 s
    PASS  ir           2 of 2 items passed, 722 s
            note: static, with ideal supplies: VDD at the 147 points of power.sources; VSS at the 154 points of power.sources
    drop/VDD  0.066583 % (at most 3), 0.799 mV at input8084 (19.65, 778.847)
    drop/VSS  0.071583 % (at most 3), 0.859 mV at rebuffer3540 (998.036, 472.877)

Strap ends::

    PASS  power        4 of 4 items passed, 310 s
    PASS  ir           2 of 2 items passed, 639 s
            note: static, with ideal supplies: VDD at the 42 points of power.sources; VSS at the 44 points of power.sources
    drop/VDD  0.27367 % (at most 3), 3.28 mV at _046161_ (866.29, 620.251)
    drop/VSS  0.267 % (at most 3), 3.2 mV at _048401_ (926.175, 533.243)

No solver log names a source that it could not place on a node (PSM-0071 to
PSM-0073).

Not checked
-----------

- The release layout itself, whose fully fed ``VDD`` figure is 1.98 mV. No
  run here read it.
- Current through TopVia2 and on the straps: the check does not judge current
  density. The largest segment current was 0.60 mA (crossings) and 1.84 mA
  (ends), in the solvers' logs.
- The chip's own TopMetal2 drop, which is the chip's budget.
