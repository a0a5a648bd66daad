# =============================================================================
# compact.mk    The compact derivative on a smaller outline
# =============================================================================

# Release 1.2's function on a copy of the project with the release's patches,
# laid out with the derivative's settings in a build folder of its own. The
# constraints are the 1.0 GHz grade's.
COMPACT_BUILD   ?= $(BUILD)/compact
COMPACT_TREE    ?= HEAD
COMPACT_PATCHES ?= $(addprefix $(LL_PORT_ROOT)/,eco/rtl.patch eco/doc.patch eco/bench.patch)
COMPACT_PROJECT  = $(COMPACT_BUILD)/project
COMPACT_FLOW     = $(COMPACT_BUILD)/flow
COMPACT_NEW      = $(COMPACT_BUILD)/project.new

# Layout runs repeat exactly only at a fixed thread count
COMPACT_THREADS ?= 8

COMPACT_SETTINGS = BUILD=$(abspath $(COMPACT_BUILD))/own FLOW_BUILD=$(abspath $(COMPACT_FLOW)) \
  FLOW_CONFIG=$(abspath $(COMPACT_PROJECT))/flow/config_c.mk FLOW_UTILIZATION=0.60 \
  CONGESTION_GATE=1 TOOL_THREADS=$(COMPACT_THREADS) \
  CHECKS_FLOW=$(abspath $(COMPACT_FLOW)) CHECKS_BUILD=$(abspath $(COMPACT_BUILD))/checks
COMPACT_MAKE = $(MAKE) --no-print-directory -C $(COMPACT_PROJECT) $(COMPACT_SETTINGS)

.PHONY: compact-copy compact-synth compact-floorplan compact-place compact-cts compact-route-global compact-route compact \
  compact-views compact-timing compact-congestion compact-pins

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

compact-copy:
	rm -rf $(COMPACT_NEW) && mkdir -p $(COMPACT_NEW) $(COMPACT_PROJECT)
	git -C $(LL_PORT_ROOT) archive $(COMPACT_TREE) | tar -x -C $(COMPACT_NEW)
	for patch in $(COMPACT_PATCHES); do \
	  echo "compact: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(COMPACT_NEW) < $$patch || exit 1; \
	done
	! find $(COMPACT_NEW) -name '*.rej' | grep .
	rsync -rc --delete $(COMPACT_NEW)/ $(COMPACT_PROJECT)/
	rm -rf $(COMPACT_NEW)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Synthesis takes a constraint line that it cannot run as a warning, so the
# stage stops on any. The drop is estimated on the floorplan before the
# cells are placed.
compact-synth: compact-copy
	$(COMPACT_MAKE) synth
	$(call synthesis-read-sdc,$(COMPACT_FLOW)/synth)

compact-floorplan: compact-synth
	$(COMPACT_MAKE) floorplan drop-estimate

compact-place: compact-floorplan
	$(COMPACT_MAKE) place

compact-cts: compact-place
	$(COMPACT_MAKE) cts

compact-route-global: compact-cts
	$(COMPACT_MAKE) route-global

compact-route: compact-route-global
	$(COMPACT_MAKE) route

compact: compact-route
	$(COMPACT_MAKE) eco

# Release 1.1's signal pins in their order, on the derivative's edges
compact-pins: $(FLOW_STAMPS)/eco.done
	python3 $(LL_PORT_ROOT)/scripts/pins_from_def.py $(FINAL_DEF) pins_c.tcl "release 1.1" \
	  --die $(wordlist 3,4,$(shell $(MAKE) --no-print-directory -s -f $(LL_PORT_ROOT)/flow/config_c.mk \
	    -f $(LL_PORT_ROOT)/flow/flow.mk LL_PORT_ROOT=$(LL_PORT_ROOT) print-DIE_AREA)) --target compact-pins \
	  > $(LL_PORT_ROOT)/flow/pins_c.tcl

# Timing by mode at a stage: make compact-timing TIMING_STAGE=3_place
compact-timing: compact-copy
	$(COMPACT_MAKE) timing TIMING_STAGE=$(TIMING_STAGE) TIMING_CORNER=$(TIMING_CORNER)

# Global-route overflow by layer and place
compact-congestion: compact-copy
	$(COMPACT_MAKE) congestion

compact-views: compact
	$(COMPACT_MAKE) views

# -----------------------------------------------------------------------------
# Sign-off of the derivative
# -----------------------------------------------------------------------------

.PHONY: compact-design signoff-c signoff-c-full
compact-design: compact-copy
	python3 $(LL_PORT_ROOT)/scripts/eco_design.py $(COMPACT_PROJECT) $(COMPACT_BUILD)/design.json \
	  --flow-config flow/config_c.mk

COMPACT_SIGNOFF_CFG   = signoff/ll_port_c.toml
COMPACT_SIGNOFF_ARGS ?=
COMPACT_SIGNOFF_LOGS  = $(BUILD)/signoff/compact_own

signoff-c-full: compact compact-design $(FLOW_STAMPS)/eco.done
	mkdir -p $(COMPACT_SIGNOFF_LOGS)
	signoff run $(COMPACT_SIGNOFF_CFG) --out $(BUILD)/signoff/compact -j $(SIGNOFF_JOBS) $(COMPACT_SIGNOFF_ARGS) 2>&1 \
	  | tee $(COMPACT_SIGNOFF_LOGS)/closing_run.log || true
	python3 scripts/worst_paths.py $(BUILD)/signoff/compact/timing 5 > $(COMPACT_SIGNOFF_LOGS)/worst_paths.txt
	grep -q "^SIGNOFF PASS" $(COMPACT_SIGNOFF_LOGS)/closing_run.log

# The whole sign-off, then every own check of make signoff on the
# derivative's layout in the copy, and the derivative's own bad cases. Each
# item runs even when an earlier one fails.
COMPACT_HELD   = -o $(abspath $(COMPACT_FLOW))/stamps/eco.done
COMPACT_ITEMS  = $(filter-out signoff-full,$(SIGNOFF_ITEMS))
COMPACT_CHECKS = test-compact-feeds test-compact-drop

signoff-c: compact compact-design $(FLOW_STAMPS)/eco.done
	@mkdir -p $(COMPACT_SIGNOFF_LOGS); passed=0; failed=""; \
	if $(MAKE) --no-print-directory signoff-c-full > $(COMPACT_SIGNOFF_LOGS)/signoff-c-full.log 2>&1; then \
	  passed=1; echo "PASS signoff-c-full"; \
	else failed=" signoff-c-full"; echo "FAIL signoff-c-full, see $(COMPACT_SIGNOFF_LOGS)/signoff-c-full.log"; fi; \
	for item in $(COMPACT_ITEMS); do \
	  if $(COMPACT_MAKE) $(COMPACT_HELD) TOOL_THREADS=$(CHECK_THREADS) $$item > $(COMPACT_SIGNOFF_LOGS)/$$item.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$item"; \
	  else \
	    failed="$$failed $$item"; echo "FAIL $$item, see $(COMPACT_SIGNOFF_LOGS)/$$item.log"; \
	  fi; \
	done; \
	for item in $(COMPACT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$item > $(COMPACT_SIGNOFF_LOGS)/$$item.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$item"; \
	  else \
	    failed="$$failed $$item"; echo "FAIL $$item, see $(COMPACT_SIGNOFF_LOGS)/$$item.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed" || { echo "signoff-c failed:$$failed"; exit 1; }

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

# -----------------------------------------------------------------------------
# CI and picture
# -----------------------------------------------------------------------------

# The derivative through placement, held to its floorplan and scan targets
# at 60%, and its constraints and taps by the early sign-off on the placed
# DEF
.PHONY: check-compact compact-picture
check-compact: compact-place compact-design
	$(COMPACT_MAKE) check-floorplan
	signoff run $(COMPACT_SIGNOFF_CFG) --early $(COMPACT_FLOW)/placed/ll_port.def -j $(CHECK_JOBS) --out $(BUILD)/signoff/compact_early

compact-picture: compact
	$(PYTHON_EXE) scripts/layout_picture.py $(COMPACT_FLOW)/final/ll_port.def doc/figures/layout_c.png \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The integration notes' pin table, from the derivative's final DEF of the
# run and commit given
.PHONY: compact-pin-table
compact-pin-table: compact
	$(if $(PINS_RUN),,$(error give PINS_RUN=<run> and PINS_COMMIT=<commit>))
	python3 scripts/pin_table.py $(COMPACT_FLOW)/final/ll_port.def --run $(PINS_RUN) --commit $(PINS_COMMIT) \
	  --into doc/integration.rst
