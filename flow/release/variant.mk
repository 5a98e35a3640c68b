# RELEASE
BUILD_DIR ?= build
FLOORPLAN_REFERENCE := flow/floorplan_release_1_1.txt
REFERENCE_DEF ?= $(BUILD_DIR)/final/monazite_dem.def
REFERENCE_SOURCE := final DEF
REFERENCE_TITLE := release 1.1 (commit a19bd4a)
IR_FEEDS := ir_sources
# The release is laid out as an ECO on release 3.1's layout (eco/eco.mk): the start is built from
# the checkout with eco/start_3_1.patch, which puts back the loader of release 3.1 and its tree
# settings, and must be release 3.1's final DEF.
ECO_START_PATCH := eco/start_3_1.patch
# The mend gates the loader's slot candidates with CTRL.run, which u_regs.cfg_set_q[60] holds, so the
# patch gates the old candidates with it where that makes every register equal to the new netlist.
ECO_RECTIFY := u_regs.cfg_set_q[60]/Q
ECO_START_DEF_SHA256 := 1d21fce8a7aee63e95a29847e0d5488e977b24895d60b791bbde521604ab724d
ECO_FROZEN := signoff/monazite_dem.frozen.toml
