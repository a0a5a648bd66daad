// =============================================================================
// ll_rxb.sv    RX buffer, free list and entry lists
// =============================================================================

module ll_rxb (
  // link domain
  input  logic            clk_link,
  input  logic            link_rst,
  input  logic            link_hold,
  input  logic            rxw_vld,
  input  logic            rxw_hdr,
  input  logic            rxw_pair,
  input  logic [2:0]      rxw_cls,
  input  logic [3:0]      rxw_pool,
  input  logic [255:0]    rxw_data,
  output logic            crd_free_vld,
  output logic [3:0]      crd_free_pool,

  // core domain
  input  logic            clk_core,
  input  logic            core_lrst,
  input  logic            scan_en,

  // descriptors taken in
  output logic            desc_vld,
  output logic [1:0]      desc_msgs,

  // list heads, with the incoming descriptor bypassed into an empty list
  output logic [5:0]      hdr_avail,
  output logic [5:0][6:0] hdr_entry,
  output logic [5:0]      hdr_pair,
  output logic [1:0]      dat_avail,
  output logic [1:0][6:0] dat_entry,
  input  logic [5:0]      hdr_pop,
  input  logic [1:0]      dat_pop,

  // buffer read
  input  logic            rd_en,
  input  logic [6:0]      rd_entry,
  output logic [255:0]    rd_data,

  // entries given back
  input  logic            free0_vld,
  input  logic [6:0]      free0_entry,
  input  logic [3:0]      free0_pool,
  input  logic            free1_vld,
  input  logic [6:0]      free1_entry,
  input  logic [3:0]      free1_pool,
  output logic            free_ok
);

  import ll_pkg::*;

  localparam int ENTRIES = RXB_DEPTH;
  localparam int LISTS = 8;
  localparam int LIST_DRS = 6;
  localparam int LIST_NCB = 7;
  localparam int FREE_QUEUE_DEPTH = 8;
  localparam int FREE_QUEUE_LIMIT = 4;

  // ===========================================================================
  // Link side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Free entries
  // ---------------------------------------------------------------------------
  // The next entry is chosen a cycle ahead. Both candidates, with and without
  // the entry taken by this cycle's write, are searched from registered bits,
  // and the write only picks one at the end.
  logic [ENTRIES-1:0] free_map;
  logic [ENTRIES-1:0] free_taken;
  logic [ENTRIES-1:0] free_after;
  logic [ENTRIES-1:0] free_back;
  logic [6:0]         alloc_entry;
  logic               alloc_ok;
  logic               return_empty;
  logic [10:0]        return_word;
  logic               return_take;

  // lowest set bit, by a balanced tree of pairwise choices
  function automatic logic [6:0] first_set(input logic [ENTRIES-1:0] map);
    logic [ENTRIES-1:0]      any;
    logic [ENTRIES-1:0][6:0] index;
    for (int i = 0; i < ENTRIES; i++) begin
      any[i] = map[i];
      index[i] = 7'(i);
    end
    for (int width = ENTRIES; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        index[i] = any[2*i] ? index[2*i] : index[2*i+1];
        any[i] = any[2*i] || any[2*i+1];
      end
    end
    return index[0];
  endfunction

  always_comb begin
    free_back = '0;
    if (return_take) begin
      free_back[return_word[10:4]] = 1'b1;
    end
  end

  assign free_taken = ENTRIES'(1) << alloc_entry;
  assign free_after = free_map & ~free_taken;

  // A returned entry joins the search one cycle later; the partner cannot
  // spend its credit that soon.
  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      free_map <= '1;
      alloc_entry <= '0;
      alloc_ok <= 1'b1;
    end else if (rxw_vld) begin
      free_map <= free_after | free_back;
      alloc_entry <= first_set(free_after);
      alloc_ok <= |free_after;
    end else begin
      free_map <= free_map | free_back;
      alloc_entry <= first_set(free_map);
      alloc_ok <= |free_map;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit returns
  // ---------------------------------------------------------------------------
  assign return_take = !return_empty && !link_hold;

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      crd_free_vld <= 1'b0;
      crd_free_pool <= '0;
    end else begin
      crd_free_vld <= return_take;
      crd_free_pool <= return_word[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write and descriptor
  // ---------------------------------------------------------------------------
  // The pool of a header entry rides in the unused bits above slot 1, so the
  // core learns it on the read and can return the entry to its pool.
  logic [255:0] write_data;
  logic [11:0]  desc_in;
  logic         desc_full;

  always_comb begin
    write_data = rxw_data;
    if (rxw_hdr) begin
      write_data[227:224] = rxw_pool;
    end
  end

  assign desc_in = {alloc_entry, rxw_cls, rxw_hdr, rxw_pair};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    ll_ram_128x64 u_ram (
      .wclk (clk_link),
      .we   (rxw_vld),
      .waddr(alloc_entry),
      .wdata(write_data[64*m +: 64]),
      .rclk (clk_core),
      .re   (rd_en),
      .raddr(rd_entry),
      .rdata(rd_data[64*m +: 64])
    );
  end

  // Written on the same edge as the macros, so a descriptor is never seen
  // before its entry holds the data.
  logic        desc_empty;
  logic [11:0] desc_out;
  logic        desc_take;

  ll_afifo #(
    .WIDTH     (12),
    .DEPTH_LOG2(3)
  ) u_desc_fifo (
    .wclk   (clk_link),
    .wrst   (link_rst),
    .wen    (rxw_vld),
    .wdata  (desc_in),
    .wfull  (desc_full),
    .rclk   (clk_core),
    .rrst   (core_lrst),
    .ren    (desc_take),
    .rdata  (desc_out),
    .rempty (desc_empty),
    .scan_en(scan_en)
  );

  write_has_entry: assert property (@(posedge clk_link) disable iff (link_rst)
    rxw_vld |-> alloc_ok);
  write_has_descriptor: assert property (@(posedge clk_link) disable iff (link_rst)
    rxw_vld |-> !desc_full);

  // ===========================================================================
  // Core side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Incoming descriptor
  // ---------------------------------------------------------------------------
  // A descriptor joins its list one cycle after it leaves the crossing, from
  // a register, so the crossing's read mux drives only the egress bypass.
  // Until then the egress sees it as the list's next entry, or as the head
  // of an empty list, which it can take at once.
  logic [6:0]       in_entry;
  logic [2:0]       in_cls;
  logic             in_hdr;
  logic             in_pair;
  logic [LISTS-1:0] arrive;
  logic             direct;
  logic [LISTS-1:0] append;
  logic [6:0]       pend_entry;
  logic             pend_pair;
  logic [LISTS-1:0] pop;
  logic [LISTS-1:0] filled;

  assign desc_take = !desc_empty && !core_lrst;
  assign {in_entry, in_cls, in_hdr, in_pair} = desc_out;
  assign desc_vld = desc_take;
  assign desc_msgs = in_hdr ? (in_pair ? 2'd2 : 2'd1) : 2'd0;

  always_comb begin
    arrive = '0;
    if (desc_take) begin
      if (in_hdr) begin
        arrive[in_cls] = 1'b1;
      end else if (in_cls == CLS_DRS) begin
        arrive[LIST_DRS] = 1'b1;
      end else begin
        arrive[LIST_NCB] = 1'b1;
      end
    end
  end

  assign pop = {dat_pop, hdr_pop};
  assign direct = |(pop & arrive & ~filled & ~append);

  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      append <= '0;
    end else begin
      append <= direct ? '0 : arrive;
    end
  end

  always_ff @(posedge clk_core) begin
    pend_entry <= in_entry;
    pend_pair <= in_pair;
  end

  data_descriptor_class: assert property (@(posedge clk_core) disable iff (core_lrst)
    (desc_take && !in_hdr) |-> is_data_class(in_cls));
  one_pop: assert property (@(posedge clk_core) disable iff (core_lrst)
    (pop & (pop - LISTS'(1))) == '0);
  pop_has_entry: assert property (@(posedge clk_core) disable iff (core_lrst)
    (pop & ~(filled | append | arrive)) == '0);

  // ---------------------------------------------------------------------------
  // List links
  // ---------------------------------------------------------------------------
  // Each node holds the entry that follows it and that entry's pair flag.
  // Heads keep the second entry ready; after a pop the shared link port
  // refetches it in the next cycle.
  logic [ENTRIES-1:0][7:0] link;
  logic                    link_we;
  logic [6:0]              link_waddr;
  logic                    refill;
  logic [2:0]              refill_list;
  logic [6:0]              refill_addr;
  logic [6:0]              refill_entry;
  logic                    refill_pair;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_link
    logic link_clk;

    ll_icg u_icg (
      .clk    (clk_core),
      .en     (link_we && (link_waddr == 7'(e))),
      .test_en(scan_en),
      .gclk   (link_clk)
    );

    logic [7:0] node;

    always_ff @(posedge link_clk) begin
      node <= {pend_entry, pend_pair};
    end

    assign link[e] = node;
  end

  assign {refill_entry, refill_pair} = link[refill_addr];

  // ---------------------------------------------------------------------------
  // Lists: 0..5 headers by class, 6 DRS data, 7 NCB data
  // ---------------------------------------------------------------------------
  // The header entries of a class share one list in link order, whatever
  // their pool, so each class leaves in link order and HOM reaches the table
  // in arrival order. Data words come in the header order of their class, so
  // one data list per class pairs each header with its word.
  logic [LISTS-1:0][7:0] count;
  logic [LISTS-1:0][6:0] head;
  logic [LISTS-1:0]      head_pair;
  logic [LISTS-1:0][6:0] second;
  logic [LISTS-1:0]      second_pair;
  logic [LISTS-1:0]      second_ok;
  logic [LISTS-1:0][6:0] tail;
  logic [LISTS-1:0]      refill_next;

  for (genvar l = 0; l < LISTS; l++) begin : g_list
    logic       refill_here;
    logic       many;
    logic [7:0] count_up;
    logic [7:0] count_down;

    // both sums are ready before the late pop picks one
    assign count_up = count[l] + 8'(append[l]);
    assign count_down = count[l] - 8'(!append[l]);

    assign refill_here = refill && (refill_list == 3'(l));
    assign many = (count[l] > 8'd2);
    assign refill_next[l] = pop[l] && filled[l] && many;

    // list state
    always_ff @(posedge clk_core) begin
      if (core_lrst) begin
        filled[l] <= 1'b0;
        count[l] <= '0;
        second_ok[l] <= 1'b0;
      end else if (!filled[l]) begin
        // a pop of an empty list takes the bypassed descriptor
        if (append[l] && !pop[l]) begin
          filled[l] <= 1'b1;
          count[l] <= 8'd1;
        end
      end else begin
        count[l] <= pop[l] ? count_down : count_up;
        if (pop[l] && count[l] == 8'd1 && !append[l]) begin
          filled[l] <= 1'b0;
        end
        if (pop[l]) begin
          second_ok[l] <= (count[l] == 8'd2) && append[l];
        end else if (refill_here || (append[l] && count[l] == 8'd1)) begin
          second_ok[l] <= 1'b1;
        end
      end
    end

    // entries; the enables stay off the pop where a spare write is harmless
    always_ff @(posedge clk_core) begin
      if (append[l]) begin
        tail[l] <= pend_entry;
      end

      if (!filled[l] || (pop[l] && count[l] == 8'd1)) begin
        head[l] <= pend_entry;
        head_pair[l] <= pend_pair;
      end else if (pop[l]) begin
        head[l] <= second_ok[l] ? second[l] : refill_entry;
        head_pair[l] <= second_ok[l] ? second_pair[l] : refill_pair;
      end

      if (refill_here && !pop[l]) begin
        second[l] <= refill_entry;
        second_pair[l] <= refill_pair;
      end else if (append[l] && (pop[l] ? (count[l] == 8'd2) : (count[l] == 8'd1))) begin
        second[l] <= pend_entry;
        second_pair[l] <= pend_pair;
      end
    end

    // head seen by the egress
    if (l < 6) begin : g_hdr_head
      assign hdr_avail[l] = filled[l] || append[l] || arrive[l];
      assign hdr_entry[l] = filled[l] ? head[l] : (append[l] ? pend_entry : in_entry);
      assign hdr_pair[l] = filled[l] ? head_pair[l] : (append[l] ? pend_pair : in_pair);
    end else begin : g_dat_head
      assign dat_avail[l-6] = filled[l] || append[l] || arrive[l];
      assign dat_entry[l-6] = filled[l] ? head[l] : (append[l] ? pend_entry : in_entry);
    end

    second_refetched: assert property (@(posedge clk_core) disable iff (core_lrst)
      (filled[l] && count[l] > 8'd1 && !second_ok[l]) |-> refill_here);
  end

  // link write and refetch
  always_comb begin
    link_we = 1'b0;
    link_waddr = '0;
    for (int l = 0; l < LISTS; l++) begin
      if (append[l] && filled[l]) begin
        link_we = 1'b1;
        link_waddr = tail[l];
      end
    end
  end

  // The refetch address is the popped list's new head, kept in a register of
  // its own so the next cycle's link read starts from a flop.
  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      refill <= 1'b0;
      refill_list <= '0;
    end else begin
      refill <= |refill_next;
      for (int l = 0; l < LISTS; l++) begin
        if (refill_next[l]) begin
          refill_list <= 3'(l);
          refill_addr <= second_ok[l] ? second[l] : refill_entry;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries given back to the link side
  // ---------------------------------------------------------------------------
  // Up to two per cycle come in, one per cycle goes into the crossing.
  logic [FREE_QUEUE_DEPTH-1:0][10:0] free_queue;
  logic [2:0]                   free_queue_wr;
  logic [2:0]                   free_queue_rd;
  logic [3:0]                   free_queue_count;
  logic [3:0]                   free_queue_count_next;
  logic [2:0]                   free_queue_wr_second;
  logic                         free_queue_send;
  logic                         return_full;
  logic [10:0]                  free_queue_in0;
  logic [10:0]                  free_queue_in1;

  assign free_queue_in0 = free0_vld ? {free0_entry, free0_pool} : {free1_entry, free1_pool};
  assign free_queue_in1 = {free1_entry, free1_pool};
  assign free_queue_wr_second = free_queue_wr + 3'd1;
  assign free_queue_send = (free_queue_count != 4'd0) && !return_full;

  for (genvar q = 0; q < FREE_QUEUE_DEPTH; q++) begin : g_free_queue
    logic write_first;
    logic write_second;
    logic free_queue_clk;

    assign write_first = (free0_vld || free1_vld) && (free_queue_wr == 3'(q));
    assign write_second = free0_vld && free1_vld && (free_queue_wr_second == 3'(q));

    ll_icg u_icg (
      .clk    (clk_core),
      .en     (write_first || write_second),
      .test_en(scan_en),
      .gclk   (free_queue_clk)
    );

    logic [10:0] slot;

    always_ff @(posedge free_queue_clk) begin
      slot <= write_second ? free_queue_in1 : free_queue_in0;
    end

    assign free_queue[q] = slot;
  end

  assign free_queue_count_next = free_queue_count + 4'(free0_vld) + 4'(free1_vld) - 4'(free_queue_send);

  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      free_queue_wr <= '0;
      free_queue_rd <= '0;
      free_queue_count <= '0;
      free_ok <= 1'b1;
    end else begin
      free_queue_wr <= free_queue_wr + 3'(free0_vld) + 3'(free1_vld);
      free_queue_rd <= free_queue_rd + 3'(free_queue_send);
      free_queue_count <= free_queue_count_next;
      free_ok <= (free_queue_count_next <= 4'(FREE_QUEUE_LIMIT));
    end
  end

  free_queue_no_overflow: assert property (@(posedge clk_core) disable iff (core_lrst)
    free_queue_count_next <= 4'(FREE_QUEUE_DEPTH));

  ll_afifo #(
    .WIDTH     (11),
    .DEPTH_LOG2(3)
  ) u_return_fifo (
    .wclk   (clk_core),
    .wrst   (core_lrst),
    .wen    (free_queue_send),
    .wdata  (free_queue[free_queue_rd]),
    .wfull  (return_full),
    .rclk   (clk_link),
    .rrst   (link_rst),
    .ren    (return_take),
    .rdata  (return_word),
    .rempty (return_empty),
    .scan_en(scan_en)
  );

endmodule
