// =============================================================================
// ll_rx_egress.sv    Class arbiter, buffer reads and fabric output
// =============================================================================

module ll_rx_egress #(
  parameter int HOT_DEPTH = 32
) (
  input  logic            clk_core,
  input  logic            core_rst,
  input  logic            core_lrst,
  input  logic            scan_en,
  input  logic [3:0]      cfg_fab_rx_crd,

  // fabric receive port
  output logic            fab_rx_vld,
  output logic [111:0]    fab_rx_hdr,
  output logic [255:0]    fab_rx_dat,
  input  logic            fab_rx_rdy,
  input  logic [5:0]      fab_rx_crd,

  // RX buffer lists
  input  logic            desc_vld,
  input  logic [1:0]      desc_msgs,
  input  logic [5:0]      hdr_avail,
  input  logic [5:0][6:0] hdr_entry,
  input  logic [5:0]      hdr_pair,
  input  logic [1:0]      dat_avail,
  input  logic [1:0][6:0] dat_entry,
  output logic [5:0]      hdr_pop,
  output logic [1:0]      dat_pop,

  // RX buffer read and returns
  output logic            rd_en,
  output logic [6:0]      rd_entry,
  input  logic [255:0]    rd_data,
  output logic            free0_vld,
  output logic [6:0]      free0_entry,
  output logic [3:0]      free0_pool,
  output logic            free1_vld,
  output logic [6:0]      free1_entry,
  output logic [3:0]      free1_pool,
  input  logic            free_ok,

  // ordering table
  output logic            hot_insert_vld,
  output logic [111:0]    hot_insert_hdr,
  output logic [1:0]      hot_insert_lane,
  input  logic            hot_release_any,
  output logic            hot_release_take,
  input  logic [111:0]    hot_release_hdr,

  // discard event
  output logic            ev_rx_discard,
  output logic [7:0]      ev_rx_discard_cnt
);

  import ll_pkg::*;

  localparam int SPACE_W = $clog2(HOT_DEPTH + 1);

  // header source of a message in the second stage
  localparam logic [1:0] SRC_READ = 2'd0;
  localparam logic [1:0] SRC_HOLD = 2'd1;
  localparam logic [1:0] SRC_WAIT = 2'd2;
  localparam logic [1:0] SRC_HOT = 2'd3;

  // classes with a second-header register (HOM feeds it to the table)
  localparam logic [5:0] HOLD_CLASSES = 6'b010111;

  localparam logic [1:0] LANE_VNA = 2'd2;

  function automatic logic [5:0] lowest6(input logic [5:0] x);
    return x & (~x + 6'd1);
  endfunction

  function automatic logic [2:0] lowest3(input logic [2:0] x);
    return x & (~x + 3'd1);
  endfunction

  logic run;

  assign run = !core_lrst;

  // ===========================================================================
  // State read by the first stage
  // ===========================================================================
  logic [5:0]             hold_vld;
  logic [5:0][111:0]      hold_hdr;
  logic [6:0]             hold_hom_entry;
  logic [3:0]             hold_hom_pool;
  logic [1:0][1:0]        wait_count;
  logic [1:0]             wait_rd;
  logic [1:0][1:0][111:0] wait_hdr;
  logic [1:0][3:0]        wait_pool;

  logic                   s2_msg_vld;
  logic [2:0]             s2_msg_cls;
  logic [1:0]             s2_msg_src;
  logic                   s2_wait_slot;
  logic                   s2_rd_vld;
  logic [2:0]             s2_rd_cls;
  logic                   s2_rd_data;
  logic [6:0]             s2_rd_entry;
  logic                   s2_rd_pair;
  logic [3:0]             s2_rd_pool;
  logic                   s2_insert_vld;

  logic                   out_vld;
  logic [1:0]             queue_count;
  logic [5:0]             crd_in;
  logic [5:0][3:0]        crd_count;
  logic [SPACE_W-1:0]     hot_space;
  logic [8:0]             held;
  logic [5:0]             msg_mask;
  logic [2:0]             fetch_mask;
  logic                   fetch_starve;

  // ---------------------------------------------------------------------------
  // Reads landing in the second stage
  // ---------------------------------------------------------------------------
  // A second header counts as held from the cycle its entry's data arrives,
  // so the class can send it next without a gap.
  logic       s2_hdr_read;
  logic [5:0] s2_pair_in;
  logic [5:0] hold_avail;
  logic [1:0] wait_fill;
  logic [1:0] wait_any;
  logic [3:0] meta_pool;

  assign s2_hdr_read = s2_rd_vld && !s2_rd_data;
  assign meta_pool = rd_data[227:224];

  for (genvar c = 0; c < 6; c++) begin : g_pair_in
    assign s2_pair_in[c] = s2_hdr_read && s2_rd_pair && (s2_rd_cls == 3'(c)) && HOLD_CLASSES[c];
    assign hold_avail[c] = hold_vld[c] || s2_pair_in[c];
  end

  assign wait_fill[0] = s2_hdr_read && (s2_rd_cls == CLS_DRS);
  assign wait_fill[1] = s2_hdr_read && (s2_rd_cls == CLS_NCB);
  assign wait_any[0] = (wait_count[0] != 2'd0) || wait_fill[0];
  assign wait_any[1] = (wait_count[1] != 2'd0) || wait_fill[1];

  // ===========================================================================
  // First stage: arbitration and read address
  // ===========================================================================
  logic [5:0] crd_ok;
  logic       space_ok;
  logic       port_open;
  logic       hot_space_ok;
  logic [5:0] msg_want;
  logic [5:0] msg_req;
  logic [5:0] msg_gnt;
  logic       msg_any;
  logic       msg_port;
  logic [2:0] fetch_want;
  logic [2:0] fetch_req;
  logic [2:0] fetch_gnt;
  logic       hold_insert;

  for (genvar c = 0; c < 6; c++) begin : g_crd_ok
    assign crd_ok[c] = (crd_count[c] != 4'd0);
  end

  // A message starts only while the output register, its queue and the
  // second stage hold at most two, since a stall is seen a cycle late.
  assign space_ok = (2'(out_vld) + queue_count + 2'(s2_msg_vld)) <= 2'd2;
  assign port_open = free_ok && !fetch_starve;
  assign hot_space_ok = (hot_space != '0);

  // ---------------------------------------------------------------------------
  // Message requests
  // ---------------------------------------------------------------------------
  always_comb begin
    msg_want[CLS_HOM] = hot_release_any;
    msg_want[CLS_SNP] = hold_avail[CLS_SNP] || (hdr_avail[CLS_SNP] && port_open);
    msg_want[CLS_NDR] = hold_avail[CLS_NDR] || (hdr_avail[CLS_NDR] && port_open);
    msg_want[CLS_DRS] = wait_any[0] && dat_avail[0] && port_open;
    msg_want[CLS_NCS] = hold_avail[CLS_NCS] || (hdr_avail[CLS_NCS] && port_open);
    msg_want[CLS_NCB] = wait_any[1] && dat_avail[1] && port_open;
  end

  assign msg_req = msg_want & crd_ok & {6{space_ok && run}};

  always_comb begin
    msg_gnt = lowest6(msg_req & msg_mask);
    if ((msg_req & msg_mask) == '0) begin
      msg_gnt = lowest6(msg_req);
    end
  end

  // A fetch takes the read port only when no message asks for it, which the
  // requests tell without waiting for the grant.
  assign msg_any = |msg_gnt;
  assign msg_port = msg_req[CLS_DRS] || msg_req[CLS_NCB] ||
                    (msg_req[CLS_SNP] && !hold_avail[CLS_SNP]) ||
                    (msg_req[CLS_NDR] && !hold_avail[CLS_NDR]) ||
                    (msg_req[CLS_NCS] && !hold_avail[CLS_NCS]);

  // ---------------------------------------------------------------------------
  // Header fetches for HOM, DRS and NCB
  // ---------------------------------------------------------------------------
  // A HOM pair's second header goes to the table from its register before the
  // next HOM entry is fetched, which keeps the table's intake in arrival order.
  assign fetch_want[0] = hdr_avail[CLS_HOM] && !hold_avail[CLS_HOM] && hot_space_ok;
  assign fetch_want[1] = hdr_avail[CLS_DRS] && !wait_any[0];
  assign fetch_want[2] = hdr_avail[CLS_NCB] && !wait_any[1];
  assign fetch_req = fetch_want & {3{free_ok && run}};

  always_comb begin
    fetch_gnt = lowest3(fetch_req & fetch_mask);
    if ((fetch_req & fetch_mask) == '0) begin
      fetch_gnt = lowest3(fetch_req);
    end
    if (msg_port) begin
      fetch_gnt = '0;
    end
  end

  assign hold_insert = hold_avail[CLS_HOM] && hot_space_ok && free_ok && run;

  // ---------------------------------------------------------------------------
  // Read address and list pops
  // ---------------------------------------------------------------------------
  logic [2:0] rd_cls;
  logic       rd_pair;

  always_comb begin
    hdr_pop = '0;
    hdr_pop[CLS_HOM] = fetch_gnt[0];
    hdr_pop[CLS_SNP] = msg_gnt[CLS_SNP] && !hold_avail[CLS_SNP];
    hdr_pop[CLS_NDR] = msg_gnt[CLS_NDR] && !hold_avail[CLS_NDR];
    hdr_pop[CLS_DRS] = fetch_gnt[1];
    hdr_pop[CLS_NCS] = msg_gnt[CLS_NCS] && !hold_avail[CLS_NCS];
    hdr_pop[CLS_NCB] = fetch_gnt[2];
    dat_pop[0] = msg_gnt[CLS_DRS];
    dat_pop[1] = msg_gnt[CLS_NCB];
  end

  always_comb begin
    rd_entry = '0;
    rd_cls = '0;
    rd_pair = 1'b0;
    for (int c = 0; c < 6; c++) begin
      rd_entry = rd_entry | (hdr_entry[c] & {7{hdr_pop[c]}});
      rd_cls = rd_cls | (3'(c) & {3{hdr_pop[c]}});
      rd_pair = rd_pair | (hdr_pair[c] && hdr_pop[c]);
    end
    rd_entry = rd_entry | (dat_entry[0] & {7{dat_pop[0]}});
    rd_entry = rd_entry | (dat_entry[1] & {7{dat_pop[1]}});
    rd_cls = rd_cls | (CLS_DRS & {3{dat_pop[0]}});
    rd_cls = rd_cls | (CLS_NCB & {3{dat_pop[1]}});
  end

  assign rd_en = (|hdr_pop) || (|dat_pop);

  // ---------------------------------------------------------------------------
  // Arbiter state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      msg_mask <= '1;
      fetch_mask <= '1;
      fetch_starve <= 1'b0;
    end else begin
      if (msg_any) begin
        msg_mask <= ~((msg_gnt << 1) - 6'd1);
      end
      if (|fetch_gnt) begin
        fetch_mask <= ~((fetch_gnt << 1) - 3'd1);
      end
      fetch_starve <= (|fetch_req) && msg_port;
    end
  end

  // ===========================================================================
  // Second stage registers
  // ===========================================================================
  logic [2:0] msg_cls;
  logic [1:0] msg_src;
  logic       msg_slot;
  logic [3:0] msg_pool;

  always_comb begin
    msg_cls = '0;
    for (int c = 0; c < 6; c++) begin
      msg_cls = msg_cls | (3'(c) & {3{msg_gnt[c]}});
    end
    if (msg_gnt[CLS_HOM]) begin
      msg_src = SRC_HOT;
    end else if (msg_gnt[CLS_DRS] || msg_gnt[CLS_NCB]) begin
      msg_src = SRC_WAIT;
    end else if (|(msg_gnt & hold_avail)) begin
      msg_src = SRC_HOLD;
    end else begin
      msg_src = SRC_READ;
    end
  end

  // DRS or NCB header that goes with this data word
  always_comb begin
    if (msg_gnt[CLS_NCB]) begin
      msg_slot = wait_fill[1] ? 1'b0 : wait_rd[1];
      msg_pool = wait_fill[1] ? meta_pool : wait_pool[1];
    end else begin
      msg_slot = wait_fill[0] ? 1'b0 : wait_rd[0];
      msg_pool = wait_fill[0] ? meta_pool : wait_pool[0];
    end
  end

  // A message that has spent its fabric credit still leaves during a link
  // restart, so it is neither lost nor counted as discarded.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      s2_msg_vld <= 1'b0;
    end else begin
      s2_msg_vld <= msg_any;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_msg_cls <= msg_cls;
    s2_msg_src <= msg_src;
    s2_wait_slot <= msg_slot;
  end

  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      s2_rd_vld <= 1'b0;
      s2_insert_vld <= 1'b0;
    end else begin
      s2_rd_vld <= rd_en;
      s2_insert_vld <= hold_insert;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_rd_cls <= rd_cls;
    s2_rd_data <= |dat_pop;
    s2_rd_entry <= rd_entry;
    s2_rd_pair <= rd_pair;
    s2_rd_pool <= msg_pool;
  end

  // ===========================================================================
  // Second stage: landing of reads
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Second-header registers
  // ---------------------------------------------------------------------------
  logic [5:0] hold_take;

  always_comb begin
    hold_take = msg_gnt & hold_avail & HOLD_CLASSES;
    hold_take[CLS_HOM] = hold_insert;
  end

  for (genvar c = 0; c < 6; c++) begin : g_hold
    if (HOLD_CLASSES[c]) begin : g_reg
      logic hold_clk;

      ll_icg u_icg (
        .clk    (clk_core),
        .en     (s2_pair_in[c]),
        .test_en(scan_en),
        .gclk   (hold_clk)
      );

      logic [111:0] header;

      always_ff @(posedge hold_clk) begin
        header <= rd_data[223:112];
      end

      assign hold_hdr[c] = header;

      always_ff @(posedge clk_core) begin
        if (core_lrst) begin
          hold_vld[c] <= 1'b0;
        end else begin
          hold_vld[c] <= hold_avail[c] && !hold_take[c];
        end
      end
    end else begin : g_none
      assign hold_hdr[c] = '0;
      assign hold_vld[c] = 1'b0;
    end
  end

  // HOM pair entry, given back when its second header enters the table
  logic hold_hom_clk;

  ll_icg u_hold_hom_icg (
    .clk    (clk_core),
    .en     (s2_pair_in[CLS_HOM]),
    .test_en(scan_en),
    .gclk   (hold_hom_clk)
  );

  always_ff @(posedge hold_hom_clk) begin
    hold_hom_entry <= s2_rd_entry;
    hold_hom_pool <= meta_pool;
  end

  // ---------------------------------------------------------------------------
  // DRS and NCB headers waiting for their data words
  // ---------------------------------------------------------------------------
  for (genvar d = 0; d < 2; d++) begin : g_wait
    logic wait_take;
    logic wait_clk0;
    logic wait_clk1;

    assign wait_take = msg_gnt[d ? CLS_NCB : CLS_DRS];

    ll_icg u_icg0 (
      .clk    (clk_core),
      .en     (wait_fill[d]),
      .test_en(scan_en),
      .gclk   (wait_clk0)
    );

    ll_icg u_icg1 (
      .clk    (clk_core),
      .en     (wait_fill[d] && s2_rd_pair),
      .test_en(scan_en),
      .gclk   (wait_clk1)
    );

    logic [111:0] header0;
    logic [111:0] header1;
    logic [3:0]   pool;

    // both headers of an entry belong to its pool
    always_ff @(posedge wait_clk0) begin
      header0 <= rd_data[111:0];
      pool <= meta_pool;
    end

    always_ff @(posedge wait_clk1) begin
      header1 <= rd_data[223:112];
    end

    assign wait_hdr[d] = {header1, header0};
    assign wait_pool[d] = pool;

    always_ff @(posedge clk_core) begin
      if (core_lrst) begin
        wait_count[d] <= '0;
        wait_rd[d] <= 1'b0;
      end else if (wait_fill[d]) begin
        wait_count[d] <= (s2_rd_pair ? 2'd2 : 2'd1) - 2'(wait_take);
        wait_rd[d] <= wait_take;
      end else if (wait_take) begin
        wait_count[d] <= wait_count[d] - 2'd1;
        wait_rd[d] <= !wait_rd[d];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ordering table insertion
  // ---------------------------------------------------------------------------
  logic [3:0] insert_pool;

  assign hot_insert_vld = (s2_hdr_read && (s2_rd_cls == CLS_HOM)) || s2_insert_vld;
  assign hot_insert_hdr = s2_insert_vld ? hold_hdr[CLS_HOM] : rd_data[111:0];
  assign insert_pool = s2_insert_vld ? hold_hom_pool : meta_pool;
  assign hot_insert_lane = (insert_pool == POOL_VNA) ? LANE_VNA : {1'b0, hot_insert_hdr[HDR_VN_BIT]};
  assign hot_release_take = msg_gnt[CLS_HOM];

  // ---------------------------------------------------------------------------
  // Entry returns
  // ---------------------------------------------------------------------------
  assign free0_vld = s2_rd_vld && !s2_pair_in[CLS_HOM];
  assign free0_entry = s2_rd_entry;
  assign free0_pool = s2_rd_data ? s2_rd_pool : meta_pool;
  assign free1_vld = s2_insert_vld;
  assign free1_entry = hold_hom_entry;
  assign free1_pool = hold_hom_pool;

  // ---------------------------------------------------------------------------
  // Message leaving the second stage
  // ---------------------------------------------------------------------------
  logic [111:0] s2_hdr;
  logic [255:0] s2_dat;

  always_comb begin
    case (s2_msg_src)
      SRC_READ: s2_hdr = rd_data[111:0];
      SRC_HOLD: s2_hdr = hold_hdr[s2_msg_cls];
      SRC_WAIT: s2_hdr = wait_hdr[s2_msg_cls == CLS_NCB][s2_wait_slot];
      default:  s2_hdr = hot_release_hdr;
    endcase
    s2_dat = (s2_msg_src == SRC_WAIT) ? rd_data : '0;
  end

  // ===========================================================================
  // Fabric output
  // ===========================================================================
  // fab_rx_rdy drives the output register's load enable without a flop,
  // because a transfer happens on the edge where both pins are high and a
  // ready seen a cycle late would repeat or reorder a message. The two queue
  // entries behind the output take what the first stage sent before it could
  // see a stall.
  logic [1:0][111:0] queue_hdr;
  logic [1:0][255:0] queue_dat;
  logic              queue_wr;
  logic              queue_rd;
  logic              out_load;
  logic              queue_any;
  logic              out_from_queue;
  logic              out_from_stage;
  logic              queue_push;
  logic              out_clk;

  assign out_load = !out_vld || fab_rx_rdy;
  assign queue_any = (queue_count != 2'd0);
  assign out_from_queue = out_load && queue_any;
  assign out_from_stage = out_load && !queue_any && s2_msg_vld;
  assign queue_push = s2_msg_vld && !out_from_stage;

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic queue_clk;

    ll_icg u_icg (
      .clk    (clk_core),
      .en     (queue_push && (queue_wr == 1'(q))),
      .test_en(scan_en),
      .gclk   (queue_clk)
    );

    logic [111:0] header;
    logic [255:0] data;

    always_ff @(posedge queue_clk) begin
      header <= s2_hdr;
      data <= s2_dat;
    end

    assign queue_hdr[q] = header;
    assign queue_dat[q] = data;
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      out_vld <= 1'b0;
      queue_count <= '0;
      queue_wr <= 1'b0;
      queue_rd <= 1'b0;
    end else begin
      out_vld <= !out_load || queue_any || s2_msg_vld;
      queue_count <= queue_count + 2'(queue_push) - 2'(out_from_queue);
      queue_wr <= queue_wr ^ queue_push;
      queue_rd <= queue_rd ^ out_from_queue;
    end
  end

  ll_icg u_out_icg (
    .clk    (clk_core),
    .en     (out_from_queue || out_from_stage),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    fab_rx_hdr <= queue_any ? queue_hdr[queue_rd] : s2_hdr;
    fab_rx_dat <= queue_any ? queue_dat[queue_rd] : s2_dat;
  end

  assign fab_rx_vld = out_vld;

  output_queue_room: assert property (@(posedge clk_core) disable iff (core_rst)
    queue_push |-> (queue_count != 2'd2) || out_from_queue);

  // ===========================================================================
  // Counters
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Fabric credits, kept across a link restart
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      crd_in <= '0;
      for (int c = 0; c < 6; c++) begin
        crd_count[c] <= cfg_fab_rx_crd;
      end
    end else begin
      crd_in <= fab_rx_crd;
      for (int c = 0; c < 6; c++) begin
        crd_count[c] <= crd_count[c] + 4'(crd_in[c]) - 4'(msg_gnt[c]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free table entries not yet promised to an insertion
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      hot_space <= SPACE_W'(HOT_DEPTH);
    end else begin
      hot_space <= hot_space - SPACE_W'(fetch_gnt[0] || hold_insert) + SPACE_W'(msg_gnt[CLS_HOM]);
    end
  end

  hot_space_bound: assert property (@(posedge clk_core) disable iff (core_lrst)
    hot_space <= SPACE_W'(HOT_DEPTH));

  // ---------------------------------------------------------------------------
  // Messages held, reported as discarded at a link restart
  // ---------------------------------------------------------------------------
  // Arrivals and departures are registered before they are counted, so the
  // report starts in the second cycle of the reset, when the last of them
  // has been added. The count can exceed 255, so a restart may give two
  // events.
  logic [1:0] held_add;
  logic       held_sub;
  logic       lrst_seen;
  logic [7:0] discard_part;

  assign discard_part = (held > 9'd255) ? 8'd255 : held[7:0];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      held_add <= '0;
      held_sub <= 1'b0;
      lrst_seen <= 1'b0;
      held <= '0;
      ev_rx_discard <= 1'b0;
      ev_rx_discard_cnt <= '0;
    end else begin
      held_add <= desc_msgs & {2{desc_vld}};
      held_sub <= msg_any;
      lrst_seen <= core_lrst;
      if (core_lrst && lrst_seen) begin
        held <= held - 9'(discard_part);
        ev_rx_discard <= (held != 9'd0);
        ev_rx_discard_cnt <= discard_part;
      end else begin
        held <= held + 9'(held_add) - 9'(held_sub);
        ev_rx_discard <= 1'b0;
        ev_rx_discard_cnt <= '0;
      end
    end
  end

endmodule
