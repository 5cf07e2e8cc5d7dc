// Frame-synchronous OTUk descrambler mask, 128 bits of the sequence per word.
module otu4_descrambler (
  input  logic         clk,
  input  logic         step,        // a word of the frame passes
  input  logic         first_word,  // that word is word 0 of its frame
  input  logic         last_word,   // that word is word 1019
  output logic [127:0] mask         // for the next word, bit 127 first
);

  // SEQUENCE ALGEBRA
  // Row i (bits 16i + 15 to 16i) gives z(b + i) as an XOR of z(b) to z(b + 15),
  // for any b, from z(n) = z(n - 1) ^ z(n - 3) ^ z(n - 12) ^ z(n - 16), the
  // sequence of the generating polynomial 1 + x + x^3 + x^12 + x^16. The rows
  // are kept in one flat vector because Icarus has no packed array parameters.
  function automatic logic [2303:0] sequence_rows();
    logic [2303:0] rows;
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      rows[16 * i + i] = 1'b1;
    end
    for (int i = 16; i < 144; i++) begin
      rows[16 * i +: 16] = rows[16 * (i - 1) +: 16] ^ rows[16 * (i - 3) +: 16]
                         ^ rows[16 * (i - 12) +: 16] ^ rows[16 * (i - 16) +: 16];
    end
    return rows;
  endfunction

  // z(0) to z(255) from the all-ones start at the MFAS byte: FF FF 4E 91 05 D2
  // 13 1F ... in bytes, first bit most significant
  function automatic logic [255:0] sequence_start();
    logic [255:0] z;
    for (int n = 0; n < 16; n++) begin
      z[n] = 1'b1;
    end
    for (int n = 16; n < 256; n++) begin
      z[n] = z[n - 1] ^ z[n - 3] ^ z[n - 12] ^ z[n - 16];
    end
    return z;
  endfunction

  localparam logic [2303:0] ROWS = sequence_rows();
  localparam logic [255:0] Z = sequence_start();

  // Word j >= 1 of a frame takes z(128j - 48) onwards, word 0 takes z(0) to
  // z(79) after the 48 FAS bits, which are not scrambled.
  function automatic logic [127:0] word_mask(int first_index, int skip);
    logic [127:0] result;
    for (int i = 0; i < 128; i++) begin
      result[127 - i] = (i < skip) ? 1'b0 : Z[first_index + i - skip];
    end
    return result;
  endfunction

  function automatic logic [15:0] word_state(int first_index);
    logic [15:0] result;
    for (int k = 0; k < 16; k++) begin
      result[k] = Z[first_index + k];
    end
    return result;
  endfunction

  localparam logic [127:0] MASK_WORD0 = word_mask(0, 48);
  localparam logic [127:0] MASK_WORD1 = word_mask(80, 0);
  localparam logic [15:0]  STATE_WORD2 = word_state(208);

  // PARALLEL SEQUENCE
  logic [15:0]  state;          // z(128j - 48) to z(128j - 33) of the word after the next
  logic [127:0] mask_from_state;
  logic [15:0]  state_advanced;

  for (genvar i = 0; i < 128; i++) begin : g_mask
    assign mask_from_state[127 - i] = ^(state & ROWS[16 * i +: 16]);
  end

  for (genvar k = 0; k < 16; k++) begin : g_state
    assign state_advanced[k] = ^(state & ROWS[16 * (128 + k) +: 16]);
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (first_word) begin
        mask <= MASK_WORD1;
        state <= STATE_WORD2;
      end else if (last_word) begin
        mask <= MASK_WORD0;
      end else begin
        mask <= mask_from_state;
        state <= state_advanced;
      end
    end
  end

endmodule
