// OTU4 framer with frame search, alignment, descrambling and multiframe tracking.
module otu4_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] word,
  input  logic         word_valid,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_sof,
  output logic [7:0]   out_mfas,
  output logic         in_frame,
  output logic         mf_locked,
  output logic         frame_lost,
  output logic         frame_found
);

  localparam int FRAME_WORDS = 1020;
  localparam int FRAME_MISSES = 5;
  localparam int MULTIFRAME_MISSES = 5;

  // WINDOW OF TWO WORDS
  // Every search and shift looks at the previous valid word and the head of
  // the current one, so both pipelines advance with word_valid alone. The
  // first word after reset has no predecessor and opens no window.
  logic [127:0] previous_word;
  logic         previous_valid;
  logic         stage1_valid;
  logic         stage2_valid;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous_word <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      previous_valid <= previous_valid || word_valid;
      stage1_valid <= word_valid && previous_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // SEARCH AND ALIGNMENT
  logic         found;
  logic [6:0]   found_position;
  logic         expected_found;
  logic [6:0]   frame_position;
  logic [127:0] aligned;

  fas_search u_search (
    .clk              (clk),
    .previous_word    (previous_word),
    .next_bits        (word[127:81]),
    .expected_position(frame_position),
    .found            (found),
    .found_position   (found_position),
    .expected_found   (expected_found)
  );

  frame_aligner u_aligner (
    .clk          (clk),
    .previous_word(previous_word),
    .word         (word[127:1]),
    .shift        (frame_position),
    .aligned      (aligned)
  );

  // FRAME STATE
  logic       confirming;
  logic       searching;
  logic [9:0] word_count;  // frame word of the stage 2 window when not searching
  logic [9:0] frame_word;
  logic [2:0] miss_count;
  logic       fas_check;
  logic       find_now;
  logic       confirm_now;
  logic       lose_now;
  logic       in_frame_next;

  assign searching = !confirming && !in_frame;
  assign frame_word = searching ? 10'd0 : word_count;
  assign fas_check = stage2_valid && !searching && word_count == 10'd0;
  assign find_now = stage2_valid && searching && found;
  assign confirm_now = confirming && fas_check && expected_found;
  assign lose_now = in_frame && fas_check && !expected_found && miss_count == 3'(FRAME_MISSES - 1);
  assign in_frame_next = confirm_now || (in_frame && !lose_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      confirming <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      confirming <= find_now || (confirming && !fas_check);
      in_frame <= in_frame_next;
    end
  end

  always_ff @(posedge clk) begin
    if (find_now) begin
      frame_position <= found_position;
    end
    if (stage2_valid) begin
      word_count <= (frame_word == 10'(FRAME_WORDS - 1)) ? 10'd0 : frame_word + 10'd1;
    end
    if (fas_check) begin
      miss_count <= expected_found ? 3'd0 : miss_count + 3'd1;
    end
  end

  // DESCRAMBLER
  logic [127:0] mask;

  otu4_descrambler u_descrambler (
    .clk       (clk),
    .step      (stage2_valid),
    .first_word(frame_word == 10'd0),
    .last_word (frame_word == 10'(FRAME_WORDS - 1)),
    .mask      (mask)
  );

  // MULTIFRAME
  // The scrambler restarts with ones at the MFAS byte, so its first byte is inverted.
  logic       frame_start;
  logic [7:0] mfas_received;
  logic [7:0] mfas_expected;
  logic       mfas_match;
  logic       mfas_seen;
  logic [2:0] mfas_miss_count;
  logic       mf_drop;
  logic       mf_locked_next;

  assign frame_start = fas_check && in_frame_next;
  assign mfas_received = ~aligned[79:72];
  assign mfas_expected = out_mfas + 8'd1;
  assign mfas_match = mfas_received == mfas_expected;
  assign mf_drop = !mfas_match && mfas_miss_count == 3'(MULTIFRAME_MISSES - 1);
  assign mf_locked_next = mf_locked ? !mf_drop : (mfas_seen && mfas_match);

  always_ff @(posedge clk) begin
    if (rst || !in_frame_next) begin
      mfas_seen <= 1'b0;
      mf_locked <= 1'b0;
    end else if (frame_start) begin
      mfas_seen <= 1'b1;
      mf_locked <= mf_locked_next;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      mfas_miss_count <= (mfas_match || !mf_locked) ? 3'd0 : mfas_miss_count + 3'd1;
      out_mfas <= mf_locked_next ? mfas_expected : mfas_received;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    out_data <= aligned ^ mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
    end else begin
      out_valid <= stage2_valid && in_frame_next;
      out_sof <= frame_start;
    end
  end

  // EVENTS, TWO CYCLES LONG
  logic lost_held;
  logic found_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_held <= 1'b0;
      found_held <= 1'b0;
      frame_lost <= 1'b0;
      frame_found <= 1'b0;
    end else begin
      lost_held <= lose_now;
      found_held <= confirm_now;
      frame_lost <= lose_now || lost_held;
      frame_found <= confirm_now || found_held;
    end
  end

endmodule
