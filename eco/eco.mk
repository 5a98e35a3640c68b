# ECO STAGE
# A functional change made on a routed database. The change is the checkout's RTL, synthesised
# as usual, and the start is the final folder of an earlier layout of this flow, with its
# database, netlist and DEF. The patch copies the changed registers' cones into that database,
# places the new cells beside them with every start cell fixed, repairs the touched nets and
# reroutes them.
#
# A variant whose make settings name ECO_START_PATCH lays out as an ECO: the start layout is
# built from a copy of the checkout with that patch applied, in build/.../eco/start, and must
# have the DEF digest ECO_START_DEF_SHA256. The flow's finishing stage then reads the ECO's
# routed database in place of the clock balance stage's, so build/.../final, the hand-off and
# every check that reads the final folder take the ECO's layout. Without ECO_START_PATCH,
# make eco ECO_START_DIR=/path/to/final runs the stages up to the ECO's routed database.
ECO_START_PATCH ?=
ECO_START_DEF_SHA256 ?=
ECO_NETLIST ?= $(SYNTH_NETLIST)
ECO_PREFIX ?= eco_
ECO_START_SRC := $(ECO_DIR)/start/src
ifneq ($(ECO_START_PATCH),)
ECO_START_DIR ?= $(ECO_START_BUILD)/final
endif
ECO_START_DIR ?=
ECO_START_DB = $(ECO_START_DIR)/$(LAYOUT_TOP).odb
ECO_START_NETLIST = $(ECO_START_DIR)/$(LAYOUT_TOP).v
ECO_START_DEF = $(ECO_START_DIR)/$(LAYOUT_TOP).def
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_TCL := $(ECO_PATCH_DIR)/netlist_patch.tcl
ECO_STAGE_DIR := $(ECO_DIR)/eco
ECO_PLACED_DB := $(ECO_STAGE_DIR)/eco_placed.odb
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ENV = NETLIST=$(ECO_NETLIST) BUILD_DIR=$(ECO_DIR) ECO_DIR=$(ECO_STAGE_DIR) ECO_PATCH=$(ECO_PATCH_TCL) \
  ECO_START_DB=$(ECO_START_DB)

# The start's netlists after synthesis and after placement (scan stitched), each with the same patch:
# the layout's netlist after synthesis, which sign-off reads, and the netlist that the hand-off's
# equivalence proof and the scan and four-state checks read in place of the netlist after placement.
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(LAYOUT_TOP).v
ECO_PLACED_NETLIST := $(ECO_DIR)/place/$(LAYOUT_TOP)_place.v

.PHONY: eco-start eco-patch eco eco-frozen eco-frozen-check eco-start-fails

eco-patch: $(ECO_PATCH_TCL)
eco: $(ECO_ROUTE_DB)

# START LAYOUT
# The copy holds the checkout's tracked files with the patch applied. Run records and documents are
# left out: no stage reads them. The copy's own rules build its layout with the flow's settings of
# the variant, in a folder of their own, and the sub-make gets none of this make's variables.
ifneq ($(ECO_START_PATCH),)
ECO_COPY_FILES = git ls-files -z -- . ':!runs' ':!doc' ':!README.rst'
ECO_START_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u NETLIST -u SDC -u SHIFT_SDC \
  -u BUILD_DIR -u VARIANT -u FINISH_DB $(MAKE) --no-print-directory -C $(ECO_START_SRC) VARIANT=$(VARIANT) ECO_START_PATCH= \
  BUILD_DIR=$(abspath $(ECO_START_BUILD)) SYNTH_DIR=$(abspath $(ECO_START_BUILD))/synth \
  NETLIST=$(abspath $(ECO_START_BUILD))/synth/$(LAYOUT_TOP).v THREADS=$(THREADS)

$(ECO_DIR)/start/src.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(ECO_COPY_FILES) | xargs -0 sha256sum; sha256sum $(ECO_START_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/start/src.applied: $(ECO_DIR)/start/src.sha256
	@rm -rf $(ECO_START_SRC) $@
	@mkdir -p $(ECO_START_SRC)
	@$(ECO_COPY_FILES) | xargs -0 cp --parents -t $(ECO_START_SRC)
	patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_START_SRC) < $(ECO_START_PATCH)
	@touch $@

# The start is rebuilt only where its inputs changed, and it must be the layout that the digest names.
# $(call eco_start_digest,SHA256) compares the start's final DEF with a digest.
define eco_start_digest
	@digest=$$(sha256sum $(ECO_START_DEF) | cut -d' ' -f1); \
	  if [ "$$digest" != "$(1)" ]; then \
	    echo "FAIL eco start: $(ECO_START_DEF) has SHA-256 $$digest, not $(1)"; exit 1; \
	  else echo "eco start: final DEF SHA-256 $$digest as required"; fi
endef

eco-start: $(ECO_DIR)/start/src.applied
	@echo "eco start: $(LAYOUT_TOP), $(ECO_START_PATCH) on the checkout"
	@$(ECO_START_MAKE) finish > $(ECO_DIR)/start/start.log 2>&1 || { tail -20 $(ECO_DIR)/start/start.log; exit 1; }
	$(call eco_start_digest,$(ECO_START_DEF_SHA256))

# The comparison must refuse the start against another digest. It reads the start and builds nothing.
ECO_START_BAD_SHA256 := 0000000000000000000000000000000000000000000000000000000000000000
eco-start-fails: $(ECO_PATCH_TCL)
	@test -f $(ECO_START_DEF) || { echo "$(ECO_START_DEF) is missing: make eco-start builds it"; exit 1; }
	@if $(MAKE) --no-print-directory eco-start-digest-bad > $(ECO_DIR)/start/start-fails.log 2>&1; then \
	  echo "the start check passed a layout with another digest"; exit 1; \
	else \
	  grep "^FAIL eco start" $(ECO_DIR)/start/start-fails.log; \
	fi

.PHONY: eco-start-digest-bad
eco-start-digest-bad:
	$(call eco_start_digest,$(ECO_START_BAD_SHA256))
else
eco-start:
	@test -n "$(ECO_START_DIR)" || { echo "ECO_START_DIR must name the final folder of the layout to change"; exit 1; }
	@for file in $(ECO_START_DB) $(ECO_START_NETLIST) $(ECO_START_DEF); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; done
endif

# NETLIST PATCH
# The patch also writes the removed cells as exceptions to a sign-off [frozen] table, which is
# committed (ECO_FROZEN) and must equal the one written here.
ECO_START_SYNTH = $(ECO_START_BUILD)/synth/$(LAYOUT_TOP).v
ECO_START_PLACED = $(ECO_START_BUILD)/place/$(LAYOUT_TOP)_place.v
# A variant may name ECO_RECTIFY, a register output with which the patch first tries to gate old nets
# (eco/netlist_patch.py --rectify) before it copies cones.
ECO_RECTIFY ?=
ECO_PATCH_RUN = $(PYTHON) eco/netlist_patch.py --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) \
  $(if $(ECO_RECTIFY),--rectify '$(ECO_RECTIFY)')
$(ECO_PATCH_DIR)/inputs.sha256: eco-start $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_START_NETLIST) $(ECO_START_DEF) eco/netlist_patch.py $(ECO_LIBERTY) \
	  $(if $(ECO_START_PATCH),$(ECO_START_SYNTH) $(ECO_START_PLACED)),$(ECO_PREFIX) $(ECO_RECTIFY))

$(ECO_PATCH_TCL): $(ECO_PATCH_DIR)/inputs.sha256
	@echo "netlist patch: $(LAYOUT_TOP)"
	@$(ECO_PATCH_RUN) --old $(ECO_START_NETLIST) --out $@.new --report $(ECO_PATCH_DIR)/netlist_patch.rpt \
	  --frozen $(ECO_PATCH_DIR)/frozen.toml --start $(ECO_START_DEF) > $(ECO_PATCH_DIR)/netlist_patch.log 2>&1 || \
	  { tail -20 $(ECO_PATCH_DIR)/netlist_patch.log; exit 1; }
ifneq ($(ECO_START_PATCH),)
	@mkdir -p $(dir $(ECO_SYNTH_NETLIST)) $(dir $(ECO_PLACED_NETLIST))
	@$(ECO_PATCH_RUN) --old $(ECO_START_SYNTH) --out $(ECO_PATCH_DIR)/synth_patch.tcl \
	  --report $(ECO_PATCH_DIR)/synth_patch.rpt --verilog $(ECO_SYNTH_NETLIST) \
	  > $(ECO_PATCH_DIR)/synth_patch.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/synth_patch.log; exit 1; }
	@$(ECO_PATCH_RUN) --old $(ECO_START_PLACED) --out $(ECO_PATCH_DIR)/place_patch.tcl \
	  --report $(ECO_PATCH_DIR)/place_patch.rpt --verilog $(ECO_PLACED_NETLIST) \
	  > $(ECO_PATCH_DIR)/place_patch.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/place_patch.log; exit 1; }
	@echo "netlist after synthesis with the patch: $$(grep -cE '^  (sg13g2_|RM_)' $(ECO_SYNTH_NETLIST)) cells"
endif
	@mv $@.new $@
	@head -6 $(ECO_PATCH_DIR)/netlist_patch.rpt

$(ECO_SYNTH_NETLIST) $(ECO_PLACED_NETLIST): $(ECO_PATCH_TCL)

eco-frozen: $(ECO_PATCH_TCL)
	cp $(ECO_PATCH_DIR)/frozen.toml $(ECO_FROZEN)

eco-frozen-check: $(ECO_PATCH_TCL)
	@cmp -s $(ECO_PATCH_DIR)/frozen.toml $(ECO_FROZEN) || \
	  { echo "FAIL eco frozen: $(ECO_FROZEN) differs from the patch's removed cells; make eco-frozen rewrites it"; exit 1; }
	@echo "eco frozen: $(ECO_FROZEN) lists the patch's $$(grep -c '^    "' $(ECO_FROZEN)) removed cells"

# PATCH, PLACEMENT AND REPAIR ON THE START DATABASE
$(ECO_STAGE_DIR)/inputs.sha256: $(ECO_PATCH_TCL) FORCE
	$(call stamp,$(ECO_PATCH_TCL) $(ECO_START_DB) eco/eco.tcl $(call script_settings,eco/eco.tcl) $(LAYOUT_SDC))

$(ECO_PLACED_DB): $(ECO_STAGE_DIR)/inputs.sha256
	@echo "eco: $(LAYOUT_TOP)"
	@$(ECO_ENV) $(PNR_RUN) eco/eco.tcl > $(ECO_STAGE_DIR)/eco_stage.log 2>&1 || \
	  { tail -20 $(ECO_STAGE_DIR)/eco_stage.log; exit 1; }
	@cat $(ECO_STAGE_DIR)/eco.log

# ROUTING OF THE CHANGED NETS
# The flow's finishing stage reads this database (flow/flow.mk); the start's clock balance stays.
$(ECO_DIR)/route/inputs.sha256: $(ECO_PLACED_DB) FORCE
	$(call stamp,$(ECO_PLACED_DB) eco/eco_route.tcl $(call script_settings,eco/eco_route.tcl))

$(ECO_ROUTE_DB): $(ECO_DIR)/route/inputs.sha256
	@echo "eco route: $(LAYOUT_TOP)"
	@$(ECO_ENV) $(PNR_RUN) eco/eco_route.tcl > $(ECO_DIR)/route/eco_route.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/route/eco_route.log; exit 1; }
	@grep -E '^antenna nets' $(ECO_DIR)/route/eco_route.log

# CHECKS THAT READ THE LAYOUT'S STAGES
# With an ECO the layout's netlist after synthesis, its netlist after placement, its floorplan and
# placement stages and its routed database are those above, and its chains are the start's.
ifneq ($(ECO_START_PATCH),)
TEST_ENABLE_NETLIST ?= $(ECO_SYNTH_NETLIST)
SCAN_NETLIST ?= $(ECO_PLACED_NETLIST)
SCAN_REPORT ?= $(ECO_START_BUILD)/place/place.log
XPROP_NETLIST ?= $(ECO_PLACED_NETLIST)
HANDOFF_PLACED_NETLIST ?= $(ECO_PLACED_NETLIST)
HANDOFF_CHAINS ?= $(ECO_START_BUILD)/place/scan_chains.rpt
endif
