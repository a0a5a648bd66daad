// =============================================================================
// reset_sweep_tb.sv    Link clock phases across rst_core_n at reduced rate
// =============================================================================

`timescale 1ns/1ps

module modeswitch_reset_tb;

  localparam int    MIN_PHASE_PS  = 500;
  localparam int    HI_PERIOD_PS  = 1000;
  localparam int    LO_PERIOD_PS  = 1429;
  localparam int    SWEEP_POINTS  = 27;
  localparam int    SWEEP_OFFSETS = 28;
  localparam int    CASES         = SWEEP_POINTS * SWEEP_OFFSETS;
  localparam int    RESET_PS      = 23000;
  localparam int    LEAD_PS       = 6000;
  localparam int    SETTLE_PS     = 40000;
  localparam int    SETTLED_LO    = 3;
  localparam int    REPORT_LIMIT  = 10;

  // three falling edges of each leg and half a phy_hi period to its first rising edge
  localparam int    HI_REACH_PS   = 3 * LO_PERIOD_PS + 3 * HI_PERIOD_PS + HI_PERIOD_PS / 2;

  modeswitch_reset_bench bench ();

  logic link_clock;

  link_clock_tap tap (
    .clk(link_clock)
  );

  // ===========================================================================
  // Cases
  // ===========================================================================
  int     case_index;        // -1 before the sweep
  int     case_offset_ps [CASES];
  int     case_point_ps [CASES];
  longint case_fall_ps [CASES];
  int     case_min_ps [CASES];
  int     case_short [CASES];
  int     case_hi_periods [CASES];
  int     case_hi_reach_ps [CASES];
  int     cases_done;
  int     cases_short;
  int     switch_errors;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(longint at_ps);
    longint delay_ps;
    delay_ps = at_ps - now_ps();
    if (delay_ps > 0) begin
      #(delay_ps / 1000.0);
    end
  endtask

  function automatic string case_text(int index);
    if (index < 0) begin
      return "before the sweep";
    end
    if (index >= CASES) begin
      return "after the sweep";
    end
    return $sformatf("case %0d: phy_hi offset %0d ps, rst_core_n falling %0d ps after a phy_lo rising edge, at %0d ps",
                     index, case_offset_ps[index], case_point_ps[index], case_fall_ps[index]);
  endfunction

  // ===========================================================================
  // Phases of the muxed link clock
  // ===========================================================================
  bit      started;
  realtime last_edge;
  realtime last_rise;
  int      min_high_ps;
  int      min_low_ps;
  int      min_case;
  int      short_phases;
  int      unknown_edges;
  int      rate;             // 0 phy_hi, 1 phy_lo, -1 neither
  int      lo_run;

  initial begin
    started = 0;
    min_high_ps = 1_000_000;
    min_low_ps = 1_000_000;
    min_case = -1;
    short_phases = 0;
    unknown_edges = 0;
    rate = -1;
    lo_run = 0;
    case_index = -1;
    cases_done = 0;
    cases_short = 0;
    switch_errors = 0;
    for (int index = 0; index < CASES; index++) begin
      case_min_ps[index] = 1_000_000;
      case_short[index] = 0;
      case_hi_periods[index] = 0;
      case_hi_reach_ps[index] = 0;
    end
  end

  always @(link_clock) begin
    realtime now;
    int      phase_ps;
    int      period_ps;
    now = $realtime;
    if (link_clock !== 1'b0 && link_clock !== 1'b1) begin
      if (started) begin
        unknown_edges++;
        if (unknown_edges <= REPORT_LIMIT) begin
          $error("link clock unknown (%b) at %t, %s", link_clock, now, case_text(case_index));
        end
      end
    end else if (!started) begin
      // phases count from the first known rising edge
      if (link_clock === 1'b1) begin
        started = 1;
        last_edge = now;
        last_rise = now;
      end
    end else begin
      phase_ps = int'((now - last_edge) * 1000.0);
      if (phase_ps < (min_high_ps < min_low_ps ? min_high_ps : min_low_ps)) begin
        min_case = case_index;
      end
      if (link_clock === 1'b0) begin
        min_high_ps = phase_ps < min_high_ps ? phase_ps : min_high_ps;
      end else begin
        min_low_ps = phase_ps < min_low_ps ? phase_ps : min_low_ps;
      end
      if (case_index >= 0 && case_index < CASES && phase_ps < case_min_ps[case_index]) begin
        case_min_ps[case_index] = phase_ps;
      end
      if (phase_ps < MIN_PHASE_PS) begin
        short_phases++;
        if (case_index >= 0 && case_index < CASES) begin
          case_short[case_index]++;
        end
        if (short_phases <= REPORT_LIMIT) begin
          $error("link clock %s phase of %0d ps ending at %t, %s", link_clock ? "low" : "high", phase_ps, now,
                 case_text(case_index));
        end
      end

      // the period tells which PHY clock the mux passes
      if (link_clock === 1'b1) begin
        period_ps = int'((now - last_rise) * 1000.0);
        if (period_ps >= HI_PERIOD_PS - 2 && period_ps <= HI_PERIOD_PS + 2) begin
          rate = 0;
          lo_run = 0;
          if (case_index >= 0 && case_index < CASES) begin
            if (case_hi_periods[case_index] == 0) begin
              case_hi_reach_ps[case_index] = int'(longint'(now * 1000.0) - HI_PERIOD_PS - case_fall_ps[case_index]);
            end
            case_hi_periods[case_index]++;
          end
        end else if (period_ps >= LO_PERIOD_PS - 2 && period_ps <= LO_PERIOD_PS + 2) begin
          rate = 1;
          lo_run++;
        end else begin
          rate = -1;
          lo_run = 0;
        end
        last_rise = now;
      end
      last_edge = now;
    end
  end

  // ===========================================================================
  // Sweep
  // ===========================================================================
  task automatic switch_error(string text);
    switch_errors++;
    if (switch_errors <= REPORT_LIMIT) begin
      $error("%s", text);
    end
  endtask

  task automatic wait_lo_settled(string what);
    longint limit_ps;
    limit_ps = now_ps() + SETTLE_PS;
    while (lo_run < SETTLED_LO && now_ps() < limit_ps) begin
      @(posedge link_clock or negedge link_clock);
    end
    if (lo_run < SETTLED_LO) begin
      switch_error($sformatf("link clock not back on phy_lo %0d ps after %s (%s)", SETTLE_PS, what,
                             case_text(case_index)));
    end
  endtask

  task automatic run_case(int index, int offset_ps, int point_ps);
    longint reference_ps;
    longint fall_ps;
    longint rise_ps;
    case_index = index;
    case_offset_ps[index] = offset_ps;
    case_point_ps[index] = point_ps;

    // phy_hi rises offset_ps after a phy_lo rising edge ahead
    reference_ps = bench.lo_rise_from(now_ps() + LEAD_PS);
    bench.hi_anchor_ps = reference_ps + offset_ps;

    // A reset edge that meets a clock edge to the picosecond is moved 1 ps later, so that
    // the simulator's event order does not decide the case.
    fall_ps = reference_ps + point_ps;
    while (bench.on_edge(fall_ps)) begin
      fall_ps++;
    end
    case_fall_ps[index] = fall_ps;
    case_point_ps[index] = int'(fall_ps - reference_ps);
    wait_until_ps(fall_ps);
    if (lo_run < SETTLED_LO) begin
      switch_error($sformatf("link clock not settled on phy_lo when rst_core_n falls (%s)", case_text(index)));
    end
    bench.rst_core_n = 0;

    rise_ps = fall_ps + RESET_PS;
    while (bench.on_edge(rise_ps)) begin
      rise_ps++;
    end
    wait_until_ps(rise_ps);
    bench.rst_core_n = 1;
    wait_lo_settled("the release of rst_core_n");

    // a case that never reached phy_hi tested nothing
    if (case_hi_periods[index] == 0) begin
      switch_error($sformatf("link clock never ran on phy_hi during rst_core_n (%s)", case_text(index)));
    end else if (case_hi_reach_ps[index] > HI_REACH_PS) begin
      switch_error($sformatf("first phy_hi pulse on the link clock %0d ps after rst_core_n fell, more than %0d ps (%s)",
                             case_hi_reach_ps[index], HI_REACH_PS, case_text(index)));
    end
    cases_done++;
    if (case_short[index] > 0) begin
      cases_short++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // power-up at reduced rate
    wait_until_ps(30000);
    bench.rst_apb_n = 1;
    bench.rst_phy_n = 1;
    bench.rst_core_n = 1;
    wait_lo_settled("power-up");

    // offsets and points spread evenly over one period each
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      for (int point = 0; point < SWEEP_POINTS; point++) begin
        run_case(offset * SWEEP_POINTS + point, (offset * HI_PERIOD_PS + SWEEP_OFFSETS / 2) / SWEEP_OFFSETS,
                 (point * LO_PERIOD_PS + SWEEP_POINTS / 2) / SWEEP_POINTS);
      end
    end
    case_index = CASES;
    wait_until_ps(now_ps() + 10000);
    $finish;
  end

  // watchdog
  initial begin
    #(CASES * 60.0 + 1000.0);
    $error("watchdog: reset sweep still running after %0d of %0d cases", cases_done, CASES);
    $finish;
  end

  // ===========================================================================
  // core_clk period
  // ===========================================================================
  int      core_rises;
  realtime core_rise;
  realtime core_period_min;
  realtime core_period_max;

  initial begin
    core_rises = 0;
  end

  always @(posedge bench.core_clk) begin
    realtime period;
    period = $realtime - core_rise;
    if (core_rises == 1) begin
      core_period_min = period;
      core_period_max = period;
    end else if (core_rises > 1) begin
      core_period_min = period < core_period_min ? period : core_period_min;
      core_period_max = period > core_period_max ? period : core_period_max;
    end
    core_rises++;
    core_rise = $realtime;
  end

  function automatic string core_period_line();
    if (core_rises < 2) begin
      return "core_clk period not seen";
    end
    if (core_period_max - core_period_min > 1.0e-6) begin
      return $sformatf("core_clk period %0.3f to %0.3f ps", core_period_min * 1000.0, core_period_max * 1000.0);
    end
    return $sformatf("core_clk period %0.1f ps", core_period_max * 1000.0);
  endfunction

  // ===========================================================================
  // Verdict
  // ===========================================================================
  function automatic int hi_periods_min();
    int value;
    value = cases_done > 0 ? case_hi_periods[0] : 0;
    for (int index = 1; index < cases_done; index++) begin
      value = case_hi_periods[index] < value ? case_hi_periods[index] : value;
    end
    return value;
  endfunction

  function automatic int hi_reach_min();
    int value;
    value = cases_done > 0 ? case_hi_reach_ps[0] : 0;
    for (int index = 1; index < cases_done; index++) begin
      value = case_hi_reach_ps[index] < value ? case_hi_reach_ps[index] : value;
    end
    return value;
  endfunction

  function automatic int hi_reach_max();
    int value;
    value = 0;
    for (int index = 0; index < cases_done; index++) begin
      value = case_hi_reach_ps[index] > value ? case_hi_reach_ps[index] : value;
    end
    return value;
  endfunction

  function automatic int hi_periods_max();
    int value;
    value = 0;
    for (int index = 0; index < cases_done; index++) begin
      value = case_hi_periods[index] > value ? case_hi_periods[index] : value;
    end
    return value;
  endfunction

  final begin
    int min_phase_ps;
    int shortest;
    min_phase_ps = min_high_ps < min_low_ps ? min_high_ps : min_low_ps;
    shortest = -1;
    for (int index = 0; index < CASES; index++) begin
      if (case_short[index] > 0 && (shortest < 0 || case_min_ps[index] < case_min_ps[shortest])) begin
        shortest = index;
      end
    end
    $display("reset sweep: %0d of %0d cases run, rst_core_n at %0d points of one phy_lo period against %0d phy_hi offsets, held %0d ps each",
             cases_done, CASES, SWEEP_POINTS, SWEEP_OFFSETS, RESET_PS);
    $display("link clock: shortest high phase %0d ps, shortest low phase %0d ps, %s", min_high_ps, min_low_ps,
             case_text(min_case));
    $display("link clock: %0d to %0d periods of phy_hi in each rst_core_n, the first %0d to %0d ps after the fall",
             hi_periods_min(), hi_periods_max(), hi_reach_min(), hi_reach_max());
    $display("%s", core_period_line());
    $display("FIGURE reset_sweep_min_link_phase_ps %0d", min_phase_ps);
    $display("FIGURE reset_sweep_short_cases %0d", cases_short);
    if (!started) begin
      $error("link clock never rose");
    end
    if (cases_short > 0 || short_phases > 0 || unknown_edges > 0) begin
      $error("%0d of %0d cases with link clock phases shorter than %0d ps (%0d phases in all, %0d unknown edges), shortest %0d ps in %s",
             cases_short, CASES, MIN_PHASE_PS, short_phases, unknown_edges, min_phase_ps,
             shortest >= 0 ? case_text(shortest) : case_text(min_case));
    end
    if (cases_done != CASES) begin
      $error("reset sweep ended after %0d of %0d cases", cases_done, CASES);
    end
    if (switch_errors > 0) begin
      $error("reset sweep: %0d cases did not move the link clock to phy_hi in time and back to phy_lo", switch_errors);
    end
    if (started && cases_short == 0 && short_phases == 0 && unknown_edges == 0 && cases_done == CASES
        && switch_errors == 0) begin
      $display("RESET SWEEP PASS");
    end else begin
      $display("RESET SWEEP FAIL");
    end
  end

endmodule

// =============================================================================
// Block and its clocks
// =============================================================================

// phy_hi rises at hi_anchor_ps + k x 1000 ps. A new anchor takes effect at
// the first rise that leaves at least 500 ps of low phase, so that moving
// phy_hi never shortens one of its own phases.
module modeswitch_reset_bench;

  localparam int LO_HIGH_PS  = 714;
  localparam int LO_LOW_PS   = 715;
  localparam int LO_START_PS = 110;
  localparam int HI_HALF_PS  = 500;
  localparam int APB_HALF_PS = 5000;

  logic         core_clk;
  logic         phy_hi;
  logic         phy_lo;
  logic         apb_clk;
  logic         scan_clk;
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

  longint hi_anchor_ps;
  int     core_period_ps;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // first phy_lo rising edge at or after a time
  function automatic longint lo_rise_from(longint at_ps);
    longint cycles;
    cycles = (at_ps - LO_START_PS + LO_HIGH_PS + LO_LOW_PS - 1) / (LO_HIGH_PS + LO_LOW_PS);
    return LO_START_PS + cycles * (LO_HIGH_PS + LO_LOW_PS);
  endfunction

  // a time on an edge of phy_lo or of phy_hi at its present anchor
  function automatic bit on_edge(longint at_ps);
    longint lo_phase;
    longint hi_phase;
    lo_phase = (at_ps - LO_START_PS) % (LO_HIGH_PS + LO_LOW_PS);
    hi_phase = (at_ps - hi_anchor_ps) % HI_HALF_PS;
    return lo_phase == 0 || lo_phase == LO_HIGH_PS || hi_phase == 0;
  endfunction

  // the first rise of phy_hi on the anchor's grid at least a low phase after a fall
  function automatic longint hi_rise_after(longint fall_ps);
    longint distance;
    longint periods;
    distance = fall_ps + HI_HALF_PS - hi_anchor_ps;
    periods = distance >= 0 ? (distance + 2 * HI_HALF_PS - 1) / (2 * HI_HALF_PS) : -((-distance) / (2 * HI_HALF_PS));
    return hi_anchor_ps + periods * 2 * HI_HALF_PS;
  endfunction

  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period_ps)) begin
      core_period_ps = 1000;
    end
    hi_anchor_ps = 370;
    rst_core_n = 1;
    rst_phy_n = 1;
    rst_apb_n = 1;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    phy_rx_flit = '0;
    phy_rx_vld = 0;
    phy_link_up = 0;
    phy_rate_sel = 1;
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
    scan_clk = 0;
    // the asynchronous clears act on an edge only
    #0.01;
    rst_core_n = 0;
    rst_phy_n = 0;
    rst_apb_n = 0;
  end

  initial begin
    phy_lo = 0;
    #(LO_START_PS / 1000.0);
    forever begin
      phy_lo = 1;
      #(LO_HIGH_PS / 1000.0);
      phy_lo = 0;
      #(LO_LOW_PS / 1000.0);
    end
  end

  initial begin
    phy_hi = 0;
    forever begin
      longint rise_ps;
      rise_ps = hi_rise_after(now_ps());
      #((rise_ps - now_ps()) / 1000.0);
      phy_hi = 1;
      #(HI_HALF_PS / 1000.0);
      phy_hi = 0;
    end
  end

  initial begin
    core_clk = 0;
    #0.001;
    forever begin
      #((core_period_ps / 2) / 1000.0);
      core_clk = 1;
      #((core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk = 0;
    end
  end

  initial begin
    apb_clk = 0;
    #2.3;
    forever begin
      #(APB_HALF_PS / 1000.0);
      apb_clk = 1;
      #(APB_HALF_PS / 1000.0);
      apb_clk = 0;
    end
  end

endmodule
