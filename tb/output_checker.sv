// Checks the framer output against the model's frames, in content and order.
module output_checker (
  input  logic         clk,
  input  logic [127:0] data,
  input  logic         valid,
  input  logic         sof,
  input  logic [7:0]   mfas,
  input  longint       current_frame
);

  import bench_pkg::*;

  localparam int OFF = 0;
  localparam int TOLERANT = 1;         // mismatches only break the run of good frames
  localparam int STRICT = 2;           // every mismatch is an error
  localparam int STALL_CYCLES = 4000;
  localparam int REPORT_LIMIT = 10;

  int         mode;
  int         errors;
  int         good_target;             // tolerant turns strict after this many good frames in a row
  int         good_frames;
  longint     frame;                   // frame under check, -1 between frames
  int         word;
  bit         frame_bad;
  longint     last_frame;
  longint     frames_checked;
  bit         check_structure;
  int         frame_position;          // 0 while a start of frame is due
  logic [7:0] held_mfas;
  int         idle_cycles;
  int         notes = 0;

  int         duty_state;              // 0 idle, 1 waiting for a start of frame, 2 counting, 3 done
  int         duty_frames;
  int         duty_target;
  longint     duty_cycles;
  longint     duty_valid;

  initial begin
    mode = OFF;
    errors = 0;
    good_target = 1;
    good_frames = 0;
    frame = -1;
    word = 0;
    frame_bad = 0;
    last_frame = -1;
    frames_checked = 0;
    check_structure = 0;
    frame_position = 0;
    held_mfas = '0;
    idle_cycles = 0;
    duty_state = 0;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %0.1f ns output: %s", $realtime, message);
    end
  endfunction

  function automatic void tolerate(int target);
    mode = TOLERANT;
    good_target = target;
    good_frames = 0;
  endfunction

  function automatic void restart_structure();
    frame_position = 0;
    frame = -1;
  endfunction

  function automatic void start_duty(int frames);
    duty_target = frames;
    duty_state = 1;
  endfunction

  function automatic bit mfas_matches(longint checked);
    int slot = int'(checked % MAX_FRAMES);
    case (mfas_mode[slot])
      MFAS_COUNT:    return mfas == mfas_count(int'(checked));
      MFAS_RECEIVED: return mfas == (mfas_count(int'(checked)) ^ mfas_error[slot]);
      default:       return 1'b1;
    endcase
  endfunction

  // STRUCTURE
  // Frames come whole: 1,020 valid words from each start of frame, with
  // out_mfas held from the start-of-frame word to the last word.
  always @(posedge clk) begin
    if (check_structure) begin
      if (frame_position != 0 && !(valid && sof) && mfas != held_mfas) begin
        report($sformatf("out_mfas changed from %02x to %02x inside a frame", held_mfas, mfas));
      end
      if (valid) begin
        if (sof) begin
          if (frame_position != 0) begin
            report($sformatf("start of frame after %0d words of a frame", frame_position));
          end
          frame_position = 1;
          held_mfas = mfas;
        end else if (frame_position == 0) begin
          report("valid word outside a frame");
        end else begin
          frame_position++;
        end
        if (frame_position == FRAME_WORDS) begin
          frame_position = 0;
        end
      end
    end
  end

  // CONTENT AND ORDER
  always @(posedge clk) begin
    if (mode != OFF) begin
      if (valid && sof) begin
        longint      found;
        logic [31:0] key;
        found = -1;
        key = key_of_first_word(data);
        for (longint candidate = current_frame + 1; candidate >= current_frame - 8; candidate--) begin
          if (candidate >= 0 && frame_key(int'(candidate)) == key) begin
            found = candidate;
          end
        end
        if (frame >= 0 && mode == STRICT) begin
          report($sformatf("frame %0d cut after %0d words", frame, word));
        end
        frame = found;
        word = 0;
        frame_bad = 0;
        if (found < 0) begin
          good_frames = 0;
          if (mode == STRICT) begin
            report($sformatf("start of frame with unknown key %08x", key));
          end
        end else if (mode == STRICT) begin
          if (found <= last_frame) begin
            report($sformatf("frame %0d after frame %0d", found, last_frame));
          end
          for (longint skipped = last_frame + 1; skipped < found; skipped++) begin
            if (frame_expect[int'(skipped % MAX_FRAMES)] == EXPECT_PRESENT) begin
              report($sformatf("frame %0d missing before frame %0d", skipped, found));
            end
          end
          if (frame_expect[int'(found % MAX_FRAMES)] == EXPECT_ABSENT) begin
            report($sformatf("frame %0d given out, expected out of frame", found));
          end
        end
      end

      if (valid && frame >= 0) begin
        logic [127:0] expected;
        expected = rx_word(int'(frame), word);
        if (data != expected || sof != (word == 0) || !mfas_matches(frame)) begin
          if (mode == TOLERANT && !frame_bad && notes < 3) begin
            notes++;
            $display("note %0.1f ns: frame %0d word %0d differs while resynchronizing: data %032x sof %0d mfas %02x, expected %032x mfas %02x",
                     $realtime, frame, word, data, sof, mfas, expected, mfas_count(int'(frame)));
          end
          if (mode == STRICT && !frame_bad) begin
            report($sformatf("frame %0d word %0d: data %032x sof %0d mfas %02x, expected %032x sof %0d mfas %02x",
                             frame, word, data, sof, mfas, expected, word == 0,
                             mfas_count(int'(frame)) ^ mfas_error[int'(frame % MAX_FRAMES)]));
          end
          frame_bad = 1;
        end
        word++;
        if (word == FRAME_WORDS) begin
          good_frames = frame_bad ? 0 : good_frames + 1;
          frames_checked++;
          last_frame = frame;
          frame = -1;
          if (mode == TOLERANT && good_frames >= good_target) begin
            mode = STRICT;
          end
        end
      end

      idle_cycles = valid ? 0 : idle_cycles + 1;
      if (mode == STRICT && idle_cycles == STALL_CYCLES) begin
        report("no output for 4,000 core cycles");
      end
    end
  end

  // DUTY
  always @(posedge clk) begin
    if (duty_state == 1 && valid && sof) begin
      duty_state = 2;
      duty_frames = 0;
      duty_cycles = 0;
      duty_valid = 0;
    end else if (duty_state == 2 && valid && sof) begin
      duty_frames++;
    end
    if (duty_state == 2 && duty_frames == duty_target) begin
      duty_state = 3;
    end
    if (duty_state == 2) begin
      duty_cycles++;
      duty_valid += longint'(valid);
    end
  end

endmodule
