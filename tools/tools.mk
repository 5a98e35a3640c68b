# TOOLS
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQ = eqcheck
OPENROAD = openroad
THREADS ?= 4
# Options of the router's own for the clock tree stage.
export TREE_HOOK := tools/tree_options.tcl

# DESIGN
TOP ?= monazite_dem
BUILD_DIR ?= build
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(RTL_LIST) 2>/dev/null)
FUNC_SDC ?= constraints/func.sdc
# The constraints source each other, so every file of their folder counts as an input.
SDC_FILES = $(wildcard $(dir $(FUNC_SDC))*.sdc)

# A stage is redone when the hash of its inputs changes, not their dates, because every checkout gives the sources new dates.
# The stamp rule runs each time but rewrites its file only when the hash differs.
define write_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: stamp_check
stamp_check:

# SYNTHESIS
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

SYNTH_SCRIPTS = tools/synth_setup.tcl tools/synth.tcl flow/grade.tcl

$(SYNTH_DIR)/inputs.sha: $(RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPTS) $(SDC_FILES) tools/tools.mk stamp_check
	$(call write_stamp,$(SYNTH) --version; echo $(PDK_ROOT) $(FLOW_HOME) $(RTL_FILES); \
		cat $(RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPTS) $(SDC_FILES) tools/tools.mk /opt/signoff/sdc.tcl)

# Writes the netlist, its log, reports, the register record and the stage files and hints that the equivalence check reads.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/hints $@
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(RTL_LIST) $(FUNC_SDC) $(THREADS) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '\[(FLOW-040|PROOF-001)\]' $(SYNTH_DIR)/synth.log

# CELLS PER UNIT
# Synthesizes once for each NUM_STATES of UNIT_STATES with the units kept apart and writes their cells and flops.
# The figures serve the choice of NUM_STATES, and the netlists go nowhere else.
UNIT_STATES ?= 2 4 8
UNITS_DIR ?= $(BUILD_DIR)/units
UNITS_SCRIPTS = tools/synth_setup.tcl tools/synth_units.tcl tools/unit_cells.py

.PHONY: units
.PRECIOUS: $(UNITS_DIR)/states_%/inputs.sha
units: $(foreach states,$(UNIT_STATES),$(UNITS_DIR)/states_$(states)/units.tsv)
	@for states in $(UNIT_STATES); do \
		echo "NUM_STATES=$$states: $$(grep -E '^Note: \[FLOW-040\]' $(UNITS_DIR)/states_$$states/synth.log)"; \
	done

$(UNITS_DIR)/states_%/inputs.sha: $(RTL_LIST) $(RTL_FILES) $(UNITS_SCRIPTS) $(SDC_FILES) tools/tools.mk stamp_check
	$(call write_stamp,$(SYNTH) --version; echo $(PDK_ROOT) $(FLOW_HOME) $(RTL_FILES) $*; \
		cat $(RTL_LIST) $(RTL_FILES) $(UNITS_SCRIPTS) $(SDC_FILES) tools/tools.mk /opt/signoff/sdc.tcl)

$(UNITS_DIR)/states_%/units.tsv: $(UNITS_DIR)/states_%/inputs.sha
	rm -f $@
	$(SYNTH) --run-record $(@D)/run.json tools/synth_units.tcl $(@D) $(RTL_LIST) $(FUNC_SDC) $(THREADS) $* \
		> $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	python3 tools/unit_cells.py $(@D)/$(TOP).v $(TOP) --expect $$(awk '$$1 == "cells" {print $$2}' $(@D)/results.rpt) > $@.new
	mv $@.new $@

# GATE-LEVEL BENCH RUNS
# $(call sim_bench,TOP,SOURCES,DEFINES,PLUSARGS) runs a bench in four states from X, with no
# specify blocks, on one thread and with a fixed seed, so that a second run repeats the first.
sim_bench = $(SIM) sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 --seed 1 \
  --top $(1) $(addprefix +define+,$(3)) $(2) $(4)

# $(call sim_window,BENCH,SAIF,SCOPE,FROM_PS,TO_PS,LOG) repeats the sim_bench command BENCH up to
# TO_PS and writes the activity of SCOPE (a dotted path) from FROM_PS on. The time limit ends the
# run with exit status 1, so the status file decides: no error, and a last time step within 2 ps
# of TO_PS.
sim_window = $(1) --activity $(2) --activity-scope $(3) --activity-from $(4) -timeout $(5) \
  --status $(6).status --status-ended > $(6) 2>&1; \
  awk -v to=$(5) 'NR == 1 { ok = $$0 == "stopped 0" } NR == 2 { ok = ok && $$1 == "timeout" && $$2 <= to && $$2 >= to - 2 } \
    END { exit !(ok && NR == 2) }' $(6).status || \
  { echo "$(6): the run did not end cleanly at $(5) ps"; cat $(6).status; tail -5 $(6); exit 1; }

# EQUIVALENCE
# Proves EQ_NETLIST equal to the RTL. The default is the last netlist of the flow through global placement.
EQ_NETLIST ?= $(BUILD_DIR)/place/$(TOP)_place.v
EQ_DIR = $(BUILD_DIR)/equivalence/$(basename $(notdir $(EQ_NETLIST)))
# The job script, which other make files call by this name.
EQ_JOB = tools/eqcheck_job.sh
# Proves a netlist equal to another netlist of the flow, register by register.
EQ_NETLISTS_JOB = tools/eqcheck_netlists.sh
EQ_WALL_S ?= 3600

.PHONY: equivalence
equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha: $(EQ_NETLIST) $(SYNTH_NETLIST) tools/eqcheck_job.sh stamp_check
	$(call write_stamp,$(EQ) --version; echo $(EQ_WALL_S); cat $(SYNTH_DIR)/inputs.sha $(EQ_NETLIST) tools/eqcheck_job.sh)

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha
	rm -f $@
	tools/eqcheck_job.sh $(EQ_NETLIST) $(RTL_LIST) $(SYNTH_DIR) $(EQ_DIR) $(THREADS) $(EQ_WALL_S)
	touch $@

# MUTANT PROOF
# Proves the frame unit with one mutation against its RTL. The unmutated unit must pass, the control mutation
# must differ, and mutant 105 passes only on an equal verdict. The unit takes the parameters that the top gives it.
MUTANT_PROOF_DIR = $(BUILD_DIR)/mutant_proof
MUTANT_UNIT_PARAMETERS = NUM_STATES=2 FIFO_DEPTH=8
MUTANT_WALL_S ?= 3600
MUTANT_105 = rtl/monazite_frame.sv:441:retry_level:n=5
MUTANT_CONTROL = rtl/monazite_frame.sv:438:retry_begin:n=5
MUTANT_INPUTS = $(RTL_LIST) $(RTL_FILES) tools/mutant_proof.sh tools/synth_unit.tcl tools/synth_setup.tcl tools/tools.mk

mutant_proof = tools/mutant_proof.sh $(RTL_LIST) $(MUTANT_PROOF_DIR)/$(1) $(2) $(THREADS) $(MUTANT_WALL_S) \
  $(MUTANT_UNIT_PARAMETERS) > $(MUTANT_PROOF_DIR)/$(1).log 2>&1

.PHONY: mutant-proof
mutant-proof: $(MUTANT_PROOF_DIR)/unit/passed $(MUTANT_PROOF_DIR)/control/passed $(MUTANT_PROOF_DIR)/mutant_105/passed

$(MUTANT_PROOF_DIR)/inputs.sha: $(MUTANT_INPUTS) stamp_check
	$(call write_stamp,$(SYNTH) --version; $(EQ) --version; echo $(MUTANT_WALL_S) $(MUTANT_105) $(MUTANT_CONTROL); \
		cat $(MUTANT_INPUTS))

$(MUTANT_PROOF_DIR)/unit/passed: $(MUTANT_PROOF_DIR)/inputs.sha
	rm -f $@
	$(call mutant_proof,unit,none) || { tail -n 3 $(MUTANT_PROOF_DIR)/unit.log; exit 1; }
	@tail -n 1 $(MUTANT_PROOF_DIR)/unit.log
	touch $@

# Only a difference passes the control. An equal verdict or none would mean the job cannot see a mutant.
$(MUTANT_PROOF_DIR)/control/passed: $(MUTANT_PROOF_DIR)/inputs.sha
	rm -f $@
	status=0; $(call mutant_proof,control,$(MUTANT_CONTROL)) || status=$$?; \
		tail -n 1 $(MUTANT_PROOF_DIR)/control.log; test $$status -eq 1
	touch $@

$(MUTANT_PROOF_DIR)/mutant_105/passed: $(MUTANT_PROOF_DIR)/inputs.sha
	rm -f $@
	$(call mutant_proof,mutant_105,$(MUTANT_105)) || { tail -n 3 $(MUTANT_PROOF_DIR)/mutant_105.log; exit 1; }
	@tail -n 1 $(MUTANT_PROOF_DIR)/mutant_105.log
	touch $@
# EQUIVALENCE TO A RELEASE
# Proves the synthesized netlist equal to the RTL of release 1.1, read from git at RELEASE_REF.
RELEASE_REF ?= dd548a4
RELEASE_RTL_LIST ?= rtl/files.f
RELEASE_HINTS ?= no
# A netlist whose registers moved onto their own gates took 40 minutes on a trial, so the budget is the checker's default.
RELEASE_WALL_S ?= 7200
RELEASE_DIR = $(BUILD_DIR)/equivalence_release
RELEASE_RTL = $(RELEASE_DIR)/ref
RELEASE_LIST = $(RELEASE_DIR)/ref_files.f

.PHONY: equivalence-release equivalence-release-fails
equivalence-release: $(RELEASE_DIR)/job/passed

# RELEASE RTL
$(RELEASE_DIR)/ref.sha: stamp_check
	$(call write_stamp,git rev-parse --verify $(RELEASE_REF)^{commit}:rtl)

# The release's list names its files from the repository root, so every path gets the folder of the copy.
$(RELEASE_LIST): $(RELEASE_DIR)/ref.sha
	rm -rf $(RELEASE_RTL) $@
	mkdir -p $(RELEASE_RTL)
	git archive -o $(RELEASE_DIR)/ref.tar $(RELEASE_REF) rtl
	tar -xf $(RELEASE_DIR)/ref.tar -C $(RELEASE_RTL)
	sed -e 's/#.*//' -e 's/[[:space:]]*$$//' -e '/^$$/d' -e 's#^[[:space:]]*#$(RELEASE_RTL)/#' \
		$(RELEASE_RTL)/$(RELEASE_RTL_LIST) > $@.new
	@for file in $$(cat $@.new); do test -f $$file || { echo "$$file is not in the release's rtl/"; exit 1; }; done
	mv $@.new $@

# PROOF
$(RELEASE_DIR)/job/inputs.sha: $(SYNTH_NETLIST) $(RELEASE_LIST) tools/eqcheck_job.sh stamp_check
	$(call write_stamp,$(EQ) --version; echo $(RELEASE_WALL_S) $(RELEASE_HINTS); \
		cat $(RELEASE_DIR)/ref.sha $(SYNTH_DIR)/inputs.sha $(SYNTH_NETLIST) tools/eqcheck_job.sh)

$(RELEASE_DIR)/job/passed: $(RELEASE_DIR)/job/inputs.sha
	rm -f $@
	tools/eqcheck_job.sh $(SYNTH_NETLIST) $(RELEASE_LIST) $(SYNTH_DIR) $(@D) $(THREADS) $(RELEASE_WALL_S) $(RELEASE_HINTS)
	touch $@

# FAULT CASE
# The checkout's RTL with one register loading on one more term, synthesized on its own. The proof must
# end with a difference, and a time-out or any other end without a verdict fails the target.
MUTANT_FILE ?= rtl/monazite_smem.sv
MUTANT_REGISTER ?= write_data_q
MUTANT_TERM ?= rd_en
MUTANT_DIR = $(RELEASE_DIR)/mutant

equivalence-release-fails: $(RELEASE_LIST)
	@mkdir -p $(MUTANT_DIR)/rtl
	python3 tests/equivalence/widen_enable.py $(MUTANT_FILE) $(MUTANT_REGISTER) $(MUTANT_TERM) \
		$(MUTANT_DIR)/rtl/$(notdir $(MUTANT_FILE))
	@awk -v file=$(MUTANT_FILE) -v copy=$(MUTANT_DIR)/rtl/$(notdir $(MUTANT_FILE)) \
		'$$1 == file { $$0 = copy; count++ } { print } END { exit count != 1 }' $(RTL_LIST) > $(MUTANT_DIR)/files.f || \
		{ echo "$(RTL_LIST) does not list $(MUTANT_FILE) exactly once"; exit 1; }
	+$(MAKE) --no-print-directory synth SYNTH_DIR=$(MUTANT_DIR)/synth RTL_LIST=$(MUTANT_DIR)/files.f
	@status=0; tools/eqcheck_job.sh $(MUTANT_DIR)/synth/$(TOP).v $(RELEASE_LIST) $(MUTANT_DIR)/synth $(MUTANT_DIR)/job \
		$(THREADS) $(RELEASE_WALL_S) $(RELEASE_HINTS) > $(MUTANT_DIR)/job.log 2>&1 || status=$$?; \
	case $$status in \
		0) echo "the release proof passed a netlist whose $(MUTANT_REGISTER) also loads on $(MUTANT_TERM)"; exit 1 ;; \
		1) ;; \
		*) tail -n 5 $(MUTANT_DIR)/job.log; echo "the release proof ended without a verdict (exit $$status)"; exit 1 ;; \
	esac
	@grep -E "Found difference for PO: " $(MUTANT_DIR)/job.log
	@grep -E "^eqcheck_job: .* differs from the RTL of " $(MUTANT_DIR)/job.log
