// Lane capture register at the pins and the 64-bit word packer.
module lane_frontend (
  input  logic        clk,
  input  logic [15:0] lane_pins,
  input  logic        packer_hold,
  output logic [15:0] captured,
  output logic [63:0] packed_word   // earliest bit on bit 0
);

  always_ff @(posedge clk) begin
    captured <= lane_pins;
  end

  always_ff @(posedge clk) begin
    if (!packer_hold) begin
      packed_word <= {captured, packed_word[63:16]};
    end
  end

endmodule
