// Bit shifters that turn each line's words into 16 delayed bits per cycle, and the interleave towards the FIFO.
module realigner (
  input  logic         clk,
  input  logic [1:0]   phase,
  input  logic [703:0] read_words,    // lane k at [64k+63:64k], deskew lane last
  input  logic [65:0]  fine_delays,   // delay mod 64 of lane k at [6k+5:6k]
  output logic [159:0] lane_words,
  output logic [15:0]  dsk_word,
  output logic [159:0] fifo_data
);

  localparam int LANES = 11;

  logic [1:0]   word_cycle;
  logic [15:0]  shifted [LANES];
  logic [159:0] interleaved;
  logic [159:0] east;

  // The read word changes on the edge after phase 2, so phase 3 is the first cycle of each word.
  assign word_cycle = phase + 2'd1;

  // PER-LANE SHIFTERS
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [63:0]  word;
    logic [63:16] previous_word;
    logic [111:0] window;
    logic [1:0]   chunk_delay;
    logic [3:0]   bit_delay;
    logic [2:0]   chunk_select;
    logic [15:0]  chunk;
    logic [15:0]  chunk_previous;
    logic [31:0]  pair;

    assign word = read_words[64*k+:64];
    assign chunk_delay = fine_delays[6*k+4+:2];
    assign bit_delay = fine_delays[6*k+:4];
    assign window = {word, previous_word};
    assign chunk_select = 3'd3 + {1'b0, word_cycle} - {1'b0, chunk_delay};
    assign pair = {chunk, chunk_previous};

    always_ff @(posedge clk) begin
      if (phase == 2'd2) begin
        previous_word <= word[63:16];
      end
    end

    // Chunk stage, then bit stage
    always_ff @(posedge clk) begin
      chunk <= window[16*chunk_select+:16];
      chunk_previous <= chunk;
      shifted[k] <= pair[5'd16-{1'b0, bit_delay}+:16];
    end
  end

  // INTERLEAVE
  for (genvar k = 0; k < 10; k++) begin : g_interleave
    assign lane_words[16*k+:16] = shifted[k];
    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign interleaved[159-(10*i+k)] = shifted[k][i];
    end
  end

  assign dsk_word = shifted[10];

  always_ff @(posedge clk) begin
    east <= interleaved;
    fifo_data <= east;
  end

endmodule
