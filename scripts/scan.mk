# SCAN SHIFT, SCAN CAPTURE AND FOUR-STATE RESET CHECKS
PYTHON ?= python3
BUILD_DIR ?= build
TOP ?= monazite_dem
THREADS ?= 4
RTL_LIST ?= rtl/files.f
DFT_DIR ?= $(BUILD_DIR)/dft

# The chains are stitched during placement, so the placement log holds their lengths
# for every later stage too.
SCAN_STAGE ?= place
SCAN_NETLIST ?= $(BUILD_DIR)/$(SCAN_STAGE)/$(TOP)_$(SCAN_STAGE).v
SCAN_REPORT ?= $(BUILD_DIR)/place/place.log
SCAN_SEED ?= 1
SCAN_TIMEOUT_S ?= 900
# Bad inputs are made from the current netlist and RTL, so they never go stale.
SCAN_CASE := $(DFT_DIR)/cases/scan_chain_faults

XPROP_NETLIST ?= $(BUILD_DIR)/place/$(TOP)_place.v
XPROP_SAMPLES ?= tests/cases/one_slot/samples.hex
XPROP_CYCLES ?= 2000
XPROP_SEED ?= 1
XPROP_TIMEOUT_S ?= 600
XPROP_CASE := $(DFT_DIR)/cases/xprop_fifo_no_reset

DFT_ENV = PYTHON=$(PYTHON) THREADS=$(THREADS)
XPROP_RUN = $(DFT_ENV) tests/xprop/run_xprop.sh $(if $(XPROP_SAMPLES),--samples $(XPROP_SAMPLES)) \
  --cycles $(XPROP_CYCLES) --seed $(XPROP_SEED) --timeout $(XPROP_TIMEOUT_S) --period-ns $(CORE_PERIOD_NS)

.PHONY: scan-shift scan-shift-fails xprop xprop-rtl xprop-netlist xprop-fails

# SCAN SHIFT
scan-shift:
	@echo "core period $(CORE_PERIOD_NS) ns: the chains shift at the 25 MHz shift clock in every grade"
	$(DFT_ENV) tests/scan/run_scan.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(DFT_DIR)/scan/$(SCAN_STAGE) \
	  $(SCAN_SEED) $(SCAN_TIMEOUT_S)

# The run must reject the case netlist: chain 0 is open halfway and chain 6 skips a flop.
scan-shift-fails:
	@mkdir -p $(DFT_DIR) $(SCAN_CASE)
	$(PYTHON) tests/scan/break_chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(SCAN_CASE)
	@if $(DFT_ENV) tests/scan/run_scan.sh $(SCAN_CASE)/netlist.v.gz $(SCAN_CASE)/chains.rpt \
	    $(DFT_DIR)/scan/faults $(SCAN_SEED) $(SCAN_TIMEOUT_S) > $(DFT_DIR)/scan-shift-fails.log 2>&1; then \
	  echo "the scan shift run passed a netlist with broken chains"; exit 1; \
	fi
	@grep "^SCAN FAIL chain 0: no known bit" $(DFT_DIR)/scan-shift-fails.log
	@grep -E "^SCAN FAIL chain 6: first known bit after [0-9]+ shifts" $(DFT_DIR)/scan-shift-fails.log

# SCAN CAPTURE
# The routed netlist captures from random loaded states and from states that a search on the netlist
# before scan insertion finds for the flops the random ones leave unchanged. That netlist, with the same
# states set in its flops, gives the expected bits.
CAPTURE_NETLIST ?= $(BUILD_DIR)/final/$(TOP).v
CAPTURE_REFERENCE ?= $(SYNTH_DIR)/$(TOP).v
CAPTURE_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CAPTURE_PATTERNS ?= 256
CAPTURE_SEED ?= 1
CAPTURE_TIMEOUT_S ?= 900
CAPTURE_DIR = $(DFT_DIR)/capture
CAPTURE_CASE = $(CAPTURE_DIR)/cases
CAPTURE_RUN = $(DFT_ENV) tests/scan/run_capture.sh --reference $(CAPTURE_REFERENCE) --report $(SCAN_REPORT) \
  --liberty $(CAPTURE_LIBERTY) --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) --timeout $(CAPTURE_TIMEOUT_S)

.PHONY: scan-capture scan-capture-fails
scan-capture:
	$(CAPTURE_RUN) --netlist $(CAPTURE_NETLIST) --out $(CAPTURE_DIR)/final

# The run must reject a copy of the netlist with one flop's D input inverted, and must find that flop
# alone wrong in every pattern. It must also reject the chain map with two neighbours swapped and name
# both. The inverted flop and one of the swapped pair take a clock without a gate, so they capture in
# every pattern. Last, it must reject a copy with the enable of a clock gate tied low, a gate that no
# random pattern opens, and name every flop behind it as never capturing a new value.
scan-capture-fails:
	@mkdir -p $(CAPTURE_CASE)
	$(PYTHON) tests/scan/capture_faults.py --netlist $(CAPTURE_NETLIST) --reference $(CAPTURE_REFERENCE) \
	  --liberty $(CAPTURE_LIBERTY) --seed $(CAPTURE_SEED) --patterns $(CAPTURE_PATTERNS) --out $(CAPTURE_CASE)
	@if $(CAPTURE_RUN) --netlist $(CAPTURE_CASE)/netlist.v --out $(CAPTURE_DIR)/inverted \
	    > $(CAPTURE_DIR)/inverted.log 2>&1; then \
	  echo "the scan capture run passed a netlist with an inverted flop input"; exit 1; \
	fi
	@grep -E "^CAPTURE FAIL $$(cat $(CAPTURE_CASE)/inverted.txt) [^ ]+: ([0-9]+) of \1 patterns differ" \
	  $(CAPTURE_DIR)/inverted/misses.txt
	@grep -E "^CAPTURE FAIL [0-9]+ bits differ from the reference in 1 of [0-9]+ flops" $(CAPTURE_DIR)/inverted.log
	@if $(CAPTURE_RUN) --netlist $(CAPTURE_NETLIST) --map $(CAPTURE_CASE)/swapped.map --out $(CAPTURE_DIR)/swapped \
	    > $(CAPTURE_DIR)/swapped.log 2>&1; then \
	  echo "the scan capture run passed a chain map with two neighbours swapped"; exit 1; \
	fi
	@while read -r where; do \
	  grep "^CAPTURE FAIL $$where " $(CAPTURE_DIR)/swapped/misses.txt || exit 1; \
	done < $(CAPTURE_CASE)/swapped.txt
	@grep -E "^CAPTURE FAIL [0-9]+ bits differ from the reference" $(CAPTURE_DIR)/swapped.log
	@if $(CAPTURE_RUN) --netlist $(CAPTURE_CASE)/closed_gate.v --out $(CAPTURE_DIR)/closed_gate \
	    > $(CAPTURE_DIR)/closed_gate.log 2>&1; then \
	  echo "the scan capture run passed a netlist with a clock gate held closed"; exit 1; \
	fi
	@while read -r where; do \
	  grep "^CAPTURE FAIL $$where [^ ]*: never captured a new value" $(CAPTURE_DIR)/closed_gate/misses.txt \
	    > /dev/null || { echo "no line for $$where in $(CAPTURE_DIR)/closed_gate/misses.txt"; exit 1; }; \
	done < $(CAPTURE_CASE)/closed_gate.txt
	@grep -E "^CAPTURE FAIL $$(wc -l < $(CAPTURE_CASE)/closed_gate.txt) flops never captured a new value" \
	  $(CAPTURE_DIR)/closed_gate.log

# FOUR-STATE RESET
xprop: xprop-rtl xprop-netlist

xprop-rtl:
	$(XPROP_RUN) --out $(DFT_DIR)/xprop/rtl --rtl $(RTL_LIST)

xprop-netlist:
	$(XPROP_RUN) --out $(DFT_DIR)/xprop/netlist --netlist $(XPROP_NETLIST)

# The run must reject the RTL with the output FIFO's valid flag left without a reset.
xprop-fails:
	@mkdir -p $(DFT_DIR) $(XPROP_CASE)
	$(PYTHON) tests/xprop/drop_reset.py rtl/monazite_axis_fifo.sv out_valid_q $(XPROP_CASE)/monazite_axis_fifo.sv
	@if $(XPROP_RUN) --out $(DFT_DIR)/xprop/no_reset --rtl $(RTL_LIST) \
	    --replace $(XPROP_CASE)/monazite_axis_fifo.sv > $(DFT_DIR)/xprop-fails.log 2>&1; then \
	  echo "the four-state run passed an output FIFO without a reset"; exit 1; \
	fi
	@grep -E "^XPROP FAIL cycle [0-9]+: frm_tvalid is x" $(DFT_DIR)/xprop-fails.log

# TEST ENABLES
# The scan step joins a clock gate whose test enable is tied low to scan_en, which would hide
# an RTL gate that stops shift. Synthesis infers no gates, so every gate of its netlist must
# already take scan_en.
TEST_ENABLE_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
.PHONY: test-enables test-enables-fails
test-enables: $(TEST_ENABLE_NETLIST)
	$(PYTHON) scripts/check_test_enables.py --netlist $(TEST_ENABLE_NETLIST) --period-ns $(CORE_PERIOD_NS)

# The check must reject the netlist with the first gate's test enable tied low.
test-enables-fails: $(TEST_ENABLE_NETLIST)
	@mkdir -p $(DFT_DIR)/cases
	@sed "0,/\.SCE(scan_en)/s//.SCE(1'b0)/" $(TEST_ENABLE_NETLIST) > $(DFT_DIR)/cases/test_enable_low.v
	@if $(PYTHON) scripts/check_test_enables.py --netlist $(DFT_DIR)/cases/test_enable_low.v \
	    > $(DFT_DIR)/test-enables-fails.log 2>&1; then \
	  echo "check_test_enables passed a clock gate with its test enable tied low"; exit 1; \
	else \
	  grep "^FAIL test enables: 1 of" $(DFT_DIR)/test-enables-fails.log; \
	fi
