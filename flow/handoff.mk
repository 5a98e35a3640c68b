# HAND-OFF VIEWS
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_CHECK_DIR ?= $(BUILD_DIR)/handoff_checks
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_GRADES ?= 140 160
HANDOFF_SDC_func := constraints/func.sdc
HANDOFF_SDC_shift := constraints/shift.sdc
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# Port sides and layers, and the supply pins' layer, which the abstract check holds the LEF to.
PORT_SETTINGS = $(call stage_settings,floorplan grid)
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)

# SPEED GRADES
# Core clock period of each grade, which the SDC check holds each file to. Shift runs at 25 MHz in both grades.
GRADE_PERIOD_140 := 7.142
GRADE_PERIOD_160 := 6.25
SHIFT_PERIOD := 40.0
HANDOFF_PERIOD_func = $(GRADE_PERIOD_$(1))
HANDOFF_PERIOD_shift = $(SHIFT_PERIOD)
HANDOFF_GRADE_OPTIONS := $(foreach grade,$(HANDOFF_GRADES),--grade $(grade):$(GRADE_PERIOD_$(grade)))

# make power writes these at each grade's period, in the folders of the grade's own checks.
HANDOFF_POWER_DIR_140 ?= $(BUILD_DIR)/power
HANDOFF_POWER_DIR_160 ?= $(BUILD_DIR)/power_160
HANDOFF_POWER_NAMES := idle.rpt one_slot.rpt four_slots.rpt

HANDOFF_GDS := $(HANDOFF_DIR)/$(LAYOUT_TOP).gds
HANDOFF_LEF := $(HANDOFF_DIR)/$(LAYOUT_TOP).lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LAYOUT_TOP)_$(corner).lib)
HANDOFF_NETLISTS := $(HANDOFF_DIR)/$(LAYOUT_TOP).v $(HANDOFF_DIR)/$(LAYOUT_TOP)_physical.v
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LAYOUT_TOP)_$(corner).spef)
HANDOFF_SDC_NAMES := $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(grade)_$(corner))))
HANDOFF_SDCS := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_DIR)/$(LAYOUT_TOP)_$(name).sdc)
HANDOFF_POWER := $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(HANDOFF_DIR)/power/$(grade)/,$(HANDOFF_POWER_NAMES)))
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_POWER)
HANDOFF_CHECKS := $(HANDOFF_CHECK_DIR)/lef.log \
  $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_CHECK_DIR)/sdc_$(name).log) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/model_$(grade)_$(corner).tsv) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/clocks_$(grade)_$(corner).tsv)) \
  $(HANDOFF_CHECK_DIR)/equivalence.log

.PHONY: handoff handoff-check-fails handoff-equivalence handoff-tables $(addprefix handoff-power-,$(HANDOFF_GRADES))

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# GDS AND TIMING MODELS
$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LAYOUT_TOP)_%.lib: $(VIEWS_DIR)/$(LAYOUT_TOP)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT
# The abstract is copied only once the check passes.
$(HANDOFF_CHECK_DIR)/lef.log: $(VIEWS_DIR)/$(LAYOUT_TOP).lef $(FINAL_DB) scripts/check_lef.py $(PORT_SETTINGS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_lef.py --lef $< --def $(FINAL_DIR)/$(LAYOUT_TOP).def --tech $(TECH_LEF) \
	  --settings $(PORT_SETTINGS) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(HANDOFF_LEF): $(VIEWS_DIR)/$(LAYOUT_TOP).lef $(HANDOFF_CHECK_DIR)/lef.log
	@mkdir -p $(@D)
	cp $< $@

# NETLISTS
$(HANDOFF_NETLISTS) &: $(FINAL_DB) $(FLOW_DIR)/handoff_netlist.tcl $(call script_settings,$(FLOW_DIR)/handoff_netlist.tcl)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)
	@echo "handoff netlists: $(LAYOUT_TOP)"
	@$(HANDOFF_ENV) $(PNR_RUN) $(FLOW_DIR)/handoff_netlist.tcl > $(HANDOFF_CHECK_DIR)/netlist.log 2>&1 || \
	  { tail -20 $(HANDOFF_CHECK_DIR)/netlist.log; exit 1; }

# PARASITICS
# One extraction, with capacitance scaled for each corner as sign-off scales it.
$(HANDOFF_DIR)/$(LAYOUT_TOP)_%.spef: $(FINAL_DB) scripts/scale_spef.py $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scale_spef.py $(FINAL_DIR)/$(LAYOUT_TOP).spef $@ --settings $(FLOW_SETTINGS) --corner $*

# CONSTRAINTS
# One file for each mode, grade and corner (func_160_slow), since the budgets count from the
# clock arrival of that corner. OpenROAD writes them from the block as sign-off reads it,
# because the budgets' reference registers are chosen by the sign-off helper, whose choice
# depends on the timer (see the tools notes). The session sets the grade itself after the
# flow's settings, which hold the layout's. The functional session also measures both clocks.
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_grade = $(word 2,$(subst _, ,$(1)))
sdc_corner = $(word 3,$(subst _, ,$(1)))

.SECONDEXPANSION:
$(HANDOFF_DIR)/$(LAYOUT_TOP)_%.sdc: $(HANDOFF_DIR)/$(LAYOUT_TOP)_physical.v \
    $(HANDOFF_DIR)/$(LAYOUT_TOP)_$$(call sdc_corner,$$*).spef $(LAYOUT_SDC) \
    $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_SETTINGS) $$(HANDOFF_SDC_$$(call sdc_mode,$$*))
	@mkdir -p $(@D) $(HANDOFF_CHECK_DIR)
	@echo "handoff sdc $*: $(LAYOUT_TOP)"
	@VIEW_MODE=$(call sdc_mode,$*) VIEW_GRADE=$(call sdc_grade,$*) VIEW_CORNER=$(call sdc_corner,$*) \
	  VIEW_SDC=$(HANDOFF_SDC_$(call sdc_mode,$*)) VIEW_NETLIST=$< \
	  VIEW_SPEF=$(HANDOFF_DIR)/$(LAYOUT_TOP)_$(call sdc_corner,$*).spef $(HANDOFF_ENV) \
	  $(OPENROAD) -threads $(THREADS) -exit -no_splash $(FLOW_DIR)/handoff_sdc.tcl \
	  > $(HANDOFF_CHECK_DIR)/sdc_$*.write.log 2>&1 || { tail -20 $(HANDOFF_CHECK_DIR)/sdc_$*.write.log; exit 1; }

$(HANDOFF_CHECK_DIR)/clocks_%.tsv: $(HANDOFF_DIR)/$(LAYOUT_TOP)_func_%.sdc
	@test -f $@

# The slack of the project's constraints is written beside each SDC, in the same session.
.SECONDARY: $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_CHECK_DIR)/sdc_$(name).project.tsv)
$(HANDOFF_CHECK_DIR)/sdc_%.project.tsv: $(HANDOFF_DIR)/$(LAYOUT_TOP)_%.sdc
	@test -f $@

# Each file is read alone by OpenROAD, which must report nothing and find the clk period of
# the file's grade, and where no port may read better than with the project's constraints in
# the session that wrote it. The router's reading is recorded beside it. An exemption
# (--exempt PORT:CHECK) must match a port.
SDC_EXEMPT_func :=
SDC_CHECK_ENV = VIEW_CORNER=$(call sdc_corner,$*) CHECK_NETLIST=$(HANDOFF_DIR)/$(LAYOUT_TOP)_physical.v \
  CHECK_SPEF=$(HANDOFF_DIR)/$(LAYOUT_TOP)_$(call sdc_corner,$*).spef \
  CHECK_PERIOD_NS=$(call HANDOFF_PERIOD_$(call sdc_mode,$*),$(call sdc_grade,$*))
$(HANDOFF_CHECK_DIR)/sdc_%.log: $(HANDOFF_DIR)/$(LAYOUT_TOP)_%.sdc $(HANDOFF_NETLISTS) \
    $(HANDOFF_DIR)/$(LAYOUT_TOP)_$$(call sdc_corner,$$*).spef $(HANDOFF_CHECK_DIR)/sdc_%.project.tsv \
    $(FLOW_DIR)/check_sdc.tcl scripts/compare_slack.py
	@echo "handoff sdc check $*: $(LAYOUT_TOP)"
	@$(SDC_CHECK_ENV) CHECK_SDC=$< CHECK_RESULT=$(HANDOFF_CHECK_DIR)/sdc_$*.openroad.tsv \
	  $(OPENROAD) -threads $(THREADS) -exit -no_splash $(FLOW_DIR)/check_sdc.tcl > $(HANDOFF_CHECK_DIR)/sdc_$*.openroad.log 2>&1 || \
	  { tail -5 $(HANDOFF_CHECK_DIR)/sdc_$*.openroad.log; exit 1; }
	@$(SDC_CHECK_ENV) CHECK_SDC=$< CHECK_RESULT=$(HANDOFF_CHECK_DIR)/sdc_$*.router.tsv \
	  $(PNR_RUN) $(FLOW_DIR)/check_sdc.tcl > $(HANDOFF_CHECK_DIR)/sdc_$*.router.log 2>&1 || \
	  { tail -5 $(HANDOFF_CHECK_DIR)/sdc_$*.router.log; exit 1; }
	@$(PYTHON) scripts/compare_slack.py --label $* --project $(HANDOFF_CHECK_DIR)/sdc_$*.project.tsv \
	  --standalone $(HANDOFF_CHECK_DIR)/sdc_$*.openroad.tsv --other $(HANDOFF_CHECK_DIR)/sdc_$*.router.tsv \
	  $(SDC_EXEMPT_$(call sdc_mode,$*)) > $@.new || { cat $@.new; exit 1; }
	@period=$$(grep "^clk period" $(HANDOFF_CHECK_DIR)/sdc_$*.openroad.log) || \
	  { echo "sdc_$*.openroad.log holds no clk period"; exit 1; }; echo "PASS $*: $$period" >> $@.new
	@mv $@.new $@
	@cat $@

# TIMING MODEL AGAINST FLAT TIMING
# At each grade (model_160_slow), since the models are written once with the flow's settings.
# Every setup, hold and clock to output arc of the model must be pessimistic or within MODEL_LIMIT_NS of flat
# timing, as the integration notes promise; the comparison is kept beside the target as .new when it fails.
MODEL_LIMIT_NS := 0.005
# The bad input sets the first setup arc of this comparison's model 0.006 ns below flat timing.
MODEL_CASE = $(lastword $(HANDOFF_GRADES))_slow
MODEL_PORTS := smp_valid smp_i[0] smp_first frm_tready trk_tready ahb_hsel ahb_hwdata[0] hresetn \
  smp_ready frm_tvalid frm_tdata[0] trk_tvalid trk_tdata[0] ahb_hrdata[0]
model_corner = $(word 2,$(subst _, ,$(1)))
MODEL_ENV = VIEW_CORNER=$(call model_corner,$*) COMPARE_SDC=$(HANDOFF_DIR)/$(LAYOUT_TOP)_func_$*.sdc \
  COMPARE_PORTS="$(MODEL_PORTS)" COMPARE_SPEF=$(HANDOFF_DIR)/$(LAYOUT_TOP)_$(call model_corner,$*).spef \
  COMPARE_MODEL=$(HANDOFF_DIR)/$(LAYOUT_TOP)_$(call model_corner,$*).lib \
  COMPARE_NETLIST=$(HANDOFF_DIR)/$(LAYOUT_TOP).v COMPARE_WRAPPER=$(HANDOFF_CHECK_DIR)/model_$*_top.v
$(HANDOFF_CHECK_DIR)/model_%.tsv: $(HANDOFF_DIR)/$(LAYOUT_TOP)_func_%.sdc \
    $(HANDOFF_DIR)/$(LAYOUT_TOP)_$$(call model_corner,$$*).spef \
    $(HANDOFF_DIR)/$(LAYOUT_TOP)_$$(call model_corner,$$*).lib \
    $(HANDOFF_NETLISTS) $(FLOW_DIR)/model_compare.tcl scripts/handoff_tables.py
	@echo "handoff model comparison $*: $(LAYOUT_TOP)"
	@$(MODEL_ENV) COMPARE_VIEW=flat COMPARE_RESULT=$(HANDOFF_CHECK_DIR)/model_$*.flat.tsv \
	  $(PNR_RUN) $(FLOW_DIR)/model_compare.tcl > $(HANDOFF_CHECK_DIR)/model_$*.flat.log 2>&1 || \
	  { tail -5 $(HANDOFF_CHECK_DIR)/model_$*.flat.log; exit 1; }
	@$(MODEL_ENV) COMPARE_VIEW=model COMPARE_RESULT=$(HANDOFF_CHECK_DIR)/model_$*.model.tsv \
	  $(PNR_RUN) $(FLOW_DIR)/model_compare.tcl > $(HANDOFF_CHECK_DIR)/model_$*.model.log 2>&1 || \
	  { tail -5 $(HANDOFF_CHECK_DIR)/model_$*.model.log; exit 1; }
	@$(PYTHON) scripts/handoff_tables.py model --flat $(HANDOFF_CHECK_DIR)/model_$*.flat.tsv \
	  --model $(HANDOFF_CHECK_DIR)/model_$*.model.tsv --limit-ns $(MODEL_LIMIT_NS) > $@.new
	@mv $@.new $@

# POWER REPORTS
# Each grade's reports come from make power at the grade's core period, as its own checks run it.
# make exports the sub-make's period to every command below it, which is safe only because the
# constraints and the layout flow read the grade from Tcl variables, never from the environment.
$(addprefix handoff-power-,$(HANDOFF_GRADES)): handoff-power-%:
	+$(MAKE) --no-print-directory CORE_PERIOD_NS=$(GRADE_PERIOD_$*) POWER_DIR=$(HANDOFF_POWER_DIR_$*) power

$(HANDOFF_POWER): $(HANDOFF_DIR)/power/%: handoff-power-$$(firstword $$(subst /, ,$$*))
	@mkdir -p $(@D)
	cp $(HANDOFF_POWER_DIR_$(firstword $(subst /, ,$*)))/reports/$(notdir $*) $@

# MANIFEST
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --checks $(HANDOFF_CHECK_DIR) \
	  $(HANDOFF_GRADE_OPTIONS) \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" > $@.new
	@mv $@.new $@
	@cat $@

# BAD INPUTS
# The abstract check must reject a copy of the abstract without its TopMetal1 supply pins, the
# SDC check a copy of the functional constraints with a port that the block lacks and the
# 140 MHz functional file checked as a 160 MHz one, and the manifest a power report of the
# hand-off's first grade in the other grade's folder.
HANDOFF_CASE_DIR := $(HANDOFF_CHECK_DIR)/cases
SWAP_FROM := $(firstword $(HANDOFF_GRADES))
SWAP_TO := $(if $(filter 140,$(SWAP_FROM)),160,140)
CASE_SDC := $(HANDOFF_DIR)/$(LAYOUT_TOP)_func_140_slow.sdc
CASE_CHECK_ENV = VIEW_CORNER=slow CHECK_NETLIST=$(HANDOFF_DIR)/$(LAYOUT_TOP)_physical.v \
  CHECK_SPEF=$(HANDOFF_DIR)/$(LAYOUT_TOP)_slow.spef
handoff-check-fails: $(HANDOFF_LEF) $(CASE_SDC) $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/$(LAYOUT_TOP)_slow.spef handoff-equivalence-fails \
    $(HANDOFF_CHECK_DIR)/model_$(MODEL_CASE).tsv
	@mkdir -p $(HANDOFF_CASE_DIR)
	@awk 'BEGIN { FS = OFS = "\t" } NR == FNR { if ($$3 == "setup" && !($$1 in flat)) flat[$$1] = $$4; next } \
	  !done && $$3 == "setup" && ($$1 in flat) { $$4 = sprintf("%.4f", flat[$$1] - 0.006); done = 1 } { print }' \
	  $(HANDOFF_CHECK_DIR)/model_$(MODEL_CASE).flat.tsv $(HANDOFF_CHECK_DIR)/model_$(MODEL_CASE).model.tsv \
	  > $(HANDOFF_CASE_DIR)/model_optimistic.tsv
	@if $(PYTHON) scripts/handoff_tables.py model --flat $(HANDOFF_CHECK_DIR)/model_$(MODEL_CASE).flat.tsv \
	    --model $(HANDOFF_CASE_DIR)/model_optimistic.tsv --limit-ns $(MODEL_LIMIT_NS) \
	    > $(HANDOFF_CASE_DIR)/model_optimistic.log 2>&1; then \
	  echo "the model comparison passed a setup arc 0.006 ns below flat timing"; exit 1; \
	fi
	@grep -m1 "^FAIL model: .* setup" $(HANDOFF_CASE_DIR)/model_optimistic.log
	$(PYTHON) scripts/check_lef.py --lef $(HANDOFF_LEF) --drop-supplies $(HANDOFF_CASE_DIR)/no_supply_pins.lef
	@if $(PYTHON) scripts/check_lef.py --lef $(HANDOFF_CASE_DIR)/no_supply_pins.lef --def $(FINAL_DIR)/$(LAYOUT_TOP).def \
	    --tech $(TECH_LEF) --settings $(PORT_SETTINGS) > $(HANDOFF_CASE_DIR)/no_supply_pins.log 2>&1; then \
	  echo "the abstract check passed a LEF without supply pins"; exit 1; \
	fi
	@grep "^FAIL supply: VDD has no pin" $(HANDOFF_CASE_DIR)/no_supply_pins.log
	@grep "^FAIL supply: VSS has no pin" $(HANDOFF_CASE_DIR)/no_supply_pins.log
	sed -e 's/get_ports {smp_valid}/get_ports {smp_valid_n}/' $(CASE_SDC) > $(HANDOFF_CASE_DIR)/unknown_port.sdc
	@if $(CASE_CHECK_ENV) CHECK_SDC=$(HANDOFF_CASE_DIR)/unknown_port.sdc CHECK_PERIOD_NS=$(GRADE_PERIOD_140) \
	    CHECK_RESULT=$(HANDOFF_CASE_DIR)/unknown_port.tsv \
	    $(OPENROAD) -threads $(THREADS) -exit -no_splash $(FLOW_DIR)/check_sdc.tcl > $(HANDOFF_CASE_DIR)/unknown_port.log 2>&1; then \
	  echo "the SDC check passed a file with an unknown port"; exit 1; \
	fi
	@grep "FLW-0031" $(HANDOFF_CASE_DIR)/unknown_port.log
	@if $(CASE_CHECK_ENV) CHECK_SDC=$(CASE_SDC) CHECK_PERIOD_NS=$(GRADE_PERIOD_160) \
	    CHECK_RESULT=$(HANDOFF_CASE_DIR)/wrong_grade.tsv \
	    $(OPENROAD) -threads $(THREADS) -exit -no_splash $(FLOW_DIR)/check_sdc.tcl > $(HANDOFF_CASE_DIR)/wrong_grade.log 2>&1; then \
	  echo "the SDC check passed a 140 MHz file as a 160 MHz one"; exit 1; \
	fi
	@grep "FLW-0033" $(HANDOFF_CASE_DIR)/wrong_grade.log
	@rm -rf $(HANDOFF_CASE_DIR)/swapped_power && mkdir -p $(HANDOFF_CASE_DIR)/swapped_power/power/$(SWAP_TO)
	@cp $(HANDOFF_DIR)/power/$(SWAP_FROM)/idle.rpt $(HANDOFF_CASE_DIR)/swapped_power/power/$(SWAP_TO)/
	@if $(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_CASE_DIR)/swapped_power \
	    --checks $(HANDOFF_CASE_DIR)/swapped_power --grade 140:$(GRADE_PERIOD_140) --grade 160:$(GRADE_PERIOD_160) \
	    --commit case > $(HANDOFF_CASE_DIR)/swapped_power.log 2>&1; then \
	  echo "the manifest passed a $(SWAP_FROM) MHz power report in the $(SWAP_TO) MHz folder"; exit 1; \
	fi
	@grep "power/$(SWAP_TO)/idle.rpt" $(HANDOFF_CASE_DIR)/swapped_power.log

# EQUIVALENCE OF THE LOGIC NETLIST
# Two steps at a pinned thread count. The RTL is proved against the netlist after scan stitching, as make test
# does (for an ECO layout, the start's netlist after placement with the patch), and that netlist against the
# hand-off netlist register by register. One proof from the RTL to the final
# netlist leaves lane 1's stage-3 cones to the checker's open search, whose time went with the thread count
# and the machine's load, from under two minutes to over an hour (runs/equivalence_3_1.rst).
HANDOFF_EQ_THREADS := 4
HANDOFF_EQ_WALL_S := 1800
HANDOFF_EQ_DIR := $(HANDOFF_CHECK_DIR)/equivalence_netlists
# An ECO layout (eco/eco.mk) names its own netlist after placement and the start's chains.
HANDOFF_PLACED_NETLIST ?= $(BUILD_DIR)/place/$(LAYOUT_TOP)_place.v
HANDOFF_CHAINS ?= $(BUILD_DIR)/place/scan_chains.rpt
PLACED_NETLIST := $(HANDOFF_PLACED_NETLIST)
PLACED_NETLIST_DEP := $(if $(ECO_START_PATCH),$(PLACED_NETLIST),$(PLACE_DB))

handoff-equivalence: $(HANDOFF_CHECK_DIR)/equivalence.log

$(HANDOFF_CHECK_DIR)/equivalence.log: $(HANDOFF_DIR)/$(LAYOUT_TOP).v $(PLACED_NETLIST_DEP) $(EQ_JOB) $(EQ_NETLISTS_JOB)
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_NETLIST) THREADS=$(HANDOFF_EQ_THREADS) || exit 1; \
	  middle=$$(date +%s); \
	  $(EQ_NETLISTS_JOB) $(PLACED_NETLIST) $< $(SYNTH_DIR) $(HANDOFF_EQ_DIR) $(HANDOFF_EQ_THREADS) $(HANDOFF_EQ_WALL_S) \
	    > $(HANDOFF_EQ_DIR).log 2>&1 || { tail -n 3 $(HANDOFF_EQ_DIR).log; exit 1; }; \
	  end=$$(date +%s); \
	  { echo "PASS equivalence: $(PLACED_NETLIST) equals the RTL ($(HANDOFF_EQ_THREADS) threads, $$((middle - start)) s)"; \
	    echo "PASS equivalence: $(notdir $<) equals $(notdir $(PLACED_NETLIST)) register by register ($(HANDOFF_EQ_THREADS) threads, $$((end - middle)) s)"; \
	  } > $@
	@cat $@

# The second step must reject a hand-off netlist in which one NAND gate is turned into an AND gate.
.PHONY: handoff-equivalence-fails
handoff-equivalence-fails: $(HANDOFF_DIR)/$(LAYOUT_TOP).v $(PLACED_NETLIST_DEP)
	@mkdir -p $(HANDOFF_CASE_DIR)
	$(PYTHON) tests/equivalence/invert_gate.py $< $(HANDOFF_CASE_DIR)/inverted_gate.v
	@status=0; $(EQ_NETLISTS_JOB) $(PLACED_NETLIST) $(HANDOFF_CASE_DIR)/inverted_gate.v $(SYNTH_DIR) \
	    $(HANDOFF_CASE_DIR)/inverted_gate $(HANDOFF_EQ_THREADS) $(HANDOFF_EQ_WALL_S) \
	    > $(HANDOFF_CASE_DIR)/inverted_gate.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "the netlist proof did not find the inverted gate (exit $$status)"; tail -n 3 $(HANDOFF_CASE_DIR)/inverted_gate.log; exit 1; \
	  fi
	@tail -n 1 $(HANDOFF_CASE_DIR)/inverted_gate.log

# TABLES OF THE INTEGRATION NOTES
# Rewrites the generated tables between their markers in the notes. The clock arrivals do not
# depend on the grade. The model table is that of the 140 MHz constraints at the slow corner,
# and the class table sums up the comparisons of both grades at every corner.
handoff-tables: $(HANDOFF_CHECKS) $(HANDOFF_LEF)
	$(PYTHON) scripts/handoff_tables.py update doc/integration.rst --lef $(HANDOFF_LEF) \
	  --settings $(PORT_SETTINGS) --chains $(HANDOFF_CHAINS) \
	  --clocks $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/clocks_140_$(corner).tsv) \
	  --model $(HANDOFF_CHECK_DIR)/model_140_slow.tsv \
	  --model-corners $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/model_$(grade)_$(corner).tsv)) \
	  --sdc $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_CHECK_DIR)/sdc_$(name).log) \
	  --references $(HANDOFF_SDCS)
