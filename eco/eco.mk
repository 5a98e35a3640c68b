# ECO STAGE
# A functional change made on a routed database. The change is the checkout's RTL, synthesised
# as usual, and the start is the final folder of an earlier layout of this flow, with its
# database, netlist and DEF. The patch copies the changed registers' cones into that database,
# places the new cells beside them with every start cell fixed, repairs the touched nets and
# reroutes them. Example: make eco ECO_START_DIR=/path/to/release/build/final
ECO_START_DIR ?=
ECO_NETLIST ?= $(SYNTH_NETLIST)
ECO_PREFIX ?= eco_
ECO_DIR := $(BUILD_DIR)/eco
ECO_START_DB = $(ECO_START_DIR)/$(LAYOUT_TOP).odb
ECO_START_NETLIST = $(ECO_START_DIR)/$(LAYOUT_TOP).v
ECO_START_DEF = $(ECO_START_DIR)/$(LAYOUT_TOP).def
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_TCL := $(ECO_PATCH_DIR)/netlist_patch.tcl
ECO_STAGE_DIR := $(ECO_DIR)/eco
ECO_PLACED_DB := $(ECO_STAGE_DIR)/eco_placed.odb
ECO_ROUTE_DB := $(ECO_DIR)/route/$(LAYOUT_TOP)_route.odb
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DB := $(ECO_FINAL_DIR)/$(LAYOUT_TOP).odb
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(LAYOUT_TOP).gds
ECO_VIEWS_DIR := $(ECO_FINAL_DIR)/views
ECO_VIEWS := $(ECO_VIEWS_DIR)/$(LAYOUT_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(LAYOUT_TOP)_$(corner).lib)
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ENV = NETLIST=$(ECO_NETLIST) BUILD_DIR=$(ECO_DIR) ECO_DIR=$(ECO_STAGE_DIR) ECO_PATCH=$(ECO_PATCH_TCL) \
  ECO_START_DB=$(ECO_START_DB) FINISH_DB=$(ECO_ROUTE_DB)

.PHONY: eco-start eco-patch eco eco-layout eco-equivalence eco-own-checks

eco-patch: $(ECO_PATCH_TCL)
eco: $(ECO_FINAL_GDS)
eco-layout: $(ECO_FINAL_GDS) $(ECO_VIEWS)

eco-start:
	@test -n "$(ECO_START_DIR)" || { echo "ECO_START_DIR must name the final folder of the layout to change"; exit 1; }
	@for file in $(ECO_START_DB) $(ECO_START_NETLIST) $(ECO_START_DEF); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; done

# NETLIST PATCH
# The patch also writes the removed cells as exceptions to a sign-off [frozen] table.
$(ECO_PATCH_DIR)/inputs.sha256: eco-start $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_START_NETLIST) $(ECO_START_DEF) eco/netlist_patch.py $(ECO_LIBERTY),$(ECO_PREFIX))

$(ECO_PATCH_TCL): $(ECO_PATCH_DIR)/inputs.sha256
	@echo "netlist patch: $(LAYOUT_TOP)"
	@$(PYTHON) eco/netlist_patch.py --old $(ECO_START_NETLIST) --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --prefix $(ECO_PREFIX) --out $@ --report $(ECO_PATCH_DIR)/netlist_patch.rpt \
	  --frozen $(ECO_PATCH_DIR)/frozen.toml --start $(ECO_START_DEF) > $(ECO_PATCH_DIR)/netlist_patch.log 2>&1 || \
	  { tail -20 $(ECO_PATCH_DIR)/netlist_patch.log; exit 1; }
	@head -6 $(ECO_PATCH_DIR)/netlist_patch.rpt

# PATCH, PLACEMENT AND REPAIR ON THE START DATABASE
$(ECO_STAGE_DIR)/inputs.sha256: $(ECO_PATCH_TCL) FORCE
	$(call stamp,$(ECO_PATCH_TCL) $(ECO_START_DB) eco/eco.tcl $(call script_settings,eco/eco.tcl) $(LAYOUT_SDC))

$(ECO_PLACED_DB): $(ECO_STAGE_DIR)/inputs.sha256
	@echo "eco: $(LAYOUT_TOP)"
	@$(ECO_ENV) $(PNR_RUN) eco/eco.tcl > $(ECO_STAGE_DIR)/eco_stage.log 2>&1 || \
	  { tail -20 $(ECO_STAGE_DIR)/eco_stage.log; exit 1; }
	@cat $(ECO_STAGE_DIR)/eco.log

# ROUTING OF THE CHANGED NETS
$(ECO_DIR)/route/inputs.sha256: $(ECO_PLACED_DB) FORCE
	$(call stamp,$(ECO_PLACED_DB) eco/eco_route.tcl $(call script_settings,eco/eco_route.tcl))

$(ECO_ROUTE_DB): $(ECO_DIR)/route/inputs.sha256
	@echo "eco route: $(LAYOUT_TOP)"
	@$(ECO_ENV) $(PNR_RUN) eco/eco_route.tcl > $(ECO_DIR)/route/eco_route.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/route/eco_route.log; exit 1; }
	@grep -E '^antenna nets' $(ECO_DIR)/route/eco_route.log

# FILL AND FINAL VIEWS
# The flow's finishing, GDS and view scripts run unchanged on the ECO's folder, and finishing reads the
# ECO's routed database, which needs no clock balance of its own.
$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_ROUTE_DB) FORCE
	$(call stamp,$(ECO_ROUTE_DB) $(LAYOUT_SDC) $(FLOW_DIR)/finish.tcl $(call script_settings,$(FLOW_DIR)/finish.tcl))

$(ECO_FINAL_DB): $(ECO_FINAL_DIR)/inputs.sha256
	@echo "eco finish: $(LAYOUT_TOP)"
	@$(ECO_ENV) $(PNR_RUN) $(FLOW_DIR)/finish.tcl > $(ECO_FINAL_DIR)/finish.log 2>&1 || \
	  { tail -20 $(ECO_FINAL_DIR)/finish.log; exit 1; }

$(ECO_FINAL_DIR)/gds.sha256: $(ECO_FINAL_DB) FORCE
	$(call stamp,$(ECO_FINAL_DIR)/$(LAYOUT_TOP).def $(ECO_FINAL_DIR)/layout_views.txt $(FLOW_DIR)/merge_gds.py)

$(ECO_FINAL_GDS): $(ECO_FINAL_DIR)/gds.sha256
	@echo "eco gds: $(LAYOUT_TOP)"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/merge_gds.py --def $(ECO_FINAL_DIR)/$(LAYOUT_TOP).def \
	  --views $(ECO_FINAL_DIR)/layout_views.txt --tech $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --out $@ > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }

$(ECO_VIEWS_DIR)/inputs.sha256: $(ECO_FINAL_DB) FORCE
	$(call stamp,$(ECO_FINAL_DB) $(LAYOUT_SDC) $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/timing_model.tcl \
	  $(call script_settings,$(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/timing_model.tcl))

$(ECO_VIEWS_DIR)/$(LAYOUT_TOP).lef: $(ECO_VIEWS_DIR)/inputs.sha256
	@echo "eco abstract: $(LAYOUT_TOP)"
	@$(ECO_ENV) $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(ECO_VIEWS_DIR)/abstract.log 2>&1 || \
	  { tail -20 $(ECO_VIEWS_DIR)/abstract.log; exit 1; }

$(ECO_VIEWS_DIR)/$(LAYOUT_TOP)_%.lib: $(ECO_VIEWS_DIR)/inputs.sha256
	@echo "eco timing model $*: $(LAYOUT_TOP)"
	@$(ECO_ENV) VIEW_CORNER=$* $(PNR_RUN) $(FLOW_DIR)/timing_model.tcl > $(ECO_VIEWS_DIR)/timing_$*.log 2>&1 || \
	  { tail -20 $(ECO_VIEWS_DIR)/timing_$*.log; exit 1; }

# CHECKS OF AN ECO
# The ECO's final netlist against the checkout's RTL.
eco-equivalence: $(ECO_FINAL_DB) $(ECO_NETLIST)
	$(EQ_JOB) $(ECO_FINAL_DIR)/$(LAYOUT_TOP).v $(RTL_LIST) $(SYNTH_DIR) $(ECO_DIR)/equivalence/final \
	  $(THREADS) $(EQ_WALL_S)

# The scan, four-state, power and floorplan checks on the ECO's layout. A patch adds no flop,
# so the chains are those of the start layout.
eco-own-checks: eco-layout
	+$(MAKE) --no-print-directory scan-shift scan-shift-fails SCAN_NETLIST=$(ECO_FINAL_DIR)/$(LAYOUT_TOP).v \
	  DFT_DIR=$(ECO_DIR)/dft
	+$(MAKE) --no-print-directory xprop xprop-fails XPROP_NETLIST=$(ECO_FINAL_DIR)/$(LAYOUT_TOP).v \
	  DFT_DIR=$(ECO_DIR)/dft
	+$(MAKE) --no-print-directory power power-check-fails POWER_DIR=$(ECO_DIR)/power \
	  POWER_DEF=$(ECO_FINAL_DIR)/$(LAYOUT_TOP).def POWER_NETLIST=$(ECO_FINAL_DIR)/$(LAYOUT_TOP).v \
	  POWER_SPEF=$(ECO_FINAL_DIR)/$(LAYOUT_TOP)_typ.spef
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOORPLAN_CHECK_SETTINGS) --limits $(FLOORPLAN_LIMITS) \
	  --period-ns $(CORE_PERIOD_NS) $(FLOORPLAN_CHECK_OPTIONS) \
	  --floorplan $(ECO_START_DEF) --reference $(FLOORPLAN_REFERENCE) --placed $(ECO_DIR)/route/$(LAYOUT_TOP)_route.def
