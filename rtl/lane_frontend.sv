// Lane capture register at the pins, the bit order select and the 64-bit word packer.
module lane_frontend (
  input  logic        clk,
  input  logic [15:0] lane_pins,
  input  logic        bit_order,      // 1: bit 15 of the pins is the earliest
  input  logic        packer_hold,
  output logic [15:0] lane_word,      // earliest bit on bit 0
  output logic [63:0] packed_word     // earliest bit on bit 0
);

  logic [15:0] captured;
  logic [15:0] reversed;

  always_ff @(posedge clk) begin
    captured <= lane_pins;
  end

  // BIT ORDER
  // The select follows the capture register, so the path from the pins is unchanged.
  for (genvar i = 0; i < 16; i++) begin : g_bit
    assign reversed[i] = captured[15 - i];
  end

  assign lane_word = bit_order ? reversed : captured;

  // PACKER
  always_ff @(posedge clk) begin
    if (!packer_hold) begin
      packed_word <= {lane_word, packed_word[63:16]};
    end
  end

endmodule
