# RELEASE
BUILD_DIR ?= build
FLOORPLAN_REFERENCE := flow/floorplan_release_1_1.txt
REFERENCE_DEF ?= $(BUILD_DIR)/final/monazite_dem.def
REFERENCE_SOURCE := final DEF
REFERENCE_TITLE := release 1.1 (commit a19bd4a)
IR_FEEDS := ir_sources
