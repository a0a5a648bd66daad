# =============================================================================
# lp.mk    The low-power derivative on release 1.1's outline
# =============================================================================

# The block's function with the derivative's RTL, bench and document patches
# on a copy of the project, laid out with the derivative's settings
# and release 1.1's constraints in a build folder of its own
LP_BUILD   ?= $(BUILD)/lp
LP_TREE    ?= HEAD
LP_PATCHES ?= $(addprefix $(LL_PORT_ROOT)/lp/,rtl.patch doc.patch bench.patch)

# Layout runs repeat exactly only at a fixed thread count
LP_THREADS ?= 8

LP_SETTINGS = BUILD=$(abspath $(LP_BUILD))/own FLOW_BUILD=$(abspath $(LP_FLOW)) \
  FLOW_CONFIG=$(abspath $(LP_PROJECT))/flow/config_lp.mk TOOL_THREADS=$(LP_THREADS) \
  CLOCK_GATE_BANKS=scripts/clock_gate_banks_lp.txt \
  CHECKS_FLOW=$(abspath $(LP_FLOW)) CHECKS_BUILD=$(abspath $(LP_BUILD))/checks

LP_FLOORPLAN_CHECKS = drop-estimate
LP_PLACED_CHECKS    = check-floorplan
LP_DESIGN_ARGS      = --flow-config flow/config_lp.mk
LP_PICTURE          = layout_lp.png

# Bench runs after grade/grade.mk, whose bench recipes they share, and the
# power targets, either of which may not be there yet
LP_BENCH_BUILD = $(LP_BUILD)/bench
-include $(LL_PORT_ROOT)/lp/bench.mk
-include $(LL_PORT_ROOT)/flow/power.mk

# -----------------------------------------------------------------------------
# Sign-off of the derivative
# -----------------------------------------------------------------------------

# The whole sign-off, then every own check of make signoff on the
# derivative's layout in the copy, held to release 1.1's macro places, then
# its bench runs, their bad cases and its power checks
LP_SIGNOFF_CFG   = signoff/ll_port_lp.toml
LP_SIGNOFF_ARGS ?=
LP_HELD          = -o $(abspath $(LP_FLOW))/stamps/eco.done
LP_RELEASED      = CHECK_MACROS_FROM=$(abspath $(FINAL_DEF))
LP_ITEMS         = $(filter-out signoff-full,$(SIGNOFF_ITEMS))
LP_POWER_CHECKS  = power-compare lp-power-method test-power-windows
LP_VIEW_CHECKS   = lp-abstract-same test-lp-abstract-same
LP_CHECKS        = lp-bench-same test-lp-bench-same lp-bench-idle test-lp-bench-idle test-lp-macros \
  $(LP_VIEW_CHECKS) $(LP_POWER_CHECKS)
LP_ITEM_MAKE     = $(LP_MAKE) $(LP_HELD) $(LP_RELEASED) TOOL_THREADS=$(CHECK_THREADS)
LP_CHECK_MAKE    = $(MAKE) --no-print-directory

# -----------------------------------------------------------------------------
# Copy, layout, sign-off and CI
# -----------------------------------------------------------------------------

$(eval $(call derivative,lp,LP,lp))
$(eval $(call derivative-macros-test,lp,LP))

# -----------------------------------------------------------------------------
# Abstract against release 1.1's
# -----------------------------------------------------------------------------

# The derivative's LEF abstract must have release 1.1's size, pins and
# obstructions, so that the top level keeps its view of the slot
.PHONY: lp-abstract-same test-lp-abstract-same
LP_ABSTRACT     = $(LP_FLOW)/views/ll_port.lef
LP_ABSTRACT_BAD = $(LP_BUILD)/tests/abstract_moved_pin.lef

lp-abstract-same: lp-views views
	python3 scripts/lef_compare.py $(FLOW_VIEWS)/ll_port.lef $(LP_ABSTRACT)

# The comparison must fail on a copy of the abstract whose first pin
# rectangle stands 1 nm further east
test-lp-abstract-same: lp-views
	mkdir -p $(dir $(LP_ABSTRACT_BAD))
	awk '!moved && inpin && $$1 == "RECT" { $$2 += 0.001; $$4 += 0.001; moved = 1 } \
	  $$1 == "PIN" { inpin = 1 } $$1 == "OBS" { inpin = 0 } { print }' $(LP_ABSTRACT) > $(LP_ABSTRACT_BAD)
	if python3 scripts/lef_compare.py $(LP_ABSTRACT) $(LP_ABSTRACT_BAD) > $(LP_ABSTRACT_BAD:.lef=.log); then \
	  echo "the abstract comparison passed a moved pin"; false; fi
	grep "^FAIL pin .* shapes differ" $(LP_ABSTRACT_BAD:.lef=.log)
	echo "the abstract comparison failed on the moved pin, as it must"

# -----------------------------------------------------------------------------
# Power against the block
# -----------------------------------------------------------------------------

# The power script over sign-off's own span, the workload window, must come
# within 1% of sign-off's power_mw on the derivative
.PHONY: lp-power-method
lp-power-method:
	$(MAKE) --no-print-directory power-method POWER_METHOD=lp POWER_METHOD_SPAN=window \
	  POWER_SIGNOFF_REPORT=$(LP_SIGNOFF_OUT)/report.json

# -----------------------------------------------------------------------------
# Threshold mix against the block
# -----------------------------------------------------------------------------

# The LVT and SLVT cells that the derivative's layout holds beyond the
# block's, by kind
.PHONY: lp-vt-cells
lp-vt-cells: lp $(FLOW_STAMPS)/eco.done
	python3 scripts/vt_cells.py $(FINAL_NETLIST) $(LP_FLOW)/final/ll_port.v
