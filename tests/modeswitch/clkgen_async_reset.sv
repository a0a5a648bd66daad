// =============================================================================
// clkgen_async_reset.sv    Link clock mux with rst_core_n as asynchronous set
// =============================================================================

// Bad case of the reset sweep in tests/checks.mk, which builds it in place of
// rtl/ll_clkgen.sv. It is the clock generator before commit 86f4fcd, whose
// reset cut short phases into clk_link.

module ll_clkgen (
  input  logic core_clk,
  input  logic phy_hi,
  input  logic phy_lo,
  input  logic apb_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic phy_rate_sel,
  input  logic rst_core_n,
  output logic clk_core,
  output logic clk_link,
  output logic clk_apb
);

  logic phy_hi_root;
  logic phy_lo_root;
  logic hi_sync1;
  logic hi_enable;
  logic lo_sync1;
  logic lo_enable;
  logic lo_gate_enable;
  logic hi_gclk;
  logic lo_gclk;

  // scan muxes on every root
  ll_clkmux2 u_core_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .sel    (scan_mode),
    .clk_out(clk_core)
  );

  ll_clkmux2 u_apb_mux (
    .clk0   (apb_clk),
    .clk1   (scan_clk),
    .sel    (scan_mode),
    .clk_out(clk_apb)
  );

  ll_clkmux2 u_hi_mux (
    .clk0   (phy_hi),
    .clk1   (scan_clk),
    .sel    (scan_mode),
    .clk_out(phy_hi_root)
  );

  ll_clkmux2 u_lo_mux (
    .clk0   (phy_lo),
    .clk1   (scan_clk),
    .sel    (scan_mode),
    .clk_out(phy_lo_root)
  );

  // glitch-free mux, phy_hi leg
  // Reset selects phy_hi so that the link domain sees clock edges during
  // rst_core_n. A short pulse in that reset is harmless: the whole link
  // domain is held in reset for at least 16 cycles after it.
  always_ff @(negedge phy_hi_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hi_sync1 <= 1'b1;
      hi_enable <= 1'b1;
    end else begin
      hi_sync1 <= !phy_rate_sel && !lo_enable;
      hi_enable <= hi_sync1;
    end
  end

  // glitch-free mux, phy_lo leg
  always_ff @(negedge phy_lo_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lo_sync1 <= 1'b0;
      lo_enable <= 1'b0;
    end else begin
      lo_sync1 <= phy_rate_sel && !hi_enable;
      lo_enable <= lo_sync1;
    end
  end

  // leg gates; shift forces the phy_hi leg on and the phy_lo leg off
  assign lo_gate_enable = lo_enable && !scan_mode;

  ll_icg u_hi_gate (
    .clk    (phy_hi_root),
    .en     (hi_enable),
    .test_en(scan_mode),
    .gclk   (hi_gclk)
  );

  ll_icg u_lo_gate (
    .clk    (phy_lo_root),
    .en     (lo_gate_enable),
    .test_en(1'b0),
    .gclk   (lo_gclk)
  );

  ll_clkor2 u_link_or (
    .clk0   (hi_gclk),
    .clk1   (lo_gclk),
    .clk_out(clk_link)
  );

endmodule
