# MUTANT 105 WITH THE OPEN MODEL CHECKER
BUILD_DIR ?= build
FORMAL_105_DIR ?= $(BUILD_DIR)/formal_105
FORMAL_105_TIMEOUT_S ?= 1800
FORMAL_105_MUTANT := rtl/monazite_frame.sv:441:retry_level:n=5
FORMAL_105_CONTROL := rtl/monazite_frame.sv:438:retry_begin:n=5
FORMAL_105_INVERTED := u_frame.g_decoder[5].u_decoder.prev_q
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
