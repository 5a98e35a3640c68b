ECO stage on the release 3.1 layout
===================================

Until now the ECO stage had run only on release 1.0's database. We ran
``make eco ECO_START_DIR=<build>/final THREADS=4`` in a clone of commit
e3ed085, whose layout is the main line's (final DEF SHA-256 1d21fce8...),
with the main line's RTL, so the patch must be empty and the layout must
come back unchanged.

The first run stopped in the ECO stage's timing report::

    [ERROR STA-0511] report_checks has nothing to report on.
    Error: eco.tcl, 223 STA-0511

The report named the cells of release 1.1's patch (``eco11_*``) instead of
the cells of the patch being applied, so any other patch, an empty one
included, stopped there. ``eco/eco.tcl`` now reports the paths through the
patch's own cells and writes "no cells from the patch" when there are none.

The second run took 1 min 21 s::

    sinks changed      0 (0 by signature)
    cells added        0
    cells removed      0
    nets rerouted 0 (0 nets of the patch removed by repair)
    cells resized 0
    antenna nets 0

The ECO's final DEF and netlist are byte for byte those of the start folder
(SHA-256 1d21fce8... and 91b60a8c...). The ECO stage's own timing report,
which times the start database on wire estimates, read -0.048 ns of shift
hold at the fast corner; the flow's extracted report of the same layout
reads +0.060 ns, and no repair ran, since the patch touched no net. The
ECO's own checks (``make eco-own-checks``) and ``eco-equivalence`` were not
run on this empty patch.
