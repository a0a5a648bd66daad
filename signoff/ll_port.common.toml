# ==============================================================================
# ll_port.common.toml    Sign-off settings shared by every grade and ECO
# ==============================================================================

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
# Crossings
# ------------------------------------------------------------------------------

# The synchronizers of each domain are cleared by the link restart, whose
# state registers gate their resets.

[[crossing]]
scheme = "synchroniser"
from   = ["u_txq.wr_gray", "u_txq.rel_gray",
          "u_rxb.u_return_fifo.wptr_gray", "u_rxb.u_return_fifo.rptr_gray",
          "u_rxb.u_desc_fifo.wptr_gray", "u_rxb.u_desc_fifo.rptr_gray"]
gated_by = ["u_rstgen.link_state", "u_rstgen.core_state"]
reason = "Gray pointers of the TX FIFO, its release pointer and the two receive-buffer FIFOs; each steps by one per write clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crd_xfer.req_tgl", "u_crd_xfer.ack_tgl",
          "u_apb.apb_core_req_tgl", "u_apb.apb_link_req_tgl",
          "u_apb.core_ack_tgl", "u_apb.link_ack_tgl",
          "u_apb.cfg_inj_req", "u_tx_link.inj_ack",
          "u_rstgen.restart_req", "u_rstgen.core_busy"]
gated_by = ["u_rstgen.link_state", "u_rstgen.core_state"]
reason = "handshake toggles and levels of the credit crossing, the counter copies, the injection request and the link restart"

[[crossing]]
scheme = "synchroniser"
from   = ["phy_link_up"]
gated_by = ["u_rstgen.link_state", "u_rstgen.core_state"]
reason = "the PHY's link status is asynchronous to every clock"

[[crossing]]
scheme = "qualified"
from   = ["u_rxb.u_return_fifo.g_entry[*].entry_data", "u_rxb.u_desc_fifo.g_entry[*].entry_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_crd_xfer.hold", "u_apb.link_snap", "u_apb.core_snap"]
reason = "held words of the credit crossing and the counter copies, taken only after their synchronized request or acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cfg_inj_kind"]
to     = ["u_tx_link.inj_kind"]
reason = "ERR_INJ KIND, taken into one link register when the synchronized injection request is taken, and read by the link from that register alone"

[[crossing]]
scheme = "static"
from   = ["u_apb.cfg_crd_ded", "u_apb.cfg_crd_vna", "u_apb.cfg_fab_tx_crd", "u_apb.cfg_fab_rx_crd", "u_apb.cfg_retry_timer"]
reason = "configuration written while the domain that reads it is in reset or the link is down, as the interface specification requires"

[[crossing]]
scheme = "reset"
modes  = ["full", "reduced"]
from   = ["rst_phy_n", "rst_apb_n", "rst_core_n"]
reason = "raw resets into their synchronizers, asynchronous assertion and synchronized release, and rst_core_n into the leg synchronizers of the link clock mux as a select"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkgen.hi_enable", "u_clkgen.lo_enable"]
reason = "each leg's enable of the link clock mux into the other leg's two-flop synchronizer, clocked on the falling edge of that leg's clock"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has fields above bit 9; the bus is 32 bits wide as APB defines it"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Two runs match "workload"; the full-rate one gives the activity.
[power]
workload = "test=workload"
