Layout variants and settings by stage
=====================================

A second chip places the block in a smaller slot, so one set of layout scripts
now builds two layouts. Until commit c4911cc every stage read one settings
file, and every stage stamp counted all of it, so a setting of the clock
balance stage after routing rebuilt the layout from the floorplan. The
settings are now split by stage, and what differs between the layouts stands
in a folder for each variant.

Arrangement
-----------

``flow/settings.tcl`` keeps what every stage reads: the design, the views, the
two repair corners with the extraction's capacitance scales, the routing
layers with the global router's adjustment, and the shared procedures.
Each stage script names the stages whose settings it reads on a
``read_settings`` line. For each stage it reads ``flow/settings/STAGE.tcl``
and then ``flow/VARIANT/STAGE.tcl``, where they exist. The make file reads the
same line to list the files in the stage's stamp, so the two cannot drift
apart. ``VARIANT`` defaults to ``release``, whose build folder stays
``build/``, and ``flow/release/variant.mk`` holds its make settings (build
folder, floorplan reference, IR feed files).

The stamps of ``make layout`` on the release, as ``make -n layout`` lists
them, count these settings files besides ``flow/settings.tcl`` and
``flow/grade.tcl``:

==============  ========================================================
Stage           Settings files
==============  ========================================================
floorplan       ``settings/floorplan``, ``release/floorplan``,
                ``settings/scan`` (scan twins for the area)
scan            ``settings/scan``
pdn             ``settings/grid``
place           ``settings/place``, ``release/place``, ``settings/scan``
cts             ``settings/cts``, ``settings/place``, ``release/place``,
                ``settings/repair``, and the tree builder's hook
route           ``settings/place``, ``release/place``,
                ``settings/repair``, ``settings/route``
balance         ``settings/balance``, ``settings/cts``,
                ``settings/place``, ``release/place``, ``settings/route``
finish          ``settings/finish``
views           none beyond the two shared files
==============  ========================================================

A setting of the balance stage now reruns the balance and finishing stages
alone. The floorplan script also takes a die fixed by a slot, and can place
the ports in the release's order along each edge instead of from a
reference. The release uses neither.

Release rebuilt
---------------

The stamps changed, so ``make layout THREADS=4`` on commit 4861378 reran every
stage from the floorplan on the main line's synthesized netlist. It took
5 min 35 s. The GDS was not streamed again, because its stamp counts the
final DEF, which came out unchanged. The hand-off netlists and the twelve
hand-off SDC files were then made by their targets in ``flow/handoff.mk``
(``make -j3``, 3 min 16 s) and compared with the hand-off manifest of commit
42457ca (run record Release 3.1 candidate build).

SHA-256 of the rebuilt files (``sha256sum``, paths under ``build/``), each
equal to its counterpart before:

::

    1d21fce8a7aee63e95a29847e0d5488e977b24895d60b791bbde521604ab724d  final/monazite_dem.def
    91b60a8c092eceaa6e7973d223ad5c407e25696ece0a2f65cd690a98c7271fa4  final/monazite_dem.v
    6f919d5857f3483e94ba31690b57f2559808053c26a830a3652f374fa7106b31  final/views/monazite_dem.lef
    23a1c5e968a870868c143a7e733a7820c0e7c6262fb5d69e67a14b8e96f69f43  final/views/monazite_dem_slow.lib
    c31f96fa91dee8f22252418d854acf0de8d02c2283ef3418156b1f59b7910dc4  final/views/monazite_dem_typ.lib
    9abbf17645f7371cfac63b0c324eec15f213a3ee1a1f8edee65ec3fb71623379  final/views/monazite_dem_fast.lib
    f01417cbc96cc70ee7408e52ddf795818ceb5f904d4c4e318587b4d7275b23b9  handoff/monazite_dem.v
    8a744c4890b6fd71e431d1fbdc7ce37eac5aff60c882f90d92fc33bd511d1221  handoff/monazite_dem_physical.v
    0fc58c0e4b68b153014d19bd8ae25f024dab1994c06b5f8b01e40ffd55939c10  handoff/monazite_dem_func_140_fast.sdc
    41c511ae7cf1ea9d26168498a493a62ebffe8a5149558d885db5ed1b82e5a25f  handoff/monazite_dem_func_140_slow.sdc
    3e7a72edd44864f2e28ba4f7c0a7bcd90ddd3062d24cdd3eb2f85b40a75000a4  handoff/monazite_dem_func_140_typ.sdc
    16abbcc1c73970bd6a743a2b9a13778ed1ddeead1894f2df9af12edc9a5decd5  handoff/monazite_dem_func_160_fast.sdc
    03818290d6abcaa5e7f0d6296905878fc0c6c6d6791483a00da8b45e25072d6b  handoff/monazite_dem_func_160_slow.sdc
    3546b344897922cda7d0557ab010465e16f6625865d49f5cdaaacb1cfbf0afed  handoff/monazite_dem_func_160_typ.sdc
    4f6f0d3b347cd6f447270945dc8ed99e19606588cb676e95cfdd415ddef560b2  handoff/monazite_dem_shift_140_fast.sdc
    84363c6113050c6db1ffbaf3d00950eb8255aed8a9574e3cb0b6c81eae77acf3  handoff/monazite_dem_shift_140_slow.sdc
    43cc51b5dcb6e2813538a913ca666b00590c23b97206e69e65306f90a9b26640  handoff/monazite_dem_shift_140_typ.sdc
    c73d3814010235c73ca864704b2a8c31c7882c19648d7c782ef6f259a3dee2c5  handoff/monazite_dem_shift_160_fast.sdc
    3068d40ef40cf1f2ccb24705dea7bbea24926ed9d3c34a526682a301d8a4e64a  handoff/monazite_dem_shift_160_slow.sdc
    6f59b96778ed507149404614b967176dc2de79ffc6ddcd3338657823994ccda1  handoff/monazite_dem_shift_160_typ.sdc

Before means the main line's build of commit c4911cc for the layout files,
compared with ``cmp`` (the database and the SPEF too), and the manifest for
the hand-off files. The DEF of every stage from the floorplan to routing also
came out equal to the main line's. The shared scripts changed again for the
derivative's trial (commit 1781e9f), and the release built from them was
again equal in all these files (run record Compact derivative, trial to global
route).

``make floorplan-check CHECK_STAGE=route`` printed the same lines as the check
of commit c4911cc on the main line's routed DEF, ending in ``all passed``
(8.8 s). ``make floorplan-check-fails`` printed ``FAIL pins: smp_valid on the
east edge, target west``, and ``make floorplan-reference-fails`` (at place
and at route) ``FAIL reference: port smp_valid at (0.36, 815.22) on Metal3,
reference (0.36, 825.22) on Metal3``, as before. The abstract check of the
hand-off passed (``LEF PASS``), and the README picture drawn from the new
settings files was byte for byte the committed one.

After the merge
---------------

Once the variants were merged into the main line (commit 6543358), ``make
layout`` in the main line's build folder reran every stage from synthesis,
because the stamps now count other settings files, and gave the release's
final DEF (SHA-256 1d21fce8...) and final netlist (91b60a8c...) again, in
5 min 52 s with four threads. ``.ci/run`` had passed on the commit before the
merge (c3013f3), and is run again on the main line with the derivative's
checks (README, Building and testing).

Not run
-------

The GDS merge (its stamp held), the sign-off runs, the rest of ``make test``
and the ECO stages were not run. The ECO's stamps and floorplan check were
only listed with ``make -n``. A stage stamp that skips a setting was not
tried on purpose; the lists above come from ``make -n layout``.
