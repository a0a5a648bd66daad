# ==============================================================================
# ll_port_lp.limits.toml    Limits of the low-power derivative
# ==============================================================================

# The same block at the 1.0 GHz clocks and port budgets, on release 1.1's
# outline, with the macro clocks and the age matrix gated for idle and
# light-traffic power.

kind  = "block"
kit   = "asap7"
cells = 96000           # twice the planned 48,000 instances

[limits]
ir_drop_pct = 3.0       # static drop per rail

[routing]
top_layer        = "M7" # signals on M1 to M7
top_supply_layer = "M9" # M8 and M9 carry power only

[power]
corner   = "SS"         # every target is at SS, 0.63 V, 100 C
macro_mw = { fakeregfile_128x64 = 1.5 }
workload = "test=workload"          # the full-rate workload run
from_ns  = "power_window_start_ns"  # its sustained window, printed by the run
to_ns    = "power_window_end_ns"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk", "phy_hi"]
modes          = ["full", "reduced", "shift"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["phy_lo"]
modes          = ["full", "reduced", "shift"]
period_ns      = 1.42857
uncertainty_ns = [0.010, 0.043]

[[timing.clock]]
name           = ["apb_clk", "scan_clk"]
modes          = ["full", "reduced", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# PHY at full rate, against phy_hi
[[timing.port]]
name      = ["phy_rx_*", "phy_tx_*"]
modes     = ["full"]
input_ns  = [0.0, 0.45]
output_ns = [-0.04, 0.40]

# PHY at reduced rate, against phy_lo
[[timing.port]]
name      = ["phy_rx_*", "phy_tx_*"]
modes     = ["reduced"]
input_ns  = [0.0, 0.63]
output_ns = [-0.04, 0.56]

# Fabric, against core_clk
[[timing.port]]
name      = ["fab_*"]
modes     = ["full", "reduced"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.55]

# APB, against apb_clk
[[timing.port]]
name      = ["apb_*"]
modes     = ["full", "reduced"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in shift, against scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Payload flits per link cycle, the lower direction, full rate
[[goal]]
figure = "bench_link_util_pct"
min    = 99.0

# The same at reduced rate
[[goal]]
figure = "bench_link_util_lo_pct"
min    = 99.0

# Uncontended receive latency, PHY port to fabric port, core cycles
[[goal]]
figure = "bench_rx_latency_cycles"
max    = 14

# Release 1.1's outline, 136.998 x 191.797 um, so that the derivative takes
# the released port's slot
[[goal]]
figure = "die_area_um2"
min    = 26150
max    = 26400

