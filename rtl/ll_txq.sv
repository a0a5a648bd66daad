// =============================================================================
// ll_txq.sv    TX FIFO and replay buffer
// =============================================================================

module ll_txq (
  // core side
  input  logic         clk_core,
  input  logic         core_lrst,
  input  logic         txq_wr_vld,
  input  logic [255:0] txq_wr_flit,
  output logic [7:0]   txq_free,
  output logic         txq_rel,

  // link side
  input  logic         clk_link,
  input  logic         link_rst,
  input  logic         lnk_rd_en,
  input  logic [6:0]   lnk_rd_addr,
  input  logic [7:0]   lnk_rd_ptr,
  output logic [230:0] lnk_rd_flit,
  output logic [7:0]   lnk_wr_ptr,
  input  logic [7:0]   lnk_ack_ptr
);

  // ---------------------------------------------------------------------------
  // Storage: four macros side by side
  // ---------------------------------------------------------------------------
  logic [7:0]   wr_ptr;
  // The link reads payload, kind and info; the message count stays unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] rd_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lnk_rd_flit = rd_entry[230:0];

  for (genvar m = 0; m < 4; m++) begin : g_ram
    ll_ram_128x64 u_ram (
      .wclk (clk_core),
      .we   (txq_wr_vld),
      .waddr(wr_ptr[6:0]),
      .wdata(txq_wr_flit[64*m +: 64]),
      .rclk (clk_link),
      .re   (lnk_rd_en),
      .raddr(lnk_rd_addr),
      .rdata(rd_entry[64*m +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Core side: write pointer, release pointer, free count
  // ---------------------------------------------------------------------------
  logic [7:0] wr_ptr_next;
  logic [7:0] wr_gray;
  logic [7:0] rel_gray;
  logic [7:0] rel_gray_sync;
  logic [7:0] rel_seen;
  logic [7:0] rel_core;
  logic       rel_step;
  logic [7:0] rel_core_next;

  assign wr_ptr_next = wr_ptr + {7'd0, txq_wr_vld};

  for (genvar i = 0; i < 8; i++) begin : g_rel_bin
    assign rel_seen[i] = ^rel_gray_sync[7:i];
  end

  // The link may move the release pointer twice in one core cycle, so the
  // core keeps its own copy that steps by one per cycle behind it.
  assign rel_step = (rel_core != rel_seen);
  assign rel_core_next = rel_core + {7'd0, rel_step};

  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      wr_ptr <= '0;
      wr_gray <= '0;
      rel_core <= '0;
      txq_rel <= 1'b0;
      txq_free <= 8'd128;
    end else begin
      wr_ptr <= wr_ptr_next;
      // one cycle behind the macro write
      wr_gray <= wr_ptr ^ (wr_ptr >> 1);
      rel_core <= rel_core_next;
      txq_rel <= rel_step;
      txq_free <= 8'd128 - (wr_ptr_next - rel_core_next);
    end
  end

  ll_sync #(.WIDTH(8)) u_rel_sync (
    .clk(clk_core),
    .rst(core_lrst),
    .d  (rel_gray),
    .q  (rel_gray_sync)
  );

  // ---------------------------------------------------------------------------
  // Link side: synchronized write pointer, release pointer
  // ---------------------------------------------------------------------------
  logic [7:0] wr_gray_sync;
  logic [7:0] wr_seen;
  logic [7:0] rel_ptr;
  logic [7:0] rel_ptr_next;

  ll_sync #(.WIDTH(8)) u_wr_sync (
    .clk(clk_link),
    .rst(link_rst),
    .d  (wr_gray),
    .q  (wr_gray_sync)
  );

  for (genvar i = 0; i < 8; i++) begin : g_wr_bin
    assign wr_seen[i] = ^wr_gray_sync[7:i];
  end

  // Release stops at the read pointer as well: after a second RETRY_REQ has
  // rewound the reads, acknowledges can run ahead of them, and a released
  // slot could be written again before it is replayed.
  assign rel_ptr_next = rel_ptr + {7'd0, (rel_ptr != lnk_ack_ptr) && (rel_ptr != lnk_rd_ptr)};

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      lnk_wr_ptr <= '0;
      rel_ptr <= '0;
      rel_gray <= '0;
    end else begin
      lnk_wr_ptr <= wr_seen;
      rel_ptr <= rel_ptr_next;
      rel_gray <= rel_ptr_next ^ (rel_ptr_next >> 1);
    end
  end

  // The release pointer crosses in Gray code, one bit per link cycle at most.
  a_rel_gray_one_bit : assert property (
    @(posedge clk_link) disable iff (link_rst)
    $onehot0(rel_gray ^ $past(rel_gray))
  );

endmodule
