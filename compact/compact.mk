# =============================================================================
# compact.mk    The compact derivative on a smaller outline
# =============================================================================

# The block's function on a copy of the committed project, laid out with the
# derivative's settings in a build folder of its own. The constraints are the
# 1.0 GHz grade's.
COMPACT_BUILD   ?= $(BUILD)/compact
COMPACT_TREE    ?= HEAD
COMPACT_PATCHES ?=

# Layout runs repeat exactly only at a fixed thread count
COMPACT_THREADS ?= 8

COMPACT_SETTINGS = BUILD=$(abspath $(COMPACT_BUILD))/own FLOW_BUILD=$(abspath $(COMPACT_FLOW)) \
  FLOW_CONFIG=$(abspath $(COMPACT_PROJECT))/flow/config_c.mk FLOW_UTILIZATION=0.60 \
  CONGESTION_GATE=1 TOOL_THREADS=$(COMPACT_THREADS) \
  CHECKS_FLOW=$(abspath $(COMPACT_FLOW)) CHECKS_BUILD=$(abspath $(COMPACT_BUILD))/checks

# The drop is estimated on the floorplan before the cells are placed. CI
# holds the placement to its floorplan and scan targets at 60%.
COMPACT_FLOORPLAN_CHECKS = drop-estimate
COMPACT_PLACED_CHECKS    = check-floorplan
COMPACT_DESIGN_ARGS      = --flow-config flow/config_c.mk
COMPACT_PICTURE          = layout_c.png

# -----------------------------------------------------------------------------
# Sign-off of the derivative
# -----------------------------------------------------------------------------

# The whole sign-off, then every own check of make signoff on the
# derivative's layout in the copy, and the derivative's own bad cases
COMPACT_SIGNOFF_CFG   = signoff/ll_port_c.toml
COMPACT_SIGNOFF_ARGS ?=
COMPACT_HELD          = -o $(abspath $(COMPACT_FLOW))/stamps/eco.done
COMPACT_ITEMS         = $(filter-out signoff-full,$(SIGNOFF_ITEMS))
COMPACT_CHECKS        = test-compact-feeds test-compact-drop
COMPACT_ITEM_MAKE     = $(COMPACT_MAKE) $(COMPACT_HELD) TOOL_THREADS=$(CHECK_THREADS)
COMPACT_CHECK_MAKE    = $(MAKE) --no-print-directory

# -----------------------------------------------------------------------------
# Copy, layout, sign-off and CI
# -----------------------------------------------------------------------------

$(eval $(call derivative,compact,COMPACT,c))

# The block's signal pins (release 1.1's places) in their order, on the
# derivative's edges
.PHONY: compact-pins
compact-pins: $(FLOW_STAMPS)/eco.done
	python3 $(LL_PORT_ROOT)/scripts/pins_from_def.py $(FINAL_DEF) pins_c.tcl "release 1.3" \
	  --die $(wordlist 3,4,$(shell $(MAKE) --no-print-directory -s -f $(LL_PORT_ROOT)/flow/config_c.mk \
	    -f $(LL_PORT_ROOT)/flow/flow.mk LL_PORT_ROOT=$(LL_PORT_ROOT) print-DIE_AREA)) --target compact-pins \
	  > $(LL_PORT_ROOT)/flow/pins_c.tcl

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# The feed script must stop on the derivative's floorplan when the bump
# grid keeps release 1.1's phase, whose top row falls off the shorter die
.PHONY: test-compact-feeds
test-compact-feeds: compact-floorplan
	mkdir -p $(COMPACT_BUILD)/tests
	if LL_DB=$(COMPACT_FLOW)/results/asap7/ll_port/base/2_4_floorplan_pdn.odb LL_BUMP_GRID=released LL_FEED_PADS=12 \
	   LL_PORT_ROOT=$(COMPACT_PROJECT) LL_LEFS="$(FLOW_LEFS)" \
	   $(PNR_EXE) -threads 1 -no_init -exit $(LL_PORT_ROOT)/tests/cases/feeds_again.tcl > $(COMPACT_BUILD)/tests/feeds_released.log 2>&1; \
	then echo "the feed script passed release 1.1's bump phase on the derivative"; false; fi
	grep "^feeds:" $(COMPACT_BUILD)/tests/feeds_released.log
	grep -q "fewer than the 12 planned" $(COMPACT_BUILD)/tests/feeds_released.log
	echo "the feed script stopped on the released bump phase, as it must"

# The drop estimate must fail on the derivative's floorplan fed at release
# 1.1's bump phase, whose 6 whole pads leave the receive macros far from a
# feed
.PHONY: test-compact-drop
COMPACT_DROP_BAD = $(COMPACT_BUILD)/tests/drop_released
test-compact-drop: compact-floorplan
	mkdir -p $(COMPACT_DROP_BAD)
	LL_DB=$(COMPACT_FLOW)/results/asap7/ll_port/base/2_floorplan.odb LL_BUMP_GRID=released LL_FEED_PADS=0 \
	LL_CORRIDOR_HEIGHT=2.0 LL_CORRIDOR_REACH=2.0 LL_PORT_ROOT=$(COMPACT_PROJECT) LL_LEFS="$(FLOW_LEFS)" \
	LL_OUT_DB=$(COMPACT_DROP_BAD)/floorplan.odb \
	$(PNR_EXE) -threads 1 -no_init -exit $(LL_PORT_ROOT)/tests/cases/feeds_again.tcl > $(COMPACT_DROP_BAD)/feeds.log 2>&1
	grep "^feeds:" $(COMPACT_DROP_BAD)/feeds.log
	if LL_DB=$(COMPACT_DROP_BAD)/floorplan.odb LL_LEFS="$(FLOW_LEFS)" LL_LIBS="$(FLOW_SS_LIBS)" LL_PORT_ROOT=$(COMPACT_PROJECT) \
	   LL_DROP_MACRO_MW=$(DROP_MACRO_MW) LL_DROP_LOGIC_MW=$(DROP_LOGIC_MW) LL_DROP_VOLTS=0.63 LL_DROP_LIMIT_PCT=3.0 \
	   LL_DROP_OUT=$(COMPACT_DROP_BAD) \
	   $(PNR_EXE) -threads $(CHECK_THREADS) -no_init -exit $(LL_PORT_ROOT)/flow/drop_estimate.tcl > $(COMPACT_DROP_BAD)/drop.log 2>&1; \
	then echo "the drop estimate passed the released bump phase on the derivative"; false; fi
	grep "^FAIL drop estimate" $(COMPACT_DROP_BAD)/drop.log
	echo "the drop estimate failed on the released bump phase, as it must"

# The integration notes' pin table, from the derivative's final DEF of the
# run and commit given
.PHONY: compact-pin-table
compact-pin-table: compact
	$(if $(PINS_RUN),,$(error give PINS_RUN=<run> and PINS_COMMIT=<commit>))
	python3 scripts/pin_table.py $(COMPACT_FLOW)/final/ll_port.def --run $(PINS_RUN) --commit $(PINS_COMMIT) \
	  --into doc/integration.rst
