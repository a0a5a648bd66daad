# ==============================================================================
# ll_port.modes.toml    Modes of the 1.0 GHz grade
# ==============================================================================

[[mode]]
name = "full"
sdc  = ["constraints/ll_port_full.sdc"]

[[mode]]
name = "reduced"
sdc  = ["constraints/ll_port_reduced.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ll_port_shift.sdc"]
