# =============================================================================
# power.mk    Power of the block and the derivative over bench windows
# =============================================================================

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef TOOLS_DIR
include $(POWER_ROOT)/tools/tools.mk
endif
include $(TOOLS_DIR)power_tools.mk

BUILD         ?= $(POWER_ROOT)/build
POWER_BUILD   ?= $(BUILD)/power
POWER_THREADS ?= 4
POWER_SEED    ?= 1
POWER_SCRIPT   = $(POWER_ROOT)/scripts/power_windows.py
POWER_TIMER    = $(POWER_ROOT)/scripts/power_windows.tcl

.PHONY: power-window power-windows power-compare power-method test-power-windows

# -----------------------------------------------------------------------------
# Designs
# -----------------------------------------------------------------------------

# The block from its final layout and sign-off's SS parasitics, the
# derivative from the files that its build names. ROOT holds the mode
# constraints of a design.
POWER_base_NAME    ?= block
POWER_base_NETLIST ?= $(BUILD)/flow/final/ll_port.v
POWER_base_SPEF    ?= $(BUILD)/signoff/full/parasitics/SS.spef
POWER_base_ROOT    ?= $(POWER_ROOT)
POWER_lp_NAME      ?= ll_port_lp
POWER_lp_NETLIST   ?= $(BUILD)/lp/flow/final/ll_port.v
POWER_lp_SPEF      ?= $(BUILD)/signoff/lp/parasitics/SS.spef
POWER_lp_ROOT      ?= $(POWER_ROOT)
POWER_TOP          ?= ll_port

# Runs and their modes
POWER_RUNS          = workload workload_lo idle
POWER_MODE_workload    = full
POWER_MODE_workload_lo = reduced
POWER_MODE_idle        = full

# The derivative against the block, total power in percent
POWER_TARGETS ?= workload:100 workload_lo:93 idle:50

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------

# The committed project with the derivative's bench patch. Only its bench is used: the design under test is a netlist.
POWER_TREE    ?= HEAD
POWER_PATCHES ?= $(POWER_ROOT)/lp/bench.patch
POWER_BENCH    = $(POWER_BUILD)/bench
POWER_CELLS    = $(POWER_BUILD)/checks/cells/cells.f
POWER_TB_TOP   = ll_port_tb
POWER_SCOPE    = ll_port_tb/dut

$(POWER_BENCH)/copy.done: $(wildcard $(POWER_PATCHES))
	for patch in $(POWER_PATCHES); do test -f $$patch || { echo "power: no bench patch $$patch"; exit 1; }; done
	rm -rf $(POWER_BENCH) && mkdir -p $(POWER_BENCH)/project
	git -C $(POWER_ROOT) archive $(POWER_TREE) | tar -x -C $(POWER_BENCH)/project
	for patch in $(POWER_PATCHES); do \
	  echo "power: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(POWER_BENCH)/project < $$patch || exit 1; \
	done
	! find $(POWER_BENCH)/project -name '*.rej' | grep .
	cd $(POWER_BENCH)/project && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
	  | sed 's|^|$(abspath $(POWER_BENCH))/project/|' > $(abspath $(POWER_BENCH))/bench.f
	touch $@

# Kit cells under the names of every threshold voltage, from the own checks
$(POWER_CELLS):
	$(MAKE) --no-print-directory -f $(POWER_ROOT)/tests/checks.mk CHECKS_BUILD=$(abspath $(POWER_BUILD))/checks $(abspath $@)

# -----------------------------------------------------------------------------
# One design over one run
# -----------------------------------------------------------------------------

# $(call power-run,DIR,RUN,PLUSARGS): the whole run on DIR/files.f, which
# must pass, with its activity from time 0
power-run = $(strip $(call power-simulate,$(POWER_CELLS) $(1)/files.f,$(POWER_TB_TOP),$(POWER_SEED),$(POWER_THREADS),\
  $(1)/run.log,+test=$(2) $(3),$(1)/run.saif,$(subst /,.,$(POWER_SCOPE)))) \
  && { grep -q "^BENCH PASS$$" $(1)/run.log || { grep -E "ERROR|BENCH" $(1)/run.log | tail; echo "power: run $(2) failed"; false; }; }

# $(call power-run-window,DIR,RUN,WINDOW): the same run up to the window's
# end, with its activity from the window's start
power-run-window = { $(strip $(call power-simulate-window,$(POWER_CELLS) $(1)/files.f,$(POWER_TB_TOP),$(POWER_SEED),\
  $(POWER_THREADS),$(1)/window.log,+test=$(2),$(1)/window.saif,$(subst /,.,$(POWER_SCOPE)),$(3))); }

# $(call power-measure,DESIGN,RUN,SPAN,DIR): SPAN is window, the bench's
# window of RUN, or run, the whole run, which serves the method check alone
define power-measure
	test -f $(POWER_$(1)_NETLIST) || { echo "power: no netlist '$(POWER_$(1)_NETLIST)' of $(POWER_$(1)_NAME)"; exit 1; }
	rm -rf $(4) && mkdir -p $(4)
	printf '%s\n' $(abspath $(POWER_$(1)_NETLIST)) $(abspath $(POWER_BENCH))/project/tb/fakeregfile_128x64.sv \
	  $$(cat $(POWER_BENCH)/bench.f) > $(4)/files.f

	$(call power-run,$(4),$(2))
	$(if $(filter run,$(3)),\
	  python3 $(POWER_SCRIPT) window $(4)/run.log --whole $(4)/run.saif --scope $(POWER_SCOPE) --out $(4)/window.txt \
	    && cp $(4)/run.saif $(4)/window.saif,\
	  python3 $(POWER_SCRIPT) window $(4)/run.log --out $(4)/window.txt \
	    && $(call power-run-window,$(4),$(2),$(4)/window.txt))
	python3 $(POWER_SCRIPT) activity $(4)/window.saif --window $(4)/window.txt --scope $(POWER_SCOPE) \
	  $(if $(filter window,$(3)),--same-start $(4)/window.log) --out $(4)/activity.txt

	LL_POWER_NETLIST=$(abspath $(POWER_$(1)_NETLIST)) LL_POWER_TOP=$(POWER_TOP) LL_POWER_SPEF=$(abspath $(POWER_$(1)_SPEF)) \
	LL_POWER_SDC=$(POWER_$(1)_ROOT)/constraints/ll_port_$(POWER_MODE_$(2)).sdc LL_PORT_ROOT=$(POWER_$(1)_ROOT) \
	LL_POWER_ACTIVITY=$(abspath $(4))/activity.txt LL_POWER_OUT=$(abspath $(4))/timer.txt \
	  $(call power-timer,$(POWER_TIMER),$(POWER_THREADS),$(4)/timer.log)
	python3 $(POWER_SCRIPT) report $(4)/timer.txt --window $(4)/window.txt --design $(POWER_$(1)_NAME) --run $(2) \
	  --span $(3) --json $(4)/power.json --csv $(4)/power.csv --text $(4)/power.txt
endef

POWER_INPUTS = $(POWER_BENCH)/copy.done $(POWER_CELLS) $(POWER_SCRIPT) $(POWER_TIMER)

# $(POWER_BUILD)/NAME/RUN/power.json of each design and run
define power-rule
$(POWER_BUILD)/$(POWER_$(1)_NAME)/$(2)/power.json: $(POWER_INPUTS) $(POWER_$(1)_NETLIST) $(POWER_$(1)_SPEF)
	$$(call power-measure,$(1),$(2),window,$$(patsubst %/,%,$$(dir $$@)))
endef
$(foreach design,base lp,$(foreach run,$(POWER_RUNS),$(eval $(call power-rule,$(design),$(run)))))

# Any design over one run:
#   make -f flow/power.mk power-window POWER_RUN=idle POWER_DESIGN=lp
POWER_DESIGN ?= base
POWER_RUN    ?= workload

power-window: $(POWER_BUILD)/$(POWER_$(POWER_DESIGN)_NAME)/$(POWER_RUN)/power.json
	cat $(dir $<)power.txt

# The block over the three windows
power-windows: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(POWER_base_NAME)/$(run)/power.json)
	cat $(foreach file,$^,$(dir $(file))power.txt)

# The derivative beside the block over the three windows
power-compare: $(foreach design,base lp,$(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(POWER_$(design)_NAME)/$(run)/power.json))
	python3 $(POWER_SCRIPT) compare --base $(POWER_BUILD)/$(POWER_base_NAME) --candidate $(POWER_BUILD)/$(POWER_lp_NAME) \
	  $(POWER_TARGETS)

# -----------------------------------------------------------------------------
# Method check against sign-off
# -----------------------------------------------------------------------------

# The script's total over sign-off's span must come within 1% of sign-off's
# power_mw. The block's sign-off measured the whole workload run, and the
# derivative's measures the workload window:
#   make -f flow/power.mk power-method POWER_METHOD=lp POWER_METHOD_SPAN=window POWER_SIGNOFF_REPORT=FILE
POWER_METHOD         ?= base
POWER_METHOD_SPAN    ?= run
POWER_SIGNOFF_REPORT ?= $(BUILD)/signoff/full/report.json
POWER_METHOD_DIR      = $(POWER_BUILD)/$(POWER_$(POWER_METHOD)_NAME)/workload$(if $(filter run,$(POWER_METHOD_SPAN)),_whole)

power-method: $(POWER_INPUTS) $(POWER_$(POWER_METHOD)_NETLIST) $(POWER_$(POWER_METHOD)_SPEF)
	test -f $(POWER_SIGNOFF_REPORT) || { echo "power: no sign-off report $(POWER_SIGNOFF_REPORT)"; exit 1; }
	$(if $(filter run,$(POWER_METHOD_SPAN)),$(call power-measure,$(POWER_METHOD),workload,run,$(POWER_METHOD_DIR)),\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(POWER_METHOD_DIR)/power.json)
	cat $(POWER_METHOD_DIR)/power.txt
	python3 $(POWER_SCRIPT) method $(POWER_METHOD_DIR)/power.json $(POWER_SIGNOFF_REPORT)

# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------

# Each case feeds one step a copy of the block's workload window with one
# fault, and passes only when the step fails with its own message
POWER_GOOD = $(POWER_BUILD)/$(POWER_base_NAME)/workload
POWER_BAD  = $(POWER_BUILD)/tests

# $(call power-fails,CASE,MESSAGE,COMMAND)
define power-fails
	if $(3) > $(POWER_BAD)/$(1)/fail.log 2>&1; then \
	  tail -5 $(POWER_BAD)/$(1)/fail.log; echo "power: $(1) passed"; exit 1; fi
	grep -q "$(2)" $(POWER_BAD)/$(1)/fail.log \
	  || { tail -5 $(POWER_BAD)/$(1)/fail.log; echo "power: $(1) failed without: $(2)"; exit 1; }
	echo "$(1): $$(grep -m1 "$(2)" $(POWER_BAD)/$(1)/fail.log)"
endef

# The timer on the good case's files, with NAME=VALUE words in front
power-bad-timer = env LL_POWER_NETLIST=$(abspath $(POWER_base_NETLIST)) LL_POWER_TOP=$(POWER_TOP) \
  LL_POWER_SPEF=$(abspath $(POWER_base_SPEF)) LL_POWER_SDC=$(POWER_base_ROOT)/constraints/ll_port_full.sdc \
  LL_PORT_ROOT=$(POWER_base_ROOT) LL_POWER_ACTIVITY=$(abspath $(POWER_GOOD))/activity.txt \
  LL_POWER_OUT=$(abspath $(POWER_BAD))/$(1)/timer.txt $(2) $(call power-timer-command,$(POWER_TIMER),$(POWER_THREADS))

POWER_BAD_CASES = failed-run window-stop empty-window missing-line repeat span few-pins no-wires unread-file \
  timer-error unknown-cell unparsed-line group-sum method-gap compare-targets

test-power-windows: $(addprefix test-power-,$(POWER_BAD_CASES))

.PHONY: $(addprefix test-power-,$(POWER_BAD_CASES))

power-bad-folder = rm -rf $(POWER_BAD)/$(1) && mkdir -p $(POWER_BAD)/$(1)

# The idle run given an incoming message in its window, which its bench fails
test-power-failed-run: $(POWER_GOOD)/power.json
	$(call power-bad-folder,failed-run)
	cp $(POWER_GOOD)/files.f $(POWER_BAD)/failed-run/
	$(call power-fails,failed-run,idle window: ,( $(call power-run,$(POWER_BAD)/failed-run,idle,+idle_inject) ))

# A window past the end of the run
test-power-window-stop: $(POWER_GOOD)/power.json
	$(call power-bad-folder,window-stop)
	cp $(POWER_GOOD)/files.f $(POWER_BAD)/window-stop/
	echo "$$(cut -d' ' -f1 $(POWER_GOOD)/window.txt) 900000000" > $(POWER_BAD)/window-stop/window.txt
	$(call power-fails,window-stop,did not stop at,\
	  ( $(call power-run-window,$(POWER_BAD)/window-stop,workload,$(POWER_BAD)/window-stop/window.txt) ))

# The window ends where it starts
test-power-empty-window: $(POWER_GOOD)/power.json
	$(call power-bad-folder,empty-window)
	sed -E 's/^(FIGURE power_window_end_ns) .*/\1 '"$$(sed -n 's/^FIGURE power_window_start_ns //p' $(POWER_GOOD)/run.log)"'/' \
	  $(POWER_GOOD)/run.log > $(POWER_BAD)/empty-window/run.log
	$(call power-fails,empty-window,empty window,\
	  python3 $(POWER_SCRIPT) window $(POWER_BAD)/empty-window/run.log --out $(POWER_BAD)/empty-window/window.txt)

# The window's end is never printed
test-power-missing-line: $(POWER_GOOD)/power.json
	$(call power-bad-folder,missing-line)
	grep -v "^FIGURE power_window_end_ns" $(POWER_GOOD)/run.log > $(POWER_BAD)/missing-line/run.log
	$(call power-fails,missing-line,no FIGURE power_window_end_ns line,\
	  python3 $(POWER_SCRIPT) window $(POWER_BAD)/missing-line/run.log --out $(POWER_BAD)/missing-line/window.txt)

# The second run starts its window 1 ns later than the first
test-power-repeat: $(POWER_GOOD)/power.json
	$(call power-bad-folder,repeat)
	awk '/^FIGURE power_window_start_ns/ { $$3 = sprintf("%.3f", $$3 + 1) } { print }' $(POWER_GOOD)/window.log \
	  > $(POWER_BAD)/repeat/window.log
	$(call power-fails,repeat,does not start its window,\
	  python3 $(POWER_SCRIPT) activity $(POWER_GOOD)/window.saif --window $(POWER_GOOD)/window.txt --scope $(POWER_SCOPE) \
	    --same-start $(POWER_BAD)/repeat/window.log --out $(POWER_BAD)/repeat/activity.txt)

# The whole run's activity taken for the window
test-power-span: $(POWER_GOOD)/power.json
	$(call power-bad-folder,span)
	$(call power-fails,span,covers,\
	  python3 $(POWER_SCRIPT) activity $(POWER_GOOD)/run.saif --window $(POWER_GOOD)/window.txt --scope $(POWER_SCOPE) \
	    --out $(POWER_BAD)/span/activity.txt)

# Every tenth net of the window's activity is left out
test-power-few-pins: $(POWER_GOOD)/power.json
	$(call power-bad-folder,few-pins)
	awk 'NR % 10 != 0' $(POWER_GOOD)/activity.txt > $(POWER_BAD)/few-pins/activity.txt
	$(call power-bad-timer,few-pins,LL_POWER_ACTIVITY=$(abspath $(POWER_BAD))/few-pins/activity.txt) \
	  > $(POWER_BAD)/few-pins/timer.log 2>&1
	$(call power-fails,few-pins,95% needed,\
	  python3 $(POWER_SCRIPT) report $(POWER_BAD)/few-pins/timer.txt --window $(POWER_GOOD)/window.txt \
	    --design bad --run workload --json $(POWER_BAD)/few-pins/power.json --csv $(POWER_BAD)/few-pins/power.csv \
	    --text $(POWER_BAD)/few-pins/power.txt)

# Parasitics of the first 50 nets alone
test-power-no-wires: $(POWER_GOOD)/power.json
	$(call power-bad-folder,no-wires)
	awk '/^\*END/ { count++ } { print } count == 50 { exit }' $(POWER_base_SPEF) > $(POWER_BAD)/no-wires/ll_port.spef
	$(call power-bad-timer,no-wires,LL_POWER_SPEF=$(abspath $(POWER_BAD))/no-wires/ll_port.spef) \
	  > $(POWER_BAD)/no-wires/timer.log 2>&1
	$(call power-fails,no-wires,drivers without parasitics,\
	  python3 $(POWER_SCRIPT) report $(POWER_BAD)/no-wires/timer.txt --window $(POWER_GOOD)/window.txt \
	    --design bad --run workload --json $(POWER_BAD)/no-wires/power.json --csv $(POWER_BAD)/no-wires/power.csv \
	    --text $(POWER_BAD)/no-wires/power.txt)

# The parasitics' path names no file
test-power-unread-file: $(POWER_GOOD)/power.json
	$(call power-bad-folder,unread-file)
	$(call power-fails,unread-file,cannot read,\
	  $(call power-bad-timer,unread-file,LL_POWER_SPEF=$(abspath $(POWER_BAD))/unread-file/missing.spef))

# The netlist is cut off halfway
test-power-timer-error: $(POWER_GOOD)/power.json
	$(call power-bad-folder,timer-error)
	head -n $$(( $$(wc -l < $(POWER_base_NETLIST)) / 2 )) $(POWER_base_NETLIST) > $(POWER_BAD)/timer-error/ll_port.v
	$(call power-fails,timer-error,timer error,\
	  $(call power-bad-timer,timer-error,LL_POWER_NETLIST=$(abspath $(POWER_BAD))/timer-error/ll_port.v))

# One cell of the netlist names no cell of the libraries
test-power-unknown-cell: $(POWER_GOOD)/power.json
	$(call power-bad-folder,unknown-cell)
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_Q /' $(POWER_base_NETLIST) > $(POWER_BAD)/unknown-cell/ll_port.v
	$(call power-fails,unknown-cell,no Liberty cell,\
	  $(call power-bad-timer,unknown-cell,LL_POWER_NETLIST=$(abspath $(POWER_BAD))/unknown-cell/ll_port.v))

# The timer's Clock row has no leakage
test-power-unparsed-line: $(POWER_GOOD)/power.json
	$(call power-bad-folder,unparsed-line)
	sed -E 's/^(Clock +[^ ]+ +[^ ]+) +[^ ]+/\1 n\/a/' $(POWER_GOOD)/timer.txt > $(POWER_BAD)/unparsed-line/timer.txt
	$(call power-fails,unparsed-line,unparsed line,\
	  python3 $(POWER_SCRIPT) report $(POWER_BAD)/unparsed-line/timer.txt --window $(POWER_GOOD)/window.txt \
	    --design bad --run workload --json $(POWER_BAD)/unparsed-line/power.json \
	    --csv $(POWER_BAD)/unparsed-line/power.csv --text $(POWER_BAD)/unparsed-line/power.txt)

# The timer's total 1 mW above its groups
test-power-group-sum: $(POWER_GOOD)/power.json
	$(call power-bad-folder,group-sum)
	awk '$$1 == "Total" && NF == 6 { $$5 = sprintf("%.6e", $$5 + 1e-3) } { print }' $(POWER_GOOD)/timer.txt \
	  > $(POWER_BAD)/group-sum/timer.txt
	$(call power-fails,group-sum,add up to,\
	  python3 $(POWER_SCRIPT) report $(POWER_BAD)/group-sum/timer.txt --window $(POWER_GOOD)/window.txt \
	    --design bad --run workload --json $(POWER_BAD)/group-sum/power.json \
	    --csv $(POWER_BAD)/group-sum/power.csv --text $(POWER_BAD)/group-sum/power.txt)

# A sign-off report 2% above the script's own figures
test-power-method-gap: $(POWER_GOOD)/power.json
	$(call power-bad-folder,method-gap)
	python3 -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	  json.dump({"figures": {name: 1.02 * value for name, value in record["figures"].items()}}, open(sys.argv[2], "w"))' \
	  $(POWER_GOOD)/power.json $(POWER_BAD)/method-gap/report.json
	$(call power-fails,method-gap,off sign-off,\
	  python3 $(POWER_SCRIPT) method $(POWER_GOOD)/power.json $(POWER_BAD)/method-gap/report.json)

# The block against itself misses the idle and reduced-rate targets
test-power-compare-targets: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(POWER_base_NAME)/$(run)/power.json)
	$(call power-bad-folder,compare-targets)
	$(call power-fails,compare-targets,targets missed: workload_lo idle,\
	  python3 $(POWER_SCRIPT) compare --base $(POWER_BUILD)/$(POWER_base_NAME) \
	    --candidate $(POWER_BUILD)/$(POWER_base_NAME) $(POWER_TARGETS))
