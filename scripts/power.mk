# POWER RATIOS
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 4
BUILD_DIR ?= build
POWER_TOP := monazite_dem

# The simulator's Verilator-compatible front end can stand in here.
POWER_VERILATOR ?= verilator

POWER_DIR ?= $(BUILD_DIR)/power
POWER_DEF ?= $(BUILD_DIR)/final/$(POWER_TOP).def
POWER_NETLIST ?= $(BUILD_DIR)/final/$(POWER_TOP).v
POWER_SPEF ?= $(BUILD_DIR)/final/$(POWER_TOP).spef
POWER_SDC ?= constraints/func.sdc
POWER_RUNS := idle one_slot workload
POWER_CASE := tests/cases/power_gates_bypassed.v

POWER_SCRIPT := scripts/power_ratios.py
POWER_SIM_DIR := $(POWER_DIR)/sim
POWER_BENCH := $(POWER_SIM_DIR)/obj/Vbench
POWER_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
POWER_ACTIVITY := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/window.saif)

.PHONY: power power-activity power-bench power-case power-check-fails

power: $(POWER_ACTIVITY) $(POWER_DEF) $(POWER_SPEF)
	$(PYTHON) $(POWER_SCRIPT) measure --def $(POWER_DEF) --sdc $(POWER_SDC) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  $(foreach run,$(POWER_RUNS),--$(subst _,-,$(run)) $(POWER_DIR)/$(run)/bench.log $(POWER_DIR)/$(run)/window.saif) \
	  --openroad $(OPENROAD) --out $(POWER_DIR)/measure

power-activity: $(POWER_ACTIVITY)
.SECONDARY: $(POWER_ACTIVITY)
power-bench: $(POWER_BENCH)

# The finishing stage writes the DEF, the netlist and the parasitics beside its database.
ifdef FINAL_DB
$(POWER_DEF) $(POWER_NETLIST) $(POWER_SPEF): $(FINAL_DB)
endif

# CELL MODELS
# Read from the typical Liberty. The clock gates are described there by a state table, which
# gives no model, so they come from power_ratios.v.
$(POWER_SIM_DIR)/cells.v: $(POWER_CELL_LIBERTY)
	@mkdir -p $(@D)
	TMPDIR=/tmp $(YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; opt_clean -purge; write_verilog -noattr $@"

# GATE-LEVEL BENCH
$(POWER_BENCH): $(POWER_SIM_DIR)/cells.v $(POWER_NETLIST) tb/monazite_dem_tb.sv \
    scripts/power_ratios.v scripts/power_ratios.sv scripts/power_ratios.cpp
	rm -rf $(@D)
	$(POWER_VERILATOR) --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint \
	  +define+FUNCTIONAL -j $(THREADS) --prefix Vbench --top-module monazite_dem_tb -Mdir $(@D) \
	  $(POWER_SIM_DIR)/cells.v scripts/power_ratios.v $(POWER_SRAM_MODELS) $(POWER_NETLIST) \
	  tb/monazite_dem_tb.sv scripts/power_ratios.sv $(abspath scripts/power_ratios.cpp) \
	  > $(POWER_SIM_DIR)/build.log 2>&1 || { tail -20 $(POWER_SIM_DIR)/build.log; exit 1; }

# ACTIVITY OF EACH RUN
# The bench log and both window files come from one simulation, so a failing run leaves no
# activity behind. The bench reads its case files when it runs, so they count as inputs.
.SECONDEXPANSION:
$(POWER_DIR)/%/window.saif: $(POWER_BENCH) $(POWER_SCRIPT) $$(wildcard tests/cases/$$*/*)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/activity.start.saif $(@D)/activity.end.saif
	$(POWER_BENCH) +test=$* +power_saif=$(@D)/activity > $(@D)/bench.log 2>&1 || { tail -5 $(@D)/bench.log; exit 1; }
	$(PYTHON) $(POWER_SCRIPT) window --start $(@D)/activity.start.saif --end $(@D)/activity.end.saif --output $@

# BAD INPUTS
power-case:
	$(PYTHON) $(POWER_SCRIPT) case --output $(POWER_CASE)

# The script must reject a netlist whose clock gates are bypassed, and activity of another
# run given as the full-load activity.
power-check-fails: $(POWER_ACTIVITY)
	@mkdir -p $(POWER_DIR)/fails
	@if $(PYTHON) $(POWER_SCRIPT) measure --netlist $(POWER_CASE) --top power_gates_bypassed --gated-only \
	    --openroad $(OPENROAD) --out $(POWER_DIR)/fails/gates > $(POWER_DIR)/fails/gates.log 2>&1; then \
	  echo "power_ratios passed a netlist with bypassed clock gates"; exit 1; \
	else \
	  grep "^FAIL gated_flop_pct" $(POWER_DIR)/fails/gates.log; \
	fi
	@if $(PYTHON) $(POWER_SCRIPT) measure --def $(POWER_DEF) --sdc $(POWER_SDC) \
	    --idle $(POWER_DIR)/idle/bench.log $(POWER_DIR)/idle/window.saif \
	    --one-slot $(POWER_DIR)/one_slot/bench.log $(POWER_DIR)/one_slot/window.saif \
	    --workload $(POWER_DIR)/workload/bench.log $(POWER_DIR)/idle/window.saif \
	    --openroad $(OPENROAD) --out $(POWER_DIR)/fails/run > $(POWER_DIR)/fails/run.log 2>&1; then \
	  echo "power_ratios passed idle activity as the full load"; exit 1; \
	else \
	  grep "^FAIL unmeasurable: .*of another run" $(POWER_DIR)/fails/run.log; \
	fi
