# ==============================================================================
# ll_port.toml    Sign-off configuration of the link-layer port
# ==============================================================================

include = "signoff/ll_port.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ll_port.v"
def   = "build/flow/results/asap7/ll_port/base/6_final.def"
gds   = "build/flow/results/asap7/ll_port/base/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's own model of the register file has other ports
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "full"
sdc  = ["constraints/ll_port_full.sdc"]

[[mode]]
name = "reduced"
sdc  = ["constraints/ll_port_reduced.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ll_port_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
