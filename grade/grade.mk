# =============================================================================
# grade.mk    The 1.1 GHz speed grade on release 1.1's outline
# =============================================================================

# The grade is release 1.2's function: the patches go onto a copy of the
# committed project, whose flow then runs with the grade's settings and
# constraints in a build folder of its own. Files of the copy whose content
# is unchanged keep their dates.
GRADE_BUILD   ?= $(BUILD)/grade
GRADE_TREE    ?= HEAD
GRADE_PATCHES ?= $(addprefix $(LL_PORT_ROOT)/,eco/rtl.patch eco/doc.patch eco/bench.patch grade/bench.patch)
GRADE_PROJECT  = $(GRADE_BUILD)/project
GRADE_FLOW     = $(GRADE_BUILD)/flow
GRADE_NEW      = $(GRADE_BUILD)/project.new

# Layout runs repeat exactly only at a fixed thread count
GRADE_THREADS ?= 8

GRADE_SETTINGS = BUILD=$(abspath $(GRADE_BUILD))/own FLOW_BUILD=$(abspath $(GRADE_FLOW)) \
  FLOW_CONFIG=$(abspath $(GRADE_PROJECT))/flow/config_1p1g.mk \
  FLOW_SDC=$(abspath $(GRADE_PROJECT))/constraints/ll_port_1p1g_flow.sdc \
  LL_SDC_NAME=ll_port_1p1g TOOL_THREADS=$(GRADE_THREADS) \
  CHECKS_FLOW=$(abspath $(GRADE_FLOW)) CHECKS_BUILD=$(abspath $(GRADE_BUILD))/checks CHECKS_CORE_PERIOD_PS=909
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_PROJECT) $(GRADE_SETTINGS)

# The bench's period patch and the grade's bench runs
GRADE_BENCH_BUILD = $(GRADE_BUILD)/bench
include $(LL_PORT_ROOT)/grade/bench.mk

.PHONY: grade-copy grade-synth grade-place grade-cts grade-route grade grade-views grade-timing

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

grade-copy:
	rm -rf $(GRADE_NEW) && mkdir -p $(GRADE_NEW) $(GRADE_PROJECT)
	git -C $(LL_PORT_ROOT) archive $(GRADE_TREE) | tar -x -C $(GRADE_NEW)
	for patch in $(GRADE_PATCHES); do \
	  echo "grade: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_NEW) < $$patch || exit 1; \
	done
	! find $(GRADE_NEW) -name '*.rej' | grep .
	rsync -rc --delete $(GRADE_NEW)/ $(GRADE_PROJECT)/
	rm -rf $(GRADE_NEW)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Each stage of the copy's flow, through the hold ECO's final layout, which
# sign-off and the own checks read
# Synthesis takes a constraint line that it cannot run as a warning, so
# the stage stops on any
grade-synth: grade-copy
	$(GRADE_MAKE) synth
	$(call synthesis-read-sdc,$(GRADE_FLOW)/synth)

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-cts: grade-synth
	$(GRADE_MAKE) cts

grade-route: grade-synth
	$(GRADE_MAKE) route

grade: grade-synth
	$(GRADE_MAKE) eco

# Release 1.1's signal pins for the grade's pin step, from its final DEF
.PHONY: released-pins
released-pins: $(FLOW_STAMPS)/eco.done
	python3 $(LL_PORT_ROOT)/scripts/pins_from_def.py $(FINAL_DEF) pins_release_1_1.tcl "release 1.1" \
	  > $(LL_PORT_ROOT)/flow/pins_release_1_1.tcl

# Timing by mode at a stage: make grade-timing TIMING_STAGE=3_place
grade-timing: grade-copy
	$(GRADE_MAKE) timing TIMING_STAGE=$(TIMING_STAGE) TIMING_CORNER=$(TIMING_CORNER)

grade-views: grade
	$(GRADE_MAKE) views

# -----------------------------------------------------------------------------
# Sign-off of the grade
# -----------------------------------------------------------------------------

# The copy's design description with core_clk at 909 ps, from which
# sign-off runs
.PHONY: grade-design signoff-1p1g signoff-1p1g-full
grade-design: grade-copy
	python3 $(LL_PORT_ROOT)/scripts/eco_design.py $(GRADE_PROJECT) $(GRADE_BUILD)/design.json --clock core_clk=0.909 \
	  --flow-config flow/config_1p1g.mk --flow-sdc constraints/ll_port_1p1g_flow.sdc

GRADE_SIGNOFF_CFG   = signoff/ll_port_1p1g.toml
GRADE_SIGNOFF_ARGS ?=
GRADE_SIGNOFF_LOGS  = $(BUILD)/signoff/grade_own

signoff-1p1g-full: grade grade-design $(FLOW_STAMPS)/eco.done
	mkdir -p $(GRADE_SIGNOFF_LOGS)
	signoff run $(GRADE_SIGNOFF_CFG) --out $(BUILD)/signoff/grade -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_ARGS) 2>&1 \
	  | tee $(GRADE_SIGNOFF_LOGS)/closing_run.log || true
	python3 scripts/worst_paths.py $(BUILD)/signoff/grade/timing 5 > $(GRADE_SIGNOFF_LOGS)/worst_paths.txt
	grep -q "^SIGNOFF PASS" $(GRADE_SIGNOFF_LOGS)/closing_run.log

# The whole sign-off, then every own check of make signoff on the grade's
# layout in the copy, the bench's period patch against the locked bench, the
# bench at the grade's period, and the bad cases of the grade's own checks.
# The trees keep 15 ps under the insertion limit in full and reduced rate.
# Each item runs even when an earlier one fails.
GRADE_HELD  = -o $(abspath $(GRADE_FLOW))/stamps/eco.done
GRADE_ITEMS = $(filter-out signoff-full,$(SIGNOFF_ITEMS))
GRADE_TREES = CLOCK_TREE_INSERTION_full=335 CLOCK_TREE_INSERTION_reduced=335
GRADE_CHECKS = grade-bench-same grade-bench test-grade-bench-same test-grade-macros

# Release 1.1's final layout, whose macro places the grade keeps
GRADE_RELEASED = CHECK_MACROS_FROM=$(abspath $(FINAL_DEF))

signoff-1p1g: grade grade-design $(FLOW_STAMPS)/eco.done
	@mkdir -p $(GRADE_SIGNOFF_LOGS); passed=0; failed=""; \
	if $(MAKE) --no-print-directory signoff-1p1g-full > $(GRADE_SIGNOFF_LOGS)/signoff-1p1g-full.log 2>&1; then \
	  passed=1; echo "PASS signoff-1p1g-full"; \
	else failed=" signoff-1p1g-full"; echo "FAIL signoff-1p1g-full, see $(GRADE_SIGNOFF_LOGS)/signoff-1p1g-full.log"; fi; \
	for item in $(GRADE_ITEMS); do \
	  if $(GRADE_MAKE) $(GRADE_HELD) $(GRADE_TREES) $(GRADE_RELEASED) TOOL_THREADS=$(CHECK_THREADS) $$item \
	     > $(GRADE_SIGNOFF_LOGS)/$$item.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$item"; \
	  else \
	    failed="$$failed $$item"; echo "FAIL $$item, see $(GRADE_SIGNOFF_LOGS)/$$item.log"; \
	  fi; \
	done; \
	for item in $(GRADE_CHECKS); do \
	  if $(MAKE) --no-print-directory GRADE_BENCH_JOBS=$(CHECK_THREADS) $$item > $(GRADE_SIGNOFF_LOGS)/$$item.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$item"; \
	  else \
	    failed="$$failed $$item"; echo "FAIL $$item, see $(GRADE_SIGNOFF_LOGS)/$$item.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed" || { echo "signoff-1p1g failed:$$failed"; exit 1; }

# The macro comparison must fail against a copy of release 1.1's layout
# whose first macro stands 1 um further east
.PHONY: test-grade-macros
test-grade-macros: grade-place $(FLOW_STAMPS)/eco.done
	mkdir -p $(GRADE_BUILD)/tests
	awk '!moved && $$3 == "fakeregfile_128x64" && $$5 ~ /FIXED|PLACED/ { $$7 += 1000; moved = 1 } { print }' \
	  $(FINAL_DEF) > $(GRADE_BUILD)/tests/macros_moved.def
	if $(GRADE_MAKE) TOOL_THREADS=$(CHECK_THREADS) check-floorplan CHECK_MACROS_FROM=$(abspath $(GRADE_BUILD))/tests/macros_moved.def \
	   CHECK_LOG=$(abspath $(GRADE_BUILD))/tests/macros_moved.log > /dev/null 2>&1; then \
	  echo "the floorplan check passed a moved macro"; false; fi
	grep "^FAIL macro_released" $(GRADE_BUILD)/tests/macros_moved.log
	echo "the floorplan check failed on the moved macro, as it must"

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# The grade through placement, and its constraints and taps by the early
# sign-off on the placed DEF. Its bench runs in make signoff-1p1g.
.PHONY: check-grade
check-grade: grade-place grade-design
	signoff run $(GRADE_SIGNOFF_CFG) --early $(GRADE_FLOW)/placed/ll_port.def -j $(CHECK_JOBS) --out $(BUILD)/signoff/grade_early

# The README's picture of the grade, doc/figures/layout_1p1g.png, from its
# final DEF
.PHONY: grade-picture
grade-picture: grade
	$(PYTHON_EXE) scripts/layout_picture.py $(GRADE_FLOW)/final/ll_port.def doc/figures/layout_1p1g.png \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
