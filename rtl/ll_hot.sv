// =============================================================================
// ll_hot.sv    Home-ordering table
// =============================================================================

module ll_hot #(
  parameter int HOT_DEPTH = 32
) (
  input  logic         clk_core,
  input  logic         core_lrst,
  input  logic         scan_en,

  // insertion, in arrival order
  input  logic         insert_vld,
  input  logic [111:0] insert_hdr,
  input  logic [1:0]   insert_lane,

  // release
  output logic         release_any,
  input  logic         release_take,
  output logic [111:0] release_hdr,

  output logic         st_hot_full
);

  import ll_pkg::*;

  localparam int DEPTH = HOT_DEPTH;
  localparam int IW = $clog2(HOT_DEPTH);

  localparam logic [1:0] LANE_VN0 = 2'd0;
  localparam logic [1:0] LANE_VN1 = 2'd1;
  localparam logic [1:0] LANE_VNA = 2'd2;

  // lowest set bit, by a balanced tree of pairwise choices
  localparam int PAD = 1 << IW;

  function automatic logic [IW-1:0] first_set(input logic [DEPTH-1:0] map);
    logic [PAD-1:0]         any;
    logic [PAD-1:0][IW-1:0] index;
    any = PAD'(map);
    for (int i = 0; i < PAD; i++) begin
      index[i] = IW'(i);
    end
    for (int width = PAD; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        index[i] = any[2*i] ? index[2*i] : index[2*i+1];
        any[i] = any[2*i] || any[2*i+1];
      end
    end
    return index[0];
  endfunction

  function automatic logic [1:0] next_lane(input logic [1:0] current);
    return (current == LANE_VNA) ? LANE_VN0 : current + 2'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            waiting;
  logic [DEPTH-1:0]            tail;
  logic [DEPTH-1:0][111:0]     header;
  logic [DEPTH-1:0][2:0]       lane_onehot;
  logic [DEPTH-1:0][IW-1:0]    successor;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [IW-1:0]               free_index;
  logic                        free_ok;
  logic [DEPTH-1:0]            insert_at;

  for (genvar i = 0; i < DEPTH; i++) begin : g_insert_at
    assign insert_at[i] = insert_vld && (free_index == IW'(i));
  end

  // ---------------------------------------------------------------------------
  // Release choice: round robin over the lanes, oldest ready in the lane
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0] ready;
  logic [3:0]       lane_ready;
  logic [1:0]       last_lane;
  logic [1:0]       lane_first;
  logic [1:0]       lane_second;
  logic [1:0]       lane_pick;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] sel;
  logic [DEPTH-1:0] released;

  assign ready = valid & ~waiting;

  always_comb begin
    lane_ready = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lane_ready[2:0] = lane_ready[2:0] | (lane_onehot[i] & {3{ready[i]}});
    end
  end

  assign lane_first = next_lane(last_lane);
  assign lane_second = next_lane(lane_first);
  assign lane_pick = lane_ready[lane_first] ? lane_first :
                     lane_ready[lane_second] ? lane_second : last_lane;

  // An entry is first in its own lane when no older ready entry shares the
  // lane. That test does not wait for the lane choice, which only masks the
  // result, so the choice stays off the long path to the wake-up.
  // Lanes are stored one-hot for the same reason.
  logic [2:0] pick_onehot;

  assign pick_onehot = {lane_pick == LANE_VNA, lane_pick == LANE_VN1, lane_pick == LANE_VN0};

  for (genvar i = 0; i < DEPTH; i++) begin : g_pick
    logic [DEPTH-1:0] ahead;

    for (genvar j = 0; j < DEPTH; j++) begin : g_ahead
      if (j == i) begin : g_self
        assign ahead[j] = 1'b0;
      end else begin : g_other
        assign ahead[j] = ready[j] && older[j][i] && (|(lane_onehot[j] & lane_onehot[i]));
      end
    end

    assign blocked[i] = |ahead;
    assign candidate[i] = ready[i] && (|(lane_onehot[i] & pick_onehot));
    assign sel[i] = candidate[i] && !blocked[i];
  end

  assign release_any = |ready;
  assign released = sel & {DEPTH{release_take}};

  // ---------------------------------------------------------------------------
  // Insertion compare
  // ---------------------------------------------------------------------------
  // Only the youngest entry of an address has its tail flag set, so at most
  // one entry matches. The entry released in this cycle is left out, else the
  // new entry would wait on an entry that no longer releases anything. The
  // release only clears the hit, which keeps the choice off the compare path.
  logic [DEPTH-1:0] match;
  logic             hit;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign match[i] = insert_vld && valid[i] && tail[i] &&
                      (header[i][HDR_ADDR_LSB +: HDR_ADDR_W] == insert_hdr[HDR_ADDR_LSB +: HDR_ADDR_W]);
  end

  assign hit = |(match & ~released);

  // ---------------------------------------------------------------------------
  // Wake-up of the released entry's successor
  // ---------------------------------------------------------------------------
  // An entry that is no longer the tail has exactly one successor waiting on
  // it, whose index it keeps.
  logic [IW-1:0]    successor_sel;
  logic             successor_any;
  logic [DEPTH-1:0] wake;

  always_comb begin
    successor_sel = '0;
    successor_any = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      successor_sel = successor_sel | (successor[i] & {IW{sel[i]}});
      successor_any = successor_any | (sel[i] && !tail[i]);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_wake
    assign wake[i] = release_take && successor_any && (successor_sel == IW'(i));
  end

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [111:0] entry_header;
    logic [2:0]   entry_lane;

    ll_icg u_icg (
      .clk    (clk_core),
      .en     (insert_at[i]),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_header <= insert_hdr;
      entry_lane <= {insert_lane == LANE_VNA, insert_lane == LANE_VN1, insert_lane == LANE_VN0};
    end

    assign header[i] = entry_header;
    assign lane_onehot[i] = entry_lane;

    logic          successor_clk;
    logic [IW-1:0] entry_successor;

    ll_icg u_successor_icg (
      .clk    (clk_core),
      .en     (match[i]),
      .test_en(scan_en),
      .gclk   (successor_clk)
    );

    always_ff @(posedge successor_clk) begin
      entry_successor <= free_index;
    end

    assign successor[i] = entry_successor;
  end

  // ---------------------------------------------------------------------------
  // Entry flags
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0] free_now;
  logic [DEPTH-1:0] free_after;
  logic [IW-1:0]    free_first;
  logic [IW-1:0]    free_second;

  // Both choices are searched from registered bits; the insertion only picks
  // one of them at the end.
  assign free_now = ~valid;
  assign free_after = ~valid & ~(DEPTH'(1) << free_index);
  assign free_first = first_set(free_now);
  assign free_second = first_set(free_after);

  for (genvar i = 0; i < DEPTH; i++) begin : g_flags
    always_ff @(posedge clk_core) begin
      if (core_lrst) begin
        valid[i] <= 1'b0;
        waiting[i] <= 1'b0;
        tail[i] <= 1'b0;
      end else if (insert_at[i]) begin
        valid[i] <= 1'b1;
        waiting[i] <= hit;
        tail[i] <= 1'b1;
      end else begin
        valid[i] <= valid[i] && !released[i];
        waiting[i] <= waiting[i] && !wake[i];
        tail[i] <= tail[i] && !match[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      free_index <= '0;
      free_ok <= 1'b1;
      last_lane <= LANE_VNA;
      st_hot_full <= 1'b0;
    end else begin
      free_index <= insert_vld ? free_second : free_first;
      free_ok <= insert_vld ? (|free_after) : (|free_now);
      if (release_take) begin
        last_lane <= lane_pick;
      end
      st_hot_full <= &valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Age order: older[i][j] means entry i arrived before entry j
  // ---------------------------------------------------------------------------
  // Only the upper triangle is stored; the lower one is its complement. A bit
  // changes when either of its two entries is written, so the bits keep an
  // enable of their own on the free clock instead of a row gate.
  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_age
      if (i < j) begin : g_bit
        logic bit_q;

        always_ff @(posedge clk_core) begin
          if (insert_at[j]) begin
            bit_q <= 1'b1;
          end else if (insert_at[i]) begin
            bit_q <= 1'b0;
          end
        end

        assign older[i][j] = bit_q;
      end else if (i > j) begin : g_mirror
        assign older[i][j] = !older[j][i];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Released header, read in the cycle after the release
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0] release_q;

  always_ff @(posedge clk_core) begin
    if (core_lrst) begin
      release_q <= '0;
    end else if (release_take) begin
      release_q <= sel;
    end
  end

  always_comb begin
    release_hdr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      release_hdr = release_hdr | (header[i] & {112{release_q[i]}});
    end
  end

  insert_has_room: assert property (@(posedge clk_core) disable iff (core_lrst)
    insert_vld |-> free_ok);
  release_has_entry: assert property (@(posedge clk_core) disable iff (core_lrst)
    release_take |-> release_any);

endmodule
