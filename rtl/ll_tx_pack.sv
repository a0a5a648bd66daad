// =============================================================================
// ll_tx_pack.sv    Header and data flit packer
// =============================================================================

module ll_tx_pack
  import ll_pkg::*;
(
  input  logic               clk_core,
  input  logic               core_rst,
  input  logic               core_lrst,
  input  logic               scan_en,

  input  logic               gnt_vld,
  input  logic               gnt_pair,
  input  logic               gnt_data,
  input  logic [3:0]         gnt_pool,
  output logic               pack_ready,

  input  logic [HDR_W-1:0]   take_hdr0,
  input  logic [HDR_W-1:0]   take_hdr1,
  input  logic [DATA_W-1:0]  take_dat,

  input  logic [7:0]         txq_free,
  input  logic               txq_rel,
  output logic               txq_wr_vld,
  output logic [FLIT_W-1:0]  txq_wr_flit,

  output logic               ev_tx_discard,
  output logic [7:0]         ev_tx_discard_cnt
);

  localparam int TXQ_PTR_W = $clog2(TXQ_DEPTH);

  // ---------------------------------------------------------------------------
  // TX FIFO room
  // ---------------------------------------------------------------------------

  // txq_free does not yet count the write on txq_wr_vld, so a flit loaded now
  // needs one slot beyond it. A grant also leaves room for the flit loaded in
  // its own cycle, its header flit and the two data flits after it, because
  // the ingress hands over the data words in fixed cycles.
  logic room;
  logic room_grant;

  assign room = txq_free > {7'd0, txq_wr_vld};
  assign room_grant = txq_free >= 8'd5;

  // ---------------------------------------------------------------------------
  // Data phases
  // ---------------------------------------------------------------------------

  // phase_first: word 0 lanes 0-6
  // phase_split: word 0 lane 7, word 1 lanes 0-5
  // phase_tail2: word 1 lanes 6-7
  // phase_tail1: word 0 lane 7
  logic                  phase_first;
  logic                  phase_split;
  logic                  phase_tail2;
  logic                  phase_tail1;
  logic                  words_pair;
  logic                  idle;
  logic                  load_data;
  logic                  load_hdr;
  logic                  load;
  logic [LANE_W-1:0]     lane7;
  logic [2*LANE_W-1:0]   tail;
  logic                  lane7_clk;
  logic                  tail_clk;

  assign idle = !(phase_first || phase_split || phase_tail2 || phase_tail1);
  assign load_data = !idle && room;
  assign load_hdr = gnt_vld;
  assign load = load_data || load_hdr;

  assign pack_ready = room_grant && (gnt_vld ? !gnt_data : (idle || phase_tail2 || phase_tail1));

  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      phase_first <= 1'b0;
      phase_split <= 1'b0;
      phase_tail2 <= 1'b0;
      phase_tail1 <= 1'b0;
      words_pair <= 1'b0;
    end else if (load_data) begin
      phase_first <= 1'b0;
      phase_split <= phase_first && words_pair;
      phase_tail2 <= phase_split;
      phase_tail1 <= phase_first && !words_pair;
    end else if (load_hdr && gnt_data) begin
      phase_first <= 1'b1;
      words_pair <= gnt_pair;
    end
  end

  // lanes left over for the last data flit
  ll_icg u_lane7_icg (
    .clk    (clk_core),
    .en     (phase_first),
    .test_en(scan_en),
    .gclk   (lane7_clk)
  );

  always_ff @(posedge lane7_clk) begin
    lane7 <= take_dat[DATA_W-1 -: LANE_W];
  end

  ll_icg u_tail_icg (
    .clk    (clk_core),
    .en     (phase_split),
    .test_en(scan_en),
    .gclk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= take_dat[DATA_W-1 -: 2*LANE_W];
  end

  pack_word: assert property (@(posedge clk_core) disable iff (core_lrst)
    (phase_first || phase_split) |-> room);

  pack_grant: assert property (@(posedge clk_core) disable iff (core_lrst)
    gnt_vld |-> idle && room);

  // ---------------------------------------------------------------------------
  // Flit register
  // ---------------------------------------------------------------------------

  logic [PAYLOAD_W-1:0] payload;
  logic [1:0]           kind;
  logic [3:0]           info;
  logic [1:0]           nmsg;
  logic                 flit_clk;
  logic [PAYLOAD_W-1:0] flit_payload;
  logic [1:0]           flit_kind;
  logic [3:0]           flit_info;
  logic [1:0]           flit_nmsg;

  assign payload = ({PAYLOAD_W{idle}} & {take_hdr1, take_hdr0})
                 | ({PAYLOAD_W{phase_first}} & take_dat[PAYLOAD_W-1:0])
                 | ({PAYLOAD_W{phase_split}} & {take_dat[PAYLOAD_W-LANE_W-1:0], lane7})
                 | ({PAYLOAD_W{phase_tail2}} & PAYLOAD_W'(tail))
                 | ({PAYLOAD_W{phase_tail1}} & PAYLOAD_W'(lane7));

  always_comb begin
    if (idle) begin
      kind = gnt_pair ? KIND_HDR2[1:0] : KIND_HDR1[1:0];
      info = gnt_pool;
      nmsg = gnt_pair ? 2'd2 : 2'd1;
    end else begin
      kind = KIND_DATA[1:0];
      info = phase_tail1 ? 4'd1 : phase_tail2 ? 4'd2 : 4'd7;
      nmsg = 2'd0;
    end
  end

  ll_icg u_flit_icg (
    .clk    (clk_core),
    .en     (load),
    .test_en(scan_en),
    .gclk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_payload <= payload;
    flit_kind <= kind;
    flit_info <= info;
    flit_nmsg <= nmsg;
  end

  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      txq_wr_vld <= 1'b0;
    end else begin
      txq_wr_vld <= load;
    end
  end

  // the kinds of numbered flits fit two bits
  always_comb begin
    txq_wr_flit = '0;
    txq_wr_flit[PAYLOAD_W-1:0] = flit_payload;
    txq_wr_flit[F_KIND_LSB +: 2] = flit_kind;
    txq_wr_flit[F_INFO_LSB +: 4] = flit_info;
    txq_wr_flit[Q_NMSG_LSB +: 2] = flit_nmsg;
  end

  // ---------------------------------------------------------------------------
  // Unacknowledged messages
  // ---------------------------------------------------------------------------

  logic [TXQ_PTR_W:0]   load_ptr;
  logic [TXQ_PTR_W:0]   rel_ptr;
  logic [1:0]           nmsg_slot [TXQ_DEPTH];
  logic [1:0]           rel_nmsg;
  logic [1:0]           gnt_nmsg;
  logic [7:0]           pending;
  logic [8:0]           pending_sum;
  logic [7:0]           discard;
  logic                 lrst_seen;
  logic                 lrst_first;

  // The slot is written as its flit is loaded, a cycle ahead of the TX FIFO
  // write, to keep the table off the flit register's output.
  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      load_ptr <= '0;
      rel_ptr <= '0;
    end else begin
      load_ptr <= load_ptr + (TXQ_PTR_W + 1)'(load);
      rel_ptr <= rel_ptr + (TXQ_PTR_W + 1)'(txq_rel);
    end
  end

  for (genvar i = 0; i < TXQ_DEPTH; i++) begin : g_slot
    logic       slot_clk;
    logic [1:0] slot_q;

    ll_icg u_slot_icg (
      .clk    (clk_core),
      .en     (load && load_ptr[TXQ_PTR_W-1:0] == TXQ_PTR_W'(i)),
      .test_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= nmsg;
    end

    assign nmsg_slot[i] = slot_q;
  end

  // A slot may be loaded in the cycle that releases it, since the release
  // reads the old value.
  pack_txq_full: assert property (@(posedge clk_core) disable iff (core_lrst)
    load |-> (load_ptr - rel_ptr - (TXQ_PTR_W + 1)'(txq_rel)) < (TXQ_PTR_W + 1)'(TXQ_DEPTH));

  // A message counts from its grant until its slot is released. The grant
  // rule keeps at most 126 header flits between grant and release, so the
  // count fits eight bits. A release in the first cycle of core_lrst still
  // reads its slot, later ones are ignored because the slots are stale.
  assign gnt_nmsg = gnt_vld ? (gnt_pair ? 2'd2 : 2'd1) : 2'd0;
  assign pending_sum = 9'(pending) + 9'(gnt_nmsg) - 9'(rel_nmsg);
  assign discard = pending - 8'(rel_nmsg);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      lrst_seen <= 1'b0;
      lrst_first <= 1'b0;
      rel_nmsg <= '0;
      pending <= '0;
      ev_tx_discard <= 1'b0;
      ev_tx_discard_cnt <= '0;
    end else begin
      lrst_seen <= core_lrst;
      lrst_first <= core_lrst && !lrst_seen;
      rel_nmsg <= (txq_rel && !lrst_seen) ? nmsg_slot[rel_ptr[TXQ_PTR_W-1:0]] : 2'd0;
      ev_tx_discard <= lrst_first && discard != 8'd0;
      if (lrst_first) begin
        ev_tx_discard_cnt <= discard;
        pending <= 8'(gnt_nmsg);
      end else begin
        pending <= pending_sum[7:0];
      end
    end
  end

  pack_pending: assert property (@(posedge clk_core) disable iff (core_rst)
    !pending_sum[8]);

endmodule
