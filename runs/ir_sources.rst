IR drop with the chip's TopMetal2 feeds
=======================================

The sign-off IR check feeds a net over its block pins on their highest layer.
The block's pins are its TopMetal1 straps, whole, so release 1.0's figures
(0.165% on VDD, 0.048% on VSS) hold every strap at the supply along its full
length, which no chip grid gives. On the chip the block is fed only where
its TopMetal2 straps cross the block's straps and drop TopVia2. Release 1.1 is
therefore signed off with feed points at those crossings, and a partial run
feeds each strap at its two ends only, as the worst case of a chip that runs
no TopMetal2 over the block.

Configuration
-------------

``scripts/ir_sources.py`` (``make ir-sources``) reads the TopMetal1 special
wires of ``VDD`` and ``VSS`` from the final DEF and writes the feed points as
``power.sources`` fragments, which the release 1.1 configuration includes
through its ``feed`` variable:

- ``signoff/ir_sources.toml``: TopMetal2 crossings at a 200 um pitch, 147
  points on the 21 ``VDD`` straps and 154 on the 22 ``VSS`` straps,
- ``signoff/ir_sources_ends.toml``: the two ends of each strap, 42 and 44
  points.

The straps are upright, 5 um wide, on a 100.8 um pitch, and run from
y = 10.71 or 11.12 um to 1459.30 or 1459.71 um. The crossings run east to
west at y = 210.71, 410.71, 610.71, 810.71, 1010.71, 1210.71 and
1259.71 um, the same for both nets. The first and last lie one pitch in from
the strap ends, so each end overhangs its last crossing by a whole pitch, the
most that the requirement in the integration notes allows. Each net is
solved alone, so where the chip puts its ``VSS`` straps relative to its
``VDD`` straps does not matter. We chose 200 um because it is coarser than
the TopMetal2 pitch of the OpenROAD flow's SG13G2 platform grid (75.6 um).

Runs and results
----------------

Worst static drop of each net, typical corner, func mode, limit 3% (36 mV):

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
     - run
   * - every pin, whole length
     - 0.165% (1.98 mV)
     - 0.048%
     - sign-off of release 1.0 (5976dcb), 65.84 mW
   * - crossings, 200 um
     - 0.171% (2.05 mV)
     - 0.053% (0.64 mV)
     - whole sign-off of release 1.1, 65.94 mW
   * - strap ends only
     - 0.351% (4.21 mV)
     - 0.256% (3.07 mV)
     - ``make ir-ends`` on release 1.1, 7 min 46 s

Report lines of the partial run::

    PASS  power        4 of 4 items passed, 198 s
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 42 points of power.sources; VSS at the 44 points of power.sources
    drop/VDD  0.35083 % (at most 3), 4.21 mV at input8123 (35.01, 748.607)
    drop/VSS  0.25567 % (at most 3), 3.07 mV at _049504_ (844.69, 540.292)

The worst ``VDD`` cell is the same input buffer near the west edge, about 75 um
west of the first ``VDD`` strap, with every pin fed, at the crossings and at
the strap ends, so the drop there is mostly in the grid below TopMetal1. The
crossings add 0.07 mV to it, the strap ends 2.2 mV.

First trial
-----------

The pitch was chosen on a first pair of partial runs that read an older
layout with the same grid (that of the whole sign-off run on 8e39826, 65.20 mW):
0.067% and 0.072% at the crossings, 0.274% and 0.267% at the strap ends, on
``VDD`` and ``VSS``. They decided nothing that the release 1.1 runs above do
not show again.

Not checked
-----------

- Current through TopVia2 and on the straps: the check does not judge current
  density. The largest segment current in the first trial was 0.60 mA at the
  crossings and 1.84 mA at the strap ends.
- The chip's own TopMetal2 drop, which is the chip's budget.
