// =============================================================================
// ll_pkg.sv    Link-layer codes and field positions
// =============================================================================

package ll_pkg;

  // message classes
  localparam int NUM_CLASSES = 6;
  localparam logic [2:0] CLS_HOM = 3'd0;
  localparam logic [2:0] CLS_SNP = 3'd1;
  localparam logic [2:0] CLS_NDR = 3'd2;
  localparam logic [2:0] CLS_DRS = 3'd3;
  localparam logic [2:0] CLS_NCS = 3'd4;
  localparam logic [2:0] CLS_NCB = 3'd5;

  // credit pools
  localparam int NUM_POOLS = 13;
  localparam logic [3:0] POOL_VNA = 4'd0;

  // flit kinds
  localparam logic [2:0] KIND_NULL = 3'd0;
  localparam logic [2:0] KIND_HDR1 = 3'd1;
  localparam logic [2:0] KIND_HDR2 = 3'd2;
  localparam logic [2:0] KIND_DATA = 3'd3;
  localparam logic [2:0] KIND_LLCTRL = 3'd4;

  // LLCTRL types
  localparam logic [3:0] LLC_INIT = 4'd1;
  localparam logic [3:0] LLC_RETRY_REQ = 4'd2;
  localparam logic [3:0] LLC_RETRY_ACK = 4'd3;

  // sizes
  localparam int HDR_W = 112;
  localparam int DATA_W = 256;
  localparam int FLIT_W = 256;
  localparam int PAYLOAD_W = 224;
  localparam int LANE_W = 32;
  localparam int LANES_PER_FLIT = 7;
  localparam int LANES_PER_WORD = 8;
  localparam int TXQ_DEPTH = 128;
  localparam int RXB_DEPTH = 128;
  localparam int FAB_QUEUE_DEPTH = 6;

  // header fields
  localparam int HDR_CLS_LSB = 0;
  localparam int HDR_VN_BIT = 3;
  localparam int HDR_ADDR_LSB = 6;
  localparam int HDR_ADDR_W = 46;

  // flit control field
  localparam int F_KIND_LSB = 224;
  localparam int F_INFO_LSB = 227;
  localparam int F_ACK_LSB = 231;
  localparam int F_CPOOL_LSB = 233;
  localparam int F_CCNT_LSB = 237;
  localparam int F_CRC_LSB = 240;

  // TX FIFO entry meta field
  localparam int Q_NMSG_LSB = 231;

  // LLCTRL payload
  localparam int C_TYPE_LSB = 0;
  localparam int C_SEEN_BIT = 4;
  localparam int C_START_LSB = 8;
  localparam int C_EXP_LSB = 16;
  localparam int C_TOTAL_LSB = 24;

  // CRC-16
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  function automatic logic is_data_class(input logic [2:0] cls);
    return (cls == CLS_DRS) || (cls == CLS_NCB);
  endfunction

  function automatic logic [3:0] ded_pool(input logic [2:0] cls, input logic vn);
    return 4'd1 + {cls, 1'b0} + {3'd0, vn};
  endfunction

endpackage
