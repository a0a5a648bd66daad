// =============================================================================
// ll_tx_link.sv    Transmit link: flit choice, control fields, CRC
// =============================================================================

module ll_tx_link (
  input  logic         clk_link,
  input  logic         link_rst,

  // configuration
  input  logic [6:0]   cfg_crd_vna,
  input  logic [2:0]   cfg_crd_ded,
  input  logic         cfg_inj_req,
  output logic         inj_ack,
  input  logic [1:0]   cfg_inj_kind,

  // TX FIFO
  output logic         lnk_rd_en,
  output logic [6:0]   lnk_rd_addr,
  output logic [7:0]   lnk_rd_ptr,
  input  logic [230:0] lnk_rd_flit,
  input  logic [7:0]   lnk_wr_ptr,
  output logic [7:0]   lnk_ack_ptr,

  // from the receiver
  input  logic         lnk_active,
  input  logic         lnk_up,
  input  logic         lnk_init_seen,
  input  logic         lnk_up_pulse,
  input  logic [7:0]   rx_expected,
  input  logic         rx_ack_inc,
  input  logic         rx_req_retry,
  input  logic         rx_fld_vld,
  input  logic [1:0]   rx_fld_ack,
  input  logic         rx_retry_req,
  input  logic         rx_retry_ack,
  input  logic [7:0]   rx_ctl_exp,

  // RX buffer entries freed
  input  logic         crd_free_vld,
  input  logic [3:0]   crd_free_pool,

  // PHY
  output logic [255:0] phy_tx_flit,
  output logic         phy_tx_vld,

  // RETRY_REQ waiting and sent, both hold the receiver's retry timer
  output logic         retry_pend,
  output logic         ev_retry_req
);

  import ll_pkg::*;

  typedef enum logic [2:0] {
    SEL_NULL = 3'd0,
    SEL_NUM  = 3'd1,
    SEL_INIT = 3'd2,
    SEL_REQ  = 3'd3,
    SEL_ACK  = 3'd4
  } sel_t;

  // ---------------------------------------------------------------------------
  // Flit choice
  // ---------------------------------------------------------------------------
  logic [7:0] rd_ptr;
  logic       req_pend;
  logic       ack_pend;
  logic       fifo_any;
  sel_t       sel;
  sel_t       s1_sel;
  logic       s1_vld;

  assign fifo_any = (rd_ptr != lnk_wr_ptr);

  always_comb begin
    if (!lnk_up) begin
      sel = SEL_INIT;
    end else if (req_pend) begin
      sel = SEL_REQ;
    end else if (ack_pend) begin
      sel = SEL_ACK;
    end else if (fifo_any) begin
      sel = SEL_NUM;
    end else begin
      sel = SEL_NULL;
    end
  end

  assign retry_pend = req_pend;
  assign lnk_rd_en = lnk_active && (sel == SEL_NUM);
  assign lnk_rd_addr = rd_ptr[6:0];
  assign lnk_rd_ptr = rd_ptr;

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      rd_ptr <= '0;
      req_pend <= 1'b0;
      ack_pend <= 1'b0;
      lnk_ack_ptr <= '0;
      s1_vld <= 1'b0;
      s1_sel <= SEL_NULL;
      ev_retry_req <= 1'b0;
    end else begin
      // replay from the partner's expected number
      if (rx_retry_req) begin
        rd_ptr <= rx_ctl_exp;
      end else if (lnk_rd_en) begin
        rd_ptr <= rd_ptr + 8'd1;
      end

      if (rx_req_retry) begin
        req_pend <= 1'b1;
      end else if (lnk_active && (sel == SEL_REQ)) begin
        req_pend <= 1'b0;
      end

      if (rx_retry_req) begin
        ack_pend <= 1'b1;
      end else if (lnk_active && (sel == SEL_ACK)) begin
        ack_pend <= 1'b0;
      end

      if (rx_retry_req || rx_retry_ack) begin
        lnk_ack_ptr <= rx_ctl_exp;
      end else if (rx_fld_vld) begin
        lnk_ack_ptr <= lnk_ack_ptr + {6'd0, rx_fld_ack};
      end

      s1_vld <= lnk_active;
      s1_sel <= sel;
      ev_retry_req <= lnk_active && (sel == SEL_REQ);
    end
  end

  // The acknowledge pointer never passes the written flits and never moves
  // back. It can pass the read pointer after a repeated RETRY_REQ. The core
  // clears the write pointer ahead of link_rst, during link_hold.
  a_ack_window : assert property (
    @(posedge clk_link) disable iff (link_rst || !lnk_active)
    (lnk_wr_ptr - lnk_ack_ptr) <= 8'd128
  );
  a_ack_forward : assert property (
    @(posedge clk_link) disable iff (link_rst || !lnk_active)
    (rx_retry_req || rx_retry_ack) |-> ((rx_ctl_exp - lnk_ack_ptr) <= (lnk_wr_ptr - lnk_ack_ptr))
  );

  // ---------------------------------------------------------------------------
  // Acknowledge count
  // ---------------------------------------------------------------------------
  logic       s1_llc;
  logic       s1_exp;
  logic [7:0] ack_cnt;
  logic [1:0] ack_fld;

  assign s1_llc = (s1_sel == SEL_INIT) || (s1_sel == SEL_REQ) || (s1_sel == SEL_ACK);
  assign s1_exp = s1_vld && ((s1_sel == SEL_REQ) || (s1_sel == SEL_ACK));
  assign ack_fld = (s1_vld && !s1_llc) ? ((ack_cnt > 8'd3) ? 2'd3 : ack_cnt[1:0]) : 2'd0;

  // The expected number already counts the flit whose acknowledge arrives in
  // the same cycle, so sending it clears that increment too.
  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      ack_cnt <= '0;
    end else if (s1_exp) begin
      ack_cnt <= '0;
    end else begin
      ack_cnt <= ack_cnt - {6'd0, ack_fld} + {7'd0, rx_ack_inc};
    end
  end

  // ---------------------------------------------------------------------------
  // Credit returns
  // ---------------------------------------------------------------------------
  logic [NUM_POOLS-1:0] crd_any;
  logic [NUM_POOLS-1:0] crd_above;
  logic [NUM_POOLS-1:0] crd_masked;
  logic [NUM_POOLS-1:0] crd_grant;
  logic                 crd_send;
  logic [7:0]           ret_total [NUM_POOLS];
  logic [3:0]           crd_pool;
  logic [2:0]           crd_cnt;
  logic [2:0]           pool_cnt [NUM_POOLS];

  assign crd_send = s1_vld && !s1_llc;
  assign crd_masked = crd_any & crd_above;
  assign crd_grant = crd_send ? ((crd_masked != '0) ? (crd_masked & (~crd_masked + 1'b1))
                                                    : (crd_any & (~crd_any + 1'b1)))
                              : '0;

  for (genvar p = 0; p < NUM_POOLS; p++) begin : g_pool
    logic [7:0] pend;
    logic [7:0] pend_left;
    logic [7:0] pend_add;

    assign crd_any[p] = (pend != 8'd0);
    assign pool_cnt[p] = (pend > 8'd7) ? 3'd7 : pend[2:0];
    assign pend_left = (pend > 8'd7) ? (pend - 8'd7) : 8'd0;
    assign pend_add = {7'd0, crd_free_vld && (crd_free_pool == 4'(p))}
                    + (!lnk_up_pulse ? 8'd0 : (p == 0) ? {1'b0, cfg_crd_vna} : {5'd0, cfg_crd_ded});

    always_ff @(posedge clk_link) begin
      if (link_rst) begin
        pend <= '0;
        ret_total[p] <= '0;
      end else begin
        pend <= (crd_grant[p] ? pend_left : pend) + pend_add;
        if (crd_grant[p]) begin
          ret_total[p] <= ret_total[p] + {5'd0, pool_cnt[p]};
        end
      end
    end
  end

  always_comb begin
    crd_pool = '0;
    crd_cnt = '0;
    for (int p = 0; p < NUM_POOLS; p++) begin
      crd_pool = crd_pool | (crd_grant[p] ? 4'(p) : 4'd0);
      crd_cnt = crd_cnt | (crd_grant[p] ? pool_cnt[p] : 3'd0);
    end
  end

  // round robin: pools above the last grant come first
  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      crd_above <= '0;
    end else if (crd_grant != '0) begin
      crd_above <= ~(crd_grant | (crd_grant - 1'b1));
    end
  end

  // ---------------------------------------------------------------------------
  // Error injection request
  // ---------------------------------------------------------------------------
  logic       inj_sync;
  logic       inj_pend;
  logic [1:0] inj_kind;
  logic       inj_hit;

  ll_sync u_inj_sync (
    .clk(clk_link),
    .rst(link_rst),
    .d  (cfg_inj_req),
    .q  (inj_sync)
  );

  always_comb begin
    case (inj_kind)
      2'd0: inj_hit = 1'b1;
      2'd1: inj_hit = (s1_sel == SEL_NUM);
      2'd2: inj_hit = (s1_sel == SEL_NULL);
      default: inj_hit = s1_llc;
    endcase
    inj_hit = inj_hit && inj_pend && s1_vld && lnk_active;
  end

  // Four-phase request from the APB side: a request is taken once, when it
  // rises while the acknowledge is low, so an APB reset injects nothing.
  // KIND is held in APB and taken with the request into one register, the
  // only reader of cfg_inj_kind, so the two decisions on the flit agree.
  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      inj_ack <= 1'b0;
      inj_pend <= 1'b0;
      inj_kind <= '0;
    end else begin
      if (inj_sync && !inj_ack) begin
        inj_ack <= 1'b1;
        inj_pend <= 1'b1;
        inj_kind <= cfg_inj_kind;
      end else begin
        if (!inj_sync) begin
          inj_ack <= 1'b0;
        end
        if (inj_hit) begin
          inj_pend <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flit assembly
  // ---------------------------------------------------------------------------
  logic [223:0] llc_pay;
  logic [239:0] asm_flit;
  logic         asm_vld;
  logic         asm_inj;
  logic [223:0] s1_pay;
  logic [2:0]   s1_kind;
  logic [3:0]   s1_info;

  always_comb begin
    llc_pay = '0;
    case (s1_sel)
      SEL_INIT: begin
        llc_pay[C_TYPE_LSB +: 4] = LLC_INIT;
        llc_pay[C_SEEN_BIT] = lnk_init_seen;
      end
      SEL_REQ: begin
        llc_pay[C_TYPE_LSB +: 4] = LLC_RETRY_REQ;
      end
      default: begin
        llc_pay[C_TYPE_LSB +: 4] = LLC_RETRY_ACK;
        llc_pay[C_START_LSB +: 8] = rd_ptr;
      end
    endcase
    if (s1_exp) begin
      llc_pay[C_EXP_LSB +: 8] = rx_expected;
      for (int p = 0; p < NUM_POOLS; p++) begin
        llc_pay[C_TOTAL_LSB + 8*p +: 8] = ret_total[p];
      end
    end
  end

  always_comb begin
    case (s1_sel)
      SEL_NUM: begin
        s1_pay = lnk_rd_flit[223:0];
        s1_kind = lnk_rd_flit[F_KIND_LSB +: 3];
        s1_info = lnk_rd_flit[F_INFO_LSB +: 4];
      end
      SEL_NULL: begin
        s1_pay = '0;
        s1_kind = KIND_NULL;
        s1_info = '0;
      end
      default: begin
        s1_pay = llc_pay;
        s1_kind = KIND_LLCTRL;
        s1_info = '0;
      end
    endcase
  end

  always_ff @(posedge clk_link) begin
    asm_flit <= {crd_cnt, crd_pool, ack_fld, s1_info, s1_kind, s1_pay};
  end

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      asm_vld <= 1'b0;
      asm_inj <= 1'b0;
    end else begin
      asm_vld <= s1_vld && lnk_active;
      asm_inj <= inj_hit;
    end
  end

  // ---------------------------------------------------------------------------
  // CRC stage and PHY output register
  // ---------------------------------------------------------------------------
  logic [15:0] crc;

  ll_crc16 u_crc (
    .data(asm_flit),
    .crc (crc)
  );

  always_ff @(posedge clk_link) begin
    phy_tx_flit <= {crc ^ {15'd0, asm_inj}, asm_flit};
  end

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      phy_tx_vld <= 1'b0;
    end else begin
      phy_tx_vld <= asm_vld && lnk_active;
    end
  end

endmodule
