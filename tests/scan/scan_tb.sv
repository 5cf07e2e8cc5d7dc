// Scan shift flush of every chain of the stitched netlist.
`timescale 1ps / 1ps

module scan_tb;

  // chains.svh gives CHAINS, MAX_LENGTH, LENGTH and NAMES from the chain description, and the
  // task read_states, which copies the QN of every chain flop into state.
  `include "chains.svh"

  localparam int CORE_PERIOD = 1000;
  localparam int RX_PERIOD = 1431;
  localparam int SCAN_PERIOD = 8000;
  localparam int SCAN_RISE = 3000;     // scan_clk is high from here to SCAN_FALL in each tester cycle
  localparam int SCAN_FALL = 7000;
  localparam int SAMPLE = 2900;        // scan_out is compared just before the rising edge

  logic         rx_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic         rx_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic [15:0]  scan_out;

  localparam int PHASES = 3;
  localparam int CYCLES = PHASES * MAX_LENGTH;

  logic history [CHAINS][CYCLES];       // scan_in of every chain, by shift cycle
  int unsigned seed [CHAINS];
  int shifts = 0;
  bit constant_load = 1'b0;
  int errors = 0;
  int unsigned compared = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RX_PERIOD / 2) rx_clk = !rx_clk;

  // DUT
  bantayan_dsk dut (
    .rx_lane0     (16'h0),
    .rx_lane1     (16'h0),
    .rx_lane2     (16'h0),
    .rx_lane3     (16'h0),
    .rx_lane4     (16'h0),
    .rx_lane5     (16'h0),
    .rx_lane6     (16'h0),
    .rx_lane7     (16'h0),
    .rx_lane8     (16'h0),
    .rx_lane9     (16'h0),
    .rx_dsk       (16'h0),
    .rx_clk       (rx_clk),
    .out_data     (),
    .out_valid    (),
    .out_sof      (),
    .out_mfas     (),
    .s_axi_awaddr (12'h0),
    .s_axi_araddr (12'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_wvalid (1'b0),
    .s_axi_bready (1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_rready (1'b0),
    .s_axi_wdata  (32'h0),
    .s_axi_wstrb  (4'h0),
    .s_axi_awready(),
    .s_axi_wready (),
    .s_axi_bvalid (),
    .s_axi_arready(),
    .s_axi_rvalid (),
    .s_axi_bresp  (),
    .s_axi_rresp  (),
    .s_axi_rdata  (),
    .cfg_clk_out  (),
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

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("SCAN FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // PATTERNS
  // One xorshift sequence per chain, so that every chain gets its own pattern.
  function automatic logic next_bit(int chain);
    int unsigned x = seed[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    seed[chain] = x;
    return x[0];
  endfunction

  // SDFH stores the inverse of its selected input on QN, and the control bit heading a chain
  // does the same through its own mux, so every step along a chain inverts. After the last
  // shift, position k holds the input of k + 1 shifts ago, inverted k + 1 times.
  function automatic logic expected(int chain, int position);
    int shift = shifts - 1 - position;
    if (shift < 0) begin
      return 1'bx;
    end
    return history[chain][shift] ^ ((position + 1) % 2 == 1);
  endfunction

  task automatic shift_cycle(input bit compare_out);
    for (int c = 0; c < CHAINS; c++) begin
      history[c][shifts] = constant_load ? 1'b0 : next_bit(c);
      scan_in[c] = history[c][shifts];
    end
    #(SAMPLE);
    if (compare_out) begin
      for (int c = 0; c < CHAINS; c++) begin
        compared++;
        if (scan_out[c] !== expected(c, LENGTH[c] - 1)) begin
          fail($sformatf("chain %0d scan_out is %b, expected %b", c, scan_out[c], expected(c, LENGTH[c] - 1)));
        end
      end
    end
    #(SCAN_RISE - SAMPLE);
    scan_clk = 1'b1;
    shifts++;
    #(SCAN_FALL - SCAN_RISE);
    scan_clk = 1'b0;
    #(SCAN_PERIOD - SCAN_FALL);
  endtask

  task automatic compare_states(input string phase);
    read_states();
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < LENGTH[c]; k++) begin
        compared++;
        if (state[c][k] !== expected(c, k)) begin
          fail($sformatf("%s: chain %0d position %0d (%s) holds QN %b, expected %b",
                         phase, c, k, NAMES[c][k], state[c][k], expected(c, k)));
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      seed[c] = 32'h9e37_79b9 * (c + 1);
    end

    // The divider runs only after its toggle register has been reset, which takes both core
    // and cfg resets low together.
    repeat (2) @(posedge core_clk);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // The controllers pass scan_clk once scan_en has crossed their synchronizers.
    repeat (20) @(posedge core_clk);

    // A random load, a second random load that unloads the first, and a constant load that
    // unloads the second. The constant load leaves neighbouring flops at opposite values, so any
    // two neighbours out of order in the description are caught.
    repeat (MAX_LENGTH) shift_cycle(1'b0);
    compare_states("after the first load");
    repeat (MAX_LENGTH) shift_cycle(1'b1);
    compare_states("after the second load");
    constant_load = 1'b1;
    repeat (MAX_LENGTH) shift_cycle(1'b1);
    compare_states("after the constant load");

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits compared", CHAINS, compared);
    end else begin
      $display("SCAN FAIL: %0d mismatches in %0d bits compared", errors, compared);
    end
    $finish;
  end

endmodule
