# =============================================================================
# power_tools.mk    Simulator and timer calls of the power windows
# =============================================================================

# Included by flow/power.mk, which names only the recipes below.

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

# -----------------------------------------------------------------------------
# Bench runs on a netlist
# -----------------------------------------------------------------------------

# Kit cells without their timing, as in the own checks. The kit's flops and
# latches start at random values drawn from the seed, and the registers of
# behavioural models (the macros' storage and read data) at 0. Storage that
# a run never writes would otherwise stay unknown: unknown flops left 13% of
# release 1.1's pins without activity over the whole workload run, and the
# macros' read data 4.7% over the idle window.
power-sim-command = $(SIM_EXE) sim $(foreach list,$(1),-f $(list)) --top $(2) --seed $(3) --threads $(4) --build-threads $(4) \
  -nospecify -initreg random:$(3) --x-initial 0 $(5)

# $(call power-simulate,FILE_LISTS,TOP,SEED,THREADS,LOG,PLUSARGS,SAIF,SCOPE):
# the whole run, with the activity under SCOPE from time 0 in SAIF; fails
# on $error or a failed assertion
define power-simulate
	$(call power-sim-command,$(1),$(2),$(3),$(4),$(6) --activity $(7) --activity-scope $(8)) > $(5) 2>&1 \
	  || (grep -v warning $(5) | tail -20; false)
endef

# $(call power-simulate-window,FILE_LISTS,TOP,SEED,THREADS,LOG,PLUSARGS,SAIF,SCOPE,WINDOW):
# the same run again, with the activity from the window's start, stopped at
# its end. WINDOW holds the two times in ps, the bench's precision and so
# the simulator's tick. A run stopped so exits 1, and passes only when its
# status names that stop.
define power-simulate-window
	read start end < $(9); \
	$(call power-sim-command,$(1),$(2),$(3),$(4),$(6) --activity $(7) --activity-scope $(8) \
	  --activity-from $$start -timeout $$end --status $(5).status --status-ended) > $(5) 2>&1 || true; \
	grep -qx "timeout $$end" $(5).status \
	  || { grep -v warning $(5) | tail -20; cat $(5).status; echo "the window's run did not stop at $$end ps"; false; }
endef

# -----------------------------------------------------------------------------
# Timer
# -----------------------------------------------------------------------------

# $(call power-timer-command,SCRIPT,THREADS): a script of OpenROAD commands
# in a session of the router, with the variables that precede the call in
# the environment
power-timer-command = $(PNR_EXE) -threads $(2) -no_init -exit $(1)

# $(call power-timer,SCRIPT,THREADS,LOG)
define power-timer
	$(call power-timer-command,$(1),$(2)) > $(3) 2>&1 || (grep -v "STA-1212" $(3) | tail -20; false)
endef
