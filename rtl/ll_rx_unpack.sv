// =============================================================================
// ll_rx_unpack.sv    Flit unpacker and 224-to-256 gearbox
// =============================================================================

module ll_rx_unpack (
  input  logic         clk_link,
  input  logic         link_rst,
  input  logic         scan_en,

  // accepted numbered flits
  input  logic         in_vld,
  input  logic [2:0]   in_kind,
  input  logic [3:0]   in_info,
  input  logic [223:0] in_pay,

  // RX buffer write
  output logic         rxw_vld,
  output logic         rxw_hdr,
  output logic         rxw_pair,
  output logic [2:0]   rxw_cls,
  output logic [3:0]   rxw_pool,
  output logic [255:0] rxw_data
);

  import ll_pkg::*;

  localparam int OWED_DEPTH = 8;

  logic       is_hdr;
  logic       is_data;
  logic [2:0] hdr_cls;

  assign is_hdr = in_vld && ((in_kind == KIND_HDR1) || (in_kind == KIND_HDR2));
  assign is_data = in_vld && (in_kind == KIND_DATA);
  assign hdr_cls = in_pay[HDR_CLS_LSB +: 3];

  // ---------------------------------------------------------------------------
  // Owed data words, in header-flit order
  // ---------------------------------------------------------------------------
  // One entry per data-class header flit; a pair owes two words.
  typedef struct packed {
    logic [2:0] cls;
    logic [3:0] pool;
    logic       two;
  } owed_t;

  owed_t      owed [OWED_DEPTH];
  owed_t      owed_head;
  logic [2:0] owed_wr;
  logic [2:0] owed_rd;
  logic [3:0] owed_words;
  logic       owed_half;
  logic       owed_push;
  logic       owed_pop;
  logic       word_done;

  assign owed_push = is_hdr && is_data_class(hdr_cls);
  assign owed_head = owed[owed_rd];
  assign owed_pop = word_done && (!owed_head.two || owed_half);

  for (genvar e = 0; e < OWED_DEPTH; e++) begin : g_owed
    logic  entry_clk;
    owed_t entry;

    ll_icg u_icg (
      .clk    (clk_link),
      .en     (owed_push && (owed_wr == 3'(e))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{cls: hdr_cls, pool: in_info, two: (in_kind == KIND_HDR2)};
    end

    assign owed[e] = entry;
  end

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      owed_wr <= '0;
      owed_rd <= '0;
      owed_words <= '0;
      owed_half <= 1'b0;
    end else begin
      if (owed_push) begin
        owed_wr <= owed_wr + 3'd1;
        owed_words <= owed_words + ((in_kind == KIND_HDR2) ? 4'd2 : 4'd1);
      end
      if (word_done) begin
        owed_words <= owed_words - 4'd1;
        owed_half <= !owed_pop;
      end
      if (owed_pop) begin
        owed_rd <= owed_rd + 3'd1;
      end
    end
  end

  a_owed_limit : assert property (
    @(posedge clk_link) disable iff (link_rst) owed_words <= 4'(OWED_DEPTH)
  );
  a_data_owed : assert property (
    @(posedge clk_link) disable iff (link_rst) is_data |-> (owed_words != 4'd0)
  );

  // ---------------------------------------------------------------------------
  // Gearbox
  // ---------------------------------------------------------------------------
  // The new lanes are rotated by the fill count, which lines them up with the
  // word being completed and, past lane 7, with the start of the next word.
  logic [31:0] lane_in  [LANES_PER_WORD];
  logic [31:0] lane_rot [LANES_PER_WORD];
  logic [31:0] held     [LANES_PER_FLIT];
  logic [2:0]  fill;
  logic [3:0]  total;
  logic [255:0] word;

  for (genvar j = 0; j < LANES_PER_WORD; j++) begin : g_lane_in
    if (j < LANES_PER_FLIT) begin : g_flit
      assign lane_in[j] = in_pay[LANE_W*j +: LANE_W];
    end else begin : g_pad
      assign lane_in[j] = '0;
    end
  end

  always_comb begin
    for (int j = 0; j < LANES_PER_WORD; j++) begin
      lane_rot[j] = lane_in[3'(j) - fill];
    end
  end

  assign total = {1'b0, fill} + in_info;
  assign word_done = is_data && total[3];

  for (genvar j = 0; j < LANES_PER_WORD; j++) begin : g_word
    if (j < LANES_PER_FLIT) begin : g_mix
      assign word[LANE_W*j +: LANE_W] = (3'(j) < fill) ? held[j] : lane_rot[j];
    end else begin : g_last
      assign word[LANE_W*j +: LANE_W] = lane_rot[j];
    end
  end

  // Lanes below the fill count are kept unless the word completes; lanes
  // past the new fill count take don't-care data.
  for (genvar j = 0; j < LANES_PER_FLIT; j++) begin : g_held
    logic        lane_clk;
    logic [31:0] lane;

    ll_icg u_icg (
      .clk    (clk_link),
      .en     (is_data && (total[3] || (3'(j) >= fill))),
      .test_en(scan_en),
      .gclk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane <= lane_rot[j];
    end

    assign held[j] = lane;
  end

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      fill <= '0;
    end else if (is_data) begin
      fill <= total[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // RX buffer write register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      rxw_vld <= 1'b0;
    end else begin
      rxw_vld <= is_hdr || word_done;
    end
  end

  always_ff @(posedge clk_link) begin
    if (is_hdr) begin
      rxw_hdr <= 1'b1;
      rxw_pair <= (in_kind == KIND_HDR2);
      rxw_cls <= hdr_cls;
      rxw_pool <= in_info;
      rxw_data <= {32'd0, in_pay};
    end else if (word_done) begin
      rxw_hdr <= 1'b0;
      rxw_pair <= 1'b0;
      rxw_cls <= owed_head.cls;
      rxw_pool <= owed_head.pool;
      rxw_data <= word;
    end
  end

endmodule
