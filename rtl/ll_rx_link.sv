// =============================================================================
// ll_rx_link.sv    Receive link: check, sequence, link state
// =============================================================================

module ll_rx_link (
  input  logic         clk_link,
  input  logic         link_rst,
  input  logic         link_hold,
  input  logic         scan_en,

  // PHY
  input  logic [255:0] phy_rx_flit,
  input  logic         phy_rx_vld,
  input  logic         phy_link_up,

  // configuration
  input  logic [9:0]   cfg_retry_timer,

  // link state to the transmitter
  output logic         lnk_active,
  output logic         lnk_up,
  output logic         lnk_init_seen,

  // receive events to the transmitter and the credit crossing
  output logic [7:0]   rx_expected,
  output logic         rx_ack_inc,
  output logic         rx_req_retry,
  output logic         rx_fld_vld,
  output logic [1:0]   rx_fld_ack,
  output logic [3:0]   rx_fld_pool,
  output logic [2:0]   rx_fld_cnt,
  output logic         rx_retry_req,
  output logic         rx_retry_ack,
  output logic [7:0]   rx_ctl_exp,
  output logic         rx_tot_vld,
  output logic [103:0] rx_tot,
  input  logic         tx_req_pend,
  input  logic         tx_req_sent,

  // RX buffer write
  output logic         rxw_vld,
  output logic         rxw_hdr,
  output logic         rxw_pair,
  output logic [2:0]   rxw_cls,
  output logic [3:0]   rxw_pool,
  output logic [255:0] rxw_data,

  // events and status
  output logic         ev_crc_err,
  output logic         ev_link_up,
  output logic         ev_partner_reset,
  output logic         link_partner_init,
  output logic [1:0]   st_link
);

  import ll_pkg::*;

  // ---------------------------------------------------------------------------
  // PHY input register and link-up synchronizer
  // ---------------------------------------------------------------------------
  logic [255:0] in_flit;
  logic         in_vld;
  logic         phy_up_sync;

  always_ff @(posedge clk_link) begin
    in_flit <= phy_rx_flit;
  end

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      in_vld <= 1'b0;
    end else begin
      in_vld <= phy_rx_vld;
    end
  end

  ll_sync u_up_sync (
    .clk(clk_link),
    .rst(link_rst),
    .d  (phy_link_up),
    .q  (phy_up_sync)
  );

  assign lnk_active = phy_up_sync && !link_hold;

  // ---------------------------------------------------------------------------
  // CRC and kind check
  // ---------------------------------------------------------------------------
  logic [15:0] crc_calc;
  logic        crc_ok;
  logic [2:0]  kind;
  logic [3:0]  llc_type;
  logic        kind_ok;
  logic        take;
  logic        good;
  logic        bad;

  ll_crc16 u_crc (
    .data(in_flit[239:0]),
    .crc (crc_calc)
  );

  assign crc_ok = (crc_calc == in_flit[F_CRC_LSB +: 16]);
  assign kind = in_flit[F_KIND_LSB +: 3];
  assign llc_type = in_flit[C_TYPE_LSB +: 4];

  always_comb begin
    case (kind)
      KIND_NULL, KIND_HDR1, KIND_HDR2, KIND_DATA: kind_ok = 1'b1;
      KIND_LLCTRL: kind_ok = (llc_type == LLC_INIT) || (llc_type == LLC_RETRY_REQ) || (llc_type == LLC_RETRY_ACK);
      default: kind_ok = 1'b0;
    endcase
  end

  assign take = in_vld && lnk_active;
  assign good = take && kind_ok && crc_ok;
  assign bad = take && !(kind_ok && crc_ok);

  // ---------------------------------------------------------------------------
  // Flit decode
  // ---------------------------------------------------------------------------
  logic       is_llc;
  logic       is_init;
  logic       is_req;
  logic       is_ack;
  logic       is_num;
  logic       init_seen_bit;
  logic [7:0] ack_start;
  logic [7:0] ack_dist;

  assign is_llc = (kind == KIND_LLCTRL);
  assign is_init = is_llc && (llc_type == LLC_INIT);
  assign is_req = is_llc && (llc_type == LLC_RETRY_REQ);
  assign is_ack = is_llc && (llc_type == LLC_RETRY_ACK);
  assign is_num = (kind == KIND_HDR1) || (kind == KIND_HDR2) || (kind == KIND_DATA);
  assign init_seen_bit = in_flit[C_SEEN_BIT];
  assign ack_start = in_flit[C_START_LSB +: 8];
  assign ack_dist = rx_expected - ack_start;

  // ---------------------------------------------------------------------------
  // Link state and receiver state
  // ---------------------------------------------------------------------------
  logic       discard;
  logic [7:0] dup_left;
  logic       proc;
  logic       fault;
  logic       init_err;
  logic       up_discard;
  logic       dropping;
  logic       retry;
  logic       go_up;
  logic       accept;
  logic       fields;
  logic       ack_ok;
  logic       partner_reset;
  logic       partner_reset_seen;
  logic       active_q;
  logic       retrain;
  logic       req_wait;
  logic       req_busy;
  logic [9:0] timer;
  logic       timer_fire;

  // A good non-INIT flit after an INIT brings the link up and is handled as
  // the first flit of the up state. A bad flit after an INIT may have carried
  // part of the partner's advertisement, so the link then comes up in DISCARD
  // and the RETRY exchange restores the totals.
  assign go_up = !lnk_up && good && (lnk_init_seen && !is_init || is_init && init_seen_bit);
  assign up_discard = go_up && init_err;
  assign dropping = discard || up_discard;
  assign proc = good && (lnk_up || go_up) && !is_init;
  assign fault = bad && lnk_up;

  // Replayed duplicates are dropped, but their control fields were filled in
  // afresh when they were sent and counted in the sender's totals, so they
  // are acted on.
  assign accept = proc && is_num && !dropping && (dup_left == 8'd0);
  assign fields = proc && !is_llc && !dropping;
  // A start up to 128 behind the expected number is a replay of flits
  // already taken: a timer-repeated request can be answered after a whole
  // TX FIFO of 128 has been accepted.
  assign ack_ok = proc && is_ack && (!ack_dist[7] || (ack_dist == 8'd128));
  assign partner_reset = lnk_up && good && is_init && !init_seen_bit && !partner_reset_seen;
  // A retraining asks for one RETRY_REQ, in the first cycle that the link is
  // down, and the transmitter holds it until the link is active again.
  assign retrain = lnk_up && !lnk_active && active_q;
  // From a decision until its RETRY_REQ has been sent, three cycles later,
  // the timer decides no repeat and stands at 0, whatever decided the
  // request, so neither a short RETRY_TIMER nor a write of it can decide the
  // next repeat before the last one has gone. The expiry itself is left out of
  // req_wait, so that RETRY_TIMER reaches the request register alone: the
  // count steps once more at the expiry edge, is not compared in the next
  // cycle, and is cleared at its end.
  assign req_busy = rx_req_retry || tx_req_pend || tx_req_sent;
  assign timer_fire = lnk_up && discard && lnk_active && !req_busy && (timer == cfg_retry_timer);
  assign retry = retrain || fault || up_discard || timer_fire;
  assign req_wait = retrain || fault || up_discard || req_busy;

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      lnk_up <= 1'b0;
      lnk_init_seen <= 1'b0;
      init_err <= 1'b0;
      discard <= 1'b0;
      dup_left <= '0;
      rx_expected <= '0;
      timer <= '0;
      partner_reset_seen <= 1'b0;
      active_q <= 1'b0;
    end else begin
      active_q <= lnk_active;

      if (!lnk_active && !lnk_up) begin
        lnk_init_seen <= 1'b0;
      end else if (good && is_init) begin
        lnk_init_seen <= 1'b1;
      end

      if (!lnk_active && !lnk_up) begin
        init_err <= 1'b0;
      end else if (!lnk_up && lnk_init_seen && bad) begin
        init_err <= 1'b1;
      end

      if (go_up) begin
        lnk_up <= 1'b1;
      end

      // retraining and errors
      if (ack_ok) begin
        discard <= 1'b0;
      end else if (lnk_up && !lnk_active || fault || up_discard) begin
        discard <= 1'b1;
      end

      if (ack_ok) begin
        dup_left <= ack_dist;
      end else if (proc && is_num && !dropping && (dup_left != 8'd0)) begin
        dup_left <= dup_left - 8'd1;
      end

      if (accept) begin
        rx_expected <= rx_expected + 8'd1;
      end

      if (!discard || req_wait || !lnk_active) begin
        timer <= '0;
      end else begin
        timer <= timer + 10'd1;
      end

      if (partner_reset) begin
        partner_reset_seen <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registered events
  // ---------------------------------------------------------------------------
  logic [223:0] pay_q;
  logic [2:0]   kind_q;
  logic [3:0]   info_q;

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      rx_ack_inc <= 1'b0;
      rx_req_retry <= 1'b0;
      rx_fld_vld <= 1'b0;
      rx_retry_req <= 1'b0;
      rx_retry_ack <= 1'b0;
      ev_crc_err <= 1'b0;
      ev_link_up <= 1'b0;
      ev_partner_reset <= 1'b0;
    end else begin
      rx_ack_inc <= accept;
      rx_req_retry <= retry;
      rx_fld_vld <= fields;
      rx_retry_req <= proc && is_req;
      rx_retry_ack <= proc && is_ack;
      ev_crc_err <= bad;
      ev_link_up <= go_up;
      ev_partner_reset <= partner_reset;
    end
  end

  always_ff @(posedge clk_link) begin
    if (take) begin
      pay_q <= in_flit[223:0];
      kind_q <= kind;
      info_q <= in_flit[F_INFO_LSB +: 4];
      rx_fld_ack <= in_flit[F_ACK_LSB +: 2];
      rx_fld_pool <= in_flit[F_CPOOL_LSB +: 4];
      rx_fld_cnt <= in_flit[F_CCNT_LSB +: 3];
    end
  end

  assign link_partner_init = ev_partner_reset;
  assign rx_tot_vld = rx_retry_req || rx_retry_ack;
  assign rx_ctl_exp = pay_q[C_EXP_LSB +: 8];
  assign rx_tot = pay_q[C_TOTAL_LSB +: 104];

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      st_link <= 2'd0;
    end else if (!lnk_active) begin
      st_link <= 2'd0;
    end else if (!lnk_up) begin
      st_link <= 2'd1;
    end else if (discard) begin
      st_link <= 2'd3;
    end else begin
      st_link <= 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Unpacker
  // ---------------------------------------------------------------------------
  ll_rx_unpack u_unpack (
    .clk_link(clk_link),
    .link_rst(link_rst),
    .scan_en (scan_en),
    .in_vld  (rx_ack_inc),
    .in_kind (kind_q),
    .in_info (info_q),
    .in_pay  (pay_q),
    .rxw_vld (rxw_vld),
    .rxw_hdr (rxw_hdr),
    .rxw_pair(rxw_pair),
    .rxw_cls (rxw_cls),
    .rxw_pool(rxw_pool),
    .rxw_data(rxw_data)
  );

endmodule
