// =============================================================================
// ll_rst_sync.sv    Reset synchronizer, asynchronous assertion
// =============================================================================

module ll_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_stage1_n;
  logic rst_stage2_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage1_n <= 1'b0;
      rst_stage2_n <= 1'b0;
    end else begin
      rst_stage1_n <= 1'b1;
      rst_stage2_n <= rst_stage1_n;
    end
  end

  // Test mode keeps the synchronous resets released, so that shift and
  // capture are not disturbed by the non-scan synchronizer.
  assign rst = !rst_stage2_n && !scan_mode;

endmodule
