# RELEASE 1.1
# A functional change made on the routed database of release 1.0. The RTL, model, case and
# bench changes are a patch that is applied to a copy of the checkout. The layout stages below
# start from release 1.0's final database, which the flow above still builds unchanged.
RELEASE ?= 1.0
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CHANGE := eco/release_1_1.patch
ECO_CONFIG := signoff/monazite_dem_eco.toml
ECO_FROZEN := signoff/monazite_dem_eco.frozen.toml
ECO_START_DB := $(FINAL_DB)
ECO_START_NETLIST := $(FINAL_DIR)/$(LAYOUT_TOP).v
ECO_START_DEF := $(FINAL_DIR)/$(LAYOUT_TOP).def
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(LAYOUT_TOP).v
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
  ECO_START_DB=$(ECO_START_DB)

.PHONY: eco-src eco-synth eco-patch eco eco-layout eco-bench eco-equivalence eco-own-checks signoff-eco-run signoff-eco

eco-src: $(ECO_DIR)/src.applied
eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_PATCH_TCL)
eco: $(ECO_FINAL_GDS)
eco-layout: $(ECO_FINAL_GDS) $(ECO_VIEWS)

# PATCHED COPY
# The copy holds the checkout's tracked files as they are, with the change applied. Its design
# description names the copy's files, so that sign-off reads them from the project's root. The
# run records and the README are left out, because a sign-off run with --record rewrites
# runs/signoff.csv while its own checks still read the copy.
ECO_COPY_FILES = git ls-files -z -- . ':!runs' ':!README.rst'
$(ECO_DIR)/src.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(ECO_COPY_FILES) | xargs -0 sha256sum; sha256sum $(ECO_CHANGE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/src.applied: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	$(ECO_COPY_FILES) | xargs -0 cp --parents -t $(ECO_SRC)
	patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $(ECO_CHANGE)
	$(PYTHON) eco/design_copy.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $(ECO_DIR)/design.json
	touch $@

# SYNTHESIS OF THE CHANGED RTL
# The copy's own rules synthesise it, with the same script and settings as release 1.0.
$(ECO_NETLIST): $(ECO_DIR)/src.applied FORCE
	+$(MAKE) --no-print-directory -C $(ECO_SRC) synth BUILD_DIR=$(abspath $(ECO_DIR)) THREADS=$(THREADS)

# NETLIST PATCH
$(ECO_PATCH_DIR)/inputs.sha256: $(ECO_NETLIST) $(ECO_START_DB) FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_START_NETLIST) eco/netlist_patch.py $(ECO_LIBERTY),$(ECO_START_DEF))

$(ECO_PATCH_TCL): $(ECO_PATCH_DIR)/inputs.sha256
	@echo "netlist patch: $(LAYOUT_TOP)"
	@$(PYTHON) eco/netlist_patch.py --old $(ECO_START_NETLIST) --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --out $@ --report $(ECO_PATCH_DIR)/netlist_patch.rpt --frozen $(ECO_PATCH_DIR)/frozen.toml \
	  --start $(ECO_START_DEF) > $(ECO_PATCH_DIR)/netlist_patch.log 2>&1 || \
	  { tail -20 $(ECO_PATCH_DIR)/netlist_patch.log; exit 1; }
	@head -6 $(ECO_PATCH_DIR)/netlist_patch.rpt

# The sign-off exceptions for the removed cells are written from the patch and committed.
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_PATCH_TCL)
	cp $(ECO_PATCH_DIR)/frozen.toml $(ECO_FROZEN)

eco-frozen-check: $(ECO_PATCH_TCL)
	@cmp -s $(ECO_PATCH_DIR)/frozen.toml $(ECO_FROZEN) || \
	  { echo "$(ECO_FROZEN) differs from the patch's removed cells: make eco-frozen rewrites it"; exit 1; }

# PATCH, PLACEMENT AND REPAIR ON THE RELEASED DATABASE
$(ECO_STAGE_DIR)/inputs.sha256: $(ECO_PATCH_TCL) $(ECO_START_DB) FORCE
	$(call stamp,$(ECO_PATCH_TCL) $(ECO_START_DB) eco/eco.tcl $(FLOW_SETTINGS) $(LAYOUT_SDC))

$(ECO_PLACED_DB): $(ECO_STAGE_DIR)/inputs.sha256
	@echo "eco: $(LAYOUT_TOP)"
	@$(ECO_ENV) $(PNR_RUN) eco/eco.tcl > $(ECO_STAGE_DIR)/eco_stage.log 2>&1 || \
	  { tail -20 $(ECO_STAGE_DIR)/eco_stage.log; exit 1; }
	@cat $(ECO_STAGE_DIR)/eco.log

# ROUTING OF THE CHANGED NETS
$(ECO_DIR)/route/inputs.sha256: $(ECO_PLACED_DB) FORCE
	$(call stamp,$(ECO_PLACED_DB) eco/eco_route.tcl $(FLOW_SETTINGS))

$(ECO_ROUTE_DB): $(ECO_DIR)/route/inputs.sha256
	@echo "eco route: $(LAYOUT_TOP)"
	@$(ECO_ENV) $(PNR_RUN) eco/eco_route.tcl > $(ECO_DIR)/route/eco_route.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/route/eco_route.log; exit 1; }
	@grep -E '^antenna nets' $(ECO_DIR)/route/eco_route.log

# FILL AND FINAL VIEWS
# The flow's finishing, GDS and view scripts run unchanged on the ECO's folder.
$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_ROUTE_DB) FORCE
	$(call stamp,$(ECO_ROUTE_DB) $(LAYOUT_SDC) $(FLOW_DIR)/finish.tcl $(FLOW_SETTINGS))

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
	$(call stamp,$(ECO_FINAL_DB) $(LAYOUT_SDC) $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/timing_model.tcl $(FLOW_SETTINGS))

$(ECO_VIEWS_DIR)/$(LAYOUT_TOP).lef: $(ECO_VIEWS_DIR)/inputs.sha256
	@echo "eco abstract: $(LAYOUT_TOP)"
	@$(ECO_ENV) $(PNR_RUN) $(FLOW_DIR)/abstract.tcl > $(ECO_VIEWS_DIR)/abstract.log 2>&1 || \
	  { tail -20 $(ECO_VIEWS_DIR)/abstract.log; exit 1; }

$(ECO_VIEWS_DIR)/$(LAYOUT_TOP)_%.lib: $(ECO_VIEWS_DIR)/inputs.sha256
	@echo "eco timing model $*: $(LAYOUT_TOP)"
	@$(ECO_ENV) VIEW_CORNER=$* $(PNR_RUN) $(FLOW_DIR)/timing_model.tcl > $(ECO_VIEWS_DIR)/timing_$*.log 2>&1 || \
	  { tail -20 $(ECO_VIEWS_DIR)/timing_$*.log; exit 1; }

# CHECKS OF RELEASE 1.1
# The bench, lock and design checks of the ECO's configuration, as the landing checks run them.
eco-bench: $(ECO_DIR)/src.applied
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_eco_bench

# The ECO's final netlist against the changed RTL. The job runs in the copy, whose file list
# names its own RTL; the copy's make rules are not used, since they would rebuild the layout.
eco-equivalence: $(ECO_FINAL_DB) $(ECO_NETLIST)
	cd $(ECO_SRC) && tools/eqcheck_job.sh $(abspath $(ECO_FINAL_DIR))/$(LAYOUT_TOP).v $(RTL_LIST) \
	  $(abspath $(ECO_SYNTH_DIR)) $(abspath $(ECO_DIR))/eqcheck/final $(THREADS) $(EQ_WALL_S)

# The scan, four-state, power and floorplan checks on the ECO's layout and the changed RTL.
# No flop was added or removed, so the chains are those that release 1.0 stitched.
eco-own-checks: eco-layout
	+$(MAKE) --no-print-directory scan-shift scan-shift-fails SCAN_NETLIST=$(ECO_FINAL_DIR)/$(LAYOUT_TOP).v \
	  DFT_DIR=$(ECO_DIR)/dft
	+$(MAKE) --no-print-directory -C $(ECO_SRC) xprop xprop-fails BUILD_DIR=$(abspath $(ECO_DIR)) \
	  XPROP_NETLIST=$(abspath $(ECO_FINAL_DIR))/$(LAYOUT_TOP).v THREADS=$(THREADS)
	+$(MAKE) --no-print-directory power power-check-fails RELEASE=1.1
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --limits signoff/$(LAYOUT_TOP).limits.toml \
	  --floorplan $(BUILD_DIR)/scan/$(LAYOUT_TOP)_scan.def --placed $(ECO_DIR)/route/$(LAYOUT_TOP)_route.def

signoff-eco-run: eco-layout $(ECO_DIR)/src.applied eco-frozen-check
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/$(LAYOUT_TOP)_eco

signoff-eco: eco-layout
	$(MAKE) -j 4 signoff-eco-run eco-own-checks eco-equivalence

# HAND-OFF OF RELEASE 1.1
# With RELEASE=1.1 the power reports and the hand-off views are made from the ECO's database.
ifeq ($(RELEASE),1.1)
FINAL_DIR := $(ECO_FINAL_DIR)
FINAL_DB := $(ECO_FINAL_DB)
FINAL_GDS := $(ECO_FINAL_GDS)
VIEWS_DIR := $(ECO_VIEWS_DIR)
VIEWS := $(ECO_VIEWS)
POWER_DIR := $(ECO_DIR)/power
POWER_DEF := $(ECO_FINAL_DIR)/$(LAYOUT_TOP).def
POWER_NETLIST := $(ECO_FINAL_DIR)/$(LAYOUT_TOP).v
POWER_SPEF := $(ECO_FINAL_DIR)/$(LAYOUT_TOP)_typ.spef
HANDOFF_DIR := $(ECO_DIR)/handoff
HANDOFF_CHECK_DIR := $(ECO_DIR)/handoff_checks
endif
