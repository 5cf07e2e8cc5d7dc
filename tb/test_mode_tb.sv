// Self-checking testbench of bantayan_dsk in test mode, in shift on scan_clk and in capture on the fast clocks.
module bantayan_dsk_test_tb;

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
  localparam logic [31:0] ALL_LOCKED = 32'h0001_03ff;
  localparam logic [31:0] RESET_FLAG = 32'h8000_0000;
  localparam logic [31:0] SEARCH_FAILED = 32'h0000_03ff;
  localparam logic [31:0] LANE_DROPPED = 32'h03ff_0000;
  localparam logic [31:0] DSK_LOCK_LOST = 32'h1000_0000;
  localparam logic [31:0] GLOBAL_SEARCH = 32'h2000_0000;
  localparam logic [31:0] FIFO_OVERFLOW = 32'h4000_0000;
  localparam logic [31:0] RX_FAULTS = SEARCH_FAILED | LANE_DROPPED | DSK_LOCK_LOST | GLOBAL_SEARCH;
  localparam logic [31:0] IN_FRAME = 32'h0000_0001;
  localparam logic [31:0] MF_LOCKED = 32'h0000_0002;
  localparam logic [31:0] FRAME_LOST = 32'h0000_0001;
  localparam logic [31:0] FRAME_FOUND = 32'h0000_0002;
  localparam logic [31:0] OFFSETS_IN_BUILD = 32'd32;

  localparam int  TOP_WORD_CASE = 17;
  localparam int  SPREAD_CASE = 0;
  localparam int  AXI_TIMEOUT = 64;
  localparam real SCAN_PERIOD_NS = 8.0;
  // Longer than three cycles of the slowest fast clock (cfg, 2 ns) and than
  // the six fast cycles that must separate a fall of scan_en from its rise.
  localparam real SCAN_HOLD_NS = 16.0;
  localparam longint LOCK_TIMEOUT_CYCLES = 6000;
  // The monitor takes a lane 320 cycles after its unfreeze and drops it after
  // four mismatching frames of 42 cycles, so this covers both with margin.
  localparam longint HOLD_CYCLES = 1000;
  localparam longint FRAME_CYCLES = FRAME_BITS / 160;   // rx cycles per OTU4 frame
  localparam int  CHECKED_FRAMES = 2;

  // CLOCKS, RESETS AND PINS
  real          core_period;
  real          capture_low;
  real          capture_high;
  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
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

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    // In capture scan_en stays low for seven cfg cycles, which cover the
    // controllers' synchronizers and both pulses, and high for four, so that
    // every controller has seen the rise before the next fall.
    capture_low = 14.0 * core_period;
    capture_high = 8.0 * core_period;
    forever begin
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
    end
  end

  // Every scan_clk pulse in shift and every capture gives the rx logic one
  // cycle, which rx_cycle counts.
  longint rx_cycle = 0;
  event   rx_tick;

  // The tester clock runs in whole cycles, so a stop always leaves it low.
  bit     scan_running = 1'b0;

  initial begin
    forever begin
      wait (scan_running);
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      rx_cycle++;
      -> rx_tick;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
  end

  // A capture lowers scan_en for the controllers' pulses. The lanes move on
  // once the pulses are over.
  bit   capture_running = 1'b0;
  logic lane_step = 1'b0;

  initial begin
    forever begin
      wait (capture_running);
      scan_en = 1'b0;
      #(capture_low);
      scan_en = 1'b1;
      lane_step = 1'b1;
      rx_cycle++;
      -> rx_tick;
      #(capture_high / 2.0);
      lane_step = 1'b0;
      #(capture_high / 2.0);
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_rst_n     (rx_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n)
  );

  // The lanes step with every rx cycle that the bench gives.
  lane_source u_source (
    .clk  (scan_clk | lane_step),
    .lanes(lanes),
    .dsk  (dsk)
  );

  // OUTPUTS OUT OF FRAME
  // Out of frame out_valid and out_sof stay low, and out_data and out_mfas
  // carry no defined value.
  bit outputs_quiet = 1'b0;

  always @(out_valid or out_sof) begin
    if (outputs_quiet && (out_valid !== 1'b0 || out_sof !== 1'b0)) begin
      error($sformatf("out_valid %b and out_sof %b out of frame", out_valid, out_sof));
    end
  end

  task automatic expect_quiet_outputs(string what);
    if (out_valid !== 1'b0 || out_sof !== 1'b0) begin
      error($sformatf("%s: out_valid %b and out_sof %b", what, out_valid, out_sof));
    end
  endtask

  // OUTPUT STREAM IN CAPTURE
  // The core logic takes its pulses on core_clk edges that the bench cannot
  // name, so the outputs are sampled on every falling core_clk edge and a
  // word counts when they change. The bench checks first that neighbouring
  // words of the model's frames always differ.
  localparam int STREAM_OFF = 0;
  localparam int STREAM_WAIT = 1;      // out of frame until the first start of frame
  localparam int STREAM_FRAMES = 2;

  int           stream_state = STREAM_OFF;
  longint       stream_frame = -1;
  int           stream_word = 0;
  longint       frames_checked = 0;
  longint       sof_cycle = -1;
  logic [137:0] last_sample = '0;
  bit           wrong_expected = 1'b0;  // +wrong_expected: a word that must be reported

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

  function automatic void check_word();
    logic [127:0] expected;
    if (out_sof) begin
      if (stream_state == STREAM_WAIT) begin
        stream_frame = frame_of_key(out_data);
        if (stream_frame < 0) begin
          error($sformatf("first start of frame with unknown key %08x", key_of_first_word(out_data)));
          stream_state = STREAM_OFF;
          return;
        end
        stream_state = STREAM_FRAMES;
        $display("note %0.1f ns: first frame %0d at rx cycle %0d", $realtime, stream_frame, rx_cycle);
      end else begin
        if (stream_word != FRAME_WORDS) begin
          error($sformatf("frame %0d cut after %0d words", stream_frame, stream_word));
        end
        // The crossing takes one capture more or less with the phase of the
        // fast clocks in each capture.
        if (rx_cycle - sof_cycle < FRAME_CYCLES - 1 || rx_cycle - sof_cycle > FRAME_CYCLES + 1) begin
          error($sformatf("start of frame %0d rx cycles after the previous one", rx_cycle - sof_cycle));
        end
        stream_frame++;
      end
      sof_cycle = rx_cycle;
      stream_word = 0;
    end else if (stream_state == STREAM_WAIT) begin
      error("valid word out of frame");
      return;
    end else if (stream_word == FRAME_WORDS) begin
      error($sformatf("frame %0d has more than %0d words", stream_frame, FRAME_WORDS));
      return;
    end

    expected = rx_word(int'(stream_frame), stream_word);
    if (wrong_expected && frames_checked == 0 && stream_word == 5) begin
      expected[0] = !expected[0];
    end
    if (out_data !== expected || out_mfas !== mfas_count(int'(stream_frame))) begin
      error($sformatf("frame %0d word %0d: data %032x mfas %02x, expected %032x mfas %02x", stream_frame,
                      stream_word, out_data, out_mfas, expected, mfas_count(int'(stream_frame))));
    end
    stream_word++;
    if (stream_word == FRAME_WORDS) begin
      frames_checked++;
    end
  endfunction

  always @(negedge core_clk) begin
    logic [137:0] sample;
    sample = {out_valid, out_sof, out_mfas, out_data};
    if (stream_state != STREAM_OFF && sample !== last_sample) begin
      if (out_sof && !out_valid) begin
        error("out_sof without out_valid");
      end
      if (out_valid) begin
        check_word();
      end
    end
    last_sample = sample;
  end

  task automatic check_neighbours();
    for (int word = 1; word + 1 < FRAME_WORDS; word++) begin
      if (rx_template[word] == rx_template[word + 1]) begin
        fail_now($sformatf("words %0d and %0d of the model's frame are equal", word, word + 1));
      end
    end
  endtask

  // ERRORS
  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    $display("rx cycles %0d, frames checked %0d, errors %0d", rx_cycle, frames_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail_now(string message);
    error(message);
    finish_bench();
  endtask

  // CFG CLOCK AND AXI4-LITE PORT RULES
  longint cfg_rises = 0;
  real    cfg_rise_at = 0.0;
  real    cfg_gap = 0.0;
  bit     cfg_in_reset = 1'b0;

  always @(posedge cfg_clk_out) begin
    cfg_gap = $realtime - cfg_rise_at;
    cfg_rise_at = $realtime;
    cfg_rises++;
  end

  always @(posedge scan_clk or negedge scan_clk or posedge core_clk) begin
    if (cfg_in_reset && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
      error("AXI4-Lite ready or valid high during cfg reset");
    end
  end

  // The RTL has no chains. A netlist run gives +netlist.
  bit netlist = 1'b0;

  always @(posedge scan_clk) begin
    if (!netlist && scan_out !== 16'h0000) begin
      error($sformatf("scan_out %04x in the RTL", scan_out));
    end
  end

  // AXI4-LITE MASTER
  // Inputs change and outputs are sampled on the falling edge of
  // cfg_clk_out, so a ready seen there completes the handshake on the next
  // rising edge.
  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    int waited = 0;
    @(negedge cfg_clk_out);
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!(s_axi_awready && s_axi_wready)) begin
      @(negedge cfg_clk_out);
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail_now($sformatf("write to %03x not accepted", address));
      end
    end
    @(negedge cfg_clk_out);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (!s_axi_bvalid) begin
      @(negedge cfg_clk_out);
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail_now($sformatf("no write response from %03x", address));
      end
    end
    if (s_axi_bresp != 2'b00) begin
      error($sformatf("write response %0d from %03x", s_axi_bresp, address));
    end
    @(negedge cfg_clk_out);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value);
    int waited = 0;
    @(negedge cfg_clk_out);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!s_axi_arready) begin
      @(negedge cfg_clk_out);
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail_now($sformatf("read of %03x not accepted", address));
      end
    end
    @(negedge cfg_clk_out);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (!s_axi_rvalid) begin
      @(negedge cfg_clk_out);
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail_now($sformatf("no read data from %03x", address));
      end
    end
    value = s_axi_rdata;
    if (s_axi_rresp != 2'b00) begin
      error($sformatf("read response %0d from %03x", s_axi_rresp, address));
    end
    @(negedge cfg_clk_out);
    s_axi_rready = 1'b0;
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
                               longint cycles, string what);
    logic [31:0] value;
    longint      limit = rx_cycle + cycles;
    do begin
      axi_read(address, value);
      if (rx_cycle > limit) begin
        fail_now($sformatf("%s: %03x still reads %08x after %0d rx cycles, waiting for %08x under mask %08x",
                           what, address, value, cycles, expected, mask));
      end
    end while ((value & mask) != (expected & mask));
  endtask

  task automatic check_reset_values(string what);
    expect_register(ID, 32'hffff_ffff, ID_VALUE, what);
    expect_register(CONTROL, 32'hffff_ffff, 32'h0000_0001, what);
    expect_register(DSK_DELAY, 32'hffff_ffff, 32'h0000_0800, what);
    expect_register(CORE_STATUS, 32'hffff_ffff, 32'h0, what);
    expect_register(CORE_EVENTS, 32'hffff_ffff, 32'h0, what);
    expect_register(CAPABILITY, 32'hffff_ffff, OFFSETS_IN_BUILD, what);
    for (int lane = 0; lane < 10; lane++) begin
      expect_register(LANE_CFG + 12'(4 * lane), 32'hffff_ffff, 32'h0, $sformatf("%s, lane %0d", what, lane));
    end
  endtask

  // In shift the FIFO keeps four words of every five. A find of the FAS is
  // then checked 1,020 words later at stream bit 163,200 beyond it, a row
  // into the next frame, so the framer never goes in frame.
  task automatic check_out_of_frame(string what);
    expect_register(CORE_STATUS, 32'hffff_ffff, 32'h0, what);
    expect_register(CORE_EVENTS, 32'hffff_ffff, 32'h0, what);
    expect_quiet_outputs(what);
  endtask

  // Checks the fault events, clears every bit that was set and tells whether
  // the FIFO had overflowed.
  task automatic expect_no_faults(string what, output bit overflow);
    logic [31:0] value;
    axi_read(RX_EVENTS, value);
    if ((value & RX_FAULTS) != 0) begin
      error($sformatf("%s: RX_EVENTS %08x", what, value));
    end
    overflow = (value & FIFO_OVERFLOW) != 0;
    if (value != 0) begin
      axi_write(RX_EVENTS, value);
    end
  endtask

  // SKEW CASES
  task automatic load_case(int index);
    u_source.dsk_arrival = int'(case_value(index, 1));
    for (int lane = 0; lane < 10; lane++) begin
      u_source.arrival[lane] = int'(case_value(index, 2 + lane));
    end
  endtask

  function automatic logic [15:0] expected_delay(int index, int lane);
    return case_value(index, 12 + lane);
  endfunction

  task automatic check_delays(int index, string what);
    for (int lane = 0; lane < 10; lane++) begin
      expect_register(LANE_DELAY + 12'(4 * lane), 32'hffff_ffff, {15'd0, 1'b1, 4'd0, expected_delay(index, lane)[11:0]},
                      $sformatf("%s, lane %0d", what, lane));
    end
  endtask

  task automatic check_unlocked(string what);
    wait_register(RX_STATUS, ALL_LOCKED, 32'h0, 64, what);
    for (int lane = 0; lane < 10; lane++) begin
      expect_register(LANE_DELAY + 12'(4 * lane), 32'hffff_ffff, 32'h0, $sformatf("%s, lane %0d", what, lane));
    end
  endtask

  task automatic wait_locked(string what);
    wait_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, LOCK_TIMEOUT_CYCLES, what);
    $display("note %0.1f ns: %s at rx cycle %0d", $realtime, what, rx_cycle);
  endtask

  // TESTER CLOCK AND MODE
  task automatic stop_scan_clock();
    scan_running = 1'b0;
    if (scan_clk) begin
      @(negedge scan_clk);
    end
    #(SCAN_HOLD_NS);
  endtask

  task automatic start_scan_clock();
    scan_running = 1'b1;
  endtask

  task automatic wait_scan_cycles(longint cycles);
    repeat (cycles) @(posedge scan_clk);
  endtask

  // Functional mode at power-on, with the fast clocks running, then shift.
  // scan_clk stays low until every controller has seen scan_en settle.
  task automatic enter_shift();
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_HOLD_NS);
    start_scan_clock();
  endtask

  // In test mode the pins bypass the synchronizers, so the resets act on
  // scan_clk edges alone.
  task automatic reset_on_scan_clock();
    wait_scan_cycles(2);
    @(negedge scan_clk);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.1;
    cfg_in_reset = 1'b1;
    wait_scan_cycles(8);
    @(negedge scan_clk);
    cfg_in_reset = 1'b0;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic check_cfg_clock();
    real    gaps [4];
    wait_scan_cycles(2);
    for (int index = 0; index < 4; index++) begin
      @(posedge cfg_clk_out);
      gaps[index] = cfg_gap;
    end
    foreach (gaps[index]) begin
      if (gaps[index] < SCAN_PERIOD_NS - 0.01 || gaps[index] > SCAN_PERIOD_NS + 0.01) begin
        error($sformatf("cfg_clk_out period %0.3f ns in shift, scan_clk %0.3f ns", gaps[index], SCAN_PERIOD_NS));
      end
    end
  endtask

  task automatic bring_up(int index, string what);
    bit overflow;
    load_case(index);
    enter_shift();
    reset_on_scan_clock();
    expect_quiet_outputs($sformatf("%s after reset", what));
    outputs_quiet = 1'b1;
    check_cfg_clock();
    check_reset_values($sformatf("%s, reset values in shift", what));
    wait_locked($sformatf("%s lock", what));
    check_delays(index, what);
    expect_no_faults($sformatf("%s lock", what), overflow);
    if (!overflow) begin
      error($sformatf("%s: no FIFO overflow with core and rx on one clock", what));
    end
  endtask

  // The largest delays read the oldest word of the ring, which the write
  // enable alone protects while scan_en holds the SRAM clock gates open.
  task automatic hold_lock(int index, string what);
    bit overflow;
    wait_scan_cycles(HOLD_CYCLES);
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, what);
    expect_no_faults(what, overflow);
    if (!overflow) begin
      error($sformatf("%s: no FIFO overflow since the last clear", what));
    end
    check_delays(index, what);
    check_out_of_frame(what);
  endtask

  // RUNS
  task automatic run_scan_clock(int index, string what);
    bring_up(index, what);
    hold_lock(index, $sformatf("%s after %0d cycles", what, HOLD_CYCLES));
  endtask

  // A pulse across one rising edge of scan_clk restarts the domain; one that
  // lies between two edges reaches no register.
  task automatic pulse_across_edge(ref logic pin);
    @(negedge scan_clk);
    #1.0;
    pin = 1'b0;
    @(posedge scan_clk);
    #1.0;
    pin = 1'b1;
  endtask

  task automatic pulse_between_edges(ref logic pin);
    @(negedge scan_clk);
    #1.0;
    pin = 1'b0;
    #1.0;
    pin = 1'b1;
  endtask

  task automatic run_scan_clock_resets();
    bit overflow;
    bring_up(SPREAD_CASE, "resets");

    // rx
    pulse_between_edges(rx_rst_n);
    wait_scan_cycles(64);
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, "rx pulse between edges");
    check_delays(SPREAD_CASE, "rx pulse between edges");
    pulse_across_edge(rx_rst_n);
    check_unlocked("rx pulse across an edge");
    wait_locked("relock after the rx pulse");
    check_delays(SPREAD_CASE, "relock after the rx pulse");
    expect_no_faults("relock after the rx pulse", overflow);

    // cfg
    axi_write(LANE_CFG + 12'h00c, 32'h0000_0123);
    expect_register(LANE_CFG + 12'h00c, 32'hffff_ffff, 32'h0000_0123, "LANE_CFG before the cfg pulse");
    @(negedge scan_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    #0.1;
    cfg_in_reset = 1'b1;
    @(posedge scan_clk);
    #1.0;
    cfg_in_reset = 1'b0;
    cfg_rst_n = 1'b1;
    expect_register(LANE_CFG + 12'h00c, 32'hffff_ffff, 32'h0, "LANE_CFG after the cfg pulse");
    wait_scan_cycles(64);
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, "lock after the cfg pulse");
    expect_no_faults("after the cfg pulse", overflow);
    check_delays(SPREAD_CASE, "after the cfg pulse");

    // core
    @(negedge scan_clk);
    core_rst_n = 1'b0;
    wait_scan_cycles(4);
    expect_register(CORE_STATUS, 32'hffff_ffff, RESET_FLAG, "during a core reset");
    @(negedge scan_clk);
    core_rst_n = 1'b1;
    wait_scan_cycles(4);
    expect_register(CORE_STATUS, RESET_FLAG, 32'h0, "after a core reset");
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, "lock after the core reset");

    // capture, one and then two cfg pulses
    capture(1'b0);
    capture(1'b1);
    expect_register(ID, 32'hffff_ffff, ID_VALUE, "ID after capture");
    check_out_of_frame("after the captures");
  endtask

  // The control bits load from the chain heads on the last shift edges.
  // cfg_clk_out shows the cfg pulses of each capture.
  task automatic capture(bit control);
    longint first;
    @(negedge scan_clk);
    scan_in[0] = control;
    scan_in[10] = control;
    scan_in[15] = control;
    wait_scan_cycles(2);
    stop_scan_clock();
    first = cfg_rises;
    scan_en = 1'b0;
    #(5.0 * SCAN_HOLD_NS);
    if (cfg_rises - first != 1 + longint'(control)) begin
      error($sformatf("capture with control %0d: %0d cfg pulses", control, cfg_rises - first));
    end else if (control && (cfg_gap < 2.0 * core_period - 0.01 || cfg_gap > 2.0 * core_period + 0.01)) begin
      error($sformatf("capture: cfg pulses %0.3f ns apart", cfg_gap));
    end

    // After its pulses a controller passes nothing until scan_en rises, not
    // even scan_clk.
    first = cfg_rises;
    scan_clk = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    scan_clk = 1'b0;
    #(SCAN_HOLD_NS);
    if (cfg_rises != first) begin
      error($sformatf("capture: %0d cfg pulses for a scan_clk pulse after the capture", cfg_rises - first));
    end

    first = cfg_rises;
    scan_en = 1'b1;
    #(SCAN_HOLD_NS);
    if (cfg_rises != first) begin
      error($sformatf("%0d cfg pulses while scan_clk was held low", cfg_rises - first));
    end
    scan_in = '0;
    start_scan_clock();
  endtask

  // CAPTURE ON THE FAST CLOCKS
  // The control bits are loaded once, before the resets: one rx pulse and
  // two core and cfg pulses per capture, so the core side can read 256 bits
  // for every 160 written. scan_clk then stays low, because on a netlist
  // every scan_clk edge with scan_en high shifts the chains.
  task automatic enter_capture();
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_HOLD_NS);
    scan_in[0] = 1'b0;
    scan_in[10] = 1'b1;
    scan_in[15] = 1'b1;
    scan_clk = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    scan_clk = 1'b0;
    scan_in = '0;
    #(SCAN_HOLD_NS);
    capture_running = 1'b1;
  endtask

  // Pins change between captures, while no controller passes a clock.
  task automatic between_captures();
    @(rx_tick);
    #1.0;
  endtask

  // core_rst_n and cfg_rst_n low together stop the divided clock, and in test
  // mode no synchronizer holds the reset until the clock runs again, so the
  // cfg registers would see no edge in reset. The core reset comes alone.
  task automatic reset_on_captures();
    between_captures();
    rx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.1;
    cfg_in_reset = 1'b1;
    repeat (8) @(rx_tick);
    #1.0;
    cfg_in_reset = 1'b0;
    rx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    between_captures();
    core_rst_n = 1'b0;
    repeat (8) @(rx_tick);
    #1.0;
    core_rst_n = 1'b1;
  endtask

  task automatic check_capture_pulses();
    longint first;
    repeat (4) begin
      @(negedge scan_en);
      first = cfg_rises;
      @(posedge scan_en);
      if (cfg_rises - first != 2) begin
        error($sformatf("capture: %0d cfg pulses, control bit 1", cfg_rises - first));
      end else if (cfg_gap < 2.0 * core_period - 0.01 || cfg_gap > 2.0 * core_period + 0.01) begin
        error($sformatf("capture: cfg pulses %0.3f ns apart", cfg_gap));
      end
    end
  endtask

  // The framer restarts out of frame, so the output stream is checked from
  // the core reset on.
  task automatic core_reset_on_captures();
    between_captures();
    core_rst_n = 1'b0;
    repeat (4) @(rx_tick);
    expect_quiet_outputs("core reset in capture");
    stream_state = STREAM_WAIT;
    expect_register(CORE_STATUS, 32'hffff_ffff, RESET_FLAG, "during a core reset in capture");
    between_captures();
    core_rst_n = 1'b1;
    axi_write(CORE_EVENTS, FRAME_FOUND | FRAME_LOST);
    expect_register(CORE_EVENTS, 32'hffff_ffff, 32'h0, "after a core reset in capture");
  endtask

  task automatic wait_frames(int frames);
    longint limit = rx_cycle + longint'(frames + 3) * FRAME_CYCLES;
    while (frames_checked < frames) begin
      @(rx_tick);
      if (rx_cycle > limit) begin
        fail_now($sformatf("%0d of %0d frames checked by rx cycle %0d", frames_checked, frames, rx_cycle));
      end
    end
  endtask

  task automatic run_capture(int index);
    bit overflow;
    for (int lane = 0; lane < 10; lane++) begin
      if (expected_delay(index, lane) == NO_DELAY) begin
        fail_now($sformatf("case %0d leaves lane %0d unlocked", index, lane));
      end
    end
    check_neighbours();
    load_case(index);
    enter_capture();
    reset_on_captures();
    check_capture_pulses();
    check_reset_values("reset values in capture");

    // A new D restarts the search, which raises global_search.
    if (case_value(index, 0) != 16'h0800) begin
      axi_write(DSK_DELAY, {16'd0, case_value(index, 0)});
      wait_register(RX_EVENTS, 32'hffff_ffff, GLOBAL_SEARCH, 64, "search restart by D");
      axi_write(RX_EVENTS, GLOBAL_SEARCH);
    end
    wait_locked("capture lock");
    check_delays(index, "capture lock");
    expect_no_faults("capture lock", overflow);
    if (overflow) begin
      error("capture lock: FIFO overflow with two core pulses per rx pulse");
    end

    core_reset_on_captures();
    wait_frames(CHECKED_FRAMES);
    expect_register(CORE_STATUS, 32'hffff_ffff, IN_FRAME | MF_LOCKED, "in frame in capture");
    expect_register(CORE_EVENTS, 32'hffff_ffff, FRAME_FOUND, "in frame in capture");
    expect_register(RX_STATUS, 32'hffff_ffff, ALL_LOCKED, "in frame in capture");
    expect_register(RX_EVENTS, 32'hffff_ffff, 32'h0, "in frame in capture");
    check_delays(index, "in frame in capture");
    stream_state = STREAM_OFF;
  endtask

  // SEQUENCE
  string test;
  int    skew_case;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "scan_clock_top";
    end
    if (!$value$plusargs("case=%d", skew_case)) begin
      skew_case = SPREAD_CASE;
    end
    $readmemh("tests/cases/otu4_tx_frame.hex", tx_template);
    $readmemh("tests/cases/otu4_rx_frame.hex", rx_template);
    netlist = $test$plusargs("netlist");
    wrong_expected = $test$plusargs("wrong_expected");
    $readmemh("tests/cases/skew_cases.hex", skew_cases);
    clear_frames();
    mfas_base = 0;
    u_source.start();

    case (test)
      "scan_clock_top":    run_scan_clock(TOP_WORD_CASE, "top word");
      "scan_clock_spread": run_scan_clock(SPREAD_CASE, "spread");
      "scan_clock_resets": run_scan_clock_resets();
      "capture_frames":    run_capture(skew_case);
      default:             fail_now($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

  // WATCHDOG
  initial begin
    #300us;
    fail_now("watchdog: run did not finish");
  end

endmodule
