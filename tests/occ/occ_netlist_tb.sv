// Pulse testbench of the three clock controllers of the routed netlist, with SDF delays.
`timescale 1ps / 1fs

module occ_netlist_tb;

  localparam real SCAN_PERIOD = 8000.0;
  localparam real SCAN_RISE = 3000.0;          // scan_clk is high from here to SCAN_FALL in each tester cycle
  localparam real SCAN_FALL = 7000.0;
  localparam real RX_PERIOD = 1431.0;
  localparam real CORE_PERIOD = 1000.0;
  localparam int SHIFT_CYCLES = 6;
  localparam int CAPTURE_CYCLES = 4;

  string sdf_file;
  bit    wrong;
  int    captures;
  int    seed;

  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  wire         rx_domain;
  wire         core_domain;
  wire         cfg_domain;

  // DUT
  bantayan_dsk_controllers dut (
    .rx_clk     (rx_clk),
    .core_clk   (core_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .rx_domain  (rx_domain),
    .core_domain(core_domain),
    .cfg_domain (cfg_domain)
  );

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("OCC FAIL: no +sdf file given");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end

  // MONITORS
  // The cfg controller's fast clock is the divider's gated clock inside the netlist.
  pulse_monitor #(.NAME("rx"), .BASE_PERIOD(RX_PERIOD), .FAST_PERIOD(RX_PERIOD)) u_rx (
    .base_clk(rx_clk),
    .fast_clk(rx_clk),
    .clk_out (rx_domain)
  );

  pulse_monitor #(.NAME("core"), .BASE_PERIOD(CORE_PERIOD), .FAST_PERIOD(CORE_PERIOD)) u_core (
    .base_clk(core_clk),
    .fast_clk(core_clk),
    .clk_out (core_domain)
  );

  pulse_monitor #(.NAME("cfg"), .BASE_PERIOD(CORE_PERIOD), .FAST_PERIOD(2.0 * CORE_PERIOD)) u_cfg (
    .base_clk(core_clk),
    .fast_clk(dut.div_clk),
    .clk_out (cfg_domain)
  );

  // CLOCKS
  // The two port clocks are asynchronous, each with its own random phase.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    #(1.0 * ($urandom(seed) % 997));
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = !core_clk;
    end
  end

  // The rx phase waits 1 ps for the seed from the block above.
  initial begin
    int rx_seed;
    #1;
    rx_seed = seed + 1000;
    #(1.0 * ($urandom(rx_seed) % 1409));
    forever begin
      #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
    end
  end

  // TESTER CYCLES
  task automatic tester_cycle(input bit pulse);
    real start;
    start = $realtime;
    #(SCAN_RISE);
    scan_clk = pulse;
    #(SCAN_FALL - SCAN_RISE);
    scan_clk = 1'b0;
    #(SCAN_PERIOD - ($realtime - start));
  endtask

  // The control bits enter at the first flop of chains 0, 10 and 15, which feed the rx, core
  // and cfg controllers. All three get the same value.
  task automatic shift(input bit control);
    bit value;
    scan_en = 1'b1;
    tester_cycle(1'b0);
    u_rx.mark();
    u_core.mark();
    u_cfg.mark();
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      value = (cycle == SHIFT_CYCLES - 1) ? control : ($urandom % 2);
      scan_in = {16{value}};
      tester_cycle(1'b1);
    end
    u_rx.end_shift(SHIFT_CYCLES);
    u_core.end_shift(SHIFT_CYCLES);
    u_cfg.end_shift(SHIFT_CYCLES);
  endtask

  task automatic capture(input bit control);
    int expected;
    #(1.0 * ($urandom % 1500));
    scan_en = 1'b0;
    u_rx.mark();
    u_core.mark();
    u_cfg.mark();
    for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
      tester_cycle(1'b0);
    end
    expected = (control ? 2 : 1) + (wrong ? 1 : 0);
    u_rx.end_capture(expected);
    u_core.end_capture(expected);
    u_cfg.end_capture(expected);
  endtask

  task automatic reset_window(input string name);
    int first;
    first = u_cfg.fast_rises;
    #(40.0 * CORE_PERIOD);
    if (u_cfg.fast_rises - first < 15) begin
      u_cfg.fail($sformatf("func: %0d divided pulses while %s alone was low", u_cfg.fast_rises - first, name));
    end
  endtask

  // SEQUENCE
  initial begin
    wrong = $test$plusargs("wrong");
    if (!$value$plusargs("captures=%d", captures)) begin
      captures = 8;
    end

    // Functional mode, including a reset of one domain alone at the divider.
    #(20.0 * RX_PERIOD);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(20.0 * RX_PERIOD);
    u_rx.start_func();
    u_core.start_func();
    u_cfg.start_func();
    #(40.0 * RX_PERIOD);
    core_rst_n = 1'b0;
    reset_window("core_rst_n");
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b0;
    reset_window("cfg_rst_n");
    cfg_rst_n = 1'b1;
    u_rx.end_func();
    u_core.end_func();
    u_cfg.end_func();

    // Test mode, with each control value in turn.
    test_mode = 1'b1;
    for (int run = 0; run < captures; run++) begin
      bit control;
      control = (run % 2 == 1);
      shift(control);
      capture(control);
    end
    shift(1'b0);

    u_rx.summary(captures);
    u_core.summary(captures);
    u_cfg.summary(captures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100.0 * 1000.0 * 1000.0);
    $display("OCC FAIL: watchdog");
    $finish;
  end

endmodule

// Pulse counts and widths at one controller output.
module pulse_monitor #(
  parameter string NAME = "",
  parameter real   BASE_PERIOD = 1000.0,   // clock at the block port
  parameter real   FAST_PERIOD = 1000.0    // controller input, after the divider for cfg
) (
  input wire base_clk,
  input wire fast_clk,
  input wire clk_out
);

  localparam real IDEAL_HIGH = BASE_PERIOD / 2.0;
  localparam real IDEAL_LOW = FAST_PERIOD - BASE_PERIOD / 2.0;
  // Rise and fall delays differ through the port buffer, clock gate and OR, so the steady
  // clock's pulses may differ from the port's by this much.
  localparam real DISTORTION = 0.05 * BASE_PERIOD;

  int  errors = 0;
  int  out_rises = 0;
  int  fast_rises = 0;
  int  first_out;
  int  first_fast;
  int  single_captures = 0;
  int  double_captures = 0;
  real last_rise = -1.0e9;
  real previous_rise = -1.0e9;
  real last_fall = -1.0e9;
  real last_base_rise = -1.0e9;
  real delay = -1.0;
  real narrowest_high = 1.0e9;
  real narrowest_low = 1.0e9;
  real func_high = 1.0e9;
  real func_low = 1.0e9;
  bit  in_func = 1'b0;
  bit  watching = 1'b0;
  real previous_width = -1.0;
  bit  previous_scan = 1'b0;
  int  to_scan_count = 0;
  int  to_fast_count = 0;
  real to_scan_pulse = 1.0e9;
  real to_scan_gap = 1.0e9;
  real to_fast_pulse = 1.0e9;
  real to_fast_gap = 1.0e9;

  always @(posedge base_clk) begin
    last_base_rise = $realtime;
  end

  always @(posedge fast_clk) begin
    fast_rises++;
  end

  // The delay from the port clock's rise to the output's rise, taken in functional mode.
  always @(posedge clk_out) begin
    out_rises++;
    previous_rise = last_rise;
    if ($realtime - last_fall < narrowest_low) begin
      narrowest_low = $realtime - last_fall;
    end
    last_rise = $realtime;
    if (in_func) begin
      delay = $realtime - last_base_rise;
    end
  end

  // A switch is a scan_clk pulse (wider than a fast period) next to a fast one. The narrower
  // of the two pulses and the gap between them are kept for each direction.
  always @(negedge clk_out) begin
    real width;
    bit  scan_pulse;
    width = $realtime - last_rise;
    if (width < narrowest_high) begin
      narrowest_high = width;
    end
    scan_pulse = (width > FAST_PERIOD);
    if (watching && previous_width > 0.0 && scan_pulse != previous_scan) begin
      if (scan_pulse) begin
        to_scan_count++;
        to_scan_pulse = (previous_width < to_scan_pulse) ? previous_width : to_scan_pulse;
        to_scan_gap = (last_rise - last_fall < to_scan_gap) ? last_rise - last_fall : to_scan_gap;
      end else begin
        to_fast_count++;
        to_fast_pulse = (width < to_fast_pulse) ? width : to_fast_pulse;
        to_fast_gap = (last_rise - last_fall < to_fast_gap) ? last_rise - last_fall : to_fast_gap;
      end
    end
    previous_width = width;
    previous_scan = scan_pulse;
    last_fall = $realtime;
  end

  function automatic void fail(input string message);
    errors++;
    $display("OCC FAIL %s at %0.1f ps: %s", NAME, $realtime, message);
  endfunction

  function automatic void mark();
    first_out = out_rises;
    first_fast = fast_rises;
  endfunction

  // Widths are taken from here on, after the outputs have settled from unknown.
  function automatic void start_func();
    mark();
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
    previous_width = -1.0;
    in_func = 1'b1;
    watching = 1'b1;
  endfunction

  function automatic void end_func();
    in_func = 1'b0;
    func_high = narrowest_high;
    func_low = narrowest_low;
    if (out_rises - first_out != fast_rises - first_fast || fast_rises == first_fast) begin
      fail($sformatf("func: %0d pulses out for %0d in", out_rises - first_out, fast_rises - first_fast));
    end
    if (func_high < IDEAL_HIGH - DISTORTION || func_high > IDEAL_HIGH + DISTORTION) begin
      fail($sformatf("func: pulse of %0.1f ps against %0.1f ps at the port", func_high, IDEAL_HIGH));
    end
    if (func_low < IDEAL_LOW - DISTORTION || func_low > IDEAL_LOW + DISTORTION) begin
      fail($sformatf("func: gap of %0.1f ps against %0.1f ps at the port", func_low, IDEAL_LOW));
    end
    if (delay <= 0.0 || delay > FAST_PERIOD) begin
      fail($sformatf("func: port to output delay of %0.1f ps", delay));
    end
    clear_widths();
  endfunction

  // Every pulse and gap after a switch must be as wide as those of the steady clock, so a
  // pulse cut at a switch or a glitch shows as a narrower one.
  function automatic void check_widths(input string phase);
    if (narrowest_high < func_high - 1.0) begin
      fail($sformatf("%s: pulse of %0.1f ps, shorter than the steady %0.1f ps", phase, narrowest_high, func_high));
    end
    if (narrowest_low < func_low - 1.0) begin
      fail($sformatf("%s: gap of %0.1f ps, shorter than the steady %0.1f ps", phase, narrowest_low, func_low));
    end
  endfunction

  function automatic void clear_widths();
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
  endfunction

  function automatic void end_shift(input int expected);
    if (out_rises - first_out != expected) begin
      fail($sformatf("shift: %0d pulses for %0d scan_clk pulses", out_rises - first_out, expected));
    end
    check_widths("shift");
    clear_widths();
  endfunction

  function automatic void end_capture(input int expected);
    int pulses;
    pulses = out_rises - first_out;
    if (pulses != expected) begin
      fail($sformatf("capture: %0d fast pulses, %0d expected", pulses, expected));
    end
    if (pulses == 1) begin
      single_captures++;
    end
    if (pulses == 2) begin
      double_captures++;
      if (last_rise - previous_rise > FAST_PERIOD + 1.0 || last_rise - previous_rise < FAST_PERIOD - 1.0) begin
        fail($sformatf("capture: pulses %0.1f ps apart, not one fast period", last_rise - previous_rise));
      end
    end
    check_widths("capture");
    clear_widths();
  endfunction

  function automatic void summary(input int captures);
    if (to_scan_count != captures + 1 || to_fast_count != captures) begin
      fail($sformatf("%0d switches to scan_clk and %0d to the fast clock for %0d captures",
                     to_scan_count, to_fast_count, captures));
    end
    if (errors == 0) begin
      $display("OCC PASS %s: fast period %0.1f ps, %0d captures, %0d with one pulse and %0d with two, delay %0.1f ps, steady pulse %0.1f gap %0.1f, fast to scan pulse %0.1f gap %0.1f, scan to fast pulse %0.1f gap %0.1f",
               NAME, FAST_PERIOD, captures, single_captures, double_captures, delay, func_high, func_low,
               to_scan_pulse, to_scan_gap, to_fast_pulse, to_fast_gap);
    end
  endfunction

endmodule
