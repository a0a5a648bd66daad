# =============================================================================
# Makefile    Build, check and hand-off targets of ll_port
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
SIGNOFF_CFG := signoff/ll_port.toml

.PHONY: all signoff signoff-early clean

all: gds

# tool recipes, flow stages and models
include tools/tools.mk
include flow/flow.mk
include model/model.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
signoff: gds
	signoff run $(SIGNOFF_CFG) --out $(BUILD)/signoff/full

signoff-early: place
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/*

# -----------------------------------------------------------------------------
# The CI set: RTL checks, placement, equivalence and early sign-off
# -----------------------------------------------------------------------------
CHECK_STEPS = check-rtl check-flow check-own

.PHONY: check $(CHECK_STEPS)

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-rtl:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/rtl

check-flow:
	bash scripts/ci_flow.sh

check-own:
	python3 scripts/vt_share.py $(NETLIST) 32
	! python3 scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v 32
	! python3 scripts/clock_gate_coverage.py tests/cases/clock_gate_ungated.v tests/cases/clock_gate_ungated.banks

# clock-gate coverage of the queue and buffer banks, after the clock tree
.PHONY: clock-gates
clock-gates: gds
	python3 scripts/clock_gate_coverage.py $(FLOW_RESULTS)/6_final.v scripts/clock_gate_banks.txt

# -----------------------------------------------------------------------------
# Own checks and the layout picture
# -----------------------------------------------------------------------------
.PHONY: checks test-checks picture

checks test-checks:
	$(MAKE) --no-print-directory -f tests/checks.mk $@

# the README's picture, from the final GDS; committed as doc/figures/layout.png
picture: gds
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/6_final.def doc/figures/layout.png \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# -----------------------------------------------------------------------------
# Skew and insertion delay per domain, the link tree through the mux in both
# rate modes
# -----------------------------------------------------------------------------
.PHONY: clock-tree

CLOCK_TREE_full    = core_clk link_hi apb_clk
CLOCK_TREE_reduced = core_clk link_lo apb_clk
CLOCK_TREE_shift   = scan_clk

clock-tree: gds
	@status=0; for mode in full reduced shift; do \
	  case $$mode in full) clocks="$(CLOCK_TREE_full)";; reduced) clocks="$(CLOCK_TREE_reduced)";; \
	    *) clocks="$(CLOCK_TREE_shift)";; esac; \
	  LL_DEF=$(FLOW_RESULTS)/6_final.def LL_SPEF=$(FLOW_RESULTS)/6_final.spef LL_MODE=$$mode \
	  LL_CLOCKS="$$clocks" LL_MAX_SKEW_PS=80 LL_MAX_LATENCY_PS=350 \
	  openroad -no_init -exit scripts/clock_tree.tcl > $(BUILD)/clock_tree_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|note)" $(BUILD)/clock_tree_$$mode.log; \
	done; exit $$status
