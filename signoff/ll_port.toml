# ==============================================================================
# ll_port.toml    Sign-off configuration of the link-layer port
# ==============================================================================

include = ["signoff/ll_port.limits.toml", "signoff/ll_port.common.toml", "signoff/ll_port.modes.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ll_port.v"
def   = "build/flow/final/ll_port.def"
gds   = "build/flow/final/ll_port.gds"
