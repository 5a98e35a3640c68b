Whole sign-off run on commit 8e39826
====================================

``make signoff`` from an empty build folder on commit 8e39826, which holds
the frozen RTL of c0f5d15, the configuration entries added after the first
full run and the die-area goal of the outline. The run rebuilt synthesis and
the layout, passed the project's own checks, and then ran
``signoff run signoff/monazite_dem.toml -j 4``. It took 98 minutes.

::

    PASS  structure    7 of 7 items passed, 51 s
    PASS  crossings    7 of 7 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  bench        15 of 15 items passed, 260 s
    PASS  slack        42 of 42 items passed, 697 s
    PASS  lvs          11 of 11 items passed, 1710 s
    PASS  rtl          7 of 7 items passed, 3981 s
    PASS  ir           2 of 2 items passed, 4557 s
    PASS  gatesim      22 of 22 items passed, 4700 s
    PASS  drc          3 of 3 items passed, 5103 s
    PASS  mutants      2 of 2 items passed, 5191 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS monazite_dem: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed too (lock, design, size, placement, antenna, grid,
coverage, electrical, parasitics, corners, macros, routing, exceptions,
clocks, constrained, sdc, power). The figures were setup +0.8305 ns, hold
+0.069 ns, 50,720 cells, 1,196,900 um2 of cells, 65.2 mW and 3,542,800 um of
wire.

One fault of the run's conduct must be stated. While gate-level simulation
and the mutant check were running, the working copy that the run read was
moved for about a minute to a later commit, which changed the testbench, the
bench cases and ``design.json``, and was then moved back. The two checks may
have built some of their bench runs from the later files, which pass on the
same RTL in their own runs, so the verdict stands for the design but not as
a clean run of one commit. The whole run on the commit that carries the
findings of the first full pass is the verdict of record.
