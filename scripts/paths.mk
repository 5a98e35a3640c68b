# PATH RECORD
PYTHON ?= python3
OPENROAD ?= openroad
BUILD_DIR ?= build
PATHS_TAG ?= 140
PATHS_DIR = $(BUILD_DIR)/paths_$(PATHS_TAG)
PATHS_DEF ?= $(BUILD_DIR)/final/monazite_dem.def
PATHS_NETLIST ?= $(BUILD_DIR)/final/monazite_dem.v
PATHS_SPEF_SLOW ?= $(BUILD_DIR)/final/monazite_dem_slow.spef
PATHS_SPEF_FAST ?= $(BUILD_DIR)/final/monazite_dem_fast.spef
PATHS_SDC ?= constraints/func.sdc
CORE_PERIOD_NS ?= 7.142
CORE_SETUP_UNCERTAINTY_NS ?= 0.2143
PATHS_MARGIN_NS ?= 0.25
PATHS_WORST_COUNT ?= 20
# Two sessions side by side, two threads each.
PATHS_THREADS ?= 2
PATHS_TIMEOUT_S ?= 1800
# Under the router the sign-off helper picks another reference register for the port budgets, which moved the
# output hold of trk_tdata[23] by 69 ps from the sign-off figure on release 2.0. OpenROAD reads the block as
# sign-off does.
PATHS_TIMER ?= $(OPENROAD)
PATHS_CASES := tests/cases/paths

.PHONY: paths paths-slow paths-fast paths-fails

paths:
	+@$(MAKE) --no-print-directory -j 2 paths-slow paths-fast

# $(call path_session,CORNER,SPEF,DUMP,LOG) runs one corner's session. A time-out ends it with status 124.
path_session = PATHS_CORNER=$(1) PATHS_SPEF=$(2) PATHS_DUMP=$(3) PATHS_DEF=$(PATHS_DEF) PATHS_NETLIST=$(PATHS_NETLIST) \
  PATHS_SDC=$(PATHS_SDC) PATHS_PERIOD_NS=$(CORE_PERIOD_NS) PATHS_SETUP_UNCERTAINTY_NS=$(CORE_SETUP_UNCERTAINTY_NS) \
  PATHS_MARGIN_NS=$(PATHS_MARGIN_NS) PATHS_WORST_COUNT=$(PATHS_WORST_COUNT) \
  timeout $(PATHS_TIMEOUT_S) $(PATHS_TIMER) -no_init -no_splash -threads $(PATHS_THREADS) -exit scripts/path_record.tcl \
  > $(4) 2>&1

# One corner each: with both loaded, the clock latencies of the two corners mix.
paths-slow:
	@mkdir -p $(PATHS_DIR)
	@rm -f $(addprefix $(PATHS_DIR)/,slow.tsv setup_classes.rpt worst_paths.rpt)
	@echo "path record, slow corner: $(CORE_PERIOD_NS) ns, $(PATHS_DEF)"
	@$(call path_session,slow,$(PATHS_SPEF_SLOW),$(PATHS_DIR)/slow.tsv,$(PATHS_DIR)/slow.log) || \
	  { grep -v '^\[INFO' $(PATHS_DIR)/slow.log | tail -5; echo "FAIL slow session, see $(PATHS_DIR)/slow.log"; exit 1; }
	$(PYTHON) scripts/path_classes.py setup --dump $(PATHS_DIR)/slow.tsv --out $(PATHS_DIR)

paths-fast:
	@mkdir -p $(PATHS_DIR)
	@rm -f $(addprefix $(PATHS_DIR)/,fast.tsv hold_fast.rpt sram_hold_cells.rpt)
	@echo "path record, fast corner: $(CORE_PERIOD_NS) ns, $(PATHS_DEF)"
	@$(call path_session,fast,$(PATHS_SPEF_FAST),$(PATHS_DIR)/fast.tsv,$(PATHS_DIR)/fast.log) || \
	  { grep -v '^\[INFO' $(PATHS_DIR)/fast.log | tail -5; echo "FAIL fast session, see $(PATHS_DIR)/fast.log"; exit 1; }
	$(PYTHON) scripts/path_classes.py hold --dump $(PATHS_DIR)/fast.tsv --out $(PATHS_DIR)

# BAD INPUTS
# The classes must reject a failing endpoint at a lane register that no stage rule names, and totals that
# differ from the session's. The session must stop at a missing parasitics file before it reads anything.
PATHS_FAILS_DIR = $(BUILD_DIR)/paths_fails

paths-fails:
	@mkdir -p $(PATHS_FAILS_DIR)
	@if $(PYTHON) scripts/path_classes.py setup --dump $(PATHS_CASES)/lane_stage_unknown.tsv \
	    --out $(PATHS_FAILS_DIR) > $(PATHS_FAILS_DIR)/unclassified.log 2>&1; then \
	  echo "path_classes passed an endpoint that no class names"; exit 1; \
	else \
	  grep "^FAIL class: no class for 1 of 4 endpoints, such as g_lane\[1\]\.u_lane\.s5_" $(PATHS_FAILS_DIR)/unclassified.log; \
	fi
	@if $(PYTHON) scripts/path_classes.py setup --dump $(PATHS_CASES)/totals_short.tsv \
	    --out $(PATHS_FAILS_DIR) > $(PATHS_FAILS_DIR)/totals.log 2>&1; then \
	  echo "path_classes passed classes whose totals differ from the session's"; exit 1; \
	else \
	  grep "^FAIL totals: " $(PATHS_FAILS_DIR)/totals.log; \
	fi
	@if $(call path_session,slow,$(PATHS_CASES)/missing.spef,$(PATHS_FAILS_DIR)/slow.tsv,$(PATHS_FAILS_DIR)/session.log); then \
	  echo "the session ran without its parasitics"; exit 1; \
	else \
	  grep "^FAIL input: spef $(PATHS_CASES)/missing.spef is missing" $(PATHS_FAILS_DIR)/session.log; \
	fi

# THE 160 MHZ GRADE
# Its verdict rests on the sign-off run's own extraction, so the record reads that run's parasitics. The flow
# repairs against its own extraction, which reads about 75 ps slower on release 2.0's worst path, so the record
# is also made from the flow's parasitics.
SIGNOFF_160_PARASITICS ?= $(BUILD_DIR)/signoff/monazite_dem_160/parasitics
GRADE_160_TIMING = CORE_PERIOD_NS=6.25 CORE_SETUP_UNCERTAINTY_NS=0.1875

.PHONY: paths-160
paths-160:
	+$(MAKE) --no-print-directory paths PATHS_TAG=160 $(GRADE_160_TIMING) \
	  PATHS_SPEF_SLOW=$(SIGNOFF_160_PARASITICS)/slow_1p08V_125C.spef \
	  PATHS_SPEF_FAST=$(SIGNOFF_160_PARASITICS)/fast_1p32V_m40C.spef
	+$(MAKE) --no-print-directory paths PATHS_TAG=160_flow $(GRADE_160_TIMING)

# SIGN-OFF FORECAST
# The flow's final report extracts in the router, which reads more capacitance on short nets than the sign-off's
# extraction (runs/extraction_correlation.rst). This extracts the final DEF as the sign-off does and times it at
# 6.25 ns, beside the flow's figures, without a sign-off run.
FORECAST_DIR = $(BUILD_DIR)/forecast
FORECAST_SPEF = $(FORECAST_DIR)/monazite_dem.spef

.PHONY: paths-forecast extraction-compare
paths-forecast:
	@mkdir -p $(FORECAST_DIR)
	EXTRACT_DEF=$(PATHS_DEF) EXTRACT_SPEF=$(FORECAST_SPEF) \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/extract_final.tcl > $(FORECAST_DIR)/extract.log 2>&1 || \
	  { tail -5 $(FORECAST_DIR)/extract.log; exit 1; }
	@tail -1 $(FORECAST_DIR)/extract.log
	+$(MAKE) --no-print-directory paths PATHS_TAG=160_forecast $(GRADE_160_TIMING) \
	  PATHS_SPEF_SLOW=$(basename $(FORECAST_SPEF))_slow.spef PATHS_SPEF_FAST=$(basename $(FORECAST_SPEF))_fast.spef

# The flow's extraction against the sign-off's, net by net, with the nets of both files at 1 PF.
extraction-compare: paths-forecast
	$(PYTHON) scripts/spef_compare.py $(BUILD_DIR)/final/monazite_dem.spef $(basename $(FORECAST_SPEF))_typ.spef \
	  --def $(PATHS_DEF) --out $(FORECAST_DIR)

# SRAM INPUT HOLD
# The hold check of every SRAM input split into clock advance, hold time and launch path, at both corners with
# the path record's views and parasitics and the 160 MHz grade's timing. The hold cells are priced from the
# typical Liberty and from the power check of the same layout at that grade.
SRAM_HOLD_DIR = $(BUILD_DIR)/sram_hold
SRAM_HOLD_POWER_DIR ?= $(BUILD_DIR)/power_160
SRAM_HOLD_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# The routing stage's hold margin in the flow settings.
SRAM_HOLD_MARGIN_NS ?= 0.13
SRAM_HOLD_CASES := tests/cases/paths

.PHONY: sram-hold sram-hold-slow sram-hold-fast sram-hold-fails

sram-hold:
	@rm -f $(SRAM_HOLD_DIR)/sram_hold.rpt
	+@$(MAKE) --no-print-directory -j 2 sram-hold-slow sram-hold-fast $(GRADE_160_TIMING)
	$(PYTHON) scripts/sram_hold.py --slow $(SRAM_HOLD_DIR)/slow.tsv --fast $(SRAM_HOLD_DIR)/fast.tsv \
	  --def $(PATHS_DEF) --liberty $(SRAM_HOLD_LIBERTY) --power $(SRAM_HOLD_POWER_DIR)/measure \
	  --margin-ns $(SRAM_HOLD_MARGIN_NS) --out $(SRAM_HOLD_DIR)/sram_hold.rpt

# $(call sram_hold_session,CORNER,SPEF,DUMP,LOG) runs one corner's session. A time-out ends it with status 124.
sram_hold_session = SRAM_HOLD_CORNER=$(1) SRAM_HOLD_SPEF=$(2) SRAM_HOLD_DUMP=$(3) SRAM_HOLD_DEF=$(PATHS_DEF) \
  SRAM_HOLD_NETLIST=$(PATHS_NETLIST) SRAM_HOLD_SDC=$(PATHS_SDC) SRAM_HOLD_PERIOD_NS=$(CORE_PERIOD_NS) \
  SRAM_HOLD_SETUP_UNCERTAINTY_NS=$(CORE_SETUP_UNCERTAINTY_NS) \
  timeout $(PATHS_TIMEOUT_S) $(PATHS_TIMER) -no_init -no_splash -threads $(PATHS_THREADS) -exit scripts/sram_hold.tcl \
  > $(4) 2>&1

sram-hold-slow sram-hold-fast: sram-hold-%:
	@mkdir -p $(SRAM_HOLD_DIR)
	@rm -f $(SRAM_HOLD_DIR)/$*.tsv
	@echo "SRAM input hold, $* corner: $(CORE_PERIOD_NS) ns, $(PATHS_DEF)"
	@$(call sram_hold_session,$*,$(PATHS_SPEF_$(if $(filter slow,$*),SLOW,FAST)),$(SRAM_HOLD_DIR)/$*.tsv,$(SRAM_HOLD_DIR)/$*.log) || \
	  { grep -v '^\[INFO' $(SRAM_HOLD_DIR)/$*.log | tail -5; echo "FAIL $* session, see $(SRAM_HOLD_DIR)/$*.log"; exit 1; }

# BAD INPUTS
# The session must stop at a missing parasitics file. The summary must reject an input whose dump row lacks its
# library hold time, and a cost without the power check's figures.
SRAM_HOLD_FAILS_DIR = $(BUILD_DIR)/sram_hold_fails

sram-hold-fails:
	@mkdir -p $(SRAM_HOLD_FAILS_DIR)
	@if $(call sram_hold_session,fast,$(SRAM_HOLD_CASES)/missing.spef,$(SRAM_HOLD_FAILS_DIR)/fast.tsv,$(SRAM_HOLD_FAILS_DIR)/session.log); then \
	  echo "the SRAM hold session ran without its parasitics"; exit 1; \
	else \
	  grep "^FAIL input: spef $(SRAM_HOLD_CASES)/missing.spef is missing" $(SRAM_HOLD_FAILS_DIR)/session.log; \
	fi
	@test -f $(SRAM_HOLD_DIR)/fast.tsv || { echo "FAIL $(SRAM_HOLD_DIR)/fast.tsv is missing: run make sram-hold first"; exit 1; }
	@awk -F '\t' -v OFS='\t' '$$1 == "input" && !done { $$10 = "-"; done = 1 } { print }' $(SRAM_HOLD_DIR)/fast.tsv \
	  > $(SRAM_HOLD_FAILS_DIR)/field_missing.tsv
	@if $(PYTHON) scripts/sram_hold.py --slow $(SRAM_HOLD_DIR)/slow.tsv --fast $(SRAM_HOLD_FAILS_DIR)/field_missing.tsv \
	    --def $(PATHS_DEF) --liberty $(SRAM_HOLD_LIBERTY) --power $(SRAM_HOLD_POWER_DIR)/measure \
	    --margin-ns $(SRAM_HOLD_MARGIN_NS) --out $(SRAM_HOLD_FAILS_DIR)/field.rpt > $(SRAM_HOLD_FAILS_DIR)/field.log 2>&1; then \
	  echo "sram_hold passed an input without its library hold time"; exit 1; \
	else \
	  grep "^FAIL input: .*library hold time" $(SRAM_HOLD_FAILS_DIR)/field.log; \
	fi
	@if $(PYTHON) scripts/sram_hold.py --slow $(SRAM_HOLD_DIR)/slow.tsv --fast $(SRAM_HOLD_DIR)/fast.tsv \
	    --def $(PATHS_DEF) --liberty $(SRAM_HOLD_LIBERTY) --power $(SRAM_HOLD_FAILS_DIR)/no_power \
	    --margin-ns $(SRAM_HOLD_MARGIN_NS) --out $(SRAM_HOLD_FAILS_DIR)/power.rpt > $(SRAM_HOLD_FAILS_DIR)/power.log 2>&1; then \
	  echo "sram_hold priced the hold cells without the power check"; exit 1; \
	else \
	  grep "^FAIL power: " $(SRAM_HOLD_FAILS_DIR)/power.log; \
	fi

# CLOCK TREE
# Every register's clock arrival and path through the tree, one corner a session, read as the hand-off views read
# the block, with the summary and a picture of the clk arrivals by location.
CLOCK_TREE_DIR ?= $(BUILD_DIR)/clock_tree
CLOCK_TREE_DEF ?= $(BUILD_DIR)/final/monazite_dem.def
CLOCK_TREE_CORNERS := slow typ fast
.PHONY: clock-tree $(addprefix clock-tree-,$(CLOCK_TREE_CORNERS))

clock-tree:
	+@$(MAKE) --no-print-directory -j 3 $(addprefix clock-tree-,$(CLOCK_TREE_CORNERS))
	$(PYTHON) scripts/clock_tree.py --tables $(CLOCK_TREE_DIR) --corners $(CLOCK_TREE_CORNERS) \
	  > $(CLOCK_TREE_DIR)/clock_tree.rpt
	+@$(MAKE) --no-print-directory clock-picture
	@sed -n '/^ARRIVALS/,/^$$/p' $(CLOCK_TREE_DIR)/clock_tree.rpt

# CLOCK PLAN
# The clk plan of release 3.1 at the slow and fast corners, the hclk mean beside clk's, and the hclk
# spread bounded at the start layout's listed figure. A variant's make settings may set its own.
CLOCK_PLAN_LIMITS ?= clk/slow/spread=0.30 clk/fast/spread=0.15 clk/slow/earliest_to_latest=0.55 clk/slow/mean=2.209 \
  hclk-clk/slow/mean=0.05 hclk-clk/fast/mean=0.05 hclk/slow/spread=0.096
.PHONY: clock-plan clock-plan-fails
clock-plan: clock-tree
	@status=0; $(PYTHON) scripts/clock_tree.py --tables $(CLOCK_TREE_DIR) --corners $(CLOCK_TREE_CORNERS) --plan-only \
	  --limit $(CLOCK_PLAN_LIMITS) > $(CLOCK_TREE_DIR)/clock_plan.rpt 2>&1 || status=$$?; \
	  cat $(CLOCK_TREE_DIR)/clock_plan.rpt; exit $$status

# The check must reject the layout's tables with the latest clk register at the fast corner 0.2 ns later.
clock-plan-fails: clock-tree
	@rm -rf $(CLOCK_TREE_DIR)/plan_fails && mkdir -p $(CLOCK_TREE_DIR)/plan_fails
	@cp $(CLOCK_TREE_DIR)/sinks_*.tsv $(CLOCK_TREE_DIR)/cells_*.tsv $(CLOCK_TREE_DIR)/plan_fails/
	@$(PYTHON) scripts/clock_plan_case.py --sinks $(CLOCK_TREE_DIR)/plan_fails/sinks_fast.tsv --later-ns 0.2
	@if $(PYTHON) scripts/clock_tree.py --tables $(CLOCK_TREE_DIR)/plan_fails --corners $(CLOCK_TREE_CORNERS) --plan-only \
	    --limit $(CLOCK_PLAN_LIMITS) > $(CLOCK_TREE_DIR)/plan_fails/plan.log 2>&1; then \
	  echo "the clock plan check passed a clk register 0.2 ns late"; exit 1; \
	else \
	  grep "^clk.fast.spread.*FAIL" $(CLOCK_TREE_DIR)/plan_fails/plan.log; \
	fi

# The title names the layout by the first eight digits of the final DEF's SHA-256.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
CLOCK_PICTURE ?= $(CLOCK_TREE_DIR)/clk_slow.png
.PHONY: clock-picture
clock-picture:
	digest=$$(sha256sum $(CLOCK_TREE_DEF) | cut -c1-8) && test -n "$$digest" && \
	$(KLAYOUT_PYTHON) scripts/clock_picture.py --sinks $(CLOCK_TREE_DIR)/sinks_slow.tsv --out $(CLOCK_PICTURE) \
	  --title "clk arrivals at the slow corner" "$(or $(CLOCK_TREE_LABEL),main line) layout (final DEF $$digest)"

# The tree between the root gates and the unit gates, priced by the four-slot run of make power.
.PHONY: clock-levels
clock-levels:
	$(PYTHON) scripts/clock_levels.py --tables $(CLOCK_TREE_DIR) --def $(CLOCK_TREE_DEF) \
	  --power $(POWER_DIR)/measure/workload.instances.json --label "$(or $(CLOCK_LEVELS_LABEL),main line)" \
	  > $(CLOCK_TREE_DIR)/clock_levels.rpt
	@sed -n '/^ROOT GATES/,/^$$/p' $(CLOCK_TREE_DIR)/clock_levels.rpt

$(addprefix clock-tree-,$(CLOCK_TREE_CORNERS)): clock-tree-%:
	@mkdir -p $(CLOCK_TREE_DIR)
	@rm -f $(CLOCK_TREE_DIR)/sinks_$*.tsv
	@TREE_CORNER=$* TREE_DIR=$(CLOCK_TREE_DIR) TREE_SETTINGS=flow/settings.tcl TREE_DEF=$(CLOCK_TREE_DEF) \
	  TREE_SPEF=$(BUILD_DIR)/final/monazite_dem_$*.spef TREE_SDC=$(PATHS_SDC) TREE_PERIOD_NS=6.25 \
	  timeout $(PATHS_TIMEOUT_S) $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/clock_tree.tcl \
	  > $(CLOCK_TREE_DIR)/tree_$*.log 2>&1 || { tail -5 $(CLOCK_TREE_DIR)/tree_$*.log; exit 1; }
