# =============================================================================
# bench.mk    Bench runs of the low-power derivative
# =============================================================================

LP_BENCH_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
LP_BENCH_ROOT  := $(abspath $(dir $(LP_BENCH_MK))..)

# Copies and runs as in the grade's bench. Include this file after
# grade/grade.mk, which brings grade/bench.mk in itself.
ifneq ($(origin GRADE_BENCH_MK),file)
include $(LP_BENCH_ROOT)/grade/bench.mk
endif

LP_BENCH_BUILD ?= $(LP_BENCH_ROOT)/build/lp/bench
LP_BENCH_PATCH ?= $(LP_BENCH_ROOT)/lp/bench.patch
LP_BENCH_OUT    = $(abspath $(LP_BENCH_BUILD))

# A one-thread run took about three cores, its compilation included, so the
# runs go one at a time
LP_BENCH_JOBS    ?= 1
LP_BENCH_THREADS ?= 1

# Lines that only the patched bench prints
LP_BENCH_WINDOW = ^FIGURE power_window_(start|end)_ns

.PHONY: lp-bench-same test-lp-bench-same lp-bench-idle test-lp-bench-idle

# -----------------------------------------------------------------------------
# Same lines with and without the bench patch
# -----------------------------------------------------------------------------

# The bench patch may touch the testbench alone. Every run of design.json must
# pass on both copies at 1.0 ns, and their lines must agree once the window
# lines and the simulator's warnings are left out.
LP_BENCH_SAME = $(LP_BENCH_OUT)/same

lp-bench-same: GRADE_BENCH_JOBS = $(LP_BENCH_JOBS)
lp-bench-same: GRADE_BENCH_THREADS = $(LP_BENCH_THREADS)
lp-bench-same:
	grep -q '^+++ b/tb/ll_port_tb.sv' $(LP_BENCH_PATCH)
	! grep '^+++ ' $(LP_BENCH_PATCH) | grep -v '^+++ b/tb/ll_port_tb.sv'
	$(call grade-bench-copy,$(LP_BENCH_SAME)/base,)
	$(call grade-bench-copy,$(LP_BENCH_SAME)/lp,$(LP_BENCH_PATCH))
	$(call grade-bench-runs,$(LP_BENCH_SAME)/base $(LP_BENCH_SAME)/lp,1.0)
	@status=0; \
	printf '\ncore_clk at 1.0 ns\n%-16s %-24s %10s %10s\n' run figure base lp; \
	for test in $$(cut -d' ' -f1 $(LP_BENCH_SAME)/base/plan.txt); do \
	  for side in base lp; do \
	    grep -Ev '^[^ ]+: warning: |$(LP_BENCH_WINDOW) ' $(LP_BENCH_SAME)/$$side/$$test/bench_$$test/run.log \
	      > $(LP_BENCH_SAME)/$$side/$$test.bench || status=1; \
	  done; \
	  base=$$(cat $(LP_BENCH_SAME)/base/$$test.verdict 2>/dev/null); \
	  lp=$$(cat $(LP_BENCH_SAME)/lp/$$test.verdict 2>/dev/null); \
	  printf '%-16s %-24s %10s %10s\n' $$test verdict "$${base:-none}" "$${lp:-none}"; \
	  awk -v test=$$test '$$1 != "FIGURE" { next } \
	       FNR == NR { if (!($$2 in base)) order[++count] = $$2; base[$$2] = $$3; next } \
	       { if (!($$2 in base) && !($$2 in lp)) order[++count] = $$2; lp[$$2] = $$3 } \
	       END { for (i = 1; i <= count; i++) printf "%-16s %-24s %10s %10s\n", test, order[i], base[order[i]], lp[order[i]] }' \
	    $(LP_BENCH_SAME)/base/$$test/bench_$$test/run.log $(LP_BENCH_SAME)/lp/$$test/bench_$$test/run.log || status=1; \
	  for side in base lp; do \
	    grep -qx PASS $(LP_BENCH_SAME)/$$side/$$test.verdict 2>/dev/null \
	      || { status=1; grep -E "ERROR|BENCH" $(LP_BENCH_SAME)/$$side/$$test.log | tail -5; }; \
	  done; \
	  if ! diff $(LP_BENCH_SAME)/base/$$test.bench $(LP_BENCH_SAME)/lp/$$test.bench > $(LP_BENCH_SAME)/$$test.diff; then \
	    echo "lp: run $$test prints other lines with the bench patch:"; head -6 $(LP_BENCH_SAME)/$$test.diff; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || { echo "lp: the bench patch changes the lines of a run, or a run failed"; exit 1; }; \
	echo "lp: every run passed and printed the same lines with and without the bench patch, window lines aside"

# -----------------------------------------------------------------------------
# Idle link
# -----------------------------------------------------------------------------

# The idle run goes on the derivative's RTL and judges its own window. Both
# edges must be printed once.
LP_BENCH_RTL           ?= $(LP_BENCH_ROOT)/lp/rtl.patch
LP_BENCH_IDLE           = $(LP_BENCH_OUT)/idle
LP_BENCH_IDLE_PLUSARGS ?=

lp-bench-idle: GRADE_BENCH_THREADS = $(LP_BENCH_THREADS)
lp-bench-idle:
	$(call grade-bench-copy,$(LP_BENCH_IDLE),$(LP_BENCH_RTL) $(LP_BENCH_PATCH))
	$(GRADE_BENCH_CHECKS) bench-run BENCH_TEST=idle BENCH_PLUSARGS="$(LP_BENCH_IDLE_PLUSARGS)" \
	  CHECKS_ROOT=$(LP_BENCH_IDLE)/project CHECKS_BUILD=$(LP_BENCH_IDLE)/run > $(LP_BENCH_IDLE)/idle.log 2>&1 \
	  || { grep -E "ERROR|BENCH" $(LP_BENCH_IDLE)/idle.log | tail -8; echo "lp: the idle run failed"; exit 1; }
	@awk '$$1 == "FIGURE" && $$2 ~ /^power_window_(start|end)_ns$$/ { \
	       if ($$3 !~ /^[0-9]+(\.[0-9]+)?$$/ || ($$2 in edge)) bad = 1; edge[$$2] = $$3 } \
	     /^SCENARIO idle_link/ { print } \
	     END { start = edge["power_window_start_ns"]; stop = edge["power_window_end_ns"]; \
	           if (bad || start == "" || stop == "") { print "lp: the idle run printed no single window"; exit 1 } \
	           printf "lp: idle window from %s to %s ns, %.3f ns long\n", start, stop, stop - start }' \
	  $(LP_BENCH_IDLE)/run/bench_idle/run.log

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# A bench patch that also rewords the workload runs' payload line must fail
# the comparison, with every run passing on both copies
LP_BENCH_TEST = $(LP_BENCH_OUT)/test

test-lp-bench-same:
	mkdir -p $(LP_BENCH_TEST)
	sed '/^     note($$sformatf("payload flits in /{s/^ /-/;p;s/^-/+/;s/payload flits in /payload flits over /;}' \
	  $(LP_BENCH_PATCH) > $(LP_BENCH_TEST)/reworded.patch
	test $$(diff $(LP_BENCH_PATCH) $(LP_BENCH_TEST)/reworded.patch | grep -c '^>') -eq 2
	if $(MAKE) --no-print-directory -f $(LP_BENCH_MK) lp-bench-same LP_BENCH_BUILD=$(LP_BENCH_TEST) \
	     LP_BENCH_PATCH=$(LP_BENCH_TEST)/reworded.patch > $(LP_BENCH_TEST)/reworded.log 2>&1; then \
	  echo "lp: a bench patch that rewords a line of the workload runs passed"; false; fi
	grep -q "^lp: the bench patch changes the lines of a run" $(LP_BENCH_TEST)/reworded.log
	runs=$$(wc -l < $(LP_BENCH_TEST)/same/base/plan.txt); \
	passed=$$(cat $(LP_BENCH_TEST)/same/base/*.verdict $(LP_BENCH_TEST)/same/lp/*.verdict | grep -cx PASS); \
	test $$passed -eq $$((2 * runs)) || { echo "lp: $$passed of $$((2 * runs)) runs passed, so a run failed as well"; false; }
	grep -q '^> .*payload flits over 4000 link cycles' $(LP_BENCH_TEST)/same/workload.diff
	grep -A6 -m 1 "prints other lines" $(LP_BENCH_TEST)/reworded.log
	echo "lp: the comparison failed on a reworded payload line, as it must"

# Each bad case breaks the idle window halfway through, by the plusarg
# idle_inject, and must fail the run with the message of its own check:
# one incoming message (the plusarg alone), one message offered at the fabric
# transmit port, an APB read, a NULL flit with a broken CRC into the block and
# one into the partner, a link restart by the partner, and a window one link
# cycle short. A kind that the bench does not know must fail the run as well.
LP_BENCH_IDLE_CASES        = rx tx apb crc crc_partner restart short unknown
LP_BENCH_IDLE_ARG_rx       = +idle_inject
LP_BENCH_IDLE_MISS_rx      = idle window: 1 core cycles with fab_rx_vld high, expected none
LP_BENCH_IDLE_ARG_tx       = +idle_inject=tx
LP_BENCH_IDLE_MISS_tx      = idle window: 1 core cycles with fab_tx_vld high, expected none
LP_BENCH_IDLE_ARG_apb      = +idle_inject=apb
LP_BENCH_IDLE_MISS_apb     = idle window: [0-9]+ core cycles with apb_psel high, expected none
LP_BENCH_IDLE_ARG_crc      = +idle_inject=crc
LP_BENCH_IDLE_MISS_crc     = idle window: 1 CRC errors at the block, expected none
LP_BENCH_IDLE_ARG_crc_partner  = +idle_inject=crc_partner
LP_BENCH_IDLE_MISS_crc_partner = idle window: 1 CRC errors at the partner, expected none
LP_BENCH_IDLE_ARG_restart  = +idle_inject=restart
LP_BENCH_IDLE_MISS_restart = idle window: 1 link-ups of the partner, expected none
LP_BENCH_IDLE_ARG_short    = +idle_inject=short
LP_BENCH_IDLE_MISS_short   = idle window: lasted 3999.000 ns, expected at least 4000.000 ns
LP_BENCH_IDLE_ARG_unknown  = +idle_inject=unknown
LP_BENCH_IDLE_MISS_unknown = idle_inject=unknown is not a bad case of the idle run

test-lp-bench-idle:
	mkdir -p $(LP_BENCH_TEST)
	@failed=""; \
	$(foreach case,$(LP_BENCH_IDLE_CASES),\
	  log=$(LP_BENCH_TEST)/idle_$(case)/idle/run/bench_idle/run.log; \
	  if $(MAKE) --no-print-directory -f $(LP_BENCH_MK) lp-bench-idle LP_BENCH_BUILD=$(LP_BENCH_TEST)/idle_$(case) \
	       LP_BENCH_IDLE_PLUSARGS=$(LP_BENCH_IDLE_ARG_$(case)) > $(LP_BENCH_TEST)/idle_$(case).log 2>&1; then \
	    echo "lp: the idle run passed with $(LP_BENCH_IDLE_ARG_$(case))"; failed="$$failed $(case)"; \
	  elif ! grep -q "^lp: the idle run failed" $(LP_BENCH_TEST)/idle_$(case).log; then \
	    tail -5 $(LP_BENCH_TEST)/idle_$(case).log; echo "lp: $(case): the idle run did not run"; failed="$$failed $(case)"; \
	  elif ! grep -Eq "$(LP_BENCH_IDLE_MISS_$(case))" $$log; then \
	    grep -E "ERROR|BENCH" $$log | tail -5; \
	    echo "lp: $(case): the idle run failed without: $(LP_BENCH_IDLE_MISS_$(case))"; failed="$$failed $(case)"; \
	  else \
	    printf 'lp: %-11s %-26s failed with: %s\n' $(case) "$(LP_BENCH_IDLE_ARG_$(case))" "$$(grep -Eo "$(LP_BENCH_IDLE_MISS_$(case))" $$log | head -1)"; \
	  fi;) \
	test -z "$$failed" || { echo "lp: bad cases of the idle run not seen to fail:$$failed"; exit 1; }; \
	echo "lp: the idle run failed on each of its $(words $(LP_BENCH_IDLE_CASES)) bad cases, each with its own message, as it must"
