// =============================================================================
// ll_crd_xfer.sv    Partner credits from link to core
// =============================================================================

module ll_crd_xfer (
  // link side
  input  logic         clk_link,
  input  logic         link_rst,
  input  logic         scan_en,
  input  logic         rx_fld_vld,
  input  logic [3:0]   rx_fld_pool,
  input  logic [2:0]   rx_fld_cnt,
  input  logic         rx_tot_vld,
  input  logic [103:0] rx_tot,

  // core side
  input  logic         clk_core,
  input  logic         core_lrst,
  output logic         crd_add_vld,
  output logic [103:0] crd_add_cnt
);

  import ll_pkg::*;

  // ---------------------------------------------------------------------------
  // Link side: received totals and per-pool sums
  // ---------------------------------------------------------------------------
  logic [7:0]   rcvd_total [NUM_POOLS];
  logic [7:0]   sum        [NUM_POOLS];
  logic [7:0]   sum_add    [NUM_POOLS];
  logic [103:0] hold;
  logic         req_tgl;
  logic         ack_tgl;
  logic         ack_tgl_sync;
  logic         idle;
  logic         sum_any;
  logic         start;

  // A field return also counts into the received total, so that the next
  // RETRY total adds only what was lost.
  for (genvar p = 0; p < NUM_POOLS; p++) begin : g_pool
    logic [7:0] field;

    assign field = (rx_fld_vld && (rx_fld_pool == 4'(p))) ? {5'd0, rx_fld_cnt} : 8'd0;
    assign sum_add[p] = rx_tot_vld ? (rx_tot[8*p +: 8] - rcvd_total[p]) : field;

    always_ff @(posedge clk_link) begin
      if (link_rst) begin
        rcvd_total[p] <= '0;
        sum[p] <= '0;
      end else begin
        rcvd_total[p] <= rcvd_total[p] + sum_add[p];
        sum[p] <= (start ? 8'd0 : sum[p]) + sum_add[p];
      end
    end
  end

  always_comb begin
    sum_any = 1'b0;
    for (int p = 0; p < NUM_POOLS; p++) begin
      sum_any = sum_any || (sum[p] != 8'd0);
    end
  end

  assign idle = (req_tgl == ack_tgl_sync);
  assign start = idle && sum_any;

  // handshake
  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      req_tgl <= 1'b0;
    end else if (start) begin
      req_tgl <= ~req_tgl;
    end
  end

  logic hold_clk;

  ll_icg u_hold_icg (
    .clk    (clk_link),
    .en     (start),
    .test_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int p = 0; p < NUM_POOLS; p++) begin
      hold[8*p +: 8] <= sum[p];
    end
  end

  ll_sync u_ack_sync (
    .clk(clk_link),
    .rst(link_rst),
    .d  (ack_tgl),
    .q  (ack_tgl_sync)
  );

  // ---------------------------------------------------------------------------
  // Core side: take the held sums on a new request
  // ---------------------------------------------------------------------------
  logic req_tgl_sync;
  logic take;
  logic out_clk;

  ll_sync u_req_sync (
    .clk(clk_core),
    .rst(core_lrst),
    .d  (req_tgl),
    .q  (req_tgl_sync)
  );

  assign take = (req_tgl_sync != ack_tgl);

  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      ack_tgl <= 1'b0;
      crd_add_vld <= 1'b0;
    end else begin
      ack_tgl <= req_tgl_sync;
      crd_add_vld <= take;
    end
  end

  ll_icg u_out_icg (
    .clk    (clk_core),
    .en     (take),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  // held data, qualified by the synchronized request toggle
  always_ff @(posedge out_clk) begin
    crd_add_cnt <= hold;
  end

endmodule
