# =============================================================================
# Makefile    Build, check and hand-off targets of ll_port
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
SIGNOFF_CFG := signoff/ll_port.toml

.PHONY: all lint sim model ci signoff signoff-early clean

all: gds

# tool recipes, flow stages and models
include tools/tools.mk
include flow/flow.mk
include model/model.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
signoff: gds
	signoff run $(SIGNOFF_CFG) --out $(BUILD)/signoff/full

signoff-early: place
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
