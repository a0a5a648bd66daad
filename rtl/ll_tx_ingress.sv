// =============================================================================
// ll_tx_ingress.sv    Fabric transmit queues and fabric credits
// =============================================================================

module ll_tx_ingress
  import ll_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_rst,
  input  logic                   scan_en,

  input  logic                   fab_tx_vld,
  input  logic [HDR_W-1:0]       fab_tx_hdr,
  input  logic [DATA_W-1:0]      fab_tx_dat,
  output logic                   fab_tx_rdy,
  output logic [NUM_CLASSES-1:0] fab_tx_crd,

  input  logic [2:0]             cfg_fab_tx_crd,

  output logic [NUM_CLASSES-1:0] head_vld,
  output logic [NUM_CLASSES-1:0] head_vn,
  output logic [NUM_CLASSES-1:0] next_vld,
  output logic [NUM_CLASSES-1:0] next_vn,

  input  logic [NUM_CLASSES-1:0] pop_cls,
  input  logic                   pop_pair,

  output logic [HDR_W-1:0]       take_hdr0,
  output logic [HDR_W-1:0]       take_hdr1,
  output logic [DATA_W-1:0]      take_dat
);

  localparam int DEPTH = FAB_QUEUE_DEPTH;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] ptr, input int step);
    return DEPTH'({ptr, ptr} >> (DEPTH - step));
  endfunction

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic                   ready;
  logic [NUM_CLASSES-1:0] in_write;
  logic [HDR_W-1:0]       in_hdr;
  logic [DATA_W-1:0]      in_dat;

  // The class is decoded ahead of the pin register so that the queue
  // control does not wait on the heavily loaded header bits.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ready <= 1'b0;
      in_write <= '0;
    end else begin
      ready <= 1'b1;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        in_write[c] <= fab_tx_vld && ready && fab_tx_hdr[HDR_CLS_LSB +: 3] == 3'(c);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    in_hdr <= fab_tx_hdr;
    in_dat <= fab_tx_dat;
  end

  assign fab_tx_rdy = ready;

  ingress_class: assert property (@(posedge clk_core) disable iff (core_rst)
    fab_tx_vld && ready |-> fab_tx_hdr[HDR_CLS_LSB +: 3] < 3'(NUM_CLASSES));

  // ---------------------------------------------------------------------------
  // Class queues
  // ---------------------------------------------------------------------------

  logic [HDR_W-1:0]  class_hdr0 [NUM_CLASSES];
  logic [HDR_W-1:0]  class_hdr1 [NUM_CLASSES];
  logic [DATA_W-1:0] class_dat [NUM_CLASSES];

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    localparam logic HAS_DATA = is_data_class(3'(c));

    logic             write;
    logic             pop1;
    logic             pop2;
    logic [DEPTH-1:0] wr_ptr;
    logic [DEPTH-1:0] rd_ptr;
    logic [2:0]       count;
    logic [2:0]       level;
    logic [2:0]       count_next;
    logic [2:0]       used;
    logic [1:0]       freed;
    logic [2:0]       owed;
    logic [3:0]       owed_sum;
    logic             credit;
    logic [3:0]       vn_at;
    logic [DEPTH-1:0] vn_mem;
    logic [DEPTH-1:0] take_sel0;
    logic [DEPTH-1:0] take_sel1;
    logic [HDR_W-1:0] hdr_word [DEPTH];

    assign write = in_write[c];
    assign pop1 = pop_cls[c];
    assign pop2 = pop_cls[c] && pop_pair;

    // storage
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             hdr_clk;
      logic [HDR_W-1:0] hdr_q;

      ll_icg u_hdr_icg (
        .clk    (clk_core),
        .en     (write && wr_ptr[i]),
        .test_en(scan_en),
        .gclk   (hdr_clk)
      );

      always_ff @(posedge hdr_clk) begin
        hdr_q <= in_hdr;
      end

      assign hdr_word[i] = hdr_q;
      assign vn_mem[i] = hdr_q[HDR_VN_BIT];
    end

    always_comb begin
      class_hdr0[c] = '0;
      class_hdr1[c] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        class_hdr0[c] = class_hdr0[c] | (hdr_word[i] & {HDR_W{take_sel0[i]}});
        class_hdr1[c] = class_hdr1[c] | (hdr_word[i] & {HDR_W{take_sel1[i]}});
      end
    end

    // Data words of DRS and NCB sit at the same pointers as their headers.
    // The packer reads word 0 the cycle after the header and word 1 the cycle
    // after that, so the entries are freed only then.
    if (HAS_DATA) begin : g_data
      logic [DATA_W-1:0] dat_word [DEPTH];
      logic [DEPTH-1:0]  word_sel0;
      logic [DEPTH-1:0]  word_sel1_wait;
      logic [DEPTH-1:0]  word_sel1;

      for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic              dat_clk;
        logic [DATA_W-1:0] dat_q;

        ll_icg u_dat_icg (
          .clk    (clk_core),
          .en     (write && wr_ptr[i]),
          .test_en(scan_en),
          .gclk   (dat_clk)
        );

        always_ff @(posedge dat_clk) begin
          dat_q <= in_dat;
        end

        assign dat_word[i] = dat_q;
      end

      always_ff @(posedge clk_core) begin
        if (core_rst) begin
          word_sel0 <= '0;
          word_sel1_wait <= '0;
          word_sel1 <= '0;
        end else begin
          word_sel0 <= take_sel0;
          word_sel1_wait <= take_sel1;
          word_sel1 <= word_sel1_wait;
        end
      end

      always_comb begin
        class_dat[c] = '0;
        for (int i = 0; i < DEPTH; i++) begin
          class_dat[c] = class_dat[c] | (dat_word[i] & {DATA_W{word_sel0[i] || word_sel1[i]}});
        end
      end

      assign freed = 2'(|word_sel0) + 2'(|word_sel1);

      ingress_word: assert property (@(posedge clk_core) disable iff (core_rst)
        !(|word_sel0 && |word_sel1));
    end else begin : g_no_data
      assign class_dat[c] = '0;
      assign freed = 2'(|take_sel0) + 2'(|take_sel1);
    end

    // occupancy
    assign level = count + 3'(write);

    always_comb begin
      count_next = level;
      if (pop2) begin
        count_next = level - 3'd2;
      end else if (pop1) begin
        count_next = level - 3'd1;
      end
    end

    // vn of the entries after the head, with the write of this cycle
    for (genvar k = 0; k < 4; k++) begin : g_vn
      assign vn_at[k] = (write && count == 3'(k)) ? in_hdr[HDR_VN_BIT]
                                                   : |(rotate(rd_ptr, k) & vn_mem);
    end

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        wr_ptr <= DEPTH'(1);
        rd_ptr <= DEPTH'(1);
        count <= '0;
        head_vld[c] <= 1'b0;
        next_vld[c] <= 1'b0;
        head_vn[c] <= 1'b0;
        next_vn[c] <= 1'b0;
        take_sel0 <= '0;
        take_sel1 <= '0;
      end else begin
        if (write) begin
          wr_ptr <= rotate(wr_ptr, 1);
        end
        if (pop2) begin
          rd_ptr <= rotate(rd_ptr, 2);
          head_vld[c] <= level >= 3'd3;
          next_vld[c] <= level >= 3'd4;
          head_vn[c] <= vn_at[2];
          next_vn[c] <= vn_at[3];
        end else if (pop1) begin
          rd_ptr <= rotate(rd_ptr, 1);
          head_vld[c] <= level >= 3'd2;
          next_vld[c] <= level >= 3'd3;
          head_vn[c] <= vn_at[1];
          next_vn[c] <= vn_at[2];
        end else begin
          head_vld[c] <= level >= 3'd1;
          next_vld[c] <= level >= 3'd2;
          head_vn[c] <= vn_at[0];
          next_vn[c] <= vn_at[1];
        end
        count <= count_next;
        take_sel0 <= pop1 ? rd_ptr : '0;
        take_sel1 <= pop2 ? rotate(rd_ptr, 1) : '0;
      end
    end

    // fabric credits, one for each freed entry
    assign owed_sum = 4'(owed) + 4'(freed);
    assign credit = owed_sum != 4'd0;

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        used <= '0;
        owed <= cfg_fab_tx_crd;
        fab_tx_crd[c] <= 1'b0;
      end else begin
        used <= used + 3'(write) - 3'(freed);
        owed <= 3'(owed_sum - 4'(credit));
        fab_tx_crd[c] <= credit;
      end
    end

    ingress_overflow: assert property (@(posedge clk_core) disable iff (core_rst)
      write |-> used < 3'(DEPTH));

    ingress_pop: assert property (@(posedge clk_core) disable iff (core_rst)
      (!pop1 || head_vld[c]) && (!pop2 || next_vld[c]));

    ingress_credit: assert property (@(posedge clk_core) disable iff (core_rst)
      !owed_sum[3]);
  end

  // ---------------------------------------------------------------------------
  // Granted messages: headers the cycle after the pop, then words
  // ---------------------------------------------------------------------------

  always_comb begin
    take_hdr0 = '0;
    take_hdr1 = '0;
    take_dat = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      take_hdr0 = take_hdr0 | class_hdr0[c];
      take_hdr1 = take_hdr1 | class_hdr1[c];
      take_dat = take_dat | class_dat[c];
    end
  end

endmodule
