# =============================================================================
# Makefile    Build, check and hand-off targets of ll_port
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
SIGNOFF_CFG := signoff/ll_port.toml

.PHONY: all signoff signoff-ll_port signoff-early clean

all: gds

# tool recipes, flow stages and models
include tools/tools.mk
include flow/flow.mk
include model/model.mk
include flow/derivative.mk
include grade/grade.mk
include compact/compact.mk
include lp/lp.mk

# -----------------------------------------------------------------------------
# Sign-off of every design
# -----------------------------------------------------------------------------

# The block (ll_port), the 1.1 GHz grade, the compact derivative and the
# low-power derivative, each with its own build and sign-off folders. The layouts run one after another, each at the
# thread count that repeats its released DEF. The sign-offs then run in
# lanes side by side, the designs of a lane one after another, and the
# machine's cores are shared out among the lanes for their jobs and own
# checks. Each step's log is build/signoff/NAME.log. The flow's own steps
# must run one at a time, so no make here runs jobs in parallel.
SIGNOFF_DESIGNS  = ll_port 1p1g c lp
SIGNOFF_LANES   ?= ll_port,lp c,1p1g
SIGNOFF_CORES   := $(shell nproc)
SIGNOFF_SHARE    = $(shell echo $$(( $(SIGNOFF_CORES) / $(words $(SIGNOFF_LANES)) )))
SIGNOFF_JOBS    ?= 8
SIGNOFF_VERDICTS = $(foreach design,$(SIGNOFF_DESIGNS),$(BUILD)/signoff/$(design).verdict)
SIGNOFF_EACH     = $(MAKE) --no-print-directory SIGNOFF_JOBS=$(SIGNOFF_SHARE) CHECK_THREADS=$(SIGNOFF_SHARE)

# The sign-off command itself holds 6 to 7 GB, yet four sign-offs at once
# ran out of the machine's 47 GB, so each lane is given 16 GB and the lanes
# must fit in the machine's memory
SIGNOFF_LANE_GB      ?= 16
SIGNOFF_MEMORY_GB    := $(shell awk '/^MemTotal:/ { print int($$2 / 1048576) }' /proc/meminfo)
SIGNOFF_LANE_DESIGNS  = $(subst $(comma), ,$(SIGNOFF_LANES))

# The layout target of each design, and the threads that it runs
SIGNOFF_LAYOUT_ll_port = eco
SIGNOFF_LAYOUT_1p1g    = grade
SIGNOFF_LAYOUT_c       = compact
SIGNOFF_LAYOUT_lp      = lp
SIGNOFF_LAYOUT_THREADS = 8

signoff:
	@test $(SIGNOFF_CORES) -ge $(SIGNOFF_LAYOUT_THREADS) || { echo "signoff: $(SIGNOFF_LAYOUT_THREADS) cores needed"; exit 1; }
	@test $(SIGNOFF_SHARE) -ge 1 || { echo "signoff: $(words $(SIGNOFF_LANES)) lanes on $(SIGNOFF_CORES) cores"; exit 1; }
	@test $$(( $(words $(SIGNOFF_LANES)) * $(SIGNOFF_LANE_GB) )) -le $(SIGNOFF_MEMORY_GB) \
	  || { echo "signoff: $(words $(SIGNOFF_LANES)) lanes need $$(( $(words $(SIGNOFF_LANES)) * $(SIGNOFF_LANE_GB) )) GB, the machine has $(SIGNOFF_MEMORY_GB) GB"; exit 1; }
	@test "$(sort $(SIGNOFF_LANE_DESIGNS))" = "$(sort $(SIGNOFF_DESIGNS))" && test $(words $(SIGNOFF_LANE_DESIGNS)) -eq $(words $(SIGNOFF_DESIGNS)) \
	  || { echo "signoff: the lanes ($(SIGNOFF_LANES)) must hold each of $(SIGNOFF_DESIGNS) once"; exit 1; }
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_VERDICTS)
	@$(foreach design,$(SIGNOFF_DESIGNS),\
	  echo "signoff: layout of $(design), see $(BUILD)/signoff/layout_$(design).log"; \
	  $(MAKE) --no-print-directory $(SIGNOFF_LAYOUT_$(design)) > $(BUILD)/signoff/layout_$(design).log 2>&1 \
	    || echo "signoff: the layout of $(design) failed";)
	@echo "signoff: sign-offs in $(words $(SIGNOFF_LANES)) lanes ($(SIGNOFF_LANES)), $(SIGNOFF_SHARE) threads each on $(SIGNOFF_CORES) cores"
	@$(foreach lane,$(SIGNOFF_LANES),\
	  ( for design in $(subst $(comma), ,$(lane)); do \
	      echo "signoff: $$design started"; \
	      if $(SIGNOFF_EACH) signoff-$$design > $(BUILD)/signoff/$$design.log 2>&1; then \
	        echo "PASS $$design" > $(BUILD)/signoff/$$design.verdict; \
	      else echo "FAIL $$design" > $(BUILD)/signoff/$$design.verdict; fi; \
	      echo "signoff: $$design ended, $$(cat $(BUILD)/signoff/$$design.verdict)"; \
	    done ) & ) wait
	@failed=0; \
	$(foreach design,$(SIGNOFF_DESIGNS),\
	  echo "== $(design)"; \
	  grep -h "^SIGNOFF " $(SIGNOFF_RUN_$(design)) 2>/dev/null | tail -1 || echo "no verdict in $(SIGNOFF_RUN_$(design))"; \
	  grep -E "^(PASS|FAIL) |passed, [0-9]+ failed$$" $(BUILD)/signoff/$(design).log || true; \
	  cat $(BUILD)/signoff/$(design).verdict 2>/dev/null || echo "FAIL $(design): no verdict"; \
	  grep -q "^PASS" $(BUILD)/signoff/$(design).verdict 2>/dev/null || failed=$$((failed + 1));) \
	echo "$$(( $(words $(SIGNOFF_DESIGNS)) - failed )) of $(words $(SIGNOFF_DESIGNS)) designs passed"; \
	test $$failed -eq 0

comma := ,

# The sign-off command's own log of each design
SIGNOFF_RUN_ll_port = $(SIGNOFF_LOGS)/closing_run.log
SIGNOFF_RUN_1p1g    = $(GRADE_SIGNOFF_LOGS)/closing_run.log
SIGNOFF_RUN_c       = $(COMPACT_SIGNOFF_LOGS)/closing_run.log
SIGNOFF_RUN_lp      = $(LP_SIGNOFF_LOGS)/closing_run.log

# -----------------------------------------------------------------------------
# Sign-off of release 1.1
# -----------------------------------------------------------------------------

# The closing run on the final layout, then every own check of that layout.
# Each item runs even when an earlier one fails, with its log in
# build/signoff/own.
SIGNOFF_ARGS  ?=
SIGNOFF_LOGS   = $(BUILD)/signoff/own
SIGNOFF_ITEMS  = signoff-full scanflush-final xprop-rtl xprop-final modeswitch-rtl modeswitch-final \
  clock-tree vt-share clock-gates floorplan-final

# The items are held to the layout that the closing run judged: the ECO
# stage, and so every stage before it, never runs again under them.
SIGNOFF_HELD = -o $(FLOW_STAMPS)/eco.done

# Threads of the own checks, less than a layout's when sign-offs share the
# machine
CHECK_THREADS ?= $(TOOL_THREADS)
SIGNOFF_DRY  = $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff-full scanflush-final xprop-rtl xprop-final modeswitch-rtl modeswitch-final vt-share floorplan-final

signoff-ll_port: eco
	@mkdir -p $(SIGNOFF_LOGS); passed=0; failed=""; \
	for item in $(SIGNOFF_ITEMS); do \
	  $(if $(SIGNOFF_DRY),echo "# $$item"; $(MAKE) --no-print-directory $(SIGNOFF_HELD) $$item; continue;) \
	  if $(MAKE) --no-print-directory $(SIGNOFF_HELD) TOOL_THREADS=$(CHECK_THREADS) $$item > $(SIGNOFF_LOGS)/$$item.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$item"; \
	  else \
	    failed="$$failed $$item"; echo "FAIL $$item, see $(SIGNOFF_LOGS)/$$item.log"; \
	  fi; \
	done; \
	$(if $(SIGNOFF_DRY),exit 0;) \
	echo "$$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed" || { echo "signoff failed:$$failed"; exit 1; }

# A run that ends without its verdict line fails too
signoff-full: eco
	mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_CFG) --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOGS)/closing_run.log || true
	python3 scripts/worst_paths.py $(BUILD)/signoff/full/timing 5 > $(SIGNOFF_LOGS)/worst_paths.txt
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/closing_run.log

scanflush-final: eco
	$(MAKE) --no-print-directory -f tests/checks.mk scanflush SCAN_NETLIST=$(FINAL_NETLIST)

xprop-rtl:
	$(MAKE) --no-print-directory -f tests/checks.mk xprop

xprop-final: eco
	$(MAKE) --no-print-directory -f tests/checks.mk xprop-netlist XPROP_NETLIST=$(FINAL_NETLIST)

modeswitch-rtl:
	$(MAKE) --no-print-directory -f tests/checks.mk modeswitch

modeswitch-final: eco
	$(MAKE) --no-print-directory -f tests/checks.mk modeswitch-netlist MODESWITCH_NETLIST=$(FINAL_NETLIST)

vt-share: eco
	python3 scripts/vt_share.py $(FINAL_NETLIST) 32

# The placement of the same run for the starting utilization, then the final
# database for the rest; the placement stages are held
floorplan-final: eco
	$(MAKE) --no-print-directory -o $(FLOW_STAMPS)/place.done check-floorplan
	$(MAKE) --no-print-directory -o $(FLOW_STAMPS)/place.done check-floorplan \
	  CHECK_DB=$(FINAL_ODB) CHECK_LOG=$(FLOW_LOGS)/check_floorplan_final.log CHECK_UTILIZATION=""

signoff-early: place
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/*

# -----------------------------------------------------------------------------
# The CI set: RTL checks, placement, equivalence and early sign-off
# -----------------------------------------------------------------------------
# Three lanes side by side, each running its steps one after another: the
# RTL checks and the compact derivative in one, release 1.1's flow, the own
# scripts, which read its synthesized netlist, and the grade in the second,
# and the low-power derivative with its idle run in the third. Each lane's 5
# jobs or threads share out the machine's 15 cores.
# Each step's output is build/check/STEP.log, printed once every lane has
# ended.
CHECK_LANES           = 1 2 3
CHECK_LANE_1          = check-rtl check-compact
CHECK_LANE_1_SETTINGS = CHECK_JOBS=5 COMPACT_THREADS=5
CHECK_LANE_2          = check-flow check-own check-grade
CHECK_LANE_2_SETTINGS = CHECK_JOBS=5 TOOL_THREADS=5 GRADE_THREADS=5
CHECK_LANE_3          = check-lp check-lp-bench
CHECK_LANE_3_SETTINGS = CHECK_JOBS=5 LP_THREADS=5
CHECK_STEPS           = $(foreach lane,$(CHECK_LANES),$(CHECK_LANE_$(lane)))
CHECK_LOGS            = $(BUILD)/check
CHECK_JOBS           ?= 8

.PHONY: check $(CHECK_STEPS)

check:
	@mkdir -p $(CHECK_LOGS) && rm -f $(CHECK_LOGS)/*.verdict
	@$(foreach lane,$(CHECK_LANES),\
	  ( for step in $(CHECK_LANE_$(lane)); do \
	      echo "check: $$step started"; \
	      if $(MAKE) --no-print-directory $(CHECK_LANE_$(lane)_SETTINGS) $$step > $(CHECK_LOGS)/$$step.log 2>&1; then \
	        echo PASS > $(CHECK_LOGS)/$$step.verdict; else echo FAIL > $(CHECK_LOGS)/$$step.verdict; fi; \
	      echo "check: $$step ended, $$(cat $(CHECK_LOGS)/$$step.verdict)"; \
	    done ) & ) wait
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "== $$step"; cat $(CHECK_LOGS)/$$step.log; \
	  if grep -q PASS $(CHECK_LOGS)/$$step.verdict 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-rtl:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(CHECK_JOBS) --out $(BUILD)/signoff/rtl

check-flow:
	bash scripts/ci_flow.sh

# the low-power derivative's idle run and its bad cases, about a minute
check-lp-bench:
	$(MAKE) --no-print-directory lp-bench-idle test-lp-bench-idle

check-own:
	python3 scripts/vt_share.py $(NETLIST) 32
	! python3 scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v 32
	! python3 scripts/clock_gate_coverage.py tests/cases/clock_gate_ungated.v tests/cases/clock_gate_ungated.banks
	$(MAKE) --no-print-directory test-exceptions-table test-synthesis-read-sdc
	$(MAKE) --no-print-directory docs test-docs

# -----------------------------------------------------------------------------
# Documents
# -----------------------------------------------------------------------------

# Every reStructuredText document of the project, and those of the
# low-power derivative's patched copy, rendered to HTML with the output
# discarded; any message at warning level or above fails. The copy is the
# checkout's tracked documents, RTL and bench with the derivative's patches
# applied in order. The grade and the compact derivative change no document.
.PHONY: docs test-docs
DOCS_BUILD     = $(BUILD)/docs
DOCS_OWN       = $(sort $(wildcard doc/*.rst runs/*.rst)) tools/README.rst
DOCS_COPIES    = lp
DOCS_PATCHES_lp = $(LP_PATCHES)

docs:
	python3 scripts/render_docs.py $(DOCS_OWN)
	@$(foreach release,$(DOCS_COPIES),\
	  rm -rf $(DOCS_BUILD)/$(release) && mkdir -p $(DOCS_BUILD)/$(release) && \
	  git -C $(LL_PORT_ROOT) ls-files -z doc rtl tb | (cd $(LL_PORT_ROOT) && xargs -0 cp --parents -t $(abspath $(DOCS_BUILD)/$(release))) && \
	  for patch in $(DOCS_PATCHES_$(release)); do \
	    echo "docs $(release): applying $${patch#$(LL_PORT_ROOT)/}"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch --quiet -d $(DOCS_BUILD)/$(release) < $$patch || exit 1; \
	  done && \
	  echo "docs $(release):" && \
	  python3 scripts/render_docs.py $(DOCS_BUILD)/$(release)/doc/*.rst || exit 1;)

# A simple table whose first column is shorter than one of its entries
test-docs:
	@if out=$$(python3 scripts/render_docs.py tests/cases/doc_short_column.rst 2>&1); then \
	  echo "$$out"; echo "FAIL: a table with a short column rendered without a warning"; exit 1; fi; \
	echo "$$out"; grep -q "Malformed table" <<< "$$out"; echo "PASS: the short column was refused"

# clock-gate coverage of the queue and buffer banks, after the clock tree
.PHONY: clock-gates
CLOCK_GATE_BANKS ?= scripts/clock_gate_banks.txt
clock-gates: eco
	python3 scripts/clock_gate_coverage.py $(FINAL_NETLIST) $(CLOCK_GATE_BANKS)

# -----------------------------------------------------------------------------
# Own checks and the layout picture
# -----------------------------------------------------------------------------
.PHONY: checks test-checks picture

checks test-checks:
	$(MAKE) --no-print-directory -f tests/checks.mk $@

# the README's picture, from the final DEF; committed as doc/figures/layout.png
picture: eco
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DEF) doc/figures/layout.png \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# -----------------------------------------------------------------------------
# Skew and insertion delay per domain, the link tree through the mux in both
# rate modes
# -----------------------------------------------------------------------------
.PHONY: clock-tree

CLOCK_TREE_full    = core_clk link_hi apb_clk
CLOCK_TREE_reduced = core_clk link_lo apb_clk
CLOCK_TREE_shift   = scan_clk

# The limits hold at SS; CLOCK_TREE_CORNER=FF gives the fast corner's
# arrivals for the integration notes. A grade may keep a margin under the
# insertion limit in some modes.
CLOCK_TREE_CORNER ?= SS
CLOCK_TREE_SKEW_PS            ?= 80
CLOCK_TREE_INSERTION_PS       ?= 350
CLOCK_TREE_INSERTION_full     ?= $(CLOCK_TREE_INSERTION_PS)
CLOCK_TREE_INSERTION_reduced  ?= $(CLOCK_TREE_INSERTION_PS)
CLOCK_TREE_INSERTION_shift    ?= $(CLOCK_TREE_INSERTION_PS)

clock-tree: eco
	@mkdir -p $(BUILD); status=0; for mode in full reduced shift; do \
	  case $$mode in full) clocks="$(CLOCK_TREE_full)"; limit=$(CLOCK_TREE_INSERTION_full);; \
	    reduced) clocks="$(CLOCK_TREE_reduced)"; limit=$(CLOCK_TREE_INSERTION_reduced);; \
	    *) clocks="$(CLOCK_TREE_shift)"; limit=$(CLOCK_TREE_INSERTION_shift);; esac; \
	  LL_DEF=$(FINAL_DEF) LL_SPEF=$(FINAL_SPEF) LL_MODE=$$mode LL_CORNER=$(CLOCK_TREE_CORNER) \
	  LL_CLOCKS="$$clocks" LL_MAX_SKEW_PS=$(CLOCK_TREE_SKEW_PS) LL_MAX_LATENCY_PS=$$limit \
	  $(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit scripts/clock_tree.tcl > $(BUILD)/clock_tree_$${mode}_$(CLOCK_TREE_CORNER).log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|note|port|path)" $(BUILD)/clock_tree_$${mode}_$(CLOCK_TREE_CORNER).log; \
	done; exit $$status

# The open timer passes no edge through a clock gate whose test enable is
# held, so in shift it leaves the gated registers without an arrival, which
# the check must fail
.PHONY: test-clock-tree
test-clock-tree: eco
	mkdir -p $(BUILD)
	LL_DEF=$(FINAL_DEF) LL_SPEF=$(FINAL_SPEF) LL_MODE=shift LL_CORNER=SS LL_CLOCKS="$(CLOCK_TREE_shift)" \
	  LL_MAX_SKEW_PS=80 LL_MAX_LATENCY_PS=350 \
	  openroad -threads $(TOOL_THREADS) -no_init -exit scripts/clock_tree.tcl > $(BUILD)/clock_tree_open_timer.log 2>&1 \
	  && { echo "the clock-tree check passed in the open timer"; exit 1; } || true
	grep -E "^FAIL scan_clk reaches [0-9]+ register clock pins with no arrival" $(BUILD)/clock_tree_open_timer.log
	echo "the clock-tree check failed on the sinks without an arrival, as it must"

# -----------------------------------------------------------------------------
# Exceptions table of the specification
# -----------------------------------------------------------------------------
.PHONY: exceptions-table test-exceptions-table

# SIGNOFF_OUT is a sign-off folder of release 1.1 that ran the exceptions and
# constrained checks, named in the table as EXCEPTIONS_RUN at EXCEPTIONS_COMMIT.
# The constraints are read as committed there, so the commit must be the one
# that the run read. GRADE_SIGNOFF_OUT adds the 1.1 GHz grade's column from a
# run of its own, named likewise.
EXCEPTIONS_GRADE_ARGS = $(if $(GRADE_SIGNOFF_OUT),--grade $(GRADE_SIGNOFF_OUT) \
  --grade-run "$(EXCEPTIONS_GRADE_RUN)" --grade-commit $(EXCEPTIONS_GRADE_COMMIT))

exceptions-table:
	$(if $(SIGNOFF_OUT),,$(error give SIGNOFF_OUT=<sign-off out folder>))
	$(if $(EXCEPTIONS_RUN),,$(error give EXCEPTIONS_RUN=<name of the run in the table>))
	$(if $(EXCEPTIONS_COMMIT),,$(error give EXCEPTIONS_COMMIT=<commit that the run read>))
	$(if $(GRADE_SIGNOFF_OUT),$(if $(EXCEPTIONS_GRADE_RUN),,$(error give EXCEPTIONS_GRADE_RUN=<name of the grade's run>)))
	$(if $(GRADE_SIGNOFF_OUT),$(if $(EXCEPTIONS_GRADE_COMMIT),,$(error give EXCEPTIONS_GRADE_COMMIT=<commit that the grade's run read>)))
	python3 scripts/exceptions_table.py $(SIGNOFF_OUT) --run "$(EXCEPTIONS_RUN)" --commit $(EXCEPTIONS_COMMIT) \
	  $(EXCEPTIONS_GRADE_ARGS) --into doc/spec.rst

# A report that lacks the exceptions check must be refused with its reason,
# and so must a grade's report, after a release report that has both checks
test-exceptions-table:
	@if out=$$(python3 scripts/exceptions_table.py tests/cases/exceptions_no_check --run bad --commit HEAD 2>&1); then \
	  echo "FAIL: a report without the exceptions check was accepted"; exit 1; fi; \
	echo "$$out"; grep -q "has no check 'exceptions'" <<< "$$out"; echo "PASS: refused"
	@if out=$$(python3 scripts/exceptions_table.py tests/cases/exceptions_checks_only --run release --commit HEAD \
	  --grade tests/cases/exceptions_no_check --grade-run bad --grade-commit HEAD 2>&1); then \
	  echo "FAIL: a grade report without the exceptions check was accepted"; exit 1; fi; \
	echo "$$out"; grep -q "^exceptions_table: bad: .* has no check 'exceptions'" <<< "$$out"; echo "PASS: grade refused"
