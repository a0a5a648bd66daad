# =============================================================================
# flow.mk    Synthesis, layout and hand-off views of ll_port
# =============================================================================

# Each stage keeps its database and runs again only when the content of its
# own inputs changes or an earlier stage has run again.

LL_PORT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef TOOLS_DIR
include $(LL_PORT_ROOT)/tools/tools.mk
endif

FLOW_BUILD   ?= $(LL_PORT_ROOT)/build/flow
FLOW_STAMPS   = $(FLOW_BUILD)/stamps
FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/ll_port/base
FLOW_LOGS     = $(FLOW_BUILD)/logs/asap7/ll_port/base
FLOW_VIEWS    = $(FLOW_BUILD)/views
SYNTH_DIR     = $(FLOW_BUILD)/synth
NETLIST       = $(SYNTH_DIR)/ll_port.v
SIZE_MK       = $(FLOW_BUILD)/size.mk
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7

# RTL sources as design.json lists them
DESIGN_JSON    ?= $(LL_PORT_ROOT)/design.json
DESIGN_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CONSTRAINTS    := $(wildcard $(LL_PORT_ROOT)/constraints/*.sdc)

# The grade's settings and constraints. A faster grade gives its own; its
# mode files are constraints/NAME_MODE.sdc.
FLOW_CONFIG        ?= $(LL_PORT_ROOT)/flow/config.mk
FLOW_SDC           ?= $(LL_PORT_ROOT)/constraints/ll_port_flow.sdc
export LL_SDC_NAME ?= ll_port

# Cells, taps and macros over the core after the scan swap
FLOW_UTILIZATION ?= 0.52

# The platform sets its own dont-use list, which the command line replaces.
# DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
  LL_PORT_ROOT=$(LL_PORT_ROOT) LL_PORT_NETLIST=$(NETLIST) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LAYOUT_VARIABLES)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(FLOW_STAMPS)/NAME.sum changes its time only when the listed files change
# their content. Sign-off runs of several designs may check one stamp at
# once, so each writes its own temporary file.
define content-stamp
$(FLOW_STAMPS)/$(1).sum: $(3) FORCE
	@mkdir -p $(FLOW_STAMPS)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

FLOW_SHARED = $(sort $(LL_PORT_ROOT)/flow/config.mk $(FLOW_CONFIG)) $(CONSTRAINTS)

$(eval $(call content-stamp,synth,$(addprefix $(LL_PORT_ROOT)/,$(DESIGN_SOURCES)) \
  $(LL_PORT_ROOT)/tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call content-stamp,floorplan,$(NETLIST) $(FLOW_SHARED) \
  $(addprefix $(LL_PORT_ROOT)/flow/,size.tcl floorplan.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl pdn_feeds.tcl monitor.tcl layer_rc.tcl),\
  $(FLOW_STAMPS)/synth.done))
$(eval $(call content-stamp,place,$(FLOW_SHARED) $(addprefix $(LL_PORT_ROOT)/flow/,pins.tcl pins_release_1_1.tcl pins_c.tcl scan_stitch.tcl spares.tcl)))
$(eval $(call content-stamp,cts,$(FLOW_SHARED) $(addprefix $(LL_PORT_ROOT)/flow/,cts_pre.tcl cts_post.tcl scan_reorder.tcl)))
$(eval $(call content-stamp,route,$(FLOW_SHARED) $(LL_PORT_ROOT)/tools/route_repair.tcl))
$(eval $(call content-stamp,final,$(FLOW_SHARED) $(LL_PORT_ROOT)/flow/layer_rc.tcl))

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place place-global cts route-global route final gds views

synth: $(FLOW_STAMPS)/synth.done
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sum
	$(call synthesize,$(SYNTH_DIR),ll_port,$(addprefix $(LL_PORT_ROOT)/,$(DESIGN_SOURCES)),$(FLOW_SDC))
	touch $@

# The area that the netlist needs against the frozen outline, then the
# flow's floorplan steps
floorplan: $(FLOW_STAMPS)/floorplan.done
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sum
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	LL_PORT_NETLIST=$(NETLIST) LL_SIZE_OUT=$(SIZE_MK) LL_UTILIZATION=$(FLOW_UTILIZATION) LL_ASPECT=1.4 \
	LL_CORE_MARGIN=2.16 LL_NONSCAN_FLOPS="u_clkgen.* *.rst_stage*" \
	LL_SIZE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" \
	$(call layout-script,$(LL_PORT_ROOT)/flow/size.tcl,$(FLOW_LOGS)/0_size.log)
	tail -1 $(FLOW_LOGS)/0_size.log
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

# Static drop of the floorplan's grid with release 1.1's power: 7.05 mW a
# macro and 17.0 mW of logic (run r11), at SS
DROP_MACRO_MW ?= 7.05
DROP_LOGIC_MW ?= 17.0
.PHONY: drop-estimate
drop-estimate: $(FLOW_STAMPS)/floorplan.done
	mkdir -p $(FLOW_BUILD)/drop
	LL_DB=$(FLOW_RESULTS)/2_floorplan.odb LL_LEFS="$(FLOW_LEFS)" LL_LIBS="$(FLOW_SS_LIBS)" LL_PORT_ROOT=$(LL_PORT_ROOT) \
	LL_DROP_MACRO_MW=$(DROP_MACRO_MW) LL_DROP_LOGIC_MW=$(DROP_LOGIC_MW) LL_DROP_VOLTS=0.63 LL_DROP_LIMIT_PCT=3.0 \
	LL_DROP_OUT=$(FLOW_BUILD)/drop \
	$(call layout-script,$(LL_PORT_ROOT)/flow/drop_estimate.tcl,$(FLOW_LOGS)/2_drop_estimate.log)
	grep -h "^feeds:" $(FLOW_LOGS)/2_4_floorplan_pdn.log
	grep -E "^(PASS|FAIL) drop|^drop estimate:" $(FLOW_LOGS)/2_drop_estimate.log

# Placement through global placement alone, for CI
place-global: $(FLOW_STAMPS)/place-global.done
$(FLOW_STAMPS)/place-global.done: $(FLOW_STAMPS)/place.sum $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# The legalized placement, with its DEF and netlist for early sign-off and
# equivalence
place: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/placed-views.done
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place-global.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

cts: $(FLOW_STAMPS)/cts.done
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.sum $(FLOW_STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# Global routing alone, then detailed routing. With CONGESTION_GATE set,
# detailed routing starts only when the overflow map passes.
route-global: $(FLOW_STAMPS)/route-global.done
$(FLOW_STAMPS)/route-global.done: $(FLOW_STAMPS)/route.sum $(FLOW_STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

route: $(FLOW_STAMPS)/route.done
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route-global.done
	$(if $(CONGESTION_GATE),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) congestion)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

final: $(FLOW_STAMPS)/final.done
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.sum $(FLOW_STAMPS)/route.done
	$(ORFS) do-finish
	touch $@

gds: $(FLOW_STAMPS)/gds.done
$(FLOW_STAMPS)/gds.done: $(FLOW_STAMPS)/final.done
	$(ORFS) do-gds
	touch $@

# -----------------------------------------------------------------------------
# Hold ECO on the routed block
# -----------------------------------------------------------------------------

# Each sign-off mode is timed alone at FF and SS on the extracted routes. The
# hold endpoints under the margin at FF get delay buffers beside their pins,
# and only those cells and nets are placed and routed again.
ECO_DIR    = $(FLOW_BUILD)/eco
ECO_PREFIX = $(ECO_DIR)/7_eco
ECO_MODES  = full reduced shift

# The final layout, which sign-off, the own checks and the views read. The
# netlist has no physical cells, and the parasitics are those that the timing
# at SS reads.
FINAL_DIR     = $(FLOW_BUILD)/final
FINAL_ODB     = $(FINAL_DIR)/ll_port.odb
FINAL_DEF     = $(FINAL_DIR)/ll_port.def
FINAL_GDS     = $(FINAL_DIR)/ll_port.gds
FINAL_NETLIST = $(FINAL_DIR)/ll_port.v
FINAL_SPEF    = $(FINAL_DIR)/ll_port.spef

# A variable of the flow as its own makefiles set it
orfs-value = $(filter-out $(1):,$(shell $(ORFS) print-$(1)))

$(eval $(call content-stamp,eco,$(CONSTRAINTS) $(LL_PORT_ROOT)/flow/eco_hold.tcl))

# Margin and buffer delay in ps; a BUFx2 adds about 10 ps at FF
$(FLOW_STAMPS)/eco.done: export LL_ECO_MARGIN             = 8
$(FLOW_STAMPS)/eco.done: export LL_ECO_BUFFER             = BUFx2_ASAP7_75t_R
$(FLOW_STAMPS)/eco.done: export LL_ECO_BUFFER_DELAY       = 8
$(FLOW_STAMPS)/eco.done: export LL_ECO_SDC                = $(FLOW_RESULTS)/6_final.sdc
$(FLOW_STAMPS)/eco.done: export LL_PORT_ROOT             := $(LL_PORT_ROOT)
$(FLOW_STAMPS)/eco.done: export LL_PLATFORM               = $(PLATFORM_DIR)
$(FLOW_STAMPS)/eco.done: export LL_LEFS                   = $(FLOW_LEFS)
$(FLOW_STAMPS)/eco.done: export LL_FILL_CELLS             = $(call orfs-value,FILL_CELLS)
$(FLOW_STAMPS)/eco.done: export LL_FAST_LIBS              = $(call orfs-value,FAST_LIB_FILES)
$(FLOW_STAMPS)/eco.done: export LL_SLOW_LIBS              = $(call orfs-value,SLOW_LIB_FILES)
$(FLOW_STAMPS)/eco.done: export LL_MIN_ROUTING_LAYER      = $(call orfs-value,MIN_ROUTING_LAYER)
$(FLOW_STAMPS)/eco.done: export LL_MAX_ROUTING_LAYER      = $(call orfs-value,MAX_ROUTING_LAYER)
$(FLOW_STAMPS)/eco.done: export LL_MIN_CLK_ROUTING_LAYER  = $(call orfs-value,MIN_CLK_ROUTING_LAYER)

.PHONY: eco
eco: $(FLOW_STAMPS)/eco.done
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.sum $(FLOW_STAMPS)/gds.done
	rm -f $(FINAL_DIR)/ll_port.*
	$(call hold-eco,$(LL_PORT_ROOT)/flow/eco_hold.tcl,$(FLOW_RESULTS)/6_final.odb,$(ECO_PREFIX),$(ECO_MODES))
	$(ORFS) RESULTS_DIR=$(ECO_DIR) OBJECTS_DIR=$(ECO_DIR)/objects do-klayout_tech do-klayout
	GDS_ALLOW_EMPTY='$(call orfs-value,GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=ll_port \
	  -rd in_def=$(ECO_PREFIX).def -rd in_files="$(call orfs-value,GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(ECO_PREFIX).gds -rd tech_file=$(ECO_DIR)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_PREFIX).merge.log 2>&1 || (tail -20 $(ECO_PREFIX).merge.log; false)
	! grep -E "^\[ERROR\]|orphan cells:" $(ECO_PREFIX).merge.log
	grep "^eco:" $(ECO_PREFIX).edit.log > $(ECO_PREFIX).rpt
	awk '{ key = sprintf("%-8s %-6s %-6s", $$2, $$3, $$4); if (!(key in rows)) order[++count] = key; \
	       rows[key] = 1; figures[$$1, key] = sprintf("%9.1f %10.1f %7d", $$5, $$6, $$7) } \
	     END { printf "\n%-22s %27s   %27s\n", "", "before", "after"; \
	           printf "%-22s %9s %10s %7s   %9s %10s %7s\n", "mode   corner check", "WNS", "TNS", "failing", "WNS", "TNS", "failing"; \
	           for (i = 1; i <= count; i++) printf "%s %s   %s\n", order[i], figures["before", order[i]], figures["after", order[i]] }' \
	  $(ECO_PREFIX).timing >> $(ECO_PREFIX).rpt
	cat $(ECO_PREFIX).rpt
	$(call eco-clean,$(ECO_PREFIX))
	$(call final-layout,$(ECO_PREFIX))
	touch $@

# The ECO passes with a clean route and every mode met at both corners
define eco-clean
	grep -q "routing violations 0, antenna violations 0$$" $(1).rpt || (echo "eco: the route is not clean"; false)
	awk '$$1 == "after" && $$7 > 0 { print "eco: " $$2 " " $$3 " " $$4 " fails at " $$7 " endpoints"; failed = 1 } \
	     END { exit failed }' $(1).timing
endef

# Copies of 6_final when the ECO added no cell, so that sign-off judges the
# layout that the flow wrote; otherwise the ECO's outputs
define final-layout
	mkdir -p $(FINAL_DIR)
	if grep -q "^eco: buffers 0," $(1).edit.log; then source=$(FLOW_RESULTS)/6_final; else source=$(1); fi; \
	for kind in odb def gds v spef; do cp $$source.$$kind $(FINAL_DIR)/ll_port.$$kind; done; \
	echo "final: $(FINAL_DIR)/ll_port.* copied from $$(basename $$source)" | tee -a $(1).rpt
endef

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The final layout. The views read these files as they stand and never start
# a layout stage, so run the stage that writes them first.
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds

# The sum holds the paths too, so the views follow a new FINAL_ODB even where
# that file is older than they are
$(eval $(call content-stamp,final-views,$(FINAL_ODB) $(FINAL_GDS)))
VIEW_FINAL = $(FLOW_STAMPS)/final-views.sum

VIEW_MODES   = full reduced shift
VIEW_MODELS  = full reduced
VIEW_CORNERS = SS TT FF
VIEW_JOBS   ?= 3
VIEW_LOGS    = $(FLOW_VIEWS)/logs
VIEW_LIBS    = $(FLOW_BUILD)/view_libs
VIEW_SCRIPT  = $(LL_PORT_ROOT)/flow/views.tcl
VIEW_CHECK   = $(LL_PORT_ROOT)/flow/views_check.tcl
VIEW_RULES   = $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_MAKE  := $(firstword $(MAKEFILE_LIST))

VIEW_FILES = $(addprefix $(FLOW_VIEWS)/,ll_port.gds ll_port.lef ll_port.v \
  $(foreach corner,$(VIEW_CORNERS),ll_port_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),ll_port_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODELS),$(foreach corner,$(VIEW_CORNERS),ll_port_$(mode)_$(corner).lib)) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),timing/ll_port_$(mode)_$(corner).rpt)))

# The libraries of one corner as sign-off reads them: four groups of each
# threshold without the later SIMPLE release at FF, the sequential cells from
# the copies below, and the register file's typical view, which the
# constraints derate
view-libs = $(filter-out %_250407.lib.gz,$(foreach vt,R L SL,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib.gz)) \
  $(VIEW_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Run-time copies of the sequential libraries without the condition on the
# clock gates' GCLK arc, as sign-off reads them. With it, a gate whose ENA or
# SE is held at 1 passes no rising edge, and its registers go untimed. Each
# library has ten clock gates.
$(VIEW_LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	awk '!(/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && last ~ /timing_type : combinational_fall;/) { print } { last = $$0 }' $< > $@.new
	test $$(diff $< $@.new | grep -c '^<') -eq 10
	mv $@.new $@

# $(call view-session,VIEW,LOG,VARIABLES): one view in a layout session;
# the command is long, so the log's name stands for it
define view-session
	@mkdir -p $(FLOW_VIEWS)/timing $(VIEW_LOGS)
	@echo "view: $(VIEW_LOGS)/$(2).log"
	@LL_VIEW=$(1) LL_VIEWS=$(FLOW_VIEWS) LL_PORT_ROOT=$(LL_PORT_ROOT) LL_DB=$(FINAL_ODB) \
	LL_LEFS="$(FLOW_LEFS)" LL_RC_RULES=$(VIEW_RULES) $(3) \
	$(call layout-script,$(VIEW_SCRIPT),$(VIEW_LOGS)/$(2).log)
endef

.PHONY: views views-check test-views-check view-files

# Written in parallel sessions, then read back
views:
	+@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(VIEWS_MAKE) -j $(VIEW_JOBS) view-files; \
	$(MAKE) --no-print-directory -f $(VIEWS_MAKE) views-check; \
	echo "views: written and read back in $$(( $$(date +%s) - start )) s"

view-files: $(VIEW_FILES)

$(FLOW_VIEWS)/ll_port.gds: $(VIEW_FINAL)
	mkdir -p $(dir $@)
	cp $(FINAL_GDS) $@

$(FLOW_VIEWS)/ll_port.v: $(VIEW_FINAL) $(VIEW_SCRIPT)
	$(call view-session,netlist,netlist)

# The layout tool's own abstract, which closes the keep-out, is kept beside
# the views as the read-back's bad case
VIEW_OCCUPIED = $(FLOW_BUILD)/view_abstract/ll_port_occupied.lef
$(FLOW_VIEWS)/ll_port.lef: $(VIEW_FINAL) $(VIEW_SCRIPT) $(LL_PORT_ROOT)/flow/abstract.tcl
	$(call view-session,lef,lef,LL_LEF_OCCUPIED=$(VIEW_OCCUPIED))

# ASAP7 has one set of extraction rules, so the three corners share one
# extraction, as in sign-off
$(FLOW_VIEWS)/ll_port_SS.spef: $(VIEW_FINAL) $(VIEW_SCRIPT)
	$(call view-session,spef,spef,LL_SPEF=$@)

$(FLOW_VIEWS)/ll_port_TT.spef $(FLOW_VIEWS)/ll_port_FF.spef: $(FLOW_VIEWS)/ll_port_SS.spef
	cp $< $@

# Constraints and models leave out set_driving_cell; the reports keep it
view-corner = LL_MODE=$(1) LL_CORNER=$(2) LL_SPEF=$(FLOW_VIEWS)/ll_port_$(2).spef LL_LIBS="$(call view-libs,$(2))"

define view-timing
$(FLOW_VIEWS)/$(1): $(VIEW_FINAL) $(VIEW_SCRIPT) $(CONSTRAINTS) $(FLOW_VIEWS)/ll_port_$(3).spef $(call view-libs,$(3))
	$$(call view-session,$(4),$(4)_$(basename $(notdir $(1))),$(call view-corner,$(2),$(3)) LL_REPORT=$(FLOW_VIEWS)/$(1))
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view-timing,ll_port_$(mode).sdc,$(mode),SS,sdc)))
$(foreach mode,$(VIEW_MODELS),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view-timing,ll_port_$(mode)_$(corner).lib,$(mode),$(corner),liberty))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view-timing,timing/ll_port_$(mode)_$(corner).rpt,$(mode),$(corner),timing))))

# -----------------------------------------------------------------------------
# Read-back of the views
# -----------------------------------------------------------------------------

# Each view is read in a session of its own and leaves one verdict line
VIEW_CHECKS = $(addprefix $(FLOW_VIEWS)/check/,abstract.verdict \
  $(foreach mode,$(VIEW_MODELS),$(foreach corner,$(VIEW_CORNERS),liberty_$(mode)_$(corner).verdict)) \
  $(foreach mode,$(VIEW_MODES),sdc_$(mode).verdict) \
  $(foreach corner,$(VIEW_CORNERS),spef_$(corner).verdict))

# $(call read-back,CHECK,PREFIX,VARIABLES): the session's log in PREFIX.log
# and its PASS or FAIL line in PREFIX.verdict, FAIL also where the session
# stops without one
define read-back
	@mkdir -p $(dir $(2))
	@echo "read-back: $(2).log"
	@if LL_CHECK=$(1) LL_LEFS="$(FLOW_LEFS)" LL_LIBS="$(call view-libs,SS)" $(3) \
	   $(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit $(VIEW_CHECK) > $(2).log 2>&1 \
	   && grep -q '^PASS ' $(2).log; then \
	  grep '^PASS ' $(2).log > $(2).verdict; \
	else \
	  grep '^FAIL ' $(2).log > $(2).verdict || echo "FAIL $(notdir $(2)): the session stopped, see $(2).log" > $(2).verdict; \
	fi
endef

VIEW_NETLIST = LL_LEF=$(FLOW_VIEWS)/ll_port.lef LL_NETLIST=$(FLOW_VIEWS)/ll_port.v

views-check:
	rm -f $(VIEW_CHECKS)
	$(MAKE) --no-print-directory -f $(VIEWS_MAKE) -j $(VIEW_JOBS) $(VIEW_CHECKS)
	@cat $(VIEW_CHECKS)
	@! grep -q '^FAIL' $(VIEW_CHECKS)

# The abstract's opening is judged against the keep-out and corridor of the
# layout that it comes from
$(FLOW_VIEWS)/check/abstract.verdict: $(FLOW_VIEWS)/ll_port.lef $(FLOW_VIEWS)/ll_port.v $(VIEW_FINAL) $(call view-libs,SS)
	$(call read-back,abstract,$(basename $@),$(VIEW_NETLIST) LL_DB=$(FINAL_ODB))

$(FLOW_VIEWS)/check/liberty_%.verdict: $(FLOW_VIEWS)/ll_port_%.lib
	$(call read-back,liberty,$(basename $@),LL_MODEL=$< LL_MODE=$(firstword $(subst _, ,$*)))

$(FLOW_VIEWS)/check/sdc_%.verdict: $(FLOW_VIEWS)/ll_port_%.sdc $(FLOW_VIEWS)/ll_port.v
	$(call read-back,sdc,$(basename $@),$(VIEW_NETLIST) LL_SDC=$<)

$(FLOW_VIEWS)/check/spef_%.verdict: $(FLOW_VIEWS)/ll_port_%.spef $(FLOW_VIEWS)/ll_port.v
	$(call read-back,spef,$(basename $@),$(VIEW_NETLIST) LL_SPEF=$<)

# The read-back must fail on a model cut off halfway, on constraints that
# name a missing port and on the layout tool's abstract, which closes the
# keep-out as release 1.0 did
VIEW_BAD = $(FLOW_BUILD)/tests/views_bad
test-views-check: $(FLOW_VIEWS)/ll_port_full_SS.lib $(FLOW_VIEWS)/ll_port.v $(FLOW_VIEWS)/ll_port.lef
	rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)
	head -n $$(( $$(wc -l < $<) / 2 )) $< > $(VIEW_BAD)/ll_port_full_SS.lib
	$(call read-back,liberty,$(VIEW_BAD)/liberty_cut,LL_MODEL=$(VIEW_BAD)/ll_port_full_SS.lib LL_MODE=full)
	$(call read-back,sdc,$(VIEW_BAD)/sdc_missing_port,$(VIEW_NETLIST) LL_SDC=$(LL_PORT_ROOT)/tests/cases/views_missing_port.sdc)
	$(call read-back,abstract,$(VIEW_BAD)/abstract_closed,LL_LEF=$(VIEW_OCCUPIED) LL_NETLIST=$(FLOW_VIEWS)/ll_port.v LL_DB=$(FINAL_ODB))
	cat $(VIEW_BAD)/*.verdict
	grep -q '^FAIL ' $(VIEW_BAD)/liberty_cut.verdict
	grep -q '^FAIL ' $(VIEW_BAD)/sdc_missing_port.verdict
	grep -q '^FAIL .*over the keep-out.*in the corridor other than straps' $(VIEW_BAD)/abstract_closed.verdict
	echo "the read-back failed on all three bad views, as it must"

define newline


endef

# -----------------------------------------------------------------------------
# Placed design: DEF and netlist, checks, equivalence
# -----------------------------------------------------------------------------

FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLOW_SS_LIBS = $(foreach vt,R L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The legalized placement, after the scan swap and before the tree, or any
# layout database given as CHECK_DB
CHECK_STAGE ?= 3_place
CHECK_DB    ?= $(FLOW_RESULTS)/$(CHECK_STAGE).odb
CHECK_LOG   ?= $(FLOW_LOGS)/check_floorplan.log

.PHONY: check-floorplan test-check-floorplan test-check-placed
# The starting utilization is judged on the placement alone
CHECK_UTILIZATION ?= $(FLOW_UTILIZATION)
check-floorplan: $(FLOW_STAMPS)/place.done
	mkdir -p $(dir $(CHECK_LOG))
	CHECK_DB=$(CHECK_DB) CHECK_CONFIG=$(LL_PORT_ROOT)/flow/config.mk CHECK_SPARES_USED=$(CHECK_SPARES_USED) CHECK_MACROS_FROM=$(CHECK_MACROS_FROM) \
	CHECK_UTILIZATION=$(CHECK_UTILIZATION) CHECK_SDC=$(FLOW_SDC) \
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(FLOW_SS_LIBS)" \
	$(call layout-script,$(LL_PORT_ROOT)/scripts/check_floorplan.tcl,$(CHECK_LOG))
	grep -E "^(PASS|FAIL|note)|passed" $(CHECK_LOG)

# The check must fail on a floorplan whose transmit group faces itself and
# whose keep-out is off its place
BAD_CASE = $(LL_PORT_ROOT)/tests/cases/floorplan_bad
test-check-floorplan:
	mkdir -p $(FLOW_BUILD)/tests
	if CHECK_DEF=$(BAD_CASE)/ll_port.def CHECK_CONFIG=$(LL_PORT_ROOT)/flow/config.mk \
	   CHECK_UTILIZATION=$(FLOW_UTILIZATION) CHECK_SDC=$(BAD_CASE)/clocks.sdc \
	   CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(FLOW_SS_LIBS)" \
	   $(PNR_EXE) -threads 1 -no_init -exit $(LL_PORT_ROOT)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/floorplan_bad.log 2>&1; \
	then echo "check_floorplan passed a bad floorplan"; false; fi
	grep -q "^FAIL keepout:" $(FLOW_BUILD)/tests/floorplan_bad.log
	grep -q "^FAIL macro_pins: u_txq" $(FLOW_BUILD)/tests/floorplan_bad.log
	echo "check_floorplan failed on the bad floorplan, as it must"

# The spare section must fail on a copy of the layout that lacks one spare
# and has another resized
.PHONY: test-check-spares
SPARES_BAD    = $(FLOW_BUILD)/tests/spares_bad
SPARES_BAD_DB = $(SPARES_BAD)/ll_port.odb
test-check-spares: $(FLOW_STAMPS)/place.done
	mkdir -p $(SPARES_BAD)
	CHECK_DB=$(CHECK_DB) CHECK_LEFS="$(FLOW_LEFS)" BAD_DB=$(SPARES_BAD_DB) \
	$(call layout-script,$(LL_PORT_ROOT)/tests/cases/spares_bad/spares_bad.tcl,$(SPARES_BAD)/edit.log)
	grep "^spares_bad:" $(SPARES_BAD)/edit.log
	if CHECK_DB=$(SPARES_BAD_DB) CHECK_CONFIG=$(LL_PORT_ROOT)/flow/config.mk CHECK_UTILIZATION="" \
	   CHECK_SDC=$(LL_PORT_ROOT)/constraints/ll_port_flow.sdc CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(FLOW_SS_LIBS)" \
	   $(PNR_EXE) -threads 1 -no_init -exit $(LL_PORT_ROOT)/scripts/check_floorplan.tcl > $(SPARES_BAD)/check.log 2>&1; \
	then echo "check_floorplan passed a layout with a spare missing and one resized"; false; fi
	grep "^FAIL spare" $(SPARES_BAD)/check.log
	grep -q "^FAIL spare_mix: .*has 1 nand2 of 2" $(SPARES_BAD)/check.log
	grep -q "^FAIL spare_mix: .*_inv_1 is INVx3_ASAP7_75t_R" $(SPARES_BAD)/check.log
	echo "check_floorplan failed on the bad spares, as it must"

PLACED_DIR     = $(FLOW_BUILD)/placed
PLACED_DEF     = $(PLACED_DIR)/ll_port.def
PLACED_NETLIST = $(PLACED_DIR)/ll_port.v

.PHONY: placed-views check-placed equivalence
placed-views: $(FLOW_STAMPS)/placed-views.done
$(FLOW_STAMPS)/placed-views.done: $(FLOW_STAMPS)/place.done $(LL_PORT_ROOT)/flow/views.tcl
	mkdir -p $(PLACED_DIR)
	$(foreach kind,def netlist,\
	  LL_VIEW=$(kind) LL_VIEWS=$(PLACED_DIR) LL_PORT_ROOT=$(LL_PORT_ROOT) LL_DB=$(FLOW_RESULTS)/3_place.odb \
	  LL_LEFS="$(FLOW_LEFS)" LL_PLATFORM=$(PLATFORM_DIR) \
	  $(call layout-script,$(LL_PORT_ROOT)/flow/views.tcl,$(FLOW_LOGS)/3_view_$(kind).log)$(newline))
	touch $@

# Constraints that match, endpoints that are timed, legal macros, joined
# supplies
check-placed: $(FLOW_STAMPS)/place.done
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=$(FLOW_SDC) \
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(FLOW_SS_LIBS)" \
	$(call layout-script,$(LL_PORT_ROOT)/scripts/check_placed.tcl,$(FLOW_LOGS)/check_placed.log)
	grep -E "^(PASS|FAIL)|passed" $(FLOW_LOGS)/check_placed.log

# The placed netlist against the RTL, scan held off, in two proofs: the
# synthesized netlist against the RTL, and the placed netlist against the
# synthesized one
FLOW_CLOCKS = core_clk phy_hi phy_lo apb_clk scan_clk
equivalence: $(FLOW_STAMPS)/placed-views.done
	$(call prove-equivalence,$(FLOW_BUILD)/equivalence/synth,ll_port,$(addprefix $(LL_PORT_ROOT)/,$(DESIGN_SOURCES)),\
	  $(NETLIST),$(FLOW_SS_LIBS),$(FLOW_CLOCKS),$(SYNTH_DIR)/stages)
	$(call prove-netlists,$(FLOW_BUILD)/equivalence/placed,ll_port,$(NETLIST),$(PLACED_NETLIST),$(FLOW_SS_LIBS),$(FLOW_CLOCKS))

# A variable's value, for scripts
print-%:
	@echo $($*)

# -----------------------------------------------------------------------------
# Timing by clock and unit
# -----------------------------------------------------------------------------

# $(FLOW_BUILD)/timing/STAGE_MODE_CORNER.rpt for STAGE 3_place, 4_cts,
# 5_route or 6_final, at SS or FF
TIMING_STAGE  ?= 3_place
TIMING_CORNER ?= SS
.PHONY: timing
timing:
	mkdir -p $(FLOW_BUILD)/timing
	$(foreach mode,full reduced shift,\
	  LL_MODE=$(mode) LL_CORNER=$(TIMING_CORNER) LL_DB=$(FLOW_RESULTS)/$(TIMING_STAGE).odb \
	  LL_PORT_ROOT=$(LL_PORT_ROOT) LL_LEFS="$(FLOW_LEFS)" LL_PLATFORM=$(PLATFORM_DIR) \
	  LL_REPORT=$(FLOW_BUILD)/timing/$(TIMING_STAGE)_$(mode)_$(TIMING_CORNER).rpt \
	  $(call layout-script,$(LL_PORT_ROOT)/flow/report_timing.tcl,$(FLOW_LOGS)/timing_$(TIMING_STAGE)_$(mode)_$(TIMING_CORNER).log)$(newline))
	head -20 $(FLOW_BUILD)/timing/$(TIMING_STAGE)_*_$(TIMING_CORNER).rpt

# The placed check must fail on constraints that name a missing port and
# leave most endpoints open
test-check-placed: $(FLOW_STAMPS)/place.done
	mkdir -p $(FLOW_BUILD)/tests
	if CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=$(LL_PORT_ROOT)/tests/cases/placed_bad/ll_port.sdc \
	   CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(FLOW_SS_LIBS)" \
	   $(PNR_EXE) -threads 1 -no_init -exit $(LL_PORT_ROOT)/scripts/check_placed.tcl > $(FLOW_BUILD)/tests/placed_bad.log 2>&1; \
	then echo "check_placed passed bad constraints"; false; fi
	grep -q "^FAIL sdc_matches:" $(FLOW_BUILD)/tests/placed_bad.log
	grep -q "^FAIL unconstrained_endpoints:" $(FLOW_BUILD)/tests/placed_bad.log
	echo "check_placed failed on the bad constraints, as it must"

include $(LL_PORT_ROOT)/flow/congestion.mk
