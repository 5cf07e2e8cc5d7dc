// Pulse testbench of one clock controller, fed directly or through the cfg divider.
`timescale 1ps / 1fs

module occ_tb;

  localparam real SCAN_PERIOD = 8000.0;
  localparam real SCAN_RISE = 3000.0;          // scan_clk is high from here to SCAN_FALL in each tester cycle
  localparam real SCAN_FALL = 7000.0;
  localparam int SHIFT_CYCLES = 6;
  localparam int CAPTURE_CYCLES = 4;

  real    base_period;
  real    fast_period;
  bit     divided;
  bit     wrong;
  int     captures;
  int     seed;

  logic base_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic div_clk;
  logic fast_clk;
  logic clk_out;
  logic scan_out;

  int  errors = 0;
  int  out_rises = 0;
  int  fast_rises = 0;
  real last_rise = -1.0e9;
  real previous_rise = -1.0e9;
  real last_fall = -1.0e9;
  real narrowest_high = 1.0e9;
  real narrowest_low = 1.0e9;
  real overall_high = 1.0e9;
  real overall_low = 1.0e9;

  // DUT
  cfg_clock_divider u_div (
    .core_clk  (base_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .div_clk   (div_clk)
  );

  assign fast_clk = divided ? div_clk : base_clk;

  occ dut (
    .fast_clk (fast_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .clk_out  (clk_out),
    .scan_out (scan_out)
  );

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ps=%f", base_period)) begin
      base_period = 1000.0;
    end
    divided = $test$plusargs("divided");
    fast_period = divided ? 2.0 * base_period : base_period;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    #(1.0 * ($urandom(seed) % 997));
    forever begin
      #(base_period / 2.0) base_clk = !base_clk;
    end
  end

  // PULSE MONITOR
  // Every pulse and gap at the output must be at least the high phase of the controller's
  // input clock, so a cut pulse or a glitch at a switch shows as a narrow one.
  always @(posedge clk_out) begin
    out_rises++;
    previous_rise = last_rise;
    if ($realtime - last_fall < narrowest_low) begin
      narrowest_low = $realtime - last_fall;
    end
    last_rise = $realtime;
  end

  always @(negedge clk_out) begin
    if ($realtime - last_rise < narrowest_high) begin
      narrowest_high = $realtime - last_rise;
    end
    last_fall = $realtime;
  end

  always @(posedge fast_clk) begin
    fast_rises++;
  end

  task automatic fail(input string message);
    errors++;
    $display("OCC FAIL at %0.1f ps: %s", $realtime, message);
  endtask

  task automatic check_widths(input string phase);
    real limit;
    limit = base_period / 2.0 - 1.0;
    if (narrowest_high < limit) begin
      fail($sformatf("%s: pulse of %0.1f ps, shorter than %0.1f ps", phase, narrowest_high, limit));
    end
    if (narrowest_low < limit) begin
      fail($sformatf("%s: gap of %0.1f ps, shorter than %0.1f ps", phase, narrowest_low, limit));
    end
    overall_high = (narrowest_high < overall_high) ? narrowest_high : overall_high;
    overall_low = (narrowest_low < overall_low) ? narrowest_low : overall_low;
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
  endtask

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

  task automatic shift(input bit control);
    int first;
    bit value;
    scan_en = 1'b1;
    tester_cycle(1'b0);
    first = out_rises;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      value = (cycle == SHIFT_CYCLES - 1) ? control : ($urandom % 2);
      scan_in = value;
      tester_cycle(1'b1);
      if (scan_out !== value) begin
        fail($sformatf("shift: scan_out %b after shifting %b", scan_out, value));
      end
    end
    if (out_rises - first != SHIFT_CYCLES) begin
      fail($sformatf("shift: %0d pulses for %0d scan_clk pulses", out_rises - first, SHIFT_CYCLES));
    end
    check_widths("shift");
  endtask

  task automatic capture(input bit control);
    int first;
    int expected;
    #(1.0 * ($urandom % 1500));
    scan_en = 1'b0;
    first = out_rises;
    for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
      tester_cycle(1'b0);
    end
    expected = control ? 2 : 1;
    if (wrong) begin
      expected++;
    end
    if (out_rises - first != expected) begin
      fail($sformatf("capture: %0d fast pulses, %0d expected", out_rises - first, expected));
    end
    if (out_rises - first == 2 && (last_rise - previous_rise > fast_period + 1.0 || last_rise - previous_rise < fast_period - 1.0)) begin
      fail($sformatf("capture: pulses %0.1f ps apart, not one fast period", last_rise - previous_rise));
    end
    check_widths("capture");
  endtask

  task automatic reset_window(input string name);
    int first;
    first = fast_rises;
    #(40.0 * base_period);
    if (fast_rises - first < 15) begin
      fail($sformatf("func: %0d fast pulses while %s alone was low", fast_rises - first, name));
    end
  endtask

  // SEQUENCE
  initial begin
    int first_out;
    int first_fast;
    wrong = $test$plusargs("wrong");
    if (!$value$plusargs("captures=%d", captures)) begin
      captures = 8;
    end

    // Functional mode, including a reset of one domain alone at the divider.
    #(20.0 * base_period);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(20.0 * base_period);
    first_out = out_rises;
    first_fast = fast_rises;
    #(40.0 * base_period);
    core_rst_n = 1'b0;
    reset_window("core_rst_n");
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b0;
    reset_window("cfg_rst_n");
    cfg_rst_n = 1'b1;
    if (out_rises - first_out != fast_rises - first_fast || fast_rises == first_fast) begin
      fail($sformatf("func: %0d pulses out for %0d in", out_rises - first_out, fast_rises - first_fast));
    end
    check_widths("func");

    // Test mode, with each control value in turn.
    test_mode = 1'b1;
    for (int run = 0; run < captures; run++) begin
      bit control;
      control = (run % 2 == 1);
      shift(control);
      capture(control);
    end
    shift(1'b0);

    if (errors == 0) begin
      $display("OCC PASS: fast period %0.1f ps, %0d captures, narrowest pulse %0.1f ps, narrowest gap %0.1f ps",
               fast_period, captures, overall_high, overall_low);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100.0 * 1000.0 * 1000.0);
    fail("watchdog");
    $finish;
  end

endmodule
