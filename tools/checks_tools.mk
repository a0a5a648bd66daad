# =============================================================================
# checks_tools.mk    Simulator and router calls of the own checks
# =============================================================================

# Included by tests/checks.mk, which names only the recipes below.

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

CHECK_THREADS ?= 4
CHECK_SEED    ?= 1

# Four states from an unknown start, kit cells without their timing
check-sim-command = $(SIM_EXE) sim $(foreach list,$(1),-f $(list)) --top $(2) --seed $(CHECK_SEED) \
  --threads $(CHECK_THREADS) -nospecify $(4)

# $(call check-simulate,FILE_LISTS,TOP,LOG,PLUSARGS): fails on $error or a
# failed assertion
define check-simulate
	$(call check-sim-command,$(1),$(2),$(3),$(4)) > $(3) 2>&1 || (grep -v warning $(3) | tail -20; false)
endef

# $(call check-simulate-fails,FILE_LISTS,TOP,LOG,PLUSARGS,MESSAGE): a bad
# case, which must fail with MESSAGE in its log. The design's own
# assertions are off, so that the failure is the check's.
define check-simulate-fails
	if $(call check-sim-command,$(1),$(2),$(3),$(4) --no-assert) > $(3) 2>&1; then \
	  echo "$(2) passed"; false; fi
	grep -q "$(5)" $(3) || (grep -v warning $(3) | tail -20; echo "$(2) failed without: $(5)"; false)
	grep -m 3 "$(5)" $(3)
endef

# $(call check-write-netlist,DB,NETLIST,LEFS,LOG): Verilog of a layout
# database, in a session of the router
define check-write-netlist
	CHECK_DB=$(1) CHECK_NETLIST=$(2) CHECK_LEFS="$(3)" \
	$(PNR_EXE) -threads $(CHECK_THREADS) -no_init -exit $(CHECKS_DIR)/scanflush/write_netlist.tcl > $(4) 2>&1 \
	  || (tail -20 $(4); false)
endef
