// Frame templates, per-frame errors and the expected words shared by the bench modules.
package bench_pkg;

  localparam int FRAME_WORDS = 1020;
  localparam int FRAME_BITS = 128 * FRAME_WORDS;
  localparam int DSK_FRAME_WORDS = 42;
  localparam int MAX_FRAMES = 1024;
  localparam int CASE_WORDS = 24;
  localparam int CASES = 18;
  localparam int SCHEDULE_ROWS = 27;
  localparam logic [15:0] FRAMING_WORD = 16'h146f;  // 0xF628 with its first bit on bit 0
  localparam logic [15:0] NO_DELAY = 16'hffff;

  localparam int EXPECT_ABSENT = 0;
  localparam int EXPECT_PRESENT = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int MFAS_COUNT = 0;
  localparam int MFAS_RECEIVED = 1;
  localparam int MFAS_ANY = 2;

  logic [127:0] tx_template [FRAME_WORDS];
  logic [127:0] rx_template [FRAME_WORDS];
  logic [15:0]  skew_cases [CASES * CASE_WORDS];
  logic [63:0]  framer_schedule [SCHEDULE_ROWS];

  // PER-FRAME ERRORS AND EXPECTATIONS
  logic [47:0] fas_error [MAX_FRAMES];
  logic [7:0]  mfas_error [MAX_FRAMES];
  int          frame_expect [MAX_FRAMES];
  int          mfas_mode [MAX_FRAMES];
  int          mfas_base;
  bit          keyed_frames = 1'b1;   // 0 leaves every frame's payload as in the templates

  function automatic void clear_frames();
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      fas_error[frame] = '0;
      mfas_error[frame] = '0;
      frame_expect[frame] = EXPECT_PRESENT;
      mfas_mode[frame] = MFAS_COUNT;
    end
  endfunction

  function automatic logic [31:0] frame_key(int frame);
    return keyed_frames ? 32'(frame) * 32'h9e3779b1 : 32'd0;
  endfunction

  function automatic logic [7:0] mfas_count(int frame);
    return 8'(frame + mfas_base);
  endfunction

  // The model writes frame 0 with MFAS 0 and key 0. Both are added by XOR,
  // which commutes with the scrambler, so one delta serves both templates.
  function automatic logic [127:0] frame_delta(int frame, int word);
    int slot = frame % MAX_FRAMES;
    if (word == 0) begin
      return {fas_error[slot], mfas_count(frame) ^ mfas_error[slot], frame_key(frame), 40'd0};
    end
    return {frame_key(frame), 96'd0};
  endfunction

  function automatic logic [127:0] tx_word(int frame, int word);
    return tx_template[word] ^ frame_delta(frame, word);
  endfunction

  function automatic logic [127:0] rx_word(int frame, int word);
    return rx_template[word] ^ frame_delta(frame, word);
  endfunction

  function automatic logic [31:0] key_of_first_word(logic [127:0] data);
    return data[71:40] ^ rx_template[0][71:40];
  endfunction

  function automatic logic [15:0] case_value(int index, int position);
    return skew_cases[index * CASE_WORDS + position];
  endfunction

endpackage
