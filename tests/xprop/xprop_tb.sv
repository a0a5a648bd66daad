// =============================================================================
// xprop_tb.sv    Known control outputs after the minimum resets
// =============================================================================

`timescale 1ns/1ps

module xprop_tb #(
  // minimum reset lengths of the specification
  parameter realtime RESET_LINK_NS = 23.0,
  parameter realtime RESET_APB_NS  = 40.0
);

  localparam realtime INPUTS_X_NS = 2.0;
  localparam realtime SETTLE_NS   = 20.0;
  localparam realtime RUN_NS      = 1500.0;
  localparam realtime DRIVE_NS    = 0.1;
  localparam int      MESSAGES    = 6;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic core_clk;
  logic phy_hi;
  logic phy_lo;
  logic apb_clk;
  logic scan_clk;

  xprop_core_clock core_clock (
    .clk(core_clk)
  );

  initial begin
    phy_hi = 0;
    #0.37;
    forever #0.5 phy_hi = !phy_hi;
  end

  initial begin
    phy_lo = 0;
    #0.11;
    forever #0.714285 phy_lo = !phy_lo;
  end

  initial begin
    apb_clk = 0;
    #2.3;
    forever #5.0 apb_clk = !apb_clk;
  end

  // core_clk as it ran, from its rising edges
  int      core_rises;
  realtime core_rise;
  realtime core_period_min;
  realtime core_period_max;

  initial begin
    core_rises = 0;
  end

  always @(posedge core_clk) begin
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

  // The check compares this line with the period it asked for, so a period
  // that varies, or that the time grid cannot hold, fails there.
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
  // Block under test, every input unknown until the resets begin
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

  // ===========================================================================
  // Resets at their minimum lengths
  // ===========================================================================
  bit checking;
  int unknowns;
  int unknown_controls;
  int unknown_data;

  initial begin
    $timeformat(-9, 2, " ns", 10);
    checking = 0;
    unknowns = 0;
    unknown_controls = 0;
    unknown_data = 0;
    #INPUTS_X_NS;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    phy_link_up = 0;
    phy_rate_sel = 0;
    fab_rx_rdy = 1;
    rst_core_n = 0;
    rst_phy_n = 0;
    rst_apb_n = 0;
    #RESET_LINK_NS;
    rst_core_n = 1;
    rst_phy_n = 1;
    #(RESET_APB_NS - RESET_LINK_NS);
    rst_apb_n = 1;
    #SETTLE_NS;
    checking = 1;
    check_controls("at the start of the check");
    phy_link_up = 1;
    #RUN_NS;
    finish_check();
  end

  // ===========================================================================
  // Control outputs known at every change
  // ===========================================================================
  function automatic void check_controls(string when);
    if (!checking) begin
      return;
    end
    if ($isunknown({fab_tx_rdy, fab_tx_crd, fab_rx_vld, phy_tx_vld, apb_pready, apb_pslverr, apb_irq})) begin
      unknowns++;
      unknown_controls++;
      if (unknowns <= 10) begin
        $error("unknown control output %s: fab_tx_rdy %b fab_tx_crd %b fab_rx_vld %b phy_tx_vld %b apb_pready %b apb_pslverr %b apb_irq %b",
               when, fab_tx_rdy, fab_tx_crd, fab_rx_vld, phy_tx_vld, apb_pready, apb_pslverr, apb_irq);
      end
    end
  endfunction

  // scan_out is test data, not control. In a netlist it is the last flop of
  // each chain, storage without reset, so it stays unknown until the first
  // shift or capture; its unknown bits are counted at the end.
  always @(fab_tx_rdy or fab_tx_crd or fab_rx_vld or phy_tx_vld or apb_pready or apb_pslverr or apb_irq) begin
    check_controls($sformatf("at %t", $realtime));
  end

  // data buses only where they are valid
  function automatic void data_unknown(string what);
    unknowns++;
    unknown_data++;
    if (unknowns <= 10) begin
      $error("%s unknown while valid at %t", what, $realtime);
    end
  endfunction

  // ===========================================================================
  // PHY loop, one link cycle from the block's output to its input
  // ===========================================================================
  int flits_sent;
  int flits_numbered;

  initial begin
    flits_sent = 0;
    flits_numbered = 0;
    @(posedge rst_core_n);
    phy_rx_vld = 0;
    phy_rx_flit = '0;
    forever begin
      logic         vld;
      logic [255:0] flit;
      @(negedge phy_hi);
      vld = phy_tx_vld;
      flit = phy_tx_flit;
      if (checking && vld === 1'b1) begin
        flits_sent++;
        if ($isunknown(flit)) begin
          data_unknown("phy_tx_flit");
        end else if (flit[226:224] inside {3'd1, 3'd2, 3'd3}) begin
          flits_numbered++;
        end
      end
      @(posedge phy_hi);
      #(DRIVE_NS);
      phy_rx_vld = vld === 1'b1;
      phy_rx_flit = vld === 1'b1 ? flit : '0;
    end
  end

  // ===========================================================================
  // Fabric, one message of each class around the loop
  // ===========================================================================
  int           credits [6];
  int           sent;
  int           received;
  logic [111:0] expected [MESSAGES];

  function automatic logic [111:0] message(int index);
    logic [111:0] header;
    header = '0;
    header[111:80] = 32'h5A00_0000 + 32'(index);
    header[51:6] = 46'h1000 + 46'(index) * 46'h40;
    header[3] = 1'(index);
    header[2:0] = 3'(index % 6);
    return header;
  endfunction

  // DRS and NCB carry a word, the other classes zero
  function automatic logic [255:0] data_of(int index, logic [111:0] header);
    return header[2:0] == 3'd3 || header[2:0] == 3'd5 ? {8{32'hC0DE_0000 + 32'(index)}} : '0;
  endfunction

  initial begin
    sent = 0;
    received = 0;
    for (int c = 0; c < 6; c++) begin
      credits[c] = 0;
    end
    for (int index = 0; index < MESSAGES; index++) begin
      expected[index] = message(index);
    end
    @(posedge rst_core_n);
    fab_tx_vld = 0;
    fab_tx_hdr = '0;
    fab_tx_dat = '0;
    fab_rx_crd = '0;
    forever begin
      bit           accepted;
      logic [5:0]   returned;
      @(negedge core_clk);
      accepted = fab_tx_vld && fab_tx_rdy === 1'b1;
      for (int c = 0; c < 6; c++) begin
        credits[c] += fab_tx_crd[c] === 1'b1;
      end

      // receive port
      returned = '0;
      if (checking && fab_rx_vld === 1'b1) begin
        if ($isunknown(fab_rx_hdr) || $isunknown(fab_rx_dat)) begin
          data_unknown("fab_rx_hdr or fab_rx_dat");
        end else begin
          foreach (expected[index]) begin
            received += fab_rx_hdr == expected[index] && fab_rx_dat == data_of(index, fab_rx_hdr);
          end
          returned[fab_rx_hdr[2:0]] = 1'b1;
        end
      end

      // transmit port, in step with the credits
      if (accepted) begin
        credits[sent % 6]--;
        sent++;
      end
      @(posedge core_clk);
      #(DRIVE_NS);
      fab_rx_crd = returned;
      fab_tx_vld = checking && phy_link_up && sent < MESSAGES && credits[sent % 6] > 0;
      fab_tx_hdr = fab_tx_vld ? message(sent) : '0;
      fab_tx_dat = fab_tx_vld ? data_of(sent, fab_tx_hdr) : '0;
    end
  end

  // ===========================================================================
  // APB reads of every register, twice
  // ===========================================================================
  int reads;

  task automatic apb_read(logic [11:0] address);
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_penable = 1;
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_prdata)) begin
          data_unknown($sformatf("apb_prdata of register %h (%h)", address, apb_prdata));
        end
        reads++;
        break;
      end
    end
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  initial begin
    logic [11:0] registers [$];
    reads = 0;
    registers = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
                  12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h100};
    @(posedge rst_apb_n);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    wait (checking);
    repeat (20) @(posedge apb_clk);
    repeat (2) begin
      foreach (registers[index]) begin
        apb_read(registers[index]);
      end
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================
  task automatic finish_check();
    $display("checked from %0.2f ns, %0.2f ns after the last reset ended, to %0.2f ns", $realtime - RUN_NS,
             SETTLE_NS, $realtime);
    $display("link: %0d flits sent, %0d numbered; fabric: %0d of %0d messages back; apb: %0d reads",
             flits_sent, flits_numbered, received, MESSAGES, reads);
    $display("unknown: %0d control output changes, %0d valid data words", unknown_controls, unknown_data);
    $display("note: scan_out %b at the end, %0d unknown bits (test data)", scan_out, $countbits(scan_out, 1'bx, 1'bz));
    $display("%s", core_period_line());
    $display("FIGURE xprop_unknowns %0d", unknowns);
    if (flits_numbered == 0 || received != MESSAGES || reads == 0) begin
      $error("the loop did not come up: %0d numbered flits, %0d of %0d messages, %0d reads", flits_numbered,
             received, MESSAGES, reads);
    end
    if (unknowns == 0) begin
      $display("XPROP PASS");
    end
    $finish;
  endtask

endmodule

// =============================================================================
// Core clock from +core_period_ps
// =============================================================================

// A half period such as 454.5 ps is off the bench's 1 ps grid, so this
// module keeps its own finer precision. The other clocks stay on 1 ps.
module xprop_core_clock (
  output logic clk
);

  timeunit 1ns;
  timeprecision 1fs;

  real     period_ps;
  realtime half_period;

  initial begin
    if (!$value$plusargs("core_period_ps=%f", period_ps)) begin
      period_ps = 1000.0;
    end
    half_period = period_ps / 2000.0;
    clk = 0;
    forever #half_period clk = !clk;
  end

endmodule
