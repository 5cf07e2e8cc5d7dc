// Barrel shifter that starts each output word at the frame position.
module frame_aligner (
  input  logic         clk,
  input  logic [127:0] previous_word,
  input  logic [127:1] word,
  input  logic [6:0]   shift,           // frame position, counted from bit 127
  output logic [127:0] aligned
);

  logic [255:1] window;
  logic [134:0] coarse;
  logic [2:0]   fine_shift;

  assign window = {previous_word, word};

  // COARSE SHIFT BY EIGHTS
  always_ff @(posedge clk) begin
    coarse <= window[255 - 8 * shift[6:3] -: 135];
    fine_shift <= shift[2:0];
  end

  // FINE SHIFT
  always_ff @(posedge clk) begin
    aligned <= coarse[134 - 32'(fine_shift) -: 128];
  end

endmodule
