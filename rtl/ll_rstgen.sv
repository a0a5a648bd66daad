// =============================================================================
// ll_rstgen.sv    Reset synchronizers and link restart handshake
// =============================================================================

module ll_rstgen (
  input  logic clk_core,
  input  logic clk_link,
  input  logic clk_apb,
  input  logic rst_core_n,
  input  logic rst_phy_n,
  input  logic rst_apb_n,
  input  logic scan_mode,
  input  logic link_partner_init,
  output logic core_rst,
  output logic core_lrst,
  output logic link_crst,
  output logic link_rst,
  output logic link_hold,
  output logic apb_rst
);

  typedef enum logic [1:0] {
    LINK_RUN   = 2'd0,
    LINK_REQ   = 2'd1,
    LINK_CLEAR = 2'd2
  } link_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE  = 2'd0,
    CORE_DRAIN = 2'd1,
    CORE_CLEAR = 2'd2
  } core_state_t;

  // Cycles that the core waits after the request, so that descriptors and
  // pointers already in flight from the link domain are taken in first.
  localparam int DRAIN_CYCLES = 32;
  localparam int CLEAR_CYCLES = 16;

  logic        link_phy_rst;
  logic        link_restart;
  link_state_t link_state;
  logic [4:0]  link_count;
  logic        restart_req;
  logic        core_busy_sync;
  core_state_t core_state;
  logic [5:0]  core_count;
  logic        restart_req_sync;
  logic        core_busy;

  // synchronizers
  ll_rst_sync u_core_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  ll_rst_sync u_link_core_sync (
    .clk      (clk_link),
    .rst_n    (rst_core_n),
    .scan_mode(scan_mode),
    .rst      (link_crst)
  );

  ll_rst_sync u_link_phy_sync (
    .clk      (clk_link),
    .rst_n    (rst_phy_n),
    .scan_mode(scan_mode),
    .rst      (link_phy_rst)
  );

  ll_rst_sync u_apb_sync (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .scan_mode(scan_mode),
    .rst      (apb_rst)
  );

  // link side of the restart
  assign link_restart = link_phy_rst || link_partner_init;

  always_ff @(posedge clk_link) begin
    if (link_crst) begin
      link_state <= LINK_CLEAR;
      link_count <= '0;
    end else begin
      case (link_state)
        LINK_RUN: begin
          if (link_restart) begin
            link_state <= LINK_REQ;
          end
        end
        LINK_REQ: begin
          link_count <= '0;
          if (core_busy_sync) begin
            link_state <= LINK_CLEAR;
          end
        end
        default: begin
          if (link_count != 5'(CLEAR_CYCLES)) begin
            link_count <= link_count + 5'd1;
          end else if (!core_busy_sync && !link_phy_rst) begin
            link_state <= LINK_RUN;
          end
        end
      endcase
    end
  end

  // The request crosses from a flop of its own, one foreign signal into the
  // synchronizer.
  always_ff @(posedge clk_link) begin
    if (link_crst) begin
      restart_req <= 1'b0;
    end else begin
      restart_req <= (link_state == LINK_REQ);
    end
  end

  // The core reset reaches the link state at its asynchronous assertion,
  // ahead of the first link clock edge.
  assign link_hold = (link_state != LINK_RUN) || link_crst;
  assign link_rst = (link_state == LINK_CLEAR) || link_crst;

  ll_sync u_busy_sync (
    .clk(clk_link),
    .rst(link_crst),
    .d  (core_busy),
    .q  (core_busy_sync)
  );

  // core side of the restart
  ll_sync u_req_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d  (restart_req),
    .q  (restart_req_sync)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_state <= CORE_IDLE;
      core_count <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          core_count <= '0;
          if (restart_req_sync) begin
            core_state <= CORE_DRAIN;
          end
        end
        CORE_DRAIN: begin
          core_count <= core_count + 6'd1;
          if (core_count == 6'(DRAIN_CYCLES - 1)) begin
            core_state <= CORE_CLEAR;
          end
        end
        default: begin
          if (!restart_req_sync) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign core_lrst = core_rst || (core_state == CORE_CLEAR);

  // the link side sees the busy state from a flop of its own
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= (core_state == CORE_CLEAR);
    end
  end

endmodule
