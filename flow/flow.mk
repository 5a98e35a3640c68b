# LAYOUT FLOW
THREADS ?= 4
PYTHON ?= python3
BUILD_DIR ?= build
LAYOUT_TOP := monazite_dem
NETLIST ?= $(BUILD_DIR)/synth/$(LAYOUT_TOP).v
SDC ?= constraints/func.sdc
FLOW_DIR := flow

export NETLIST SDC BUILD_DIR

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

FLOW_SETTINGS := $(FLOW_DIR)/settings.tcl
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

FLOORPLAN_DB := $(BUILD_DIR)/floorplan/$(LAYOUT_TOP)_floorplan.odb
SCAN_DB := $(BUILD_DIR)/scan/$(LAYOUT_TOP)_scan.odb
PDN_DB := $(BUILD_DIR)/pdn/$(LAYOUT_TOP)_pdn.odb
PLACE_DB := $(BUILD_DIR)/place/$(LAYOUT_TOP)_place.odb
CTS_DB := $(BUILD_DIR)/cts/$(LAYOUT_TOP)_cts.odb
ROUTE_DB := $(BUILD_DIR)/route/$(LAYOUT_TOP)_route.odb

.PHONY: floorplan scan pdn place cts route floorplan-check floorplan-check-fails picture FORCE

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)

# FLOORPLAN
$(BUILD_DIR)/floorplan/inputs.sha256: $(NETLIST) $(SDC) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(FLOW_DIR)/floorplan.tcl $(FLOW_SETTINGS),$(PLATFORM_VIEWS))

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan/inputs.sha256
	$(call run_stage,floorplan,floorplan)

# SCAN FLOPS
$(BUILD_DIR)/scan/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FLOW_DIR)/scan_swap.tcl $(FLOW_SETTINGS))

$(SCAN_DB): $(BUILD_DIR)/scan/inputs.sha256
	$(call run_stage,scan,scan_swap)

# POWER GRID
$(BUILD_DIR)/pdn/inputs.sha256: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(FLOW_DIR)/pdn.tcl $(FLOW_SETTINGS))

$(PDN_DB): $(BUILD_DIR)/pdn/inputs.sha256
	$(call run_stage,pdn,pdn)

# PLACEMENT AND SCAN CHAINS
$(BUILD_DIR)/place/inputs.sha256: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) $(SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_SETTINGS))

$(PLACE_DB): $(BUILD_DIR)/place/inputs.sha256
	@mkdir -p $(BUILD_DIR)/gplace
	$(call run_stage,place,place)

# CLOCK TREE
$(BUILD_DIR)/cts/inputs.sha256: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC) $(FLOW_DIR)/cts.tcl $(FLOW_SETTINGS))

$(CTS_DB): $(BUILD_DIR)/cts/inputs.sha256
	$(call run_stage,cts,cts)

# ROUTING
$(BUILD_DIR)/route/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SDC) $(FLOW_DIR)/route.tcl $(FLOW_SETTINGS))

$(ROUTE_DB): $(BUILD_DIR)/route/inputs.sha256
	$(call run_stage,route,route)

# CHECKS
# CHECK_STAGE picks the layout that is held to the targets: place in CI, route later.
CHECK_STAGE ?= place
floorplan-check: $(BUILD_DIR)/$(CHECK_STAGE)/$(LAYOUT_TOP)_$(CHECK_STAGE).odb
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) \
	  --limits signoff/$(LAYOUT_TOP).limits.toml \
	  --floorplan $(BUILD_DIR)/scan/$(LAYOUT_TOP)_scan.def \
	  --placed $(BUILD_DIR)/$(CHECK_STAGE)/$(LAYOUT_TOP)_$(CHECK_STAGE).def

# The checker must reject a layout with one port on the wrong side.
floorplan-check-fails:
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --only pins \
	    --placed tests/cases/floorplan_pin_wrong_side.def > $(BUILD_DIR)/floorplan-check-fails.log 2>&1; then \
	  echo "check_floorplan passed a port on the wrong side"; exit 1; \
	else \
	  grep "^FAIL pins: smp_valid" $(BUILD_DIR)/floorplan-check-fails.log; \
	fi

# PICTURE
PICTURE_STAGE ?= place
PICTURE := $(BUILD_DIR)/picture/$(LAYOUT_TOP)_$(PICTURE_STAGE).png
picture: $(PICTURE)

$(PICTURE): $(BUILD_DIR)/$(PICTURE_STAGE)/$(LAYOUT_TOP)_$(PICTURE_STAGE).odb $(FLOW_DIR)/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD_DIR)/$(PICTURE_STAGE)/$(LAYOUT_TOP)_$(PICTURE_STAGE).def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl > $(@D)/picture.log 2>&1
