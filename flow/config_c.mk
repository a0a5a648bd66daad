# =============================================================================
# config_c.mk    Layout settings of the compact derivative
# =============================================================================

# Release 1.1's settings and scripts on a smaller outline at 60% starting
# utilization, with the 1.0 GHz constraints
include $(LL_PORT_ROOT)/flow/config.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# 1.4:1 around a core of 2,313 sites by 654 rows
export DIE_AREA      = 0 0 129.222 180.911
export CORE_AREA     = 2.160 2.160 127.062 178.740

# The 50 um bump grid centred on the die, so that its top row of pads
# stays on the shorter die
export LL_BUMP_GRID  = centred
export LL_FEED_PADS  = 12

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Release 1.1's pins in their order on each edge, spread over the shorter
# edges
export LL_PINS_FILE  = $(LL_PORT_ROOT)/flow/pins_c.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Every data input meets one buffer at its port before the port nets are
# held for the rest of the flow
export LL_PORT_REBUFFER = 1

# The receive buffers' read clocks hang one level above their nearest leaf,
# and the port drives the core mux's scan leg directly. On the first layout
# the read clocks reached 363.1 ps in full rate and scan_clk 372.1 ps at
# the registers in shift, 24 ps of it in the leg's buffer, against the
# 350 ps limit.
export LL_MACRO_CLOCK_RAISE = u_rxb.*/rclk
export LL_SCAN_DIRECT_LEGS  = u_core_mux

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Clock trunks from M5 up. The port's direct scan leg crossed 72.8 um to the
# core mux on M4 in 40.0 ps, where core_clk's leg took 24.3 ps on M6, and
# set the latest shift arrival.
export MIN_CLK_ROUTING_LAYER = M5
