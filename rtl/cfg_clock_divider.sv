// Divide-by-2 of the core clock for the register domain.
module cfg_clock_divider (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic div_clk
);

  logic either_out_of_reset;
  logic toggle;

  // Only a reset of both domains stops the divided clock, so either domain can be reset alone
  // while the registers stay reachable.
  assign either_out_of_reset = core_rst_n || cfg_rst_n;

  always_ff @(posedge core_clk or negedge either_out_of_reset) begin
    if (!either_out_of_reset) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  clock_gate u_gate (
    .clk        (core_clk),
    .enable     (toggle),
    .test_enable(1'b0),
    .gated_clk  (div_clk)
  );

endmodule
