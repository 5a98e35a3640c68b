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

# OWN CHECKS
# The layout's checks at 6.25 ns, in this build folder. The RTL's formal checks are the
# release's, since the netlist is the same.
OWN_CHECKS := scan-shift scan-shift-fails scan-capture scan-capture-fails test-enables test-enables-fails xprop xprop-fails \
  power power-check-fails clock-balance-fails clock-tree floorplan-slot-fails
