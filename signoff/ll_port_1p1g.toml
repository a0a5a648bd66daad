# ==============================================================================
# ll_port_1p1g.toml    Sign-off configuration of the 1.1 GHz grade
# ==============================================================================

include = ["signoff/ll_port_1p1g.limits.toml", "signoff/ll_port.common.toml"]
design  = "build/grade/design.json"
patience = 3

[files]
synth = "build/grade/flow/synth/ll_port.v"
def   = "build/grade/flow/final/ll_port.def"
gds   = "build/grade/flow/final/ll_port.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "full"
sdc  = ["constraints/ll_port_1p1g_full.sdc"]

[[mode]]
name = "reduced"
sdc  = ["constraints/ll_port_1p1g_reduced.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ll_port_1p1g_shift.sdc"]

# ------------------------------------------------------------------------------
# Frozen against release 1.1
# ------------------------------------------------------------------------------

# The grade is laid out anew. It keeps release 1.1's ports, pin shapes, pin
# order and outline, so that it drops into the same floorplan; the macros'
# places, the keep-out and the corridor are held by the floorplan check.
[frozen]
start  = "build/flow/final/ll_port.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in grade: the top level takes either grade into release 1.1's floorplan"
