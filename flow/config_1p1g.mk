# =============================================================================
# config_1p1g.mk    Layout settings of the 1.1 GHz grade
# =============================================================================

# Release 1.1's floorplan, pins, macros, keep-out, corridor and spares, with
# core_clk at 909 ps
include $(LL_PORT_ROOT)/flow/config.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

export SDC_FILE    = $(LL_PORT_ROOT)/constraints/ll_port_1p1g_flow.sdc
export LL_PORT_SDC = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Release 1.1's pins, each at its place there, so that the top level takes
# either grade
export LL_PINS_FILE = $(LL_PORT_ROOT)/flow/pins_release_1_1.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The receive buffers' read clocks hang one level above their nearest leaf.
# On the deeper core tree of this grade they reached 351 ps in shift, past
# the 350 ps limit, and the earlier read clock also gives the macro read
# into the ordering table's compare more time.
export LL_MACRO_CLOCK_RAISE = u_rxb.*/rclk

# In shift the core tree is the latest, 349.7 ps at SS with its scan leg
# buffered at the port (26.7 ps), against the 350 ps limit. The port drives
# that leg directly, as core_clk drives its own.
export LL_SCAN_DIRECT_LEGS = u_core_mux
