// =============================================================================
// ll_tx_arb.sv    Credit pools and class arbiter
// =============================================================================

module ll_tx_arb
  import ll_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     core_lrst,

  input  logic [NUM_CLASSES-1:0]   head_vld,
  input  logic [NUM_CLASSES-1:0]   head_vn,
  input  logic [NUM_CLASSES-1:0]   next_vld,
  input  logic [NUM_CLASSES-1:0]   next_vn,
  input  logic                     pack_ready,

  input  logic                     crd_add_vld,
  input  logic [8*NUM_POOLS-1:0]   crd_add_cnt,

  output logic [NUM_CLASSES-1:0]   pop_cls,
  output logic                     pop_pair,

  output logic                     gnt_vld,
  output logic                     gnt_pair,
  output logic                     gnt_data,
  output logic [3:0]               gnt_pool
);

  // ---------------------------------------------------------------------------
  // Credit pools
  // ---------------------------------------------------------------------------

  // The arbiter reads only the registered flags of each pool. The count takes
  // the charge of the grant and the registered returns together, and the
  // flags of every possible charge are ready before the grant selects one.
  logic [NUM_POOLS-1:0] ge1;
  logic [NUM_POOLS-1:0] ge2;
  logic [NUM_POOLS-1:0] ge3;
  logic [3:0]           charge [NUM_POOLS];

  for (genvar p = 0; p < NUM_POOLS; p++) begin : g_pool
    // VNA holds up to 128 credits, a dedicated pool at most CRD_DED (7)
    localparam int W = (p == 0) ? 8 : 4;

    logic [W-1:0] count;
    logic [W-1:0] delta;
    logic [W:0]   base;
    logic [W-1:0] after [4];
    logic [6:1]   base_ge;

    assign base = (W + 1)'(count) + (W + 1)'(delta);

    for (genvar k = 0; k < 4; k++) begin : g_after
      assign after[k] = W'(base - (W + 1)'(k));
    end

    for (genvar n = 1; n <= 6; n++) begin : g_ge
      assign base_ge[n] = base >= (W + 1)'(n);
    end

    always_ff @(posedge clk_core) begin
      if (core_lrst) begin
        count <= '0;
        delta <= '0;
        ge1[p] <= 1'b0;
        ge2[p] <= 1'b0;
        ge3[p] <= 1'b0;
      end else begin
        delta <= crd_add_vld ? crd_add_cnt[8*p +: W] : '0;
        count <= ({W{charge[p][0]}} & after[0])
               | ({W{charge[p][1]}} & after[1])
               | ({W{charge[p][2]}} & after[2])
               | ({W{charge[p][3]}} & after[3]);
        ge1[p] <= |(charge[p] & base_ge[4:1]);
        ge2[p] <= |(charge[p] & base_ge[5:2]);
        ge3[p] <= |(charge[p] & base_ge[6:3]);
      end
    end

    arb_pool_over: assert property (@(posedge clk_core) disable iff (core_lrst)
      !base[W] && (!crd_add_vld || (crd_add_cnt[8*p +: 8] >> W) == 8'd0));

    arb_pool_under: assert property (@(posedge clk_core) disable iff (core_lrst)
      base >= (W + 1)'(charge[p][3] ? 3 : charge[p][2] ? 2 : charge[p][1] ? 1 : 0));
  end

  // ---------------------------------------------------------------------------
  // Pool choice and pairing per class
  // ---------------------------------------------------------------------------

  // VNA first, else the dedicated pool of the head's vn. A second header
  // joins only if the chosen pool covers the pair, and in a dedicated pool
  // only with the same vn.
  logic [NUM_CLASSES-1:0] eligible;
  logic [NUM_CLASSES-1:0] use_vna;
  logic [NUM_CLASSES-1:0] pair;
  logic [3:0]             cost [NUM_CLASSES];
  logic [3:0]             pool [NUM_CLASSES];

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    localparam logic HAS_DATA = is_data_class(3'(c));
    localparam int   DED0 = 1 + 2 * c;
    localparam int   DED1 = 2 + 2 * c;

    logic vna_single;
    logic vna_pair;
    logic ded_single;
    logic ded_pair;

    if (HAS_DATA) begin : g_data
      assign vna_single = ge2[0];
      assign vna_pair = ge3[0];
      assign ded_single = head_vn[c] ? ge2[DED1] : ge2[DED0];
      assign ded_pair = (head_vn[c] ? ge3[DED1] : ge3[DED0]) && next_vn[c] == head_vn[c];
      assign cost[c] = pair[c] ? 4'b1000 : 4'b0100;
    end else begin : g_hdr
      assign vna_single = ge1[0];
      assign vna_pair = ge1[0];
      assign ded_single = head_vn[c] ? ge1[DED1] : ge1[DED0];
      assign ded_pair = ded_single && next_vn[c] == head_vn[c];
      assign cost[c] = 4'b0010;
    end

    assign use_vna[c] = vna_single;
    assign eligible[c] = head_vld[c] && (vna_single || ded_single);
    assign pair[c] = next_vld[c] && (vna_single ? vna_pair : ded_pair);
    assign pool[c] = vna_single ? POOL_VNA : ded_pool(3'(c), head_vn[c]);
  end

  // ---------------------------------------------------------------------------
  // Round robin over classes
  // ---------------------------------------------------------------------------

  // after_last marks the classes behind the last grant, which go first
  logic [NUM_CLASSES-1:1] after_last;
  logic [NUM_CLASSES-1:0] first_req;
  logic [NUM_CLASSES-1:0] pick;
  logic [NUM_CLASSES-1:0] grant;
  logic [NUM_CLASSES-1:1] behind;

  assign first_req = eligible & {after_last, 1'b0};

  always_comb begin
    pick = '0;
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        pick = NUM_CLASSES'(1) << c;
      end
    end
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      if (first_req[c]) begin
        pick = NUM_CLASSES'(1) << c;
      end
    end
  end

  // No pop in the first cycle of core_lrst, which would lose the message
  // between the ingress and the cleared grant register.
  assign grant = pick & {NUM_CLASSES{pack_ready && !core_lrst}};

  always_comb begin
    logic seen;
    seen = grant[0];
    for (int c = 1; c < NUM_CLASSES; c++) begin
      behind[c] = seen;
      seen = seen || grant[c];
    end
  end

  // ---------------------------------------------------------------------------
  // Charges and grant register
  // ---------------------------------------------------------------------------

  // one-hot charge per pool, bit k for a charge of k credits
  always_comb begin
    charge[0][3:1] = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      charge[0][3:1] = charge[0][3:1] | ({3{grant[c] && use_vna[c]}} & cost[c][3:1]);
      charge[1 + 2 * c][3:1] = {3{grant[c] && !use_vna[c] && !head_vn[c]}} & cost[c][3:1];
      charge[2 + 2 * c][3:1] = {3{grant[c] && !use_vna[c] && head_vn[c]}} & cost[c][3:1];
    end
    for (int p = 0; p < NUM_POOLS; p++) begin
      charge[p][0] = charge[p][3:1] == 3'd0;
    end
  end

  assign pop_cls = grant;
  assign pop_pair = |(grant & pair);

  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      after_last <= '0;
      gnt_vld <= 1'b0;
      gnt_pair <= 1'b0;
      gnt_data <= 1'b0;
      gnt_pool <= '0;
    end else begin
      if (|grant) begin
        after_last <= behind;
      end
      gnt_vld <= |grant;
      gnt_pair <= pop_pair;
      gnt_data <= grant[CLS_DRS] || grant[CLS_NCB];
      gnt_pool <= '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (grant[c]) begin
          gnt_pool <= pool[c];
        end
      end
    end
  end

endmodule
