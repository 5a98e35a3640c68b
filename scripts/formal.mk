# MUTANT 105 WITH THE OPEN MODEL CHECKER
BUILD_DIR ?= build
FORMAL_105_DIR ?= $(BUILD_DIR)/formal_105
FORMAL_105_TIMEOUT_S ?= 1800
FORMAL_105_MUTANT := rtl/monazite_frame.sv:441:retry_level:n=5
FORMAL_105_CONTROL := rtl/monazite_frame.sv:438:retry_begin:n=5
FORMAL_105_INVERTED := inverted:u_frame.g_decoder[5].u_decoder.prev_q
FORMAL_105_RUN = tests/formal/mutant_105.sh

.PHONY: formal-105 formal-105-unit formal-105-mutant formal-105-fails

formal-105: formal-105-unit formal-105-mutant

formal-105-unit:
	@mkdir -p $(FORMAL_105_DIR)
	$(FORMAL_105_RUN) $(FORMAL_105_DIR)/unit none $(FORMAL_105_TIMEOUT_S) > $(FORMAL_105_DIR)/unit.log 2>&1 \
	  || { tail -n 5 $(FORMAL_105_DIR)/unit.log; exit 1; }
	@tail -n 1 $(FORMAL_105_DIR)/unit.log

formal-105-mutant:
	@mkdir -p $(FORMAL_105_DIR)
	$(FORMAL_105_RUN) $(FORMAL_105_DIR)/mutant_105 $(FORMAL_105_MUTANT) $(FORMAL_105_TIMEOUT_S) \
	  '$(FORMAL_105_INVERTED)' > $(FORMAL_105_DIR)/mutant_105.log 2>&1 || { tail -n 5 $(FORMAL_105_DIR)/mutant_105.log; exit 1; }
	@tail -n 1 $(FORMAL_105_DIR)/mutant_105.log

# Only a counterexample passes the control. A proof or no verdict would mean the miter cannot see decoder 5.
formal-105-fails:
	@mkdir -p $(FORMAL_105_DIR)
	status=0; $(FORMAL_105_RUN) $(FORMAL_105_DIR)/control $(FORMAL_105_CONTROL) $(FORMAL_105_TIMEOUT_S) \
	  > $(FORMAL_105_DIR)/control.log 2>&1 || status=$$?; \
	  tail -n 1 $(FORMAL_105_DIR)/control.log; test $$status -eq 1

# MUTANT 92, A LOST RESET
FORMAL_92_MUTANT := noreset:rtl/monazite_frame_stream.sv:102:u_frame.u_output_stream.position_q
FORMAL_92_IDLE := idle:u_frame.u_output_stream.run_q
FORMAL_92_CONTROL := noreset:rtl/monazite_frame_stream.sv:46:u_frame.u_output_stream.run_q

.PHONY: formal-92 formal-92-fails formal-mutants

formal-mutants: formal-105-unit formal-105-mutant formal-105-fails formal-92 formal-92-fails

formal-92:
	@mkdir -p $(FORMAL_105_DIR)
	$(FORMAL_105_RUN) $(FORMAL_105_DIR)/mutant_92 $(FORMAL_92_MUTANT) $(FORMAL_105_TIMEOUT_S) \
	  '$(FORMAL_92_IDLE)' > $(FORMAL_105_DIR)/mutant_92.log 2>&1 || { tail -n 5 $(FORMAL_105_DIR)/mutant_92.log; exit 1; }
	@tail -n 1 $(FORMAL_105_DIR)/mutant_92.log

# The stream's run flag without its reset can start a pass at power-up, so only a counterexample passes.
formal-92-fails:
	@mkdir -p $(FORMAL_105_DIR)
	status=0; $(FORMAL_105_RUN) $(FORMAL_105_DIR)/control_92 $(FORMAL_92_CONTROL) $(FORMAL_105_TIMEOUT_S) \
	  > $(FORMAL_105_DIR)/control_92.log 2>&1 || status=$$?; \
	  tail -n 1 $(FORMAL_105_DIR)/control_92.log; test $$status -eq 1

# LOADER AND SCHEDULER AGAINST RELEASE 1.1
# The loader's clk is the chip's gated loader clock, so the harness gates clk_free with a free enable to drive it.
# Release 1.1's loader gets the one functional change made since, CTRL.run in the slot candidates, so that the
# proof still shows every other change of the loader to keep its function.
FORMAL_UNITS_DIR ?= $(BUILD_DIR)/formal_units
FORMAL_UNITS_REF ?= dd548a4
FORMAL_UNITS_TIMEOUT_S ?= 600
FORMAL_UNITS_RUN = tests/formal/unit_equivalence.sh -t $(FORMAL_UNITS_TIMEOUT_S)
FORMAL_LOADER_MEND := 100:cfg_slot_en[s] & next_free[s]:cfg_run & cfg_slot_en[s] & next_free[s]
FORMAL_LOADER_CLOCKS := -c clk_free -g clk -r '$(FORMAL_LOADER_MEND)'
FORMAL_LOADER_CONTROL := 90:accept & smp_first:accept
FORMAL_SCHED_CONTROL := 241:decide_valid && !decide_sym[0]:decide_valid

.PHONY: formal-units formal-units-fails formal-loader formal-sched formal-loader-fails formal-sched-fails

formal-units: formal-loader formal-sched

formal-loader:
	@mkdir -p $(FORMAL_UNITS_DIR)
	$(FORMAL_UNITS_RUN) $(FORMAL_LOADER_CLOCKS) monazite_loader $(FORMAL_UNITS_REF) $(FORMAL_UNITS_DIR)/loader \
	  > $(FORMAL_UNITS_DIR)/loader.log 2>&1 || { tail -n 5 $(FORMAL_UNITS_DIR)/loader.log; exit 1; }
	@tail -n 1 $(FORMAL_UNITS_DIR)/loader.log

formal-sched:
	@mkdir -p $(FORMAL_UNITS_DIR)
	$(FORMAL_UNITS_RUN) monazite_sched $(FORMAL_UNITS_REF) $(FORMAL_UNITS_DIR)/sched \
	  > $(FORMAL_UNITS_DIR)/sched.log 2>&1 || { tail -n 5 $(FORMAL_UNITS_DIR)/sched.log; exit 1; }
	@tail -n 1 $(FORMAL_UNITS_DIR)/sched.log

# Each control widens one gate enable of the new unit, so only a counterexample passes.
formal-units-fails: formal-loader-fails formal-sched-fails

formal-loader-fails:
	@mkdir -p $(FORMAL_UNITS_DIR)
	status=0; $(FORMAL_UNITS_RUN) $(FORMAL_LOADER_CLOCKS) -m '$(FORMAL_LOADER_CONTROL)' monazite_loader \
	  $(FORMAL_UNITS_REF) $(FORMAL_UNITS_DIR)/loader_control > $(FORMAL_UNITS_DIR)/loader_control.log 2>&1 \
	  || status=$$?; tail -n 1 $(FORMAL_UNITS_DIR)/loader_control.log; test $$status -eq 1

formal-sched-fails:
	@mkdir -p $(FORMAL_UNITS_DIR)
	status=0; $(FORMAL_UNITS_RUN) -m '$(FORMAL_SCHED_CONTROL)' monazite_sched \
	  $(FORMAL_UNITS_REF) $(FORMAL_UNITS_DIR)/sched_control > $(FORMAL_UNITS_DIR)/sched_control.log 2>&1 \
	  || status=$$?; tail -n 1 $(FORMAL_UNITS_DIR)/sched_control.log; test $$status -eq 1
