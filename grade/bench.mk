# =============================================================================
# bench.mk    Bench runs of the 1.1 GHz grade
# =============================================================================

GRADE_BENCH_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
GRADE_BENCH_ROOT    := $(abspath $(dir $(GRADE_BENCH_MK))..)
GRADE_BENCH_BUILD   ?= build/grade/bench
GRADE_BENCH_PATCH   ?= $(GRADE_BENCH_ROOT)/grade/bench.patch
GRADE_BENCH_PERIOD  ?= 0.909
GRADE_BENCH_OUT      = $(abspath $(GRADE_BENCH_BUILD))

# A one-thread simulation still took two to two and a half cores, its
# compilation included, so two at a time keep the runs under six cores
GRADE_BENCH_JOBS    ?= 2
GRADE_BENCH_THREADS ?= 1
GRADE_BENCH_CHECKS   = $(MAKE) --no-print-directory -f $(GRADE_BENCH_ROOT)/tests/checks.mk CHECK_THREADS=$(GRADE_BENCH_THREADS)

# Goals of the grade
GRADE_BENCH_UTIL_MIN    ?= 99.0
GRADE_BENCH_LATENCY_MAX ?= 14

.PHONY: grade-bench-same grade-bench test-grade-bench-same

# -----------------------------------------------------------------------------
# Copies and runs
# -----------------------------------------------------------------------------

# One line a run of design.json: the test's name, then its other plusargs.
# The +verilator+ ones are dropped, since the simulator starts from unknown
# states and has its own seed.
GRADE_BENCH_PLAN = python3 -c 'import json, sys; \
  [print(" ".join(arg for arg in run.split() if not arg.startswith("+verilator+")).removeprefix("+test=")) \
   for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(GRADE_BENCH_ROOT)/design.json

# $(call grade-bench-copy,DIR,PATCHES): the committed project with PATCHES
# applied in order, in DIR/project
define grade-bench-copy
	rm -rf $(1) && mkdir -p $(1)/project
	git -C $(GRADE_BENCH_ROOT) archive HEAD | tar -x -C $(1)/project
	for patch in $(2); do \
	  echo "grade: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/project < $$patch || exit 1; \
	done
	! find $(1)/project -name '*.rej' | grep .
endef

# $(call grade-bench-runs,DIRS,PERIOD): every run on each DIR/project at a
# core period of PERIOD ns, GRADE_BENCH_JOBS at a time. A run leaves its
# verdict in DIR/TEST.verdict and its log in DIR/TEST/bench_TEST/run.log.
define grade-bench-runs
	for dir in $(1); do $(GRADE_BENCH_PLAN) > $$dir/plan.txt && test -s $$dir/plan.txt || exit 1; done
	for dir in $(1); do sed "s|^|$$dir |" $$dir/plan.txt; done | xargs -P $(GRADE_BENCH_JOBS) -L 1 \
	  sh -c 'dir=$$0 test=$$1; shift; \
	    $(GRADE_BENCH_CHECKS) bench-run BENCH_TEST=$$test BENCH_PLUSARGS="$$* +period_ns=$(2)" \
	      CHECKS_ROOT=$$dir/project CHECKS_BUILD=$$dir/$$test > $$dir/$$test.log 2>&1 \
	    && echo PASS > $$dir/$$test.verdict || echo FAIL > $$dir/$$test.verdict'
endef

# -----------------------------------------------------------------------------
# Same lines at 1.0 ns, with and without the period patch
# -----------------------------------------------------------------------------

# The period patch may touch the testbench alone. Every run must pass on both
# copies, and the bench's lines must agree. The simulator's warnings are left
# out, since they name the copy and their line numbers move with the patch.
GRADE_BENCH_SAME = $(GRADE_BENCH_OUT)/same

grade-bench-same:
	grep -q '^+++ b/tb/ll_port_tb.sv' $(GRADE_BENCH_PATCH)
	! grep '^+++ ' $(GRADE_BENCH_PATCH) | grep -v '^+++ b/tb/ll_port_tb.sv'
	$(call grade-bench-copy,$(GRADE_BENCH_SAME)/base,)
	$(call grade-bench-copy,$(GRADE_BENCH_SAME)/grade,$(GRADE_BENCH_PATCH))
	$(call grade-bench-runs,$(GRADE_BENCH_SAME)/base $(GRADE_BENCH_SAME)/grade,1.0)
	@status=0; \
	printf '\ncore_clk at 1.0 ns\n%-16s %-20s %10s %10s\n' run figure base grade; \
	for test in $$(cut -d' ' -f1 $(GRADE_BENCH_SAME)/base/plan.txt); do \
	  for side in base grade; do \
	    grep -Ev '^[^ ]+: warning: ' $(GRADE_BENCH_SAME)/$$side/$$test/bench_$$test/run.log \
	      > $(GRADE_BENCH_SAME)/$$side/$$test.bench || status=1; \
	  done; \
	  base=$$(cat $(GRADE_BENCH_SAME)/base/$$test.verdict 2>/dev/null); \
	  grade=$$(cat $(GRADE_BENCH_SAME)/grade/$$test.verdict 2>/dev/null); \
	  printf '%-16s %-20s %10s %10s\n' $$test verdict "$${base:-none}" "$${grade:-none}"; \
	  awk -v test=$$test '$$1 != "FIGURE" { next } \
	       FNR == NR { if (!($$2 in base)) order[++count] = $$2; base[$$2] = $$3; next } \
	       { if (!($$2 in base) && !($$2 in grade)) order[++count] = $$2; grade[$$2] = $$3 } \
	       END { for (i = 1; i <= count; i++) printf "%-16s %-20s %10s %10s\n", test, order[i], base[order[i]], grade[order[i]] }' \
	    $(GRADE_BENCH_SAME)/base/$$test.bench $(GRADE_BENCH_SAME)/grade/$$test.bench; \
	  for side in base grade; do \
	    grep -qx PASS $(GRADE_BENCH_SAME)/$$side/$$test.verdict 2>/dev/null \
	      || { status=1; grep -E "ERROR|BENCH" $(GRADE_BENCH_SAME)/$$side/$$test.log | tail -5; }; \
	  done; \
	  if ! diff $(GRADE_BENCH_SAME)/base/$$test.bench $(GRADE_BENCH_SAME)/grade/$$test.bench > $(GRADE_BENCH_SAME)/$$test.diff; then \
	    echo "grade: run $$test prints other lines with the period patch:"; head -6 $(GRADE_BENCH_SAME)/$$test.diff; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || { echo "grade: the period patch changes the bench at 1.0 ns, or a run failed"; exit 1; }; \
	echo "grade: every run passed and printed the same lines with and without the period patch"

# -----------------------------------------------------------------------------
# Every run at the grade's core period
# -----------------------------------------------------------------------------

# Each run must also print the core_clk period that the bench measured, at
# GRADE_BENCH_PERIOD to 0.1 ps
GRADE_BENCH_FAST      = $(GRADE_BENCH_OUT)/grade
GRADE_BENCH_PERIOD_PS = $(shell awk 'BEGIN { printf "%.1f", $(GRADE_BENCH_PERIOD) * 1000 }')

grade-bench:
	$(call grade-bench-copy,$(GRADE_BENCH_FAST),$(GRADE_BENCH_PATCH))
	$(call grade-bench-runs,$(GRADE_BENCH_FAST),$(GRADE_BENCH_PERIOD))
	@status=0; \
	printf '\ncore_clk at %s ns\n%-16s %-8s %-20s %10s  %s\n' $(GRADE_BENCH_PERIOD) run verdict figure value goal; \
	for test in $$(cut -d' ' -f1 $(GRADE_BENCH_FAST)/plan.txt); do \
	  verdict=$$(cat $(GRADE_BENCH_FAST)/$$test.verdict 2>/dev/null); \
	  test "$$verdict" = PASS || { status=1; grep -E "ERROR|BENCH" $(GRADE_BENCH_FAST)/$$test.log | tail -5; }; \
	  period=$$(sed -n 's/^ *[0-9.]* ns core_clk period \([0-9.]*\) ps$$/\1/p' $(GRADE_BENCH_FAST)/$$test/bench_$$test/run.log 2>/dev/null); \
	  test "$$period" = $(GRADE_BENCH_PERIOD_PS) && goal="met, asked" || { status=1; goal="MISSED, asked"; }; \
	  printf '%-16s %-8s %-20s %10s  %s\n' $$test "$${verdict:-none}" core_clk_period_ps "$${period:-none}" "$$goal $(GRADE_BENCH_PERIOD_PS)"; \
	  { grep '^FIGURE ' $(GRADE_BENCH_FAST)/$$test/bench_$$test/run.log 2>/dev/null || true; } \
	    | awk -v test=$$test -v verdict="$${verdict:-none}" -v util=$(GRADE_BENCH_UTIL_MIN) -v latency=$(GRADE_BENCH_LATENCY_MAX) \
	      '{ goal = ""; \
	         if ($$2 ~ /^link_util/) goal = ($$3 >= util ? "met, at least " : "MISSED, at least ") util; \
	         if ($$2 == "rx_latency_cycles") goal = ($$3 <= latency ? "met, at most " : "MISSED, at most ") latency; \
	         printf "%-16s %-8s %-20s %10s  %s\n", test, verdict, $$2, $$3, goal }'; \
	done; \
	test $$status -eq 0 || { echo "grade: a run failed or missed its period at $(GRADE_BENCH_PERIOD) ns"; exit 1; }; \
	echo "grade: every run passed at $(GRADE_BENCH_PERIOD) ns"

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------

# A period patch that stretches the core clock by 1% must fail the
# comparison at 1.0 ns
GRADE_BENCH_TEST = $(GRADE_BENCH_OUT)/test

test-grade-bench-same:
	mkdir -p $(GRADE_BENCH_TEST)
	sed 's|wait_ns(CORE_PERIOD / 2|wait_ns(CORE_PERIOD / 1.98|' $(GRADE_BENCH_PATCH) > $(GRADE_BENCH_TEST)/stretched.patch
	! cmp -s $(GRADE_BENCH_PATCH) $(GRADE_BENCH_TEST)/stretched.patch
	if $(MAKE) --no-print-directory -f $(GRADE_BENCH_MK) grade-bench-same GRADE_BENCH_BUILD=$(GRADE_BENCH_TEST) \
	     GRADE_BENCH_PATCH=$(GRADE_BENCH_TEST)/stretched.patch > $(GRADE_BENCH_TEST)/stretched.log 2>&1; then \
	  echo "grade: a period patch 1% off passed"; false; fi
	grep -q "^grade: the period patch changes the bench at 1.0 ns" $(GRADE_BENCH_TEST)/stretched.log
	grep -A6 -m 1 "prints other lines" $(GRADE_BENCH_TEST)/stretched.log
	echo "grade: the comparison failed on a period patch 1% off, as it must"
