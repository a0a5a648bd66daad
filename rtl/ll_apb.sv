// =============================================================================
// ll_apb.sv    APB registers, counters and interrupt
// =============================================================================

module ll_apb #(
  parameter int HOT_DEPTH = 32
) (
  input  logic        clk_apb,
  input  logic        apb_rst,
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        clk_link,
  input  logic        link_crst,
  input  logic        scan_en,

  // bus
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // pins shown in STATUS
  input  logic        phy_link_up,
  input  logic        phy_rate_sel,

  // configuration
  output logic [6:0]  cfg_crd_vna,
  output logic [2:0]  cfg_crd_ded,
  output logic [2:0]  cfg_fab_tx_crd,
  output logic [3:0]  cfg_fab_rx_crd,
  output logic [9:0]  cfg_retry_timer,
  output logic [1:0]  cfg_inj_kind,
  output logic        cfg_inj_req,
  input  logic        inj_ack,

  // link events
  input  logic        ev_crc_err,
  input  logic        ev_retry_req,
  input  logic        ev_link_up,
  input  logic        ev_partner_reset,
  input  logic [1:0]  st_link,

  // core events
  input  logic        ev_tx_discard,
  input  logic [7:0]  ev_tx_discard_cnt,
  input  logic        ev_rx_discard,
  input  logic [7:0]  ev_rx_discard_cnt,
  input  logic        st_hot_full
);

  // ---------------------------------------------------------------------------
  // Register addresses
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] ADDR_CRD_VNA     = 12'h010;
  localparam logic [11:0] ADDR_CRD_DED     = 12'h014;
  localparam logic [11:0] ADDR_FAB_CRD     = 12'h018;
  localparam logic [11:0] ADDR_RETRY_TIMER = 12'h01C;
  localparam logic [11:0] ADDR_ERR_INJ     = 12'h020;
  localparam logic [11:0] ADDR_CRC_ERR     = 12'h040;
  localparam logic [11:0] ADDR_RETRY       = 12'h044;
  localparam logic [11:0] ADDR_LINK_UP     = 12'h048;
  localparam logic [11:0] ADDR_TX_DISCARD  = 12'h04C;
  localparam logic [11:0] ADDR_RX_DISCARD  = 12'h050;

  localparam int LINK_SNAP_W = 16 * 3 + 4 + 2;
  localparam int CORE_SNAP_W = 16 * 2 + 1;

  // ---------------------------------------------------------------------------
  // Link-domain counters and snapshot
  // ---------------------------------------------------------------------------
  logic [15:0]            link_crc_count;
  logic [15:0]            link_retry_count;
  logic [15:0]            link_up_count;
  logic [3:0]             link_prst_count;
  logic                   link_req_sync;
  logic                   link_ack_tgl;
  logic                   link_capture;
  logic                   link_snap_clk;
  logic [LINK_SNAP_W:0]   link_snap;
  logic                   link_cleared;

  always_ff @(posedge clk_link) begin
    if (link_crst) begin
      link_crc_count <= '0;
      link_retry_count <= '0;
      link_up_count <= '0;
      link_prst_count <= '0;
    end else begin
      if (ev_crc_err) begin
        link_crc_count <= link_crc_count + 16'd1;
      end
      if (ev_retry_req) begin
        link_retry_count <= link_retry_count + 16'd1;
      end
      if (ev_link_up) begin
        link_up_count <= link_up_count + 16'd1;
      end
      if (ev_partner_reset) begin
        link_prst_count <= link_prst_count + 4'd1;
      end
    end
  end

  logic apb_link_req_tgl;

  ll_sync u_link_req_sync (
    .clk(clk_link),
    .rst(link_crst),
    .d  (apb_link_req_tgl),
    .q  (link_req_sync)
  );

  assign link_capture = (link_req_sync != link_ack_tgl);

  always_ff @(posedge clk_link) begin
    if (link_crst) begin
      link_ack_tgl <= 1'b0;
    end else begin
      link_ack_tgl <= link_req_sync;
    end
  end

  // The mark stays set from the core reset to the first snapshot after it, and
  // travels in that snapshot's top bit.
  always_ff @(posedge clk_link) begin
    if (link_crst) begin
      link_cleared <= 1'b1;
    end else if (link_capture) begin
      link_cleared <= 1'b0;
    end
  end

  ll_icg u_link_snap_gate (
    .clk    (clk_link),
    .en     (link_capture),
    .test_en(scan_en),
    .gclk   (link_snap_clk)
  );

  always_ff @(posedge link_snap_clk) begin
    link_snap <= {link_cleared, st_link, link_prst_count, link_up_count, link_retry_count, link_crc_count};
  end

  // ---------------------------------------------------------------------------
  // Core-domain counters and snapshot
  // ---------------------------------------------------------------------------
  logic [15:0]            core_tx_discard_count;
  logic [15:0]            core_rx_discard_count;
  logic                   core_req_sync;
  logic                   core_ack_tgl;
  logic                   core_capture;
  logic                   core_snap_clk;
  logic [CORE_SNAP_W-1:0] core_snap;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_tx_discard_count <= '0;
      core_rx_discard_count <= '0;
    end else begin
      if (ev_tx_discard) begin
        core_tx_discard_count <= core_tx_discard_count + {8'd0, ev_tx_discard_cnt};
      end
      if (ev_rx_discard) begin
        core_rx_discard_count <= core_rx_discard_count + {8'd0, ev_rx_discard_cnt};
      end
    end
  end

  logic apb_core_req_tgl;

  ll_sync u_core_req_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d  (apb_core_req_tgl),
    .q  (core_req_sync)
  );

  assign core_capture = (core_req_sync != core_ack_tgl);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_ack_tgl <= 1'b0;
    end else begin
      core_ack_tgl <= core_req_sync;
    end
  end

  ll_icg u_core_snap_gate (
    .clk    (clk_core),
    .en     (core_capture),
    .test_en(scan_en),
    .gclk   (core_snap_clk)
  );

  always_ff @(posedge core_snap_clk) begin
    core_snap <= {st_hot_full, core_rx_discard_count, core_tx_discard_count};
  end

  // ---------------------------------------------------------------------------
  // APB-domain copies
  // ---------------------------------------------------------------------------
  logic                   apb_link_ack_sync;
  logic                   apb_core_ack_sync;
  logic                   apb_link_done;
  logic                   apb_core_done;
  logic                   apb_link_copy_clk;
  logic                   apb_core_copy_clk;
  logic [LINK_SNAP_W-1:0] apb_link_copy;
  logic [CORE_SNAP_W-1:0] apb_core_copy;
  logic [1:0]             apb_pins_sync;

  ll_sync u_link_ack_sync (
    .clk(clk_apb),
    .rst(apb_rst),
    .d  (link_ack_tgl),
    .q  (apb_link_ack_sync)
  );

  ll_sync u_core_ack_sync (
    .clk(clk_apb),
    .rst(apb_rst),
    .d  (core_ack_tgl),
    .q  (apb_core_ack_sync)
  );

  ll_sync #(.WIDTH(2)) u_pin_sync (
    .clk(clk_apb),
    .rst(apb_rst),
    .d  ({phy_rate_sel, phy_link_up}),
    .q  (apb_pins_sync)
  );

  // A new request goes out as soon as the previous one has come back. The
  // first return after reset answers no request, so it copies nothing.
  logic apb_link_started;
  logic apb_core_started;
  logic apb_link_copy_en;
  logic apb_core_copy_en;
  logic apb_link_fresh;

  assign apb_link_done = (apb_link_ack_sync == apb_link_req_tgl);
  assign apb_core_done = (apb_core_ack_sync == apb_core_req_tgl);
  assign apb_link_copy_en = apb_link_done && apb_link_started;
  assign apb_core_copy_en = apb_core_done && apb_core_started;

  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      apb_link_req_tgl <= 1'b0;
      apb_core_req_tgl <= 1'b0;
      apb_link_started <= 1'b0;
      apb_core_started <= 1'b0;
      apb_link_fresh <= 1'b0;
    end else begin
      apb_link_fresh <= apb_link_copy_en;
      if (apb_link_done) begin
        apb_link_req_tgl <= !apb_link_req_tgl;
        apb_link_started <= 1'b1;
      end
      if (apb_core_done) begin
        apb_core_req_tgl <= !apb_core_req_tgl;
        apb_core_started <= 1'b1;
      end
    end
  end

  // The copies clear in reset, so a read before the first copy returns 0.
  ll_icg u_link_copy_gate (
    .clk    (clk_apb),
    .en     (apb_link_copy_en || apb_rst),
    .test_en(scan_en),
    .gclk   (apb_link_copy_clk)
  );

  ll_icg u_core_copy_gate (
    .clk    (clk_apb),
    .en     (apb_core_copy_en || apb_rst),
    .test_en(scan_en),
    .gclk   (apb_core_copy_clk)
  );

  always_ff @(posedge apb_link_copy_clk) begin
    if (apb_rst) begin
      apb_link_copy <= '0;
    end else begin
      apb_link_copy <= link_snap[LINK_SNAP_W-1:0];
    end
  end

  always_ff @(posedge apb_core_copy_clk) begin
    if (apb_rst) begin
      apb_core_copy <= '0;
    end else begin
      apb_core_copy <= core_snap;
    end
  end

  logic [15:0] copy_crc_count;
  logic [15:0] copy_retry_count;
  logic [15:0] copy_up_count;
  logic [3:0]  copy_prst_count;
  logic [1:0]  copy_link_state;
  logic [15:0] copy_tx_discard;
  logic [15:0] copy_rx_discard;
  logic        copy_hot_full;

  assign {copy_link_state, copy_prst_count, copy_up_count, copy_retry_count, copy_crc_count} = apb_link_copy;
  assign {copy_hot_full, copy_rx_discard, copy_tx_discard} = apb_core_copy;

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------
  logic [15:0] seen_crc_count;
  logic [15:0] seen_retry_count;
  logic [15:0] seen_up_count;
  logic [3:0]  seen_prst_count;
  logic [3:0]  irq_event;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_clear;

  logic        seen_valid;
  logic        seen_clear;

  // A copy taken after a core reset is compared with 0, the value that the
  // reset left in the counters. The top bit of the snapshot is stable while
  // the copy is enabled, as the rest of the word is.
  assign seen_clear = apb_link_copy_en && link_snap[LINK_SNAP_W];

  always_ff @(posedge clk_apb) begin
    if (apb_rst || seen_clear) begin
      seen_crc_count <= '0;
      seen_retry_count <= '0;
      seen_up_count <= '0;
      seen_prst_count <= '0;
    end else if (apb_link_fresh) begin
      seen_crc_count <= copy_crc_count;
      seen_retry_count <= copy_retry_count;
      seen_up_count <= copy_up_count;
      seen_prst_count <= copy_prst_count;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      seen_valid <= 1'b0;
    end else if (apb_link_fresh) begin
      seen_valid <= 1'b1;
    end
  end

  // The first copy after an APB reset only sets the reference values.
  assign irq_event[0] = apb_link_fresh && seen_valid && (copy_crc_count != seen_crc_count);
  assign irq_event[1] = apb_link_fresh && seen_valid && (copy_retry_count != seen_retry_count);
  assign irq_event[2] = apb_link_fresh && seen_valid && (copy_up_count != seen_up_count);
  assign irq_event[3] = apb_link_fresh && seen_valid && (copy_prst_count != seen_prst_count);

  // ---------------------------------------------------------------------------
  // Bus access
  // ---------------------------------------------------------------------------
  logic        access;
  logic        write;
  logic [31:0] read_data;
  logic        read_error;
  logic [31:0] status_word;

  assign access = apb_psel && apb_penable;
  assign write = access && apb_pwrite && apb_pready;

  assign status_word = {27'd0, copy_hot_full, apb_pins_sync[1], apb_pins_sync[0], copy_link_state};

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (apb_paddr)
      ADDR_ID:          read_data = 32'h4C4C_0000 | 32'(HOT_DEPTH);
      ADDR_STATUS:      read_data = status_word;
      ADDR_IRQ_STATUS:  read_data = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_data = {28'd0, irq_enable};
      ADDR_CRD_VNA:     read_data = {25'd0, cfg_crd_vna};
      ADDR_CRD_DED:     read_data = {29'd0, cfg_crd_ded};
      ADDR_FAB_CRD:     read_data = {24'd0, cfg_fab_rx_crd, 1'b0, cfg_fab_tx_crd};
      ADDR_RETRY_TIMER: read_data = {22'd0, cfg_retry_timer};
      ADDR_ERR_INJ:     read_data = {30'd0, cfg_inj_kind};
      ADDR_CRC_ERR:     read_data = {16'd0, copy_crc_count};
      ADDR_RETRY:       read_data = {16'd0, copy_retry_count};
      ADDR_LINK_UP:     read_data = {16'd0, copy_up_count};
      ADDR_TX_DISCARD:  read_data = {16'd0, copy_tx_discard};
      ADDR_RX_DISCARD:  read_data = {16'd0, copy_rx_discard};
      default:          read_error = 1'b1;
    endcase
  end

  assign irq_clear = (write && (apb_paddr == ADDR_IRQ_STATUS)) ? apb_pwdata[3:0] : 4'd0;

  // A new event in the cycle of a W1C write wins, so no event is lost.
  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      irq_enable <= '0;
      cfg_crd_vna <= 7'd104;
      cfg_crd_ded <= 3'd2;
      cfg_fab_tx_crd <= 3'd6;
      cfg_fab_rx_crd <= 4'd6;
      cfg_retry_timer <= 10'd256;
      cfg_inj_kind <= 2'd0;
    end else if (write) begin
      case (apb_paddr)
        ADDR_IRQ_ENABLE:  irq_enable <= apb_pwdata[3:0];
        ADDR_CRD_VNA:     cfg_crd_vna <= apb_pwdata[6:0];
        ADDR_CRD_DED:     cfg_crd_ded <= apb_pwdata[2:0];
        ADDR_FAB_CRD: begin
          cfg_fab_tx_crd <= apb_pwdata[2:0];
          cfg_fab_rx_crd <= apb_pwdata[7:4];
        end
        ADDR_RETRY_TIMER: cfg_retry_timer <= apb_pwdata[9:0];
        ADDR_ERR_INJ:     cfg_inj_kind <= apb_pwdata[1:0];
        default: begin
        end
      endcase
    end
  end

  // injection request, four-phase with the link
  logic inj_ack_sync;
  logic inj_write;

  ll_sync u_inj_ack_sync (
    .clk(clk_apb),
    .rst(apb_rst),
    .d  (inj_ack),
    .q  (inj_ack_sync)
  );

  assign inj_write = write && (apb_paddr == ADDR_ERR_INJ) && apb_pwdata[8];

  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      cfg_inj_req <= 1'b0;
    end else if (inj_ack_sync) begin
      cfg_inj_req <= 1'b0;
    end else if (inj_write) begin
      cfg_inj_req <= 1'b1;
    end
  end

  // read data, error and ready come from flops
  // Ready also rises in an access phase whose setup cycle fell in reset.
  always_ff @(posedge clk_apb) begin
    if (apb_rst) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      apb_pready <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      apb_prdata <= (apb_psel && !apb_pwrite) ? read_data : 32'd0;
      apb_pslverr <= apb_psel && read_error;
      apb_pready <= apb_psel && !(apb_penable && apb_pready);
      apb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
