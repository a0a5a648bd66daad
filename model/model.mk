# =============================================================================
# model.mk    Protocol model checking runs
# =============================================================================

MODEL_SRC     ?= model
MODEL_OUT     ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_THREADS ?= 4

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each run names its model, the constants it changes and, for a run that
# must fail, the message its counterexample must show.

MODEL_RUNS := cycle cycle_depth2 cycle_nobypass cycle_nobypass_live \
              link link_both \
              link_window link_dup_control link_init_retry link_release \
              link_lossy link_short_reset

model_cycle_file               := ll_cycle
model_cycle_set                :=
model_cycle_fail               :=

model_cycle_depth2_file        := ll_cycle
model_cycle_depth2_set         := HOT_DEPTH=2
model_cycle_depth2_fail        :=

model_cycle_nobypass_file      := ll_cycle
model_cycle_nobypass_set       := HOT_DEPTH=2 HOT_ADDRS=1 HOT_BYPASS=false
model_cycle_nobypass_fail      := entry waits on a present, older entry

model_cycle_nobypass_live_file := ll_cycle
model_cycle_nobypass_live_set  := HOT_DEPTH=2 HOT_ADDRS=1 HOT_BYPASS=false HOT_CHECKS=false
model_cycle_nobypass_live_fail := liveness property "table drains" violated

model_link_file                := ll_link
model_link_set                 :=
model_link_fail                :=

model_link_both_file           := ll_link
model_link_both_set            := TRAFFIC_B=true FAULTS=1 LINK_RESETS=false RETRAINING=false
model_link_both_fail           :=

model_link_window_file         := ll_link
model_link_window_set          := RETRY_WINDOW=2
model_link_window_fail         := RETRY_ACK start ahead of the expected number

model_link_dup_control_file    := ll_link
model_link_dup_control_set     := DUP_CONTROL=false
model_link_dup_control_fail    := link does not drain to idle

model_link_init_retry_file     := ll_link
model_link_init_retry_set      := INIT_RETRY=false
model_link_init_retry_fail     := link does not drain to idle

model_link_release_file        := ll_link
model_link_release_set         := RELEASE_HOLD=false
model_link_release_fail        := read of undefined value in side\[x\]\.txq|TX FIFO pointers in order

model_link_lossy_file          := ll_link
model_link_lossy_set           := LOSE_UNNUMBERED=true
model_link_lossy_fail          := link does not drain to idle

model_link_short_reset_file    := ll_link
model_link_short_reset_set     := LONG_RESET=false
model_link_short_reset_fail    := credits conserved|credits above the allocation|delivered out of order

# -----------------------------------------------------------------------------
# Build and check
# -----------------------------------------------------------------------------

model_sed = $(foreach s,$(1),-e 's/^(  $(word 1,$(subst =, ,$(s))) +: ).*;/\1$(word 2,$(subst =, ,$(s)));/')

.PHONY: model
.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .log,$(MODEL_RUNS)))
	@for run in $(MODEL_RUNS); do \
	  printf '%-22s %s\n' $$run "$$(grep -h -E 'states, .* rules fired' $(MODEL_OUT)/$$run.log)"; \
	done

$(MODEL_OUT)/%.m: $(MODEL_SRC)/ll_cycle.m $(MODEL_SRC)/ll_link.m $(MODEL_SRC)/model.mk
	mkdir -p $(MODEL_OUT)
	sed -E -e '' $(call model_sed,$(model_$*_set)) $(MODEL_SRC)/$(model_$*_file).m > $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A passing run must end with status 0. A run that must fail must end with
# an error and show its expected message, so that a crash does not count.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	@rm -f $@
	@echo "model $*"
	@./$< > $@.run 2>&1; status=$$?; \
	if [ -z '$(model_$*_fail)' ]; then \
	  if [ $$status -ne 0 ]; then echo "model $*: FAIL (must pass), see $@.run"; exit 1; fi; \
	else \
	  if [ $$status -eq 0 ]; then echo "model $*: PASS (must fail), see $@.run"; exit 1; fi; \
	  if ! grep -q -E '$(model_$*_fail)' $@.run; then echo "model $*: failed for another reason, see $@.run"; exit 1; fi; \
	fi
	@mv $@.run $@
