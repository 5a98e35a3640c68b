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
