// =============================================================================
// scanflush_tb.sv    Flush of every scan chain in shift mode
// =============================================================================

`timescale 1ns/1ps

module scanflush_tb;

  localparam int      CHAINS      = 16;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime SAMPLE_NS   = 1.0;     // ahead of each rising edge

  // single 1, a run of zeros, then 0011 repeated
  localparam int PATTERN_LENGTH = 48;

  function automatic bit pattern(int position);
    if (position == 0) begin
      return 1;
    end
    if (position < 8) begin
      return 0;
    end
    return ((position - 8) % 4) >= 2;
  endfunction

  // ===========================================================================
  // Block in shift mode
  // ===========================================================================
  logic         scan_clk;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] phy_tx_flit;
  logic         phy_tx_vld;
  logic         fab_tx_rdy;
  logic [5:0]   fab_tx_crd;
  logic         fab_rx_vld;
  logic [111:0] fab_rx_hdr;
  logic [255:0] fab_rx_dat;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  ll_port dut (
    .core_clk    (1'b0),
    .phy_hi      (1'b0),
    .phy_lo      (1'b0),
    .apb_clk     (1'b0),
    .scan_clk    (scan_clk),
    .rst_core_n  (1'b1),
    .rst_phy_n   (1'b1),
    .rst_apb_n   (1'b1),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .phy_rx_flit ('0),
    .phy_rx_vld  (1'b0),
    .phy_tx_flit (phy_tx_flit),
    .phy_tx_vld  (phy_tx_vld),
    .phy_link_up (1'b0),
    .phy_rate_sel(1'b0),
    .fab_tx_vld  (1'b0),
    .fab_tx_rdy  (fab_tx_rdy),
    .fab_tx_hdr  ('0),
    .fab_tx_dat  ('0),
    .fab_tx_crd  (fab_tx_crd),
    .fab_rx_vld  (fab_rx_vld),
    .fab_rx_rdy  (1'b0),
    .fab_rx_hdr  (fab_rx_hdr),
    .fab_rx_dat  (fab_rx_dat),
    .fab_rx_crd  ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq)
  );

  // ===========================================================================
  // Chain list
  // ===========================================================================
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_invert;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the chain list %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_invert) == 3) begin
      length[index] = chain_length;
      invert[index] = chain_invert[0];
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $error("chain %0d missing from %s", chain, path);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================
  // Bit k of the pattern is driven ahead of rising edge k, and a chain of L
  // flops must give it back in the sample ahead of edge L + k.
  int matched [CHAINS];
  int first_bad [CHAINS];

  initial begin
    scan_clk = 0;
    scan_in = '0;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      matched[chain] = 0;
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < longest + PATTERN_LENGTH; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern(cycle) : 1'b0;
      end
      #(SCAN_PERIOD / 2 - SAMPLE_NS);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - length[chain];
        if (position >= 0 && position < PATTERN_LENGTH) begin
          if (scan_out[chain] === (pattern(position) ^ invert[chain])) begin
            matched[chain]++;
          end else if (first_bad[chain] < 0) begin
            first_bad[chain] = position;
            $error("chain %0d: bit %0d of the pattern came out as %b after %0d shifts, expected %b",
                   chain, position, scan_out[chain], length[chain], pattern(position) ^ invert[chain]);
          end
        end
      end

      #(SAMPLE_NS);
      scan_clk = 1;
      #(SCAN_PERIOD / 2);
      scan_clk = 0;
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d pattern bits out after %0d shifts", chain, length[chain],
               invert[chain] ? "inverting" : "true", matched[chain], PATTERN_LENGTH, length[chain]);
    end
    begin
      int flushed;
      flushed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        flushed += matched[chain] == PATTERN_LENGTH;
      end
      $display("FIGURE scan_chains %0d", flushed);
      if (flushed != CHAINS) begin
        $error("%0d of %0d chains flushed", flushed, CHAINS);
      end else begin
        $display("SCAN FLUSH PASS");
      end
    end
    $finish;
  end

endmodule
