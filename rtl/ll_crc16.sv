// =============================================================================
// ll_crc16.sv    Parallel CRC-16/CCITT over one flit
// =============================================================================

module ll_crc16 #(
  parameter int DATA_W = 240
) (
  input  logic [DATA_W-1:0] data,
  output logic [15:0]       crc
);

  import ll_pkg::*;

  // Each CRC bit is the parity of a fixed subset of data bits plus a constant
  // from the initial value. The masks are built at elaboration by running the
  // serial register symbolically, so each bit becomes one balanced XOR tree.
  typedef logic [DATA_W-1:0] mask_t;

  function automatic logic [16*DATA_W+15:0] crc_matrix();
    mask_t       mask [16];
    logic [15:0] init;
    mask_t       feed_mask;
    logic        feed_init;
    logic [16*DATA_W+15:0] packed_out;

    for (int b = 0; b < 16; b++) begin
      mask[b] = '0;
    end
    init = CRC_INIT;

    // bit DATA_W-1 first
    for (int i = DATA_W - 1; i >= 0; i--) begin
      feed_mask = mask[15];
      feed_mask[i] = ~feed_mask[i];
      feed_init = init[15];
      for (int b = 15; b > 0; b--) begin
        mask[b] = mask[b-1];
        init[b] = init[b-1];
        if (CRC_POLY[b]) begin
          mask[b] = mask[b] ^ feed_mask;
          init[b] = init[b] ^ feed_init;
        end
      end
      mask[0] = feed_mask;
      init[0] = feed_init;
    end

    for (int b = 0; b < 16; b++) begin
      packed_out[b*DATA_W +: DATA_W] = mask[b];
    end
    packed_out[16*DATA_W +: 16] = init;
    return packed_out;
  endfunction

  localparam logic [16*DATA_W+15:0] MATRIX = crc_matrix();

  for (genvar b = 0; b < 16; b++) begin : g_bit
    assign crc[b] = ^(data & MATRIX[b*DATA_W +: DATA_W]) ^ MATRIX[16*DATA_W + b];
  end

endmodule
