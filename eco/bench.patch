--- a/tb/ll_port_tb.sv
+++ b/tb/ll_port_tb.sv
@@ -2568,6 +2568,223 @@
     apb_expect(addr, reset_value, "restored");
   endtask
 
+  // A read set up 8 apb_clk cycles after the release sees a copy taken after the reset, and copies
+  // follow every 3 or 4 cycles, so the window holds at least 6 of them.
+  localparam int IRQ_WINDOW_APB_CYCLES = 32;
+  localparam int QUIET_RESTART_TRAFFIC = 3000;
+  localparam int QUIET_RESTART_LOADS [4] = '{15, 90, 35, 60};
+
+  // The first $error stops a run in Verilator. The count also fails the run in a simulator that
+  // goes on.
+  function automatic void irq_miss(string text);
+    error_count++;
+    $error("%s", text);
+  endfunction
+
+  function automatic logic [3:0] irq_expected();
+    logic [3:0] bits;
+    for (int index = 0; index < 4; index++) begin
+      bits[index] = irq_events[index] > 0;
+    end
+    return bits;
+  endfunction
+
+  task automatic irq_expect_events(string what);
+    logic [31:0] value;
+    apb_read(REG_IRQ_STATUS, value);
+    if (value !== {28'd0, irq_expected()}) begin
+      irq_miss($sformatf("%s: IRQ_STATUS reads %h, expected %h from the events since the last clear (CRC errors %0d, RETRY_REQ %0d, link-ups %0d, partner resets %0d)",
+                         what, value, irq_expected(), irq_events[0], irq_events[1], irq_events[2], irq_events[3]));
+    end
+  endtask
+
+  task automatic irq_expect_count(logic [11:0] addr, string name, int count, string what);
+    logic [31:0] value;
+    apb_read(addr, value);
+    if (value !== 32'(count)) begin
+      irq_miss($sformatf("%s: %s reads %0d, expected %0d", what, name, value, count));
+    end
+  endtask
+
+  // A link restart with nothing in flight discards nothing. After a stretch of single and paired
+  // messages the link is drained and the TX FIFO shown empty, so the packer's count of messages
+  // between grant and release has come back to 0 through the message counts of every slot, and
+  // the restart must leave CNT_TX_DISCARD and CNT_RX_DISCARD as they were.
+  task automatic quiet_restart_discards_nothing();
+    logic [31:0] value;
+    int          tx_before;
+    int          tx_after;
+    int          rx_before;
+    int          rx_after;
+    int          sent_before;
+
+    // light and heavy loads in turn, so that flits carry one message or two
+    sent_before = board.sent[DIR_OUT];
+    gen_out = 1;
+    gen_in = 1;
+    foreach (QUIET_RESTART_LOADS[phase]) begin
+      gen_out_pct = QUIET_RESTART_LOADS[phase];
+      gen_in_pct = QUIET_RESTART_LOADS[phase];
+      wait_link_cycles(QUIET_RESTART_TRAFFIC / $size(QUIET_RESTART_LOADS));
+    end
+    drain("ahead of the quiet link restart");
+    probe_fifo_empty();
+    settle();
+    apb_read(REG_CNT_TX_DISCARD, value);
+    tx_before = int'(value[15:0]);
+    apb_read(REG_CNT_RX_DISCARD, value);
+    rx_before = int'(value[15:0]);
+
+    safe_point();
+    rst_phy_n = 0;
+    note_link_reset();
+    block_in_init = 0;
+    block_up = 0;
+    #60.0;
+    safe_point();
+    rst_phy_n = 1;
+    wait_up("quiet link restart");
+    settle();
+
+    apb_read(REG_CNT_TX_DISCARD, value);
+    tx_after = int'(value[15:0]);
+    apb_read(REG_CNT_RX_DISCARD, value);
+    rx_after = int'(value[15:0]);
+    $display("SCENARIO quiet_restart: %0d outgoing messages over %0d link cycles at loads of %0d, %0d, %0d and %0d%%, drained, TX FIFO empty, link restarted; CNT_TX_DISCARD %0d -> %0d, CNT_RX_DISCARD %0d -> %0d",
+             board.sent[DIR_OUT] - sent_before, QUIET_RESTART_TRAFFIC, QUIET_RESTART_LOADS[0],
+             QUIET_RESTART_LOADS[1], QUIET_RESTART_LOADS[2], QUIET_RESTART_LOADS[3], tx_before, tx_after,
+             rx_before, rx_after);
+    if (tx_after != tx_before) begin
+      fail($sformatf("quiet link restart: CNT_TX_DISCARD went from %0d to %0d with no message in flight",
+                     tx_before, tx_after));
+    end
+    if (rx_after != rx_before) begin
+      fail($sformatf("quiet link restart: CNT_RX_DISCARD went from %0d to %0d with no message in flight",
+                     rx_before, rx_after));
+    end
+  endtask
+
+  // rst_core_n alone in mid-traffic clears the counters and must set no IRQ_STATUS bit, while
+  // every event after it still sets its own
+  task automatic irq_across_core_reset();
+    logic [31:0] value;
+    realtime     released;
+    realtime     irq_high_at;
+    int          polls;
+
+    // every link event, then IRQ_STATUS cleared with traffic running
+    gen_out_pct = 90;
+    gen_in_pct = 90;
+    gen_out = 1;
+    gen_in = 1;
+    corrupt_next(to_block, HIT_NUMBERED, BREAK_BIT, "numbered into the block");
+    wait_link_cycles(200);
+    partner_reset();
+    wait_up("partner reset ahead of rst_core_n");
+    wait_link_cycles(200);
+    settle();
+    irq_expect_events("events ahead of rst_core_n");
+    if (irq_expected() != 4'hF) begin
+      irq_miss($sformatf("events ahead of rst_core_n: IRQ events %h, expected all four", irq_expected()));
+    end
+    apb_read(REG_CNT_CRC_ERR, value);
+    if (value[15:0] == 0) begin
+      irq_miss("CNT_CRC_ERR reads 0 ahead of rst_core_n, expected a count");
+    end
+    apb_read(REG_CNT_RETRY, value);
+    if (value[15:0] == 0) begin
+      irq_miss("CNT_RETRY reads 0 ahead of rst_core_n, expected a count");
+    end
+    apb_read(REG_CNT_LINK_UP, value);
+    if (value[15:0] == 0) begin
+      irq_miss("CNT_LINK_UP reads 0 ahead of rst_core_n, expected a count");
+    end
+    apb_write(REG_IRQ_ENABLE, 32'hF);
+    apb_write(REG_IRQ_STATUS, 32'hF);
+    clear_irq_events();
+    apb_read(REG_IRQ_STATUS, value);
+    if (value !== 0) begin
+      irq_miss($sformatf("IRQ_STATUS reads %h after writing 1 to every bit, expected 0", value));
+    end
+
+    // The partner holds its INIT back from the assertion on, so that no link-up falls in the
+    // window.
+    @(data_pair_out);
+    fork
+      pulse_core_reset();
+      begin
+        wait (rst_core_n === 1'b0);
+        partner.stall = 1;
+      end
+    join
+    released = $realtime;
+
+    // no bit and no apb_irq over the window
+    polls = 0;
+    irq_high_at = -1.0;
+    fork
+      repeat (IRQ_WINDOW_APB_CYCLES) begin
+        @(apb_pre);
+        if (apb_irq !== 1'b0 && irq_high_at < 0.0) begin
+          irq_high_at = $realtime - released;
+        end
+      end
+      while ($realtime - released < IRQ_WINDOW_APB_CYCLES * APB_PERIOD) begin
+        apb_read(REG_IRQ_STATUS, value);
+        polls++;
+        if (value !== 0) begin
+          irq_miss($sformatf("IRQ_STATUS reads %h %0.1f ns after rst_core_n released, with no event since the clear; expected 0, since the counter clear sets no bit",
+                             value, $realtime - released));
+        end
+      end
+    join
+    if (irq_high_at >= 0.0) begin
+      irq_miss($sformatf("apb_irq high %0.1f ns after rst_core_n released with every IRQ_STATUS bit cleared, expected low",
+                         irq_high_at));
+    end
+    if (block_up || irq_expected() != 0) begin
+      irq_miss($sformatf("an event fell in the window after rst_core_n (block up %0d, IRQ events %h), expected none",
+                         block_up, irq_expected()));
+    end
+    irq_expect_count(REG_CNT_CRC_ERR, "CNT_CRC_ERR", 0, "after rst_core_n");
+    irq_expect_count(REG_CNT_RETRY, "CNT_RETRY", 0, "after rst_core_n");
+    irq_expect_count(REG_CNT_LINK_UP, "CNT_LINK_UP", 0, "after rst_core_n");
+    irq_expect_count(REG_CNT_TX_DISCARD, "CNT_TX_DISCARD", 0, "after rst_core_n");
+    irq_expect_count(REG_CNT_RX_DISCARD, "CNT_RX_DISCARD", 0, "after rst_core_n");
+
+    // link-up after the reset
+    partner.stall = 0;
+    wait_up("initialization after rst_core_n");
+    settle();
+    if (irq_events[2] == 0) begin
+      irq_miss("no link-up seen at the pins after rst_core_n");
+    end
+    irq_expect_events("link-up after rst_core_n");
+    if (apb_irq !== 1'b1) begin
+      irq_miss("apb_irq low after the link-up that follows rst_core_n, expected high with LINK_UP enabled");
+    end
+
+    // CRC error after the reset
+    corrupt_next(to_block, HIT_NUMBERED, BREAK_BIT, "numbered into the block after rst_core_n");
+    wait_link_cycles(200);
+    settle();
+    if (irq_events[0] == 0) begin
+      irq_miss("no CRC error seen by the block after rst_core_n");
+    end
+    irq_expect_events("CRC error after rst_core_n");
+    irq_expect_count(REG_CNT_LINK_UP, "CNT_LINK_UP", block_link_ups, "after rst_core_n and one link-up");
+    irq_expect_count(REG_CNT_CRC_ERR, "CNT_CRC_ERR", block_crc_expected, "after rst_core_n and one CRC error");
+    irq_expect_count(REG_CNT_RETRY, "CNT_RETRY", block_retry_reqs, "after rst_core_n and one CRC error");
+    $display("SCENARIO irq_core_reset: rst_core_n alone in mid-traffic after every link event, IRQ_STATUS read %0d times over %0d apb cycles after the release, counters 0, then IRQ_STATUS %h after a link-up and a CRC error",
+             polls, IRQ_WINDOW_APB_CYCLES, irq_expected());
+
+    apb_write(REG_IRQ_STATUS, 32'hF);
+    clear_irq_events();
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    gen_out_pct = 30;
+    gen_in_pct = 30;
+  endtask
+
   task automatic run_apb();
     logic [31:0] value;
     logic [11:0] unmapped [6];
@@ -2707,6 +2924,8 @@
     apb_expect(REG_CNT_RETRY, block_retry_reqs, "CNT_RETRY");
     $display("SCENARIO apb_registers: every register read and written, 6 unmapped addresses answered pslverr, W1C, apb_irq and the four link states checked, longest wait %0d apb cycles",
              apb_waits_max);
+    quiet_restart_discards_nothing();
+    irq_across_core_reset();
     finish_run();
   endtask
 
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1494,7 +1494,9 @@
 hot_saturation  two same-line HOM headers in one flit into an empty table, then more HOM
                 messages on one line than the table holds, with HOM held at the fabric
 backpressure    each class held at the fabric in turn, and the partner's buffer held
-apb             every register, unmapped addresses, W1C, apb_irq and the counters
+apb             every register, unmapped addresses, W1C, apb_irq and the counters, a link
+                restart with nothing in flight, then IRQ_STATUS across rst_core_n alone in
+                mid-traffic with every counter nonzero
 ==============  ==========================================================================
 
 ``FIGURE link_util_pct`` is the lower of the two directions' payload flits per
@@ -1625,6 +1627,19 @@
                                                request is served twice
 counters after rst_core_n       reset_core     a link restart with the fabric receive port held after
                                                the core resets must raise CNT_RX_DISCARD
+IRQ_STATUS after rst_core_n     apb            IRQ_STATUS cleared after every link event, then one pulse
+                                               in mid-traffic while the partner holds its INIT back. No
+                                               bit is set and apb_irq stays low for 32 apb_clk cycles
+                                               after the release, which hold at least 6 counter copies
+                                               taken after the reset, and the counters read 0. The
+                                               link-up and a CRC error that follow set their own bits
+                                               and no other
+discards at a quiet link       apb            Light and heavy loads in turn, so that flits carry one
+restart                                        message or two, then the link drained and the TX FIFO
+                                               shown empty. A link restart then leaves CNT_TX_DISCARD
+                                               and CNT_RX_DISCARD as they were, which holds the
+                                               packer's count of messages between grant and release
+                                               to each slot's message count
 crossing sweeps at reduced      miss           The sweeps run at full rate only, where core_clk and the
 rate                                           link clock share one frequency at a fixed phase of
                                                0.37 ns. Each crossing is met in each of its cycles, but
