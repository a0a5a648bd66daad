# =============================================================================
# tools.mk    Calls of synthesis, layout, equivalence and simulation
# =============================================================================

# Included by flow/flow.mk. The rest of the project names only the variables
# and canned recipes below.

TOOLS_DIR     := $(dir $(lastword $(MAKEFILE_LIST)))
TOOL_THREADS  ?= 8
SIGNOFF_SDC   ?= /opt/signoff

SYNTH_EXE     ?= gatesyn
PNR_EXE       ?= /usr/local/bin/laypnr
EQUIV_EXE     ?= eqcheck
SIM_EXE       ?= poppy

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,TOP,SOURCES,SDC)
# SS libraries of LVT, RVT and SLVT, the macro's last. The stages folder
# guides equivalence. The first line may be prefixed with a 'cd' to the
# project root that the constraints' paths count from; OUT_DIR is then
# absolute.
define synthesize
	mkdir -p $(1) && SYNTH_TOP=$(2) SYNTH_SOURCES="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SIGNOFF_SDC) \
	SYNTH_OUT=$(abspath $(1)) SYNTH_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_VT="LVT RVT SLVT" \
	$(SYNTH_EXE) $(TOOLS_DIR)synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	grep -E "FLOW-040|threshold shares" $(1)/synth.log | sed 's/^Note: //'
endef

# $(call synthesis-read-sdc,DIR): a shell test that passes only where the
# synthesis log DIR/synth.log shows every constraint line run. Synthesis
# takes a line that it cannot run, or a sourced file that it cannot read,
# as a warning and goes on without it.
synthesis-read-sdc = ! grep -m 5 "SDC-002" $(1)/synth.log

# A log with such warnings, the bad case of that test
SYNTH_SDC_UNREAD = $(TOOLS_DIR)excerpts/synth_sdc_unread

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The flow of OpenROAD-flow-scripts runs on the place-and-route tool, which
# takes OpenROAD's commands and variables
LAYOUT_VARIABLES = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# $(call layout-script,SCRIPT,LOG): a script of OpenROAD commands in its own
# session, with the variables that precede the call in the environment
define layout-script
	$(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit $(1) > $(2) 2>&1 || (tail -20 $(2); false)
endef

# $(call hold-eco,SCRIPT,DATABASE,PREFIX,MODES): the routed DATABASE.odb,
# with the wires of its .spef, timed in each of MODES at FF and SS, one
# session a mode and corner; the hold
# endpoints under the margin at FF buffered in one session of their own,
# which writes PREFIX.odb and the rest; then PREFIX.odb timed again. The
# settings come from exported variables. Each session appends its figures
# to PREFIX.timing.
define hold-eco
	mkdir -p $(dir $(3))
	rm -f $(3).timing $(3).*.list
	for mode in $(4); do for corner in FF SS; do \
	  list=$$(test $$corner = FF && echo LL_ECO_LIST=$(3).$$mode.list || true); \
	  env LL_ECO_STEP=time LL_ECO_STAGE=before LL_DB=$(2) LL_SPEF=$(basename $(2)).spef LL_MODE=$$mode LL_CORNER=$$corner \
	    LL_ECO_TABLE=$(3).timing $$list \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit $(1) > $(3).before_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(3).before_$${mode}_$$corner.log; exit 1; }; \
	done; done
	LL_ECO_STEP=edit LL_DB=$(2) LL_ECO_LISTS="$(foreach mode,$(4),$(3).$(mode).list)" LL_ECO_OUT=$(3) \
	  $(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit $(1) > $(3).edit.log 2>&1 || (tail -20 $(3).edit.log; false)
	grep "^eco:" $(3).edit.log
	for mode in $(4); do for corner in FF SS; do \
	  env LL_ECO_STEP=time LL_ECO_STAGE=after LL_DB=$(3).odb LL_SPEF=$(3).spef LL_MODE=$$mode LL_CORNER=$$corner \
	    LL_ECO_TABLE=$(3).timing \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit $(1) > $(3).after_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(3).after_$${mode}_$$corner.log; exit 1; }; \
	done; done
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# $(call prove-equivalence,WORK,TOP,SOURCES,NETLIST,LIBERTY,CLOCKS,STAGES)
# The synthesized netlist against the RTL. The reference comes from
# synthesis as word-level cells, guided by the stages of the same run. Where
# its findings name values that the RTL leaves open (x, undriven nets,
# full_case), an x of the RTL may match any value. Scan is held off, and
# scan_out leaves both sides, since the RTL ties it. With
# several clocks the check of pulses on clocks and crossings is off: glitches
# and crossings are judged elsewhere. It refuses inputs in its own folder and
# paths through links, so it runs in the real folder with inputs one below.
define prove-equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(2) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; false)
	python3 $(TOOLS_DIR)drop_port.py $(4) scan_out $(1)/in/net.v
	cp -r $(7) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(call quoted-list,$(5))]" \
	  "mode: replace" \
	  "golden_x: $$(if grep -qsE '^(x|undriven|full_case|parallel_case)\b' $(1)/findings.txt; then echo dont_care; else echo free; fi)" \
	  "coarse_cells: true" \
	  "clock: [$(call quoted-list,$(6))]" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "threads: $(TOOL_THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || (tail -12 run.log; false)
	tail -1 $(1)/run.log
endef

# $(call prove-netlists,WORK,TOP,GOLDEN,CANDIDATE,LIBERTY,CLOCKS)
# A layout netlist against the synthesized one, register by register:
# layout keeps every register's name and only sizes, buffers, swaps the
# flops for scan flops and stitches the chains, which scan held off hides
define prove-netlists
	rm -rf $(1) && mkdir -p $(1)/in
	python3 $(TOOLS_DIR)drop_port.py $(3) scan_out $(1)/in/golden.v
	python3 $(TOOLS_DIR)drop_port.py $(4) scan_out $(1)/in/candidate.v
	printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/candidate.v']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(call quoted-list,$(5))]" \
	  "clock: [$(call quoted-list,$(6))]" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "control_rule: off" \
	  "ignored_cells: [$(call quoted-list,TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL)]" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "threads: $(TOOL_THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || (tail -12 run.log; false)
	tail -1 $(1)/run.log
endef
EQUIV_BUDGET ?= 600
comma := ,
quoted-list = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,SEED,LOG): compiles and runs at once, in four
# states; fails on $error or a failed assertion
define simulate
	$(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || (tail -20 $(4); false)
endef
