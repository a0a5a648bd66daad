# ==============================================================================
# ll_port_lp.toml    Sign-off configuration of the low-power derivative
# ==============================================================================

include = ["signoff/ll_port_lp.limits.toml", "signoff/ll_port.common.toml", "signoff/ll_port.modes.toml"]
design  = "build/lp/design.json"
patience = 3

[files]
synth = "build/lp/flow/synth/ll_port.v"
def   = "build/lp/flow/final/ll_port.def"
gds   = "build/lp/flow/final/ll_port.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.1
# ------------------------------------------------------------------------------

# The derivative is laid out anew in release 1.1's slot. It keeps release
# 1.1's ports, pin shapes, pin order and outline; the macros' places, the
# keep-out and the corridor are held by the floorplan check.
[frozen]
start  = "build/flow/final/ll_port.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in derivative: the top level takes it into release 1.1's slot unchanged at the ports"
