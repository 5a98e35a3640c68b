# COMPACT DERIVATIVE
# The release's synthesized netlist in the second chip's slot, judged at 160 MHz only.
# A sub-make inherits the release's folder through the environment, so only the command line overrides this one.
ifneq ($(origin BUILD_DIR),command line)
BUILD_DIR := build/compact
endif
SYNTH_DIR ?= build/synth
CORE_PERIOD_NS ?= 6.25
CONFIG ?= signoff/monazite_dem_compact.toml
FLOORPLAN_LIMITS ?= signoff/monazite_dem_compact.limits.toml
FLOORPLAN_CHECK_OPTIONS := --slot 1950.00 1300.00
FLOORPLAN_REFERENCE := flow/floorplan_compact.txt
REFERENCE_DEF ?= $(BUILD_DIR)/floorplan/monazite_dem_floorplan.def
REFERENCE_SOURCE := floorplan DEF
REFERENCE_TITLE ?= the compact derivative, written from its own settings
IR_FEEDS := ir_sources_compact
# The hand-off carries the 160 MHz grade alone, with the power reports of the own checks at 6.25 ns.
HANDOFF_GRADES := 160
HANDOFF_POWER_DIR_160 := $(BUILD_DIR)/power
README_PICTURE := doc/images/monazite_dem_compact.png
CLOCK_TREE_LABEL ?= compact derivative
# Laid out as an ECO on the derivative's layout at commit be3d5e9 (eco/eco.mk), whose start is built
# with the release's start patch and must have that layout's final DEF.
ECO_START_PATCH := eco/start_3_1.patch
# The mend gates the loader's slot candidates with CTRL.run, which u_regs.cfg_set_q[60] holds, so the
# patch gates the old candidates with it where that makes every register equal to the new netlist.
ECO_RECTIFY := u_regs.cfg_set_q[60]/Q
ECO_START_DEF_SHA256 := 8d517d641581d8cf43690ee046aaac9565725b68db4b99299a77724800898b28
ECO_FROZEN := signoff/monazite_dem_compact.frozen.toml
# The clock plan of the derivative at be3d5e9: the release's clk spreads, the mean of release 3.1
# and the hclk spread of that layout (0.1133 ns), which the ECO leaves as it was.
CLOCK_PLAN_LIMITS := clk/slow/spread=0.30 clk/fast/spread=0.15 clk/slow/earliest_to_latest=0.55 clk/slow/mean=2.160 \
  hclk-clk/slow/mean=0.05 hclk-clk/fast/mean=0.05 hclk/slow/spread=0.114

# OWN CHECKS
# The layout's checks at 6.25 ns, in this build folder. The RTL's formal checks are the
# release's, since the netlist is the same.
OWN_CHECKS := scan-shift scan-shift-fails scan-capture scan-capture-fails test-enables test-enables-fails xprop xprop-fails \
  power power-check-fails clock-balance-fails clock-plan clock-plan-fails floorplan-slot-fails \
  eco-frozen-check eco-start-fails
