# ==============================================================================
# ll_port_c.toml    Sign-off configuration of the compact derivative
# ==============================================================================

include = ["signoff/ll_port_c.limits.toml", "signoff/ll_port.common.toml", "signoff/ll_port.modes.toml"]
design  = "build/compact/design.json"
patience = 3

[files]
synth = "build/compact/flow/synth/ll_port.v"
def   = "build/compact/flow/final/ll_port.def"
gds   = "build/compact/flow/final/ll_port.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.1
# ------------------------------------------------------------------------------

# The derivative is laid out anew on a smaller outline. Its ports and their
# order on each edge stay those of release 1.1, so that the top level's
# interface wiring keeps its plan; only the places along each edge move.
[frozen]
start  = "build/flow/final/ll_port.def"
keep   = ["ports", "pin_order"]
reason = "the derivative keeps release 1.1's ports and pin order on each edge, spread over its shorter edges"
