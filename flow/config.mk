# =============================================================================
# config.mk    Layout settings of ll_port for the flow
# =============================================================================

# LL_PORT_ROOT and LL_PORT_NETLIST come from flow.mk

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM            = asap7
export DESIGN_NAME         = ll_port
export DESIGN_NICKNAME     = ll_port
export SYNTH_NETLIST_FILES = $(LL_PORT_NETLIST)
export SDC_FILE            = $(LL_PORT_ROOT)/constraints/ll_port_flow.sdc
export LL_PORT_SDC         = $(SDC_FILE)

# RVT first: ties, taps, fillers and hold buffers. LVT and SLVT are mixed
# in by synthesis and repair.
export ASAP7_USE_VT        = RVT LVT SLVT

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY     = fakeregfile.*

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Repair sees setup at SS and hold at FF in every step
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline frozen at RTL freeze: 1.4:1 at 52% of the core for the netlist of
# commit f30bef8 with every flop at its scan cell's area (size.tcl). A later
# netlist is reported against it and never moves it.
export DIE_AREA            = 0 0 136.998 191.797
export CORE_AREA           = 2.160 2.160 134.838 189.540

export LL_KEEPOUT_SIZE     = 20

# The monitor's signal corridor on M5 and M6, from the west edge to 2 um
# inside the keep-out, between two M6 strap pairs
export LL_CORRIDOR_HEIGHT  = 2.0
export LL_CORRIDOR_REACH   = 2.0

export LL_MACRO_CHANNEL    = 8
export LL_NONSCAN_FLOPS    = u_clkgen.* *.rst_stage*

export POST_FLOORPLAN_TCL  = $(LL_PORT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LL_PORT_ROOT)/flow/macros.tcl
export TAPCELL_TCL         = $(LL_PORT_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(LL_PORT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(LL_PORT_ROOT)/flow/pdn_feeds.tcl

# Bump pads at 25 um plus 50 um steps, 12 of them on the die
export LL_BUMP_GRID        = released
export LL_FEED_PADS        = 12

# -----------------------------------------------------------------------------
# Placement and scan
# -----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(LL_PORT_ROOT)/flow/pins.tcl

# Every signal pin where release 1.1 has it, so that the top level keeps its
# floorplan for this release and the grade and derivatives that drop into it
export LL_PINS_FILE        = $(LL_PORT_ROOT)/flow/pins_release_1_1.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LL_PORT_ROOT)/flow/scan_stitch.tcl
export LL_SCAN_CHAINS      = 16

export PLACE_DENSITY       = 0.62
export PNR_SEED            = 1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups of 20 after global placement, each with a TIELO of its own. The
# third INVx2 leaves two free inverters once the AO22 and one of them make
# a mux. Control cells weigh six times as much as others in the placement
# of the groups. Each group stands within 4 um of a register or clock gate
# on its domain's root net, because spare flops amid gated registers alone
# became the core tree's latest sinks, 20 ps behind the mean.
export POST_GLOBAL_PLACE_TCL   = $(LL_PORT_ROOT)/flow/spares.tcl
export LL_SPARE_GROUPS         = 24
export LL_SPARE_MIX            = INVx2 3 BUFx2 2 NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 OR4x1 1 SDFHx1 2 TIEHIx1 1 TIELOx1 1
export LL_SPARE_FLAVOUR        = _ASAP7_75t_R
export LL_SPARE_TIE            = TIELOx1
export LL_SPARE_CONTROL        = u_tx_arb u_tx_pack u_tx_link u_rx_link u_hot u_apb
export LL_SPARE_CONTROL_WEIGHT = 6
export LL_SPARE_MARGIN         = 3.0
export LL_SPARE_ROWS           = 4
export LL_SPARE_REACH          = 4.0
export LL_SPARE_CLOCK_REACH    = 4.0
export LL_SPARE_SPACING        = 12.0

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# LVT buffers, and a skew bound, without which the tree builder spends skew
# on data paths. The specification allows 80 ps in each domain, but the
# latest register sets the insertion delay: with 50 ps the ungated
# registers' delay chains ended up to 25 ps behind the mean. BUFx4f drove
# long wires in those chains.
export CTS_ARGS               = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 30
export PRE_CTS_TCL            = $(LL_PORT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(LL_PORT_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals on M1 to M7: M1 is reached only through pin access. M8 and M9
# carry power alone.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export OR_SEED                = 1

# Repair on the extracted routes; the command is the router's own
export POST_DETAIL_ROUTE_TCL  = $(LL_PORT_ROOT)/tools/route_repair.tcl

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------

# Filler and decap cells go in after routing; the platform has no metal
# density fill
export PRE_FINAL_REPORT_TCL   = $(LL_PORT_ROOT)/flow/layer_rc.tcl
