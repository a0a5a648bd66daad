# =============================================================================
# eco.mk    Functional ECO on the released layout, on spare cells
# =============================================================================

# The Makefile no longer includes this file. Release 1.2 was this metal ECO
# on release 1.1's database, and the block's RTL now carries its change, so
# the stage, its patches and signoff/ll_port_eco.toml run at commit c1d5b38,
# where make eco-layout and make signoff-eco build and sign it off.

# The released design is never edited: the patches go onto a copy of the
# committed project, and the change is made on the released final database.
# The folder follows BUILD where FLOW_BUILD lies under it, and lies inside
# FLOW_BUILD otherwise.
ECO_BUILD   ?= $(if $(filter $(abspath $(BUILD))/%,$(abspath $(FLOW_BUILD))),$(BUILD)/eco,$(FLOW_BUILD)/functional_eco)
ECO_PATCHES ?= $(addprefix $(LL_PORT_ROOT)/eco/,rtl.patch doc.patch bench.patch doc_errata.patch)
ECO_PROJECT  = $(ECO_BUILD)/project
ECO_SYNTH    = $(ECO_BUILD)/synth
ECO_MAP      = $(ECO_BUILD)/map
ECO_FINAL    = $(ECO_BUILD)/final
ECO_STAMPS   = $(ECO_BUILD)/stamps

# The released layout: the hold ECO's final layout, which make builds first
ECO_RELEASE       ?= $(FINAL_DIR)
ECO_RELEASE_SDC   ?= $(FLOW_RESULTS)/6_final.sdc
ECO_RELEASE_BUILD  = $(if $(filter $(FINAL_DIR),$(ECO_RELEASE)),$(FLOW_STAMPS)/eco.done)

# metal leaves every cell in place; base places new cells in free space
ECO_KIND ?= metal

# A spare may lie this far (um, Manhattan) from the pins it serves. 40 um of
# M2 and M3 (8 fF, 1.7 kohm) on a x1 spare output adds about 50 ps at SS, a
# twentieth of the core period, and the groups lie about 30 um apart, so the
# nearest group is always in reach. The timing after the route decides.
ECO_REACH ?= 40

# Loads of one new net, past which spare buffers split it
ECO_FANOUT ?= 17

include $(TOOLS_DIR)eco_tools.mk

ECO_RVT_LIBS = $(wildcard $(foreach group,SEQ INVBUF SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*))

.PHONY: eco-copy eco-synth eco-compare eco-layout eco-check

# -----------------------------------------------------------------------------
# Patched copy and its synthesis
# -----------------------------------------------------------------------------

eco-copy: $(ECO_STAMPS)/copy.done
$(ECO_STAMPS)/copy.done: $(ECO_PATCHES)
	rm -rf $(ECO_PROJECT) && mkdir -p $(ECO_PROJECT) $(ECO_STAMPS)
	$(call patched-tree,eco,HEAD,$(ECO_PROJECT),$(ECO_PATCHES))
	touch $@

# The constraints source their parts by paths from the project's root, so
# the copy is synthesized from its own root, and any line that synthesis
# could not run stops the stage
eco-synth: $(ECO_STAMPS)/synth.done
$(ECO_STAMPS)/synth.done: TOOLS_DIR := $(abspath $(TOOLS_DIR))/
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/copy.done
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_PROJECT) && python3 -c 'import json; print(" ".join("$(abspath $(ECO_PROJECT))/" + f for f in json.load(open("design.json"))["files"]))' > $(abspath $(ECO_SYNTH))/sources.txt
	cd $(ECO_PROJECT) && $(call synthesize,$(abspath $(ECO_SYNTH)),ll_port,$$(cat $(abspath $(ECO_SYNTH))/sources.txt),$(abspath $(ECO_PROJECT))/constraints/ll_port_flow.sdc)
	$(call synthesis-read-sdc,$(ECO_SYNTH))
	touch $@

# -----------------------------------------------------------------------------
# Comparison with the released netlist and mapping onto spare kinds
# -----------------------------------------------------------------------------

eco-compare: $(ECO_STAMPS)/map.done
$(ECO_STAMPS)/map.done: $(ECO_STAMPS)/synth.done $(LL_PORT_ROOT)/scripts/eco_map.py $(ECO_RELEASE_BUILD)
	rm -rf $(ECO_MAP) && mkdir -p $(ECO_MAP)
	python3 $(LL_PORT_ROOT)/scripts/eco_map.py compare --libs $(FLOW_SS_LIBS) \
	  --patched $(ECO_SYNTH)/ll_port.v --released $(ECO_RELEASE)/ll_port.v --def $(ECO_RELEASE)/ll_port.def \
	  --out $(ECO_MAP) --cache $(ECO_BUILD)/liberty.json | tee $(ECO_MAP)/compare.log
	$(call map-to-spares,$(ECO_MAP),$(ECO_RVT_LIBS))
	python3 $(LL_PORT_ROOT)/scripts/eco_map.py plan --libs $(FLOW_SS_LIBS) \
	  --mapped $(ECO_MAP)/mapped.v --out $(ECO_MAP) --cache $(ECO_BUILD)/liberty.json | tee $(ECO_MAP)/plan.log
	touch $@

# -----------------------------------------------------------------------------
# The ECO's logical netlist
# -----------------------------------------------------------------------------

# Release 1.1's synthesized netlist with the plan applied: its gates and
# registers added, its sinks moved to their new nets. This, not the
# resynthesis of the patched RTL, is the synthesized netlist of the ECO's
# sign-off, which proves it equal to the patched RTL and to the ECO's layout.
# The resynthesis builds the receive CRC-16 check's XOR trees anew, and
# sign-off's prover left 29 registers behind them undecided against the
# layout, which keeps release 1.1's trees.
ECO_LOGICAL       = $(ECO_BUILD)/logical
ECO_RELEASE_SYNTH ?= $(NETLIST)

.PHONY: eco-logical
eco-logical: $(ECO_STAMPS)/logical.done
$(ECO_STAMPS)/logical.done: $(ECO_STAMPS)/map.done $(LL_PORT_ROOT)/scripts/eco_netlist.py
	rm -rf $(ECO_LOGICAL) && mkdir -p $(ECO_LOGICAL)
	python3 $(LL_PORT_ROOT)/scripts/eco_netlist.py --synth $(ECO_RELEASE_SYNTH) --final $(ECO_RELEASE)/ll_port.v \
	  --plan $(ECO_MAP)/plan.txt --out $(ECO_LOGICAL)/ll_port.v | tee $(ECO_LOGICAL)/eco_netlist.log
	touch $@

# -----------------------------------------------------------------------------
# Layout: spares wired, changed nets routed, views written
# -----------------------------------------------------------------------------

ECO_OUT = $(ECO_FINAL)/ll_port

$(ECO_STAMPS)/layout.done: export LL_PORT_ROOT             := $(LL_PORT_ROOT)
$(ECO_STAMPS)/layout.done: export LL_PLATFORM               = $(PLATFORM_DIR)
$(ECO_STAMPS)/layout.done: export LL_LEFS                   = $(FLOW_LEFS)
$(ECO_STAMPS)/layout.done: export LL_FAST_LIBS              = $(call orfs-value,FAST_LIB_FILES)
$(ECO_STAMPS)/layout.done: export LL_SLOW_LIBS              = $(call orfs-value,SLOW_LIB_FILES)
$(ECO_STAMPS)/layout.done: export LL_FILL_CELLS             = $(call orfs-value,FILL_CELLS)
$(ECO_STAMPS)/layout.done: export LL_MIN_ROUTING_LAYER      = $(call orfs-value,MIN_ROUTING_LAYER)
$(ECO_STAMPS)/layout.done: export LL_MAX_ROUTING_LAYER      = $(call orfs-value,MAX_ROUTING_LAYER)
$(ECO_STAMPS)/layout.done: export LL_MIN_CLK_ROUTING_LAYER  = $(call orfs-value,MIN_CLK_ROUTING_LAYER)
$(ECO_STAMPS)/layout.done: export LL_ECO_SDC                = $(ECO_RELEASE_SDC)

eco-layout: $(ECO_STAMPS)/layout.done
$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/map.done $(LL_PORT_ROOT)/flow/metal_eco.tcl
	rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL)
	LL_DB=$(ECO_RELEASE)/ll_port.odb LL_ECO_PLAN=$(ECO_MAP)/plan.txt LL_ECO_KIND=$(ECO_KIND) \
	LL_ECO_REACH=$(ECO_REACH) LL_ECO_FANOUT=$(ECO_FANOUT) LL_ECO_OUT=$(ECO_OUT) \
	$(call layout-script,$(LL_PORT_ROOT)/flow/metal_eco.tcl,$(ECO_FINAL)/edit.log)
	grep "^eco:" $(ECO_FINAL)/edit.log > $(ECO_FINAL)/eco.rpt
	grep -q "^eco: routing violations 0$$" $(ECO_FINAL)/eco.rpt || (echo "eco: the route is not clean"; false)
	grep -q "^eco: antenna violations 0$$" $(ECO_FINAL)/eco.rpt || (echo "eco: antenna violations"; false)
	$(ORFS) RESULTS_DIR=$(ECO_FINAL) OBJECTS_DIR=$(ECO_FINAL)/objects do-klayout_tech do-klayout
	GDS_ALLOW_EMPTY='$(call orfs-value,GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=ll_port \
	  -rd in_def=$(ECO_OUT).def -rd in_files="$(call orfs-value,GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(ECO_OUT).gds -rd tech_file=$(ECO_FINAL)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL)/merge.log 2>&1 || (tail -20 $(ECO_FINAL)/merge.log; false)
	! grep -E "^\[ERROR\]|orphan cells:" $(ECO_FINAL)/merge.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-timing
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-check
	cat $(ECO_FINAL)/eco.rpt
	touch $@

# Each mode at FF and SS, before on the released layout and after on the
# ECO's, as the hold ECO times them; any negative slack after fails
ECO_TIMING = $(ECO_FINAL)/timing
.PHONY: eco-timing
eco-timing: export LL_PORT_ROOT := $(LL_PORT_ROOT)
eco-timing: export LL_LEFS       = $(FLOW_LEFS)
eco-timing: export LL_FAST_LIBS  = $(call orfs-value,FAST_LIB_FILES)
eco-timing: export LL_SLOW_LIBS  = $(call orfs-value,SLOW_LIB_FILES)
eco-timing:
	rm -f $(ECO_TIMING).table
	for stage in before after; do for mode in $(ECO_MODES); do for corner in SS FF; do \
	  prefix=$$(test $$stage = before && echo $(ECO_RELEASE)/ll_port || echo $(ECO_OUT)); \
	  env LL_ECO_STEP=time LL_ECO_STAGE=$$stage LL_DB=$$prefix.odb LL_SPEF=$$prefix.spef LL_MODE=$$mode \
	    LL_CORNER=$$corner LL_ECO_TABLE=$(ECO_TIMING).table \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit $(LL_PORT_ROOT)/flow/eco_hold.tcl \
	    > $(ECO_TIMING).$${stage}_$${mode}_$$corner.log 2>&1 || { tail -20 $(ECO_TIMING).$${stage}_$${mode}_$$corner.log; exit 1; }; \
	done; done; done
	awk '{ key = sprintf("%-8s %-6s %-6s", $$2, $$3, $$4); if (!(key in rows)) order[++count] = key; \
	       rows[key] = 1; figures[$$1, key] = sprintf("%9.1f %10.1f %7d", $$5, $$6, $$7) } \
	     END { printf "\n%-22s %27s   %27s\n", "", "before", "after"; \
	           printf "%-22s %9s %10s %7s   %9s %10s %7s\n", "mode   corner check", "WNS", "TNS", "failing", "WNS", "TNS", "failing"; \
	           for (i = 1; i <= count; i++) printf "%s %s   %s\n", order[i], figures["before", order[i]], figures["after", order[i]] }' \
	  $(ECO_TIMING).table >> $(ECO_FINAL)/eco.rpt
	awk '$$1 == "after" && $$5 < 0 { print "eco: " $$2 " " $$3 " " $$4 " slack " $$5 " ps"; failed = 1 } \
	     END { exit failed }' $(ECO_TIMING).table

# The ECO's netlist against the patched synthesis, by signature and by proof
eco-check:
	python3 $(LL_PORT_ROOT)/scripts/eco_map.py check --libs $(FLOW_SS_LIBS) \
	  --patched $(ECO_SYNTH)/ll_port.v --released $(ECO_OUT).v --out $(ECO_MAP) --cache $(ECO_BUILD)/liberty.json | tee -a $(ECO_FINAL)/eco.rpt
	$(call prove-eco,$(ECO_BUILD)/equivalence,ll_port,$(ECO_SYNTH)/ll_port.v,$(ECO_OUT).v,$(FLOW_SS_LIBS),$(FLOW_CLOCKS)) \
	  | tee -a $(ECO_FINAL)/eco.rpt

# The hand-off views of the ECO's layout, written and read back as those of
# the release, in a folder of the ECO's own
.PHONY: eco-views
eco-views: $(ECO_STAMPS)/layout.done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_ITEMS_HELD) views \
	  FINAL_DIR=$(abspath $(ECO_FINAL)) FLOW_VIEWS=$(abspath $(ECO_BUILD))/views FLOW_STAMPS=$(abspath $(ECO_STAMPS))

# The README's picture of the change, doc/figures/eco.png: used spares, gates
# with moved pins and the wires of every net whose routing differs from 1.1
.PHONY: eco-picture
eco-picture: $(ECO_STAMPS)/layout.done
	$(PYTHON_EXE) $(LL_PORT_ROOT)/scripts/eco_picture.py $(ECO_RELEASE)/ll_port.def $(ECO_OUT).def \
	  $(LL_PORT_ROOT)/doc/figures/eco.png \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# The stage must stop on a patch that needs a register kind that no spare
# has, on spares out of reach, the latter with the planted change and a
# reach of 5 um, each run with its own message, and on a synthesis log with
# unread constraints
ECO_TESTS = $(ECO_BUILD)/tests
ECO_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: test-eco
test-eco:
	mkdir -p $(ECO_TESTS)
	if $(ECO_MAKE) ECO_BUILD=$(ECO_TESTS)/async ECO_PATCHES=$(LL_PORT_ROOT)/tests/cases/eco_async_register/rtl.patch \
	   eco-compare > $(ECO_TESTS)/async.log 2>&1; then echo "eco: a patch with an asynchronous register passed"; false; fi
	grep -q "^eco_map: FAIL new cell .* the spares have no such kind" $(ECO_TESTS)/async.log
	if $(ECO_MAKE) ECO_BUILD=$(ECO_TESTS)/reach ECO_PATCHES=$(LL_PORT_ROOT)/tests/cases/eco_planted/rtl.patch ECO_REACH=5 \
	   eco-layout > $(ECO_TESTS)/reach.log 2>&1; then echo "eco: a change with its spares out of reach passed"; false; fi
	grep -q "^eco: FAIL the spares cannot make this change as a metal-only ECO" $(ECO_TESTS)/reach.log
	if $(call synthesis-read-sdc,$(SYNTH_SDC_UNREAD)); then echo "eco: a synthesis with unread constraints passed"; false; fi
	echo "the ECO stage failed on all three bad inputs, as it must"

# The logical netlist must refuse a plan that reads a net which the layout
# added behind a cell other than a buffer (a spare group's tie cell), and one
# that moves a pin of a cell that synthesis did not write (a spare)
.PHONY: test-eco-netlist
test-eco-netlist: $(ECO_RELEASE_BUILD)
	mkdir -p $(ECO_TESTS)
	@for case in tie sink; do \
	  if python3 $(LL_PORT_ROOT)/scripts/eco_netlist.py --synth $(ECO_RELEASE_SYNTH) --final $(ECO_RELEASE)/ll_port.v \
	       --plan $(LL_PORT_ROOT)/tests/cases/eco_netlist_$$case.plan --out $(ECO_TESTS)/netlist_$$case.v \
	       > $(ECO_TESTS)/netlist_$$case.log 2>&1; then \
	    echo "eco: the logical netlist took the bad plan $$case"; exit 1; fi; \
	  grep "^eco_netlist: FAIL" $(ECO_TESTS)/netlist_$$case.log; \
	done
	grep -q "which synthesis did not write and which is no buffer" $(ECO_TESTS)/netlist_tie.log
	grep -q "^eco_netlist: FAIL sink .* is not in the synthesized netlist" $(ECO_TESTS)/netlist_sink.log
	echo "the logical netlist refused both bad plans, as it must"

# The bench's new run for the change (in the apb run) must fail on release
# 1.1's RTL with the bench patch alone, and pass on the patched copy. The
# quiet link restart of the same run must fail on the patched copy with slot
# 2's clock-gate enable inverted in the packer, a control mutant that the
# bench of release 1.1 let through.
ECO_BENCH      = $(ECO_BUILD)/bench
ECO_BENCH_MISS = IRQ_STATUS reads
ECO_BENCH_RUN  = $(MAKE) --no-print-directory -f $(LL_PORT_ROOT)/tests/checks.mk

.PHONY: test-eco-bench
test-eco-bench: $(ECO_STAMPS)/copy.done
	rm -rf $(ECO_BENCH) && mkdir -p $(ECO_BENCH)/released
	git -C $(LL_PORT_ROOT) archive HEAD | tar -x -C $(ECO_BENCH)/released
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_BENCH)/released < $(LL_PORT_ROOT)/eco/bench.patch
	$(ECO_BENCH_RUN) bench-run-fails BENCH_TEST=apb BENCH_MISS="$(ECO_BENCH_MISS)" \
	  CHECKS_ROOT=$(abspath $(ECO_BENCH))/released CHECKS_BUILD=$(abspath $(ECO_BENCH))/released_checks
	$(ECO_BENCH_RUN) bench-run BENCH_TEST=apb CHECKS_ROOT=$(abspath $(ECO_PROJECT)) CHECKS_BUILD=$(abspath $(ECO_BENCH))/patched_checks
	mkdir -p $(ECO_BENCH)/mutant && cp -r $(ECO_PROJECT)/. $(ECO_BENCH)/mutant
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_BENCH)/mutant < $(LL_PORT_ROOT)/tests/cases/eco_slot_gate_mutant.patch
	$(ECO_BENCH_RUN) bench-run-fails BENCH_TEST=apb BENCH_MISS="quiet link restart: CNT_TX_DISCARD went from" \
	  CHECKS_ROOT=$(abspath $(ECO_BENCH))/mutant CHECKS_BUILD=$(abspath $(ECO_BENCH))/mutant_checks
	echo "the change's bench run failed on release 1.1's RTL and passed on the patched RTL, and the quiet restart failed on the mutant, as they must"

# -----------------------------------------------------------------------------
# Sign-off of the ECO
# -----------------------------------------------------------------------------

# The whole sign-off of the ECO's layout from signoff/ll_port_eco.toml, then
# every own check of make signoff on that layout, the RTL checks on the
# patched copy, and the change's bench run on both RTLs
ECO_SIGNOFF_CFG  = signoff/ll_port_eco.toml
ECO_SIGNOFF_ARGS ?=
ECO_SPARES_USED  = $(ECO_FINAL)/spares_used.txt
ECO_ITEMS_HELD   = -o $(FLOW_STAMPS)/eco.done -o $(ECO_STAMPS)/layout.done
ECO_ITEM_VARIABLES = ECO_BUILD=$(abspath $(ECO_BUILD)) FINAL_DIR=$(abspath $(ECO_FINAL)) CHECKS_ROOT=$(abspath $(ECO_PROJECT)) \
  CHECKS_FLOW=$(abspath $(FLOW_BUILD)) CHECKS_BUILD=$(abspath $(ECO_BUILD))/checks \
  CHECK_SPARES_USED=$(abspath $(ECO_SPARES_USED)) CHECK_LOG=$(abspath $(ECO_FINAL))/check_floorplan.log \
  BUILD=$(abspath $(ECO_BUILD))/own
ECO_SIGNOFF_HELD = $(ECO_ITEMS_HELD)
ECO_ITEMS        = $(filter-out signoff-full,$(SIGNOFF_ITEMS))
ECO_ITEM_MAKE    = $(MAKE) --no-print-directory $(ECO_ITEMS_HELD) $(ECO_ITEM_VARIABLES) TOOL_THREADS=$(CHECK_THREADS)
ECO_CHECKS       = test-eco-bench test-eco-netlist
ECO_CHECK_MAKE   = $(ECO_ITEM_MAKE)

.PHONY: eco-design

# The copy's design.json with its paths from the project root
eco-design: $(ECO_BUILD)/design.json
$(ECO_BUILD)/design.json: $(ECO_STAMPS)/copy.done $(LL_PORT_ROOT)/scripts/eco_design.py
	python3 $(LL_PORT_ROOT)/scripts/eco_design.py $(ECO_PROJECT) $@

# Each used spare with the name that it has now
$(ECO_SPARES_USED): $(ECO_STAMPS)/layout.done
	awk '$$1 == "eco:" && $$2 == "spare" && !($$3 in name) { name[$$3] = $$3 } \
	     $$1 == "eco:" && $$3 == "renamed" { name[$$2] = $$4 } \
	     END { for (spare in name) print spare, name[spare] }' $(ECO_FINAL)/eco.rpt | sort > $@
	test -s $@

$(eval $(call derivative-signoff,eco,ECO,eco,$(ECO_STAMPS)/layout.done $(ECO_STAMPS)/logical.done $(ECO_BUILD)/design.json))
signoff-eco: $(ECO_SPARES_USED)
