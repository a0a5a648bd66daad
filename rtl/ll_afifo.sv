// =============================================================================
// ll_afifo.sv    Asynchronous FIFO with Gray pointers
// =============================================================================

module ll_afifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             wen,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,
  input  logic             rclk,
  input  logic             rrst,
  input  logic             ren,
  output logic [WIDTH-1:0] rdata,
  output logic             rempty,
  input  logic             scan_en
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  logic [PW-1:0] wptr_bin;
  logic [PW-1:0] wptr_gray;
  logic [PW-1:0] rptr_bin;
  logic [PW-1:0] rptr_gray;
  logic [PW-1:0] wptr_gray_rsync;
  logic [PW-1:0] rptr_gray_wsync;
  logic [PW-1:0] wptr_bin_next;
  logic [PW-1:0] rptr_bin_next;
  logic [WIDTH-1:0] storage [DEPTH];
  logic             write;
  logic             read;

  assign write = wen && !wfull;
  assign read = ren && !rempty;

  // write side
  assign wptr_bin_next = wptr_bin + PW'(1);

  always_ff @(posedge wclk) begin
    if (wrst) begin
      wptr_bin <= '0;
      wptr_gray <= '0;
    end else if (write) begin
      wptr_bin <= wptr_bin_next;
      wptr_gray <= wptr_bin_next ^ (wptr_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    ll_icg u_icg (
      .clk    (wclk),
      .en     (write && (wptr_bin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wdata;
    end

    assign storage[i] = entry_data;
  end

  ll_sync #(.WIDTH(PW)) u_rptr_sync (
    .clk(wclk),
    .rst(wrst),
    .d  (rptr_gray),
    .q  (rptr_gray_wsync)
  );

  assign wfull = (wptr_gray == {~rptr_gray_wsync[PW-1:PW-2], rptr_gray_wsync[PW-3:0]});

  // read side
  assign rptr_bin_next = rptr_bin + PW'(1);

  always_ff @(posedge rclk) begin
    if (rrst) begin
      rptr_bin <= '0;
      rptr_gray <= '0;
    end else if (read) begin
      rptr_bin <= rptr_bin_next;
      rptr_gray <= rptr_bin_next ^ (rptr_bin_next >> 1);
    end
  end

  ll_sync #(.WIDTH(PW)) u_wptr_sync (
    .clk(rclk),
    .rst(rrst),
    .d  (wptr_gray),
    .q  (wptr_gray_rsync)
  );

  assign rempty = (rptr_gray == wptr_gray_rsync);
  assign rdata = storage[rptr_bin[DEPTH_LOG2-1:0]];

endmodule
