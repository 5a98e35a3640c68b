# BENCH AT ANY CORE PERIOD
# The reset_capture run places its sweep points from exact clock edges, so it runs on the RTL at every core
# period of a sweep. The other runs are checked at the two grades by the sign-off configurations.
SWEEP_DIR ?= $(BUILD_DIR)/period_sweep
SWEEP_FROM ?= 5.50
SWEEP_TO ?= 7.50
SWEEP_STEP ?= 0.05
SWEEP_TEST ?= reset_capture
SWEEP_JOBS ?= 4
SWEEP_MODELS = $(POWER_SIM_DIR)/cells.v scripts/power_ratios.v $(POWER_SIM_DIR)/srams.v
SWEEP_BENCH = $(call sim_bench,monazite_dem_tb,$(SWEEP_MODELS) $(RTL_FILES) $(1),FUNCTIONAL,)

.PHONY: bench-160 bench-period-sweep bench-period-sweep-fails
bench-160:
	$(SIGNOFF) run $(CONFIG_160) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench_160

bench-period-sweep: $(SWEEP_MODELS)
	$(PYTHON) scripts/period_sweep.py --from $(SWEEP_FROM) --to $(SWEEP_TO) --step $(SWEEP_STEP) \
	  --test $(SWEEP_TEST) --jobs $(SWEEP_JOBS) --out $(SWEEP_DIR) -- $(call SWEEP_BENCH,tb/monazite_dem_tb.sv)

# With its waits for clear edges taken out, the bench places the sweep points as release 2.0's did, and its guard
# stops the reset_capture run at 6.25 ns. The sweep must report that run as failed.
bench-period-sweep-fails: $(SWEEP_MODELS)
	@mkdir -p $(SWEEP_DIR)_fails
	sed -e 's/while (!write_clear(first_edge, step))/while (1'"'"'b0)/' \
	  -e 's/while (!release_clear(first_edge, step))/while (1'"'"'b0)/' tb/monazite_dem_tb.sv \
	  > $(SWEEP_DIR)_fails/monazite_dem_tb.sv
	@test $$(grep -c "while (1'b0)" $(SWEEP_DIR)_fails/monazite_dem_tb.sv) -eq 2 || \
	  { echo "the bad bench does not have both waits taken out"; exit 1; }
	@if $(PYTHON) scripts/period_sweep.py --from 6.25 --to 6.25 --step 0.05 --test $(SWEEP_TEST) \
	    --out $(SWEEP_DIR)_fails -- $(call SWEEP_BENCH,$(SWEEP_DIR)_fails/monazite_dem_tb.sv) \
	    > $(SWEEP_DIR)_fails/sweep.log 2>&1; then \
	  echo "the sweep passed the bench without its waits at 6.25 ns"; exit 1; \
	else \
	  grep "^6.250 ns  FAIL .*falls on an edge of the other clock" $(SWEEP_DIR)_fails/sweep.txt; \
	fi
