# monazite-dem block build. Every result rebuilds from the committed files.

.DEFAULT_GOAL := help

# LAYOUT VARIANT
# The release, or VARIANT=compact for the second chip's slot. Each variant has its own
# layout settings in flow/VARIANT/ and its own build folder, and lays out the same
# synthesized netlist. Its make settings come first, so that they hold in every include.
VARIANT ?= release
include flow/$(VARIANT)/variant.mk

# SPEED GRADE
# The own checks run at CORE_PERIOD_NS: 7.142 ns for the 140 MHz grade, 6.25 ns for the 160 MHz grade.
CORE_PERIOD_NS ?= 7.142

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include scripts/scan.mk
include scripts/power.mk
include scripts/ir.mk
include scripts/formal.mk
include scripts/bench.mk
include scripts/paths.mk
include flow/handoff.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG ?= signoff/monazite_dem.toml
CONFIG_160 = signoff/monazite_dem_160.toml
SIGNOFF_JOBS ?= 4

.PHONY: help
help:
	@echo "make test       landing checks: model, lock, design, bench, mutants, flow to placement,"
	@echo "                equivalence, early sign-off and the floorplan check"
	@echo "make cases      regenerate tests/cases from the model"
	@echo "make layout     synthesis to GDS and the hand-off views; the release and the compact derivative are"
	@echo "                ECOs on the start layout that their variant names (eco/eco.mk)"
	@echo "make groute     the routing stage up to its repair on global routes, to judge a floorplan"
	@echo "VARIANT=compact the compact derivative in build/compact, from the same netlist"
	@echo "make handoff    every view for the chip team in build/handoff, checked, with a manifest"
	@echo "make signoff    layout, the whole sign-off runs of both speed grades with the release bars, and the"
	@echo "                project's own checks at 7.142 ns and 6.25 ns"
	@echo "make signoff-160  the 160 MHz grade alone on the same layout, in folders of its own"
	@echo "make paths-160  setup by path class, worst paths, hold and SRAM hold cells at 6.25 ns"
	@echo "make paths-forecast  the final DEF extracted as the sign-off does, timed at 6.25 ns"
	@echo "make sram-hold  the SRAM inputs' hold budget at both corners and the cost of their hold cells"
	@echo "make clock-tree every register's clock arrival and tree path at each corner, with a picture"
	@echo "make clock-plan the clock plan's limits on those arrivals (CLOCK_PLAN_LIMITS)"
	@echo "make clock-picture  the slow corner's clk picture again from those tables, to CLOCK_PICTURE"
	@echo "make eco-frozen the sign-off [frozen] table of the ECO's patch, to signoff/"
	@echo "make eco ECO_START_PATCH= ECO_START_DIR=DIR  the checkout's RTL as an ECO on the final layout in DIR,"
	@echo "                to the ECO's routed database"
	@echo "make ir-sources the chip's feed points for the IR check, from the final DEF; ir-crossings and"
	@echo "                ir-ends run power and ir with them"

# MODEL AND CASES
.PHONY: cases check-cases model-test
cases:
	$(PYTHON) -m model.tables
	$(PYTHON) -m model.gen_cases

check-cases:
	$(PYTHON) -m model.tables --check
	$(PYTHON) -m model.gen_cases --check

model-test:
	$(PYTHON) -m model.test_model

# DESIGN FILES OF THE SPEED GRADES
# design_160.json is design.json with the core clock at 6.25 ns, written by the script and committed.
.PHONY: design-grades check-design-grades check-design-grades-fails
design-grades:
	$(PYTHON) scripts/design_grade.py --period-ns 6.25 --output design_160.json

check-design-grades:
	$(PYTHON) scripts/design_grade.py --period-ns 6.25 --output design_160.json --check

# The check must reject the committed file against another period.
check-design-grades-fails:
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) scripts/design_grade.py --period-ns 6.3 --output design_160.json --check \
	    > $(BUILD_DIR)/check-design-grades-fails.log 2>&1; then \
	  echo "design_grade passed design_160.json against a period of 6.3 ns"; exit 1; \
	else \
	  grep "^FAIL design_160.json differs" $(BUILD_DIR)/check-design-grades-fails.log; \
	fi

# FUNCTION
# Each partial run gets its own folder, because a run empties the folder it writes.
.PHONY: bench function
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench

function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_function

# EARLY SIGN-OFF ON THE PLACED LAYOUT
.PHONY: early
early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/place/$(TOP)_place.def --out $(BUILD_DIR)/signoff_early

# LANDING CHECKS
# The compact derivative is taken through placement, with its own floorplan check, the slot's bad input and
# early sign-off, after the release's checks, since it places the release's synthesized netlist. Both build
# their ECO's start layout and patch, whose [frozen] tables sign-off reads and the test-enable check reads the
# release's patched netlist; placement and early sign-off judge the flow on the checkout's netlist.
.PHONY: test compact-test
test: check-cases model-test check-design-grades check-design-grades-fails function bench-160 bench-period-sweep-fails \
  place equivalence early floorplan-check floorplan-check-fails floorplan-reference-fails test-enables test-enables-fails \
  eco-frozen-check eco-start-fails
	$(MAKE) compact-test

compact-test:
	$(MAKE) VARIANT=compact place early floorplan-check floorplan-slot-fails floorplan-reference-fails eco-frozen-check \
	  eco-start-fails

# SIGN-OFF
# A variant's make settings may list its own checks, which then run in its build folder.
OWN_CHECKS ?= scan-shift scan-shift-fails scan-capture scan-capture-fails test-enables test-enables-fails xprop xprop-fails \
  power power-check-fails formal-mutants formal-units formal-units-fails clock-balance-fails clock-plan clock-plan-fails \
  eco-frozen-check eco-start-fails
.PHONY: own-checks signoff
own-checks: layout $(OWN_CHECKS)
	$(MAKE) floorplan-check floorplan-reference-fails CHECK_STAGE=route

# Both speed grades judge the same layout. Their whole runs go one after the other, with the release bars unless
# SIGNOFF_FLAGS says otherwise, while the own checks run beside them, first at 7.142 ns and then at 6.25 ns in
# folders of their own.
SIGNOFF_FLAGS ?= --release
.PHONY: signoff-run signoff-runs own-checks-grades
signoff-run: layout
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/$(TOP)

# The runs call the command directly: a sub-make would check the layout's stamps at the same time as the own
# checks' sub-make, and two writers of one stamp collide.
signoff-runs: layout
	@status=0; \
	  $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/$(TOP) || status=1; \
	  $(SIGNOFF) run $(CONFIG_160) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/$(TOP)_160 || status=1; \
	  exit $$status

own-checks-grades: layout
	$(MAKE) -j 4 own-checks
	$(MAKE) -j 2 own-checks-160

signoff: layout
	$(MAKE) -j 2 signoff-runs own-checks-grades

# The 160 MHz grade alone, on the same layout, with its own configuration and output folder, and its own checks
# at 6.25 ns in folders of their own.
GRADE_160 = CORE_PERIOD_NS=6.25 POWER_DIR=$(BUILD_DIR)/power_160 DFT_DIR=$(BUILD_DIR)/dft_160 \
  FLOORPLAN_LIMITS=signoff/$(TOP)_160.limits.toml
.PHONY: signoff-160 signoff-160-run own-checks-160
signoff-160-run: layout
	$(SIGNOFF) run $(CONFIG_160) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/$(TOP)_160

own-checks-160: layout
	$(MAKE) $(GRADE_160) scan-shift test-enables xprop power
	$(MAKE) $(GRADE_160) floorplan-check CHECK_STAGE=route

signoff-160: layout
	$(MAKE) -j 2 signoff-160-run own-checks-160

# DOCUMENT PICTURE
# The README's picture of the final layout, committed with this rule as its generator.
README_PICTURE ?= doc/images/$(TOP).png
.PHONY: readme-picture
readme-picture: $(FINAL_DB)
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/readme_picture.py --def $(FINAL_DIR)/$(TOP).def \
	  --views $(FINAL_DIR)/layout_views.txt --settings $(call stage_settings,floorplan) --out $(README_PICTURE) \
	  > $(BUILD_DIR)/readme-picture.log 2>&1 || { tail -20 $(BUILD_DIR)/readme-picture.log; exit 1; }
	@cat $(BUILD_DIR)/readme-picture.log
