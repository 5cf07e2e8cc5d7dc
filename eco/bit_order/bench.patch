diff -ruN a/tb/bantayan_dsk_tb.sv b/tb/bantayan_dsk_tb.sv
--- a/tb/bantayan_dsk_tb.sv
+++ b/tb/bantayan_dsk_tb.sv
@@ -15,7 +15,8 @@
   localparam logic [11:0] LANE_CFG = 12'h040;
   localparam logic [11:0] LANE_DELAY = 12'h080;
 
-  localparam logic [31:0] ID_VALUE = 32'h4253_4b01;
+  localparam logic [31:0] ID_VALUE = 32'h4253_4b02;
+  localparam logic [31:0] BIT_ORDER = 32'h0000_0100;
   localparam logic [31:0] RESET_FLAG = 32'h8000_0000;
   localparam logic [31:0] ALL_LOCKED = 32'h0001_03ff;   // dsk_locked and every lane
   localparam logic [31:0] SEARCH_FAILED = 32'h0000_03ff;
@@ -556,12 +557,63 @@
     expect_events(32'h0, RX_EVENT_BITS, "workload end");
     expect_core_events(32'h0, "workload end");
     expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "workload end");
+    run_workload_msb_first();
+  endtask
+
+  // The same lock from a clean deskew lane and the same duty with bit 15
+  // of each word earliest, written while the rx domain is in reset.
+  task automatic run_workload_msb_first();
+    longint first_clean;
+    longint first_clean_cycle;
+    longint lock_cycles;
+    int     limit;
+    real    duty;
+
+    u_source.dead_frames = 64'h7fff_ffff_ffff;
+    u_checker.tolerate(MAX_FRAMES);
+    @(negedge rx_clk);
+    rx_rst_n = 1'b0;
+    u_source.set_order(1'b1, u_source.cycle + 1);
+    axi_write(CONTROL, control_value(1'b1));
+    release_rx();
+    first_clean = (16 * (rx_release_cycle + 512) - u_source.dsk_arrival + 671) / 672;
+    u_source.dead_frames = first_clean;
+    first_clean_cycle = (672 * first_clean + u_source.dsk_arrival) / 16;
+
+    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "workload lock, bit 15 earliest");
+    lock_limit(limit);
+    lock_cycles = u_source.cycle - first_clean_cycle;
+    if (lock_cycles > limit) begin
+      error($sformatf("workload lock, bit 15 earliest: %0d rx cycles, limit %0d", lock_cycles, limit));
+    end
+    $display("note %0.1f ns: workload lock with bit 15 earliest in %0d rx cycles", $realtime, lock_cycles);
+    check_delays(0, "workload, bit 15 earliest");
+    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b1), "workload, bit 15 earliest");
+    expect_events(GLOBAL_SEARCH, RX_EVENT_BITS, "workload lock, bit 15 earliest");
+    reframe("workload framing, bit 15 earliest");
+    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "workload in frame, bit 15 earliest");
+    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
+
+    u_checker.start_duty(8);
+    while (u_checker.duty_state != 3) begin
+      hold_locked(10'h3ff, 1, "workload traffic, bit 15 earliest");
+    end
+    duty = 100.0 * real'(u_checker.duty_valid) / real'(u_checker.duty_cycles);
+    if (duty < 87.0) begin
+      error($sformatf("workload duty with bit 15 earliest %0.2f%%", duty));
+    end
+    $display("note %0.1f ns: workload duty with bit 15 earliest %0.2f%%", $realtime, duty);
+    expect_events(32'h0, RX_EVENT_BITS, "workload end, bit 15 earliest");
+    expect_core_events(32'h0, "workload end, bit 15 earliest");
+    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "workload end, bit 15 earliest");
   endtask
 
   // SKEW AT THE ENDS OF THE WINDOW
   // Each case starts from an rx reset, with D written to the registers before
   // it, so the applied D is also the read-back one.
-  task automatic run_skew(int first_case, int last_case);
+  task automatic run_skew(int first_case, int last_case, bit sweep);
+    int worst;
+
     for (int index = first_case; index <= last_case; index++) begin
       if (index == first_case) begin
         bring_up(index, 1'b0);
@@ -580,6 +632,48 @@
       wait_good_frames(1, 8 * FRAME_NS, $sformatf("case %0d data", index));
       hold_locked(10'h3ff, 1, $sformatf("case %0d data", index));
     end
+    run_skew_msb_first(first_case, last_case, worst);
+    if (sweep) begin
+      order_sweep(worst);
+      $display("FIGURE order_lock_cycles %0d", worst);
+    end
+  endtask
+
+  // The last case changes to bit 15 earliest in mid-traffic, the others then
+  // lock from an rx reset in that order, and the one before the last changes
+  // back.
+  task automatic run_skew_msb_first(int first_case, int last_case, output int worst);
+    int cycles;
+    int limit;
+
+    lock_limit(limit);
+    order_change_case(1'b1, last_case, limit, cycles);
+    worst = cycles;
+
+    // The same value again restarts nothing
+    axi_write(CONTROL, control_value(1'b1));
+    hold_locked(10'h3ff, 1, "bit_order written again");
+    expect_events(32'h0, RX_EVENT_BITS, "bit_order written again");
+
+    for (int index = first_case; index < last_case; index++) begin
+      string what = $sformatf("case %0d, bit 15 earliest", index);
+      u_checker.tolerate(1);
+      @(negedge rx_clk);
+      rx_rst_n = 1'b0;
+      load_case(index);
+      #30;
+      release_rx();
+      wait_locked(10'h3ff, LOCK_TIMEOUT_NS, what);
+      check_delays(index, what);
+      expect_events(32'h0, SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW, what);
+      wait_good_frames(1, 8 * FRAME_NS, what);
+      hold_locked(10'h3ff, 1, what);
+    end
+
+    order_change_case(1'b0, last_case - 1, limit, cycles);
+    worst = cycles > worst ? cycles : worst;
+    $display("note %0.1f ns: worst lock after a change of order in cases %0d to %0d: %0d rx cycles", $realtime,
+             first_case, last_case, worst);
   endtask
 
   // LOCK FROM RESET RELEASE, LANE AT THE LARGEST DELAY
@@ -633,6 +727,39 @@
       wait_good_frames(1, 10 * FRAME_NS, what);
     end
     expect_events(32'h0, RX_EVENT_BITS, "after the cfg resets");
+
+    // Lock from the rx reset release with bit 15 earliest, written during the reset
+    u_checker.tolerate(1);
+    @(negedge rx_clk);
+    rx_rst_n = 1'b0;
+    u_source.set_order(1'b1, u_source.cycle + 1);
+    axi_write(CONTROL, control_value(1'b1));
+    release_rx();
+    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "lock from reset, bit 15 earliest");
+    $display("note %0.1f ns: lock from the rx reset release with bit 15 earliest in %0d rx cycles", $realtime,
+             u_source.cycle - rx_release_cycle);
+    check_delays(8, "lock from reset, bit 15 earliest");
+    expect_events(GLOBAL_SEARCH, RX_EVENT_BITS, "lock from reset, bit 15 earliest");
+    wait_good_frames(1, 10 * FRAME_NS, "lock from reset data, bit 15 earliest");
+    hold_locked(10'h3ff, 3, "largest delay, bit 15 earliest");
+    expect_register(LANE_DELAY + 12'h00c, 32'hffff_ffff, 32'h0001_0fff, "largest delay, bit 15 earliest");
+    expect_register(LANE_DELAY + 12'h01c, 32'hffff_ffff, 32'h0001_0000, "smallest delay, bit 15 earliest");
+    expect_events(32'h0, RX_EVENT_BITS, "largest delay, bit 15 earliest");
+
+    // Every lane in the top word of its range, where the search reads the
+    // oldest word of the frozen ring
+    u_checker.tolerate(1);
+    @(negedge rx_clk);
+    rx_rst_n = 1'b0;
+    load_case(17);
+    #30;
+    release_rx();
+    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "top word, bit 15 earliest");
+    check_delays(17, "top word, bit 15 earliest");
+    expect_events(32'h0, SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW, "top word, bit 15 earliest");
+    wait_good_frames(1, 10 * FRAME_NS, "top word data, bit 15 earliest");
+    hold_locked(10'h3ff, 2, "top word, bit 15 earliest");
+    expect_events(32'h0, RX_EVENT_BITS, "top word held, bit 15 earliest");
   endtask
 
   // ERROR BURSTS ON THE DESKEW LANE
@@ -717,6 +844,49 @@
     wait_good_frames(1, 10 * FRAME_NS, "framing after the framing positions");
     hold_locked(10'h3ff, 1, "after the framing positions");
     expect_events(32'h0, RX_EVENT_BITS, "after the framing positions");
+    sparse_framing_msb_first(dsk_arrival);
+  endtask
+
+  // From an rx reset with bit 15 earliest, the framing word at bit position
+  // 0 comes in every other frame only and must never lock.
+  task automatic sparse_framing_msb_first(int dsk_arrival);
+    logic [31:0] value;
+    longint      first;
+
+    u_checker.tolerate(MAX_FRAMES);
+    @(negedge rx_clk);
+    rx_rst_n = 1'b0;
+    u_source.dsk_arrival = dsk_arrival - dsk_arrival % 16;
+    u_source.set_order(1'b1, u_source.cycle + 1);
+    axi_write(CONTROL, control_value(1'b1));
+    first = u_source.current_dsk_frame() + 1;
+    u_source.sparse_first = first;
+    u_source.sparse_last = first + 23;
+    while (u_source.dsk_frame_at_pins() < first + 1) begin
+      @(posedge rx_clk);
+    end
+    release_rx();
+    while (u_source.dsk_frame_at_pins() < first + 24) begin
+      axi_read(RX_STATUS, value);
+      if (value[16]) begin
+        fail_now($sformatf("sparse framing at bit 0, bit 15 earliest: deskew framer locked in frame %0d of 24",
+                           u_source.dsk_frame_at_pins() - first));
+      end
+    end
+    wait_register(RX_STATUS, 32'h0001_0000, 32'h0001_0000, 3 * DSK_FRAME_NS, "lock after sparse framing at bit 0");
+
+    // Back to the lanes of case 0 in this order
+    @(negedge rx_clk);
+    rx_rst_n = 1'b0;
+    u_source.dsk_arrival = dsk_arrival;
+    #30;
+    release_rx();
+    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "after sparse framing at bit 0");
+    check_delays(0, "after sparse framing at bit 0");
+    axi_write(RX_EVENTS, RX_EVENT_BITS);
+    wait_good_frames(1, 10 * FRAME_NS, "framing after sparse framing at bit 0");
+    hold_locked(10'h3ff, 1, "after sparse framing at bit 0");
+    expect_events(32'h0, RX_EVENT_BITS, "after sparse framing at bit 0");
   endtask
 
   // REGISTER ACCESS RULES
@@ -757,8 +927,17 @@
     axi_write(DSK_DELAY, 32'h0000_0fff);
     expect_register(DSK_DELAY, 32'hffff_ffff, 32'h0000_0fff, "DSK_DELAY all ones");
     axi_write(CONTROL, 32'hffff_fffe);
-    expect_register(CONTROL, 32'hffff_ffff, 32'h0, "CONTROL restart reads 0");
+    expect_register(CONTROL, 32'hffff_ffff, BIT_ORDER, "CONTROL restart reads 0");
+
+    // bit_order is in byte 1
+    axi_write_strobe(CONTROL, 32'h0000_0001, 4'b1101);
+    expect_register(CONTROL, 32'hffff_ffff, BIT_ORDER | 32'h1, "bit_order kept without byte 1");
+    axi_write_strobe(CONTROL, 32'h0000_fe00, 4'b0010);
+    expect_register(CONTROL, 32'hffff_ffff, 32'h1, "bit_order cleared by byte 1");
+    axi_write_strobe(CONTROL, 32'hffff_01fe, 4'b0010);
+    expect_register(CONTROL, 32'hffff_ffff, BIT_ORDER | 32'h1, "bit_order set by byte 1 alone");
     axi_write(CONTROL, 32'h1);
+    expect_register(CONTROL, 32'hffff_ffff, 32'h1, "bit_order cleared");
 
     // A read and a write on one address, presented together
     fork
@@ -924,6 +1103,7 @@
     check_delays(0, "after cfg reset");
     expect_events(32'h0, LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW, "after cfg reset");
     wait_good_frames(1, 10 * FRAME_NS, "framing after cfg reset");
+    order_resets();
   endtask
 
   // FRAMER LOSS AND REGAIN, MULTIFRAME, FIFO OVERFLOW
@@ -982,7 +1162,7 @@
     hold_locked(10'h3ff, 1, "after overflow");
     expect_events(32'h0, RX_EVENT_BITS, "after overflow");
     fas_positions();
-    pin_to_fifo();
+    pin_to_fifo_both_orders();
   endtask
 
   // FAS AT MANY POSITIONS
@@ -1155,19 +1335,22 @@
 
   // Every lane at the same delay, 0 and then 4,095 bits, and then each at
   // its own fine offset. Each is stopped at all four phases of the word.
-  task automatic pin_to_fifo();
+  function automatic int fine_delay(int lane);
+    return 64 * lane + 16 * (lane % 4) + (3 * lane + 1) % 16;
+  endfunction
+
+  task automatic pin_to_fifo(string order_name, inout int worst);
     int delays [10];
-    int worst = 0;
 
     u_checker.tolerate(MAX_FRAMES);
     for (int step = 0; step < 3; step++) begin
       string what;
       for (int lane = 0; lane < 10; lane++) begin
-        delays[lane] = step == 0 ? 0 : step == 1 ? 4095 : 64 * lane + 16 * (lane % 4) + (3 * lane + 1) % 16;
+        delays[lane] = step == 0 ? 0 : step == 1 ? 4095 : fine_delay(lane);
         u_source.arrival[lane] = ALIGNED_ARRIVAL - delays[lane];
         axi_write(LANE_CFG + 12'(4 * lane), {15'd0, 1'b1, 4'd0, 12'(delays[lane])});
       end
-      what = step == 2 ? "fine offsets" : $sformatf("delay %0d", delays[0]);
+      what = {step == 2 ? "fine offsets" : $sformatf("delay %0d", delays[0]), order_name};
       wait_register(LANE_DELAY + 12'h024, 32'hffff_ffff, {15'd0, 1'b1, 4'd0, 12'(delays[9])}, 200.0, what);
       repeat (400) @(posedge rx_clk);
       for (int phase = 0; phase < 4; phase++) begin
@@ -1175,10 +1358,44 @@
       end
       $display("note %0.1f ns: %s: pin to FIFO checked at four phases on every lane", $realtime, what);
     end
-    $display("FIGURE pin_to_fifo_cycles %0d", worst);
     axi_write(RX_EVENTS, RX_EVENT_BITS);
   endtask
 
+  // Manual lanes keep their delays through a change of order, so with the
+  // source switching on edge C the output stays correct.
+  task automatic pin_to_fifo_both_orders();
+    int worst = 0;
+    int cycles;
+
+    pin_to_fifo("", worst);
+    reframe("framing before bit 15 earliest");
+
+    // The take on edge C at several phases of rx_clk against cfg_clk
+    for (int trial = 0; trial < ORDER_TRIALS; trial++) begin
+      repeat (3 * trial + 1) @(posedge rx_clk);
+      change_order(1'b1, 10'h3ff, $sformatf("manual lanes, order 0 to 1, trial %0d", trial), cycles);
+      repeat (5 * trial + 2) @(posedge rx_clk);
+      change_order(1'b0, 10'h3ff, $sformatf("manual lanes, order 1 to 0, trial %0d", trial), cycles);
+    end
+    change_order(1'b1, 10'h3ff, "manual lanes, order 0 to 1", cycles);
+    check_fine_delays("manual lanes, order 0 to 1");
+    hold_locked(10'h3ff, 1, "manual lanes, order 0 to 1");
+
+    pin_to_fifo(", bit 15 earliest", worst);
+    reframe("framing before bit 0 earliest");
+    change_order(1'b0, 10'h3ff, "manual lanes, order 1 to 0", cycles);
+    check_fine_delays("manual lanes, order 1 to 0");
+    hold_locked(10'h3ff, 1, "manual lanes, order 1 to 0");
+    $display("FIGURE pin_to_fifo_cycles %0d", worst);
+  endtask
+
+  task automatic check_fine_delays(string what);
+    for (int lane = 0; lane < 10; lane++) begin
+      expect_register(LANE_DELAY + 12'(4 * lane), 32'hffff_ffff, {15'd0, 1'b1, 4'd0, 12'(fine_delay(lane))},
+                      $sformatf("%s lane %0d", what, lane));
+    end
+  endtask
+
   // FAS AT THE ODD POSITIONS
   // The source skips 77 stream bits, so frames start on lane 3 and the FAS
   // reaches the framer only at odd positions.
@@ -1730,6 +1947,8 @@
     expect_register(CORE_EVENTS, 32'hffff_ffff, 32'h0, "CORE_EVENTS byte 0");
     axi_write_strobe(CONTROL, 32'h0000_0002, 4'b1110);
     expect_register(CONTROL, 32'hffff_ffff, 32'h1, "CONTROL without byte 0");
+    axi_write_strobe(CONTROL, 32'hffff_fffd, 4'b1101);
+    expect_register(CONTROL, 32'hffff_ffff, 32'h1, "CONTROL without byte 1");
     axi_write_strobe(DSK_DELAY, 32'hffff_08ff, 4'b0010);
     expect_register(DSK_DELAY, 32'hffff_ffff, 32'h800, "DSK_DELAY byte 1");
     axi_write_strobe(LANE_CFG + 12'h00c, 32'h0001_0a5c, 4'b0010);
@@ -2176,6 +2395,476 @@
     expect_events(32'h0, RX_EVENT_BITS, "after the latency checks");
   endtask
 
+  // BIT ORDER
+  // A write with no transfer under way is taken on the third rx edge after
+  // the send, edge C, and the word captured on edge C is the first in the new
+  // order. The source switches on that word, which holds with ideal sampling
+  // alone, as on the RTL and the netlists without delays.
+  localparam int SNAPSHOT_CYCLES = 36;          // rx cycles by which a read can lag the status
+  localparam int ORDER_HOLD_CYCLES = 253;       // deskew framer out of lock after edge C + 2
+  localparam int ORDER_RELOCK_CYCLES = 380;     // and back by then on a clean deskew lane
+  localparam int ORDER_SETTLE_CYCLES = 300;     // past the hold, lanes armed
+  localparam int ORDER_SEARCH_CYCLES = 700;     // lanes frozen, and one searched
+  localparam int ORDER_TRIALS = 4;
+
+  longint order_edge;
+  bit     window_open = 1'b0;
+  longint window_cycles;
+  longint window_valid;
+
+  always @(posedge core_clk) begin
+    if (window_open) begin
+      window_cycles++;
+      window_valid += longint'(out_valid);
+    end
+  end
+
+  function automatic logic [31:0] control_value(bit order);
+    return order ? BIT_ORDER | 32'h1 : 32'h1;
+  endfunction
+
+  // Lock limit of the specification, 4,000 rx cycles at 16 offsets
+  task automatic lock_limit(output int cycles);
+    logic [31:0] value;
+    axi_read(CAPABILITY, value);
+    cycles = 64000 / (value[5:0] == 0 ? 8 : int'(value[5:0]));
+  endtask
+
+  task automatic write_order(bit order);
+    fork
+      axi_write(CONTROL, control_value(order));
+      begin
+        @(posedge s_axi_bvalid);
+        @(posedge cfg_clk_out);
+        order_edge = (rx_clk ? u_source.cycle + 1 : u_source.cycle) + 2;
+        u_source.set_order(order, order_edge);
+      end
+    join
+  endtask
+
+  // RX_EVENTS is cleared by a write right before the CONTROL write, as fast
+  // as the slave takes them. A write of an event register sends no
+  // configuration, so edge C is counted from the second write alone.
+  task automatic clear_and_write_order(bit order);
+    @(negedge cfg_clk_out);
+    s_axi_awaddr = RX_EVENTS;
+    s_axi_wdata = RX_EVENT_BITS;
+    s_axi_wstrb = 4'hf;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    do @(negedge cfg_clk_out); while (!(s_axi_awready && s_axi_wready));
+    @(negedge cfg_clk_out);
+    s_axi_awaddr = CONTROL;
+    s_axi_wdata = control_value(order);
+    do @(negedge cfg_clk_out); while (!(s_axi_awready && s_axi_wready));
+    @(negedge cfg_clk_out);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    if (!s_axi_bvalid) begin
+      error("no response to the CONTROL write after the RX_EVENTS write");
+    end
+    @(posedge cfg_clk_out);
+    order_edge = (rx_clk ? u_source.cycle + 1 : u_source.cycle) + 2;
+    u_source.set_order(order, order_edge);
+    @(negedge cfg_clk_out);
+    s_axi_bready = 1'b0;
+  endtask
+
+  // A core reset starts the frame search at once.
+  task automatic reframe(string what);
+    u_checker.check_structure = 1'b0;
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    repeat (4) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    u_checker.restart_structure();
+    u_checker.check_structure = 1'b1;
+    wait_good_frames(1, 4 * FRAME_NS, what);
+  endtask
+
+  // Changes the order in mid-traffic and polls RX_STATUS until every lane
+  // and the deskew framer are locked again. Gives the rx cycles from edge C
+  // to the read that shows the lock. The duty is judged only while the OTU4
+  // framer is in frame.
+  task automatic change_order(bit order, logic [9:0] manual_lanes, string what, output int cycles,
+                              input logic [31:0] care = RX_EVENT_BITS, input bit in_frame = 1'b1);
+    logic [31:0] value;
+    longint      at;
+    bit          saw_unlocked = 1'b0;
+    bit          relocked = 1'b0;
+    int          held_reads = 0;
+    real         limit = $realtime + LOCK_TIMEOUT_NS;
+    real         duty;
+
+    window_cycles = 0;
+    window_valid = 0;
+    window_open = 1'b1;
+    clear_and_write_order(order);
+    expect_register(CONTROL, 32'hffff_ffff, control_value(order), what);
+    do begin
+      axi_read(RX_STATUS, value);
+      at = u_source.cycle;
+      if (at - SNAPSHOT_CYCLES > order_edge + 2 && at < order_edge + ORDER_HOLD_CYCLES) begin
+        held_reads++;
+        if ((value & ALL_LOCKED) != {22'd0, manual_lanes}) begin
+          error($sformatf("%s: RX_STATUS %08x %0d rx cycles after the change, expected lanes %03x alone locked",
+                          what, value, at - order_edge, manual_lanes));
+        end
+      end
+      if (!value[16]) begin
+        saw_unlocked = 1'b1;
+      end else if (saw_unlocked && !relocked) begin
+        relocked = 1'b1;
+        $display("note %0.1f ns: %s: deskew framer locked again %0d rx cycles after the change", $realtime, what,
+                 at - order_edge);
+        if (at < order_edge + ORDER_HOLD_CYCLES || at > order_edge + ORDER_RELOCK_CYCLES) begin
+          error($sformatf("%s: deskew framer locked again %0d rx cycles after the change, expected %0d to %0d",
+                          what, at - order_edge, ORDER_HOLD_CYCLES, ORDER_RELOCK_CYCLES));
+        end
+      end
+      if ($realtime > limit) begin
+        fail_now($sformatf("%s: RX_STATUS %08x, deskew framer out of lock seen %0d", what, value, saw_unlocked));
+      end
+    end while (!(saw_unlocked && (value & ALL_LOCKED) == ALL_LOCKED));
+    cycles = int'(at - order_edge);
+    window_open = 1'b0;
+    if (held_reads < 10) begin
+      error($sformatf("%s: only %0d reads of RX_STATUS within the hold", what, held_reads));
+    end
+
+    // out_valid keeps its duty through the search, judged over a window long
+    // enough to smooth the gearbox pattern
+    duty = 100.0 * real'(window_valid) / real'(window_cycles);
+    if (in_frame && window_cycles >= 2000 && duty < 87.0) begin
+      error($sformatf("%s: out_valid in %0.2f%% of core cycles from the write to the lock", what, duty));
+    end
+    expect_events(GLOBAL_SEARCH, care, what);
+  endtask
+
+  // Locked lanes of a case, and the worst lock time after it
+  task automatic order_change_case(bit order, int index, int limit, output int cycles);
+    string what = $sformatf("case %0d, order %0d to %0d", index, !order, order);
+
+    u_checker.tolerate(1);
+    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
+    change_order(order, 10'h000, what, cycles);
+    if (cycles > limit) begin
+      error($sformatf("%s: locked again %0d rx cycles after the change, limit %0d", what, cycles, limit));
+    end
+    $display("note %0.1f ns: %s: locked again %0d rx cycles after the change", $realtime, what, cycles);
+    check_delays(index, what);
+    wait_good_frames(1, 4 * FRAME_NS, what);
+    hold_locked(10'h3ff, 1, what);
+
+    // The new lock comes well within five frames, so the OTU4 framer keeps the frame.
+    expect_core_events(32'h0, what);
+    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, what);
+    expect_events(32'h0, RX_EVENT_BITS, what);
+  endtask
+
+  // CHANGE OF ORDER AT MANY INSTANTS
+  // The lock waits 64 write slots after edge C and then for the next framing
+  // word, so C steps one write slot at a time across a deskew frame, which
+  // puts one step within three cycles of the worst instant, and also meets
+  // each of the ten searches of a search under way.
+  localparam int SWEEP_CASES [3] = '{5, 8, 1};   // D = 0, 2,048 and 4,095, each with lanes at delays 0 and 4,095
+  localparam int ORDER_LEAD = 13;                // rx cycles from the call of change_order to edge C
+
+  int    sweep_worst;
+  string sweep_worst_case;
+
+  // Rx cycle of a deskew frame at the pins, 0 for the word with the first bit of the framing word
+  function automatic int frame_cycle(longint at);
+    longint frame_bits = 16 * DSK_FRAME_WORDS;
+    return int'((((16 * at - u_source.dsk_arrival) % frame_bits) + frame_bits) % frame_bits / 16);
+  endfunction
+
+  task automatic sweep_change(bit order, string instant, logic [31:0] care, int limit);
+    int    cycles;
+    string what;
+
+    what = $sformatf("D %0d, order %0d to %0d%s", case_dsk_delay(case_index), !order, order, instant);
+    change_order(order, 10'h000, what, cycles, care, 1'b0);
+    what = $sformatf("%s, C at frame cycle %0d", what, frame_cycle(order_edge));
+    if (cycles > limit) begin
+      error($sformatf("%s: locked again %0d rx cycles after the change, limit %0d", what, cycles, limit));
+    end
+    $display("note %0.1f ns: order sweep, %s: locked again %0d rx cycles after the change", $realtime, what, cycles);
+    check_delays(case_index, what);
+    if (cycles > sweep_worst) begin
+      sweep_worst = cycles;
+      sweep_worst_case = what;
+    end
+  endtask
+
+  task automatic sweep_in_frame(bit order, int target, int limit);
+    while (frame_cycle(u_source.cycle + ORDER_LEAD) != target) begin
+      @(posedge rx_clk);
+    end
+    sweep_change(order, "", RX_EVENT_BITS, limit);
+  endtask
+
+  // A change away and, while its search is under way, the change back. A
+  // restart on the cycle of a search result may raise search_failed.
+  task automatic sweep_in_search(bit order, int locked_lanes, int limit);
+    logic [31:0] value;
+    bit          saw_unlocked = 1'b0;
+    real         timeout = $realtime + LOCK_TIMEOUT_NS;
+
+    write_order(!order);
+    do begin
+      axi_read(RX_STATUS, value);
+      saw_unlocked |= !value[16];
+      if ($realtime > timeout) begin
+        fail_now($sformatf("order sweep: RX_STATUS %08x, no %0d lanes locked", value, locked_lanes));
+      end
+    end while (!(saw_unlocked && value[16] && $countones(value[9:0]) >= locked_lanes));
+
+    // With no lane locked yet, past the freeze and into the first search
+    if (locked_lanes == 0) begin
+      repeat (int'(case_dsk_delay(case_index)) / 16 + 20) @(posedge rx_clk);
+    end
+    sweep_change(order, $sformatf(", in search %0d of 10", locked_lanes + 1), RX_EVENT_BITS & ~SEARCH_FAILED, limit);
+  endtask
+
+  task automatic order_sweep(inout int worst);
+    int limit;
+
+    lock_limit(limit);
+    sweep_worst = 0;
+    u_checker.tolerate(MAX_FRAMES);
+    foreach (SWEEP_CASES[d]) begin
+      string what = $sformatf("order sweep, case %0d", SWEEP_CASES[d]);
+
+      @(negedge rx_clk);
+      rx_rst_n = 1'b0;
+      load_case(SWEEP_CASES[d]);
+      axi_write(DSK_DELAY, {20'd0, case_dsk_delay(case_index)});
+      release_rx();
+      wait_locked(10'h3ff, LOCK_TIMEOUT_NS, what);
+      check_delays(case_index, what);
+      expect_events(32'h0, SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW, what);
+
+      // The OTU4 framer loses the frame in this run, so the duty goes unchecked.
+      for (int slot = 0; slot < 11; slot++) begin
+        sweep_in_frame(1'b1, 4 * slot, limit);
+        if (slot < 10 && slot % 2 == 0) begin
+          sweep_in_search(1'b1, slot, limit);
+        end
+        sweep_in_frame(1'b0, 4 * slot, limit);
+        if (slot < 10 && slot % 2 == 1) begin
+          sweep_in_search(1'b0, slot, limit);
+        end
+      end
+    end
+    $display("note %0.1f ns: order sweep, worst %s: %0d rx cycles", $realtime, sweep_worst_case, sweep_worst);
+    worst = sweep_worst > worst ? sweep_worst : worst;
+
+    reframe("framing after the order sweep");
+    hold_locked(10'h3ff, 1, "after the order sweep");
+    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
+    expect_events(32'h0, RX_EVENT_BITS, "after the order sweep");
+  endtask
+
+  // BIT ORDER AROUND EACH RESET
+  // Each reset alone before, during and just after a change of order, with
+  // an access in the first cycle after it ends. The source then sends in the
+  // order that CONTROL reads back, and the lanes must lock in it.
+  task automatic settle_order(bit order, logic [31:0] care, string what);
+    expect_register(CONTROL, 32'hffff_ffff, control_value(order), what);
+
+    // Until then a read can still show the lock from before the change.
+    repeat (ORDER_SETTLE_CYCLES) @(posedge rx_clk);
+    wait_locked(10'h3ff, 2 * LOCK_TIMEOUT_NS, what);
+    check_delays(0, what);
+    expect_events(32'h0, care, what);
+    wait_good_frames(1, 10 * FRAME_NS, what);
+    hold_locked(10'h3ff, 1, what);
+    expect_events(32'h0, RX_EVENT_BITS, $sformatf("%s, settled", what));
+  endtask
+
+  task automatic core_pulse();
+    u_checker.tolerate(1);
+    u_checker.check_structure = 1'b0;
+    core_rst_n = 1'b0;
+    repeat (4) @(posedge core_clk);
+    repeat (16) begin
+      @(posedge core_clk);
+      if (out_valid) begin
+        error("out_valid high during core reset");
+      end
+    end
+    core_rst_n = 1'b1;
+    u_checker.restart_structure();
+    u_checker.check_structure = 1'b1;
+  endtask
+
+  task automatic wait_past_change(int cycles);
+    while (u_source.cycle < order_edge + cycles) begin
+      @(posedge rx_clk);
+    end
+  endtask
+
+  task automatic order_resets();
+    logic [31:0] care = SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW;
+    logic [31:0] value;
+    longint      first_edge;
+
+    // Rx reset, then a change in the first cycle after it
+    u_checker.tolerate(1);
+    @(negedge rx_clk);
+    rx_rst_n = 1'b0;
+    #30;
+    release_rx();
+    @(posedge cfg_clk_out);
+    u_source.set_order(1'b1, u_source.cycle + 1);
+    axi_write(CONTROL, control_value(1'b1));
+    settle_order(1'b1, care, "rx reset before a change");
+
+    // Core reset, then a change in the first cycle after it
+    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
+    @(negedge core_clk);
+    core_pulse();
+    @(posedge cfg_clk_out);
+    write_order(1'b0);
+    settle_order(1'b0, care, "core reset before a change");
+    expect_core_events(FRAME_FOUND, "core reset before a change");
+
+    // Rx reset while the new set crosses
+    u_checker.tolerate(1);
+    fork
+      write_order(1'b1);
+      begin
+        @(posedge s_axi_bvalid);
+        #0.2;
+        rx_rst_n = 1'b0;
+      end
+    join
+    #30;
+    release_rx();
+    @(posedge cfg_clk_out);
+    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b1), "first read after an rx reset during a change");
+    settle_order(1'b1, care, "rx reset during a change");
+
+    // Core reset while the new set crosses
+    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
+    fork
+      write_order(1'b0);
+      begin
+        @(posedge s_axi_bvalid);
+        #0.2;
+        core_pulse();
+      end
+    join
+    @(posedge cfg_clk_out);
+    axi_read(CORE_STATUS, value);
+    if (value != RESET_FLAG && value != 32'h0) begin
+      error($sformatf("first read after a core reset during a change: CORE_STATUS %08x", value));
+    end
+    settle_order(1'b0, care, "core reset during a change");
+    expect_core_events(FRAME_FOUND, "core reset during a change");
+
+    // Rx reset while the lanes are armed in the new order
+    u_checker.tolerate(1);
+    write_order(1'b1);
+    wait_past_change(ORDER_SETTLE_CYCLES);
+    @(negedge rx_clk);
+    rx_rst_n = 1'b0;
+    #30;
+    release_rx();
+    @(posedge cfg_clk_out);
+    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b1), "first read after an rx reset after a change");
+    settle_order(1'b1, care, "rx reset after a change");
+
+    // Core reset while the lanes are armed in the new order
+    u_checker.tolerate(1);
+    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
+    write_order(1'b0);
+    wait_past_change(ORDER_SETTLE_CYCLES);
+    @(negedge core_clk);
+    core_pulse();
+    @(posedge cfg_clk_out);
+    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b0), "first read after a core reset after a change");
+    settle_order(1'b0, care, "core reset after a change");
+    expect_core_events(FRAME_FOUND, "core reset after a change");
+
+    // Cfg reset on the edge that takes the write. Whether or not the rx side
+    // takes the new order, it must end in the order of the reset value.
+    u_checker.tolerate(1);
+    order_edge = -1;
+    fork
+      begin
+        @(negedge cfg_clk_out);
+        s_axi_awaddr = CONTROL;
+        s_axi_wdata = control_value(1'b1);
+        s_axi_wstrb = 4'hf;
+        s_axi_awvalid = 1'b1;
+        s_axi_wvalid = 1'b1;
+        s_axi_bready = 1'b1;
+        do @(negedge cfg_clk_out); while (!(s_axi_awready && s_axi_wready));
+        @(posedge cfg_clk_out);
+        #0.2;
+        assert_cfg_reset();
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+        s_axi_bready = 1'b0;
+      end
+      begin
+        @(posedge s_axi_bvalid);
+        @(posedge cfg_clk_out);
+        order_edge = (rx_clk ? u_source.cycle + 1 : u_source.cycle) + 2;
+        u_source.set_order(1'b1, order_edge);
+      end
+    join
+    count_cfg_edges(40.0, "cfg reset during a change");
+    u_source.set_order(1'b0, u_source.cycle + 1);
+    release_cfg_reset();
+    @(posedge cfg_clk_out);
+    first_edge = cfg_cycle;
+    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b0), "first read after a cfg reset during a change");
+    if (read_accept_cycle - first_edge > 8) begin
+      error($sformatf("first read after a cfg reset during a change accepted %0d cycles after the first edge",
+                      read_accept_cycle - first_edge));
+    end
+    settle_order(1'b0, care, "cfg reset during a change");
+
+    // Cfg reset while the lanes are searched in the new order: its reset
+    // value changes the order back and aborts the frozen lanes.
+    u_checker.tolerate(1);
+    write_order(1'b1);
+    wait_past_change(ORDER_SEARCH_CYCLES);
+    assert_cfg_reset();
+    count_cfg_edges(40.0, "cfg reset after a change");
+    u_source.set_order(1'b0, u_source.cycle + 1);
+    release_cfg_reset();
+    @(posedge cfg_clk_out);
+    first_edge = cfg_cycle;
+    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b0), "first read after a cfg reset after a change");
+    if (read_accept_cycle - first_edge > 8) begin
+      error($sformatf("first read after a cfg reset after a change accepted %0d cycles after the first edge",
+                      read_accept_cycle - first_edge));
+    end
+    // A search result that meets the restart may raise search_failed.
+    settle_order(1'b0, care & ~SEARCH_FAILED, "cfg reset after a change");
+
+    // Cfg reset, then a change in the first cycle after it
+    u_checker.tolerate(1);
+    assert_cfg_reset();
+    count_cfg_edges(40.0, "cfg reset before a change");
+    release_cfg_reset();
+    @(posedge cfg_clk_out);
+    first_edge = cfg_cycle;
+    u_source.set_order(1'b1, u_source.cycle + 1);
+    axi_write(CONTROL, control_value(1'b1));
+    if (write_accept_cycle - first_edge > 8) begin
+      error($sformatf("first write after a cfg reset accepted %0d cycles after the first edge",
+                      write_accept_cycle - first_edge));
+    end
+    settle_order(1'b1, care, "cfg reset before a change");
+  endtask
+
+
   // SEQUENCE
   string test;
 
@@ -2199,8 +2888,8 @@
 
     case (test)
       "workload":       run_workload();
-      "skew_early":     run_skew(1, 4);
-      "skew_late":      run_skew(5, 7);
+      "skew_early":     run_skew(1, 4, 1'b0);
+      "skew_late":      run_skew(5, 7, 1'b1);
       "reset_lock":     run_reset_lock();
       "dsk_burst":      run_dsk_burst();
       "resets":         run_resets();
@@ -2217,7 +2906,7 @@
 
   // WATCHDOG
   initial begin
-    #300us;
+    #1000us;
     fail_now("watchdog: run did not finish");
   end
 
diff -ruN a/tb/lane_source.sv b/tb/lane_source.sv
--- a/tb/lane_source.sv
+++ b/tb/lane_source.sv
@@ -1,7 +1,7 @@
 // Transmitter and skewed lanes, giving the lane words that the SerDes presents on each rx cycle.
 module lane_source (
   input  logic         clk,
-  output logic [159:0] lanes,      // lane k on [16k+15:16k], bit 0 earliest
+  output logic [159:0] lanes,      // lane k on [16k+15:16k], bit 0 earliest unless msb_first
   output logic [15:0]  dsk
 );
 
@@ -26,6 +26,9 @@
   int          flip_base = 0;        // sample bit of lane 0 in frame flip_first
   longint      outage_first;         // pin cycles in which every lane carries noise
   longint      outage_last;
+  bit          msb_first = 1'b0;     // bit 15 of each pin word earliest, from pin cycle order_cycle on
+  bit          earlier_msb_first = 1'b0;
+  longint      order_cycle = 0;
 
   logic [15:0] lane_ring [10][RING];
   logic [15:0] dsk_ring [RING];
@@ -143,6 +146,26 @@
     end
   endtask
 
+  // PIN ORDER
+  // The SerDes of the other order puts the earliest bit of each word on bit 15.
+  function automatic bit msb_first_at(longint at);
+    return at >= order_cycle ? msb_first : earlier_msb_first;
+  endfunction
+
+  function automatic void set_order(bit order, longint from_cycle);
+    earlier_msb_first = msb_first_at(cycle + 1);
+    msb_first = order;
+    order_cycle = from_cycle;
+  endfunction
+
+  function automatic logic [15:0] pin_word(logic [15:0] word, longint at);
+    logic [15:0] reversed;
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      reversed[bit_index] = word[15 - bit_index];
+    end
+    return msb_first_at(at) ? reversed : word;
+  endfunction
+
   // Words change on the falling edge, half a cycle clear of the capture edge.
   always @(negedge clk) begin
     cycle <= cycle + 1;
@@ -154,9 +177,9 @@
       dsk <= noise(10, cycle + 1);
     end else begin
       for (int lane = 0; lane < 10; lane++) begin
-        lanes[16 * lane +: 16] <= arriving(lane, 16 * (cycle + 1) - arrival[lane]);
+        lanes[16 * lane +: 16] <= pin_word(arriving(lane, 16 * (cycle + 1) - arrival[lane]), cycle + 1);
       end
-      dsk <= arriving(10, 16 * (cycle + 1) - dsk_arrival);
+      dsk <= pin_word(arriving(10, 16 * (cycle + 1) - dsk_arrival), cycle + 1);
     end
   end
 
diff -ruN a/tb/test_mode_tb.sv b/tb/test_mode_tb.sv
--- a/tb/test_mode_tb.sv
+++ b/tb/test_mode_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] LANE_CFG = 12'h040;
   localparam logic [11:0] LANE_DELAY = 12'h080;
 
-  localparam logic [31:0] ID_VALUE = 32'h4253_4b01;
+  localparam logic [31:0] ID_VALUE = 32'h4253_4b02;
   localparam logic [31:0] ALL_LOCKED = 32'h0001_03ff;
   localparam logic [31:0] RESET_FLAG = 32'h8000_0000;
   localparam logic [31:0] SEARCH_FAILED = 32'h0000_03ff;
