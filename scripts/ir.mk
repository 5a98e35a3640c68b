# IR DROP WITH THE CHIP'S FEEDS
OPENROAD ?= openroad
SIGNOFF ?= signoff
BUILD_DIR ?= build
SIGNOFF_JOBS ?= 4
IR_DEF ?= $(FINAL_DIR)/monazite_dem.def
IR_PITCH ?= 200
IR_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/, RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef)
IR_SOURCES = $(OPENROAD) -python -exit scripts/ir_sources.py $(addprefix --lef ,$(IR_LEFS)) --def $(IR_DEF)

.PHONY: ir-sources ir-crossings ir-ends

# The variant's make settings name its feed files (IR_FEEDS).
ir-sources:
	$(IR_SOURCES) --feed crossings --pitch $(IR_PITCH) --output signoff/$(IR_FEEDS).toml
	$(IR_SOURCES) --feed ends --output signoff/$(IR_FEEDS)_ends.toml

# Partial runs on the final layout: power and ir only, since power runs the workload itself.
ir-crossings:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only power,ir --out $(BUILD_DIR)/signoff_ir_cross

ir-ends:
	$(SIGNOFF) run $(CONFIG) -D feed=$(IR_FEEDS)_ends -j $(SIGNOFF_JOBS) --only power,ir --out $(BUILD_DIR)/signoff_ir_ends
