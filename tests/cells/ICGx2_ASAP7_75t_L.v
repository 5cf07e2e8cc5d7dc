// Behavioural model of the ASAP7 integrated clock gate: a latch open while CLK is low, then an AND.
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled <= ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
