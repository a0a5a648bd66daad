# =============================================================================
# checks.mk    Mode switch, four-state and scan flush simulations
# =============================================================================

CHECKS_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/..)
include $(CHECKS_ROOT)/tools/checks_tools.mk

CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_FLOW    ?= $(CHECKS_ROOT)/build/flow
CHECKS_RESULTS  = $(CHECKS_FLOW)/results/asap7/ll_port/base
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7

.PHONY: checks test-checks modeswitch modeswitch-netlist test-modeswitch xprop xprop-netlist test-xprop \
  test-xprop-netlist scanflush test-scanflush test-checks-period

checks: modeswitch modeswitch-netlist xprop xprop-netlist scanflush
test-checks: test-modeswitch test-xprop test-xprop-netlist test-scanflush test-checks-period

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

CHECKS_JSON   ?= $(CHECKS_ROOT)/design.json
CHECKS_RTL    := $(addprefix $(CHECKS_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_JSON)"))["files"]))'))
CHECKS_BENCH  := $(addprefix $(CHECKS_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_JSON)"))["bench"]["files"]))'))
CHECKS_MACROS  = $(CHECKS_ROOT)/tb/fakeregfile_128x64.sv
CHECKS_TB_TOP := $(shell python3 -c 'import json; print(json.load(open("$(CHECKS_JSON)"))["bench"]["top"])')

# The RTL instantiates RVT cells in its clock and gate wrappers. The kit
# models RVT alone, so netlists get LVT and SLVT copies under their names.
# The kit's own dff.v would define its flops twice.
CHECKS_KIT       = $(CHECKS_PLATFORM)/verilog/stdcell
CHECKS_KIT_FILES = $(wildcard $(CHECKS_KIT)/asap7sc7p5t_*.v) $(CHECKS_KIT)/empty.v
CHECKS_CELLS     = $(CHECKS_BUILD)/cells

$(CHECKS_BUILD)/rtl_cells.f: $(CHECKS_KIT_FILES)
	mkdir -p $(dir $@)
	printf '%s\n' $^ > $@

$(CHECKS_CELLS)/cells.f: $(CHECKS_KIT_FILES)
	rm -rf $(CHECKS_CELLS) && mkdir -p $(CHECKS_CELLS)
	$(foreach file,$^,\
	  cp $(file) $(CHECKS_CELLS)/ && \
	  $(foreach vt,L SL,sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(vt)/g' $(file) > $(CHECKS_CELLS)/$(vt)_$(notdir $(file)) &&) true$(newline))
	ls $(CHECKS_CELLS)/*.v > $@

# $(call file-list,FILE,SOURCES)
define file-list
	mkdir -p $(dir $(1))
	printf '%s\n' $(2) > $(1)
endef

define newline


endef

# -----------------------------------------------------------------------------
# Core clock period
# -----------------------------------------------------------------------------

# The four-state bench drives core_clk at +core_period_ps. In the mode switch
# the bench drives it, at +period_ns in the grade's copy, which alone reads
# that plusarg.
CHECKS_CORE_PERIOD_PS ?= 1000
CHECKS_CORE_PERIOD_NS  = $(shell awk 'BEGIN { printf "%g", $(CHECKS_CORE_PERIOD_PS) / 1000 }')
CHECKS_CORE_PLUSARGS   = +core_period_ps=$(CHECKS_CORE_PERIOD_PS) +period_ns=$(CHECKS_CORE_PERIOD_NS)

# $(call check-core-period,LOG): the one core_clk line of a run must give
# CHECKS_CORE_PERIOD_PS
define check-core-period
	applied="$$(sed -n 's/^core_clk period \([0-9.]*\) ps$$/\1/p' $(1))"; \
	asked="$$(awk 'BEGIN { printf "%.1f", $(CHECKS_CORE_PERIOD_PS) }')"; \
	test "$$applied" = "$$asked" || { grep "^core_clk period" $(1); \
	  echo "core_clk ran at $${applied:-no single period} ps, $$asked ps asked, in $(1)"; false; }
	grep "^core_clk period" $(1)
endef

# -----------------------------------------------------------------------------
# Mode switch under retraining
# -----------------------------------------------------------------------------

# The bench's rate change, full to reduced and back, with the link clock
# probed at the glitch-free mux output. A second simulation sweeps rst_core_n
# alone over one phy_lo period against the phase of phy_hi at reduced rate,
# with the same probe (reset_sweep_tb.sv).
MODESWITCH_BUILD    = $(CHECKS_BUILD)/modeswitch
MODESWITCH_TB       = $(CHECKS_DIR)/modeswitch/modeswitch_tb.sv
MODESWITCH_RESET_TB = $(CHECKS_DIR)/modeswitch/reset_sweep_tb.sv

# $(call modeswitch-reset-sweep,CELL_LIST,FILE_LIST,LOG): the sweep passes
# only with its verdict line, and runs at the asked core_clk period
define modeswitch-reset-sweep
	$(call check-simulate,$(1) $(2),modeswitch_reset_tb,$(3),$(CHECKS_CORE_PLUSARGS))
	grep -E "^reset sweep|^link clock|FIGURE" $(3)
	grep -q "^RESET SWEEP PASS$$" $(3) || (echo "no verdict in $(3)"; false)
	$(call check-core-period,$(3))
endef

modeswitch: $(CHECKS_BUILD)/rtl_cells.f
	$(call file-list,$(MODESWITCH_BUILD)/rtl/files.f,$(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_BENCH) \
	  $(CHECKS_DIR)/modeswitch/link_clock_rtl.sv $(MODESWITCH_TB))
	$(call check-simulate,$< $(MODESWITCH_BUILD)/rtl/files.f,modeswitch_tb,$(MODESWITCH_BUILD)/rtl/run.log,\
	  +test=rate_change $(CHECKS_CORE_PLUSARGS))
	grep FIGURE $(MODESWITCH_BUILD)/rtl/run.log
	$(call check-core-period,$(MODESWITCH_BUILD)/rtl/run.log)
	$(call file-list,$(MODESWITCH_BUILD)/rtl_reset/files.f,$(CHECKS_RTL) $(CHECKS_MACROS) \
	  $(CHECKS_DIR)/modeswitch/link_clock_rtl.sv $(MODESWITCH_RESET_TB))
	$(call modeswitch-reset-sweep,$<,$(MODESWITCH_BUILD)/rtl_reset/files.f,$(MODESWITCH_BUILD)/rtl_reset/run.log)

# Any netlist of the flow, the synthesized one by default:
#   make modeswitch-netlist MODESWITCH_NETLIST=build/flow/results/asap7/ll_port/base/6_final.v
MODESWITCH_NETLIST ?= $(CHECKS_FLOW)/synth/ll_port.v
MODESWITCH_TAG      = $(notdir $(patsubst %/,%,$(dir $(abspath $(MODESWITCH_NETLIST)))))_$(basename $(notdir $(MODESWITCH_NETLIST)))
MODESWITCH_NET_DIR  = $(MODESWITCH_BUILD)/$(MODESWITCH_TAG)

modeswitch-netlist: $(CHECKS_CELLS)/cells.f
	test -f $(MODESWITCH_NETLIST) || (echo "no netlist $(MODESWITCH_NETLIST)"; false)
	mkdir -p $(MODESWITCH_NET_DIR)
	python3 $(CHECKS_DIR)/modeswitch/find_link_clock.py $(MODESWITCH_NETLIST) --out $(MODESWITCH_NET_DIR)/link_clock_tap.sv
	$(call file-list,$(MODESWITCH_NET_DIR)/files.f,$(abspath $(MODESWITCH_NETLIST)) $(CHECKS_MACROS) $(CHECKS_BENCH) \
	  $(MODESWITCH_NET_DIR)/link_clock_tap.sv $(MODESWITCH_TB))
	$(call check-simulate,$< $(MODESWITCH_NET_DIR)/files.f,modeswitch_tb,$(MODESWITCH_NET_DIR)/run.log,\
	  +test=rate_change $(CHECKS_CORE_PLUSARGS))
	grep FIGURE $(MODESWITCH_NET_DIR)/run.log
	$(call check-core-period,$(MODESWITCH_NET_DIR)/run.log)
	$(call file-list,$(MODESWITCH_NET_DIR)/reset/files.f,$(abspath $(MODESWITCH_NETLIST)) $(CHECKS_MACROS) \
	  $(MODESWITCH_NET_DIR)/link_clock_tap.sv $(MODESWITCH_RESET_TB))
	$(call modeswitch-reset-sweep,$<,$(MODESWITCH_NET_DIR)/reset/files.f,$(MODESWITCH_NET_DIR)/reset/run.log)

# A plain select mux in place of the glitch-free one must fail, and so must
# the reset sweep with the mux that took rst_core_n as an asynchronous set and
# clear
test-modeswitch: $(CHECKS_BUILD)/rtl_cells.f
	$(call file-list,$(MODESWITCH_BUILD)/plain_mux/files.f,$(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_BENCH) \
	  $(CHECKS_DIR)/modeswitch/link_clock_rtl.sv $(MODESWITCH_TB) $(CHECKS_DIR)/cases/modeswitch_plain_mux.sv)
	$(call check-simulate-fails,$< $(MODESWITCH_BUILD)/plain_mux/files.f,modeswitch_plain_mux,\
	  $(MODESWITCH_BUILD)/plain_mux/run.log,+test=rate_change $(CHECKS_CORE_PLUSARGS),link clock phases shorter than)
	grep -q "ll_clkgen.sv$$" $(MODESWITCH_BUILD)/plain_mux/files.f || (echo "no ll_clkgen.sv among the RTL to replace"; false)
	$(call file-list,$(MODESWITCH_BUILD)/async_reset/files.f,$(filter-out %/ll_clkgen.sv,$(CHECKS_RTL)) \
	  $(CHECKS_DIR)/modeswitch/clkgen_async_reset.sv $(CHECKS_MACROS) $(CHECKS_DIR)/modeswitch/link_clock_rtl.sv \
	  $(MODESWITCH_RESET_TB))
	$(call check-simulate-fails,$< $(MODESWITCH_BUILD)/async_reset/files.f,modeswitch_reset_tb,\
	  $(MODESWITCH_BUILD)/async_reset/run.log,$(CHECKS_CORE_PLUSARGS),cases with link clock phases shorter than)

# -----------------------------------------------------------------------------
# Four states after reset
# -----------------------------------------------------------------------------

XPROP_BUILD = $(CHECKS_BUILD)/xprop

xprop: $(CHECKS_BUILD)/rtl_cells.f
	$(call file-list,$(XPROP_BUILD)/rtl/files.f,$(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_DIR)/xprop/xprop_tb.sv)
	$(call check-simulate,$< $(XPROP_BUILD)/rtl/files.f,xprop_tb,$(XPROP_BUILD)/rtl/run.log,$(CHECKS_CORE_PLUSARGS))
	grep -E "^(link|FIGURE)" $(XPROP_BUILD)/rtl/run.log
	$(call check-core-period,$(XPROP_BUILD)/rtl/run.log)

# Any netlist of the flow, the synthesized one by default:
#   make xprop-netlist XPROP_NETLIST=build/flow/final/ll_port.v
# Every flop of a netlist starts unknown, so scan flops, the clock-mux
# control flops and storage without reset show here what the RTL hides.
XPROP_NETLIST ?= $(CHECKS_FLOW)/synth/ll_port.v
XPROP_TAG      = $(notdir $(patsubst %/,%,$(dir $(abspath $(XPROP_NETLIST)))))_$(basename $(notdir $(XPROP_NETLIST)))
XPROP_NET_DIR  = $(XPROP_BUILD)/$(XPROP_TAG)

xprop-netlist: $(CHECKS_CELLS)/cells.f
	test -f $(XPROP_NETLIST) || (echo "no netlist $(XPROP_NETLIST)"; false)
	$(call file-list,$(XPROP_NET_DIR)/files.f,$(abspath $(XPROP_NETLIST)) $(CHECKS_MACROS) $(CHECKS_DIR)/xprop/xprop_tb.sv)
	$(call check-simulate,$< $(XPROP_NET_DIR)/files.f,xprop_tb,$(XPROP_NET_DIR)/run.log,$(CHECKS_CORE_PLUSARGS))
	grep -E "^(link|unknown|note|FIGURE)" $(XPROP_NET_DIR)/run.log
	grep -q "^XPROP PASS" $(XPROP_NET_DIR)/run.log || (echo "no verdict in $(XPROP_NET_DIR)/run.log"; false)
	$(call check-core-period,$(XPROP_NET_DIR)/run.log)

# A unit left out of reset must fail
test-xprop: $(CHECKS_BUILD)/rtl_cells.f
	$(call file-list,$(XPROP_BUILD)/reset_off/files.f,$(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_DIR)/xprop/xprop_tb.sv \
	  $(CHECKS_DIR)/cases/xprop_egress_reset_off.sv)
	$(call check-simulate-fails,$< $(XPROP_BUILD)/reset_off/files.f,xprop_egress_reset_off,\
	  $(XPROP_BUILD)/reset_off/run.log,$(CHECKS_CORE_PLUSARGS),unknown control output)

# The core reset synchronizer of a netlist copy never asserts, so the core
# domain keeps its unknown start
XPROP_RESET_OFF = $(XPROP_BUILD)/core_reset_off

test-xprop-netlist: $(CHECKS_CELLS)/cells.f
	test -f $(XPROP_NETLIST) || (echo "no netlist $(XPROP_NETLIST)"; false)
	mkdir -p $(XPROP_RESET_OFF)
	python3 $(CHECKS_DIR)/xprop/tie_resets.py $(XPROP_NETLIST) 'u_rstgen.u_core_sync.*' --out $(XPROP_RESET_OFF)/ll_port.v
	$(call file-list,$(XPROP_RESET_OFF)/files.f,$(XPROP_RESET_OFF)/ll_port.v $(CHECKS_MACROS) $(CHECKS_DIR)/xprop/xprop_tb.sv)
	$(call check-simulate-fails,$< $(XPROP_RESET_OFF)/files.f,xprop_tb,$(XPROP_RESET_OFF)/run.log,$(CHECKS_CORE_PLUSARGS),\
	  fab_rx_vld x)

# A run given 910 ps where 909 ps is asked must fail on its period line
# alone
XPROP_PERIOD_OFF = $(CHECKS_BUILD)/xprop_period_off

test-checks-period: $(CHECKS_BUILD)/rtl_cells.f
	mkdir -p $(XPROP_PERIOD_OFF)
	if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk xprop XPROP_BUILD=$(XPROP_PERIOD_OFF) \
	     CHECKS_CORE_PERIOD_PS=909 CHECKS_CORE_PLUSARGS=+core_period_ps=910 > $(XPROP_PERIOD_OFF)/make.log 2>&1; then \
	  echo "xprop passed with core_clk at 910 ps, 909 ps asked"; false; fi
	grep -q "^XPROP PASS" $(XPROP_PERIOD_OFF)/rtl/run.log || (echo "xprop failed before its period check"; false)
	grep "^core_clk ran at 910.0 ps, 909.0 ps asked" $(XPROP_PERIOD_OFF)/make.log

# -----------------------------------------------------------------------------
# Scan flush through every chain
# -----------------------------------------------------------------------------

# The chains are stitched after the first global placement. The netlist is
# written from the newer of the placed databases, or given:
#   make scanflush SCAN_NETLIST=FILE
SCAN_BUILD   = $(CHECKS_BUILD)/scanflush
SCAN_DB     ?= $(firstword $(shell ls -t $(CHECKS_RESULTS)/3_place.odb $(CHECKS_RESULTS)/3_3_place_gp.odb 2>/dev/null))
SCAN_PLACED  = $(SCAN_BUILD)/placed.v
SCAN_NETLIST ?= $(SCAN_PLACED)
SCAN_LEFS    = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_PLATFORM)/lef/fakeregfile_128x64.lef
SCAN_TB      = $(CHECKS_DIR)/scanflush/scanflush_tb.sv

# Chain lists and runs of each netlist apart, since the tree and repair
# stages reorder and buffer the chains
SCAN_TAG     = $(notdir $(patsubst %/,%,$(dir $(abspath $(SCAN_NETLIST)))))_$(basename $(notdir $(SCAN_NETLIST)))
SCAN_RUN     = $(SCAN_BUILD)/$(SCAN_TAG)

$(SCAN_PLACED): $(SCAN_DB)
	test -n "$(SCAN_DB)" || (echo "no 3_place.odb or 3_3_place_gp.odb in $(CHECKS_RESULTS)"; false)
	mkdir -p $(dir $@)
	$(call check-write-netlist,$(SCAN_DB),$@,$(SCAN_LEFS),$(SCAN_BUILD)/write_netlist.log)

$(SCAN_RUN)/chains.txt: $(SCAN_NETLIST) $(CHECKS_DIR)/scanflush/scan_chains.py
	mkdir -p $(dir $@)
	python3 $(CHECKS_DIR)/scanflush/scan_chains.py $< --out $@ --bypass 5 --bypass-out $(SCAN_RUN)/bypass.v \
	  > $(SCAN_RUN)/chains.log
	tail -3 $(SCAN_RUN)/chains.log

scanflush: $(CHECKS_CELLS)/cells.f $(SCAN_RUN)/chains.txt
	$(call file-list,$(SCAN_RUN)/good/files.f,$(abspath $(SCAN_NETLIST)) $(CHECKS_MACROS) $(SCAN_TB))
	$(call check-simulate,$< $(SCAN_RUN)/good/files.f,scanflush_tb,$(SCAN_RUN)/good/run.log,+chains=$(SCAN_RUN)/chains.txt)
	grep -E "^chain|FIGURE" $(SCAN_RUN)/good/run.log

# One flop of chain 5 bypassed in a copy of the netlist must fail against
# the chain list of the original
test-scanflush: $(CHECKS_CELLS)/cells.f $(SCAN_RUN)/chains.txt
	$(call file-list,$(SCAN_RUN)/bypass/files.f,$(SCAN_RUN)/bypass.v $(CHECKS_MACROS) $(SCAN_TB))
	$(call check-simulate-fails,$< $(SCAN_RUN)/bypass/files.f,scanflush_tb,$(SCAN_RUN)/bypass/run.log,\
	  +chains=$(SCAN_RUN)/chains.txt,15 of 16 chains flushed)

# -----------------------------------------------------------------------------
# One bench run on the sources under CHECKS_ROOT
# -----------------------------------------------------------------------------

# BENCH_TEST names the run, which passes when the bench prints BENCH PASS and
# no BENCH FAIL, and the simulator ends without an error. BENCH_PLUSARGS
# follow +test. bench-run-fails is the bad case: the run must fail so, with
# BENCH_MISS in its log. Its design assertions are off, so that the failure is
# the bench's.
BENCH_TEST     ?= apb
BENCH_MISS     ?=
BENCH_PLUSARGS ?=
BENCH_RUN       = $(CHECKS_BUILD)/bench_$(BENCH_TEST)

.PHONY: bench-run bench-run-fails

bench-run: $(CHECKS_BUILD)/rtl_cells.f
	$(call file-list,$(BENCH_RUN)/files.f,$(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_BENCH))
	$(call check-simulate,$< $(BENCH_RUN)/files.f,$(CHECKS_TB_TOP),$(BENCH_RUN)/run.log,+test=$(BENCH_TEST) $(BENCH_PLUSARGS))
	grep -q "^BENCH PASS$$" $(BENCH_RUN)/run.log && ! grep -q "^BENCH FAIL$$" $(BENCH_RUN)/run.log \
	  || (grep -E "ERROR|BENCH" $(BENCH_RUN)/run.log | tail -20; false)
	echo "bench run $(BENCH_TEST) passed on $(CHECKS_ROOT)"

bench-run-fails: $(CHECKS_BUILD)/rtl_cells.f
	$(if $(BENCH_MISS),,$(error give BENCH_MISS, the message that the run must fail with))
	$(call file-list,$(BENCH_RUN)/files.f,$(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_BENCH))
	if $(call check-sim-command,$< $(BENCH_RUN)/files.f,$(CHECKS_TB_TOP),,+test=$(BENCH_TEST) --no-assert) \
	     > $(BENCH_RUN)/run.log 2>&1 && grep -q "^BENCH PASS$$" $(BENCH_RUN)/run.log \
	     && ! grep -q "^BENCH FAIL$$" $(BENCH_RUN)/run.log; then \
	  echo "bench run $(BENCH_TEST) passed on $(CHECKS_ROOT)"; false; fi
	grep -q "$(BENCH_MISS)" $(BENCH_RUN)/run.log || (grep -E "ERROR|BENCH" $(BENCH_RUN)/run.log | tail -20; \
	  echo "bench run $(BENCH_TEST) failed without: $(BENCH_MISS)"; false)
	grep -m 3 "$(BENCH_MISS)" $(BENCH_RUN)/run.log
