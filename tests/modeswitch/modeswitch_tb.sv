// =============================================================================
// modeswitch_tb.sv    Link clock phases and traffic across rate changes
// =============================================================================

`timescale 1ns/1ps

module modeswitch_tb;

  import ll_tb_pkg::*;

  localparam int MIN_PHASE_PS = 500;
  localparam int HI_PERIOD_PS = 1000;
  localparam int LO_PERIOD_PS = 1429;

  // The bench's rate change takes the link from full to reduced rate and
  // back, each time under retraining, with traffic both ways.
  ll_port_tb bench ();

  logic link_clock;

  link_clock_tap tap (
    .clk(link_clock)
  );

  // ===========================================================================
  // Phases of the muxed link clock
  // ===========================================================================
  bit      started;
  realtime last_edge;
  realtime last_rise;
  int      min_high_ps;
  int      min_low_ps;
  int      short_phases;
  int      unknown_edges;
  int      rate;             // 0 phy_hi, 1 phy_lo, -1 not yet seen
  int      switches;
  int      periods [2];

  initial begin
    started = 0;
    min_high_ps = 1_000_000;
    min_low_ps = 1_000_000;
    short_phases = 0;
    unknown_edges = 0;
    rate = -1;
    switches = 0;
    periods[0] = 0;
    periods[1] = 0;
  end

  always @(link_clock) begin
    realtime now;
    int      phase_ps;
    int      period_ps;
    now = $realtime;
    if (link_clock !== 1'b0 && link_clock !== 1'b1) begin
      if (started) begin
        unknown_edges++;
        if (unknown_edges <= 5) begin
          $error("link clock unknown (%b) at %t", link_clock, now);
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
      if (link_clock === 1'b0) begin
        min_high_ps = phase_ps < min_high_ps ? phase_ps : min_high_ps;
      end else begin
        min_low_ps = phase_ps < min_low_ps ? phase_ps : min_low_ps;
      end
      if (phase_ps < MIN_PHASE_PS) begin
        short_phases++;
        if (short_phases <= 5) begin
          $error("link clock %s phase of %0d ps ending at %t", link_clock ? "low" : "high", phase_ps, now);
        end
      end

      // the period tells which PHY clock the mux passes
      if (link_clock === 1'b1) begin
        int seen;
        period_ps = int'((now - last_rise) * 1000.0);
        seen = -1;
        if (period_ps >= HI_PERIOD_PS - 2 && period_ps <= HI_PERIOD_PS + 2) begin
          seen = 0;
        end else if (period_ps >= LO_PERIOD_PS - 2 && period_ps <= LO_PERIOD_PS + 2) begin
          seen = 1;
        end
        if (seen >= 0) begin
          periods[seen]++;
          if (rate >= 0 && seen != rate) begin
            switches++;
            $display("%t link clock now from %s", now, seen ? "phy_lo" : "phy_hi");
          end
          rate = seen;
        end
        last_rise = now;
      end
      last_edge = now;
    end
  end

  // ===========================================================================
  // core_clk as the bench ran it
  // ===========================================================================
  // The bench drives core_clk, at the period of +period_ns where it takes
  // one. The check compares this line with the period it asked for.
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
  // Verdict when the bench finishes
  // ===========================================================================
  final begin
    int min_phase_ps;
    min_phase_ps = min_high_ps < min_low_ps ? min_high_ps : min_low_ps;
    $display("link clock: %0d periods of phy_hi, %0d of phy_lo, shortest high phase %0d ps, shortest low phase %0d ps",
             periods[0], periods[1], min_high_ps, min_low_ps);
    $display("messages: out %0d sent %0d delivered, in %0d sent %0d delivered, bench errors %0d",
             bench.board.sent[DIR_OUT], bench.board.delivered[DIR_OUT], bench.board.sent[DIR_IN],
             bench.board.delivered[DIR_IN], error_count);
    $display("%s", core_period_line());
    $display("FIGURE min_link_phase_ps %0d", min_phase_ps);
    $display("FIGURE link_rate_switches %0d", switches);
    if (!started) begin
      $error("link clock never rose");
    end
    if (short_phases > 0 || unknown_edges > 0) begin
      $error("%0d link clock phases shorter than %0d ps, %0d unknown edges", short_phases, MIN_PHASE_PS,
             unknown_edges);
    end
    if (switches < 2 || rate != 0) begin
      $error("link clock switched %0d times, ending on %s", switches, rate == 1 ? "phy_lo" : "phy_hi");
    end
    if (bench.board.sent[DIR_OUT] == 0 || bench.board.sent[DIR_IN] == 0) begin
      $error("no traffic in one direction");
    end
    for (int dir = 0; dir < 2; dir++) begin
      if (bench.board.delivered[dir] != bench.board.sent[dir]) begin
        $error("%s: %0d messages sent, %0d delivered", dir == DIR_OUT ? "out" : "in", bench.board.sent[dir],
               bench.board.delivered[dir]);
      end
    end
    if (error_count != 0) begin
      $error("the bench found %0d errors", error_count);
    end
  end

endmodule
