module reset_check (
  input clk,
  input rst_n_in,
  input test_mode
);

  wire rst;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_sync(),
    .rst       (rst)
  );

  // The clock changes on every step of the solver, the reset pin on any step.
  reg clk_last;

  always @($global_clock) begin
    clk_last <= clk;
  end

  // Edges since the start, which is in reset
  reg [1:0] edges = 2'd0;
  reg       rst_1 = 1'b1;
  reg       rst_2 = 1'b1;

  always @(posedge clk) begin
    edges <= edges == 2'd3 ? edges : edges + 2'd1;
    rst_1 <= rst;
    rst_2 <= rst_1;
  end

  always @* begin
    assume (clk != clk_last);
    if (edges == 2'd0) assume (!rst_n_in);
`ifndef TEST_MODE
    assume (!test_mode);
`endif
  end

  // A reset seen on one rising edge is seen on the next as well.
  always @(posedge clk) begin
    if (edges == 2'd3) assert (!(!rst_2 && rst_1 && !rst));
  end

endmodule
