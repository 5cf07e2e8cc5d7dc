// Reset synchronizer of one clock domain, with a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst,
  output logic ready        // high from the edge on which rst falls
);

  logic       meta;
  logic       stable;
  logic [1:0] stage;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  assign rst_n_sync = test_mode ? rst_n_in : stable;

  // SYNCHRONOUS RESET
  // Plain registers without a reset pin, so that assertion also reaches the logic on a clock edge.
  always_ff @(posedge clk) begin
    stage <= {stage[0], !rst_n_sync};
  end

  assign rst = stage[1];

  // READY
  // Cleared from the pin on, also while the clock is stopped, when the plain
  // registers above hold whatever they held, and set on the edge on which rst
  // falls, after every register that rst resets has taken it. Another domain
  // can take it through a synchronizer to know that this one is out of reset.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      ready <= 1'b0;
    end else begin
      ready <= !stage[0];
    end
  end

endmodule
