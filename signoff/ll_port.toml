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
# Link clocks
# ------------------------------------------------------------------------------

# The link domain's clocks are generated on the two legs of the glitch-free
# mux; they carry the periods and uncertainties of phy_hi and phy_lo.
[[timing.clock]]
name           = ["link_hi"]
modes          = ["full", "reduced", "shift"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["link_lo"]
modes          = ["full", "reduced", "shift"]
period_ns      = 1.42857
uncertainty_ns = [0.010, 0.043]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Two runs match "workload"; the full-rate one gives the activity.
[power]
workload = "test=workload"
