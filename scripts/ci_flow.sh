#!/usr/bin/env bash
# =============================================================================
# ci_flow.sh    CI stage: placement, layout checks, equivalence, early sign-off
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# Placement of the full design at TOOL_THREADS threads, fixed seeds
make -f flow/flow.mk synth place

# Constraints, macros and supplies, then the floorplan and scan targets, and
# the floorplan check on its known bad cases, the spares among them
make -f flow/flow.mk check-placed
make -f flow/flow.mk check-floorplan
make -f flow/flow.mk test-check-floorplan test-check-placed test-check-spares

# The placed netlist against the RTL
make -f flow/flow.mk equivalence EQUIV_BUDGET=420

# Constraints and taps of every mode on the placed DEF
signoff run signoff/ll_port.toml --early "$(make -s --no-print-directory -f flow/flow.mk print-PLACED_DEF)" -j "${CHECK_JOBS:-8}"
