// =============================================================================
// ll_port.sv    Link-layer port top level
// =============================================================================

module ll_port
  import ll_pkg::*;
#(
  parameter int HOT_DEPTH = 28
) (
  // clocks
  input  logic         core_clk,
  input  logic         phy_hi,
  input  logic         phy_lo,
  input  logic         apb_clk,
  input  logic         scan_clk,

  // resets
  input  logic         rst_core_n,
  input  logic         rst_phy_n,
  input  logic         rst_apb_n,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // PHY
  input  logic [255:0] phy_rx_flit,
  input  logic         phy_rx_vld,
  output logic [255:0] phy_tx_flit,
  output logic         phy_tx_vld,
  input  logic         phy_link_up,
  input  logic         phy_rate_sel,

  // fabric transmit, into the block
  input  logic         fab_tx_vld,
  output logic         fab_tx_rdy,
  input  logic [111:0] fab_tx_hdr,
  input  logic [255:0] fab_tx_dat,
  output logic [5:0]   fab_tx_crd,

  // fabric receive, out of the block
  output logic         fab_rx_vld,
  input  logic         fab_rx_rdy,
  output logic [111:0] fab_rx_hdr,
  output logic [255:0] fab_rx_dat,
  input  logic [5:0]   fab_rx_crd,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk_core;
  logic clk_link;
  logic clk_apb;
  logic core_rst;
  logic core_lrst;
  logic link_crst;
  logic link_rst;
  logic link_hold;
  logic apb_rst;
  logic link_partner_init;

  ll_clkgen u_clkgen (
    .core_clk    (core_clk),
    .phy_hi      (phy_hi),
    .phy_lo      (phy_lo),
    .apb_clk     (apb_clk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .phy_rate_sel(phy_rate_sel),
    .rst_core_n  (rst_core_n),
    .clk_core    (clk_core),
    .clk_link    (clk_link),
    .clk_apb     (clk_apb)
  );

  ll_rstgen u_rstgen (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .clk_apb          (clk_apb),
    .rst_core_n       (rst_core_n),
    .rst_phy_n        (rst_phy_n),
    .rst_apb_n        (rst_apb_n),
    .scan_mode        (scan_mode),
    .link_partner_init(link_partner_init),
    .core_rst         (core_rst),
    .core_lrst        (core_lrst),
    .link_crst        (link_crst),
    .link_rst         (link_rst),
    .link_hold        (link_hold),
    .apb_rst          (apb_rst)
  );

  // Chains are stitched in the layout; the RTL holds the ports only.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Nets between the units
  // ---------------------------------------------------------------------------
  logic [6:0]            cfg_crd_vna;
  logic [2:0]            cfg_crd_ded;
  logic [2:0]            cfg_fab_tx_crd;
  logic [3:0]            cfg_fab_rx_crd;
  logic [9:0]            cfg_retry_timer;
  logic [1:0]            cfg_inj_kind;
  logic                  cfg_inj_req;
  logic                  inj_ack;
  logic                  ev_crc_err;
  logic                  retry_pend;
  logic                  ev_retry_req;
  logic                  ev_link_up;
  logic                  ev_partner_reset;
  logic [1:0]            st_link;
  logic                  ev_tx_discard;
  logic [7:0]            ev_tx_discard_cnt;
  logic                  apb_pready_q;
  logic                  txq_wr_vld;
  logic [255:0]          txq_wr_flit;
  logic [7:0]            txq_free;
  logic                  txq_rel;
  logic                  crd_add_vld;
  logic [103:0]          crd_add_cnt;
  logic                  rxw_vld;
  logic                  rxw_hdr;
  logic                  rxw_pair;
  logic [2:0]            rxw_cls;
  logic [3:0]            rxw_pool;
  logic [255:0]          rxw_data;
  logic [NUM_CLASSES-1:0] tx_head_vld;
  logic [NUM_CLASSES-1:0] tx_head_vn;
  logic [NUM_CLASSES-1:0] tx_next_vld;
  logic [NUM_CLASSES-1:0] tx_next_vn;
  logic [NUM_CLASSES-1:0] tx_pop_cls;
  logic                  tx_pop_pair;
  logic                  tx_pack_ready;
  logic                  tx_gnt_vld;
  logic                  tx_gnt_pair;
  logic                  tx_gnt_data;
  logic [3:0]            tx_gnt_pool;
  logic [HDR_W-1:0]      tx_take_hdr0;
  logic [HDR_W-1:0]      tx_take_hdr1;
  logic [DATA_W-1:0]     tx_take_dat;
  logic                  fab_tx_rdy_q;
  logic [NUM_CLASSES-1:0] fab_tx_crd_q;
  logic                  lnk_rd_en;
  logic [6:0]            lnk_rd_addr;
  logic [7:0]            lnk_rd_ptr;
  logic [230:0]          lnk_rd_flit;
  logic [7:0]            lnk_wr_ptr;
  logic [7:0]            lnk_ack_ptr;
  logic                  lnk_active;
  logic                  lnk_up;
  logic                  lnk_init_seen;
  logic [7:0]            rx_expected;
  logic                  rx_ack_inc;
  logic                  rx_req_retry;
  logic                  rx_fld_vld;
  logic [1:0]            rx_fld_ack;
  logic [3:0]            rx_fld_pool;
  logic [2:0]            rx_fld_cnt;
  logic                  rx_retry_req;
  logic                  rx_retry_ack;
  logic [7:0]            rx_ctl_exp;
  logic                  rx_tot_vld;
  logic [103:0]          rx_tot;
  logic                  phy_tx_vld_q;
  logic                  rxb_desc_vld;
  logic [1:0]            rxb_desc_msgs;
  logic [5:0]            rxb_hdr_avail;
  logic [5:0][6:0]       rxb_hdr_entry;
  logic [5:0]            rxb_hdr_pair;
  logic [1:0]            rxb_dat_avail;
  logic [1:0][6:0]       rxb_dat_entry;
  logic [5:0]            rxb_hdr_pop;
  logic [1:0]            rxb_dat_pop;
  logic                  rxb_rd_en;
  logic [6:0]            rxb_rd_entry;
  logic [255:0]          rxb_rd_data;
  logic                  rxb_free0_vld;
  logic [6:0]            rxb_free0_entry;
  logic [3:0]            rxb_free0_pool;
  logic                  rxb_free1_vld;
  logic [6:0]            rxb_free1_entry;
  logic [3:0]            rxb_free1_pool;
  logic                  rxb_free_ok;
  logic                  hot_insert_vld;
  logic [111:0]          hot_insert_hdr;
  logic [1:0]            hot_insert_lane;
  logic                  hot_release_any;
  logic                  hot_release_take;
  logic [111:0]          hot_release_hdr;
  logic                  fab_rx_vld_q;
  logic                  crd_free_vld;
  logic [3:0]            crd_free_pool;
  logic                  ev_rx_discard;
  logic [7:0]            ev_rx_discard_cnt;
  logic                  st_hot_full;

  // ---------------------------------------------------------------------------
  // Configuration, status and interrupt
  // ---------------------------------------------------------------------------

  // core and link group boundary

  // link and receive group boundary

  ll_apb #(
    .HOT_DEPTH(HOT_DEPTH)
  ) u_apb (
    .clk_apb          (clk_apb),
    .apb_rst          (apb_rst),
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .clk_link         (clk_link),
    .link_crst        (link_crst),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready_q),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .phy_link_up      (phy_link_up),
    .phy_rate_sel     (phy_rate_sel),
    .cfg_crd_vna      (cfg_crd_vna),
    .cfg_crd_ded      (cfg_crd_ded),
    .cfg_fab_tx_crd   (cfg_fab_tx_crd),
    .cfg_fab_rx_crd   (cfg_fab_rx_crd),
    .cfg_retry_timer  (cfg_retry_timer),
    .cfg_inj_kind     (cfg_inj_kind),
    .cfg_inj_req      (cfg_inj_req),
    .inj_ack          (inj_ack),
    .ev_crc_err       (ev_crc_err),
    .ev_retry_req     (ev_retry_req),
    .ev_link_up       (ev_link_up),
    .ev_partner_reset (ev_partner_reset),
    .st_link          (st_link),
    .ev_tx_discard    (ev_tx_discard),
    .ev_tx_discard_cnt(ev_tx_discard_cnt),
    .ev_rx_discard    (ev_rx_discard),
    .ev_rx_discard_cnt(ev_rx_discard_cnt),
    .st_hot_full      (st_hot_full)
  );

  // ---------------------------------------------------------------------------
  // Transmit group (core domain)
  // ---------------------------------------------------------------------------

  ll_tx_ingress u_tx_ingress (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .fab_tx_vld    (fab_tx_vld),
    .fab_tx_hdr    (fab_tx_hdr),
    .fab_tx_dat    (fab_tx_dat),
    .fab_tx_rdy    (fab_tx_rdy_q),
    .fab_tx_crd    (fab_tx_crd_q),
    .cfg_fab_tx_crd(cfg_fab_tx_crd),
    .head_vld      (tx_head_vld),
    .head_vn       (tx_head_vn),
    .next_vld      (tx_next_vld),
    .next_vn       (tx_next_vn),
    .pop_cls       (tx_pop_cls),
    .pop_pair      (tx_pop_pair),
    .take_hdr0     (tx_take_hdr0),
    .take_hdr1     (tx_take_hdr1),
    .take_dat      (tx_take_dat)
  );

  ll_tx_arb u_tx_arb (
    .clk_core   (clk_core),
    .core_lrst  (core_lrst),
    .head_vld   (tx_head_vld),
    .head_vn    (tx_head_vn),
    .next_vld   (tx_next_vld),
    .next_vn    (tx_next_vn),
    .pack_ready (tx_pack_ready),
    .crd_add_vld(crd_add_vld),
    .crd_add_cnt(crd_add_cnt),
    .pop_cls    (tx_pop_cls),
    .pop_pair   (tx_pop_pair),
    .gnt_vld    (tx_gnt_vld),
    .gnt_pair   (tx_gnt_pair),
    .gnt_data   (tx_gnt_data),
    .gnt_pool   (tx_gnt_pool)
  );

  ll_tx_pack u_tx_pack (
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .core_lrst        (core_lrst),
    .scan_en          (scan_en),
    .gnt_vld          (tx_gnt_vld),
    .gnt_pair         (tx_gnt_pair),
    .gnt_data         (tx_gnt_data),
    .gnt_pool         (tx_gnt_pool),
    .pack_ready       (tx_pack_ready),
    .take_hdr0        (tx_take_hdr0),
    .take_hdr1        (tx_take_hdr1),
    .take_dat         (tx_take_dat),
    .txq_free         (txq_free),
    .txq_rel          (txq_rel),
    .txq_wr_vld       (txq_wr_vld),
    .txq_wr_flit      (txq_wr_flit),
    .ev_tx_discard    (ev_tx_discard),
    .ev_tx_discard_cnt(ev_tx_discard_cnt)
  );

  // ---------------------------------------------------------------------------
  // Link group: TX FIFO (core and link), transmit and receive link, credit
  // crossing (link to core)
  // ---------------------------------------------------------------------------

  ll_txq u_txq (
    .clk_core   (clk_core),
    .core_lrst  (core_lrst),
    .txq_wr_vld (txq_wr_vld),
    .txq_wr_flit(txq_wr_flit),
    .txq_free   (txq_free),
    .txq_rel    (txq_rel),
    .clk_link   (clk_link),
    .link_rst   (link_rst),
    .lnk_rd_en  (lnk_rd_en),
    .lnk_rd_addr(lnk_rd_addr),
    .lnk_rd_ptr (lnk_rd_ptr),
    .lnk_rd_flit(lnk_rd_flit),
    .lnk_wr_ptr (lnk_wr_ptr),
    .lnk_ack_ptr(lnk_ack_ptr)
  );

  ll_tx_link u_tx_link (
    .clk_link     (clk_link),
    .link_rst     (link_rst),
    .cfg_crd_vna  (cfg_crd_vna),
    .cfg_crd_ded  (cfg_crd_ded),
    .cfg_inj_req  (cfg_inj_req),
    .inj_ack      (inj_ack),
    .cfg_inj_kind (cfg_inj_kind),
    .lnk_rd_en    (lnk_rd_en),
    .lnk_rd_addr  (lnk_rd_addr),
    .lnk_rd_ptr   (lnk_rd_ptr),
    .lnk_rd_flit  (lnk_rd_flit),
    .lnk_wr_ptr   (lnk_wr_ptr),
    .lnk_ack_ptr  (lnk_ack_ptr),
    .lnk_active   (lnk_active),
    .lnk_up       (lnk_up),
    .lnk_init_seen(lnk_init_seen),
    .lnk_up_pulse (ev_link_up),
    .rx_expected  (rx_expected),
    .rx_ack_inc   (rx_ack_inc),
    .rx_req_retry (rx_req_retry),
    .rx_fld_vld   (rx_fld_vld),
    .rx_fld_ack   (rx_fld_ack),
    .rx_retry_req (rx_retry_req),
    .rx_retry_ack (rx_retry_ack),
    .rx_ctl_exp   (rx_ctl_exp),
    .crd_free_vld (crd_free_vld),
    .crd_free_pool(crd_free_pool),
    .phy_tx_flit  (phy_tx_flit),
    .phy_tx_vld   (phy_tx_vld_q),
    .retry_pend   (retry_pend),
    .ev_retry_req (ev_retry_req)
  );


  ll_rx_link u_rx_link (
    .clk_link         (clk_link),
    .link_rst         (link_rst),
    .link_hold        (link_hold),
    .scan_en          (scan_en),
    .phy_rx_flit      (phy_rx_flit),
    .phy_rx_vld       (phy_rx_vld),
    .phy_link_up      (phy_link_up),
    .cfg_retry_timer  (cfg_retry_timer),
    .lnk_active       (lnk_active),
    .lnk_up           (lnk_up),
    .lnk_init_seen    (lnk_init_seen),
    .rx_expected      (rx_expected),
    .rx_ack_inc       (rx_ack_inc),
    .rx_req_retry     (rx_req_retry),
    .rx_fld_vld       (rx_fld_vld),
    .rx_fld_ack       (rx_fld_ack),
    .rx_fld_pool      (rx_fld_pool),
    .rx_fld_cnt       (rx_fld_cnt),
    .rx_retry_req     (rx_retry_req),
    .rx_retry_ack     (rx_retry_ack),
    .rx_ctl_exp       (rx_ctl_exp),
    .rx_tot_vld       (rx_tot_vld),
    .rx_tot           (rx_tot),
    .tx_req_pend      (retry_pend),
    .tx_req_sent      (ev_retry_req),
    .rxw_vld          (rxw_vld),
    .rxw_hdr          (rxw_hdr),
    .rxw_pair         (rxw_pair),
    .rxw_cls          (rxw_cls),
    .rxw_pool         (rxw_pool),
    .rxw_data         (rxw_data),
    .ev_crc_err       (ev_crc_err),
    .ev_link_up       (ev_link_up),
    .ev_partner_reset (ev_partner_reset),
    .link_partner_init(link_partner_init),
    .st_link          (st_link)
  );

  ll_crd_xfer u_crd_xfer (
    .clk_link   (clk_link),
    .link_rst   (link_rst),
    .scan_en    (scan_en),
    .rx_fld_vld (rx_fld_vld),
    .rx_fld_pool(rx_fld_pool),
    .rx_fld_cnt (rx_fld_cnt),
    .rx_tot_vld (rx_tot_vld),
    .rx_tot     (rx_tot),
    .clk_core   (clk_core),
    .core_lrst  (core_lrst),
    .crd_add_vld(crd_add_vld),
    .crd_add_cnt(crd_add_cnt)
  );

  ll_rxb u_rxb (
    .clk_link     (clk_link),
    .link_rst     (link_rst),
    .link_hold    (link_hold),
    .rxw_vld      (rxw_vld),
    .rxw_hdr      (rxw_hdr),
    .rxw_pair     (rxw_pair),
    .rxw_cls      (rxw_cls),
    .rxw_pool     (rxw_pool),
    .rxw_data     (rxw_data),
    .crd_free_vld (crd_free_vld),
    .crd_free_pool(crd_free_pool),
    .clk_core     (clk_core),
    .core_lrst    (core_lrst),
    .scan_en      (scan_en),
    .desc_vld     (rxb_desc_vld),
    .desc_msgs    (rxb_desc_msgs),
    .hdr_avail    (rxb_hdr_avail),
    .hdr_entry    (rxb_hdr_entry),
    .hdr_pair     (rxb_hdr_pair),
    .dat_avail    (rxb_dat_avail),
    .dat_entry    (rxb_dat_entry),
    .hdr_pop      (rxb_hdr_pop),
    .dat_pop      (rxb_dat_pop),
    .rd_en        (rxb_rd_en),
    .rd_entry     (rxb_rd_entry),
    .rd_data      (rxb_rd_data),
    .free0_vld    (rxb_free0_vld),
    .free0_entry  (rxb_free0_entry),
    .free0_pool   (rxb_free0_pool),
    .free1_vld    (rxb_free1_vld),
    .free1_entry  (rxb_free1_entry),
    .free1_pool   (rxb_free1_pool),
    .free_ok      (rxb_free_ok)
  );

  ll_hot #(
    .HOT_DEPTH(HOT_DEPTH)
  ) u_hot (
    .clk_core    (clk_core),
    .core_lrst   (core_lrst),
    .scan_en     (scan_en),
    .insert_vld  (hot_insert_vld),
    .insert_hdr  (hot_insert_hdr),
    .insert_lane (hot_insert_lane),
    .release_any (hot_release_any),
    .release_take(hot_release_take),
    .release_hdr (hot_release_hdr),
    .st_hot_full (st_hot_full)
  );

  ll_rx_egress #(
    .HOT_DEPTH(HOT_DEPTH)
  ) u_rx_egress (
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .core_lrst        (core_lrst),
    .scan_en          (scan_en),
    .cfg_fab_rx_crd   (cfg_fab_rx_crd),
    .fab_rx_vld       (fab_rx_vld_q),
    .fab_rx_hdr       (fab_rx_hdr),
    .fab_rx_dat       (fab_rx_dat),
    .fab_rx_rdy       (fab_rx_rdy),
    .fab_rx_crd       (fab_rx_crd),
    .desc_vld         (rxb_desc_vld),
    .desc_msgs        (rxb_desc_msgs),
    .hdr_avail        (rxb_hdr_avail),
    .hdr_entry        (rxb_hdr_entry),
    .hdr_pair         (rxb_hdr_pair),
    .dat_avail        (rxb_dat_avail),
    .dat_entry        (rxb_dat_entry),
    .hdr_pop          (rxb_hdr_pop),
    .dat_pop          (rxb_dat_pop),
    .rd_en            (rxb_rd_en),
    .rd_entry         (rxb_rd_entry),
    .rd_data          (rxb_rd_data),
    .free0_vld        (rxb_free0_vld),
    .free0_entry      (rxb_free0_entry),
    .free0_pool       (rxb_free0_pool),
    .free1_vld        (rxb_free1_vld),
    .free1_entry      (rxb_free1_entry),
    .free1_pool       (rxb_free1_pool),
    .free_ok          (rxb_free_ok),
    .hot_insert_vld   (hot_insert_vld),
    .hot_insert_hdr   (hot_insert_hdr),
    .hot_insert_lane  (hot_insert_lane),
    .hot_release_any  (hot_release_any),
    .hot_release_take (hot_release_take),
    .hot_release_hdr  (hot_release_hdr),
    .ev_rx_discard    (ev_rx_discard),
    .ev_rx_discard_cnt(ev_rx_discard_cnt)
  );

  // ---------------------------------------------------------------------------
  // Output gating by the raw resets
  // ---------------------------------------------------------------------------
  // The raw inputs take these outputs low at the asynchronous assertion, so
  // no transfer completes in the first cycle of a reset.
  assign fab_tx_rdy = fab_tx_rdy_q && rst_core_n;
  assign fab_tx_crd = fab_tx_crd_q & {6{rst_core_n}};
  assign fab_rx_vld = fab_rx_vld_q && rst_core_n;
  assign phy_tx_vld = phy_tx_vld_q && rst_phy_n && rst_core_n;
  assign apb_pready = apb_pready_q && rst_apb_n;

endmodule
