# =============================================================================
# grade.mk    The 1.1 GHz speed grade on release 1.1's outline
# =============================================================================

# The grade is the block's function: its bench patch goes onto a copy of the
# committed project, whose flow then runs with the grade's settings and
# constraints in a build folder of its own.
GRADE_BUILD   ?= $(BUILD)/grade
GRADE_TREE    ?= HEAD
GRADE_PATCHES ?= $(LL_PORT_ROOT)/grade/bench.patch

# Layout runs repeat exactly only at a fixed thread count
GRADE_THREADS ?= 8

GRADE_SETTINGS = BUILD=$(abspath $(GRADE_BUILD))/own FLOW_BUILD=$(abspath $(GRADE_FLOW)) \
  FLOW_CONFIG=$(abspath $(GRADE_PROJECT))/flow/config_1p1g.mk \
  FLOW_SDC=$(abspath $(GRADE_PROJECT))/constraints/ll_port_1p1g_flow.sdc \
  LL_SDC_NAME=ll_port_1p1g TOOL_THREADS=$(GRADE_THREADS) \
  CHECKS_FLOW=$(abspath $(GRADE_FLOW)) CHECKS_BUILD=$(abspath $(GRADE_BUILD))/checks CHECKS_CORE_PERIOD_PS=909

# The grade's stages start from synthesis, and the copy's make runs the
# stages before each: make grade runs synthesis and then the copy's eco
# alone, as the released run did
GRADE_STAGE_AFTER = synth

# The copy's design description with core_clk at 909 ps, from which
# sign-off runs
GRADE_DESIGN_ARGS = --clock core_clk=0.909 --flow-config flow/config_1p1g.mk --flow-sdc constraints/ll_port_1p1g_flow.sdc
GRADE_PICTURE     = layout_1p1g.png

# The bench's period patch and the grade's bench runs
GRADE_BENCH_BUILD = $(GRADE_BUILD)/bench
include $(LL_PORT_ROOT)/grade/bench.mk

# -----------------------------------------------------------------------------
# Sign-off of the grade
# -----------------------------------------------------------------------------

# The whole sign-off, then every own check of make signoff on the grade's
# layout in the copy, the bench's period patch against the locked bench, the
# bench at the grade's period, and the bad cases of the grade's own checks.
# The trees keep 15 ps under the insertion limit in full and reduced rate.
GRADE_SIGNOFF_CFG   = signoff/ll_port_1p1g.toml
GRADE_SIGNOFF_ARGS ?=
GRADE_HELD          = -o $(abspath $(GRADE_FLOW))/stamps/eco.done
GRADE_ITEMS         = $(filter-out signoff-full,$(SIGNOFF_ITEMS))
GRADE_TREES         = CLOCK_TREE_INSERTION_full=335 CLOCK_TREE_INSERTION_reduced=335
GRADE_CHECKS        = grade-bench-same grade-bench test-grade-bench-same test-grade-macros

# Release 1.1's final layout, whose macro places the grade keeps
GRADE_RELEASED = CHECK_MACROS_FROM=$(abspath $(FINAL_DEF))

GRADE_ITEM_MAKE  = $(GRADE_MAKE) $(GRADE_HELD) $(GRADE_TREES) $(GRADE_RELEASED) TOOL_THREADS=$(CHECK_THREADS)
GRADE_CHECK_MAKE = $(MAKE) --no-print-directory GRADE_BENCH_JOBS=$(CHECK_THREADS)

# -----------------------------------------------------------------------------
# Copy, layout, sign-off and CI
# -----------------------------------------------------------------------------

$(eval $(call derivative,grade,GRADE,1p1g))
$(eval $(call derivative-macros-test,grade,GRADE))

# Release 1.1's signal pins for the grade's pin step, from its final DEF
.PHONY: released-pins
released-pins: $(FLOW_STAMPS)/eco.done
	python3 $(LL_PORT_ROOT)/scripts/pins_from_def.py $(FINAL_DEF) pins_release_1_1.tcl "release 1.1" \
	  > $(LL_PORT_ROOT)/flow/pins_release_1_1.tcl
