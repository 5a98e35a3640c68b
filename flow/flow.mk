# LAYOUT FLOW
THREADS ?= 4
PYTHON ?= python3
BUILD_DIR ?= build
LAYOUT_TOP := monazite_dem
NETLIST ?= $(SYNTH_DIR)/$(LAYOUT_TOP).v
SDC ?= constraints/flow.sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOW_DIR := flow
# The constraints source each other and the sign-off helper, so all of them count as inputs.
LAYOUT_SDC := $(sort $(SDC) $(SHIFT_SDC) $(wildcard $(dir $(SDC))*.sdc)) $(wildcard /opt/signoff/sdc.tcl)

export NETLIST SDC SHIFT_SDC BUILD_DIR VARIANT

# PNR and OPENROAD come from the tools make include.
PNR_RUN = $(PNR) -threads $(THREADS) -exit -no_splash

# STAMPS
# A stage's stamp holds the digests of its inputs and settings and is rewritten only when
# they change, so a stage is redone when its inputs' content changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage script, keeps its log beside its outputs, and shows the log's end on failure.
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tools make include defines it"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(1): $(LAYOUT_TOP)"
	@$(PNR_RUN) $(FLOW_DIR)/$(2).tcl > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }
endef

# SETTINGS
# Every script reads the shared settings and the speed grade, then, for each stage named on
# its read_settings line, the stage's shared file and the variant's own where they exist.
# A stage's stamp counts the same files, so a setting reruns only the stages that read it.
FLOW_SETTINGS := $(FLOW_DIR)/settings.tcl
FLOW_GRADE := $(FLOW_DIR)/grade.tcl
settings_stages = $(sort $(shell sed -n 's/^read_settings //p' $(1)))
stage_settings = $(FLOW_SETTINGS) $(FLOW_GRADE) $(wildcard $(foreach stage,$(1),\
  $(FLOW_DIR)/settings/$(stage).tcl $(FLOW_DIR)/$(VARIANT)/$(stage).tcl))
script_settings = $(call stage_settings,$(call settings_stages,$(1)))
# The ports of release 1.1, which the release's floorplan places from and the others order by.
PIN_REFERENCE := $(FLOW_DIR)/floorplan_release_1_1.txt
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

FLOORPLAN_DB := $(BUILD_DIR)/floorplan/$(LAYOUT_TOP)_floorplan.odb
SCAN_DB := $(BUILD_DIR)/scan/$(LAYOUT_TOP)_scan.odb
PDN_DB := $(BUILD_DIR)/pdn/$(LAYOUT_TOP)_pdn.odb
PLACE_DB := $(BUILD_DIR)/place/$(LAYOUT_TOP)_place.odb
CTS_DB := $(BUILD_DIR)/cts/$(LAYOUT_TOP)_cts.odb
ROUTE_DB := $(BUILD_DIR)/route/$(LAYOUT_TOP)_route.odb
GROUTE_DB := $(BUILD_DIR)/groute/$(LAYOUT_TOP)_groute.odb
BALANCE_DB := $(BUILD_DIR)/balance/$(LAYOUT_TOP)_balance.odb
FINAL_DIR := $(BUILD_DIR)/final
FINAL_DB := $(FINAL_DIR)/$(LAYOUT_TOP).odb
FINAL_GDS := $(FINAL_DIR)/$(LAYOUT_TOP).gds
VIEWS_DIR := $(FINAL_DIR)/views
VIEW_CORNERS := slow typ fast
VIEWS := $(VIEWS_DIR)/$(LAYOUT_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LAYOUT_TOP)_$(corner).lib)

# ECO LAYOUT
# A variant whose make settings name ECO_START_PATCH is laid out as an ECO on a start layout
# (eco/eco.mk): finishing then reads the ECO's routed database in place of the clock balance
# stage's, and the clock balance stage's bad input runs on the start's routed database.
ECO_DIR := $(BUILD_DIR)/eco
ECO_ROUTE_DB := $(ECO_DIR)/route/$(LAYOUT_TOP)_route.odb
ECO_START_BUILD := $(ECO_DIR)/start/build
FINISH_INPUT_DB := $(if $(ECO_START_PATCH),$(ECO_ROUTE_DB),$(BALANCE_DB))
BALANCE_FAILS_BUILD_DIR := $(if $(ECO_START_PATCH),$(ECO_START_BUILD),$(BUILD_DIR))

.PHONY: floorplan scan pdn place cts route groute groute-sram-pins-fails balance finish gds views layout sram-clocks clock-balance-fails floorplan-check \
  floorplan-check-fails floorplan-reference-fails floorplan-slot-fails picture FORCE

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
groute: $(GROUTE_DB)
balance: $(BALANCE_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)
views: $(VIEWS)
layout: $(FINAL_GDS) $(VIEWS)

# FLOORPLAN
$(BUILD_DIR)/floorplan/inputs.sha256: $(NETLIST) $(LAYOUT_SDC) FORCE
	$(call stamp,$(NETLIST) $(LAYOUT_SDC) $(FLOW_DIR)/floorplan.tcl $(call script_settings,$(FLOW_DIR)/floorplan.tcl) $(PIN_REFERENCE),$(PLATFORM_VIEWS))

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan/inputs.sha256
	$(call run_stage,floorplan,floorplan)

# SCAN FLOPS
$(BUILD_DIR)/scan/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FLOW_DIR)/scan_swap.tcl $(call script_settings,$(FLOW_DIR)/scan_swap.tcl))

$(SCAN_DB): $(BUILD_DIR)/scan/inputs.sha256
	$(call run_stage,scan,scan_swap)

# POWER GRID
$(BUILD_DIR)/pdn/inputs.sha256: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(FLOW_DIR)/pdn.tcl $(call script_settings,$(FLOW_DIR)/pdn.tcl))

$(PDN_DB): $(BUILD_DIR)/pdn/inputs.sha256
	$(call run_stage,pdn,pdn)

# PLACEMENT AND SCAN CHAINS
$(BUILD_DIR)/place/inputs.sha256: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) $(LAYOUT_SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl \
	  $(call script_settings,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl))

$(PLACE_DB): $(BUILD_DIR)/place/inputs.sha256
	@mkdir -p $(BUILD_DIR)/gplace
	$(call run_stage,place,place)

# CLOCK TREE
$(BUILD_DIR)/cts/inputs.sha256: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(LAYOUT_SDC) $(FLOW_DIR)/cts.tcl $(call script_settings,$(FLOW_DIR)/cts.tcl) $(TREE_HOOK))

$(CTS_DB): $(BUILD_DIR)/cts/inputs.sha256
	$(call run_stage,cts,cts)

# ROUTING
$(BUILD_DIR)/route/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(LAYOUT_SDC) $(FLOW_DIR)/route.tcl $(call script_settings,$(FLOW_DIR)/route.tcl))

$(ROUTE_DB): $(BUILD_DIR)/route/inputs.sha256
	$(call run_stage,route,route)

# GLOBAL ROUTE TRIAL
# The routing stage up to its repair on global routes, to judge a floorplan by its global
# routes before any detailed routing.
$(BUILD_DIR)/groute/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(LAYOUT_SDC) $(FLOW_DIR)/route.tcl $(call script_settings,$(FLOW_DIR)/route.tcl))

$(GROUTE_DB): export ROUTE_GLOBAL_ONLY = 1
$(GROUTE_DB): $(BUILD_DIR)/groute/inputs.sha256
	$(call run_stage,groute,route)
	@grep -E "^(slow|fast|shift_slow|shift_fast):" $(@D)/groute.rpt

# The stage must stop on a slew violation at an SRAM pin, here with the design's slew limit
# lowered to 0.05 ns after the repair, in a folder of its own.
groute-sram-pins-fails: $(CTS_DB)
	@mkdir -p $(BUILD_DIR)/groute_fails
	@if ROUTE_GLOBAL_ONLY=1 ROUTE_DIR=$(BUILD_DIR)/groute_fails SRAM_PIN_SLEW_NS=0.05 \
	    $(PNR_RUN) $(FLOW_DIR)/route.tcl > $(BUILD_DIR)/groute_fails/groute.log 2>&1; then \
	  echo "the routing stage passed slew violations at SRAM pins"; exit 1; \
	else \
	  grep "FLW-0088" $(BUILD_DIR)/groute_fails/groute.log; \
	fi

# CLOCK BALANCE
$(BUILD_DIR)/balance/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(LAYOUT_SDC) $(FLOW_DIR)/clock_balance.tcl $(call script_settings,$(FLOW_DIR)/clock_balance.tcl))

$(BALANCE_DB): $(BUILD_DIR)/balance/inputs.sha256
	$(call run_stage,balance,clock_balance)
	@cat $(@D)/balance.rpt

# The stage must fail when its result misses the target, here one of 1 ps at both corners.
clock-balance-fails: $(if $(ECO_START_PATCH),eco-start,$(ROUTE_DB))
	@mkdir -p $(BUILD_DIR)/balance_fails
	@if BUILD_DIR=$(BALANCE_FAILS_BUILD_DIR) BALANCE_DIR=$(BUILD_DIR)/balance_fails BALANCE_GAP_NS=0.001 BALANCE_ROUNDS=1 \
	    $(PNR_RUN) $(FLOW_DIR)/clock_balance.tcl > $(BUILD_DIR)/balance_fails/balance.log 2>&1; then \
	  echo "the clock balance stage passed hclk against a target of 1 ps"; exit 1; \
	else \
	  grep "FLW-0084" $(BUILD_DIR)/balance_fails/balance.log; \
	fi

# FILL AND FINAL VIEWS
$(FINAL_DIR)/inputs.sha256: $(FINISH_INPUT_DB) FORCE
	$(call stamp,$(FINISH_INPUT_DB) $(LAYOUT_SDC) $(FLOW_DIR)/finish.tcl $(call script_settings,$(FLOW_DIR)/finish.tcl))

$(FINAL_DB): export FINISH_DB = $(FINISH_INPUT_DB)
$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	$(call run_stage,finish,finish)

# GDS
# The cell and macro layouts come from the list that the finishing stage writes.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
$(FINAL_DIR)/gds.sha256: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DIR)/$(LAYOUT_TOP).def $(FINAL_DIR)/layout_views.txt $(FLOW_DIR)/merge_gds.py)

$(FINAL_GDS): $(FINAL_DIR)/gds.sha256
	@echo "gds: $(LAYOUT_TOP)"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/merge_gds.py --def $(FINAL_DIR)/$(LAYOUT_TOP).def \
	  --views $(FINAL_DIR)/layout_views.txt --tech $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, because with several
# corners loaded the fast model takes the slow corner's clock-to-output delays.
$(VIEWS_DIR)/inputs.sha256: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(LAYOUT_SDC) $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/timing_model.tcl \
	  $(call script_settings,$(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/timing_model.tcl))

$(VIEWS_DIR)/$(LAYOUT_TOP).lef: $(VIEWS_DIR)/inputs.sha256
	$(call run_stage,abstract,abstract)

$(VIEWS_DIR)/$(LAYOUT_TOP)_%.lib: $(VIEWS_DIR)/inputs.sha256
	@test -n "$(PNR)" || { echo "PNR is not set: the tools make include defines it"; exit 1; }
	@echo "timing model $*: $(LAYOUT_TOP)"
	@VIEW_CORNER=$* $(PNR_RUN) $(FLOW_DIR)/timing_model.tcl > $(VIEWS_DIR)/timing_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }

# SRAM CLOCKS
# The clock advance and the hold cells of every SRAM on the final layout, at each repair corner.
SRAM_CLOCK_REPORTS := $(foreach corner,slow fast,$(FINAL_DIR)/sram_clocks_$(corner).rpt)
sram-clocks: $(SRAM_CLOCK_REPORTS)
	@cat $^

$(FINAL_DIR)/sram_clocks_%.rpt: $(FINAL_DB) $(FLOW_DIR)/sram_clocks.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: the tools make include defines it"; exit 1; }
	@REPORT_CORNER=$* $(PNR_RUN) $(FLOW_DIR)/sram_clocks.tcl > $(FINAL_DIR)/sram_clocks_$*.log 2>&1 || \
	  { tail -20 $(FINAL_DIR)/sram_clocks_$*.log; exit 1; }

# CHECKS
# CHECK_STAGE picks the layout that is held to the targets: place in CI, route later. The
# variant's make settings give the reference, the limits and any options of its own, such as
# the slot of a die fixed by the chip.
CHECK_STAGE ?= place
# An ECO's routed layout is checked in its own folder, against the start's floorplan.
CHECK_ECO := $(and $(ECO_START_PATCH),$(filter route,$(CHECK_STAGE)))
CHECK_LAYOUT_DIR := $(if $(CHECK_ECO),$(ECO_DIR),$(BUILD_DIR))
CHECK_FLOORPLAN_DIR := $(if $(CHECK_ECO),$(ECO_START_BUILD),$(BUILD_DIR))
FLOORPLAN_LIMITS ?= signoff/$(LAYOUT_TOP).limits.toml
FLOORPLAN_CHECK_SETTINGS = $(call stage_settings,floorplan scan grid)
floorplan-check: $(CHECK_LAYOUT_DIR)/$(CHECK_STAGE)/$(LAYOUT_TOP)_$(CHECK_STAGE).odb
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOORPLAN_CHECK_SETTINGS) --period-ns $(CORE_PERIOD_NS) \
	  --limits $(FLOORPLAN_LIMITS) $(FLOORPLAN_CHECK_OPTIONS) \
	  --floorplan $(CHECK_FLOORPLAN_DIR)/scan/$(LAYOUT_TOP)_scan.def --reference $(FLOORPLAN_REFERENCE) \
	  --placed $(CHECK_LAYOUT_DIR)/$(CHECK_STAGE)/$(LAYOUT_TOP)_$(CHECK_STAGE).def

# The checker must reject a layout with one port on the wrong side.
floorplan-check-fails:
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --only pins \
	    --placed tests/cases/floorplan_pin_wrong_side.def > $(BUILD_DIR)/floorplan-check-fails.log 2>&1; then \
	  echo "check_floorplan passed a port on the wrong side"; exit 1; \
	else \
	  grep "^FAIL pins: smp_valid" $(BUILD_DIR)/floorplan-check-fails.log; \
	fi

# It must also reject a layout whose reference has smp_valid 10 um further north.
floorplan-reference-fails: $(CHECK_LAYOUT_DIR)/$(CHECK_STAGE)/$(LAYOUT_TOP)_$(CHECK_STAGE).odb
	@awk '$$1 == "pin" && $$2 == "smp_valid" { $$5 = sprintf("%.3f", $$5 + 10) } { print }' \
	  $(FLOORPLAN_REFERENCE) > $(BUILD_DIR)/floorplan_reference_moved.txt
	@if $(PYTHON) scripts/check_floorplan.py --only reference --reference $(BUILD_DIR)/floorplan_reference_moved.txt \
	    --placed $(CHECK_LAYOUT_DIR)/$(CHECK_STAGE)/$(LAYOUT_TOP)_$(CHECK_STAGE).def \
	    > $(BUILD_DIR)/floorplan-reference-fails.log 2>&1; then \
	  echo "check_floorplan passed a port away from its reference place"; exit 1; \
	else \
	  grep -o "^FAIL reference: port smp_valid at [^;]*" $(BUILD_DIR)/floorplan-reference-fails.log; \
	fi

# A variant whose die is the chip's slot must reject that die with the leftover split evenly
# between the margins, which puts the rows 0.05 um and the sites 0.12 um off the track grid.
floorplan-slot-fails:
	@test -n "$(FLOORPLAN_CHECK_OPTIONS)" || { echo "variant $(VARIANT) has no slot to check"; exit 1; }
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --only outline --limits $(FLOORPLAN_LIMITS) $(FLOORPLAN_CHECK_OPTIONS) \
	    --placed tests/cases/floorplan_slot_even_margins.def > $(BUILD_DIR)/floorplan-slot-fails.log 2>&1; then \
	  echo "check_floorplan passed a core off the track grid"; exit 1; \
	else \
	  grep "^FAIL outline" $(BUILD_DIR)/floorplan-slot-fails.log; \
	fi

# REFERENCE FLOORPLAN
# The die, ports and macros that the chip's floorplan holds. The release's file was written
# from the final DEF of release 1.1, and its floorplan stage places the ports from it. The
# variant's make settings name the file, the layout it is written from and its title.
.PHONY: floorplan-reference
floorplan-reference:
	$(PYTHON) scripts/floorplan_reference.py --def $(REFERENCE_DEF) --source "$(REFERENCE_SOURCE)" \
	  --macros RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	  --title "$(REFERENCE_TITLE)" --out $(FLOORPLAN_REFERENCE)

# PICTURE
PICTURE_STAGE ?= place
PICTURE := $(BUILD_DIR)/picture/$(LAYOUT_TOP)_$(PICTURE_STAGE).png
picture: $(PICTURE)

$(PICTURE): $(BUILD_DIR)/$(PICTURE_STAGE)/$(LAYOUT_TOP)_$(PICTURE_STAGE).odb $(FLOW_DIR)/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD_DIR)/$(PICTURE_STAGE)/$(LAYOUT_TOP)_$(PICTURE_STAGE).def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl > $(@D)/picture.log 2>&1
