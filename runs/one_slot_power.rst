One-slot power at two states
============================

The power check on the layout of commit 86ff371 (two states) failed the
one-slot limit::

    FAIL one_slot_of_full_pct 35.6 (at most 35)

Diagnosis
---------

Going from four states to two removed 12.6 mW of full-load power, mostly in
the lanes, while the power that runs whatever the load stayed, so both ratios
rose (idle 8.8% to 10.1%, one slot 33.8% to 35.6%). The per-unit split showed
the scheduler drawing 3.3 mW even at idle, half the idle figure: 400 of its
550 flops were the eight seed sets on the free clock, each written once a
burst.

Fix and result
--------------

Each seed set got its own clock gate, enabled by its write (commit bc21afd).
The figures below come from ``make own-checks`` on a clean checkout of
c0f5d15, whose final DEF equals the one that the sign-off run read.

==========================  ===============  ================
Figure                      86ff371          c0f5d15
==========================  ===============  ================
idle, standard cells        6.68 mW          3.59 mW
one slot, standard cells    23.59 mW         20.35 mW
full load, standard cells   66.26 mW         62.88 mW
idle of full load           10.1%            5.7% (limit 12%)
one slot of full load       35.6%            32.4% (limit 35%)
flops behind a clock gate   93.8%            97.5% (limit 90%)
SRAMs at full load          16.73 mW         16.73 mW
==========================  ===============  ================
