# POWER RATIOS
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
BUILD_DIR ?= build
POWER_TOP := monazite_dem

POWER_DIR ?= $(BUILD_DIR)/power
POWER_DEF ?= $(BUILD_DIR)/final/$(POWER_TOP).def
POWER_NETLIST ?= $(BUILD_DIR)/final/$(POWER_TOP).v
POWER_SPEF ?= $(BUILD_DIR)/final/$(POWER_TOP)_typ.spef
POWER_SDC ?= constraints/func.sdc
POWER_RUNS := idle one_slot workload
POWER_PERIOD_NS = $(CORE_PERIOD_NS)
POWER_JOBS ?= 3
POWER_CASE := tests/cases/power_gates_bypassed.v

POWER_SCRIPT := scripts/power_ratios.py
POWER_UNITS_SCRIPT := scripts/power_units.py
POWER_SIM_DIR := $(POWER_DIR)/sim
POWER_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
POWER_SOURCES := $(POWER_SIM_DIR)/cells.v scripts/power_ratios.v $(POWER_SIM_DIR)/srams.v $(POWER_NETLIST) \
  tb/monazite_dem_tb.sv
POWER_ACTIVITY := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/window.saif)
POWER_MEASURE_RUNS := $(foreach run,$(POWER_RUNS),--$(subst _,-,$(run)) $(POWER_DIR)/$(run)/bench.log \
  $(POWER_DIR)/$(run)/window.saif)

.PHONY: power power-activity power-case power-check-fails

# The measurement writes the three reports together, and only when every figure passes.
POWER_REPORT_FILES := $(addprefix $(POWER_DIR)/reports/,idle.rpt one_slot.rpt four_slots.rpt)
POWER_UNIT_FILES := $(addprefix $(POWER_DIR)/measure/,units_by_class.rpt clock_root.rpt idle_clocked.rpt)

power: $(POWER_REPORT_FILES) $(POWER_UNIT_FILES)

$(POWER_REPORT_FILES) &: power-activity $(POWER_DEF) $(POWER_SPEF)
	$(PYTHON) $(POWER_SCRIPT) measure --def $(POWER_DEF) --sdc $(POWER_SDC) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --period-ns $(POWER_PERIOD_NS) $(POWER_MEASURE_RUNS) \
	  --openroad $(OPENROAD) --out $(POWER_DIR)/measure --reports $(POWER_DIR)/reports

# UNITS
# Read from what the measurement leaves in its folder, with the clock wires from the DEF.
$(POWER_UNIT_FILES) &: $(POWER_REPORT_FILES) $(POWER_UNITS_SCRIPT)
	$(PYTHON) $(POWER_UNITS_SCRIPT) --measure $(POWER_DIR)/measure --def $(POWER_DEF) --period-ns $(POWER_PERIOD_NS)

# The three runs are independent, so they go side by side once their sources are made.
power-activity: $(POWER_SOURCES)
	+@$(MAKE) --no-print-directory -j $(POWER_JOBS) $(POWER_ACTIVITY)

.SECONDARY: $(POWER_ACTIVITY)

# The finishing stage writes the DEF and the netlist beside its database. The typical timing
# model writes the typical parasitics, which keep the extracted capacitance unscaled.
ifdef FINAL_DB
$(filter $(FINAL_DIR)/%,$(POWER_DEF) $(POWER_NETLIST)): $(FINAL_DB)
$(filter $(FINAL_DIR)/%,$(POWER_SPEF)): $(VIEWS_DIR)/$(POWER_TOP)_typ.lib
endif

# CELL MODELS
# Read from the typical Liberty. The clock gates are described there by a state table, which
# gives no model, so they come from power_ratios.v.
$(POWER_SIM_DIR)/cells.v: $(POWER_CELL_LIBERTY)
	@mkdir -p $(@D)
	TMPDIR=/tmp $(YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; opt_clean -purge; write_verilog -noattr $@"

# The simulator leaves cell-defined modules out of its activity, and the SRAM models are cell
# defined, so their pins would get no activity. The runs read copies without the directives.
$(POWER_SIM_DIR)/srams.v: $(POWER_SRAM_MODELS)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*`\(end\)\{0,1\}celldefine/d' $^ > $@

# ACTIVITY OF EACH RUN
# The first run goes to the bench's end, so it checks the netlist against the model and prints
# the power window. The second repeats it up to the window's end and writes the window's
# activity. The bench reads its case files when it runs, so they count as inputs, and so do
# the simulator's options.
POWER_PLUSARGS = +test=$* +period_ns=$(POWER_PERIOD_NS)
POWER_BENCH = $(call sim_bench,monazite_dem_tb,$(POWER_SOURCES),FUNCTIONAL,$(POWER_PLUSARGS))

.SECONDEXPANSION:
$(POWER_DIR)/%/window.saif: $(POWER_SOURCES) $(POWER_SCRIPT) tools/tools.mk $$(wildcard tests/cases/$$*/*)
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/activity.saif $(@D)/bench.log $(@D)/window.log $(@D)/window.log.status
	@echo "PLUSARGS $(POWER_PLUSARGS)" > $(@D)/bench.log
	$(POWER_BENCH) >> $(@D)/bench.log 2>&1 || { tail -5 $(@D)/bench.log; exit 1; }
	ends=$$($(PYTHON) $(POWER_SCRIPT) ends --run $* --log $(@D)/bench.log) || { echo "$$ends"; exit 1; }; \
	set -- $$ends; \
	$(call sim_window,$(POWER_BENCH),$(@D)/activity.saif,monazite_dem_tb.dut,$$1,$$2,$(@D)/window.log)
	$(PYTHON) $(POWER_SCRIPT) names --input $(@D)/activity.saif --output $@
	@rm $(@D)/activity.saif

# BAD INPUTS
power-case:
	$(PYTHON) $(POWER_SCRIPT) case --output $(POWER_CASE)

# The script must reject a netlist whose clock gates are bypassed, activity of another run
# given as the full-load activity, a layout with three times its wire capacitance (over the
# four-slot target at 140 MHz, the idle one at 160 MHz), bench runs of another period and
# constraints that fix another period. The unit tables must reject a class file without the
# scheduler's cells, which reads the folder of the last measurement.
power-check-fails: power-activity
	@mkdir -p $(POWER_DIR)/fails
	@if $(PYTHON) $(POWER_SCRIPT) measure --netlist $(POWER_CASE) --top power_gates_bypassed --gated-only \
	    --openroad $(OPENROAD) --out $(POWER_DIR)/fails/gates > $(POWER_DIR)/fails/gates.log 2>&1; then \
	  echo "power_ratios passed a netlist with bypassed clock gates"; exit 1; \
	else \
	  grep "^FAIL gated_flop_pct" $(POWER_DIR)/fails/gates.log; \
	fi
	@if $(PYTHON) $(POWER_SCRIPT) measure --def $(POWER_DEF) --sdc $(POWER_SDC) --period-ns $(POWER_PERIOD_NS) \
	    --idle $(POWER_DIR)/idle/bench.log $(POWER_DIR)/idle/window.saif \
	    --one-slot $(POWER_DIR)/one_slot/bench.log $(POWER_DIR)/one_slot/window.saif \
	    --workload $(POWER_DIR)/workload/bench.log $(POWER_DIR)/idle/window.saif \
	    --openroad $(OPENROAD) --out $(POWER_DIR)/fails/run --reports $(POWER_DIR)/fails/run/reports \
	    > $(POWER_DIR)/fails/run.log 2>&1; then \
	  echo "power_ratios passed idle activity as the full load"; exit 1; \
	else \
	  grep "^FAIL unmeasurable: .*of another run" $(POWER_DIR)/fails/run.log; \
	fi
	@$(PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); import scale_spef; \
	  scale_spef.scale('$(POWER_SPEF)', '$(POWER_DIR)/fails/heavy.spef', 3.0)"
	@if $(PYTHON) $(POWER_SCRIPT) measure --def $(POWER_DEF) --sdc $(POWER_SDC) --spef $(POWER_DIR)/fails/heavy.spef \
	    --period-ns $(POWER_PERIOD_NS) $(POWER_MEASURE_RUNS) \
	    --openroad $(OPENROAD) --out $(POWER_DIR)/fails/heavy --reports $(POWER_DIR)/fails/heavy/reports \
	    > $(POWER_DIR)/fails/heavy.log 2>&1; then \
	  echo "power_ratios passed a layout with three times its wire capacitance"; exit 1; \
	else \
	  grep -E "^FAIL (workload|idle)_cells_mw" $(POWER_DIR)/fails/heavy.log; \
	fi
	@if $(PYTHON) $(POWER_SCRIPT) measure --def $(POWER_DEF) --sdc $(POWER_SDC) --period-ns 9.0 $(POWER_MEASURE_RUNS) \
	    --openroad $(OPENROAD) --out $(POWER_DIR)/fails/period --reports $(POWER_DIR)/fails/period/reports \
	    > $(POWER_DIR)/fails/period.log 2>&1; then \
	  echo "power_ratios passed bench runs of another core period"; exit 1; \
	else \
	  grep "^FAIL unmeasurable: .*the bench ran at $(POWER_PERIOD_NS) ns, not at 9.0 ns" $(POWER_DIR)/fails/period.log; \
	fi
	@printf 'set ::CORE_PERIOD_NS 9.0\nsource %s\n' $(abspath $(POWER_SDC)) > $(POWER_DIR)/fails/fixed_period.sdc
	@if $(PYTHON) $(POWER_SCRIPT) measure --def $(POWER_DEF) --sdc $(POWER_DIR)/fails/fixed_period.sdc \
	    --period-ns $(POWER_PERIOD_NS) $(POWER_MEASURE_RUNS) \
	    --openroad $(OPENROAD) --out $(POWER_DIR)/fails/sdc --reports $(POWER_DIR)/fails/sdc/reports \
	    > $(POWER_DIR)/fails/sdc.log 2>&1; then \
	  echo "power_ratios passed constraints that fix the core period at 9 ns"; exit 1; \
	else \
	  grep "^FAIL unmeasurable: the constraints give clk 9.0 ns, but the bench ran at $(POWER_PERIOD_NS) ns" \
	    $(POWER_DIR)/fails/sdc.log; \
	fi
	@rm -rf $(POWER_DIR)/fails/units && mkdir -p $(POWER_DIR)/fails/units
	@for file in $(abspath $(POWER_DIR))/measure/*.tsv $(abspath $(POWER_DIR))/measure/*.json \
	    $(abspath $(POWER_DIR))/measure/ungated_flops.txt; do ln -s $$file $(POWER_DIR)/fails/units/; done
	@rm $(POWER_DIR)/fails/units/cell_classes.tsv
	@grep -v "^u_sched\." $(POWER_DIR)/measure/cell_classes.tsv > $(POWER_DIR)/fails/units/cell_classes.tsv
	@if $(PYTHON) $(POWER_UNITS_SCRIPT) --measure $(POWER_DIR)/fails/units --def $(POWER_DEF) \
	    --period-ns $(POWER_PERIOD_NS) > $(POWER_DIR)/fails/units.log 2>&1; then \
	  echo "power_units passed a class file without the scheduler's cells"; exit 1; \
	else \
	  grep "^FAIL unmeasurable: .*units add up to" $(POWER_DIR)/fails/units.log; \
	fi
