# =============================================================================
# config_lp.mk    Layout settings of the low-power derivative
# =============================================================================

# Release 1.1's floorplan, pins, macros, keep-out, corridor, grid and spares
# at 1.0 GHz, with the macro clocks behind gates of their own
include $(LL_PORT_ROOT)/flow/config.mk

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Release 1.1's pins, each at its place there, so that the top level takes
# the derivative into release 1.1's slot
export LL_PINS_FILE = $(LL_PORT_ROOT)/flow/pins_release_1_1.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Each macro clock pin's gate stands where release 1.1 had the pin's leaf
# buffer, beside the pin and fed from the nearest register leaf's driver
export LL_MACRO_GATES = 1

# The gate's SLVT flavour drives the 25 fF pin in 27 ps at SS, 3 ps under
# release 1.1's BUFx12f leaf, where the LVT one takes 33 ps and would pass
# the 350 ps limit in shift. Its enable setup is 61 ps against 80.
export LL_MACRO_GATE_CELL = ICGx8DC_ASAP7_75t_SL

# The receive buffers' read gates hang one level above their nearest leaf.
# At the leaf, the first layout put two read pins at 351.2 and 349.5 ps in
# shift, against the 350 ps limit; the read enables keep over 100 ps of
# slack at the gates.
export LL_MACRO_CLOCK_RAISE = u_rxb.*/rclk

# The link clock's OR stays where placement puts it. Here its tree is
# shallow from there (258.3 to 266.3 ps), and from the centroid of its
# registers it came 4 ps later, which made the shift balance delay the core
# tree and put a TX FIFO write clock at 365.5 ps in shift (r31).
export LL_LINK_ROOT_IN_PLACE = 1
