// =============================================================================
// ll_port_tb.sv    Self-checking top-level testbench of ll_port
// =============================================================================

`timescale 1ns/1ps

module ll_port_tb;

  import ll_ref_pkg::*;
  import ll_tb_pkg::*;

  // ===========================================================================
  // Registers and limits of the specification
  // ===========================================================================
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h00C;
  localparam logic [11:0] REG_CRD_VNA        = 12'h010;
  localparam logic [11:0] REG_CRD_DED        = 12'h014;
  localparam logic [11:0] REG_FAB_CRD        = 12'h018;
  localparam logic [11:0] REG_RETRY_TIMER    = 12'h01C;
  localparam logic [11:0] REG_ERR_INJ        = 12'h020;
  localparam logic [11:0] REG_CNT_CRC_ERR    = 12'h040;
  localparam logic [11:0] REG_CNT_RETRY      = 12'h044;
  localparam logic [11:0] REG_CNT_LINK_UP    = 12'h048;
  localparam logic [11:0] REG_CNT_TX_DISCARD = 12'h04C;
  localparam logic [11:0] REG_CNT_RX_DISCARD = 12'h050;

  localparam realtime RESET_LINK_NS = 23.0;   // 16 cycles of phy_lo
  localparam realtime RESET_APB_NS  = 40.0;   // 4 cycles of apb_clk
  localparam realtime PRE_NS        = 0.05;   // sampling point ahead of each rising edge
  localparam realtime DRIVE_NS      = 0.1;    // drive point after each rising edge

  // ===========================================================================
  // Clocks
  // ===========================================================================
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime HI_PERIOD   = 1.0;
  localparam realtime LO_PERIOD   = 1.42857;
  localparam realtime APB_PERIOD  = 10.0;
  localparam realtime HI_PHASE    = 0.37;
  localparam realtime LO_PHASE    = 0.11;
  localparam realtime APB_PHASE   = 2.3;

  logic core_clk;
  logic phy_hi;
  logic phy_lo;
  logic apb_clk;
  logic scan_clk;

  event core_pre;
  event hi_pre;
  event lo_pre;
  event apb_pre;
  event link_tick;

  initial begin
    core_clk = 0;
    #0.001;
    forever begin
      #(CORE_PERIOD / 2 - PRE_NS);
      -> core_pre;
      #(PRE_NS);
      core_clk = 1;
      #(CORE_PERIOD / 2);
      core_clk = 0;
    end
  end

  initial begin
    phy_hi = 0;
    #HI_PHASE;
    forever begin
      #(HI_PERIOD / 2 - PRE_NS);
      -> hi_pre;
      #(PRE_NS);
      phy_hi = 1;
      #(HI_PERIOD / 2);
      phy_hi = 0;
    end
  end

  initial begin
    phy_lo = 0;
    #LO_PHASE;
    forever begin
      #(LO_PERIOD / 2 - PRE_NS);
      -> lo_pre;
      #(PRE_NS);
      phy_lo = 1;
      #(LO_PERIOD / 2);
      phy_lo = 0;
    end
  end

  initial begin
    apb_clk = 0;
    #APB_PHASE;
    forever begin
      #(APB_PERIOD / 2 - PRE_NS);
      -> apb_pre;
      #(PRE_NS);
      apb_clk = 1;
      #(APB_PERIOD / 2);
      apb_clk = 0;
    end
  end

  initial begin
    scan_clk = 0;
  end

  // distance in ns from a time to the nearest edge of a clock
  function automatic realtime edge_distance(realtime now, realtime phase, realtime half);
    realtime offset;
    offset = now - phase;
    offset = offset - $floor(offset / half) * half;
    return offset < half - offset ? offset : half - offset;
  endfunction

  function automatic bit clear_of_edges(realtime at);
    return edge_distance(at, 0.001, CORE_PERIOD / 2) > 0.08
           && edge_distance(at, HI_PHASE, HI_PERIOD / 2) > 0.08
           && edge_distance(at, LO_PHASE, LO_PERIOD / 2) > 0.08
           && edge_distance(at, APB_PHASE, APB_PERIOD / 2) > 0.08;
  endfunction

  // moves an asynchronous input change away from every clock edge
  task automatic safe_point();
    for (int attempt = 0; attempt < 40; attempt++) begin
      if (clear_of_edges($realtime)) begin
        return;
      end
      #0.037;
    end
  endtask

  // moves to a start point whose releases after the given lengths are clear of every edge too,
  // so that a reset pulse has exactly its length
  task automatic exact_start(realtime first_ns, realtime second_ns = 0.0);
    for (int attempt = 0; attempt < 2000; attempt++) begin
      if (clear_of_edges($realtime) && clear_of_edges($realtime + first_ns)
          && (second_ns == 0.0 || clear_of_edges($realtime + second_ns))) begin
        return;
      end
      #0.013;
    end
    fail($sformatf("no start point clear of clock edges for reset pulses of %0.3f and %0.3f ns", first_ns, second_ns));
  endtask

  // ===========================================================================
  // Block under test
  // ===========================================================================
  logic         rst_core_n;
  logic         rst_phy_n;
  logic         rst_apb_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] phy_rx_flit;
  logic         phy_rx_vld;
  logic [255:0] phy_tx_flit;
  logic         phy_tx_vld;
  logic         phy_link_up;
  logic         phy_rate_sel;
  logic         fab_tx_vld;
  logic         fab_tx_rdy;
  logic [111:0] fab_tx_hdr;
  logic [255:0] fab_tx_dat;
  logic [5:0]   fab_tx_crd;
  logic         fab_rx_vld;
  logic         fab_rx_rdy;
  logic [111:0] fab_rx_hdr;
  logic [255:0] fab_rx_dat;
  logic [5:0]   fab_rx_crd;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  ll_port dut (
    .core_clk     (core_clk),
    .phy_hi       (phy_hi),
    .phy_lo       (phy_lo),
    .apb_clk      (apb_clk),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_phy_n    (rst_phy_n),
    .rst_apb_n    (rst_apb_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .phy_rx_flit  (phy_rx_flit),
    .phy_rx_vld   (phy_rx_vld),
    .phy_tx_flit  (phy_tx_flit),
    .phy_tx_vld   (phy_tx_vld),
    .phy_link_up  (phy_link_up),
    .phy_rate_sel (phy_rate_sel),
    .fab_tx_vld   (fab_tx_vld),
    .fab_tx_rdy   (fab_tx_rdy),
    .fab_tx_hdr   (fab_tx_hdr),
    .fab_tx_dat   (fab_tx_dat),
    .fab_tx_crd   (fab_tx_crd),
    .fab_rx_vld   (fab_rx_vld),
    .fab_rx_rdy   (fab_rx_rdy),
    .fab_rx_hdr   (fab_rx_hdr),
    .fab_rx_dat   (fab_rx_dat),
    .fab_rx_crd   (fab_rx_crd),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq)
  );

  // The resets fall just after time 0, so that the asynchronous clear acts on a random start
  // state as the reset level does in silicon.
  localparam realtime POWER_ON_NS = 0.01;

  initial begin
    rst_core_n = 1;
    rst_phy_n = 1;
    rst_apb_n = 1;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    phy_rx_flit = '0;
    phy_rx_vld = 0;
    phy_link_up = 0;
    phy_rate_sel = 0;
    fab_tx_vld = 0;
    fab_tx_hdr = '0;
    fab_tx_dat = '0;
    fab_rx_rdy = 0;
    fab_rx_crd = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    #POWER_ON_NS;
    rst_core_n = 0;
    rst_phy_n = 0;
    rst_apb_n = 0;
  end

  // ===========================================================================
  // Models and workload
  // ===========================================================================
  link_partner  partner;
  channel       to_partner;
  channel       to_block;
  rx_shadow     shadow;
  scoreboard    board;
  fabric_source source;
  fabric_sink   sink;

  // block configuration as programmed
  int cfg_crd_vna;
  int cfg_crd_ded;
  int cfg_fab_tx_crd;
  int cfg_fab_rx_crd;
  int cfg_retry_timer;
  int hot_depth;

  // workload
  bit gen_out;
  bit gen_in;
  int gen_out_pct;
  int gen_in_pct;
  int weight_out [NUM_CLASSES];
  int weight_in [NUM_CLASSES];
  int queue_cap_out;
  int queue_cap_in;
  int hom_lines;
  int vn_mode;              // 0 random, 1 runs of one vn, 2 vn 0 only, 3 vn 1 only
  int next_id [2];
  int partner_lag;

  initial begin
    partner = new("partner");
    partner.strict_tx_rule = 1;
    to_partner = new("to partner", 4);
    to_block = new("to block", 4);
    shadow = new();
    board = new();
    source = new();
    sink = new();
    cfg_crd_vna = 104;
    cfg_crd_ded = 2;
    cfg_fab_tx_crd = 6;
    cfg_fab_rx_crd = 6;
    cfg_retry_timer = 256;
    hot_depth = 32;
    gen_out = 0;
    gen_in = 0;
    gen_out_pct = 100;
    gen_in_pct = 100;
    queue_cap_out = 12;
    queue_cap_in = 16;
    hom_lines = 16;
    vn_mode = 0;
    next_id[0] = 0;
    next_id[1] = 0;
    vn_run_left[0] = 0;
    vn_run_left[1] = 0;
    vn_run_value[0] = 0;
    vn_run_value[1] = 0;
    partner_lag = 3;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      weight_out[c] = 1;
      weight_in[c] = 1;
    end
  end

  function automatic int pick_class(ref int weight [NUM_CLASSES]);
    int total;
    int draw;
    total = 0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      total += weight[c];
    end
    if (total == 0) begin
      return CLS_NDR;
    end
    draw = $urandom_range(total - 1);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (draw < weight[c]) begin
        return c;
      end
      draw -= weight[c];
    end
    return CLS_NDR;
  endfunction

  int vn_run_left [2];
  int vn_run_value [2];

  function automatic ll_msg make_msg(int dir, int cls, int vn = -1, longint addr = -1);
    hdr_t  hdr;
    int    id;
    ll_msg msg;
    id = (dir << 30) | next_id[dir];
    next_id[dir]++;
    if (vn < 0) begin
      if (vn_mode >= 2) begin
        vn = vn_mode - 2;
      end else if (vn_mode == 1) begin
        if (vn_run_left[dir] <= 0) begin
          vn_run_left[dir] = 2 + $urandom_range(6);
          vn_run_value[dir] = $urandom_range(1);
        end
        vn_run_left[dir]--;
        vn = vn_run_value[dir];
      end else begin
        vn = $urandom_range(1);
      end
    end
    hdr = '0;
    hdr[111:80] = 32'(id);
    hdr[79:52] = 28'($urandom);
    hdr[5:4] = 2'($urandom);
    if (addr >= 0) begin
      hdr[51:6] = 46'(addr);
    end else if (cls == CLS_HOM) begin
      hdr[51:6] = 46'(46'h1000 + 46'($urandom_range(hom_lines - 1)) * 46'h40);
    end else begin
      hdr[51:6] = {14'($urandom), 32'($urandom)};
    end
    hdr[3] = 1'(vn);
    hdr[2:0] = 3'(cls);
    msg = new(id, hdr);
    return msg;
  endfunction

  // ===========================================================================
  // Link side: partner, channels, pin monitor
  // ===========================================================================
  longint  link_cycles;
  bit      link_seen [$];       // phy_link_up history for the partner's lag
  bit      count_window;
  longint  window_cycles;
  longint  window_tx_payload;
  longint  window_rx_payload;
  wire_slot drive_slot;

  // what the block did, seen at its pins
  bit      block_in_init;
  bit      block_up;
  int      block_link_ups;       // since the last core reset
  int      block_retry_reqs;     // since the last core reset
  int      block_crc_expected;   // corrupted flits it was sent while listening
  int      block_partner_resets;
  int      irq_events [4];       // since the last IRQ clear or apb reset
  bit      irq_unsure [4];       // event while the apb side was in reset
  realtime apb_blind_until;
  int      inj_pending;
  int      inj_kind;
  int      inj_seen;
  bit      listening;            // block is out of reset with the line up
  longint  line_down_cycles;
  event    data_pair_out;        // data-class header pair, three data flits follow
  longint  tx_next;              // block's next sequence number, counted since it came up
  longint  tx_high;              // numbered flits it has sent at least once
  bit      tx_unsure;            // line went down, so flits may have been read out unseen
  flit_t   tx_first [longint];   // first transmission of each sequence number
  longint  replays_checked;
  longint  replay_mismatches;
  longint  tx_unacked_max;
  longint  tx_spent [NUM_POOLS]; // credits charged by new header flits, per pool
  longint  last_numbered_cycle;
  int      partner_restarts_seen;
  int      link_since_reset;
  bit      req_log;              // link cycle of each RETRY_REQ from the block
  longint  req_cycles [$];

  initial begin
    tx_next = 0;
    tx_high = 0;
    tx_unsure = 0;
    replays_checked = 0;
    replay_mismatches = 0;
    tx_unacked_max = 0;
    link_since_reset = 0;
    partner_restarts_seen = 0;
    req_log = 0;
    last_numbered_cycle = 0;
    link_cycles = 0;
    count_window = 0;
    window_cycles = 0;
    window_tx_payload = 0;
    window_rx_payload = 0;
    block_in_init = 0;
    block_up = 0;
    block_link_ups = 0;
    block_retry_reqs = 0;
    block_crc_expected = 0;
    block_partner_resets = 0;
    clear_irq_events();
    apb_blind_until = 0;
    inj_pending = 0;
    inj_kind = 0;
    inj_seen = 0;
    listening = 0;
    line_down_cycles = 0;
  end

  function automatic void clear_irq_events();
    for (int index = 0; index < 4; index++) begin
      irq_events[index] = 0;
      irq_unsure[index] = 0;
    end
  endfunction

  // the apb reset synchronizer drops events up to a few apb cycles after rst_apb_n rises
  function automatic void irq_event(int index);
    if (!rst_apb_n || $realtime < apb_blind_until) begin
      irq_unsure[index] = 1;
    end else begin
      irq_events[index]++;
    end
  endfunction

  function automatic bit inj_match(flit_t flit);
    logic [2:0] kind;
    kind = flit_kind(flit);
    case (inj_kind)
      1:       return is_numbered(kind);
      2:       return kind == KIND_NULL;
      3:       return kind == KIND_LLCTRL;
      default: return 1;
    endcase
  endfunction

  // checks of what the block sends, ahead of the channel
  task automatic watch_block_output(bit vld, flit_t flit);
    logic [2:0] kind;
    if (!vld) begin
      return;
    end
    kind = flit_kind(flit);
    if (!crc_good(flit)) begin
      if (inj_pending > 0 && inj_match(flit) && (crc16(flit[239:0]) ^ flit[255:240]) == 16'h0001) begin
        inj_pending--;
        inj_seen++;
      end else begin
        fail($sformatf("block sent a %s flit with a bad CRC (syndrome %h)", kind_name(kind),
                       crc16(flit[239:0]) ^ flit[255:240]));
      end
    end
    if (kind > KIND_LLCTRL) begin
      fail($sformatf("block sent reserved kind %0d", kind));
    end
    if (kind == KIND_LLCTRL) begin
      if (llc_type(flit) == LLC_INIT) begin
        block_in_init = 1;
        block_up = 0;
      end else if (llc_type(flit) == LLC_RETRY_REQ) begin
        block_retry_reqs++;
        irq_event(1);
        if (req_log) begin
          req_cycles.push_back(link_cycles);
        end
      end else if (llc_type(flit) != LLC_RETRY_ACK) begin
        fail($sformatf("block sent LLCTRL type %0d", llc_type(flit)));
      end
    end
    if (!(kind == KIND_LLCTRL && llc_type(flit) == LLC_INIT) && block_in_init) begin
      block_in_init = 0;
      block_up = 1;
      block_link_ups++;
      irq_event(2);
    end
    if (kind == KIND_HDR2 && is_data_class(hdr_class(flit[111:0]))) begin
      -> data_pair_out;
    end
    track_numbering(kind, flit);
    if (is_numbered(kind)) begin
      last_numbered_cycle = link_cycles;
    end
    if (count_window && is_numbered(kind)) begin
      window_tx_payload++;
    end
  endtask

  // A replay must resend each flit as first sent (control fields aside), and no flit may be sent
  // while 128 are unacknowledged. The acknowledges counted are those the partner had sent by the
  // time they could have reached the block, so the bound never fails a correct block.
  // While the line is down the block may read flits out with phy_tx_vld low. The numbering is
  // then taken up again from the start of the replay that follows retraining.
  task automatic track_numbering(logic [2:0] kind, flit_t flit);
    longint known;
    longint unacked;
    if (kind == KIND_LLCTRL && llc_type(flit) == LLC_INIT) begin
      tx_next = 0;
      tx_high = 0;
      tx_unsure = 0;
      tx_first.delete();
    end
    if (kind == KIND_LLCTRL && llc_type(flit) == LLC_RETRY_ACK) begin
      logic [7:0] behind;
      behind = 8'(tx_high) - llc_start(flit);
      if (behind > 128) begin
        fail($sformatf("block's RETRY_ACK starts at %0d, %0d flits behind the next new one", llc_start(flit), behind));
      end
      tx_next = tx_high - longint'(behind);
      if (tx_unsure) begin
        while (tx_high > tx_next) begin
          tx_high--;
          tx_first.delete(tx_high);
        end
        tx_unsure = 0;
      end
    end
    if (!is_numbered(kind)) begin
      return;
    end
    if (tx_next < tx_high) begin
      replays_checked++;
      if (tx_first.exists(tx_next) && tx_first[tx_next][230:0] != flit[230:0]) begin
        replay_mismatches++;
        fail($sformatf("replayed flit %0d differs from its first transmission: kind %0d info %0d payload %h, first kind %0d info %0d payload %h",
                       tx_next % 256, kind, flit_info(flit), flit[223:0], flit_kind(tx_first[tx_next]),
                       flit_info(tx_first[tx_next]), tx_first[tx_next][223:0]));
      end
    end else begin
      tx_first[tx_high] = flit;
      tx_first.delete(tx_high - 256);
      if (kind != KIND_DATA && flit_info(flit) < NUM_POOLS) begin
        tx_spent[flit_info(flit)] += flit_cost(hdr_class(flit[111:0]), kind == KIND_HDR2 ? 2 : 1);
      end
      tx_high++;
      if (partner.up) begin
        known = board.acked_at(partner.cycle - longint'(to_block.delay), partner.link_ups);
        unacked = tx_high - known;
        if (unacked > tx_unacked_max) begin
          tx_unacked_max = unacked;
        end
        if (unacked > 128) begin
          fail($sformatf("block sent flit %0d with %0d unacknowledged, more than its TX FIFO of 128 holds",
                         (tx_high - 1) % 256, unacked));
        end
      end
    end
    tx_next++;
  endtask

  bit trace_llc;

  function automatic void trace_flit(string where, wire_slot slot);
    if (!trace_llc || !slot.vld) begin
      return;
    end
    if (flit_kind(slot.flit) == KIND_LLCTRL || slot.corrupted || !crc_good(slot.flit)) begin
      note($sformatf("%s: kind %0d type %0d seen %0d start %0d expected %0d crc %0s%0s", where,
                     flit_kind(slot.flit), llc_type(slot.flit), llc_seen(slot.flit), llc_start(slot.flit),
                     llc_expected(slot.flit), crc_good(slot.flit) ? "good" : "bad",
                     slot.corrupted ? " (corrupted by the channel)" : ""));
    end
  endfunction

  task automatic link_cycle();
    bit       vld_out;
    flit_t    flit_out;
    bit       line;
    wire_slot from_block;
    wire_slot at_partner;
    wire_slot from_partner;
    realtime  now;

    now = $realtime;
    vld_out = phy_tx_vld;
    flit_out = phy_tx_flit;
    link_cycles++;

    // no flit while the link layer is in reset or the line is down
    link_since_reset = rst_phy_n && rst_core_n ? link_since_reset + 1 : 0;
    if (link_since_reset <= 2 && vld_out === 1'b1) begin
      fail("phy_tx_vld high in reset or in the first two link cycles after it");
    end
    if (vld_out === 1'bx) begin
      if (rst_core_n && rst_phy_n) begin
        fail("phy_tx_vld unknown out of reset");
      end
      vld_out = 0;
    end
    line_down_cycles = phy_link_up ? 0 : line_down_cycles + 1;
    if (!phy_link_up) begin
      tx_unsure = 1;
    end
    if (line_down_cycles > 12 && vld_out) begin
      fail("phy_tx_vld high with phy_link_up low");
    end
    if (!rst_phy_n || !rst_core_n) begin
      vld_out = 0;
    end
    watch_block_output(vld_out, flit_out);

    // partner sees the line after its own synchronizer
    link_seen.push_back(phy_link_up);
    while (link_seen.size() > partner_lag + 1) begin
      void'(link_seen.pop_front());
    end
    line = link_seen[0] && phy_link_up;
    if (!phy_link_up) begin
      to_partner.flush();
      to_block.flush();
    end

    if (partner.restarts != partner_restarts_seen) begin
      partner_restarts_seen = partner.restarts;
      board.partner_restarting(partner.cycle, partner.link_ups);
    end
    from_block = new(vld_out, flit_out);
    trace_flit("block sends", from_block);
    at_partner = phy_link_up ? to_partner.pass(from_block) : make_slot();
    from_partner = partner.step(line, at_partner);
    if (from_partner.vld && is_numbered(flit_kind(from_partner.flit)) && count_window) begin
      window_rx_payload++;
    end
    trace_flit("partner sends", from_partner);
    drive_slot = phy_link_up ? to_block.pass(from_partner) : make_slot();
    trace_flit("block receives", drive_slot);
    if (count_window) begin
      window_cycles++;
    end

    // block's receive state, acknowledge bound and error count
    listening = rst_core_n && rst_phy_n && phy_link_up;
    shadow.link(phy_link_up);
    if (drive_slot.vld && listening) begin
      int previous;
      previous = shadow.crc_errors;
      if (flit_kind(drive_slot.flit) == KIND_LLCTRL && llc_type(drive_slot.flit) == LLC_INIT
          && !llc_seen(drive_slot.flit) && shadow.up && !drive_slot.corrupted) begin
        block_partner_resets++;
        irq_event(3);
      end
      shadow.feed(drive_slot.flit);
      if (shadow.crc_errors != previous) begin
        block_crc_expected++;
        irq_event(0);
      end
    end
    if (partner.up && shadow.up && partner.acked_total > shadow.accepted_total) begin
      fail($sformatf("block acknowledged %0d flits but accepted at most %0d",
                     partner.acked_total, shadow.accepted_total));
    end

    // workload into the partner
    if (gen_in && partner.packer.queued() < queue_cap_in && $urandom_range(99) < gen_in_pct) begin
      ll_msg msg;
      msg = make_msg(DIR_IN, pick_class(weight_in));
      partner.packer.class_queue[msg.cls].push_back(msg);
    end

    // partner's reports
    while (partner.out_packed.size() > 0) begin
      board.add(partner.out_packed.pop_front(), DIR_IN);
    end
    while (partner.out_delivered.size() > 0) begin
      rx_item item;
      item = partner.out_delivered.pop_front();
      board.check(DIR_OUT, item.hdr, item.dat, "partner");
      board.note_partner_delivery(item);
    end
    while (partner.out_tx_lost.size() > 0) begin
      board.tx_lost[partner.out_tx_lost.pop_front().id] = 1;
    end
    while (partner.out_rx_lost.size() > 0) begin
      board.rx_lost[hdr_id(partner.out_rx_lost.pop_front().hdr)] = 1;
    end
    board.note_ack_sent(partner.cycle, partner.link_ups, partner.ack_sent_total);
    if (partner.restarts != partner_restarts_seen) begin
      partner_restarts_seen = partner.restarts;
      board.partner_restarting(partner.cycle, partner.link_ups);
    end
    -> link_tick;
  endtask

  initial begin
    drive_slot = make_slot();
    forever begin
      if (phy_rate_sel) begin
        @(lo_pre);
      end else begin
        @(hi_pre);
      end
      link_cycle();
      if (phy_rate_sel) begin
        @(posedge phy_lo);
      end else begin
        @(posedge phy_hi);
      end
      #(DRIVE_NS);
      phy_rx_vld = drive_slot.vld;
      phy_rx_flit = drive_slot.vld ? drive_slot.flit : '0;
      if (drive_slot.vld && drive_slot.rec != null) begin
        foreach (drive_slot.rec.completed[index]) begin
          drive_slot.rec.completed[index].t_arrive = $realtime - DRIVE_NS;
        end
      end
    end
  end

  // ===========================================================================
  // Fabric side
  // ===========================================================================
  longint  core_cycles;
  bit      measure_latency;
  int      latency_max;
  int      latency_by_class [NUM_CLASSES];
  longint  class_delivered [NUM_CLASSES];
  int      first_cycle_sends;
  bit      resume_after_reset;
  bit      stray_offers;
  int      stray_count;

  initial begin
    stray_offers = 0;
    stray_count = 0;
    core_cycles = 0;
    measure_latency = 0;
    latency_max = 0;
    first_cycle_sends = 0;
    resume_after_reset = 0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      latency_by_class[c] = 0;
      class_delivered[c] = 0;
    end
  end

  int         core_since_reset;
  logic       drive_tx_vld;
  hdr_t       drive_tx_hdr;
  word_t      drive_tx_dat;
  logic       drive_rx_rdy;
  logic [5:0] drive_rx_crd;

  task automatic core_cycle();
    bit   tx_rdy;
    bit   rx_vld;
    hdr_t rx_hdr;
    word_t rx_dat;
    logic [5:0] tx_crd;

    core_cycles++;
    tx_rdy = fab_tx_rdy === 1'b1;
    tx_crd = fab_tx_crd;
    rx_vld = fab_rx_vld === 1'b1;
    rx_hdr = fab_rx_hdr;
    rx_dat = fab_rx_dat;

    // nothing crosses the fabric port while the core is in reset, synchronizer included
    core_since_reset = rst_core_n ? core_since_reset + 1 : 0;
    if (core_since_reset > 0 && core_since_reset <= 2
        && (fab_tx_rdy !== 1'b0 || fab_tx_crd !== 6'b0 || fab_rx_vld !== 1'b0)) begin
      fail("fabric outputs active in the first two core cycles after rst_core_n released");
    end
    if (!rst_core_n) begin
      if (fab_tx_rdy !== 1'b0 || fab_tx_crd !== 6'b0 || fab_rx_vld !== 1'b0) begin
        fail($sformatf("fabric outputs active in core reset: rdy %b crd %b vld %b",
                       fab_tx_rdy, fab_tx_crd, fab_rx_vld));
      end
      source.reset();
      sink.reset();
      drive_tx_vld = 0;
      drive_rx_rdy = 0;
      drive_rx_crd = '0;
      return;
    end
    if (^tx_crd === 1'bx || fab_tx_rdy === 1'bx || fab_rx_vld === 1'bx) begin
      fail("fabric control output unknown out of reset");
      return;
    end

    // transmit port
    if (drive_tx_vld && tx_rdy) begin
      ll_msg msg;
      msg = source.offer;
      source.offer = null;
      source.credit[msg.cls]--;
      board.add(msg, DIR_OUT);
      if (resume_after_reset) begin
        first_cycle_sends++;
      end
    end
    resume_after_reset = 0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (tx_crd[c]) begin
        source.credit[c]++;
        if (source.credit[c] > source.credit_limit) begin
          fail($sformatf("fab_tx_crd: class %0d credits reach %0d, above %0d", c, source.credit[c],
                         source.credit_limit));
        end
      end
    end

    // receive port
    if (rx_vld && drive_rx_rdy) begin
      int cls;
      cls = hdr_class(rx_hdr);
      if (cls >= NUM_CLASSES) begin
        fail($sformatf("fab_rx: class %0d", cls));
      end else begin
        sink.used[cls]++;
        class_delivered[cls]++;
        if (sink.used[cls] > sink.depth) begin
          fail($sformatf("fab_rx: class %0d sent %0d messages into a queue of %0d", cls, sink.used[cls], sink.depth));
        end
        sink.due[cls].push_back(core_cycles + longint'(sink.drain_delay));
        if (!is_data_class(cls) && rx_dat != '0) begin
          fail($sformatf("fab_rx: class %0d with nonzero data", cls));
        end
        board.check(DIR_IN, rx_hdr, rx_dat, "fab_rx");
        if (measure_latency && board.msgs.exists(hdr_id(rx_hdr))) begin
          ll_msg   msg;
          realtime start;
          int      cycles;
          msg = board.msgs[hdr_id(rx_hdr)];
          start = msg.t_arrive;
          cycles = int'($ceil(($realtime + PRE_NS - CORE_PERIOD - start) / CORE_PERIOD - 0.001));
          if (cycles > latency_by_class[cls]) begin
            latency_by_class[cls] = cycles;
          end
          if (cycles > latency_max) begin
            latency_max = cycles;
          end
        end
      end
    end

    // fabric queue drain returns credits
    drive_rx_crd = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!sink.blocked[c] && sink.due[c].size() > 0 && sink.due[c][0] <= core_cycles) begin
        void'(sink.due[c].pop_front());
        sink.used[c]--;
        drive_rx_crd[c] = 1;
      end
    end
    drive_rx_rdy = $urandom_range(99) < sink.ready_pct;

    // workload into the fabric source
    if (gen_out && source.queued() < queue_cap_out && $urandom_range(99) < gen_out_pct) begin
      ll_msg msg;
      msg = make_msg(DIR_OUT, pick_class(weight_out));
      source.class_queue[msg.cls].push_back(msg);
    end
    source.choose();
    drive_tx_vld = source.offer != null;
    if (source.offer != null) begin
      drive_tx_hdr = source.offer.hdr;
      drive_tx_dat = source.offer.dat;
    end
  endtask

  initial begin
    core_since_reset = 0;
    drive_tx_vld = 0;
    drive_tx_hdr = '0;
    drive_tx_dat = '0;
    drive_rx_rdy = 0;
    drive_rx_crd = '0;
    forever begin
      @(core_pre);
      core_cycle();
      @(posedge core_clk);
      #(DRIVE_NS);
      fab_tx_vld = drive_tx_vld;
      fab_tx_hdr = drive_tx_vld ? drive_tx_hdr : '0;
      fab_tx_dat = drive_tx_vld ? drive_tx_dat : '0;
      fab_rx_rdy = drive_rx_rdy;
      fab_rx_crd = drive_rx_crd;
      if (stray_offers && fab_tx_rdy !== 1'b1) begin
        offer_stray();
      end
    end
  end

  // A stray message is offered whenever fab_tx_rdy is low, so also through every core reset. Its
  // identifier is unknown to the scoreboard, and a block that took it would return one credit too
  // many and deliver a message that was never sent.
  function automatic void offer_stray();
    hdr_t hdr;
    hdr = '0;
    hdr[111:80] = 32'h8000_0000 | 32'(stray_count);
    hdr[79:52] = 28'($urandom);
    hdr[2:0] = 3'(CLS_DRS);
    stray_count++;
    fab_tx_vld = 1;
    fab_tx_hdr = hdr;
    fab_tx_dat = {8{32'hDEAD_0000 | 32'(stray_count)}};
  endfunction

  // ===========================================================================
  // APB master
  // ===========================================================================
  int apb_waits_max;
  int apb_since_reset;

  initial begin
    apb_waits_max = 0;
    apb_since_reset = 0;
    forever begin
      @(apb_pre);
      apb_since_reset = rst_apb_n ? apb_since_reset + 1 : 0;
      if (apb_since_reset <= 2 && apb_pready !== 1'b0) begin
        fail("apb_pready high in reset or in the first two apb cycles after it");
      end
    end
  end

  // done stays 0 when a reset drops the access
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    int waits;
    done = 0;
    rdata = '0;
    slverr = 0;
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(apb_pre);
      if (!rst_apb_n) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        done = 1;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    if (waits > apb_waits_max) begin
      apb_waits_max = waits;
    end
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    apb_access(1, addr, data, rdata, slverr, done);
    if (done && slverr) begin
      fail($sformatf("APB write to %h answered pslverr", addr));
    end
    if (!done) begin
      fail($sformatf("APB write to %h dropped", addr));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit done;
    apb_access(0, addr, 0, data, slverr, done);
    if (done && slverr) begin
      fail($sformatf("APB read of %h answered pslverr", addr));
    end
    if (!done) begin
      fail($sformatf("APB read of %h dropped", addr));
    end
    if ($isunknown(data)) begin
      fail($sformatf("APB read of %h returned %h", addr, data));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expect_value, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expect_value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expect_value));
    end
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================
  localparam realtime RUN_LIMIT_NS = 200000.0;

  string   test_name;

  task automatic wait_link_cycles(int count);
    repeat (count) @(link_tick);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(core_pre);
  endtask

  task automatic wait_up(string what, int limit = 6000);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(link_tick);
      if (partner.up && block_up && !partner.discard) begin
        return;
      end
    end
    fail($sformatf("%s: link not up after %0d link cycles (partner up %0d, block up %0d)", what, limit,
                   partner.up, block_up));
  endtask

  // the RETRY_REQ exchange after phy_link_up rises, then time for the status to cross
  task automatic wait_retrained();
    for (int cycle = 0; cycle < 200 && !partner.discard; cycle++) begin
      @(link_tick);
    end
    if (!partner.discard) begin
      fail("retraining: the partner never entered the RETRY_REQ exchange");
    end
    wait_up("retraining");
    settle();
  endtask

  // status and events reach the apb side a few apb cycles late
  task automatic settle();
    repeat (8) @(posedge apb_clk);
  endtask

  // configuration that differs from the reset values, written while the core and link are in reset
  task automatic configure_block();
    if (cfg_crd_vna != 104) begin
      apb_write(REG_CRD_VNA, cfg_crd_vna);
    end
    if (cfg_crd_ded != 2) begin
      apb_write(REG_CRD_DED, cfg_crd_ded);
    end
    if (cfg_fab_tx_crd != 6 || cfg_fab_rx_crd != 6) begin
      apb_write(REG_FAB_CRD, (cfg_fab_rx_crd << 4) | cfg_fab_tx_crd);
    end
    if (cfg_retry_timer != 256) begin
      apb_write(REG_RETRY_TIMER, cfg_retry_timer);
    end
  endtask

  task automatic start_run();
    logic [31:0] id;
    partner.far_vna = cfg_crd_vna;
    partner.far_ded = cfg_crd_ded;
    source.credit_limit = cfg_fab_tx_crd;
    sink.depth = cfg_fab_rx_crd;
    sink.ready_pct = 100;

    // apb first so that the configuration is in place when the core and link start
    #30.0;
    safe_point();
    rst_apb_n = 1;
    apb_read(REG_ID, id);
    if (id[31:8] != 24'h4C4C00 || id[7:0] < 8'd16 || id[7:0] > 8'd48) begin
      fail($sformatf("ID reads %h", id));
    end else begin
      hot_depth = int'(id[7:0]);
    end
    configure_block();
    safe_point();
    rst_core_n = 1;
    rst_phy_n = 1;
    wait_core_cycles(20);
    safe_point();
    phy_link_up = 1;
    wait_up("bring-up");
  endtask

  // accounting of discards against CNT_TX_DISCARD and CNT_RX_DISCARD
  task automatic check_accounting(int tx_discard, int rx_discard);
    int lost_out;
    int lost_in;
    int need_out;
    int need_in;
    lost_out = 0;
    lost_in = 0;
    need_out = 0;
    need_in = 0;
    foreach (board.msgs[id]) begin
      if (board.done.exists(id)) begin
        continue;
      end
      if (scoreboard::dir_of(id) == DIR_OUT) begin
        lost_out++;
        if (!board.excused.exists(id) && !board.rx_lost.exists(id)) begin
          need_out++;
        end
      end else begin
        lost_in++;
        if (!board.excused.exists(id) && !board.tx_lost.exists(id)) begin
          need_in++;
        end
      end
    end
    note($sformatf("accounting: sent out %0d in %0d, lost out %0d in %0d, counted CNT_TX_DISCARD %0d CNT_RX_DISCARD %0d, acknowledge-window allowance %0d",
                   board.sent[DIR_OUT], board.sent[DIR_IN], lost_out, lost_in, tx_discard, rx_discard,
                   board.unacked_allowance));
    if (board.resets_seen == 0) begin
      if (lost_out != 0 || lost_in != 0) begin
        fail($sformatf("%0d outgoing and %0d incoming messages lost without a reset", lost_out, lost_in));
      end
      if (tx_discard != 0 || rx_discard != 0) begin
        fail("discard counters nonzero without a reset");
      end
      return;
    end
    if (tx_discard < need_out) begin
      fail($sformatf("CNT_TX_DISCARD %0d below the %0d outgoing messages lost by the block", tx_discard, need_out));
    end
    if (tx_discard > lost_out + board.unacked_allowance) begin
      fail($sformatf("CNT_TX_DISCARD %0d above the %0d lost plus %0d unacknowledged outgoing messages",
                     tx_discard, lost_out, board.unacked_allowance));
    end
    if (rx_discard < need_in) begin
      fail($sformatf("CNT_RX_DISCARD %0d below the %0d incoming messages lost by the block", rx_discard, need_in));
    end
    if (rx_discard > lost_in) begin
      fail($sformatf("CNT_RX_DISCARD %0d above the %0d incoming messages lost", rx_discard, lost_in));
    end
  endtask

  // waits for an idle link with every credit home
  task automatic drain(string what, int limit_cycles = 20000, int margin = 0);
    string text;
    int    calm;
    gen_out = 0;
    gen_in = 0;
    calm = 0;
    if (margin == 0) begin
      margin = 2 * (to_partner.delay + to_block.delay) + 80;
    end
    for (int cycle = 0; cycle < limit_cycles; cycle++) begin
      bit idle;
      @(link_tick);
      idle = partner.quiet() && source.queued() == 0 && source.credits_home() && sink.empty() && block_up;
      calm = idle && partner.credits_home(text) ? calm + 1 : 0;
      if (calm > margin) begin
        return;
      end
    end
    void'(partner.credits_home(text));
    dump_state("drain timeout");
    fail($sformatf("%s: not idle after %0d link cycles: partner quiet %0d (discard %0d, fifo %0d unacked, packer %0d queued, owed %0d), source queued %0d credits home %0d, sink empty %0d, outstanding out %0d in %0d, partner credits:%s",
                   what, limit_cycles, partner.quiet(), partner.discard, 8'(partner.wr_ptr - partner.ack_ptr),
                   partner.packer.queued(), partner.unpack.owed_words(), source.queued(), source.credits_home(),
                   sink.empty(), board.outstanding(DIR_OUT), board.outstanding(DIR_IN), text));
  endtask

  // the partner asks for a replay; a block whose TX FIFO still held flits would resend them
  task automatic probe_fifo_empty();
    longint previous;
    previous = partner.payload_rcvd + longint'(partner.duplicates_dropped);
    partner.enter_discard();
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(link_tick);
      if (!partner.discard && cycle > 2 * (to_partner.delay + to_block.delay) + 40) begin
        break;
      end
    end
    if (partner.discard) begin
      fail("end probe: no RETRY_ACK for the partner's RETRY_REQ");
    end
    if (partner.payload_rcvd + longint'(partner.duplicates_dropped) != previous) begin
      fail($sformatf("end probe: block replayed %0d flits, so its TX FIFO was not empty",
                     partner.payload_rcvd + longint'(partner.duplicates_dropped) - previous));
    end
  endtask

  task automatic finish_run();
    logic [31:0] status;
    logic [31:0] value;
    int          tx_discard;
    int          rx_discard;
    string       text;

    drain("end of run");
    probe_fifo_empty();
    wait_link_cycles(2 * (to_partner.delay + to_block.delay) + 60);
    if (!partner.credits_home(text)) begin
      fail($sformatf("partner credit pools not at the block's advertisement:%s", text));
    end
    if (!partner.quiet()) begin
      fail("partner not idle at the end");
    end
    if (!source.credits_home()) begin
      fail("fabric source does not hold all fab_tx credits at the end");
    end
    if (board.outstanding(DIR_OUT) != 0 || board.outstanding(DIR_IN) != 0) begin
      note($sformatf("messages never delivered: out %0d in %0d", board.outstanding(DIR_OUT),
                     board.outstanding(DIR_IN)));
    end

    // registers at the end
    apb_read(REG_STATUS, status);
    if (status[1:0] != 2'd2 || status[2] != 1'b1 || status[3] != phy_rate_sel || status[4] != 1'b0) begin
      fail($sformatf("STATUS reads %h at the end (expected link up, line up, rate %0d, table not full)",
                     status, phy_rate_sel));
    end
    apb_read(REG_CNT_TX_DISCARD, value);
    tx_discard = int'(value[15:0]);
    apb_read(REG_CNT_RX_DISCARD, value);
    rx_discard = int'(value[15:0]);
    check_accounting(tx_discard, rx_discard);
    apb_read(REG_CNT_LINK_UP, value);
    if (int'(value[15:0]) != block_link_ups) begin
      fail($sformatf("CNT_LINK_UP %0d, the block came up %0d times", value[15:0], block_link_ups));
    end
    apb_read(REG_CNT_RETRY, value);
    if (int'(value[15:0]) != block_retry_reqs) begin
      fail($sformatf("CNT_RETRY %0d, the block sent %0d RETRY_REQ", value[15:0], block_retry_reqs));
    end
    apb_read(REG_CNT_CRC_ERR, value);
    if (int'(value[15:0]) != block_crc_expected) begin
      fail($sformatf("CNT_CRC_ERR %0d, the block was sent %0d corrupted flits", value[15:0], block_crc_expected));
    end
    if (inj_pending != 0) begin
      fail($sformatf("%0d requested error injections never appeared", inj_pending));
    end
    apb_read(REG_IRQ_STATUS, value);
    for (int index = 0; index < 4; index++) begin
      if (value[index] != (irq_events[index] > 0) && !(irq_unsure[index] && irq_events[index] == 0)) begin
        fail($sformatf("IRQ_STATUS %h at the end: bit %0d is %0d after %0d events", value, index, value[index],
                       irq_events[index]));
      end
    end

    note($sformatf("summary: out %0d/%0d in %0d/%0d delivered, link cycles %0d, core cycles %0d, partner: %0d CRC errors, %0d RETRY_REQ sent, %0d received, %0d duplicates dropped, %0d restarts; block: %0d link-ups, %0d RETRY_REQ, %0d corrupted flits received, %0d replayed flits checked, at most %0d unacknowledged",
                   board.delivered[DIR_OUT], board.sent[DIR_OUT], board.delivered[DIR_IN], board.sent[DIR_IN],
                   link_cycles, core_cycles, partner.crc_errors, partner.retry_req_sent, partner.retry_req_rcvd,
                   partner.duplicates_dropped, partner.restarts, block_link_ups, block_retry_reqs,
                   block_crc_expected, replays_checked, tx_unacked_max));
    if (board.sent[DIR_OUT] == 0 && board.sent[DIR_IN] == 0) begin
      fail("no traffic in this run");
    end
    end_run();
  endtask

  task automatic end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #RUN_LIMIT_NS;
    fail($sformatf("watchdog: run still going after %0.0f ns", RUN_LIMIT_NS));
    end_run();
  end

  // ===========================================================================
  // Reset helpers
  // ===========================================================================


  // the block drops every acknowledge that reaches it after this point
  task automatic note_link_reset();
    board.resets_seen++;
    board.block_reset(partner.cycle, to_block.delay + 40, partner.link_ups);
    shadow.reset();
  endtask

  task automatic partner_reset();
    board.resets_seen++;
    partner.restart(0);
  endtask

  // the core counters and the link start over
  task automatic core_reset_asserted();
    board.excuse_outstanding();
    note_link_reset();
    board.unacked_allowance = 0;
    block_link_ups = 0;
    block_retry_reqs = 0;
    block_crc_expected = 0;
    block_in_init = 0;
    block_up = 0;
  endtask

  // Each pulse starts where its release is clear of every clock edge as well, so that it lasts
  // exactly the minimum length.
  task automatic pulse_core_reset();
    exact_start(RESET_LINK_NS);
    rst_core_n = 0;
    core_reset_asserted();
    #RESET_LINK_NS;
    rst_core_n = 1;
  endtask

  // the fabric holds its credits through the reset and sends in the first cycle after it
  task automatic pulse_phy_reset();
    exact_start(RESET_LINK_NS);
    rst_phy_n = 0;
    note_link_reset();
    block_in_init = 0;
    block_up = 0;
    #RESET_LINK_NS;
    rst_phy_n = 1;
    source.paused = 0;
    source.choose();
    if (source.offer != null) begin
      drive_tx_vld = 1;
      drive_tx_hdr = source.offer.hdr;
      drive_tx_dat = source.offer.dat;
      fab_tx_vld = 1;
      fab_tx_hdr = source.offer.hdr;
      fab_tx_dat = source.offer.dat;
    end
    resume_after_reset = 1;
  endtask

  task automatic pulse_apb_reset();
    exact_start(RESET_APB_NS);
    rst_apb_n = 0;
    #RESET_APB_NS;
    rst_apb_n = 1;
    apb_blind_until = $realtime + 4 * APB_PERIOD;
    clear_irq_events();
  endtask

  task automatic pulse_all_resets();
    exact_start(RESET_LINK_NS, RESET_APB_NS);
    rst_core_n = 0;
    rst_phy_n = 0;
    rst_apb_n = 0;
    core_reset_asserted();
    clear_irq_events();
    #RESET_LINK_NS;
    rst_core_n = 1;
    rst_phy_n = 1;
    #(RESET_APB_NS - RESET_LINK_NS);
    rst_apb_n = 1;
    apb_blind_until = $realtime + 4 * APB_PERIOD;
  endtask

  // first point after now that is clear of every clock edge, in fine steps
  task automatic nearest_clear_point();
    for (int attempt = 0; attempt < 400 && !clear_of_edges($realtime); attempt++) begin
      #0.005;
    end
  endtask

  // Power-up at the minimum lengths from whatever state the flops hold. rst_core_n and rst_phy_n
  // rise 23 ns after the resets fell and rst_apb_n 40 ns after, each at the first point clear of
  // the clock edges. The registers keep their defaults, phy_link_up is high throughout, and the
  // fabric and the partner have messages waiting, so every port is used as early as it may be.
  task automatic start_at_minimum();
    logic [31:0] id;
    realtime     link_ns;
    realtime     apb_ns;
    partner.far_vna = cfg_crd_vna;
    partner.far_ded = cfg_crd_ded;
    source.credit_limit = cfg_fab_tx_crd;
    sink.depth = cfg_fab_rx_crd;
    sink.ready_pct = 100;
    phy_link_up = 1;
    gen_out = 1;
    gen_in = 1;

    #(POWER_ON_NS + RESET_LINK_NS - $realtime);
    nearest_clear_point();
    rst_core_n = 1;
    rst_phy_n = 1;
    link_ns = $realtime - POWER_ON_NS;
    #(POWER_ON_NS + RESET_APB_NS - $realtime);
    nearest_clear_point();
    rst_apb_n = 1;
    apb_ns = $realtime - POWER_ON_NS;

    // the setup phase falls in the first apb cycle, while the internal reset still holds
    apb_read(REG_ID, id);
    if (id[31:8] != 24'h4C4C00 || id[7:0] < 8'd16 || id[7:0] > 8'd48) begin
      fail($sformatf("ID reads %h in the first access after power-up", id));
    end else begin
      hot_depth = int'(id[7:0]);
    end
    wait_up("power-up at the minimum reset lengths");
    $display("SCENARIO power_up_minimum: rst_core_n and rst_phy_n held %0.3f ns, rst_apb_n %0.3f ns from power-up, ID read in the first apb cycle after, link up",
             link_ns, apb_ns);
  endtask

  task automatic change_rate(bit reduced);
    safe_point();
    phy_link_up = 0;
    #30.0;
    safe_point();
    phy_rate_sel = reduced;
    #40.0;
    safe_point();
    phy_link_up = 1;
    wait_retrained();
  endtask

  // One DRS message each way leaves an idle link, and the reset follows some link cycles later.
  // Their crossings take 37 link cycles at full rate, and rst_core_n, alone or with the others,
  // clears both sides within two cycles, so 40 offsets meet every cycle of each crossing.
  // rst_phy_n clears the core only about 40 link cycles after its assertion, once the restart has
  // drained the link. A second outgoing message therefore follows the assertion by the same offset,
  // so that core_lrst and link_rst meet the TX FIFO write pointer in each cycle of its crossing.
  localparam int SWEEP_CORE_CYCLES = 40;
  localparam int SWEEP_PHY_CYCLES  = 45;
  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_PHY  = 1;
  localparam int SWEEP_ALL  = 2;

  task automatic sweep_crossings(int mode);
    string reset_name;
    string unit;
    int    lost_before;
    int    sent_before;
    int    offsets;
    bit    core;
    core = mode != SWEEP_PHY;
    reset_name = mode == SWEEP_ALL ? "all three resets" : core ? "rst_core_n" : "rst_phy_n";
    unit = mode == SWEEP_ALL ? "all" : core ? "core" : "phy";
    offsets = core ? SWEEP_CORE_CYCLES : SWEEP_PHY_CYCLES;
    lost_before = board.outstanding(DIR_OUT) + board.outstanding(DIR_IN);
    sent_before = board.sent[DIR_OUT] + board.sent[DIR_IN];
    for (int offset = 0; offset < offsets; offset++) begin
      ll_msg msg;
      drain($sformatf("%s sweep, offset %0d", reset_name, offset), 4000,
            to_partner.delay + to_block.delay + 8);
      msg = make_msg(DIR_OUT, CLS_DRS, 0);
      source.class_queue[CLS_DRS].push_back(msg);
      msg = make_msg(DIR_IN, CLS_DRS, 0);
      partner.packer.class_queue[CLS_DRS].push_back(msg);
      wait_link_cycles(offset);
      #(0.17 * (offset % 5));
      if (mode == SWEEP_ALL) begin
        pulse_all_resets();
      end else if (core) begin
        pulse_core_reset();
      end else begin
        fork
          pulse_phy_reset();
          begin
            ll_msg late;
            wait_link_cycles(offset);
            late = make_msg(DIR_OUT, CLS_DRS, 0);
            source.class_queue[CLS_DRS].push_back(late);
          end
        join
      end
      wait_up($sformatf("%s sweep, offset %0d", reset_name, offset));
    end
    drain($sformatf("%s sweep end", reset_name));
    $display("SCENARIO %s_crossing_sweep: %s asserted at %0d link cycle offsets from DRS messages on an idle link, %0d of their %0d messages lost and accounted, link up each time",
             unit, reset_name, offsets, board.outstanding(DIR_OUT) + board.outstanding(DIR_IN) - lost_before,
             board.sent[DIR_OUT] + board.sent[DIR_IN] - sent_before);
  endtask

  // Incoming messages wait in the RX buffer behind a fabric that stopped returning credits, and a
  // link restart must discard and count them. After a core reset this also needs the counter copy
  // handshake, which the core reset met in some phase, to have started again.
  task automatic restart_with_rx_held();
    logic [31:0] count_before;
    logic [31:0] count_after;
    apb_read(REG_CNT_RX_DISCARD, count_before);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      sink.blocked[c] = 1;
    end
    gen_in = 1;
    wait_link_cycles(150);
    pulse_phy_reset();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      sink.blocked[c] = 0;
    end
    wait_up("rst_phy_n with the fabric receive port held");
    settle();
    apb_read(REG_CNT_RX_DISCARD, count_after);
    if (count_after[15:0] <= count_before[15:0]) begin
      fail($sformatf("CNT_RX_DISCARD reads %0d before and %0d after a link restart with messages held in the RX buffer",
                     count_before[15:0], count_after[15:0]));
    end
    $display("SCENARIO phy_reset_rx_held: rst_phy_n with the fabric receive port held, CNT_RX_DISCARD %0d to %0d",
             count_before[15:0], count_after[15:0]);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic workload_mix();
    weight_out[CLS_HOM] = 10;
    weight_out[CLS_SNP] = 8;
    weight_out[CLS_NDR] = 8;
    weight_out[CLS_DRS] = 32;
    weight_out[CLS_NCS] = 8;
    weight_out[CLS_NCB] = 34;
    weight_in = weight_out;
  endtask

  task automatic run_workload(bit reduced);
    realtime util;
    string   figure;
    phy_rate_sel = reduced;
    workload_mix();
    start_run();
    gen_out = 1;
    gen_in = 1;
    wait_link_cycles(1500);
    count_window = 1;
    wait_link_cycles(4000);
    count_window = 0;
    util = 100.0 * (window_tx_payload < window_rx_payload ? window_tx_payload : window_rx_payload) / window_cycles;
    note($sformatf("payload flits in %0d link cycles: block sent %0d, received %0d", window_cycles,
                   window_tx_payload, window_rx_payload));
    if (reduced) begin
      figure = "link_util_lo_pct";
    end else begin
      figure = "link_util_pct";
    end
    $display("FIGURE %s %0.1f", figure, util);
    drain("workload");

    // uncontended receive latency, one message at a time
    if (!reduced) begin
      measure_latency = 1;
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          ll_msg msg;
          msg = make_msg(DIR_IN, c);
          partner.packer.class_queue[c].push_back(msg);
          wait_link_cycles(80);
        end
      end
      measure_latency = 0;
      note($sformatf("receive latency by class (core cycles): HOM %0d SNP %0d NDR %0d DRS %0d NCS %0d NCB %0d",
                     latency_by_class[0], latency_by_class[1], latency_by_class[2], latency_by_class[3],
                     latency_by_class[4], latency_by_class[5]));
      $display("FIGURE rx_latency_cycles %0d", latency_max);
    end
    finish_run();
  endtask

  function automatic void dump_state(string why);
    string text;
    text = "";
    for (int p = 0; p < NUM_POOLS; p++) begin
      text = {text, $sformatf(" %0d", partner.packer.credit[p])};
    end
    note($sformatf("state at %s: partner up %0d discard %0d wr %0d rd %0d ack %0d expected %0d queued %0d owed %0d credits%s",
                   why, partner.up, partner.discard, partner.wr_ptr, partner.rd_ptr, partner.ack_ptr, partner.expected,
                   partner.packer.queued(), partner.packer.owed_words(), text));
    text = "";
    for (int c = 0; c < NUM_CLASSES; c++) begin
      text = {text, $sformatf(" %0d/%0d", source.class_queue[c].size(), source.credit[c])};
    end
    note($sformatf("state at %s: source queued/credit%s offer %0d, sink used %0d %0d %0d %0d %0d %0d, outstanding out %0d in %0d, block up %0d",
                   why, text, source.offer != null, sink.used[0], sink.used[1], sink.used[2], sink.used[3],
                   sink.used[4], sink.used[5], board.outstanding(DIR_OUT), board.outstanding(DIR_IN), block_up));
  endfunction

  task automatic wait_for_injection(channel line, string what);
    for (int cycle = 0; cycle < 3000 && line.target_count > 0; cycle++) begin
      @(link_tick);
    end
    if (line.target_count > 0) begin
      fail($sformatf("no %s to corrupt", what));
      dump_state("missing injection");
      line.target_count = 0;
    end
  endtask

  task automatic corrupt_next(channel line, int hit, int mode, string what);
    line.target_mask = hit;
    line.target_mode = mode;
    line.target_count = 1;
    wait_for_injection(line, what);
    line.target_mode = BREAK_BIT;
  endtask

  task automatic run_replay();
    int previous;
    to_partner.delay = 12;
    to_block.delay = 12;
    cfg_retry_timer = 20;
    partner.retry_timer = 40;
    partner.packer.pair_pct = 60;
    workload_mix();
    gen_out_pct = 70;
    gen_in_pct = 70;
    start_run();
    gen_out = 1;
    gen_in = 1;
    wait_link_cycles(300);

    // random errors both ways at once, on every kind of flit
    to_partner.random_ppm = 4000;
    to_block.random_ppm = 4000;
    wait_link_cycles(3000);
    to_partner.random_ppm = 0;
    to_block.random_ppm = 0;
    wait_link_cycles(300);
    note($sformatf("random errors: %0d into the block, %0d into the partner", to_block.injected_total,
                   to_partner.injected_total));

    // a NULL flit into the block, on an idle link
    drain("before NULL error");
    corrupt_next(to_block, HIT_NULL, BREAK_BIT, "NULL into the block");
    wait_link_cycles(200);
    gen_out = 1;
    gen_in = 1;
    wait_link_cycles(200);

    // reserved kind and unknown LLCTRL type with a good CRC
    corrupt_next(to_block, HIT_NUMBERED, BREAK_KIND, "reserved kind into the block");
    wait_link_cycles(200);
    corrupt_next(to_block, HIT_NUMBERED, BREAK_LLC_TYPE, "unknown LLCTRL type into the block");
    wait_link_cycles(200);
    corrupt_next(to_partner, HIT_NUMBERED, BREAK_LLC_TYPE, "unknown LLCTRL type into the partner");
    wait_link_cycles(200);

    // each LLCTRL of the retry handshake lost, both ways
    to_block.target_mask = HIT_REQ;
    to_block.target_count = 1;
    corrupt_next(to_partner, HIT_NUMBERED, BREAK_BIT, "numbered into the partner");
    wait_for_injection(to_block, "partner's RETRY_REQ");
    wait_link_cycles(200);
    corrupt_next(to_block, HIT_NUMBERED, BREAK_BIT, "numbered into the block");
    corrupt_next(to_block, HIT_ACK, BREAK_BIT, "partner's RETRY_ACK");
    wait_link_cycles(200);
    to_partner.target_mask = HIT_REQ;
    to_partner.target_count = 1;
    corrupt_next(to_block, HIT_NUMBERED, BREAK_BIT, "numbered into the block");
    wait_for_injection(to_partner, "block's RETRY_REQ");
    wait_link_cycles(200);
    corrupt_next(to_partner, HIT_NUMBERED, BREAK_BIT, "numbered into the partner");
    corrupt_next(to_partner, HIT_ACK, BREAK_BIT, "block's RETRY_ACK");
    wait_link_cycles(200);
    $display("SCENARIO llctrl_errors: NULL, reserved kind, unknown LLCTRL type, and each RETRY_REQ and RETRY_ACK corrupted in both directions, recovered");

    // repeated RETRY_REQ after the replay started, duplicates dropped
    begin
      int same_before;
      int dups_before;
      same_before = partner.same_req_after_replay;
      to_block.target_mask = HIT_NUMBERED;
      to_block.target_mode = BREAK_BIT;
      to_block.target_count = 1;
      wait_link_cycles(400);
      $display("SCENARIO repeated_retry_req: block repeated RETRY_REQ after the replay began %0d times in the run (%0d here), partner replayed %0d flits, no message delivered twice",
               partner.same_req_after_replay, partner.same_req_after_replay - same_before, partner.replayed);
      if (partner.same_req_after_replay == 0) begin
        fail("repeated_retry_req: the block never repeated a RETRY_REQ after the replay had started");
      end
      dups_before = partner.duplicates_dropped;
      partner.retry_timer = 12;
      corrupt_next(to_partner, HIT_NUMBERED, BREAK_BIT, "numbered into the partner");
      wait_link_cycles(400);
      partner.retry_timer = 40;
      if (partner.duplicates_dropped == dups_before) begin
        fail("partner_repeated_retry_req: no duplicates after the partner repeated its RETRY_REQ");
      end
      $display("SCENARIO partner_repeated_retry_req: partner dropped %0d duplicates after its own repeated RETRY_REQ",
               partner.duplicates_dropped - dups_before);
    end

    // RETRY_REQ with acknowledges pending, both ways, then a replay that needs the flits
    begin
      int requests;
      partner.ack_hold = 1;
      wait_link_cycles(30);
      requests = partner.retry_req_sent;
      corrupt_next(to_partner, HIT_NUMBERED, BREAK_BIT, "numbered into the partner");
      while (partner.retry_req_sent == requests) begin
        @(link_tick);
      end
      partner.ack_hold = 0;
      wait_link_cycles(5);
      corrupt_next(to_block, HIT_NUMBERED, BREAK_BIT, "numbered into the block");
      wait_link_cycles(3);
      corrupt_next(to_partner, HIT_NUMBERED, BREAK_BIT, "numbered into the partner");
      wait_link_cycles(400);
      $display("SCENARIO retry_with_pending_acks: partner sent RETRY_REQ with up to %0d acknowledges pending; block acknowledges stayed within its accepted flits and the replays were complete",
               partner.max_ack_pending_at_req);
      if (partner.max_ack_pending_at_req < 3) begin
        fail("retry_with_pending_acks: partner never had acknowledges pending at a RETRY_REQ");
      end
    end

    // TX FIFO filled while the partner discards without asking, then a replay of all of it, four
    // times since the last flit group lands differently each time. Data messages spend the
    // fewest credits per flit, so the credits outlast the FIFO.
    for (int round = 0; round < 4; round++) begin
      int     saved [NUM_CLASSES];
      longint first;
      longint checked;
      longint sent;
      longint spent [NUM_POOLS];
      int     charged;
      drain("before TX FIFO fill");
      saved = weight_out;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        weight_out[c] = is_data_class(c) ? 1 : 0;
      end
      partner.hold_req = 1;
      gen_out = 1;
      gen_in = 1;
      corrupt_next(to_partner, HIT_NUMBERED, BREAK_BIT, "numbered into the partner");
      first = partner.accepted_total;
      spent = tx_spent;
      for (int cycle = 0; cycle < 2000; cycle++) begin
        @(link_tick);
        if (tx_high - first >= 100 && link_cycles - last_numbered_cycle > 150) begin
          break;
        end
      end
      sent = tx_high - first;
      charged = 0;
      for (int p = 0; p < NUM_POOLS; p++) begin
        charged += int'(tx_spent[p] - spent[p]);
      end

      // the packer may keep room for one flit group (a header and three data flits)
      if (sent > 128 || sent < 124) begin
        fail($sformatf("tx_fifo_full: block sent %0d flits past the partner's expected number %0d, its TX FIFO holds 128",
                       sent, first % 256));
      end
      checked = replays_checked;
      partner.hold_req = 0;
      for (int cycle = 0; cycle < 2000 && replays_checked - checked < sent; cycle++) begin
        @(link_tick);
      end
      checked = replays_checked - checked;
      if (checked < sent || partner.discard) begin
        fail($sformatf("tx_fifo_full: %0d of %0d flits replayed after the RETRY_REQ", checked, sent));
      end
      weight_out = saved;
      $display("SCENARIO tx_fifo_full_replay_%0d: partner discarded from flit %0d without asking, block stopped at %0d unacknowledged flits holding %0d credits, then replayed %0d flits against their first transmission (%0d differed in the run)",
               round, first % 256, sent, charged, checked, replay_mismatches);
      wait_link_cycles(300);
    end

    // the block's own injection, each kind
    for (int kind = 0; kind < 4; kind++) begin
      previous = inj_seen;
      if (kind == 2) begin
        drain("before NULL injection");
      end
      apb_write(REG_ERR_INJ, kind);
      inj_kind = kind;
      inj_pending++;
      apb_write(REG_ERR_INJ, 32'h100 | kind);
      note($sformatf("ERR_INJ kind %0d requested", kind));
      if (kind == 3) begin
        wait_link_cycles(20);
        to_block.target_mask = HIT_NUMBERED;
        to_block.target_count = 1;
      end
      for (int cycle = 0; cycle < 3000 && inj_seen == previous; cycle++) begin
        @(link_tick);
      end
      if (inj_seen == previous) begin
        fail($sformatf("ERR_INJ kind %0d: no corrupted flit from the block", kind));
      end
      wait_link_cycles(300);
      gen_out = 1;
      gen_in = 1;
    end
    apb_write(REG_ERR_INJ, 0);
    $display("SCENARIO retry_ack_after_timer: block timer %0d link cycles against a round trip of %0d, %0d RETRY_REQ sent by the block",
             cfg_retry_timer, 2 * to_block.delay + 4, block_retry_reqs);
    to_block.random_ppm = 0;
    retry_timer_repeats(20);
    finish_run();
  endtask

  task automatic run_init();
    int restarts_before;
    to_partner.delay = 20;
    to_block.delay = 20;
    workload_mix();
    gen_out_pct = 60;
    gen_in_pct = 60;
    partner.far_vna = cfg_crd_vna;
    partner.far_ded = cfg_crd_ded;

    // line drops before INIT completes, then INIT over a 20-cycle line with one INIT lost each way
    #30.0;
    safe_point();
    rst_apb_n = 1;
    safe_point();
    rst_core_n = 1;
    rst_phy_n = 1;
    wait_core_cycles(20);
    safe_point();
    phy_link_up = 1;
    wait_link_cycles(12);
    safe_point();
    phy_link_up = 0;
    wait_link_cycles(30);
    if (partner.up || block_up) begin
      fail("link came up within 12 cycles over a 20-cycle line");
    end
    to_block.target_mask = HIT_INIT;
    to_block.target_count = 1;
    to_partner.target_mask = HIT_INIT;
    to_partner.target_count = 1;
    safe_point();
    phy_link_up = 1;
    wait_up("INIT");
    restarts_before = partner.restarts;
    gen_out = 1;
    gen_in = 1;
    wait_link_cycles(600);
    $display("SCENARIO link_down_during_init: INIT started over after phy_link_up fell before it completed");
    $display("SCENARIO init_delay_20: up once, %0d block link-ups, partner restarts %0d, %0d INIT flits in flight after coming up were ignored",
             block_link_ups, partner.restarts, 2 * to_block.delay);
    $display("SCENARIO corrupted_init: %0d INIT corrupted into the block, %0d into the partner",
             to_block.injected_total, to_partner.injected_total);
    if (block_link_ups != 1 || partner.restarts != restarts_before || block_partner_resets != 0) begin
      fail($sformatf("INIT: %0d link-ups, %0d partner restarts, %0d partner resets seen by the block",
                     block_link_ups, partner.restarts, block_partner_resets));
    end
    if (to_block.injected_total != 1 || to_partner.injected_total != 1 || partner.init_crc_errors != 1) begin
      fail("INIT: the corrupted INIT flits were not sent");
    end

    // partner resets alone in mid-traffic and sends INIT again
    for (int round = 0; round < 2; round++) begin
      wait_link_cycles(200 + 37 * round);
      partner_reset();
      wait_up("partner reset");
      wait_link_cycles(400);
    end
    $display("SCENARIO partner_reset: partner reset alone twice, block saw %0d partner resets and came up %0d times",
             block_partner_resets, block_link_ups);
    if (block_partner_resets != 2 || block_link_ups != 3) begin
      fail("partner_reset: the block did not restart once per partner reset");
    end
    finish_run();
  endtask

  // the partner may send header flits while data words are owed, and pairs only sometimes
  task automatic mixed_packing();
    partner.packer.interleave = 1;
    partner.packer.header_pct = 40;
    partner.packer.pair_pct = 60;
  endtask

  task automatic wait_delivered(ll_msg group [$], string what, int limit = 600);
    for (int cycle = 0; cycle < limit; cycle++) begin
      bit all;
      @(link_tick);
      all = 1;
      foreach (group[index]) begin
        all &= board.done.exists(group[index].id);
      end
      if (all) begin
        return;
      end
    end
    fail($sformatf("%s: messages not delivered after %0d link cycles", what, limit));
  endtask

  function automatic void partner_queue(ref ll_msg group [$], input int cls, input int count);
    for (int index = 0; index < count; index++) begin
      ll_msg msg;
      msg = make_msg(DIR_IN, cls, 0);
      partner.packer.class_queue[cls].push_back(msg);
      group.push_back(msg);
    end
  endfunction

  // The partner sends header flits ahead of the data words it owes: the order of the review's
  // deadlock case (HDR2, two data flits, HDR2, the rest), two header pairs back to back, and four
  // pairs of DRS and NCB, which leaves the receiver's limit of 8 words owed.
  task automatic early_header_cases();
    ll_msg group [$];
    int    early;
    partner.packer.pair_pct = 100;
    partner.packer.header_pct = 100;
    partner.packer.interleave = 0;
    early = partner.packer.early_headers;

    partner_queue(group, CLS_DRS, 2);
    for (int cycle = 0; cycle < 200 && partner.packer.lanes.size() != 2; cycle++) begin
      @(link_tick);
    end
    if (partner.packer.lanes.size() != 2) begin
      fail("early_headers: the partner never stood two lanes short of its first header pair");
    end
    partner.packer.interleave = 1;
    partner_queue(group, CLS_DRS, 2);
    wait_delivered(group, "early_headers after two data flits");

    group.delete();
    partner_queue(group, CLS_DRS, 4);
    wait_delivered(group, "early_headers back to back");

    group.delete();
    partner.packer.max_owed = 0;
    partner_queue(group, CLS_DRS, 4);
    partner_queue(group, CLS_NCB, 4);
    wait_delivered(group, "early_headers with 8 words owed");
    if (partner.packer.max_owed != MAX_OWED_WORDS || partner.packer.early_headers - early < 5) begin
      fail($sformatf("early_headers: partner owed at most %0d words and sent %0d header flits early",
                     partner.packer.max_owed, partner.packer.early_headers - early));
    end
    $display("SCENARIO early_headers: partner sent HDR2, two data flits, HDR2 and the rest; two HDR2 back to back; four HDR2 of DRS and NCB with %0d words owed; %0d header flits ahead of owed words, all delivered in order",
             partner.packer.max_owed, partner.packer.early_headers - early);
    mixed_packing();
  endtask

  task automatic run_rate_change();
    logic [31:0] status;
    string       direction;
    mixed_packing();
    workload_mix();
    gen_out_pct = 80;
    gen_in_pct = 80;
    start_run();
    early_header_cases();
    gen_out = 1;
    gen_in = 1;
    for (int step = 0; step < 2; step++) begin
      wait_link_cycles(1200);
      safe_point();
      phy_link_up = 0;
      #30.0;
      safe_point();
      phy_rate_sel = !phy_rate_sel;
      #40.0;
      safe_point();
      phy_link_up = 1;
      wait_retrained();
      apb_read(REG_STATUS, status);
      if (status[3] != phy_rate_sel || status[2] != 1'b1) begin
        fail($sformatf("STATUS %h after the rate change to %0d", status, phy_rate_sel));
      end
      direction = phy_rate_sel ? "full to reduced" : "reduced to full";
      $display("SCENARIO rate_change: %s, link back up with %0d RETRY_REQ from the block so far",
               direction, block_retry_reqs);
    end
    wait_link_cycles(1000);
    $display("SCENARIO early_headers_mixed: %0d header flits from the partner ahead of owed data words in the run, at most %0d words owed",
             partner.packer.early_headers, partner.packer.max_owed);
    retrain_rounds();
    finish_run();
  endtask

  // ===========================================================================
  // RETRY_REQ repeats and retraining
  // ===========================================================================

  localparam int RETRY_TIMER_VALUES [5] = '{1, 2, 3, 4, 40};

  // both receivers out of DISCARD
  task automatic wait_normal(string what, int limit = 2000);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (block_up && partner.up && !shadow.discard && !partner.discard) begin
        return;
      end
      @(link_tick);
    end
    fail($sformatf("%s: receivers not in NORMAL after %0d link cycles (block %0d, partner %0d)", what, limit,
                   shadow.discard ? 3 : 2, partner.discard ? 3 : 2));
  endtask

  // RETRY_TIMER is written in NORMAL, where it meets no sampling event. Every RETRY_REQ of the
  // block is then corrupted on its way, so that no RETRY_ACK ends DISCARD and the timer repeats.
  task automatic hold_discard(string what, int cycles);
    logic [31:0] status;
    wait_normal($sformatf("%s: before RETRY_TIMER %0d", what, cycles));
    settle();
    apb_read(REG_STATUS, status);
    if (status[1:0] != 2'd2) begin
      fail($sformatf("%s: STATUS %h before RETRY_TIMER %0d is written, expected LINK 2 (receiver in NORMAL)",
                     what, status, cycles));
    end
    apb_write(REG_RETRY_TIMER, cycles);
    cfg_retry_timer = cycles;
    #100.0;

    // one bad flit into the block
    req_cycles.delete();
    req_log = 1;
    to_partner.target_mask = HIT_REQ;
    to_partner.target_mode = BREAK_BIT;
    to_partner.target_count = 1000000;
    to_block.target_mask = HIT_NULL | HIT_NUMBERED;
    to_block.target_mode = BREAK_BIT;
    to_block.target_count = 1;
  endtask

  task automatic release_discard(string what, int cycles);
    req_log = 0;
    to_partner.target_count = 0;
    if (to_block.target_count != 0) begin
      fail($sformatf("%s: no flit into the block to corrupt with RETRY_TIMER %0d", what, cycles));
      to_block.target_count = 0;
    end
  endtask

  task automatic retry_repeats(int cycles);
    string gaps;
    int    intervals;
    int    spacing;
    int    limit;
    int    wrong;
    intervals = cycles < 10 ? 8 : 3;
    spacing = cycles + 4;
    hold_discard("retry_timer", cycles);
    limit = 100 + 2 * (intervals + 1) * spacing;
    for (int cycle = 0; cycle < limit && req_cycles.size() <= intervals; cycle++) begin
      @(link_tick);
    end
    release_discard("retry_timer", cycles);

    // gaps from the first RETRY_REQ after the error on
    gaps = "";
    wrong = 0;
    for (int index = 1; index < req_cycles.size(); index++) begin
      int gap;
      gap = int'(req_cycles[index] - req_cycles[index - 1]);
      gaps = {gaps, $sformatf(" %0d", gap)};
      wrong += gap != spacing ? 1 : 0;
    end
    if (req_cycles.size() <= intervals) begin
      fail($sformatf("retry_timer: RETRY_TIMER %0d: %0d RETRY_REQ from the block in %0d link cycles, expected %0d (gaps%s)",
                     cycles, req_cycles.size(), limit, intervals + 1, gaps));
    end
    if (wrong > 0) begin
      fail($sformatf("retry_timer: RETRY_TIMER %0d: RETRY_REQ flits left%s link cycles apart, expected %0d (CYCLES + 4) each",
                     cycles, gaps, spacing));
    end
    $display("SCENARIO retry_timer_%0d: receiver kept in DISCARD, %0d RETRY_REQ from the block,%s link cycles apart, %0d expected",
             cycles, req_cycles.size(), gaps, spacing);
    wait_normal($sformatf("retry_timer: recovery after RETRY_TIMER %0d", cycles));
  endtask

  // RETRY_TIMER writes in DISCARD
  localparam int RETRY_WRITES         = 480;
  localparam int RETRY_WRITE_GAP_PS   = 12000;
  localparam int RETRY_WRITES_MIN_REQ = 200;

  // Writes of 5 and 4 meet the sampling event of RETRY_TIMER. They differ in bit 0 alone, so
  // every link cycle takes 4 or 5 and RETRY_REQ flits must leave at least 8 link cycles apart.
  // A 4 that lands on a count of 5 stops the repeats until the count wraps, which is allowed.
  // The random wait moves each write by at most one apb_clk cycle, but the repeats alternate
  // between 8 and 9 link cycles, so the writes reach every phase of the count (checked below).
  task automatic retry_timer_writes();
    string    close;
    string    where;
    string    others;
    int       pairs;
    int       least;
    int       spacing [2];
    bit [8:0] phases [2];
    longint   window;
    hold_discard("retry_timer_writes", 4);
    for (int cycle = 0; cycle < 200 && req_cycles.size() < 3; cycle++) begin
      @(link_tick);
    end
    if (req_cycles.size() < 3) begin
      fail($sformatf("retry_timer_writes: %0d RETRY_REQ from the block before the writes, expected 3",
                     req_cycles.size()));
    end

    // writes at random times, phase of each after the last RETRY_REQ
    phases[0] = '0;
    phases[1] = '0;
    window = link_cycles;
    for (int index = 0; index < RETRY_WRITES; index++) begin
      longint since;
      apb_write(REG_RETRY_TIMER, index % 2 == 0 ? 5 : 4);
      since = link_cycles - req_cycles[$];
      if (since < 9) begin
        phases[index % 2][since] = 1'b1;
      end
      #($urandom_range(RETRY_WRITE_GAP_PS) / 1000.0);
    end
    window = link_cycles - window;
    cfg_retry_timer = 4;
    wait_link_cycles(40);
    release_discard("retry_timer_writes", 4);

    // gaps from the first RETRY_REQ on
    close = "";
    where = "";
    others = "";
    pairs = 0;
    least = 1024;
    spacing[0] = 0;
    spacing[1] = 0;
    for (int index = 1; index < req_cycles.size(); index++) begin
      int gap;
      gap = int'(req_cycles[index] - req_cycles[index - 1]);
      least = gap < least ? gap : least;
      if (gap < 8) begin
        pairs++;
        close = {close, $sformatf(" %0d", gap)};
        where = {where, $sformatf(" %0d", req_cycles[index])};
      end else if (gap < 10) begin
        spacing[gap - 8]++;
      end else begin
        others = {others, $sformatf(" %0d", gap)};
      end
    end
    if (pairs > 0) begin
      fail($sformatf("retry_timer_writes: RETRY_REQ flits%s link cycles apart (%0d pairs, second flit at link cycles%s), at least 8 expected",
                     close, pairs, where));
    end
    if (req_cycles.size() < RETRY_WRITES_MIN_REQ) begin
      fail($sformatf("retry_timer_writes: %0d RETRY_REQ from the block over %0d writes, at least %0d expected",
                     req_cycles.size(), RETRY_WRITES, RETRY_WRITES_MIN_REQ));
    end
    if (phases[0][7:0] != 8'hFF) begin
      fail($sformatf("retry_timer_writes: writes of 5 reached %0d of the 8 link cycles after a RETRY_REQ (cycles 7 to 0: %b)",
                     $countones(phases[0][7:0]), phases[0][7:0]));
    end
    $display("SCENARIO retry_timer_writes: %0d writes of RETRY_TIMER, 5 and 4 in turn, in DISCARD over %0d link cycles, writes of 5 at %0d of the 8 link cycles of a repeat and of 4 at %0d of 9; %0d RETRY_REQ from the block, at least %0d link cycles apart (%0d gaps of 8, %0d of 9, others%s)",
             RETRY_WRITES, window, $countones(phases[0][7:0]), $countones(phases[1]), req_cycles.size(), least,
             spacing[0], spacing[1], others.len() > 0 ? others : " none");
    wait_normal("retry_timer_writes: recovery");
  endtask

  // The link is drained first, so that the repeats run on an idle link, and the run's own
  // RETRY_TIMER is written back after them.
  task automatic retry_timer_repeats(int restore);
    drain("before the RETRY_TIMER repeats");
    foreach (RETRY_TIMER_VALUES[index]) begin
      retry_repeats(RETRY_TIMER_VALUES[index]);
    end
    retry_timer_writes();
    wait_normal($sformatf("retry_timer: before RETRY_TIMER %0d", restore));
    settle();
    apb_write(REG_RETRY_TIMER, restore);
    cfg_retry_timer = restore;
    gen_out = 1;
    gen_in = 1;
    wait_link_cycles(600);
  endtask

  // The window of each retraining closes 300 link cycles after the link is up again, past a
  // repeat by RETRY_TIMER at its default of 256.
  localparam int      RETRAIN_ROUNDS  = 4;
  localparam realtime RETRAIN_DOWN_NS = 40.0;

  task automatic retrain_rounds();
    logic [31:0] value;
    int          count_before;
    int          count_after;
    drain("before the retrainings");
    for (int round = 0; round < RETRAIN_ROUNDS; round++) begin
      longint rise_cycle;
      string   cycles;
      wait_link_cycles(100);
      settle();
      apb_read(REG_CNT_RETRY, value);
      count_before = int'(value[15:0]);

      // both edges of phy_link_up clear of every clock edge
      req_cycles.delete();
      req_log = 1;
      exact_start(RETRAIN_DOWN_NS);
      phy_link_up = 0;
      #RETRAIN_DOWN_NS;
      phy_link_up = 1;
      rise_cycle = link_cycles;
      wait_retrained();
      wait_link_cycles(300);
      req_log = 0;
      settle();
      apb_read(REG_CNT_RETRY, value);
      count_after = int'(value[15:0]);
      cycles = "";
      foreach (req_cycles[index]) begin
        cycles = {cycles, $sformatf(" %0d", req_cycles[index] - rise_cycle)};
      end
      if (req_cycles.size() != 1) begin
        fail($sformatf("retrain %0d: the block sent %0d RETRY_REQ after phy_link_up rose (link cycles%s after the rise), expected 1",
                       round, req_cycles.size(), cycles));
      end
      if (count_after - count_before != 1) begin
        fail($sformatf("retrain %0d: CNT_RETRY went from %0d to %0d, expected one more", round, count_before,
                       count_after));
      end
      $display("SCENARIO retrain_%0d: phy_link_up low for %0.1f ns on an idle link, %0d RETRY_REQ from the block (link cycles%s after the rise), CNT_RETRY %0d to %0d",
               round, RETRAIN_DOWN_NS, req_cycles.size(), cycles, count_before, count_after);
    end
    gen_out = 1;
    gen_in = 1;
    wait_link_cycles(600);
  endtask

  // one reset per link cycle of a data-class header flit group
  task automatic run_reset_link(bit core);
    logic [31:0] value;
    string       unit;
    string       reset_name;
    partner.seen_on_restart = core;
    unit = core ? "core" : "phy";
    reset_name = core ? "rst_core_n" : "rst_phy_n";
    stray_offers = 1;
    workload_mix();
    gen_out_pct = 90;
    gen_in_pct = 90;
    start_at_minimum();
    for (int offset = 0; offset < 5; offset++) begin
      wait_link_cycles(300);
      if (offset == 4) begin
        // TX FIFO full: the partner stops acknowledging
        source.paused = !core;
        partner.ack_hold = 1;
        wait_link_cycles(260);
        if (link_cycles - last_numbered_cycle < 40) begin
          fail("the block kept sending numbered flits without acknowledges, so its TX FIFO never filled");
        end
      end else begin
        source.paused = !core;
        @(data_pair_out);
        wait_link_cycles(offset);
        repeat (offset) #0.13;
      end
      if (core) begin
        pulse_core_reset();
        apb_read(REG_CNT_CRC_ERR, value);
        if (value != 0) begin
          fail($sformatf("CNT_CRC_ERR reads %0d right after the core reset", value));
        end
      end else begin
        pulse_phy_reset();
      end
      partner.ack_hold = 0;
      wait_up(reset_name);
      if (offset == 4) begin
        $display("SCENARIO %s_reset_fifo_full: %s asserted with the TX FIFO full, link up again", unit, reset_name);
      end else begin
        $display("SCENARIO %s_reset_%0d: %s asserted %0d link cycles after a data-class HDR2 flit, link up again",
                 unit, offset, reset_name, offset);
      end
    end
    if (core) begin
      $display("SCENARIO core_reset_stray: %0d stray offers at fab_tx while fab_tx_rdy was low, none taken",
               stray_count);
    end else begin
      if (first_cycle_sends == 0) begin
        fail("no fabric transfer in the first core cycle after any rst_phy_n");
      end
      $display("SCENARIO phy_reset_first_cycle: %0d fabric transfers in the first core cycle after rst_phy_n released",
               first_cycle_sends);
    end
    sweep_crossings(core ? SWEEP_CORE : SWEEP_PHY);

    // at the reduced rate the minimum length is 16 cycles of the link clock
    gen_out = 1;
    gen_in = 1;
    change_rate(1);
    for (int offset = 0; offset < 2; offset++) begin
      wait_link_cycles(200);
      source.paused = !core;
      @(data_pair_out);
      wait_link_cycles(2 * offset);
      if (core) begin
        pulse_core_reset();
      end else begin
        pulse_phy_reset();
      end
      wait_up($sformatf("%s at the reduced rate", reset_name));
      settle();
      apb_read(REG_STATUS, value);
      if (value[3:0] != 4'hE) begin
        fail($sformatf("STATUS %h after %s at the reduced rate", value, reset_name));
      end
      $display("SCENARIO %s_reset_reduced_%0d: %s for 16 phy_lo cycles, %0d link cycles after a data-class HDR2 flit, link up again at the reduced rate",
               unit, offset, reset_name, 2 * offset);
    end
    if (core) begin
      restart_with_rx_held();
    end
    wait_link_cycles(800);
    finish_run();
  endtask

  task automatic run_reset_apb_all();
    logic [31:0] value;
    logic [31:0] rx_kept;
    string       outcome;
    bit          slverr;
    bit          done;
    int          lost_before;
    int          ups_before;
    int          restarts_before;
    stray_offers = 1;
    workload_mix();
    gen_out_pct = 80;
    gen_in_pct = 80;
    start_at_minimum();
    wait_link_cycles(300);

    // discarded messages, so that the core's counter copy has a value to keep
    restart_with_rx_held();
    drain("after the restart with the receive port held");
    lost_before = board.outstanding(DIR_OUT) + board.outstanding(DIR_IN);
    ups_before = block_link_ups;
    restarts_before = partner.restarts;
    apb_read(REG_CNT_RX_DISCARD, rx_kept);
    gen_out = 1;
    gen_in = 1;
    wait_link_cycles(300);

    // apb reset in each phase of a counter read, then a read in the first cycle after
    for (int phase = 0; phase < 4; phase++) begin
      apb_write(REG_RETRY_TIMER, 300 + phase);
      fork
        apb_access(0, REG_CNT_LINK_UP, 0, value, slverr, done);
        begin
          @(posedge apb_clk);
          repeat (phase) @(posedge apb_clk);
          #1.1;
          pulse_apb_reset();
        end
      join
      apb_read(REG_RETRY_TIMER, value);
      if (value != 256) begin
        fail($sformatf("RETRY_TIMER reads %0d after rst_apb_n", value));
      end
      outcome = done ? "completed first" : "dropped";
      $display("SCENARIO apb_reset_%0d: rst_apb_n asserted %0d apb cycles into a counter read (%s), register back to reset value",
               phase, phase + 1, outcome);
      wait_link_cycles(200);
    end

    // Each round trip of the counter copy handshakes takes three apb cycles. Six offsets put the
    // reset into each of its cycles twice, and the copies must come back with the kept counts.
    for (int offset = 0; offset < 6; offset++) begin
      repeat (offset + 1) @(posedge apb_clk);
      #1.1;
      pulse_apb_reset();
      apb_read(REG_CNT_RX_DISCARD, value);
      if (value != 0 && value != rx_kept) begin
        fail($sformatf("CNT_RX_DISCARD reads %0d in the first access after rst_apb_n, neither 0 nor the kept %0d",
                       value, rx_kept));
      end
      settle();
      apb_expect(REG_CNT_RX_DISCARD, rx_kept, "core counter copy after rst_apb_n");
      apb_expect(REG_CNT_LINK_UP, block_link_ups, "link counter copy after rst_apb_n");
      apb_read(REG_STATUS, value);
      if (value[3:0] != 4'h6) begin
        fail($sformatf("STATUS %h after rst_apb_n with the link up at full rate", value));
      end
      $display("SCENARIO apb_reset_copy_%0d: rst_apb_n %0d apb cycles after the last access, counter copies back with CNT_RX_DISCARD %0d and CNT_LINK_UP %0d",
               offset, offset + 1, rx_kept, block_link_ups);
    end

    // ERR_INJ request with rst_apb_n in each apb cycle from its setup phase to the end of its
    // handshake. A dropped write must inject nothing, and a request is served once at most.
    for (int offset = 0; offset < 7; offset++) begin
      int served;
      served = inj_seen;
      inj_kind = 0;
      inj_pending = 1;
      fork
        apb_access(1, REG_ERR_INJ, 32'h100, value, slverr, done);
        begin
          @(posedge apb_clk);
          repeat (offset) @(posedge apb_clk);
          #1.1;
          pulse_apb_reset();
        end
      join
      wait_link_cycles(100);
      served = inj_seen - served;
      inj_pending = 0;
      if (!done && served != 0) begin
        fail($sformatf("ERR_INJ write dropped by rst_apb_n %0d apb cycles after its setup, yet a flit was injected",
                       offset + 1));
      end
      outcome = done ? "write completed" : "write dropped";
      $display("SCENARIO apb_reset_inject_%0d: rst_apb_n %0d apb cycles after the setup phase of an ERR_INJ request (%s), %0d injected",
               offset, offset + 1, outcome, served);
    end

    // apb reset alone with the line down at full rate, STATUS in the first access after it
    safe_point();
    phy_link_up = 0;
    repeat (12) @(posedge apb_clk);
    pulse_apb_reset();
    apb_read(REG_STATUS, value);
    if (value[2] !== 1'b0 || value[3] !== 1'b0) begin
      fail($sformatf("STATUS reads %h in the first access after rst_apb_n with phy_link_up and phy_rate_sel low", value));
    end
    safe_point();
    phy_link_up = 1;
    wait_retrained();
    $display("SCENARIO apb_reset_line_down: rst_apb_n alone with phy_link_up and phy_rate_sel low, first STATUS read %h, link retrained",
             value);

    // traffic went on through every apb reset alone
    drain("after the apb resets");
    if (board.outstanding(DIR_OUT) + board.outstanding(DIR_IN) != lost_before || block_link_ups != ups_before
        || partner.restarts != restarts_before) begin
      fail($sformatf("apb resets alone: %0d messages undelivered against %0d before them, %0d block link-ups against %0d, %0d partner restarts against %0d",
                     board.outstanding(DIR_OUT) + board.outstanding(DIR_IN), lost_before, block_link_ups, ups_before,
                     partner.restarts, restarts_before));
    end
    $display("SCENARIO apb_reset_traffic: 18 rst_apb_n pulses alone, no message lost and no link restart");
    gen_out = 1;
    gen_in = 1;

    sweep_crossings(SWEEP_ALL);
    gen_out = 1;
    gen_in = 1;

    // all three together in mid-traffic, at full and at reduced rate
    for (int reduced = 0; reduced < 2; reduced++) begin
      string rate;
      rate = "full";
      if (reduced == 1) begin
        change_rate(1);
        rate = "reduced";
      end
      wait_link_cycles(300);
      pulse_all_resets();
      apb_expect(REG_ID, 32'h4C4C_0000 + hot_depth, "first access after all resets");
      wait_up("all resets");
      $display("SCENARIO all_resets_%s: rst_core_n, rst_phy_n and rst_apb_n together at their minimum lengths, link up again",
               rate);
    end
    wait_link_cycles(800);
    finish_run();
  endtask

  task automatic run_vn_fallback();
    cfg_crd_vna = 0;
    cfg_crd_ded = 3;
    partner.crd_vna = 0;
    partner.crd_ded = 2;
    vn_mode = 1;
    weight_out[CLS_HOM] = 2;
    weight_out[CLS_SNP] = 2;
    weight_out[CLS_NDR] = 2;
    weight_out[CLS_DRS] = 10;
    weight_out[CLS_NCS] = 2;
    weight_out[CLS_NCB] = 10;
    weight_in = weight_out;
    mixed_packing();
    start_run();

    // back-to-back same-vn data headers
    for (int vn = 0; vn < 2; vn++) begin
      for (int index = 0; index < 8; index++) begin
        ll_msg msg;
        msg = make_msg(DIR_OUT, CLS_DRS, vn);
        source.class_queue[CLS_DRS].push_back(msg);
        msg = make_msg(DIR_OUT, CLS_NCB, vn);
        source.class_queue[CLS_NCB].push_back(msg);
        msg = make_msg(DIR_IN, CLS_DRS, vn);
        partner.packer.class_queue[CLS_DRS].push_back(msg);
        msg = make_msg(DIR_IN, CLS_NCB, vn);
        partner.packer.class_queue[CLS_NCB].push_back(msg);
      end
    end
    wait_link_cycles(800);
    gen_out = 1;
    gen_in = 1;
    wait_link_cycles(2500);
    $display("SCENARIO vn_fallback: VNA empty both ways, %0d out and %0d in delivered over dedicated pools",
             board.delivered[DIR_OUT], board.delivered[DIR_IN]);
    queued_vn_rounds();
    vn_bursts();
    finish_run();
  endtask

  // bursts of DRS and NCB with random vn into pools large enough for pairs, so that the ingress
  // queues fill and drain at once in many patterns
  task automatic vn_bursts();
    ll_msg group [$];
    for (int burst = 0; burst < 160; burst++) begin
      int size;
      size = 3 + $urandom_range(5);
      for (int index = 0; index < size; index++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (is_data_class(c)) begin
            ll_msg msg;
            msg = make_msg(DIR_OUT, c, $urandom_range(1));
            source.class_queue[c].push_back(msg);
            group.push_back(msg);
          end
        end
      end
      wait_link_cycles(10 + $urandom_range(50));
    end
    wait_delivered(group, "vn_bursts", 4000);
    $display("SCENARIO vn_bursts: VNA empty, %0d entries per dedicated pool, 160 bursts of 3 to 8 DRS and NCB messages of random vn, each header on its own vn's pool",
             partner.crd_ded);
  endtask

  // The partner holds back the DRS and NCB dedicated credits, so that six messages of each with
  // mixed vn wait in the block's ingress queues. Once the credits return, the partner checks that
  // every header flit is charged to the pool of its own header's vn. The first rounds have 2
  // entries per dedicated pool and put both vn values in every queue position. The others have
  // 7, so that a data-class pair of one vn fits. Their third and fourth headers differ in vn and
  // the third has the vn of the last header of the round before, so that a fourth entry that
  // kept the vn it held before would be paired with the third. The rounds alternate, which
  // covers a fourth entry held at either fixed value too.
  task automatic queued_vn_rounds();
    int held;
    int patterns [6];
    held = 0;
    patterns[0] = 6'b011010;
    patterns[1] = 6'b100101;
    patterns[2] = 6'b101011;
    patterns[3] = 6'b010100;
    patterns[4] = 6'b101011;
    patterns[5] = 6'b010100;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (is_data_class(c)) begin
        held |= (1 << pool_code(c, 0)) | (1 << pool_code(c, 1));
      end
    end
    drain("before queued vn");
    for (int round = 0; round < 6; round++) begin
      ll_msg primers [$];
      ll_msg waiting [$];
      int    early;

      // the partner restarts to advertise the larger pools
      if (round == 2) begin
        partner.crd_ded = 7;
        partner_reset();
        wait_up("partner reset for 7 dedicated entries");
      end

      // Both dedicated pools of each data class are spent once the last round's credits are
      // back, one message at a time so that the ingress queue never holds more than one.
      wait_link_cycles(100);
      partner.return_hold = held;
      for (int index = 0; index < partner.crd_ded / 2 * 2; index++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (is_data_class(c)) begin
            ll_msg msg;
            msg = make_msg(DIR_OUT, c, index % 2);
            source.class_queue[c].push_back(msg);
            primers.push_back(msg);
          end
        end
        wait_link_cycles(20);
      end
      wait_delivered(primers, $sformatf("queued_vn round %0d primers", round), 400);

      // six of each class wait for credits
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (!is_data_class(c)) begin
          continue;
        end
        for (int position = 0; position < 6; position++) begin
          ll_msg msg;
          msg = make_msg(DIR_OUT, c, (patterns[round] >> position) & 1);
          source.class_queue[c].push_back(msg);
          waiting.push_back(msg);
        end
      end
      wait_link_cycles(150);
      early = 0;
      foreach (waiting[index]) begin
        early += board.done.exists(waiting[index].id) ? 1 : 0;
      end
      if (early != 0 || source.queued() != 0) begin
        fail($sformatf("queued_vn round %0d: %0d messages left the block and %0d stayed at the fabric while credits were held",
                       round, early, source.queued()));
      end

      // credits back, every queued header goes out on its own vn's pool
      partner.return_hold = 0;
      wait_delivered(waiting, $sformatf("queued_vn round %0d", round), 1000);
      $display("SCENARIO queued_vn_%0d: VNA empty, %0d entries per dedicated pool, DRS and NCB dedicated credits held, six headers of each class queued with vn %b (first queued on the right), released onto their own pools",
               round, partner.crd_ded, 6'(patterns[round]));
    end
  endtask

  task automatic run_hot_saturation();
    logic [31:0] status;
    bit          full_seen;
    longint      others_before;
    int          count;
    weight_in[CLS_HOM] = 0;
    mixed_packing();
    start_run();

    // two same-line headers in one flit into an empty table
    partner.packer.pair_pct = 100;
    begin
      ll_msg first;
      ll_msg second;
      first = make_msg(DIR_IN, CLS_HOM, 0, 64'h2_0000);
      second = make_msg(DIR_IN, CLS_HOM, 0, 64'h2_0000);
      partner.packer.class_queue[CLS_HOM].push_back(first);
      partner.packer.class_queue[CLS_HOM].push_back(second);
      wait_link_cycles(200);
      if (!first.paired || !second.paired || !board.done.exists(first.id) || !board.done.exists(second.id)) begin
        fail("hot_pair_one_line: the two HOM headers did not go in one flit or were not delivered");
      end
    end
    $display("SCENARIO hot_pair_one_line: HDR2 with two HOM headers of one line into an empty table, delivered in order");

    // more HOM messages to one line than the table holds, with HOM held at the fabric
    sink.blocked[CLS_HOM] = 1;
    count = hot_depth + 16;
    for (int index = 0; index < count; index++) begin
      ll_msg msg;
      msg = make_msg(DIR_IN, CLS_HOM, index % 2, 64'h3_0000);
      partner.packer.class_queue[CLS_HOM].push_back(msg);
    end
    gen_in = 1;
    gen_out = 1;
    full_seen = 0;
    for (int poll = 0; poll < 40 && !full_seen; poll++) begin
      apb_read(REG_STATUS, status);
      full_seen = status[4];
    end
    others_before = class_delivered[CLS_SNP] + class_delivered[CLS_DRS] + class_delivered[CLS_NCB];
    wait_link_cycles(600);
    if (!full_seen) begin
      fail($sformatf("STATUS never showed the ordering table full with %0d HOM messages on one line", count));
    end
    if (class_delivered[CLS_SNP] + class_delivered[CLS_DRS] + class_delivered[CLS_NCB] == others_before) begin
      fail("other classes stopped while HOM was held");
    end
    sink.blocked[CLS_HOM] = 0;
    wait_link_cycles(1500);
    $display("SCENARIO hot_saturation: %0d HOM messages on one line against a table of %0d, table full seen, delivered in order",
             count, hot_depth);

    // one line and a few lines, mixed virtual networks, table not held
    hom_lines = 2;
    weight_in[CLS_HOM] = 6;
    wait_link_cycles(1500);
    finish_run();
  endtask

  task automatic run_backpressure();
    longint others_before;
    longint blocked_before;
    cfg_fab_tx_crd = 3;
    cfg_fab_rx_crd = 4;
    workload_mix();
    mixed_packing();
    start_run();
    gen_out = 1;
    gen_in = 1;
    sink.ready_pct = 60;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      sink.blocked[c] = 1;
      blocked_before = class_delivered[c];
      others_before = 0;
      for (int other = 0; other < NUM_CLASSES; other++) begin
        if (other != c) begin
          others_before += class_delivered[other];
        end
      end
      wait_link_cycles(500);
      begin
        longint others_now;
        others_now = 0;
        for (int other = 0; other < NUM_CLASSES; other++) begin
          if (other != c) begin
            others_now += class_delivered[other];
          end
        end
        if (others_now == others_before) begin
          fail($sformatf("all classes stopped while class %0d was held at the fabric", c));
        end
        if (class_delivered[c] - blocked_before > longint'(cfg_fab_rx_crd)) begin
          fail($sformatf("class %0d delivered %0d while held with %0d credits", c,
                         class_delivered[c] - blocked_before, cfg_fab_rx_crd));
        end
        $display("SCENARIO backpressure_class_%0d: held for 500 link cycles, %0d of its messages and %0d of others delivered",
                 c, class_delivered[c] - blocked_before, others_now - others_before);
      end
      sink.blocked[c] = 0;
    end

    // A RETRY exchange each way, then the partner stops freeing its buffer, once with every new
    // message on vn 0 and once on vn 1, so that each dedicated pool is spent down in turn. The
    // fabric queue grows meanwhile so that no class runs dry behind the ones that wait.
    corrupt_next(to_partner, HIT_NUMBERED, BREAK_BIT, "numbered into the partner");
    wait_link_cycles(100);
    corrupt_next(to_block, HIT_NUMBERED, BREAK_BIT, "numbered into the block");
    wait_link_cycles(100);
    for (int vn = 0; vn < 2; vn++) begin
      int used [NUM_POOLS];
      vn_mode = 2 + vn;
      queue_cap_out = 400;
      partner.drain_stall = 1;
      wait_link_cycles(500);
      used = partner.occupancy;
      check_buffer_full($sformatf("partner_backpressure_vn%0d", vn));
      queue_cap_out = 12;
      partner.drain_stall = 0;
      for (int cycle = 0; cycle < 3000 && source.queued() >= queue_cap_out; cycle++) begin
        @(link_tick);
      end
      wait_link_cycles(200);
      $display("SCENARIO partner_backpressure_vn%0d: after a RETRY exchange each way the partner held its receive buffer for 500 link cycles with new messages on vn %0d, block filled %0d of %0d VNA entries and %0d of %0d in the vn %0d pools, and no further",
               vn, vn, used[0], partner.crd_vna, used[1 + vn] + used[3 + vn] + used[5 + vn] + used[7 + vn] + used[9 + vn] + used[11 + vn],
               6 * partner.crd_ded, vn);
    end
    vn_mode = 0;
    sink.ready_pct = 100;
    finish_run();
  endtask

  // With the partner's buffer held and every credit return delivered, the block holds exactly the
  // free entries. It must have spent them down to where no waiting class head fits.
  task automatic check_buffer_full(string what);
    int heads;
    for (int p = 0; p < NUM_POOLS; p++) begin
      if (partner.return_pending[p] != 0) begin
        fail($sformatf("%s: partner still owes %0d credits of pool %0d", what, partner.return_pending[p], p));
      end
    end
    heads = 0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      ll_msg head;
      int    cost;
      int    dedicated;
      if (board.out_queue[c].size() == 0) begin
        continue;
      end
      heads++;
      head = board.msgs[board.out_queue[c][0]];
      cost = flit_cost(c, 1);
      dedicated = pool_code(c, head.vn);
      if (partner.free_entries(0) >= cost || partner.free_entries(dedicated) >= cost) begin
        fail($sformatf("%s: class %0d head waits with %0d VNA and %0d pool %0d entries free at the partner",
                       what, c, partner.free_entries(0), partner.free_entries(dedicated), dedicated));
      end
    end
    if (heads == 0) begin
      fail($sformatf("%s: no message waited in the block, so the buffer was never filled", what));
    end
  endtask

  task automatic rw_check(logic [11:0] addr, logic [31:0] mask, logic [31:0] reset_value);
    logic [31:0] patterns [3];
    logic [31:0] value;
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h5555_5555;
    patterns[2] = 32'hAAAA_AAAA;
    apb_expect(addr, reset_value, "reset value");
    foreach (patterns[index]) begin
      apb_write(addr, patterns[index]);
      apb_read(addr, value);
      if (value !== (patterns[index] & mask)) begin
        fail($sformatf("register %h: wrote %h, read %h, expected %h", addr, patterns[index], value,
                       patterns[index] & mask));
      end
    end
    apb_write(addr, reset_value);
    apb_expect(addr, reset_value, "restored");
  endtask

  // A read set up 8 apb_clk cycles after the release sees a copy taken after the reset, and copies
  // follow every 3 or 4 cycles, so the window holds at least 6 of them.
  localparam int IRQ_WINDOW_APB_CYCLES = 32;
  localparam int QUIET_RESTART_TRAFFIC = 3000;
  localparam int QUIET_RESTART_LOADS [4] = '{15, 90, 35, 60};

  // The first $error stops a run in Verilator. The count also fails the run in a simulator that
  // goes on.
  function automatic void irq_miss(string text);
    error_count++;
    $error("%s", text);
  endfunction

  function automatic logic [3:0] irq_expected();
    logic [3:0] bits;
    for (int index = 0; index < 4; index++) begin
      bits[index] = irq_events[index] > 0;
    end
    return bits;
  endfunction

  task automatic irq_expect_events(string what);
    logic [31:0] value;
    apb_read(REG_IRQ_STATUS, value);
    if (value !== {28'd0, irq_expected()}) begin
      irq_miss($sformatf("%s: IRQ_STATUS reads %h, expected %h from the events since the last clear (CRC errors %0d, RETRY_REQ %0d, link-ups %0d, partner resets %0d)",
                         what, value, irq_expected(), irq_events[0], irq_events[1], irq_events[2], irq_events[3]));
    end
  endtask

  task automatic irq_expect_count(logic [11:0] addr, string name, int count, string what);
    logic [31:0] value;
    apb_read(addr, value);
    if (value !== 32'(count)) begin
      irq_miss($sformatf("%s: %s reads %0d, expected %0d", what, name, value, count));
    end
  endtask

  // A link restart with nothing in flight discards nothing. After a stretch of single and paired
  // messages the link is drained and the TX FIFO shown empty, so the packer's count of messages
  // between grant and release has come back to 0 through the message counts of every slot, and
  // the restart must leave CNT_TX_DISCARD and CNT_RX_DISCARD as they were.
  task automatic quiet_restart_discards_nothing();
    logic [31:0] value;
    int          tx_before;
    int          tx_after;
    int          rx_before;
    int          rx_after;
    int          sent_before;

    // light and heavy loads in turn, so that flits carry one message or two
    sent_before = board.sent[DIR_OUT];
    gen_out = 1;
    gen_in = 1;
    foreach (QUIET_RESTART_LOADS[phase]) begin
      gen_out_pct = QUIET_RESTART_LOADS[phase];
      gen_in_pct = QUIET_RESTART_LOADS[phase];
      wait_link_cycles(QUIET_RESTART_TRAFFIC / $size(QUIET_RESTART_LOADS));
    end
    drain("ahead of the quiet link restart");
    probe_fifo_empty();
    settle();
    apb_read(REG_CNT_TX_DISCARD, value);
    tx_before = int'(value[15:0]);
    apb_read(REG_CNT_RX_DISCARD, value);
    rx_before = int'(value[15:0]);

    safe_point();
    rst_phy_n = 0;
    note_link_reset();
    block_in_init = 0;
    block_up = 0;
    #60.0;
    safe_point();
    rst_phy_n = 1;
    wait_up("quiet link restart");
    settle();

    apb_read(REG_CNT_TX_DISCARD, value);
    tx_after = int'(value[15:0]);
    apb_read(REG_CNT_RX_DISCARD, value);
    rx_after = int'(value[15:0]);
    $display("SCENARIO quiet_restart: %0d outgoing messages over %0d link cycles at loads of %0d, %0d, %0d and %0d%%, drained, TX FIFO empty, link restarted; CNT_TX_DISCARD %0d -> %0d, CNT_RX_DISCARD %0d -> %0d",
             board.sent[DIR_OUT] - sent_before, QUIET_RESTART_TRAFFIC, QUIET_RESTART_LOADS[0],
             QUIET_RESTART_LOADS[1], QUIET_RESTART_LOADS[2], QUIET_RESTART_LOADS[3], tx_before, tx_after,
             rx_before, rx_after);
    if (tx_after != tx_before) begin
      fail($sformatf("quiet link restart: CNT_TX_DISCARD went from %0d to %0d with no message in flight",
                     tx_before, tx_after));
    end
    if (rx_after != rx_before) begin
      fail($sformatf("quiet link restart: CNT_RX_DISCARD went from %0d to %0d with no message in flight",
                     rx_before, rx_after));
    end
  endtask

  // rst_core_n alone in mid-traffic clears the counters and must set no IRQ_STATUS bit, while
  // every event after it still sets its own
  task automatic irq_across_core_reset();
    logic [31:0] value;
    realtime     released;
    realtime     irq_high_at;
    int          polls;

    // every link event, then IRQ_STATUS cleared with traffic running
    gen_out_pct = 90;
    gen_in_pct = 90;
    gen_out = 1;
    gen_in = 1;
    corrupt_next(to_block, HIT_NUMBERED, BREAK_BIT, "numbered into the block");
    wait_link_cycles(200);
    partner_reset();
    wait_up("partner reset ahead of rst_core_n");
    wait_link_cycles(200);
    settle();
    irq_expect_events("events ahead of rst_core_n");
    if (irq_expected() != 4'hF) begin
      irq_miss($sformatf("events ahead of rst_core_n: IRQ events %h, expected all four", irq_expected()));
    end
    apb_read(REG_CNT_CRC_ERR, value);
    if (value[15:0] == 0) begin
      irq_miss("CNT_CRC_ERR reads 0 ahead of rst_core_n, expected a count");
    end
    apb_read(REG_CNT_RETRY, value);
    if (value[15:0] == 0) begin
      irq_miss("CNT_RETRY reads 0 ahead of rst_core_n, expected a count");
    end
    apb_read(REG_CNT_LINK_UP, value);
    if (value[15:0] == 0) begin
      irq_miss("CNT_LINK_UP reads 0 ahead of rst_core_n, expected a count");
    end
    apb_write(REG_IRQ_ENABLE, 32'hF);
    apb_write(REG_IRQ_STATUS, 32'hF);
    clear_irq_events();
    apb_read(REG_IRQ_STATUS, value);
    if (value !== 0) begin
      irq_miss($sformatf("IRQ_STATUS reads %h after writing 1 to every bit, expected 0", value));
    end

    // The partner holds its INIT back from the assertion on, so that no link-up falls in the
    // window.
    @(data_pair_out);
    fork
      pulse_core_reset();
      begin
        wait (rst_core_n === 1'b0);
        partner.stall = 1;
      end
    join
    released = $realtime;

    // no bit and no apb_irq over the window
    polls = 0;
    irq_high_at = -1.0;
    fork
      repeat (IRQ_WINDOW_APB_CYCLES) begin
        @(apb_pre);
        if (apb_irq !== 1'b0 && irq_high_at < 0.0) begin
          irq_high_at = $realtime - released;
        end
      end
      while ($realtime - released < IRQ_WINDOW_APB_CYCLES * APB_PERIOD) begin
        apb_read(REG_IRQ_STATUS, value);
        polls++;
        if (value !== 0) begin
          irq_miss($sformatf("IRQ_STATUS reads %h %0.1f ns after rst_core_n released, with no event since the clear; expected 0, since the counter clear sets no bit",
                             value, $realtime - released));
        end
      end
    join
    if (irq_high_at >= 0.0) begin
      irq_miss($sformatf("apb_irq high %0.1f ns after rst_core_n released with every IRQ_STATUS bit cleared, expected low",
                         irq_high_at));
    end
    if (block_up || irq_expected() != 0) begin
      irq_miss($sformatf("an event fell in the window after rst_core_n (block up %0d, IRQ events %h), expected none",
                         block_up, irq_expected()));
    end
    irq_expect_count(REG_CNT_CRC_ERR, "CNT_CRC_ERR", 0, "after rst_core_n");
    irq_expect_count(REG_CNT_RETRY, "CNT_RETRY", 0, "after rst_core_n");
    irq_expect_count(REG_CNT_LINK_UP, "CNT_LINK_UP", 0, "after rst_core_n");
    irq_expect_count(REG_CNT_TX_DISCARD, "CNT_TX_DISCARD", 0, "after rst_core_n");
    irq_expect_count(REG_CNT_RX_DISCARD, "CNT_RX_DISCARD", 0, "after rst_core_n");

    // link-up after the reset
    partner.stall = 0;
    wait_up("initialization after rst_core_n");
    settle();
    if (irq_events[2] == 0) begin
      irq_miss("no link-up seen at the pins after rst_core_n");
    end
    irq_expect_events("link-up after rst_core_n");
    if (apb_irq !== 1'b1) begin
      irq_miss("apb_irq low after the link-up that follows rst_core_n, expected high with LINK_UP enabled");
    end

    // CRC error after the reset
    corrupt_next(to_block, HIT_NUMBERED, BREAK_BIT, "numbered into the block after rst_core_n");
    wait_link_cycles(200);
    settle();
    if (irq_events[0] == 0) begin
      irq_miss("no CRC error seen by the block after rst_core_n");
    end
    irq_expect_events("CRC error after rst_core_n");
    irq_expect_count(REG_CNT_LINK_UP, "CNT_LINK_UP", block_link_ups, "after rst_core_n and one link-up");
    irq_expect_count(REG_CNT_CRC_ERR, "CNT_CRC_ERR", block_crc_expected, "after rst_core_n and one CRC error");
    irq_expect_count(REG_CNT_RETRY, "CNT_RETRY", block_retry_reqs, "after rst_core_n and one CRC error");
    $display("SCENARIO irq_core_reset: rst_core_n alone in mid-traffic after every link event, IRQ_STATUS read %0d times over %0d apb cycles after the release, counters 0, then IRQ_STATUS %h after a link-up and a CRC error",
             polls, IRQ_WINDOW_APB_CYCLES, irq_expected());

    apb_write(REG_IRQ_STATUS, 32'hF);
    clear_irq_events();
    apb_write(REG_IRQ_ENABLE, 32'h0);
    gen_out_pct = 30;
    gen_in_pct = 30;
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [11:0] unmapped [6];
    bit          slverr;
    bit          done;
    gen_out_pct = 30;
    gen_in_pct = 30;
    start_run();
    settle();
    gen_out = 1;
    gen_in = 1;

    // read-only and read-write registers
    apb_expect(REG_ID, 32'h4C4C_0000 + hot_depth, "ID");
    apb_read(REG_STATUS, value);
    if (value !== 32'h0000_0006) begin
      fail($sformatf("STATUS reads %h with the link up at full rate", value));
    end
    rw_check(REG_IRQ_ENABLE, 32'h0000_000F, 32'h0);
    rw_check(REG_CRD_VNA, 32'h0000_007F, 32'd104);
    rw_check(REG_CRD_DED, 32'h0000_0007, 32'd2);
    rw_check(REG_FAB_CRD, 32'h0000_00F7, 32'h66);
    rw_check(REG_RETRY_TIMER, 32'h0000_03FF, 32'd256);
    apb_expect(REG_ERR_INJ, 0, "ERR_INJ reset value");
    apb_write(REG_ERR_INJ, 32'h0000_0003);
    apb_expect(REG_ERR_INJ, 32'h0000_0003, "ERR_INJ kind");
    apb_write(REG_ERR_INJ, 32'h0000_0000);
    apb_expect(REG_ERR_INJ, 0, "ERR_INJ cleared");

    // writes to read-only registers change nothing
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_expect(REG_ID, 32'h4C4C_0000 + hot_depth, "ID after a write");

    // unmapped addresses
    unmapped[0] = 12'h024;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h054;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h800;
    unmapped[5] = 12'hFFC;
    foreach (unmapped[index]) begin
      apb_access(0, unmapped[index], 0, value, slverr, done);
      if (!done || !slverr || value !== 0) begin
        fail($sformatf("read of unmapped %h: done %0d pslverr %0d prdata %h", unmapped[index], done, slverr, value));
      end
      apb_access(1, unmapped[index], 32'hFFFF_FFFF, value, slverr, done);
      if (!done || !slverr) begin
        fail($sformatf("write to unmapped %h: done %0d pslverr %0d", unmapped[index], done, slverr));
      end
    end

    // interrupt status, enable and W1C
    apb_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after link-up");
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high with IRQ_ENABLE clear");
    end
    apb_write(REG_IRQ_ENABLE, 32'h4);
    wait_core_cycles(40);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with link-up status and enable set");
    end
    apb_write(REG_IRQ_STATUS, 32'h4);
    apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    wait_core_cycles(40);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq still high after W1C");
    end

    // CRC error and RETRY_REQ sent
    apb_write(REG_IRQ_ENABLE, 32'h3);
    to_block.target_mask = HIT_NUMBERED;
    to_block.target_count = 1;
    wait_link_cycles(200);
    apb_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after a CRC error");
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low after a CRC error with enable set");
    end
    apb_write(REG_IRQ_STATUS, 32'h1);
    apb_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing bit 0");
    apb_write(REG_IRQ_STATUS, 32'h2);
    apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing bit 1");
    wait_core_cycles(40);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after clearing every status bit");
    end

    // partner reset
    apb_write(REG_IRQ_ENABLE, 32'h8);
    partner_reset();
    wait_up("partner reset");
    settle();
    apb_expect(REG_IRQ_STATUS, 32'hC, "IRQ_STATUS after a partner reset");
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low after a partner reset with enable set");
    end
    apb_write(REG_IRQ_STATUS, 32'hF);
    clear_irq_events();
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing all");

    // link state in STATUS: retry, reset and initialization
    partner.stall = 1;
    corrupt_next(to_block, HIT_NULL, BREAK_BIT, "NULL into the block");
    wait_link_cycles(60);
    apb_read(REG_STATUS, value);
    if (value[1:0] != 2'd3) begin
      fail($sformatf("STATUS %h while the block waits for a RETRY_ACK", value));
    end
    partner.stall = 0;
    wait_link_cycles(100);
    safe_point();
    rst_phy_n = 0;
    note_link_reset();
    block_in_init = 0;
    block_up = 0;
    partner.stall = 1;
    #60.0;
    apb_read(REG_STATUS, value);
    if (value[1:0] != 2'd0 || value[2] != 1'b1) begin
      fail($sformatf("STATUS %h with rst_phy_n asserted", value));
    end
    safe_point();
    rst_phy_n = 1;
    wait_link_cycles(200);
    apb_read(REG_STATUS, value);
    if (value[1:0] != 2'd1) begin
      fail($sformatf("STATUS %h during INIT", value));
    end
    partner.stall = 0;
    wait_up("INIT after rst_phy_n");
    settle();
    apb_expect(REG_STATUS, 32'h6, "STATUS up again");

    // counters
    apb_expect(REG_CNT_LINK_UP, 3, "CNT_LINK_UP");
    apb_expect(REG_CNT_CRC_ERR, 2, "CNT_CRC_ERR");
    apb_expect(REG_CNT_RETRY, block_retry_reqs, "CNT_RETRY");
    $display("SCENARIO apb_registers: every register read and written, 6 unmapped addresses answered pslverr, W1C, apb_irq and the four link states checked, longest wait %0d apb cycles",
             apb_waits_max);
    quiet_restart_discards_nothing();
    irq_across_core_reset();
    finish_run();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    $timeformat(-9, 2, " ns", 12);
    trace_llc = $test$plusargs("trace_llc");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("RUN %s", test_name);
    case (test_name)
      "workload":       run_workload(0);
      "workload_lo":    run_workload(1);
      "replay":         run_replay();
      "init":           run_init();
      "rate_change":    run_rate_change();
      "reset_core":     run_reset_link(1);
      "reset_phy":      run_reset_link(0);
      "reset_apb_all":  run_reset_apb_all();
      "vn_fallback":    run_vn_fallback();
      "hot_saturation": run_hot_saturation();
      "backpressure":   run_backpressure();
      "apb":            run_apb();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
