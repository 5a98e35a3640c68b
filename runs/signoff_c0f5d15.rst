First full sign-off run
=======================

``signoff run signoff/monazite_dem.toml -j 4 --record`` on the layout of
commit c0f5d15 (frozen RTL, two states), started after the layout and timing
groups had passed in partial runs. The same layout was rebuilt from a clean
checkout for the project's own checks, and its final DEF was identical.

Results so far
--------------

::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    3 of 6 items passed
    FAIL  crossings    2 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  power        4 of 4 items passed
    FAIL  rtl          7 of 8 items passed
    PASS  routing      6 of 6 items passed

Every other check that had finished passed (lock, placement, antenna, grid,
parasitics, electrical, corners, coverage, macros, exceptions, constrained,
clocks, sdc). The run then finished::

    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL monazite_dem (not signed off): 26 passed; failed: rtl, structure, crossings

It took about 1 h 40 min, most of it in DRC, whose extra rule sets run on one
core each.

Failures and fixes
------------------

- structure: the lockup latch of chain 7, the slave's constant outputs
  (``ahb_hreadyout``, ``ahb_hresp``) and its unread address, size and
  transfer-type bits were not listed. They are now listed with their reasons.
- crossings: 163 crossings of the register slave had no entry. The handshake
  levels are listed as synchronizers, the configuration and counter sets as
  qualified held data, and the end of chain 7 at ``scan_out[7]`` as "other".
- rtl: ``fail sync/hresetn: the design's JSON says "sync": true, but hresetn
  resets registers only asynchronously``. The fabric flops take ``hresetn`` on
  their asynchronous reset pins, so the design description now says so.

Partial runs on the same layout after the fixes:

=================================  ===========================
Run                                Result
=================================  ===========================
``--only structure,crossings``     both pass (7 and 7 items)
``--only rtl,crossings``           both pass (7 and 7 items)
``--only gatesim,power,ir,rtl``    gatesim 22 of 22, power 4 of 4,
                                   ir 2 of 2 (0.065%, 0.78 mV)
=================================  ===========================

Not run: the rebuilt, levels, faults and frozen checks have nothing to judge
in this block (no committed views, one level, no planted faults, no ECO).
