// Self-checking top-level testbench of bantayan_dsk, one scenario per +test run.
module bantayan_dsk_tb;

  import bench_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] DSK_DELAY = 12'h008;
  localparam logic [11:0] RX_STATUS = 12'h00c;
  localparam logic [11:0] RX_EVENTS = 12'h010;
  localparam logic [11:0] CORE_STATUS = 12'h014;
  localparam logic [11:0] CORE_EVENTS = 12'h018;
  localparam logic [11:0] CAPABILITY = 12'h01c;
  localparam logic [11:0] LANE_CFG = 12'h040;
  localparam logic [11:0] LANE_DELAY = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h4253_4b02;
  localparam logic [31:0] BIT_ORDER = 32'h0000_0100;
  localparam logic [31:0] RESET_FLAG = 32'h8000_0000;
  localparam logic [31:0] ALL_LOCKED = 32'h0001_03ff;   // dsk_locked and every lane
  localparam logic [31:0] SEARCH_FAILED = 32'h0000_03ff;
  localparam logic [31:0] LANE_DROPPED = 32'h03ff_0000;
  localparam logic [31:0] DSK_LOCK_LOST = 32'h1000_0000;
  localparam logic [31:0] GLOBAL_SEARCH = 32'h2000_0000;
  localparam logic [31:0] FIFO_OVERFLOW = 32'h4000_0000;
  localparam logic [31:0] RX_EVENT_BITS = 32'h73ff_03ff;
  localparam logic [31:0] IN_FRAME = 32'h1;
  localparam logic [31:0] MF_LOCKED = 32'h2;
  localparam logic [31:0] FRAME_LOST = 32'h1;
  localparam logic [31:0] FRAME_FOUND = 32'h2;

  localparam int AXI_TIMEOUT = 64;
  localparam real FRAME_NS = 1168.0;             // one OTU4 frame at the nominal rx clock
  localparam real DSK_FRAME_NS = 60.1;           // one deskew frame of 42 rx cycles
  localparam real LOCK_TIMEOUT_NS = 12000.0;

  // CLOCKS, RESETS AND PINS
  real          core_period;
  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rx_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;

  logic [159:0] lanes;
  logic [15:0]  dsk;

  logic [127:0] out_data;
  logic         out_valid;
  logic         out_sof;
  logic [7:0]   out_mfas;
  logic         cfg_clk_out;
  logic [15:0]  scan_out;

  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  // Either clock can be stopped low by the latency measurement.
  bit           core_stopped = 1'b0;
  bit           rx_stopped = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    forever begin
      wait (core_clk || !core_stopped);
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // 1.431 ns, split so that both phases fall on the 1 ps grid
  initial begin
    #0.3;
    forever begin
      rx_clk = 1'b1;
      #0.715;
      rx_clk = 1'b0;
      #0.716;
      wait (!rx_stopped);
    end
  end

  // DESIGN
  bantayan_dsk dut (
    .rx_lane0     (lanes[15:0]),
    .rx_lane1     (lanes[31:16]),
    .rx_lane2     (lanes[47:32]),
    .rx_lane3     (lanes[63:48]),
    .rx_lane4     (lanes[79:64]),
    .rx_lane5     (lanes[95:80]),
    .rx_lane6     (lanes[111:96]),
    .rx_lane7     (lanes[127:112]),
    .rx_lane8     (lanes[143:128]),
    .rx_lane9     (lanes[159:144]),
    .rx_dsk       (dsk),
    .rx_clk       (rx_clk),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_sof      (out_sof),
    .out_mfas     (out_mfas),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_awready(s_axi_awready),
    .s_axi_wready (s_axi_wready),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rdata  (s_axi_rdata),
    .cfg_clk_out  (cfg_clk_out),
    .cfg_rst_n    (cfg_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .rx_rst_n     (rx_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n)
  );

  lane_source u_source (
    .clk  (rx_clk),
    .lanes(lanes),
    .dsk  (dsk)
  );

  output_checker u_checker (
    .clk          (core_clk),
    .data         (out_data),
    .valid        (out_valid),
    .sof          (out_sof),
    .mfas         (out_mfas),
    .current_frame(u_source.current_frame())
  );

  // ERRORS
  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    int total = errors + u_checker.errors;
    $display("frames checked %0d, errors %0d", u_checker.frames_checked, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  task automatic fail_now(string message);
    error(message);
    finish_bench();
  endtask

  // CFG CLOCK AND AXI4-LITE PORT RULES
  longint cfg_cycle = 0;
  bit     cfg_in_reset = 1'b0;        // set once the bench's cfg reset has been asserted

  always @(posedge cfg_clk_out) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // While cfg_rst_n is low every ready and valid output must be low.
  always @(posedge core_clk or negedge core_clk) begin
    if (cfg_in_reset && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
      error("AXI4-Lite ready or valid high during cfg reset");
    end
  end

  task automatic assert_cfg_reset();
    cfg_rst_n = 1'b0;
    #0.1;
    cfg_in_reset = 1'b1;
  endtask

  task automatic release_cfg_reset();
    cfg_in_reset = 1'b0;
    cfg_rst_n = 1'b1;
  endtask

  // AXI4-LITE MASTER
  // One process per channel pair carries out the transfers that the test
  // tasks request. Inputs change and outputs are sampled on the falling edge
  // of cfg_clk_out, so a ready seen there completes the handshake on the next
  // rising edge.
  bit          write_request = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  longint      write_accept_cycle;
  bit          read_request = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_value;
  int          read_hold;
  longint      read_accept_cycle;

  initial begin
    forever begin
      int waited;
      wait (write_request);
      @(negedge cfg_clk_out);
      s_axi_awaddr = write_address;
      s_axi_wdata = write_value;
      s_axi_wstrb = write_strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      waited = 0;
      while (!(s_axi_awready && s_axi_wready)) begin
        if (s_axi_awready != s_axi_wready) begin
          error($sformatf("awready %0d and wready %0d apart at %03x", s_axi_awready, s_axi_wready, write_address));
        end
        @(negedge cfg_clk_out);
        waited++;
        if (waited == AXI_TIMEOUT) begin
          fail_now($sformatf("write to %03x not accepted", write_address));
        end
      end
      write_accept_cycle = cfg_cycle + 1;
      @(negedge cfg_clk_out);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (s_axi_awready || s_axi_wready) begin
        error($sformatf("write ready held after the write to %03x", write_address));
      end
      waited = 0;
      while (!s_axi_bvalid) begin
        @(negedge cfg_clk_out);
        waited++;
        if (waited == AXI_TIMEOUT) begin
          fail_now($sformatf("no write response from %03x", write_address));
        end
      end
      if (s_axi_bresp != 2'b00) begin
        error($sformatf("write response %0d from %03x", s_axi_bresp, write_address));
      end
      @(negedge cfg_clk_out);
      s_axi_bready = 1'b0;
      if (s_axi_bvalid) begin
        error($sformatf("bvalid held after the response from %03x", write_address));
      end
      write_request = 1'b0;
    end
  end

  initial begin
    forever begin
      int waited;
      wait (read_request);
      @(negedge cfg_clk_out);
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = read_hold == 0;
      waited = 0;
      while (!s_axi_arready) begin
        @(negedge cfg_clk_out);
        waited++;
        if (waited == AXI_TIMEOUT) begin
          fail_now($sformatf("read of %03x not accepted", read_address));
        end
      end
      read_accept_cycle = cfg_cycle + 1;
      @(negedge cfg_clk_out);
      s_axi_arvalid = 1'b0;
      if (s_axi_arready) begin
        error($sformatf("arready held after the read of %03x", read_address));
      end
      waited = 0;
      while (!s_axi_rvalid) begin
        @(negedge cfg_clk_out);
        waited++;
        if (waited == AXI_TIMEOUT) begin
          fail_now($sformatf("no read data from %03x", read_address));
        end
      end
      read_value = s_axi_rdata;
      if (s_axi_rresp != 2'b00) begin
        error($sformatf("read response %0d from %03x", s_axi_rresp, read_address));
      end
      repeat (read_hold) begin
        @(negedge cfg_clk_out);
        if (!s_axi_rvalid || s_axi_rdata != read_value) begin
          error($sformatf("read data from %03x not held while rready was low", read_address));
        end
      end
      s_axi_rready = 1'b1;
      @(negedge cfg_clk_out);
      s_axi_rready = 1'b0;
      if (s_axi_rvalid) begin
        error($sformatf("rvalid held after the data from %03x was taken", read_address));
      end
      read_request = 1'b0;
    end
  end

  task automatic axi_write_strobe(logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
    write_address = address;
    write_value = value;
    write_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    axi_write_strobe(address, value, 4'hf);
  endtask

  task automatic axi_read_held(logic [11:0] address, output logic [31:0] value, input int hold);
    read_address = address;
    read_hold = hold;
    read_request = 1'b1;
    wait (!read_request);
    value = read_value;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value);
    axi_read_held(address, value, 0);
  endtask

  // REGISTER HELPERS
  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      error($sformatf("%s: %03x reads %08x, expected %08x under mask %08x", what, address, value, expected, mask));
    end
  endtask

  task automatic wait_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected,
                               real timeout_ns, string what);
    logic [31:0] value;
    real         limit = $realtime + timeout_ns;
    do begin
      axi_read(address, value);
      if ($realtime > limit) begin
        fail_now($sformatf("%s: %03x still reads %08x, waiting for %08x under mask %08x",
                           what, address, value, expected, mask));
      end
    end while ((value & mask) != (expected & mask));
  endtask

  // Reads the events, checks the bits under care and clears what was set.
  task automatic expect_events(logic [31:0] expected, logic [31:0] care, string what);
    logic [31:0] value;
    axi_read(RX_EVENTS, value);
    if ((value & care) != (expected & care)) begin
      error($sformatf("%s: RX_EVENTS %08x, expected %08x under mask %08x", what, value, expected, care));
    end
    if (value != 0) begin
      axi_write(RX_EVENTS, value);
    end
  endtask

  task automatic expect_core_events(logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(CORE_EVENTS, value);
    if (value != expected) begin
      error($sformatf("%s: CORE_EVENTS %08x, expected %08x", what, value, expected));
    end
    if (value != 0) begin
      axi_write(CORE_EVENTS, value);
    end
  endtask

  // SKEW CASES
  int case_index;

  task automatic load_case(int index);
    case_index = index;
    u_source.dsk_arrival = int'(case_value(index, 1));
    for (int lane = 0; lane < 10; lane++) begin
      u_source.arrival[lane] = int'(case_value(index, 2 + lane));
    end
  endtask

  function automatic logic [11:0] case_dsk_delay(int index);
    return case_value(index, 0)[11:0];
  endfunction

  function automatic logic [15:0] expected_delay(int index, int lane);
    return case_value(index, 12 + lane);
  endfunction

  function automatic logic [9:0] expected_locks(int index);
    logic [9:0] locks;
    for (int lane = 0; lane < 10; lane++) begin
      locks[lane] = expected_delay(index, lane) != NO_DELAY;
    end
    return locks;
  endfunction

  // A shift of D moves every found delay by the same number of bits.
  task automatic check_delays(int index, string what, int shift = 0);
    for (int lane = 0; lane < 10; lane++) begin
      logic [15:0] delay = expected_delay(index, lane);
      if (delay == NO_DELAY) begin
        expect_register(LANE_DELAY + 12'(4 * lane), 32'h0001_0000, 32'h0, $sformatf("%s lane %0d", what, lane));
      end else begin
        expect_register(LANE_DELAY + 12'(4 * lane), 32'hffff_ffff, {15'd0, 1'b1, 4'd0, delay[11:0] + 12'(shift)},
                        $sformatf("%s lane %0d", what, lane));
      end
    end
  endtask

  // RESETS
  // The resets start high so that their assertion is an edge, also for a
  // netlist that starts from random state.
  longint rx_release_cycle;

  // Every release of rx_rst_n records the source's cycle, from which the lock
  // times count.
  task automatic power_on(bit release_rx);
    #2;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    assert_cfg_reset();
    #20;
    core_rst_n = 1'b1;
    release_cfg_reset();
    if (release_rx) begin
      @(negedge rx_clk);
      rx_rst_n = 1'b1;
      rx_release_cycle = u_source.cycle;
    end
    repeat (8) @(posedge cfg_clk_out);
    u_checker.restart_structure();
    u_checker.check_structure = 1'b1;
  endtask

  task automatic release_rx();
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    rx_release_cycle = u_source.cycle;
  endtask

  // WAITS
  task automatic wait_locked(logic [9:0] locks, real timeout_ns, string what);
    wait_register(RX_STATUS, ALL_LOCKED, {15'd0, 1'b1, 6'd0, locks}, timeout_ns, what);
  endtask

  task automatic wait_good_frames(int frames, real timeout_ns, string what);
    real limit = $realtime + timeout_ns;
    u_checker.tolerate(frames);
    while (u_checker.mode != u_checker.STRICT) begin
      #100;
      if ($realtime > limit) begin
        fail_now($sformatf("%s: no %0d correct frames within %0.0f ns", what, frames, timeout_ns));
      end
    end
  endtask

  // Polls RX_STATUS until the checker has seen more frames, and checks that
  // the given lanes and the deskew framer stay locked throughout.
  task automatic hold_locked(logic [9:0] locks, longint frames, string what);
    longint target = u_checker.frames_checked + frames;
    real    limit = $realtime + FRAME_NS * (frames + 3);
    logic [31:0] value;
    while (u_checker.frames_checked < target) begin
      axi_read(RX_STATUS, value);
      if ((value & ALL_LOCKED) != {15'd0, 1'b1, 6'd0, locks}) begin
        fail_now($sformatf("%s: RX_STATUS %08x, expected lanes %03x and the deskew lane locked", what, value, locks));
      end
      if ($realtime > limit) begin
        fail_now($sformatf("%s: output stopped", what));
      end
    end
  endtask

  task automatic bring_up(int index, bit release_with_core);
    load_case(index);
    power_on(release_with_core);
    if (case_dsk_delay(index) != 12'h800) begin
      axi_write(DSK_DELAY, {20'd0, case_dsk_delay(index)});
    end
    if (!release_with_core) begin
      release_rx();
    end
    wait_locked(expected_locks(index), LOCK_TIMEOUT_NS, "lock after reset");
    check_delays(index, "after reset");
    expect_events(32'h0, SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW, "after lock");
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint first_clean;
    longint first_clean_cycle;
    longint lock_cycle;
    logic [31:0] value;
    real power_from;

    mfas_base = 248;
    load_case(0);
    power_on(0);
    release_rx();

    // The deskew lane carries zeros until the rings are long full, so that the
    // lock time counts from the first clean deskew frame.
    first_clean = (16 * (rx_release_cycle + 512) - u_source.dsk_arrival + 671) / 672;
    u_source.dead_frames = first_clean;
    first_clean_cycle = (672 * first_clean + u_source.dsk_arrival) / 16;
    u_checker.tolerate(1);

    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "workload lock");
    lock_cycle = u_source.cycle;
    axi_read(CAPABILITY, value);
    if (!(value inside {32'd8, 32'd16, 32'd32})) begin
      error($sformatf("CAPABILITY reads %08x", value));
    end
    $display("FIGURE lock_cycles %0d", lock_cycle - first_clean_cycle);
    $display("FIGURE offsets %0d", value[5:0]);

    check_delays(0, "workload");
    expect_events(32'h0, RX_EVENT_BITS, "workload lock");
    wait_good_frames(1, 8 * FRAME_NS, "workload framing");
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "workload in frame");
    expect_core_events(FRAME_FOUND, "workload framing");

    power_from = $realtime;
    $display("FIGURE power_from_ns %0.0f", power_from);
    u_checker.start_duty(8);
    while (u_checker.duty_state != 3) begin
      hold_locked(10'h3ff, 1, "workload traffic");
    end
    $display("FIGURE power_to_ns %0.0f", $realtime);
    $display("FIGURE duty_pct %0.2f", 100.0 * real'(u_checker.duty_valid) / real'(u_checker.duty_cycles));

    expect_events(32'h0, RX_EVENT_BITS, "workload end");
    expect_core_events(32'h0, "workload end");
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "workload end");
    run_workload_msb_first();
  endtask

  // The same lock from a clean deskew lane and the same duty with bit 15
  // of each word earliest, written while the rx domain is in reset.
  task automatic run_workload_msb_first();
    longint first_clean;
    longint first_clean_cycle;
    longint lock_cycles;
    int     limit;
    real    duty;

    u_source.dead_frames = 64'h7fff_ffff_ffff;
    u_checker.tolerate(MAX_FRAMES);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    u_source.set_order(1'b1, u_source.cycle + 1);
    axi_write(CONTROL, control_value(1'b1));
    release_rx();
    first_clean = (16 * (rx_release_cycle + 512) - u_source.dsk_arrival + 671) / 672;
    u_source.dead_frames = first_clean;
    first_clean_cycle = (672 * first_clean + u_source.dsk_arrival) / 16;

    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "workload lock, bit 15 earliest");
    lock_limit(limit);
    lock_cycles = u_source.cycle - first_clean_cycle;
    if (lock_cycles > limit) begin
      error($sformatf("workload lock, bit 15 earliest: %0d rx cycles, limit %0d", lock_cycles, limit));
    end
    $display("note %0.1f ns: workload lock with bit 15 earliest in %0d rx cycles", $realtime, lock_cycles);
    check_delays(0, "workload, bit 15 earliest");
    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b1), "workload, bit 15 earliest");
    expect_events(GLOBAL_SEARCH, RX_EVENT_BITS, "workload lock, bit 15 earliest");
    reframe("workload framing, bit 15 earliest");
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "workload in frame, bit 15 earliest");
    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);

    u_checker.start_duty(8);
    while (u_checker.duty_state != 3) begin
      hold_locked(10'h3ff, 1, "workload traffic, bit 15 earliest");
    end
    duty = 100.0 * real'(u_checker.duty_valid) / real'(u_checker.duty_cycles);
    if (duty < 87.0) begin
      error($sformatf("workload duty with bit 15 earliest %0.2f%%", duty));
    end
    $display("note %0.1f ns: workload duty with bit 15 earliest %0.2f%%", $realtime, duty);
    expect_events(32'h0, RX_EVENT_BITS, "workload end, bit 15 earliest");
    expect_core_events(32'h0, "workload end, bit 15 earliest");
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "workload end, bit 15 earliest");
  endtask

  // SKEW AT THE ENDS OF THE WINDOW
  // Each case starts from an rx reset, with D written to the registers before
  // it, so the applied D is also the read-back one.
  task automatic run_skew(int first_case, int last_case, bit sweep);
    int worst;

    for (int index = first_case; index <= last_case; index++) begin
      if (index == first_case) begin
        bring_up(index, 1'b0);
      end else begin
        u_checker.tolerate(1);
        rx_rst_n = 1'b0;
        load_case(index);
        #30;
        release_rx();
        wait_locked(10'h3ff, LOCK_TIMEOUT_NS, $sformatf("case %0d lock", index));
        check_delays(index, $sformatf("case %0d", index));
        expect_events(32'h0, SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW,
                      $sformatf("case %0d lock", index));
      end
      expect_register(DSK_DELAY, 32'hffff_ffff, {20'd0, case_dsk_delay(index)}, "D read-back");
      wait_good_frames(1, 8 * FRAME_NS, $sformatf("case %0d data", index));
      hold_locked(10'h3ff, 1, $sformatf("case %0d data", index));
    end
    run_skew_msb_first(first_case, last_case, worst);
    if (sweep) begin
      order_sweep(worst);
      $display("FIGURE order_lock_cycles %0d", worst);
    end
  endtask

  // The last case changes to bit 15 earliest in mid-traffic, the others then
  // lock from an rx reset in that order, and the one before the last changes
  // back.
  task automatic run_skew_msb_first(int first_case, int last_case, output int worst);
    int cycles;
    int limit;

    lock_limit(limit);
    order_change_case(1'b1, last_case, limit, cycles);
    worst = cycles;

    // The same value again restarts nothing
    axi_write(CONTROL, control_value(1'b1));
    hold_locked(10'h3ff, 1, "bit_order written again");
    expect_events(32'h0, RX_EVENT_BITS, "bit_order written again");

    for (int index = first_case; index < last_case; index++) begin
      string what = $sformatf("case %0d, bit 15 earliest", index);
      u_checker.tolerate(1);
      @(negedge rx_clk);
      rx_rst_n = 1'b0;
      load_case(index);
      #30;
      release_rx();
      wait_locked(10'h3ff, LOCK_TIMEOUT_NS, what);
      check_delays(index, what);
      expect_events(32'h0, SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW, what);
      wait_good_frames(1, 8 * FRAME_NS, what);
      hold_locked(10'h3ff, 1, what);
    end

    order_change_case(1'b0, last_case - 1, limit, cycles);
    worst = cycles > worst ? cycles : worst;
    $display("note %0.1f ns: worst lock after a change of order in cases %0d to %0d: %0d rx cycles", $realtime,
             first_case, last_case, worst);
  endtask

  // LOCK FROM RESET RELEASE, LANE AT THE LARGEST DELAY
  task automatic run_reset_lock();
    logic [31:0] value;
    bring_up(8, 1'b1);
    $display("FIGURE reset_lock_cycles %0d", u_source.cycle - rx_release_cycle);
    expect_events(32'h0, RX_EVENT_BITS, "lock from reset");

    // The lane at d = 4095 must stay locked well past the monitor's hold-off.
    wait_good_frames(1, 8 * FRAME_NS, "lock from reset data");
    hold_locked(10'h3ff, 3, "largest delay");
    expect_register(LANE_DELAY + 12'h00c, 32'hffff_ffff, 32'h0001_0fff, "largest delay");
    expect_register(LANE_DELAY + 12'h01c, 32'hffff_ffff, 32'h0001_0000, "smallest delay");
    expect_events(32'h0, RX_EVENT_BITS, "largest delay");

    // A cfg reset that meets the transfer of a write which sets lane 1 manual
    // at the delay that its search found. Whether or not the rx side takes
    // the write, the output must stay correct until the reset ends, and then
    // the lane is searched again. The reset falls a few cycles after the
    // write is accepted, so the transfer is still under way.
    for (int late = 0; late < 3; late++) begin
      string what = $sformatf("cfg reset %0d cycles after a manual write", late);
      @(negedge cfg_clk_out);
      s_axi_awaddr = LANE_CFG + 12'h004;
      s_axi_wdata = {15'd0, 1'b1, 4'd0, expected_delay(8, 1)[11:0]};
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      do @(negedge cfg_clk_out); while (!(s_axi_awready && s_axi_wready));
      @(posedge cfg_clk_out);
      repeat (late) @(posedge cfg_clk_out);
      #0.2;
      assert_cfg_reset();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      #(1.5 * FRAME_NS);
      if (u_checker.mode != u_checker.STRICT) begin
        error($sformatf("%s: output checker left strict mode", what));
      end
      u_checker.tolerate(MAX_FRAMES);
      release_cfg_reset();
      expect_register(LANE_CFG + 12'h004, 32'hffff_ffff, 32'h0, what);

      // past the resend and a snapshot taken after it
      #100;
      wait_delays(8, LOCK_TIMEOUT_NS, what);
      expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, what);
      wait_good_frames(1, 10 * FRAME_NS, what);
    end
    expect_events(32'h0, RX_EVENT_BITS, "after the cfg resets");

    // Lock from the rx reset release with bit 15 earliest, written during the reset
    u_checker.tolerate(1);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    u_source.set_order(1'b1, u_source.cycle + 1);
    axi_write(CONTROL, control_value(1'b1));
    release_rx();
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "lock from reset, bit 15 earliest");
    $display("note %0.1f ns: lock from the rx reset release with bit 15 earliest in %0d rx cycles", $realtime,
             u_source.cycle - rx_release_cycle);
    check_delays(8, "lock from reset, bit 15 earliest");
    expect_events(GLOBAL_SEARCH, RX_EVENT_BITS, "lock from reset, bit 15 earliest");
    wait_good_frames(1, 10 * FRAME_NS, "lock from reset data, bit 15 earliest");
    hold_locked(10'h3ff, 3, "largest delay, bit 15 earliest");
    expect_register(LANE_DELAY + 12'h00c, 32'hffff_ffff, 32'h0001_0fff, "largest delay, bit 15 earliest");
    expect_register(LANE_DELAY + 12'h01c, 32'hffff_ffff, 32'h0001_0000, "smallest delay, bit 15 earliest");
    expect_events(32'h0, RX_EVENT_BITS, "largest delay, bit 15 earliest");

    // Every lane in the top word of its range, where the search reads the
    // oldest word of the frozen ring
    u_checker.tolerate(1);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    load_case(17);
    #30;
    release_rx();
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "top word, bit 15 earliest");
    check_delays(17, "top word, bit 15 earliest");
    expect_events(32'h0, SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW, "top word, bit 15 earliest");
    wait_good_frames(1, 10 * FRAME_NS, "top word data, bit 15 earliest");
    hold_locked(10'h3ff, 2, "top word, bit 15 earliest");
    expect_events(32'h0, RX_EVENT_BITS, "top word held, bit 15 earliest");
  endtask

  // ERROR BURSTS ON THE DESKEW LANE
  task automatic run_dsk_burst();
    logic [31:0] value;
    longint      first;
    int          dsk_arrival;
    bit          saw_unlocked = 1'b0;

    bring_up(0, 1'b0);
    wait_good_frames(1, 8 * FRAME_NS, "burst framing");

    // Ten whole frames inverted: the deskew framer drops lock and finds it again.
    first = u_source.current_dsk_frame() + 4;
    u_source.burst_samples_only = 1'b0;
    u_source.burst_first = first;
    u_source.burst_last = first + 9;
    while (u_source.current_dsk_frame() < first + 9 + 8 || !value[16]) begin
      axi_read(RX_STATUS, value);
      if (value[9:0] != 10'h3ff) begin
        fail_now($sformatf("framing burst: RX_STATUS %08x, lanes dropped", value));
      end
      saw_unlocked |= !value[16];
    end
    if (!saw_unlocked) begin
      error("framing burst: deskew framer never out of lock");
    end
    expect_events(DSK_LOCK_LOST, RX_EVENT_BITS, "framing burst");

    // Four inverted frames drop the lock. The framing word then comes in
    // every other frame only, 1,344 bits apart, which must never lock.
    first = u_source.current_dsk_frame() + 4;
    u_source.burst_first = first;
    u_source.burst_last = first + 3;
    u_source.sparse_first = first + 4;
    u_source.sparse_last = first + 19;
    while (u_source.dsk_frame_at_pins() < first + 20) begin
      longint frame = u_source.dsk_frame_at_pins();
      axi_read(RX_STATUS, value);
      if (value[9:0] != 10'h3ff) begin
        fail_now($sformatf("sparse framing: RX_STATUS %08x, lanes dropped", value));
      end
      if (frame >= first + 6 && value[16]) begin
        fail_now($sformatf("sparse framing: deskew framer locked in frame %0d of 16", frame - first - 3));
      end
    end
    wait_register(RX_STATUS, 32'h0001_0000, 32'h0001_0000, 3 * DSK_FRAME_NS, "lock after sparse framing");
    expect_events(DSK_LOCK_LOST, RX_EVENT_BITS, "sparse framing");

    // 31 frames with every sample inverted and the framing intact: one frame
    // short of the deskew-lane fault limit, so no lane may move.
    first = u_source.current_dsk_frame() + 4;
    u_source.burst_samples_only = 1'b1;
    u_source.burst_first = first;
    u_source.burst_last = first + 30;
    while (u_source.current_dsk_frame() < first + 30 + 8) begin
      axi_read(RX_STATUS, value);
      if ((value & ALL_LOCKED) != ALL_LOCKED) begin
        fail_now($sformatf("sample burst: RX_STATUS %08x", value));
      end
    end
    expect_events(32'h0, RX_EVENT_BITS, "sample burst");
    hold_locked(10'h3ff, 1, "after bursts");
    check_delays(0, "after bursts");

    // The framing word at each of the sixteen bit positions of a word, each
    // found from an rx reset within the two frames that the lock needs.
    dsk_arrival = u_source.dsk_arrival;
    u_checker.tolerate(MAX_FRAMES);
    for (int shift = 1; shift <= 16; shift++) begin
      @(negedge rx_clk);
      rx_rst_n = 1'b0;
      u_source.dsk_arrival = dsk_arrival + shift % 16;
      #20;
      release_rx();
      wait_register(RX_STATUS, 32'h8001_0000, 32'h0001_0000, 5 * DSK_FRAME_NS,
                    $sformatf("deskew lane %0d bits later", shift % 16));
    end
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "after the framing positions");
    check_delays(0, "after the framing positions");
    axi_write(RX_EVENTS, RX_EVENT_BITS);
    wait_good_frames(1, 10 * FRAME_NS, "framing after the framing positions");
    hold_locked(10'h3ff, 1, "after the framing positions");
    expect_events(32'h0, RX_EVENT_BITS, "after the framing positions");
    sparse_framing_msb_first(dsk_arrival);
  endtask

  // From an rx reset with bit 15 earliest, the framing word at bit position
  // 0 comes in every other frame only and must never lock.
  task automatic sparse_framing_msb_first(int dsk_arrival);
    logic [31:0] value;
    longint      first;

    u_checker.tolerate(MAX_FRAMES);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    u_source.dsk_arrival = dsk_arrival - dsk_arrival % 16;
    u_source.set_order(1'b1, u_source.cycle + 1);
    axi_write(CONTROL, control_value(1'b1));
    first = u_source.current_dsk_frame() + 1;
    u_source.sparse_first = first;
    u_source.sparse_last = first + 23;
    while (u_source.dsk_frame_at_pins() < first + 1) begin
      @(posedge rx_clk);
    end
    release_rx();
    while (u_source.dsk_frame_at_pins() < first + 24) begin
      axi_read(RX_STATUS, value);
      if (value[16]) begin
        fail_now($sformatf("sparse framing at bit 0, bit 15 earliest: deskew framer locked in frame %0d of 24",
                           u_source.dsk_frame_at_pins() - first));
      end
    end
    wait_register(RX_STATUS, 32'h0001_0000, 32'h0001_0000, 3 * DSK_FRAME_NS, "lock after sparse framing at bit 0");

    // Back to the lanes of case 0 in this order
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    u_source.dsk_arrival = dsk_arrival;
    #30;
    release_rx();
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "after sparse framing at bit 0");
    check_delays(0, "after sparse framing at bit 0");
    axi_write(RX_EVENTS, RX_EVENT_BITS);
    wait_good_frames(1, 10 * FRAME_NS, "framing after sparse framing at bit 0");
    hold_locked(10'h3ff, 1, "after sparse framing at bit 0");
    expect_events(32'h0, RX_EVENT_BITS, "after sparse framing at bit 0");
  endtask

  // REGISTER ACCESS RULES
  task automatic check_registers();
    logic [31:0] value;
    logic [31:0] read_value;
    longint      write_cycle;
    longint      read_cycle;

    expect_register(ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_register(CONTROL, 32'hffff_ffff, 32'h1, "CONTROL reset");
    expect_register(DSK_DELAY, 32'hffff_ffff, 32'h800, "DSK_DELAY reset");
    expect_register(RX_STATUS, 32'hffff_ffff, RESET_FLAG, "RX_STATUS in rx reset");
    expect_register(LANE_DELAY + 12'h024, 32'hffff_ffff, 32'h0, "LANE_DELAY in rx reset");
    for (int lane = 0; lane < 10; lane++) begin
      expect_register(LANE_CFG + 12'(4 * lane), 32'hffff_ffff, 32'h0, "LANE_CFG reset");
    end
    expect_register(12'h020, 32'hffff_ffff, 32'h0, "unmapped");
    expect_register(12'h0a8, 32'hffff_ffff, 32'h0, "unmapped");
    axi_write(12'h03c, 32'hffff_ffff);
    expect_register(12'h03c, 32'hffff_ffff, 32'h0, "unmapped after write");
    axi_write(ID, 32'h0);
    expect_register(ID, 32'hffff_ffff, ID_VALUE, "ID after write");
    axi_write(CAPABILITY, 32'h0);
    axi_read(CAPABILITY, value);
    if (!(value inside {32'd8, 32'd16, 32'd32})) begin
      error($sformatf("CAPABILITY reads %08x", value));
    end

    // Byte strobes
    axi_write_strobe(LANE_CFG + 12'h024, 32'hffff_ffff, 4'b0001);
    expect_register(LANE_CFG + 12'h024, 32'hffff_ffff, 32'h0000_00ff, "LANE_CFG byte 0");
    axi_write_strobe(LANE_CFG + 12'h024, 32'hffff_fa5a, 4'b0110);
    expect_register(LANE_CFG + 12'h024, 32'hffff_ffff, 32'h0001_0aff, "LANE_CFG bytes 1 and 2");
    axi_write_strobe(DSK_DELAY, 32'h0000_0123, 4'b1101);
    expect_register(DSK_DELAY, 32'hffff_ffff, 32'h0000_0823, "DSK_DELAY byte 0");
    axi_write(LANE_CFG + 12'h024, 32'h0);
    axi_write(DSK_DELAY, 32'h0000_0fff);
    expect_register(DSK_DELAY, 32'hffff_ffff, 32'h0000_0fff, "DSK_DELAY all ones");
    axi_write(CONTROL, 32'hffff_fffe);
    expect_register(CONTROL, 32'hffff_ffff, BIT_ORDER, "CONTROL restart reads 0");

    // bit_order is in byte 1
    axi_write_strobe(CONTROL, 32'h0000_0001, 4'b1101);
    expect_register(CONTROL, 32'hffff_ffff, BIT_ORDER | 32'h1, "bit_order kept without byte 1");
    axi_write_strobe(CONTROL, 32'h0000_fe00, 4'b0010);
    expect_register(CONTROL, 32'hffff_ffff, 32'h1, "bit_order cleared by byte 1");
    axi_write_strobe(CONTROL, 32'hffff_01fe, 4'b0010);
    expect_register(CONTROL, 32'hffff_ffff, BIT_ORDER | 32'h1, "bit_order set by byte 1 alone");
    axi_write(CONTROL, 32'h1);
    expect_register(CONTROL, 32'hffff_ffff, 32'h1, "bit_order cleared");

    // A read and a write on one address, presented together
    fork
      axi_write(DSK_DELAY, 32'h0000_0456);
      axi_read(DSK_DELAY, read_value);
    join
    write_cycle = write_accept_cycle;
    read_cycle = read_accept_cycle;
    if (read_cycle <= write_cycle && read_value != 32'h0fff) begin
      error($sformatf("read accepted with or before the write returned %08x", read_value));
    end
    if (read_cycle > write_cycle && read_value != 32'h0456) begin
      error($sformatf("read accepted after the write returned %08x", read_value));
    end
    expect_register(DSK_DELAY, 32'hffff_ffff, 32'h0000_0456, "DSK_DELAY after the pair");

    // Read data held while rready is low
    axi_read_held(ID, value, 5);
    if (value != ID_VALUE) begin
      error($sformatf("held read of ID gave %08x", value));
    end

    // No second write is accepted while the first response waits for bready
    @(negedge cfg_clk_out);
    s_axi_awaddr = DSK_DELAY;
    s_axi_wdata = 32'h0000_0800;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    repeat (AXI_TIMEOUT) begin
      if (s_axi_awready) break;
      @(negedge cfg_clk_out);
    end
    @(negedge cfg_clk_out);
    s_axi_awaddr = LANE_CFG;
    s_axi_wdata = 32'h0001_0001;
    repeat (6) begin
      if (!s_axi_bvalid) begin
        @(negedge cfg_clk_out);
        continue;
      end
      if (s_axi_awready || s_axi_wready) begin
        error("second write accepted before the first response was taken");
      end
      @(negedge cfg_clk_out);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) @(negedge cfg_clk_out);
    @(negedge cfg_clk_out);
    s_axi_bready = 1'b0;
    expect_register(DSK_DELAY, 32'hffff_ffff, 32'h0000_0800, "DSK_DELAY restored");
    expect_register(LANE_CFG, 32'hffff_ffff, 32'h0, "second write dropped");
  endtask

  // RESET OF EACH DOMAIN ALONE
  task automatic count_cfg_edges(real span_ns, string what);
    longint edges_before = cfg_cycle;
    #(span_ns);
    if (cfg_cycle - edges_before < longint'(span_ns / (4.0 * core_period))) begin
      error($sformatf("%s: cfg_clk_out stopped", what));
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [11:0] delay_2;
    logic [11:0] delay_8;
    longint      first_edge;

    // Registers while the rx domain is held in reset
    load_case(0);
    power_on(0);
    check_registers();
    release_rx();
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "resets lock");
    check_delays(0, "resets lock");
    wait_good_frames(1, 8 * FRAME_NS, "resets framing");

    // Rx reset after two writes: lanes 2 and 8 go manual at their own delays.
    delay_2 = expected_delay(0, 2)[11:0];
    delay_8 = expected_delay(0, 8)[11:0];
    axi_write(LANE_CFG + 12'h008, {15'd0, 1'b1, 4'd0, delay_2});
    axi_write(LANE_CFG + 12'h020, {15'd0, 1'b1, 4'd0, delay_8});
    hold_locked(10'h3ff, 1, "manual lanes");
    u_checker.tolerate(1);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    count_cfg_edges(60.0, "rx reset");
    expect_register(RX_STATUS, 32'hffff_ffff, RESET_FLAG, "RX_STATUS during rx reset");
    expect_register(LANE_DELAY + 12'h008, 32'hffff_ffff, 32'h0, "LANE_DELAY during rx reset");
    expect_register(ID, 32'hffff_ffff, ID_VALUE, "ID during rx reset");
    expect_register(LANE_CFG + 12'h008, 32'hffff_ffff, {15'd0, 1'b1, 4'd0, delay_2}, "LANE_CFG during rx reset");
    release_rx();
    @(posedge cfg_clk_out);
    axi_read(RX_STATUS, value);
    if (value != RESET_FLAG && (value[31] || value[16] || (value[9:0] & ~10'h104) != 0)) begin
      error($sformatf("first read after rx reset: RX_STATUS %08x", value));
    end
    // The manual lanes report lock from the resent configuration, long before
    // any search could finish.
    wait_register(RX_STATUS, 32'h8000_03ff, 32'h0000_0104, 200.0, "manual lanes after rx reset");
    expect_register(LANE_DELAY + 12'h020, 32'hffff_ffff, {15'd0, 1'b1, 4'd0, delay_8}, "manual lane 8");
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "lock after rx reset");
    check_delays(0, "after rx reset");
    wait_good_frames(1, 10 * FRAME_NS, "framing after rx reset");

    // Core reset alone, with the registers polled throughout
    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
    expect_core_events(32'h0, "before core reset");
    u_checker.mode = u_checker.TOLERANT;
    u_checker.check_structure = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    count_cfg_edges(40.0, "core reset");
    if (out_valid) begin
      error("out_valid high during core reset");
    end
    expect_register(CORE_STATUS, 32'hffff_ffff, RESET_FLAG, "CORE_STATUS during core reset");
    expect_register(RX_STATUS, ALL_LOCKED, ALL_LOCKED, "RX_STATUS during core reset");
    expect_register(ID, 32'hffff_ffff, ID_VALUE, "ID during core reset");
    repeat (20) begin
      @(posedge core_clk);
      if (out_valid) begin
        error("out_valid high during core reset");
      end
    end
    core_rst_n = 1'b1;
    u_checker.restart_structure();
    u_checker.check_structure = 1'b1;
    @(posedge cfg_clk_out);
    axi_read(CORE_STATUS, value);
    if (value != RESET_FLAG && value != 32'h0) begin
      error($sformatf("first read after core reset: CORE_STATUS %08x", value));
    end
    wait_good_frames(1, 8 * FRAME_NS, "framing after core reset");
    expect_core_events(FRAME_FOUND, "after core reset");
    expect_events(32'h0, LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW, "after core reset");
    check_delays(0, "after core reset");

    // Cfg reset while a new D crosses to the rx domain; D must return to 2,048
    // on both sides. A request held during the reset must not be accepted.
    u_checker.tolerate(1);
    axi_write(DSK_DELAY, 32'h0000_08fc);
    assert_cfg_reset();
    @(negedge cfg_clk_out);
    s_axi_araddr = ID;
    s_axi_arvalid = 1'b1;
    count_cfg_edges(40.0, "cfg reset");
    s_axi_arvalid = 1'b0;
    release_cfg_reset();
    @(posedge cfg_clk_out);
    first_edge = cfg_cycle;
    expect_register(DSK_DELAY, 32'hffff_ffff, 32'h800, "first read after cfg reset");
    if (read_accept_cycle - first_edge > 8) begin
      error($sformatf("first read after cfg reset accepted %0d cycles after the first edge", read_accept_cycle - first_edge));
    end
    expect_core_events(32'h0, "after cfg reset");
    expect_register(LANE_CFG + 12'h008, 32'hffff_ffff, 32'h0, "LANE_CFG after cfg reset");
    wait_locked(10'h3ff, 2 * LOCK_TIMEOUT_NS, "lock after cfg reset");
    check_delays(0, "after cfg reset");
    expect_events(32'h0, LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW, "after cfg reset");
    wait_good_frames(1, 10 * FRAME_NS, "framing after cfg reset");
    order_resets();
  endtask

  // FRAMER LOSS AND REGAIN, MULTIFRAME, FIFO OVERFLOW
  task automatic run_framer();
    logic [31:0] value;
    longint      first;
    bit          saw_out_of_frame = 1'b0;
    bit          saw_mf_unlocked = 1'b0;
    real         nominal_period;

    mfas_base = 100;
    bring_up(0, 1'b0);
    wait_good_frames(2, 10 * FRAME_NS, "framer framing");
    expect_core_events(FRAME_FOUND, "framer framing");

    // Scheduled FAS and MFAS errors, with the expected output from the model
    first = u_source.current_frame() + 2;
    for (int row = 0; row < SCHEDULE_ROWS; row++) begin
      int slot = int'((first + row) % MAX_FRAMES);
      fas_error[slot] = framer_schedule[row][63:16];
      mfas_error[slot] = framer_schedule[row][15:8];
      frame_expect[slot] = int'(framer_schedule[row][7:4]);
      mfas_mode[slot] = int'(framer_schedule[row][3:0]);
    end
    while (u_checker.last_frame < first + SCHEDULE_ROWS) begin
      axi_read(CORE_STATUS, value);
      saw_out_of_frame |= !value[0];
      saw_mf_unlocked |= !value[1];
      if (u_source.current_frame() > first + SCHEDULE_ROWS + 4) begin
        fail_now("framer schedule: output stopped");
      end
    end
    if (!saw_out_of_frame || !saw_mf_unlocked) begin
      error($sformatf("framer schedule: out of frame seen %0d, out of multiframe seen %0d",
                      saw_out_of_frame, saw_mf_unlocked));
    end
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "after schedule");
    expect_core_events(FRAME_LOST | FRAME_FOUND, "after schedule");
    expect_events(32'h0, RX_EVENT_BITS, "after schedule");

    // A slow core clock lets the FIFO overflow; the framer must lose the frame
    // and find it again once the clock is back.
    u_checker.tolerate(1);
    nominal_period = core_period;
    core_period = 1.6 * nominal_period;
    wait_register(RX_EVENTS, FIFO_OVERFLOW, FIFO_OVERFLOW, 4000.0, "overflow");
    #500;
    core_period = nominal_period;

    // Overflow events still on their way through the snapshot are cleared
    // only once the FIFO has drained.
    #300;
    axi_write(RX_EVENTS, FIFO_OVERFLOW);
    wait_good_frames(1, 12 * FRAME_NS, "framing after overflow");
    expect_core_events(FRAME_LOST | FRAME_FOUND, "after overflow");
    hold_locked(10'h3ff, 1, "after overflow");
    expect_events(32'h0, RX_EVENT_BITS, "after overflow");
    fas_positions();
    pin_to_fifo_both_orders();
  endtask

  // FAS AT MANY POSITIONS
  // When frames start on lane k, the FAS starts on a bit 10i + k of a FIFO
  // word, and the gearbox moves each FIFO word by 32 bits against the last,
  // so only the 64 positions of a word with the parity of k can carry it.
  // Manual delays 0 to 63 bits longer than the found ones step through
  // those 64, and a core reset after each step starts the search at once.
  // Each reset ends in the same rx cycle of four, so that the gearbox phase
  // moves with the delays. The reset also ends 0.2 to 0.4 of a period before
  // a rising edge of core_clk. Otherwise the gearbox can start one FIFO word
  // apart from one reset to the next, and a step repeats a position.
  real core_rise_time = 0.0;

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
  end

  task automatic fas_positions();
    real since_rise;
    for (int extra = 0; extra < 64; extra++) begin
      string what = $sformatf("delays %0d bits longer", extra);
      for (int lane = 0; lane < 10; lane++) begin
        axi_write(LANE_CFG + 12'(4 * lane), {15'd0, 1'b1, 4'd0, expected_delay(0, lane)[11:0] + 12'(extra)});
      end
      u_checker.tolerate(MAX_FRAMES);
      u_checker.check_structure = 1'b0;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (4) @(negedge core_clk);
      do begin
        @(negedge rx_clk);
        since_rise = $realtime - core_rise_time;
      end while (u_source.cycle % 4 != 0
                 || since_rise < 0.6 * core_period || since_rise > 0.8 * core_period);
      core_rst_n = 1'b1;
      u_checker.restart_structure();
      u_checker.check_structure = 1'b1;
      wait_register(CORE_STATUS, IN_FRAME, IN_FRAME, 3 * FRAME_NS, what);
    end
    wait_good_frames(1, 4 * FRAME_NS, "framing at the last position");

    u_checker.tolerate(MAX_FRAMES);
    for (int lane = 0; lane < 10; lane++) begin
      axi_write(LANE_CFG + 12'(4 * lane), 32'h0);
    end
    wait_delays(0, LOCK_TIMEOUT_NS, "after the FAS positions");
    u_checker.check_structure = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    u_checker.restart_structure();
    u_checker.check_structure = 1'b1;
    wait_good_frames(1, 4 * FRAME_NS, "framing after the FAS positions");
    expect_events(32'h0, RX_EVENT_BITS, "after the FAS positions");
  endtask

  // PIN TO FIFO LATENCY
  // The FIFO write is not at a port, so the bench finds it in the output
  // stream. The rx clock stops, the core empties the FIFO, and the core clock
  // stops too. The rx side then writes the FIFO on its next eight edges and
  // drops every later word until the core clock runs again. The output is
  // unbroken to the end of the eighth word, so the first wrong bit of each
  // lane gives the lane bits of a word written on a known edge.
  localparam int PIN_TO_FIFO_CYCLES = 12;       // P of the specification
  localparam int FIFO_WORDS = 8;
  localparam int ALIGNED_ARRIVAL = 4100;        // s_k + d_k of every lane

  bit     watch_armed = 1'b0;
  longint watch_frame = -1;
  int     watch_word = 0;
  longint first_wrong [10];                     // lane bit of each lane's first wrong bit
  int     lanes_wrong = 0;

  function automatic longint frame_of_key(logic [127:0] data);
    longint found = -1;
    longint current = u_source.current_frame();
    for (longint candidate = current + 1; candidate >= current - 8; candidate--) begin
      if (candidate >= 0 && frame_key(int'(candidate)) == key_of_first_word(data)) begin
        found = candidate;
      end
    end
    return found;
  endfunction

  always @(posedge core_clk) begin
    if (out_valid) begin
      if (out_sof) begin
        watch_frame = frame_of_key(out_data);
        watch_word = 0;
      end
      if (watch_armed && watch_frame >= 0 && watch_word < FRAME_WORDS && lanes_wrong < 10) begin
        logic [127:0] wrong;
        longint       stream_bit;
        int           lane;
        wrong = out_data ^ rx_word(int'(watch_frame), watch_word);
        for (int position = 0; position < 128; position++) begin
          stream_bit = watch_frame * FRAME_BITS + 128 * watch_word + position;
          lane = int'(stream_bit % 10);
          if (wrong[127 - position] && first_wrong[lane] < 0) begin
            first_wrong[lane] = stream_bit / 10;
            lanes_wrong++;
          end
        end
      end
      watch_word++;
    end
  end

  // Raises worst to the largest latency of the ten lanes, in rx cycles beyond the delay.
  task automatic stop_fifo(int delays [10], int phase, string what, inout int worst);
    longint last_edge;
    real    limit;

    // Framing from a core reset
    u_checker.check_structure = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    u_checker.restart_structure();
    u_checker.check_structure = 1'b1;
    watch_frame = -1;
    wait_register(CORE_STATUS, IN_FRAME, IN_FRAME, 3 * FRAME_NS, what);
    limit = $realtime + FRAME_NS;
    while (watch_frame < 0) begin
      #10;
      if ($realtime > limit) begin
        fail_now($sformatf("%s: no start of frame with a known key", what));
      end
    end
    #100;

    foreach (first_wrong[lane]) begin
      first_wrong[lane] = -1;
    end
    lanes_wrong = 0;
    watch_armed = 1'b1;
    do @(posedge rx_clk); while (u_source.cycle % 4 != phase);
    last_edge = u_source.cycle;
    rx_stopped = 1'b1;
    #60;
    core_stopped = 1'b1;
    #2;
    rx_stopped = 1'b0;
    repeat (3 * FIFO_WORDS) @(posedge rx_clk);
    core_stopped = 1'b0;
    limit = $realtime + 200.0;
    while (lanes_wrong < 10) begin
      #10;
      if ($realtime > limit) begin
        fail_now($sformatf("%s: only %0d lanes changed after the dropped words", what, lanes_wrong));
      end
    end
    watch_armed = 1'b0;

    // The last word kept was written on edge last_edge + 8 and holds lane
    // bits t .. t + 15 with t = 16 (edge - P + 1) - s_k - d_k.
    for (int lane = 0; lane < 10; lane++) begin
      longint boundary = first_wrong[lane] - (first_wrong[lane] + ALIGNED_ARRIVAL) % 16;
      longint cycles = last_edge + FIFO_WORDS + 2 - (boundary + ALIGNED_ARRIVAL) / 16;
      if (cycles != PIN_TO_FIFO_CYCLES) begin
        error($sformatf("%s, edge %0d: lane %0d at delay %0d reaches the FIFO %0d rx cycles after its pins, expected %0d",
                        what, last_edge, lane, delays[lane], cycles, PIN_TO_FIFO_CYCLES));
      end
      worst = int'(cycles) > worst ? int'(cycles) : worst;
    end
  endtask

  // Every lane at the same delay, 0 and then 4,095 bits, and then each at
  // its own fine offset. Each is stopped at all four phases of the word.
  function automatic int fine_delay(int lane);
    return 64 * lane + 16 * (lane % 4) + (3 * lane + 1) % 16;
  endfunction

  task automatic pin_to_fifo(string order_name, inout int worst);
    int delays [10];

    u_checker.tolerate(MAX_FRAMES);
    for (int step = 0; step < 3; step++) begin
      string what;
      for (int lane = 0; lane < 10; lane++) begin
        delays[lane] = step == 0 ? 0 : step == 1 ? 4095 : fine_delay(lane);
        u_source.arrival[lane] = ALIGNED_ARRIVAL - delays[lane];
        axi_write(LANE_CFG + 12'(4 * lane), {15'd0, 1'b1, 4'd0, 12'(delays[lane])});
      end
      what = {step == 2 ? "fine offsets" : $sformatf("delay %0d", delays[0]), order_name};
      wait_register(LANE_DELAY + 12'h024, 32'hffff_ffff, {15'd0, 1'b1, 4'd0, 12'(delays[9])}, 200.0, what);
      repeat (400) @(posedge rx_clk);
      for (int phase = 0; phase < 4; phase++) begin
        stop_fifo(delays, phase, what, worst);
      end
      $display("note %0.1f ns: %s: pin to FIFO checked at four phases on every lane", $realtime, what);
    end
    axi_write(RX_EVENTS, RX_EVENT_BITS);
  endtask

  // Manual lanes keep their delays through a change of order, so with the
  // source switching on edge C the output stays correct.
  task automatic pin_to_fifo_both_orders();
    int worst = 0;
    int cycles;

    pin_to_fifo("", worst);
    reframe("framing before bit 15 earliest");

    // The take on edge C at several phases of rx_clk against cfg_clk
    for (int trial = 0; trial < ORDER_TRIALS; trial++) begin
      repeat (3 * trial + 1) @(posedge rx_clk);
      change_order(1'b1, 10'h3ff, $sformatf("manual lanes, order 0 to 1, trial %0d", trial), cycles);
      repeat (5 * trial + 2) @(posedge rx_clk);
      change_order(1'b0, 10'h3ff, $sformatf("manual lanes, order 1 to 0, trial %0d", trial), cycles);
    end
    change_order(1'b1, 10'h3ff, "manual lanes, order 0 to 1", cycles);
    check_fine_delays("manual lanes, order 0 to 1");
    hold_locked(10'h3ff, 1, "manual lanes, order 0 to 1");

    pin_to_fifo(", bit 15 earliest", worst);
    reframe("framing before bit 0 earliest");
    change_order(1'b0, 10'h3ff, "manual lanes, order 1 to 0", cycles);
    check_fine_delays("manual lanes, order 1 to 0");
    hold_locked(10'h3ff, 1, "manual lanes, order 1 to 0");
    $display("FIGURE pin_to_fifo_cycles %0d", worst);
  endtask

  task automatic check_fine_delays(string what);
    for (int lane = 0; lane < 10; lane++) begin
      expect_register(LANE_DELAY + 12'(4 * lane), 32'hffff_ffff, {15'd0, 1'b1, 4'd0, 12'(fine_delay(lane))},
                      $sformatf("%s lane %0d", what, lane));
    end
  endtask

  // FAS AT THE ODD POSITIONS
  // The source skips 77 stream bits, so frames start on lane 3 and the FAS
  // reaches the framer only at odd positions.
  localparam int ODD_STREAM_OFFSET = 77;

  task automatic run_fas_odd();
    bring_up(0, 1'b0);
    wait_good_frames(2, 10 * FRAME_NS, "odd framing");
    expect_core_events(FRAME_FOUND, "odd framing");
    hold_locked(10'h3ff, 2, "odd framing");
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "odd framing");

    fas_positions();

    // Framing at the found delays
    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
    hold_locked(10'h3ff, 2, "odd framing at the found delays");
    check_delays(0, "odd framing at the found delays");
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "odd framing at the found delays");
    expect_core_events(32'h0, "odd framing at the found delays");
    expect_events(32'h0, RX_EVENT_BITS, "odd framing at the found delays");
  endtask

  // MONITOR: ONE LANE AT A TIME, MANUAL LANES
  task automatic run_monitor_lane();
    logic [31:0] value;
    bit          saw_dropped;
    longint      start;

    bring_up(0, 1'b0);
    wait_good_frames(1, 8 * FRAME_NS, "monitor framing");
    single_bit_errors();

    // Lane 4 jumps by 333 bits and is searched again alone.
    u_checker.tolerate(1);
    load_case(9);
    saw_dropped = 1'b0;
    do begin
      axi_read(RX_STATUS, value);
      if ((value[9:0] | 10'h010) != 10'h3ff || !value[16]) begin
        fail_now($sformatf("lane 4 jump: RX_STATUS %08x", value));
      end
      saw_dropped |= !value[4];
    end while (!(saw_dropped && value[4]));
    check_delays(9, "lane 4 jump");
    expect_events(32'h0001_0000 << 4, RX_EVENT_BITS, "lane 4 jump");
    wait_good_frames(1, 10 * FRAME_NS, "framing after lane 4 jump");

    // Lane 6 moves outside the window: dropped, then every search fails.
    u_checker.tolerate(1);
    load_case(12);
    wait_register(RX_EVENTS, 32'h0000_0040, 32'h0000_0040, LOCK_TIMEOUT_NS, "lane 6 search_failed");
    expect_register(RX_EVENTS, RX_EVENT_BITS, 32'h0040_0040, "lane 6 outside");

    // Strobed clears of lane_dropped in byte 2
    axi_write_strobe(RX_EVENTS, 32'hffff_ffff, 4'b1011);
    expect_register(RX_EVENTS, LANE_DROPPED, 32'h0040_0000, "lane_dropped kept without byte 2");
    axi_write_strobe(RX_EVENTS, 32'hffff_ffff, 4'b0100);
    expect_register(RX_EVENTS, LANE_DROPPED, 32'h0, "lane_dropped cleared with byte 2");
    wait_register(RX_EVENTS, 32'h0000_0040, 32'h0000_0040, LOCK_TIMEOUT_NS, "lane 6 fails again");
    expect_register(RX_STATUS, ALL_LOCKED, ALL_LOCKED & ~32'h40, "lane 6 outside");
    check_delays(12, "lane 6 outside");
    wait_register(CORE_STATUS, IN_FRAME, 32'h0, 8 * FRAME_NS, "out of frame with lane 6 outside");
    load_case(0);
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "lane 6 back");
    check_delays(0, "lane 6 back");
    axi_write(RX_EVENTS, RX_EVENT_BITS);
    wait_good_frames(1, 10 * FRAME_NS, "framing after lane 6");

    // Manual lane 1 with a wrong delay: reported locked, not monitored.
    u_checker.tolerate(1);
    axi_write(LANE_CFG + 12'h004, {15'd0, 1'b1, 4'd0, expected_delay(0, 1)[11:0] + 12'd5});
    #(4 * FRAME_NS);
    expect_register(LANE_DELAY + 12'h004, 32'hffff_ffff, {15'd0, 1'b1, 4'd0, expected_delay(0, 1)[11:0] + 12'd5}, "manual lane 1");
    expect_register(RX_STATUS, ALL_LOCKED, ALL_LOCKED, "manual lane 1");
    expect_events(32'h0, LANE_DROPPED | SEARCH_FAILED, "manual lane 1");

    // Clearing manual leaves the lane unlocked, so it is searched again.
    axi_write(LANE_CFG + 12'h004, 32'h0);
    saw_dropped = 1'b0;
    do begin
      axi_read(RX_STATUS, value);
      saw_dropped |= !value[1];
      if ((value[9:0] | 10'h002) != 10'h3ff) begin
        fail_now($sformatf("manual lane 1 cleared: RX_STATUS %08x", value));
      end
    end while (!(saw_dropped && value[1]));
    check_delays(0, "manual lane 1 cleared");
    expect_events(32'h0, LANE_DROPPED | SEARCH_FAILED | GLOBAL_SEARCH, "manual lane 1 cleared");
    wait_good_frames(1, 10 * FRAME_NS, "framing after manual lane");

    // Lane 4 is the only monitored lane, so its mismatches are never a
    // deskew-lane fault: it is dropped after four frames.
    for (int lane = 0; lane < 10; lane++) begin
      if (lane != 4) begin
        axi_write(LANE_CFG + 12'(4 * lane), {15'd0, 1'b1, 4'd0, expected_delay(0, lane)[11:0]});
      end
    end
    hold_locked(10'h3ff, 1, "one lane monitored");
    expect_events(32'h0, RX_EVENT_BITS, "one lane monitored");
    u_checker.tolerate(1);
    load_case(9);
    start = u_source.cycle;
    do begin
      axi_read(RX_STATUS, value);
      if ((value & ALL_LOCKED) != (ALL_LOCKED & ~32'h10) && (value & ALL_LOCKED) != ALL_LOCKED) begin
        fail_now($sformatf("one lane monitored: RX_STATUS %08x", value));
      end
      if (u_source.cycle - start > 16 * DSK_FRAME_WORDS) begin
        fail_now("one lane monitored: lane 4 not dropped within 16 frames");
      end
    end while (value[4]);
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "one lane monitored");
    check_delays(9, "one lane monitored");
    expect_events(32'h0001_0000 << 4, RX_EVENT_BITS, "one lane monitored");
    wait_good_frames(1, 10 * FRAME_NS, "framing with one lane monitored");
  endtask

  // MONITOR: SINGLE-BIT ERRORS IN THE DESKEW SAMPLES
  task automatic corrupt_samples(logic [9:0] lanes, int frames, int base);
    u_source.flip_lanes = lanes;
    u_source.flip_frames = frames;
    u_source.flip_base = base;
    u_source.flip_first = u_source.current_dsk_frame() + 2;
  endtask

  // The corrupted frames reach the monitor after the deskew lane's arrival
  // and D, so the wait counts those bits too.
  function automatic longint corrupted_judged_frame();
    return u_source.flip_first + 32 + (u_source.dsk_arrival + 4095) / (16 * DSK_FRAME_WORDS) + 3;
  endfunction

  task automatic wait_corrupted_judged();
    longint judged = corrupted_judged_frame();
    while (u_source.current_dsk_frame() < judged) begin
      #100;
    end
  endtask

  // Polls RX_STATUS until the given lanes have been dropped and found again,
  // while every other lane and the deskew framer stay locked.
  task automatic expect_drops(logic [9:0] lanes, string what);
    logic [31:0] value;
    logic [9:0]  seen = '0;
    real         limit = $realtime + LOCK_TIMEOUT_NS;
    do begin
      axi_read(RX_STATUS, value);
      if ((value[9:0] | lanes) != 10'h3ff || !value[16]) begin
        fail_now($sformatf("%s: RX_STATUS %08x, only lanes %03x may unlock", what, value, lanes));
      end
      if ($realtime > limit) begin
        fail_now($sformatf("%s: RX_STATUS %08x, lanes %03x seen unlocked", what, value, seen));
      end
      seen |= ~value[9:0];
    end while (seen == '0 || value[9:0] != 10'h3ff);
    check_delays(0, what);
    expect_events({6'd0, lanes, 16'd0}, RX_EVENT_BITS, what);
  endtask

  task automatic single_bit_errors();
    logic [31:0] value;
    int          offsets;
    longint      refail_cycles;
    longint      start;

    // Three mismatches, a match and three more: the match clears each count.
    corrupt_samples(10'h155, 7'b1110111, 0);
    wait_corrupted_judged();
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, "counts cleared by a match");
    expect_events(32'h0, RX_EVENT_BITS, "counts cleared by a match");

    // Four frames in a row with one wrong bit drop the lane. Over four groups
    // every lane sees a wrong bit at sixteen consecutive places of its sample.
    for (int group = 0; group < 4; group++) begin
      for (int half = 0; half < 2; half++) begin
        logic [9:0] lanes = half == 0 ? 10'h155 : 10'h2aa;
        string      what = $sformatf("bits %0d to %0d, lanes %03x", 4 * group, 4 * group + 3, lanes);
        u_checker.tolerate(MAX_FRAMES);
        corrupt_samples(lanes, 4'b1111, 4 * group);
        expect_drops(lanes, what);

        // A whole good frame also outlasts the monitor's hold-off.
        wait_good_frames(1, 4 * FRAME_NS, what);
      end
    end

    // Lane 0 moves outside the window. Its search_failed must come back after
    // every failed search: a refill, an arm, the freeze and a search.
    axi_read(CAPABILITY, value);
    offsets = value[5:0] == 0 ? 8 : int'(value[5:0]);
    refail_cycles = 256 + 2 * DSK_FRAME_WORDS + 256 + 4096 / offsets + 16 + 64;
    u_checker.tolerate(1);
    load_case(16);
    wait_register(RX_EVENTS, 32'h0000_0001, 32'h0000_0001, LOCK_TIMEOUT_NS, "lane 0 search_failed");
    expect_register(RX_EVENTS, RX_EVENT_BITS, 32'h0001_0001, "lane 0 outside");
    for (int attempt = 0; attempt < 3; attempt++) begin
      axi_write(RX_EVENTS, RX_EVENT_BITS);
      start = u_source.cycle;
      do begin
        axi_read(RX_EVENTS, value);
        if (u_source.cycle - start > refail_cycles) begin
          fail_now($sformatf("lane 0 outside: no search_failed within %0d rx cycles, attempt %0d", refail_cycles, attempt));
        end
      end while (!value[0]);
      if ((value & RX_EVENT_BITS) != 32'h0000_0001) begin
        error($sformatf("lane 0 outside: RX_EVENTS %08x, attempt %0d", value, attempt));
      end
    end
    expect_register(RX_STATUS, ALL_LOCKED, ALL_LOCKED & ~32'h1, "lane 0 outside");
    check_delays(16, "lane 0 outside");
    load_case(0);
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "lane 0 back");
    check_delays(0, "lane 0 back");
    axi_write(RX_EVENTS, RX_EVENT_BITS);
    wait_good_frames(1, 10 * FRAME_NS, "framing after lane 0");
    hold_locked(10'h3ff, 1, "lane 0 back");
    expect_events(32'h0, RX_EVENT_BITS, "lane 0 back");
  endtask

  // MONITOR: TWO LANES MONITORED
  // Lanes 0 and 9, the first and last samples of a deskew frame, are the
  // only monitored lanes. A frame in which both mismatch is a deskew-lane
  // fault, as it would be with all ten.
  task automatic run_monitor_pair();
    localparam logic [9:0] PAIR = 10'h201;
    logic [31:0] value;
    longint      judged;

    bring_up(0, 1'b0);
    wait_good_frames(1, 8 * FRAME_NS, "pair framing");
    for (int lane = 1; lane < 9; lane++) begin
      axi_write(LANE_CFG + 12'(4 * lane), {15'd0, 1'b1, 4'd0, expected_delay(0, lane)[11:0]});
    end
    hold_locked(10'h3ff, 1, "two lanes monitored");
    expect_events(32'h0, RX_EVENT_BITS, "two lanes monitored");

    // Both lanes wrong in 31 frames in a row. No count rises, and the fault
    // count stops one short of 32.
    corrupt_samples(PAIR, 32'h7fff_ffff, 0);
    judged = corrupted_judged_frame();
    while (u_source.current_dsk_frame() < judged) begin
      axi_read(RX_STATUS, value);
      if ((value & ALL_LOCKED) != ALL_LOCKED) begin
        fail_now($sformatf("pair faults: RX_STATUS %08x", value));
      end
    end
    expect_events(32'h0, RX_EVENT_BITS, "pair faults");
    hold_locked(10'h3ff, 1, "after pair faults");
    check_delays(0, "after pair faults");

    // Lane 9 alone wrong
    u_checker.tolerate(MAX_FRAMES);
    corrupt_samples(10'h200, 4'b1111, 16);
    expect_drops(10'h200, "lane 9 alone");
    wait_good_frames(1, 4 * FRAME_NS, "lane 9 alone");
    hold_locked(10'h3ff, 1, "lane 9 back");

    // Both lanes wrong in 32 frames in a row
    u_checker.tolerate(MAX_FRAMES);
    corrupt_samples(PAIR, 32'hffff_ffff, 32);
    judged = corrupted_judged_frame();
    do begin
      axi_read(RX_STATUS, value);
      if (!value[16]) begin
        fail_now($sformatf("pair fault limit: RX_STATUS %08x, deskew framer out of lock", value));
      end
      if (u_source.current_dsk_frame() > judged) begin
        fail_now($sformatf("pair fault limit: RX_STATUS %08x, no global search", value));
      end
    end while ((value[9:0] & PAIR) == PAIR);
    if ((value[9:0] & PAIR) != 10'h000) begin
      error($sformatf("pair fault limit: RX_STATUS %08x, expected lanes 0 and 9 unlocked together", value));
    end
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "pair fault limit");
    check_delays(0, "pair fault limit");
    expect_events(GLOBAL_SEARCH, SEARCH_FAILED | LANE_DROPPED | GLOBAL_SEARCH | DSK_LOCK_LOST, "pair fault limit");
    wait_good_frames(1, 10 * FRAME_NS, "framing after the pair fault limit");
    hold_locked(10'h3ff, 1, "after the pair fault limit");
    expect_events(32'h0, RX_EVENT_BITS, "after the pair fault limit");
  endtask

  // MONITOR: GLOBAL SEARCHES
  // After a common jump every lane must stay locked until 32 faulty frames
  // have passed, and then all must be unlocked together.
  task automatic wait_global(int index, string what);
    logic [31:0] value;
    longint      start = u_source.cycle;
    do begin
      axi_read(RX_STATUS, value);
      if (u_source.cycle - start > 4000) begin
        fail_now($sformatf("%s: no global search", what));
      end
    end while (value[9:0] == 10'h3ff);
    if (value[9:0] != 10'h000) begin
      error($sformatf("%s: RX_STATUS %08x, expected every lane unlocked", what, value));
    end
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, what);
    check_delays(index, what);
  endtask

  task automatic wait_delays(int index, real timeout_ns, string what);
    logic [31:0] value;
    logic [15:0] delay;
    real         limit = $realtime + timeout_ns;
    int          lane = 0;
    while (lane < 10) begin
      delay = expected_delay(index, lane);
      axi_read(LANE_DELAY + 12'(4 * lane), value);
      if (value == {15'd0, 1'b1, 4'd0, delay[11:0]}) begin
        lane++;
      end else if ($realtime > limit) begin
        fail_now($sformatf("%s: lane %0d reads %08x, waiting for delay %0d and lock", what, lane, value, delay));
      end
    end
  endtask

  // Every lane, the deskew lane included, carries noise for twelve deskew
  // frames and comes back with the arrivals of the case. The lanes may be
  // found again by a global search or dropped and searched one at a time,
  // so only the outcome is checked.
  task automatic signal_loss(int index, string what);
    logic [31:0] value;
    longint      first = u_source.cycle + 8;
    longint      last = first + 12 * DSK_FRAME_WORDS - 1;
    bit          saw_unlocked = 1'b0;

    u_checker.tolerate(2);
    u_source.outage_first = first;
    u_source.outage_last = last;
    wait (u_source.cycle >= (first + last) / 2);
    load_case(index);
    while (u_source.cycle <= last) begin
      axi_read(RX_STATUS, value);
      saw_unlocked |= !value[16];
    end
    if (!saw_unlocked) begin
      error($sformatf("%s: deskew framer still locked at the end of the loss", what));
    end

    wait_delays(index, 2 * LOCK_TIMEOUT_NS, what);
    check_delays(index, what);
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, what);
    axi_read(RX_EVENTS, value);
    $display("note %0.1f ns: %s: locked again %0d rx cycles after the loss, RX_EVENTS %08x",
             $realtime, what, u_source.cycle - last, value);
    expect_events(DSK_LOCK_LOST, DSK_LOCK_LOST | FIFO_OVERFLOW, what);
    wait_good_frames(2, 12 * FRAME_NS, what);
    hold_locked(10'h3ff, 2, what);
    expect_events(32'h0, RX_EVENT_BITS, $sformatf("%s, settled", what));
  endtask

  task automatic run_monitor_global();
    logic [31:0] value;
    longint      start;

    bring_up(0, 1'b0);
    wait_good_frames(1, 8 * FRAME_NS, "global framing");

    // The deskew lane alone jumps. The output stays correct until the fault
    // count runs out, so the checker must not turn strict on those frames.
    u_checker.tolerate(MAX_FRAMES);
    load_case(10);
    wait_global(10, "deskew jump");
    expect_events(GLOBAL_SEARCH | DSK_LOCK_LOST, LANE_DROPPED | GLOBAL_SEARCH | DSK_LOCK_LOST, "deskew jump");

    // A new D starts a search of all lanes.
    axi_write(DSK_DELAY, {20'd0, case_dsk_delay(11)});
    load_case(11);
    wait_global(11, "new D");
    expect_events(GLOBAL_SEARCH, LANE_DROPPED | GLOBAL_SEARCH | DSK_LOCK_LOST, "new D");

    // Restart with searching disabled: no lane may lock until it is enabled.
    axi_write(CONTROL, 32'h2);
    expect_register(CONTROL, 32'hffff_ffff, 32'h0, "search disabled");
    start = u_source.cycle;
    while (u_source.cycle - start < 1500) begin
      axi_read(RX_STATUS, value);
      if (u_source.cycle - start > 100 && value[9:0] != 10'h000) begin
        fail_now($sformatf("search disabled: RX_STATUS %08x", value));
      end
    end
    expect_events(GLOBAL_SEARCH, RX_EVENT_BITS & ~FIFO_OVERFLOW, "search disabled");
    axi_write(CONTROL, 32'h1);
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "search enabled");
    check_delays(11, "search enabled");

    // CONTROL.restart alone
    axi_write(CONTROL, 32'h3);
    wait_global(11, "restart");
    expect_events(GLOBAL_SEARCH, RX_EVENT_BITS & ~FIFO_OVERFLOW, "restart");
    wait_good_frames(1, 10 * FRAME_NS, "framing after global searches");

    // Loss of signal: a common change of the data lanes, then new skews
    signal_loss(13, "loss with a common change");
    signal_loss(14, "loss with new skews");

    // All ten data lanes jump by 150 bits at one pin cycle. The change
    // reaches every lane's sample within three deskew frames, so no lane
    // counts four mismatches before every frame is a deskew-lane fault.
    u_checker.tolerate(1);
    load_case(15);
    start = u_source.cycle;
    do begin
      axi_read(RX_STATUS, value);
      if (u_source.cycle - start > 40 * DSK_FRAME_WORDS) begin
        fail_now($sformatf("common jump: RX_STATUS %08x 40 frames after the jump", value));
      end
    end while (value[9:0] == 10'h3ff);
    if (u_source.cycle - start < 31 * DSK_FRAME_WORDS) begin
      error($sformatf("common jump: lanes unlocked after %0d rx cycles, before 32 frames", u_source.cycle - start));
    end
    if (value[9:0] != 10'h000) begin
      error($sformatf("common jump: RX_STATUS %08x, expected every lane unlocked", value));
    end
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "common jump");
    check_delays(15, "common jump");
    expect_events(GLOBAL_SEARCH, SEARCH_FAILED | LANE_DROPPED | GLOBAL_SEARCH | DSK_LOCK_LOST, "common jump");
    wait_good_frames(1, 10 * FRAME_NS, "framing after the common jump");
  endtask

  // W1C RACE
  // Reads and W1C writes of CORE_EVENTS are offered in every cycle, so the
  // slave takes them in pairs as fast as it can. An event that meets a write
  // in the same cycle must survive, so every frame_found is seen by exactly
  // one read: a read that finds the bit set after it was clear, or after a
  // write since the previous read.
  bit          race_active = 1'b0;
  longint      race_read_edge;
  longint      race_previous_read_edge;
  bit          race_previous_bit;
  longint      race_write_edges [$];
  int          race_events;
  int          race_lone_writes;
  longint      race_seen_edge;
  longint      race_sof_edge;

  always @(negedge cfg_clk_out) begin
    if (race_active) begin
      longint edge_number = cfg_cycle + 1;
      if (s_axi_rvalid && s_axi_rready) begin
        bit cleared = 1'b0;
        foreach (race_write_edges[i]) begin
          cleared |= race_write_edges[i] >= race_previous_read_edge && race_write_edges[i] < race_read_edge;
        end
        if (s_axi_rdata[1] && (!race_previous_bit || cleared)) begin
          race_events++;
          race_seen_edge = race_read_edge;
        end
        race_previous_bit = s_axi_rdata[1];
        race_previous_read_edge = race_read_edge;
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        race_write_edges.push_back(edge_number);
        if (!(s_axi_arvalid && s_axi_arready)) begin
          race_lone_writes++;
        end
      end
      if (s_axi_arvalid && s_axi_arready) begin
        race_read_edge = edge_number;
      end
    end
  end

  task automatic race_attempt(int attempt);
    logic [31:0] value;
    real         limit;

    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
    u_checker.tolerate(1);
    u_checker.check_structure = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4 + attempt) @(negedge core_clk);
    core_rst_n = 1'b1;
    u_checker.restart_structure();
    u_checker.check_structure = 1'b1;
    limit = $realtime + 3 * FRAME_NS;
    fork
      begin
        do @(posedge core_clk); while (!(out_valid && out_sof));
        race_sof_edge = cfg_cycle;
      end
    join_none
    #(0.8 * FRAME_NS);

    race_events = 0;
    race_previous_bit = 1'b0;
    race_previous_read_edge = 0;
    race_read_edge = 0;
    race_write_edges.delete();
    @(negedge cfg_clk_out);
    s_axi_awaddr = CORE_EVENTS;
    s_axi_wdata = FRAME_FOUND;
    s_axi_wstrb = 4'b0001;
    s_axi_araddr = CORE_EVENTS;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    race_active = 1'b1;
    while (race_events == 0 && $realtime < limit) begin
      @(negedge cfg_clk_out);
    end
    repeat (32) @(negedge cfg_clk_out);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (4) @(negedge cfg_clk_out);
    race_active = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    axi_read(CORE_STATUS, value);
    if (race_events != 1) begin
      error($sformatf("W1C race %0d: frame_found seen %0d times, CORE_STATUS %08x", attempt, race_events, value));
    end
  endtask

  // REGISTER FIELDS, STROBES AND A JOINT RESET
  task automatic run_registers();
    logic [31:0] value;
    longint      first_edge;
    longint      accept_edge;
    longint      joint_edges;
    int          waited;
    logic [7:0]  phases;
    int          attempts;
    int          period = 8;

    bring_up(0, 1'b0);
    wait_good_frames(1, 8 * FRAME_NS, "registers framing");

    // Every field in use
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, "RX_STATUS locked");
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "CORE_STATUS in frame");
    expect_register(CORE_EVENTS, 32'hffff_ffff, FRAME_FOUND, "CORE_EVENTS after framing");
    expect_register(CONTROL, 32'hffff_ffff, 32'h1, "CONTROL");
    expect_register(DSK_DELAY, 32'hffff_ffff, 32'h800, "DSK_DELAY");
    expect_register(CAPABILITY, 32'hffff_ffc0, 32'h0, "CAPABILITY");
    check_delays(0, "registers");

    // Byte strobes
    axi_write_strobe(CORE_EVENTS, 32'hffff_ffff, 4'b1110);
    expect_register(CORE_EVENTS, 32'hffff_ffff, FRAME_FOUND, "CORE_EVENTS without byte 0");
    axi_write_strobe(CORE_EVENTS, 32'hffff_ffff, 4'b0000);
    expect_register(CORE_EVENTS, 32'hffff_ffff, FRAME_FOUND, "CORE_EVENTS without strobes");
    axi_write_strobe(CORE_EVENTS, 32'hffff_ffff, 4'b0001);
    expect_register(CORE_EVENTS, 32'hffff_ffff, 32'h0, "CORE_EVENTS byte 0");
    axi_write_strobe(CONTROL, 32'h0000_0002, 4'b1110);
    expect_register(CONTROL, 32'hffff_ffff, 32'h1, "CONTROL without byte 0");
    axi_write_strobe(CONTROL, 32'hffff_fffd, 4'b1101);
    expect_register(CONTROL, 32'hffff_ffff, 32'h1, "CONTROL without byte 1");
    axi_write_strobe(DSK_DELAY, 32'hffff_08ff, 4'b0010);
    expect_register(DSK_DELAY, 32'hffff_ffff, 32'h800, "DSK_DELAY byte 1");
    axi_write_strobe(LANE_CFG + 12'h00c, 32'h0001_0a5c, 4'b0010);
    expect_register(LANE_CFG + 12'h00c, 32'hffff_ffff, 32'h0000_0a00, "LANE_CFG byte 1");
    axi_write_strobe(LANE_CFG + 12'h00c, 32'hff01_0a5c, 4'b1001);
    expect_register(LANE_CFG + 12'h00c, 32'hffff_ffff, 32'h0000_0a5c, "LANE_CFG bytes 0 and 3");
    hold_locked(10'h3ff, 1, "strobed writes");
    expect_events(32'h0, RX_EVENT_BITS, "strobed writes");

    // Every lane manual at the delay that its search found, then at the
    // complement, so every bit of every manual delay crosses as 1 and as 0.
    for (int lane = 0; lane < 10; lane++) begin
      axi_write(LANE_CFG + 12'(4 * lane), {15'd0, 1'b1, 4'd0, expected_delay(0, lane)[11:0]});
    end
    wait_register(LANE_DELAY + 12'h024, 32'hffff_ffff, {15'd0, 1'b1, 4'd0, expected_delay(0, 9)[11:0]},
                  200.0, "manual at the found delays");
    check_delays(0, "manual at the found delays");
    hold_locked(10'h3ff, 2, "manual at the found delays");
    u_checker.tolerate(MAX_FRAMES);
    for (int lane = 0; lane < 10; lane++) begin
      axi_write(LANE_CFG + 12'(4 * lane), {15'd0, 1'b1, 4'd0, ~expected_delay(0, lane)[11:0]});
    end
    wait_register(LANE_DELAY + 12'h024, 32'hffff_ffff, {15'd0, 1'b1, 4'd0, ~expected_delay(0, 9)[11:0]},
                  200.0, "manual at the complements");
    for (int lane = 0; lane < 10; lane++) begin
      expect_register(LANE_DELAY + 12'(4 * lane), 32'hffff_ffff, {15'd0, 1'b1, 4'd0, ~expected_delay(0, lane)[11:0]},
                      $sformatf("manual at the complement, lane %0d", lane));
    end
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, "manual at the complements");
    for (int lane = 0; lane < 10; lane++) begin
      axi_write(LANE_CFG + 12'(4 * lane), 32'h0);
    end
    wait_delays(0, LOCK_TIMEOUT_NS, "manual cleared");
    expect_events(32'h0, LANE_DROPPED | SEARCH_FAILED | GLOBAL_SEARCH | DSK_LOCK_LOST, "manual cleared");
    wait_good_frames(1, 10 * FRAME_NS, "framing after manual delays");
    axi_write(RX_EVENTS, RX_EVENT_BITS);

    // W1C and a new event in the same cycle. The event lies a fixed number
    // of cycles before the first out_sof, so the distance from out_sof back
    // to the write before the read that saw it, taken modulo the write
    // period, shows where the event fell. Attempts go on until every phase
    // has been seen, so one of them put the write on the event's cycle.
    race_lone_writes = 0;
    phases = '0;
    attempts = 0;
    while (attempts < 4 || phases != (8'hff >> (8 - period))) begin
      if (attempts == 16) begin
        fail_now($sformatf("W1C race: phases %b after %0d attempts", phases, attempts));
      end
      race_attempt(attempts);
      period = int'(race_write_edges[1] - race_write_edges[0]);
      if (period < 1 || period > 8) begin
        fail_now($sformatf("W1C race: writes taken every %0d cycles", period));
      end
      phases[int'((race_sof_edge - race_seen_edge + longint'(8 * period)) % period)] = 1'b1;
      attempts++;
    end
    $display("note %0.1f ns: W1C race: writes every %0d cycles, %0d attempts", $realtime, period, attempts);
    if (race_lone_writes != 0) begin
      error($sformatf("W1C race: %0d writes taken without a read in the same cycle", race_lone_writes));
    end
    wait_good_frames(1, 4 * FRAME_NS, "framing after the W1C race");

    // Core and cfg reset together while a write is offered. The write must
    // wait for the reset and be taken within eight cycles of the first edge.
    u_checker.tolerate(1);
    u_checker.check_structure = 1'b0;
    @(negedge cfg_clk_out);
    core_rst_n = 1'b0;
    assert_cfg_reset();
    #3;
    s_axi_awaddr = LANE_CFG + 12'h00c;
    s_axi_wdata = 32'h0000_0123;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    joint_edges = cfg_cycle;
    #40;
    if (cfg_cycle != joint_edges) begin
      error($sformatf("cfg_clk_out gave %0d edges while both core and cfg were in reset", cfg_cycle - joint_edges));
    end
    core_rst_n = 1'b1;
    release_cfg_reset();
    u_checker.restart_structure();
    u_checker.check_structure = 1'b1;
    @(posedge cfg_clk_out);
    first_edge = cfg_cycle;
    waited = 0;
    @(negedge cfg_clk_out);
    while (!(s_axi_awready && s_axi_wready)) begin
      @(negedge cfg_clk_out);
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail_now("write offered through the joint reset not accepted");
      end
    end
    accept_edge = cfg_cycle + 1;
    if (accept_edge - first_edge > 8) begin
      error($sformatf("write after the joint reset accepted %0d cycles after the first edge", accept_edge - first_edge));
    end
    @(negedge cfg_clk_out);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (!s_axi_bvalid) begin
      @(negedge cfg_clk_out);
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail_now("no response to the write after the joint reset");
      end
    end
    if (s_axi_bresp != 2'b00) begin
      error($sformatf("write response %0d after the joint reset", s_axi_bresp));
    end
    @(negedge cfg_clk_out);
    s_axi_bready = 1'b0;
    expect_register(LANE_CFG + 12'h00c, 32'hffff_ffff, 32'h0000_0123, "write after the joint reset");
    expect_register(LANE_CFG + 12'h010, 32'hffff_ffff, 32'h0, "LANE_CFG after the joint reset");
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, "RX_STATUS after the joint reset");
    wait_good_frames(1, 8 * FRAME_NS, "framing after the joint reset");
    expect_core_events(FRAME_FOUND, "after the joint reset");
    hold_locked(10'h3ff, 1, "after the joint reset");
    expect_events(32'h0, RX_EVENT_BITS, "after the joint reset");
    check_delays(0, "after the joint reset");
    config_latency();
    cfg_reset_during_take();
  endtask

  // CONFIGURATION LATENCY
  // Every lane is set manual in the top chunk of the range and aligned as
  // above. A write then moves one lane's delay by 8 bits, and a cfg reset
  // moves every lane to 4,095, so only the bit shifter changes. The first
  // FIFO word with the new delay is then written exactly five rx edges
  // after the rx domain takes the set, and the bench finds that word in the
  // output stream. Each take is counted in rx edges from a cfg edge.
  localparam int TAKE_TO_FIFO_CYCLES = 5;
  localparam int LATENCY_BASE = 4080;
  localparam int LATENCY_STEP = 8;
  localparam int QUIET_CFG_CYCLES = 16;         // no transfer is under way after this
  // The specification's counts with ideal sampling, which the RTL and the
  // netlists without delays give: the bench runs on nothing else. The
  // ranges of one rx edge either way are the silicon's, and are checked
  // first, so that a miss names the bound it breaks.
  localparam int IDEAL_WRITE_TAKE = 3;          // rx edges after the send
  localparam int IDEAL_RESET_TAKE = 5;          // rx edges after cfg edge 4

  real        rx_edge_time [1024];              // by rx edge number, as u_source.cycle counts them
  real        rx_rise_time = 0.0;
  real        cfg_rise_time = 0.0;
  int         delay_now [10];                   // delay in use on each lane
  bit         shift_armed = 1'b0;
  logic [9:0] shift_lanes = '0;
  int         shift_old [10];                   // delay less the aligned one, before the change
  int         shift_new [10];                   // and after it
  longint     shift_frame = -1;
  int         shift_word = 0;
  longint     shift_group [10];                 // lane word under comparison, 16 lane bits
  int         shift_bits [10];
  bit         old_match [10];
  bit         new_match [10];
  longint     last_old [10];                    // last lane word that matched only the old delay
  longint     first_new [10];                   // first lane word that did not match the old delay
  int         words_after [10];
  int         write_takes [8];                  // count of writes taken on each rx edge after the send
  int         reset_takes [8];

  always @(posedge rx_clk) begin
    rx_edge_time[u_source.cycle % 1024] = $realtime;
    rx_rise_time = $realtime;
  end

  always @(posedge cfg_clk_out) begin
    cfg_rise_time = $realtime;
  end

  function automatic int aligned_delay(int lane);
    return LATENCY_BASE + lane % 7;
  endfunction

  function automatic bit tx_stream_bit(longint stream_bit);
    longint       frame = stream_bit / FRAME_BITS;
    int           offset = int'(stream_bit % FRAME_BITS);
    logic [127:0] word = tx_word(int'(frame), offset / 128);
    return word[127 - offset % 128];
  endfunction

  function automatic void close_lane_word(int lane);
    if (shift_bits[lane] != 16) begin
      return;
    end
    if (first_new[lane] < 0) begin
      if (!old_match[lane]) begin
        if (!new_match[lane]) begin
          error($sformatf("lane %0d word %0d matches neither delay %0d nor %0d", lane, shift_group[lane],
                          aligned_delay(lane) + shift_old[lane], aligned_delay(lane) + shift_new[lane]));
        end
        first_new[lane] = shift_group[lane];
      end else if (!new_match[lane]) begin
        last_old[lane] = shift_group[lane];
      end
    end else begin
      words_after[lane]++;
      if (!new_match[lane]) begin
        error($sformatf("lane %0d word %0d left delay %0d after taking it", lane, shift_group[lane],
                        aligned_delay(lane) + shift_new[lane]));
      end
    end
  endfunction

  // Output bits are compared in the scrambled domain, where a lane delayed
  // by n more bits carries the stream bit 10 n earlier.
  always @(posedge core_clk) begin
    if (out_valid) begin
      if (out_sof) begin
        shift_frame = shift_frame >= 0 && shift_word == FRAME_WORDS ? shift_frame + 1 : frame_of_key(out_data);
        shift_word = 0;
      end
      if (shift_armed && shift_frame >= 0 && shift_word < FRAME_WORDS) begin
        logic [127:0] scrambled;
        longint       stream_bit;
        longint       group;
        int           lane;
        scrambled = out_data ^ tx_template[shift_word] ^ rx_template[shift_word];
        for (int position = 0; position < 128; position++) begin
          stream_bit = shift_frame * FRAME_BITS + 128 * shift_word + position;
          lane = int'(stream_bit % 10);
          if (shift_lanes[lane] && words_after[lane] < 4) begin
            group = (stream_bit / 10 + ALIGNED_ARRIVAL) / 16;
            if (group != shift_group[lane]) begin
              close_lane_word(lane);
              shift_group[lane] = group;
              shift_bits[lane] = 0;
              old_match[lane] = 1'b1;
              new_match[lane] = 1'b1;
            end
            shift_bits[lane]++;
            old_match[lane] &= scrambled[127 - position] == tx_stream_bit(stream_bit - 10 * shift_old[lane]);
            new_match[lane] &= scrambled[127 - position] == tx_stream_bit(stream_bit - 10 * shift_new[lane]);
          end
        end
      end
      shift_word++;
    end
  end

  task automatic arm_shift(logic [9:0] lanes, int delays [10]);
    for (int lane = 0; lane < 10; lane++) begin
      shift_old[lane] = delay_now[lane] - aligned_delay(lane);
      shift_new[lane] = delays[lane] - aligned_delay(lane);
      shift_group[lane] = -1;
      shift_bits[lane] = 0;
      last_old[lane] = -1;
      first_new[lane] = -1;
      words_after[lane] = 0;
    end
    shift_lanes = lanes;
    shift_armed = 1'b1;
  endtask

  // Waits for the new delays in the output and gives the range of rx edges,
  // counted from the first edge after the given time, on which the set can
  // have been taken. Lane words that match both delays widen the range.
  task automatic taken_edges(real after, string what, output int earliest, output int latest);
    real    limit = $realtime + 500.0;
    bit     seen;
    longint first_edge = -1;
    do begin
      #5;
      seen = 1'b1;
      for (int lane = 0; lane < 10; lane++) begin
        seen &= !shift_lanes[lane] || words_after[lane] >= 4;
      end
      if ($realtime > limit) begin
        fail_now($sformatf("%s: new delays not seen in the output", what));
      end
    end while (!seen);
    shift_armed = 1'b0;

    for (longint edge_number = u_source.cycle; edge_number > u_source.cycle - 1000; edge_number--) begin
      if (rx_edge_time[edge_number % 1024] > after) begin
        first_edge = edge_number;
      end
    end
    earliest = 1000;
    latest = -1000;
    for (int lane = 0; lane < 10; lane++) begin
      if (shift_lanes[lane]) begin
        longint last_take = first_new[lane] + PIN_TO_FIFO_CYCLES - 1 - TAKE_TO_FIFO_CYCLES;
        longint first_take = last_old[lane] < 0 ? -1000 : last_old[lane] + PIN_TO_FIFO_CYCLES - TAKE_TO_FIFO_CYCLES;
        earliest = int'(first_take - first_edge + 1) < earliest ? int'(first_take - first_edge + 1) : earliest;
        latest = int'(last_take - first_edge + 1) > latest ? int'(last_take - first_edge + 1) : latest;
      end
    end
  endtask

  task automatic write_latency(int lane, int delay);
    string what = $sformatf("lane %0d from %0d to %0d", lane, delay_now[lane], delay);
    int    delays [10];
    real   sent;
    int    earliest;
    int    latest;

    repeat (QUIET_CFG_CYCLES + lane % 5) @(posedge cfg_clk_out);
    delays = delay_now;
    delays[lane] = delay;
    arm_shift(10'(1) << lane, delays);
    fork
      axi_write(LANE_CFG + 12'(4 * lane), {15'd0, 1'b1, 4'd0, 12'(delay)});
      begin
        @(posedge s_axi_bvalid);
        @(posedge cfg_clk_out);
        sent = $realtime;
      end
    join
    delay_now[lane] = delay;
    taken_edges(sent, what, earliest, latest);
    if (earliest < 2 || latest > 4) begin
      error($sformatf("%s: taken on rx edge %0d to %0d after the send, expected 2 to 4", what, earliest, latest));
    end else if (earliest > IDEAL_WRITE_TAKE || latest < IDEAL_WRITE_TAKE) begin
      error($sformatf("%s: taken on rx edge %0d to %0d after the send, expected %0d with ideal sampling", what,
                      earliest, latest, IDEAL_WRITE_TAKE));
    end
    if (earliest == latest && latest >= 0 && latest < 8) begin
      write_takes[latest]++;
    end
  endtask

  // The release is placed so that the first rx edge after cfg edge 4 comes
  // the given time after it.
  task automatic reset_latency(real offset);
    string what = $sformatf("cfg reset, first rx edge %0.2f ns after edge 4", offset);
    int    delays [10];
    real   rx_period = rx_edge_time[(u_source.cycle - 1) % 1024] - rx_edge_time[(u_source.cycle - 2) % 1024];
    real   cfg_period = 2.0 * core_period;
    real   fourth_edge;
    real   next_rx;
    int    earliest;
    int    latest;

    foreach (delays[lane]) begin
      delays[lane] = 4095;
    end
    arm_shift(10'h3ff, delays);
    @(negedge cfg_clk_out);
    assert_cfg_reset();
    repeat (8) @(negedge cfg_clk_out);
    do begin
      @(negedge cfg_clk_out);
      #0.1;
      fourth_edge = cfg_rise_time + 4.0 * cfg_period;
      next_rx = rx_rise_time;
      while (next_rx <= fourth_edge) begin
        next_rx += rx_period;
      end
    end while (next_rx - fourth_edge < offset - 0.1 || next_rx - fourth_edge > offset + 0.1);
    release_cfg_reset();
    repeat (4) @(posedge cfg_clk_out);
    if ($realtime - fourth_edge > 0.001 || fourth_edge - $realtime > 0.001) begin
      error($sformatf("%s: edge 4 at %0.3f ns, predicted %0.3f ns", what, $realtime, fourth_edge));
    end
    foreach (delay_now[lane]) begin
      delay_now[lane] = 4095;
    end
    taken_edges(fourth_edge, what, earliest, latest);
    if (earliest < 4 || latest > 6) begin
      error($sformatf("%s: taken on rx edge %0d to %0d after edge 4, expected 4 to 6", what, earliest, latest));
    end else if (earliest > IDEAL_RESET_TAKE || latest < IDEAL_RESET_TAKE) begin
      error($sformatf("%s: taken on rx edge %0d to %0d after edge 4, expected %0d with ideal sampling", what,
                      earliest, latest, IDEAL_RESET_TAKE));
    end
    if (earliest == latest && latest >= 0 && latest < 8) begin
      reset_takes[latest]++;
    end
    $display("note %0.1f ns: %s: reset values taken on rx edge %0d to %0d", $realtime, what, earliest, latest);
  endtask

  task automatic config_latency();
    real   offsets [4] = '{0.25, 0.65, 1.05, 1.35};
    string counts = "";

    // Aligned manual lanes, and framing from a core reset
    u_checker.tolerate(MAX_FRAMES);
    for (int lane = 0; lane < 10; lane++) begin
      delay_now[lane] = aligned_delay(lane);
      u_source.arrival[lane] = ALIGNED_ARRIVAL - aligned_delay(lane);
      axi_write(LANE_CFG + 12'(4 * lane), {15'd0, 1'b1, 4'd0, 12'(aligned_delay(lane))});
    end
    wait_register(LANE_DELAY + 12'h024, 32'hffff_ffff, {15'd0, 1'b1, 4'd0, 12'(aligned_delay(9))}, 200.0,
                  "aligned manual lanes");
    repeat (400) @(posedge rx_clk);
    u_checker.check_structure = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    shift_frame = -1;
    u_checker.restart_structure();
    u_checker.check_structure = 1'b1;
    wait_register(CORE_STATUS, IN_FRAME, IN_FRAME, 3 * FRAME_NS, "aligned manual lanes");

    // Writes, each lane 8 bits later and back
    foreach (write_takes[edge_number]) begin
      write_takes[edge_number] = 0;
      reset_takes[edge_number] = 0;
    end
    for (int lane = 0; lane < 10; lane++) begin
      write_latency(lane, aligned_delay(lane) + LATENCY_STEP);
      write_latency(lane, aligned_delay(lane));
    end

    // Cfg resets. A dead deskew lane keeps the lanes that the reset makes
    // automatic from being searched, so they stay at 4,095.
    u_source.dead_frames = 64'h7fff_ffff_ffff;
    wait_register(RX_STATUS, 32'h0001_0000, 32'h0, 20 * DSK_FRAME_NS, "deskew lane dead");
    foreach (offsets[trial]) begin
      reset_latency(offsets[trial]);
      for (int lane = 0; lane < 10; lane++) begin
        write_latency(lane, aligned_delay(lane));
      end
    end
    for (int edge_number = 1; edge_number < 8; edge_number++) begin
      if (write_takes[edge_number] + reset_takes[edge_number] > 0) begin
        counts = {counts, $sformatf(", edge %0d: %0d writes and %0d resets", edge_number,
                                     write_takes[edge_number], reset_takes[edge_number])};
      end
    end
    $display("note %0.1f ns: configuration taken%s", $realtime, counts);

    // Back to the found delays from an rx reset
    u_source.dead_frames = 0;
    for (int lane = 0; lane < 10; lane++) begin
      axi_write(LANE_CFG + 12'(4 * lane), 32'h0);
    end
    u_checker.tolerate(1);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    load_case(0);
    #30;
    release_rx();
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "after the latency checks");
    check_delays(0, "after the latency checks");
    axi_write(RX_EVENTS, RX_EVENT_BITS);
    wait_good_frames(1, 10 * FRAME_NS, "framing after the latency checks");
    expect_events(32'h0, RX_EVENT_BITS, "after the latency checks");
  endtask

  // CFG RESET WHILE THE RX SIDE TAKES A SET
  // The cfg side keeps its held set through a cfg reset, because the rx side
  // can still be taking it. A LANE_CFG write of lane 1 is placed so that the
  // last rx edge before the send comes a set lead ahead of it, and cfg_rst_n
  // falls a swept time after the response. The rx side must run on the old
  // or the new set of lane 1 during the reset, and on the reset set after it.
  localparam logic [31:0] TAKE_MANUAL = 32'h0001_00a5;   // manual delay bit 7 set
  localparam real         TAKE_RESET_NS = 60.0;          // a snapshot or more inside the reset

  // The response edge whose next cfg edge, the send, comes lead_ps after an rx
  // edge, within 20 ps
  function automatic longint response_with_lead(longint lead_ps);
    longint cfg_step = longint'(2000.0 * core_period);
    for (longint edge_number = cfg_edges + write_lead + 2; edge_number < cfg_edges + 4000; edge_number++) begin
      longint send_ps = cfg_edge_ps + (edge_number + 1 - cfg_edges) * cfg_step;
      longint since = (send_ps - rx_edge_ps) % RX_PERIOD_PS;
      if (since > lead_ps - 20 && since < lead_ps + 20) begin
        return edge_number;
      end
    end
    return -1;
  endfunction

  task automatic check_take_read(logic [31:0] value, bit settled, string what);
    logic [31:0] automatic_lock = {15'd0, 1'b1, 4'd0, expected_delay(0, 1)[11:0]};
    logic [31:0] manual_lock = {15'd0, 1'b1, 4'd0, TAKE_MANUAL[11:0]};
    string       allowed = $sformatf("%08x or 0", automatic_lock);
    if (!settled) begin
      allowed = {allowed, $sformatf(" or %08x", manual_lock)};
    end
    if (value != 32'h0 && value != automatic_lock && (settled || value != manual_lock)) begin
      error($sformatf("%s: lane 1 LANE_DELAY %08x, expected %s", what, value, allowed));
    end
  endtask

  task automatic cfg_reset_during_take();
    longint      leads [3] = '{80, 160, 240};
    logic [31:0] value;
    longint      response;
    int          trials = 0;

    u_checker.tolerate(MAX_FRAMES);
    measure_write_lead();
    foreach (leads[i]) begin
      for (int step = 0; step < 20; step++) begin
        real   after = 1.05 + 0.1 * step;
        string what = $sformatf("cfg reset %0.2f ns after the LANE_CFG response, send %0d ps after an rx edge",
                                after, leads[i]);

        repeat (QUIET_CFG_CYCLES) @(negedge cfg_clk_out);
        response = response_with_lead(leads[i]);
        if (response < 0) begin
          error($sformatf("%s: not placed", what));
          continue;
        end
        fork
          timed_write(LANE_CFG + 12'h004, TAKE_MANUAL, response, what);
          begin
            @(posedge s_axi_bvalid);
            #(after);
            assert_cfg_reset();
          end
        join
        #(TAKE_RESET_NS);
        release_cfg_reset();
        @(posedge cfg_clk_out);

        // The first reads show the snapshots from inside the reset
        for (int read = 0; read < 3; read++) begin
          axi_read(LANE_DELAY + 12'h004, value);
          check_take_read(value, 1'b0, $sformatf("%s, read %0d", what, read));
        end
        repeat (24) @(negedge cfg_clk_out);
        expect_register(LANE_CFG + 12'h004, 32'hffff_ffff, 32'h0, what);
        axi_read(LANE_DELAY + 12'h004, value);
        check_take_read(value, 1'b1, $sformatf("%s, after the reset", what));
        trials++;
      end
    end
    $display("note %0.1f ns: %0d cfg resets placed around the take of a LANE_CFG write", $realtime, trials);

    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "after the cfg resets around a take");
    check_delays(0, "after the cfg resets around a take");
    expect_events(32'h0, GLOBAL_SEARCH | DSK_LOCK_LOST | LANE_DROPPED | FIFO_OVERFLOW,
                  "after the cfg resets around a take");
    wait_good_frames(1, 10 * FRAME_NS, "framing after the cfg resets around a take");
  endtask

  // BIT ORDER
  // A write with no transfer under way is taken on the third rx edge after
  // the send, edge C, and the word captured on edge C is the first in the new
  // order. The source switches on that word, which holds with ideal sampling
  // alone, as on the RTL and the netlists without delays.
  localparam int SNAPSHOT_CYCLES = 36;          // rx cycles by which a read can lag the status
  localparam int ORDER_HOLD_CYCLES = 253;       // deskew framer out of lock after edge C + 2
  localparam int ORDER_RELOCK_CYCLES = 380;     // and back by then on a clean deskew lane
  localparam int ORDER_SETTLE_CYCLES = 300;     // past the hold, lanes armed
  localparam int ORDER_SEARCH_CYCLES = 700;     // lanes frozen, and one searched
  localparam int ORDER_TRIALS = 4;

  longint order_edge;
  bit     window_open = 1'b0;
  longint window_cycles;
  longint window_valid;

  always @(posedge core_clk) begin
    if (window_open) begin
      window_cycles++;
      window_valid += longint'(out_valid);
    end
  end

  function automatic logic [31:0] control_value(bit order);
    return order ? BIT_ORDER | 32'h1 : 32'h1;
  endfunction

  // Lock limit of the specification, 4,000 rx cycles at 16 offsets
  task automatic lock_limit(output int cycles);
    logic [31:0] value;
    axi_read(CAPABILITY, value);
    cycles = 64000 / (value[5:0] == 0 ? 8 : int'(value[5:0]));
  endtask

  task automatic write_order(bit order);
    fork
      axi_write(CONTROL, control_value(order));
      begin
        @(posedge s_axi_bvalid);
        @(posedge cfg_clk_out);
        order_edge = (rx_clk ? u_source.cycle + 1 : u_source.cycle) + 2;
        u_source.set_order(order, order_edge);
      end
    join
  endtask

  // RX_EVENTS is cleared by a write right before the CONTROL write, as fast
  // as the slave takes them. A write of an event register sends no
  // configuration, so edge C is counted from the second write alone.
  task automatic clear_and_write_order(bit order);
    @(negedge cfg_clk_out);
    s_axi_awaddr = RX_EVENTS;
    s_axi_wdata = RX_EVENT_BITS;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do @(negedge cfg_clk_out); while (!(s_axi_awready && s_axi_wready));
    @(negedge cfg_clk_out);
    s_axi_awaddr = CONTROL;
    s_axi_wdata = control_value(order);
    do @(negedge cfg_clk_out); while (!(s_axi_awready && s_axi_wready));
    @(negedge cfg_clk_out);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!s_axi_bvalid) begin
      error("no response to the CONTROL write after the RX_EVENTS write");
    end
    @(posedge cfg_clk_out);
    order_edge = (rx_clk ? u_source.cycle + 1 : u_source.cycle) + 2;
    u_source.set_order(order, order_edge);
    @(negedge cfg_clk_out);
    s_axi_bready = 1'b0;
  endtask

  // A core reset starts the frame search at once.
  task automatic reframe(string what);
    u_checker.check_structure = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    u_checker.restart_structure();
    u_checker.check_structure = 1'b1;
    wait_good_frames(1, 4 * FRAME_NS, what);
  endtask

  // Changes the order in mid-traffic and polls RX_STATUS until every lane
  // and the deskew framer are locked again. Gives the rx cycles from edge C
  // to the read that shows the lock. The duty is judged only while the OTU4
  // framer is in frame.
  task automatic change_order(bit order, logic [9:0] manual_lanes, string what, output int cycles,
                              input logic [31:0] care = RX_EVENT_BITS, input bit in_frame = 1'b1);
    logic [31:0] value;
    longint      at;
    bit          saw_unlocked = 1'b0;
    bit          relocked = 1'b0;
    int          held_reads = 0;
    real         limit = $realtime + LOCK_TIMEOUT_NS;
    real         duty;

    window_cycles = 0;
    window_valid = 0;
    window_open = 1'b1;
    clear_and_write_order(order);
    expect_register(CONTROL, 32'hffff_ffff, control_value(order), what);
    do begin
      axi_read(RX_STATUS, value);
      at = u_source.cycle;
      if (at - SNAPSHOT_CYCLES > order_edge + 2 && at < order_edge + ORDER_HOLD_CYCLES) begin
        held_reads++;
        if ((value & ALL_LOCKED) != {22'd0, manual_lanes}) begin
          error($sformatf("%s: RX_STATUS %08x %0d rx cycles after the change, expected lanes %03x alone locked",
                          what, value, at - order_edge, manual_lanes));
        end
      end
      if (!value[16]) begin
        saw_unlocked = 1'b1;
      end else if (saw_unlocked && !relocked) begin
        relocked = 1'b1;
        $display("note %0.1f ns: %s: deskew framer locked again %0d rx cycles after the change", $realtime, what,
                 at - order_edge);
        if (at < order_edge + ORDER_HOLD_CYCLES || at > order_edge + ORDER_RELOCK_CYCLES) begin
          error($sformatf("%s: deskew framer locked again %0d rx cycles after the change, expected %0d to %0d",
                          what, at - order_edge, ORDER_HOLD_CYCLES, ORDER_RELOCK_CYCLES));
        end
      end
      if ($realtime > limit) begin
        fail_now($sformatf("%s: RX_STATUS %08x, deskew framer out of lock seen %0d", what, value, saw_unlocked));
      end
    end while (!(saw_unlocked && (value & ALL_LOCKED) == ALL_LOCKED));
    cycles = int'(at - order_edge);
    window_open = 1'b0;
    if (held_reads < 10) begin
      error($sformatf("%s: only %0d reads of RX_STATUS within the hold", what, held_reads));
    end

    // out_valid keeps its duty through the search, judged over a window long
    // enough to smooth the gearbox pattern
    duty = 100.0 * real'(window_valid) / real'(window_cycles);
    if (in_frame && window_cycles >= 2000 && duty < 87.0) begin
      error($sformatf("%s: out_valid in %0.2f%% of core cycles from the write to the lock", what, duty));
    end
    expect_events(GLOBAL_SEARCH, care, what);
  endtask

  // Locked lanes of a case, and the worst lock time after it
  task automatic order_change_case(bit order, int index, int limit, output int cycles);
    string what = $sformatf("case %0d, order %0d to %0d", index, !order, order);

    u_checker.tolerate(1);
    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
    change_order(order, 10'h000, what, cycles);
    if (cycles > limit) begin
      error($sformatf("%s: locked again %0d rx cycles after the change, limit %0d", what, cycles, limit));
    end
    $display("note %0.1f ns: %s: locked again %0d rx cycles after the change", $realtime, what, cycles);
    check_delays(index, what);
    wait_good_frames(1, 4 * FRAME_NS, what);
    hold_locked(10'h3ff, 1, what);

    // The new lock comes well within five frames, so the OTU4 framer keeps the frame.
    expect_core_events(32'h0, what);
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, what);
    expect_events(32'h0, RX_EVENT_BITS, what);
  endtask

  // CHANGE OF ORDER AT MANY INSTANTS
  // The lock waits 64 write slots after edge C and then for the next framing
  // word, so C steps one write slot at a time across a deskew frame, which
  // puts one step within three cycles of the worst instant, and also meets
  // each of the ten searches of a search under way.
  localparam int SWEEP_CASES [3] = '{5, 8, 1};   // D = 0, 2,048 and 4,095, each with lanes at delays 0 and 4,095
  localparam int ORDER_LEAD = 13;                // rx cycles from the call of change_order to edge C

  int    sweep_worst;
  string sweep_worst_case;

  // Rx cycle of a deskew frame at the pins, 0 for the word with the first bit of the framing word
  function automatic int frame_cycle(longint at);
    longint frame_bits = 16 * DSK_FRAME_WORDS;
    return int'((((16 * at - u_source.dsk_arrival) % frame_bits) + frame_bits) % frame_bits / 16);
  endfunction

  task automatic sweep_change(bit order, string instant, logic [31:0] care, int limit);
    int    cycles;
    string what;

    what = $sformatf("D %0d, order %0d to %0d%s", case_dsk_delay(case_index), !order, order, instant);
    change_order(order, 10'h000, what, cycles, care, 1'b0);
    what = $sformatf("%s, C at frame cycle %0d", what, frame_cycle(order_edge));
    if (cycles > limit) begin
      error($sformatf("%s: locked again %0d rx cycles after the change, limit %0d", what, cycles, limit));
    end
    $display("note %0.1f ns: order sweep, %s: locked again %0d rx cycles after the change", $realtime, what, cycles);
    check_delays(case_index, what);
    if (cycles > sweep_worst) begin
      sweep_worst = cycles;
      sweep_worst_case = what;
    end
  endtask

  task automatic sweep_in_frame(bit order, int target, int limit);
    while (frame_cycle(u_source.cycle + ORDER_LEAD) != target) begin
      @(posedge rx_clk);
    end
    sweep_change(order, "", RX_EVENT_BITS, limit);
  endtask

  // A change away and, while its search is under way, the change back. A
  // restart on the cycle of a search result may raise search_failed.
  task automatic sweep_in_search(bit order, int locked_lanes, int limit);
    logic [31:0] value;
    bit          saw_unlocked = 1'b0;
    real         timeout = $realtime + LOCK_TIMEOUT_NS;

    write_order(!order);
    do begin
      axi_read(RX_STATUS, value);
      saw_unlocked |= !value[16];
      if ($realtime > timeout) begin
        fail_now($sformatf("order sweep: RX_STATUS %08x, no %0d lanes locked", value, locked_lanes));
      end
    end while (!(saw_unlocked && value[16] && $countones(value[9:0]) >= locked_lanes));

    // With no lane locked yet, past the freeze and into the first search
    if (locked_lanes == 0) begin
      repeat (int'(case_dsk_delay(case_index)) / 16 + 20) @(posedge rx_clk);
    end
    sweep_change(order, $sformatf(", in search %0d of 10", locked_lanes + 1), RX_EVENT_BITS & ~SEARCH_FAILED, limit);
  endtask

  task automatic order_sweep(inout int worst);
    int limit;

    lock_limit(limit);
    sweep_worst = 0;
    u_checker.tolerate(MAX_FRAMES);
    foreach (SWEEP_CASES[d]) begin
      string what = $sformatf("order sweep, case %0d", SWEEP_CASES[d]);

      @(negedge rx_clk);
      rx_rst_n = 1'b0;
      load_case(SWEEP_CASES[d]);
      axi_write(DSK_DELAY, {20'd0, case_dsk_delay(case_index)});
      release_rx();
      wait_locked(10'h3ff, LOCK_TIMEOUT_NS, what);
      check_delays(case_index, what);
      expect_events(32'h0, SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW, what);

      // The OTU4 framer loses the frame in this run, so the duty goes unchecked.
      for (int slot = 0; slot < 11; slot++) begin
        sweep_in_frame(1'b1, 4 * slot, limit);
        if (slot < 10 && slot % 2 == 0) begin
          sweep_in_search(1'b1, slot, limit);
        end
        sweep_in_frame(1'b0, 4 * slot, limit);
        if (slot < 10 && slot % 2 == 1) begin
          sweep_in_search(1'b0, slot, limit);
        end
      end
    end
    $display("note %0.1f ns: order sweep, worst %s: %0d rx cycles", $realtime, sweep_worst_case, sweep_worst);
    worst = sweep_worst > worst ? sweep_worst : worst;

    reframe("framing after the order sweep");
    hold_locked(10'h3ff, 1, "after the order sweep");
    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
    expect_events(32'h0, RX_EVENT_BITS, "after the order sweep");
  endtask

  // BIT ORDER AROUND EACH RESET
  // Each reset alone before, during and just after a change of order, with
  // an access in the first cycle after it ends. The source then sends in the
  // order that CONTROL reads back, and the lanes must lock in it.
  task automatic settle_order(bit order, logic [31:0] care, string what);
    expect_register(CONTROL, 32'hffff_ffff, control_value(order), what);

    // Until then a read can still show the lock from before the change.
    repeat (ORDER_SETTLE_CYCLES) @(posedge rx_clk);
    wait_locked(10'h3ff, 2 * LOCK_TIMEOUT_NS, what);
    check_delays(0, what);
    expect_events(32'h0, care, what);
    wait_good_frames(1, 10 * FRAME_NS, what);
    hold_locked(10'h3ff, 1, what);
    expect_events(32'h0, RX_EVENT_BITS, $sformatf("%s, settled", what));
  endtask

  task automatic core_pulse();
    u_checker.tolerate(1);
    u_checker.check_structure = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    repeat (16) begin
      @(posedge core_clk);
      if (out_valid) begin
        error("out_valid high during core reset");
      end
    end
    core_rst_n = 1'b1;
    u_checker.restart_structure();
    u_checker.check_structure = 1'b1;
  endtask

  task automatic wait_past_change(int cycles);
    while (u_source.cycle < order_edge + cycles) begin
      @(posedge rx_clk);
    end
  endtask

  task automatic order_resets();
    logic [31:0] care = SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | FIFO_OVERFLOW;
    logic [31:0] value;
    longint      first_edge;

    // Rx reset, then a change in the first cycle after it
    u_checker.tolerate(1);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    #30;
    release_rx();
    @(posedge cfg_clk_out);
    u_source.set_order(1'b1, u_source.cycle + 1);
    axi_write(CONTROL, control_value(1'b1));
    settle_order(1'b1, care, "rx reset before a change");

    // Core reset, then a change in the first cycle after it
    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
    @(negedge core_clk);
    core_pulse();
    @(posedge cfg_clk_out);
    write_order(1'b0);
    settle_order(1'b0, care, "core reset before a change");
    expect_core_events(FRAME_FOUND, "core reset before a change");

    // Rx reset while the new set crosses
    u_checker.tolerate(1);
    fork
      write_order(1'b1);
      begin
        @(posedge s_axi_bvalid);
        #0.2;
        rx_rst_n = 1'b0;
      end
    join
    #30;
    release_rx();
    @(posedge cfg_clk_out);
    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b1), "first read after an rx reset during a change");
    settle_order(1'b1, care, "rx reset during a change");

    // Core reset while the new set crosses
    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
    fork
      write_order(1'b0);
      begin
        @(posedge s_axi_bvalid);
        #0.2;
        core_pulse();
      end
    join
    @(posedge cfg_clk_out);
    axi_read(CORE_STATUS, value);
    if (value != RESET_FLAG && value != 32'h0) begin
      error($sformatf("first read after a core reset during a change: CORE_STATUS %08x", value));
    end
    settle_order(1'b0, care, "core reset during a change");
    expect_core_events(FRAME_FOUND, "core reset during a change");

    // Rx reset while the lanes are armed in the new order
    u_checker.tolerate(1);
    write_order(1'b1);
    wait_past_change(ORDER_SETTLE_CYCLES);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    #30;
    release_rx();
    @(posedge cfg_clk_out);
    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b1), "first read after an rx reset after a change");
    settle_order(1'b1, care, "rx reset after a change");

    // Core reset while the lanes are armed in the new order
    u_checker.tolerate(1);
    axi_write(CORE_EVENTS, FRAME_LOST | FRAME_FOUND);
    write_order(1'b0);
    wait_past_change(ORDER_SETTLE_CYCLES);
    @(negedge core_clk);
    core_pulse();
    @(posedge cfg_clk_out);
    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b0), "first read after a core reset after a change");
    settle_order(1'b0, care, "core reset after a change");
    expect_core_events(FRAME_FOUND, "core reset after a change");

    // Cfg reset on the edge that takes the write. Whether or not the rx side
    // takes the new order, it must end in the order of the reset value.
    u_checker.tolerate(1);
    order_edge = -1;
    fork
      begin
        @(negedge cfg_clk_out);
        s_axi_awaddr = CONTROL;
        s_axi_wdata = control_value(1'b1);
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        do @(negedge cfg_clk_out); while (!(s_axi_awready && s_axi_wready));
        @(posedge cfg_clk_out);
        #0.2;
        assert_cfg_reset();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
      end
      begin
        @(posedge s_axi_bvalid);
        @(posedge cfg_clk_out);
        order_edge = (rx_clk ? u_source.cycle + 1 : u_source.cycle) + 2;
        u_source.set_order(1'b1, order_edge);
      end
    join
    count_cfg_edges(40.0, "cfg reset during a change");
    u_source.set_order(1'b0, u_source.cycle + 1);
    release_cfg_reset();
    @(posedge cfg_clk_out);
    first_edge = cfg_cycle;
    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b0), "first read after a cfg reset during a change");
    if (read_accept_cycle - first_edge > 8) begin
      error($sformatf("first read after a cfg reset during a change accepted %0d cycles after the first edge",
                      read_accept_cycle - first_edge));
    end
    settle_order(1'b0, care, "cfg reset during a change");

    // Cfg reset while the lanes are searched in the new order: its reset
    // value changes the order back and aborts the frozen lanes.
    u_checker.tolerate(1);
    write_order(1'b1);
    wait_past_change(ORDER_SEARCH_CYCLES);
    assert_cfg_reset();
    count_cfg_edges(40.0, "cfg reset after a change");
    u_source.set_order(1'b0, u_source.cycle + 1);
    release_cfg_reset();
    @(posedge cfg_clk_out);
    first_edge = cfg_cycle;
    expect_register(CONTROL, 32'hffff_ffff, control_value(1'b0), "first read after a cfg reset after a change");
    if (read_accept_cycle - first_edge > 8) begin
      error($sformatf("first read after a cfg reset after a change accepted %0d cycles after the first edge",
                      read_accept_cycle - first_edge));
    end
    // A search result that meets the restart may raise search_failed.
    settle_order(1'b0, care & ~SEARCH_FAILED, "cfg reset after a change");

    // Cfg reset, then a change in the first cycle after it
    u_checker.tolerate(1);
    assert_cfg_reset();
    count_cfg_edges(40.0, "cfg reset before a change");
    release_cfg_reset();
    @(posedge cfg_clk_out);
    first_edge = cfg_cycle;
    u_source.set_order(1'b1, u_source.cycle + 1);
    axi_write(CONTROL, control_value(1'b1));
    if (write_accept_cycle - first_edge > 8) begin
      error($sformatf("first write after a cfg reset accepted %0d cycles after the first edge",
                      write_accept_cycle - first_edge));
    end
    settle_order(1'b1, care, "cfg reset before a change");
  endtask

  // A check that follows another in the same run starts from the pins'
  // default order with the output unchecked until its own bring-up.
  task automatic quiet_source();
    u_checker.mode = u_checker.OFF;
    u_checker.check_structure = 1'b0;
    u_source.set_order(1'b0, u_source.cycle + 1);
    u_source.dead_lanes = '0;
  endtask

  // DESCRAMBLER AGAINST G.709
  // The frames of this check have zero payload and are scrambled here, from
  // the rule of ITU-T G.709, clause 11.2, and not by the model, so that the
  // descrambled output must read zero after the MFAS byte whatever the model
  // says.
  localparam logic [47:0] FAS = 48'hf6f6_f628_2828;

  bit     zero_payload_check = 1'b0;
  longint zero_payload_frames = 0;
  longint zero_payload_word = -1;
  int     zero_payload_errors = 0;

  function automatic void zero_payload_templates();
    logic [15:0] history = 16'hffff;   // bit i holds z(n - 1 - i)
    bit          z;
    for (int word = 0; word < FRAME_WORDS; word++) begin
      rx_template[word] = '0;
    end
    rx_template[0][127:80] = FAS;
    for (int word = 0; word < FRAME_WORDS; word++) begin
      tx_template[word] = rx_template[word];
    end
    for (int n = 0; n < FRAME_BITS - 48; n++) begin
      z = n < 16 ? 1'b1 : history[0] ^ history[2] ^ history[11] ^ history[15];
      history = {history[14:0], z};
      tx_template[(48 + n) / 128][127 - (48 + n) % 128] ^= z;
    end
  endfunction

  always @(posedge core_clk) begin
    if (zero_payload_check && out_valid) begin
      if (out_sof) begin
        if (zero_payload_word == FRAME_WORDS) begin
          zero_payload_frames++;
        end
        zero_payload_word = 0;
      end
      if (zero_payload_word >= 0) begin
        logic [127:0] expected;
        logic [127:0] care;
        expected = '0;
        care = '1;
        if (zero_payload_word == 0) begin
          expected[127:80] = FAS;
          care[79:72] = '0;
        end
        if (((out_data ^ expected) & care) != '0) begin
          zero_payload_errors++;
          if (zero_payload_word == 0) begin
            error($sformatf("zero payload, first word of a frame: bytes 7 to 15 read %018x, expected 0", out_data[71:0]));
          end else begin
            error($sformatf("zero payload, word %0d of a frame reads %032x, expected 0", zero_payload_word, out_data));
          end
        end
        zero_payload_word++;
      end
    end
  end

  task automatic run_descrambler();
    real limit;

    quiet_source();
    keyed_frames = 1'b0;
    zero_payload_templates();
    load_case(0);
    power_on(0);
    release_rx();
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "zero payload lock");
    check_delays(0, "zero payload");
    wait_register(CORE_STATUS, IN_FRAME, IN_FRAME, 8 * FRAME_NS, "zero payload in frame");
    zero_payload_word = -1;
    zero_payload_frames = 0;
    zero_payload_check = 1'b1;
    limit = $realtime + 6 * FRAME_NS;
    while (zero_payload_frames < 3 && zero_payload_errors == 0 && $realtime < limit) begin
      #100;
    end
    zero_payload_check = 1'b0;
    if (zero_payload_frames < 3 && zero_payload_errors == 0) begin
      error($sformatf("zero payload: %0d whole frames out in %0.0f ns", zero_payload_frames, 6 * FRAME_NS));
    end
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "zero payload frames");
    $display("note %0.1f ns: zero payload, %0d frames descrambled to zero", $realtime, zero_payload_frames);
  endtask

  // TIMED CONFIGURATION WRITES
  // The abort check below places a restart on one chosen rx edge from the
  // ports. It counts the edges of both clocks and relies on the fixed
  // configuration latency of ideal sampling.
  localparam longint RX_PERIOD_PS = 1431;

  longint rx_edges = 0;
  longint rx_edge_ps = 0;
  longint cfg_edges = 0;
  longint cfg_edge_ps = 0;
  longint response_edge = 0;            // cfg edge on which s_axi_bvalid last rose
  bit     response_high = 1'b0;
  longint write_lead = -1;              // cfg edges from a write call to its response

  // The time is copied to a real first, because Verilator truncates
  // $realtime to whole nanoseconds when it is multiplied in place. A cast
  // from real rounds to the nearest integer, so no half is added.
  always @(posedge rx_clk) begin
    real now;
    now = $realtime;
    rx_edges++;
    rx_edge_ps = longint'(now * 1000.0);
  end

  always @(posedge cfg_clk_out) begin
    real now;
    now = $realtime;
    cfg_edges++;
    cfg_edge_ps = longint'(now * 1000.0);
  end

  always @(negedge cfg_clk_out) begin
    if (s_axi_bvalid && !response_high) begin
      response_edge = cfg_edges;
    end
    response_high = s_axi_bvalid;
  end

  // The rx edge on which a restart sent on cfg edge `send` reaches the
  // search control, or -1 when an rx edge falls on the send itself and the
  // take is a race.
  function automatic longint take_edge(longint send);
    longint send_ps = cfg_edge_ps + (send - cfg_edges) * longint'(2000.0 * core_period);
    longint since = send_ps - rx_edge_ps;
    if (since % RX_PERIOD_PS == 0) begin
      return -1;
    end
    return rx_edges + since / RX_PERIOD_PS + 3;
  endfunction

  // Called on a falling cfg edge with the slave idle
  task automatic timed_write(logic [11:0] address, logic [31:0] value, longint response, string what);
    while (cfg_edges != response - write_lead) begin
      @(negedge cfg_clk_out);
    end
    axi_write(address, value);
    if (response_edge != response) begin
      error($sformatf("%s: response on cfg edge %0d, planned for %0d", what, response_edge, response));
    end
  endtask

  task automatic measure_write_lead();
    longint called;
    @(negedge cfg_clk_out);
    called = cfg_edges;
    axi_write(RX_EVENTS, 32'h0);
    write_lead = response_edge - called;
  endtask

  // The response edge of a write that reaches the search control on rx edge
  // `take`, or -1 when no cfg edge gives it.
  function automatic longint response_for(longint take);
    for (longint edge_number = cfg_edges + write_lead + 2; edge_number < cfg_edges + 4000; edge_number++) begin
      if (take_edge(edge_number + 1) == take) begin
        return edge_number;
      end
      if (take_edge(edge_number + 1) > take) begin
        return -1;
      end
    end
    return -1;
  endfunction

  // RESTART ON THE EDGE ON WHICH A SEARCH ENDS
  // From a settled lock, restart A is taken at a fixed phase of the deskew
  // frame and of the write slots, so the searches that follow it end on the
  // same rx edges every time. Write B, a restart or a change of D or of bit
  // order, is then placed on the rx edges around the end of one of those
  // searches, while other lanes wait to be searched. A lane may not be
  // searched or locked on a ring that B has unfrozen.
  localparam int          ABORT_PHASE = 0;           // rx edge of take A, modulo 84
  localparam logic [31:0] ABORT_DELAY_STEP = 32'h40; // change of D by write B

  int abort_offsets [$];
  bit abort_order = 1'b0;                          // bit order in use

  task automatic settled_restart_pair(longint offset, bit a_only, output bit placed, output longint take,
                                      input logic [11:0] address_b = CONTROL, input logic [31:0] value_b = 32'h3);
    longint take_a;
    longint response_a;
    longint response_b;

    placed = 1'b0;
    take = -1;
    @(negedge cfg_clk_out);
    take_a = rx_edges + 200 + (84 + ABORT_PHASE - (rx_edges + 200) % 84) % 84;
    for (int attempt = 0; attempt < 16 && !placed; attempt++) begin
      response_a = response_for(take_a);
      response_b = a_only ? 0 : response_for(take_a + offset);
      placed = response_a >= 0 && response_b >= 0;
      if (!placed) begin
        take_a += 84;
      end
    end
    if (!placed) begin
      return;
    end
    timed_write(CONTROL, control_value(abort_order) | 32'h2, response_a, "restart A");
    take = take_a;
    if (!a_only) begin
      fork
        timed_write(address_b, value_b, response_b, "write B");
        if (address_b == CONTROL && value_b[8] != abort_order) begin
          @(posedge s_axi_bvalid);
          @(posedge cfg_clk_out);
          order_edge = (rx_clk ? u_source.cycle + 1 : u_source.cycle) + 2;
          u_source.set_order(value_b[8], order_edge);
          abort_order = value_b[8];
        end
      join
      take = take_a + offset;
    end
  endtask

  // After a restart no lane can lock before it has armed, frozen and been
  // searched, more than 250 rx cycles. Every lock seen is held to its delay.
  task automatic watch_relock(longint take, string what, int shift = 0);
    logic [31:0] value;
    logic [31:0] delay_value;
    logic [9:0]  checked = '0;
    bit          early = 1'b0;
    real         limit = $realtime + LOCK_TIMEOUT_NS;
    do begin
      axi_read(RX_STATUS, value);
      if (rx_edges > take + 40 && rx_edges < take + 250 && value[9:0] != 10'h000 && !early) begin
        error($sformatf("%s: lanes %03x locked %0d rx cycles after the restart", what, value[9:0], rx_edges - take));
        early = 1'b1;
      end
      for (int lane = 0; lane < 10; lane++) begin
        if (value[lane] && !checked[lane] && rx_edges > take + 40) begin
          logic [11:0] delay = expected_delay(case_index, lane)[11:0] + 12'(shift);
          axi_read(LANE_DELAY + 12'(4 * lane), delay_value);
          if (delay_value[16] && delay_value[11:0] != delay) begin
            error($sformatf("%s: lane %0d locked at delay %0d, expected %0d", what, lane, delay_value[11:0], delay));
          end
          checked[lane] = delay_value[16];
        end
      end
      if ($realtime > limit) begin
        fail_now($sformatf("%s: RX_STATUS %08x, lanes not locked again", what, value));
      end
    end while (checked != 10'h3ff);
    check_delays(case_index, what, shift);
    expect_events(GLOBAL_SEARCH, RX_EVENT_BITS & ~FIFO_OVERFLOW, what);
  endtask

  task automatic run_search_abort();
    bit     placed;
    longint take;
    int     trials = 0;

    // The rx reset ends on a fixed phase of the deskew frame and of the rx
    // edge count, so the write slots keep one phase against both.
    quiet_source();
    load_case(0);
    power_on(0);
    wait (rx_edges % 84 == 0);
    release_rx();
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "abort lock");
    check_delays(0, "abort lock");
    wait_good_frames(1, 8 * FRAME_NS, "abort framing");
    u_checker.tolerate(MAX_FRAMES);
    measure_write_lead();
    // Serving edges of the first four searches after A, found once with a
    // probe of the search control. Each is also tried one edge either side.
    abort_offsets = '{143, 276, 409, 542};

    // The first restart after the lock from reset arms the lanes in another
    // order, so the searches that follow it are not those of later restarts.
    #(600 * 1.431);
    settled_restart_pair(0, 1'b1, placed, take);
    watch_relock(take, "first restart");
    foreach (abort_offsets[i]) begin
      for (int shift = -1; shift <= 1; shift++) begin
        string what = $sformatf("restart %0d rx cycles after a settled restart", abort_offsets[i] + shift);
        #(600 * 1.431);
        settled_restart_pair(abort_offsets[i] + shift, 1'b0, placed, take);
        if (placed) begin
          watch_relock(take, what);
          trials++;
        end
      end
    end
    $display("note %0.1f ns: %0d restarts placed at the end of a search", $realtime, trials);

    // A change of D on the same edges. D goes back to its reset value after
    // each, so that every restart A starts the same searches.
    trials = 0;
    foreach (abort_offsets[i]) begin
      for (int shift = -1; shift <= 1; shift++) begin
        string what = $sformatf("change of D %0d rx cycles after a settled restart", abort_offsets[i] + shift);
        #(600 * 1.431);
        settled_restart_pair(abort_offsets[i] + shift, 1'b0, placed, take, DSK_DELAY, 32'h800 + ABORT_DELAY_STEP);
        if (placed) begin
          watch_relock(take, what, ABORT_DELAY_STEP);
          trials++;
        end
        axi_write(DSK_DELAY, 32'h800);
        wait_delays(case_index, LOCK_TIMEOUT_NS, {what, ", D back"});
        expect_events(GLOBAL_SEARCH, RX_EVENT_BITS & ~FIFO_OVERFLOW, {what, ", D back"});
      end
    end
    $display("note %0.1f ns: %0d changes of D placed at the end of a search", $realtime, trials);

    // A change of bit order restarts the search one rx edge after it is
    // taken, so its write is taken one edge before the restart above.
    trials = 0;
    foreach (abort_offsets[i]) begin
      for (int shift = -1; shift <= 1; shift++) begin
        string what = $sformatf("change of bit order %0d rx cycles after a settled restart", abort_offsets[i] + shift);
        #(600 * 1.431);
        settled_restart_pair(abort_offsets[i] + shift - 1, 1'b0, placed, take, CONTROL, control_value(!abort_order));
        if (placed) begin
          watch_relock(take, what);
          trials++;
        end
      end
    end
    $display("note %0.1f ns: %0d changes of bit order placed at the end of a search", $realtime, trials);
    if (abort_order) begin
      write_order(1'b0);
      abort_order = 1'b0;
      wait_delays(case_index, LOCK_TIMEOUT_NS, "bit order back to 0");
      expect_events(GLOBAL_SEARCH, RX_EVENT_BITS & ~FIFO_OVERFLOW, "bit order back to 0");
    end
    wait_good_frames(1, 10 * FRAME_NS, "framing after the restarts");
    hold_locked(10'h3ff, 1, "after the restarts");
    expect_events(32'h0, RX_EVENT_BITS, "after the restarts");
  endtask

  // LANES THAT NO SEARCH FINDS
  // The dead lanes have the lowest numbers, so a control that always served
  // the lowest waiting lane would give the lanes above them no turn.
  localparam logic [9:0] DEAD_LANES = 10'h03f;

  task automatic run_dead_lanes();
    logic [31:0] value;
    longint      first_clean;
    longint      first_clean_cycle;
    int          limit;
    logic [9:0]  healthy = ~DEAD_LANES;

    quiet_source();
    u_source.dead_lanes = DEAD_LANES;
    u_source.dead_frames = 64'h7fff_ffff_ffff;
    load_case(0);
    power_on(0);
    release_rx();
    first_clean = (16 * (rx_release_cycle + 512) - u_source.dsk_arrival + 671) / 672;
    u_source.dead_frames = first_clean;
    first_clean_cycle = (672 * first_clean + u_source.dsk_arrival) / 16;
    lock_limit(limit);

    do begin
      axi_read(RX_STATUS, value);
      if (u_source.cycle - first_clean_cycle > limit) begin
        fail_now($sformatf("dead lanes %03x: RX_STATUS %08x %0d rx cycles after the first clean deskew frame, limit %0d",
                           DEAD_LANES, value, u_source.cycle - first_clean_cycle, limit));
      end
    end while ((value[9:0] & healthy) != healthy);
    $display("note %0.1f ns: dead lanes %03x, the others locked %0d rx cycles after the first clean deskew frame",
             $realtime, DEAD_LANES, u_source.cycle - first_clean_cycle);
    check_delays_of(healthy, "dead lanes");

    // The dead lanes stay unlocked and keep failing.
    for (int round = 0; round < 2; round++) begin
      axi_read(RX_EVENTS, value);
      axi_write(RX_EVENTS, value);
      wait_register(RX_EVENTS, {22'd0, DEAD_LANES}, {22'd0, DEAD_LANES}, 3000 * 1.431, "dead lanes searched again");
      expect_register(RX_EVENTS, {22'd0, healthy} | LANE_DROPPED | DSK_LOCK_LOST | GLOBAL_SEARCH, 32'h0, "dead lanes searched again");
      expect_register(RX_STATUS, 32'h0001_03ff, {15'd0, 1'b1, 6'd0, healthy}, "dead lanes searched again");
    end
    check_delays_of(healthy, "dead lanes searched again");
    u_source.dead_lanes = '0;
    u_checker.tolerate(1);
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "dead lanes back");
    check_delays(0, "dead lanes back");

    // Every bit of every manual delay reaches the rx domain both ways
    foreach (MANUAL_PATTERNS[i]) begin
      for (int lane = 0; lane < 10; lane++) begin
        axi_write(LANE_CFG + 12'(4 * lane), {15'd0, 1'b1, 4'd0, MANUAL_PATTERNS[i]});
      end
      for (int lane = 0; lane < 10; lane++) begin
        wait_register(LANE_DELAY + 12'(4 * lane), 32'hffff_ffff, {15'd0, 1'b1, 4'd0, MANUAL_PATTERNS[i]}, 500.0,
                      $sformatf("manual delay %03x on lane %0d", MANUAL_PATTERNS[i], lane));
      end
    end
    for (int lane = 0; lane < 10; lane++) begin
      axi_write(LANE_CFG + 12'(4 * lane), 32'h0);
    end
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "automatic after manual");
    check_delays(0, "automatic after manual");
    wait_good_frames(1, 10 * FRAME_NS, "framing after the dead lanes");
  endtask

  localparam logic [11:0] MANUAL_PATTERNS [2] = '{12'hfff, 12'h000};

  task automatic check_delays_of(logic [9:0] lanes, string what);
    for (int lane = 0; lane < 10; lane++) begin
      logic [15:0] delay = expected_delay(case_index, lane);
      if (lanes[lane]) begin
        expect_register(LANE_DELAY + 12'(4 * lane), 32'hffff_ffff, {15'd0, 1'b1, 4'd0, delay[11:0]},
                        $sformatf("%s lane %0d", what, lane));
      end else begin
        expect_register(LANE_DELAY + 12'(4 * lane), 32'hffff_ffff, 32'h0, $sformatf("%s lane %0d", what, lane));
      end
    end
  endtask

  // RX STATUS AND EVENTS ACROSS RESETS
  // Reads start on the first cfg edge after cfg_rst_n rises and follow one
  // another as fast as the slave allows.
  task automatic reads_after_cfg_release(int count, longint rx_release_edge, string what);
    logic [31:0] value;
    for (int read = 0; read < count; read++) begin
      axi_read(RX_STATUS, value);
      if (rx_rst_n == 1'b0 && value != RESET_FLAG) begin
        error($sformatf("%s, read %0d: RX_STATUS %08x during the rx reset", what, read, value));
      end
      if (rx_rst_n == 1'b1 && value != RESET_FLAG && ((value[16] && rx_edges < rx_release_edge + 40)
                                                    || (value[9:0] != 0 && rx_edges < rx_release_edge + 250))) begin
        error($sformatf("%s, read %0d: RX_STATUS %08x %0d rx cycles after the rx reset", what, read, value,
                        rx_edges - rx_release_edge));
      end
    end
  endtask

  task automatic run_reset_status();
    longint release_edge;

    quiet_source();
    bring_up(0, 1'b0);
    wait_good_frames(1, 8 * FRAME_NS, "reset status framing");

    // Cfg resets of 10 to 30 ns inside one rx reset
    u_checker.tolerate(1);
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, "before the rx reset");
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    #40;
    for (int step = 0; step < 24; step++) begin
      assert_cfg_reset();
      #(10.0 + 20.0 * step / 23.0 - 0.1);
      release_cfg_reset();
      @(posedge cfg_clk_out);
      reads_after_cfg_release(6, 0, $sformatf("cfg reset of %0.2f ns in an rx reset", 10.0 + 20.0 * step / 23.0));
      #40;
    end
    release_rx();
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "lock after the cfg resets");
    check_delays(0, "after the cfg resets");
    expect_events(32'h0, RX_EVENT_BITS & ~FIFO_OVERFLOW, "after the cfg resets");

    // All three resets, released rx first, then cfg, then core. The cfg
    // clock is stopped until cfg_rst_n rises, so the cfg side holds what it
    // had before the resets. No register is written. Each step starts once
    // the deskew framer has locked again, which the stale status also shows.
    u_checker.mode = u_checker.OFF;
    for (int step = 0; step < 32; step++) begin
      real cfg_after = 1.0 + 0.75 * (step % 16);
      real core_after = 0.5 * (step % 7);
      string what = $sformatf("cfg released %0.2f ns after rx and core %0.1f ns later", cfg_after, core_after);
      wait_register(RX_STATUS, 32'h8001_0000, 32'h0001_0000, LOCK_TIMEOUT_NS, what);
      #(100 * 1.431 + 0.29 * step);
      u_checker.check_structure = 1'b0;
      rx_rst_n = 1'b0;
      core_rst_n = 1'b0;
      assert_cfg_reset();
      #40;
      rx_rst_n = 1'b1;
      release_edge = rx_edges;
      #(cfg_after);
      release_cfg_reset();
      #(core_after);
      core_rst_n = 1'b1;
      u_checker.restart_structure();
      u_checker.check_structure = 1'b1;
      @(posedge cfg_clk_out);
      reads_after_cfg_release(8, release_edge, what);
    end
    joint_resets_over_stale_set();
    u_checker.tolerate(1);
    wait_locked(10'h3ff, LOCK_TIMEOUT_NS, "lock after the joint resets");
    check_delays(0, "after the joint resets");
    expect_events(32'h0, RX_EVENT_BITS & ~FIFO_OVERFLOW, "after the joint resets");
    wait_good_frames(1, 10 * FRAME_NS, "framing after the joint resets");
    expect_register(DSK_DELAY, 32'hffff_ffff, 32'h800, "after the joint resets");
  endtask


  // JOINT RESETS OVER A STALE SET
  // A write of DSK_DELAY, or of CONTROL.bit_order on odd steps, is cut by
  // all three resets between its response and its send, so the stopped cfg
  // side holds a send of a set that is not the reset set. The rx domain must
  // run on the reset set throughout, so no global_search may follow. The
  // resets fall after the bench has seen the response, and the write ends
  // once the cfg clock runs again.
  localparam int STALE_STEPS = 48;

  task automatic joint_resets_over_stale_set();
    logic [31:0] value;
    longint      release_edge;
    int          raised = 0;

    for (int step = 0; step < STALE_STEPS; step++) begin
      real         reset_after = 1.1 + 0.8 * ((5 * step) % 16) / 15.0;
      real         cfg_after = 1.0 + 11.0 * ((7 * step) % 24) / 23.0;
      real         core_after = 0.5 * (step % 7);
      logic [11:0] stale_delay = 12'h800 + 12'(64 * (1 + step % 5));
      logic [11:0] address = step % 2 ? CONTROL : DSK_DELAY;
      logic [31:0] stale_value = step % 2 ? control_value(1'b1) : {20'd0, stale_delay};
      string       what = $sformatf("%s written, resets %0.2f ns after the response, cfg released %0.2f ns after rx and core %0.1f ns later",
                                    step % 2 ? "bit order" : "DSK_DELAY", reset_after, cfg_after, core_after);

      wait_register(RX_STATUS, 32'h8001_0000, 32'h0001_0000, LOCK_TIMEOUT_NS, what);
      axi_write(RX_EVENTS, RX_EVENT_BITS);
      expect_register(RX_EVENTS, GLOBAL_SEARCH, 32'h0, {what, ", before the resets"});

      u_checker.check_structure = 1'b0;
      fork
        axi_write(address, stale_value);
      join_none
      @(posedge s_axi_bvalid);
      #(reset_after);
      rx_rst_n = 1'b0;
      core_rst_n = 1'b0;
      assert_cfg_reset();
      #40;
      rx_rst_n = 1'b1;
      release_edge = rx_edges;
      #(cfg_after);
      release_cfg_reset();
      #(core_after);
      core_rst_n = 1'b1;
      u_checker.restart_structure();
      u_checker.check_structure = 1'b1;
      @(posedge cfg_clk_out);
      wait (!write_request);
      reads_after_cfg_release(8, release_edge, what);

      // Long enough for a set taken after the resets to show in a snapshot
      repeat (40) @(negedge cfg_clk_out);
      expect_register(address, 32'hffff_ffff, address == CONTROL ? 32'h1 : 32'h800, what);
      axi_read(RX_EVENTS, value);
      if (value & GLOBAL_SEARCH) begin
        error($sformatf("%s: RX_EVENTS %08x, global_search with nothing written since the resets", what, value));
        raised++;
      end
    end
    $display("note %0.1f ns: %0d joint resets over a stale set, %0d raised global_search", $realtime, STALE_STEPS,
             raised);
  endtask

  // SEQUENCE
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $readmemh("tests/cases/otu4_tx_frame.hex", tx_template);
    $readmemh("tests/cases/otu4_rx_frame.hex", rx_template);
    $readmemh("tests/cases/skew_cases.hex", skew_cases);
    $readmemh("tests/cases/framer_schedule.hex", framer_schedule);
    clear_frames();
    mfas_base = 0;
    if (test == "workload") begin
      u_source.dead_frames = 64'h7fff_ffff_ffff;
    end
    if (test == "fas_odd") begin
      u_source.stream_offset = ODD_STREAM_OFFSET;
    end
    u_source.start();

    case (test)
      "workload":       run_workload();
      "skew_early":     run_skew(1, 4, 1'b0);
      "skew_late":      run_skew(5, 7, 1'b1);
      "reset_lock":     run_reset_lock();
      "dsk_burst":      run_dsk_burst();
      "resets": begin
        run_resets();
        run_reset_status();
      end
      "framer": begin
        run_framer();
        run_descrambler();
      end
      "fas_odd":        run_fas_odd();
      "monitor_lane": begin
        run_monitor_lane();
        run_dead_lanes();
      end
      "monitor_global": begin
        run_monitor_global();
        run_search_abort();
      end
      "monitor_pair":   run_monitor_pair();
      "registers":      run_registers();
      "descrambler":    run_descrambler();
      "search_abort":   run_search_abort();
      "reset_status":   run_reset_status();
      "dead_lanes":     run_dead_lanes();
      "cfg_reset_take": begin
        bring_up(0, 1'b0);
        wait_good_frames(1, 8 * FRAME_NS, "framing before the cfg resets around a take");
        cfg_reset_during_take();
      end
      default:          fail_now($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

  // WATCHDOG
  initial begin
    #1000us;
    fail_now("watchdog: run did not finish");
  end

endmodule
