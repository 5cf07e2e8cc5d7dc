// Two-stage synchronizer for one bit entering the clk domain.
module sync_2ff #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,        // synchronous, active high
  input  logic async_in,
  output logic sync_out
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta <= async_in;
      stable <= meta;
    end
  end

  assign sync_out = stable;

endmodule
