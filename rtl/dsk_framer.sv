// Deskew-lane framer that finds the framing word at any bit position and counts the words of each frame.
module dsk_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] captured,
  input  logic        order_settled,  // low while the rings refill after a change of bit order
  output logic        locked,
  output logic        lock_lost,
  output logic [5:0]  frame_word,
  output logic [3:0]  position,
  output logic [15:0] aligned_word
);

  localparam logic [15:0] FRAMING_WORD = 16'h146F;   // 0xF628 sent most significant bit first
  localparam logic [5:0]  LAST_WORD = 6'd41;

  logic [15:0] previous;
  logic [31:0] window;
  logic [15:0] found;
  logic [15:0] stamp_valid;
  // One flat vector, six bits a position, so that every register keeps one
  // name from the RTL through synthesis
  logic [95:0] stamp;
  logic [15:0] confirmed;
  logic [3:0]  confirmed_position;
  logic [1:0]  misses;
  logic        frame_start;

  assign window = {captured, previous};

  // WINDOW AND SEARCH
  always_ff @(posedge clk) begin
    previous <= captured;
    aligned_word <= window[position+:16];
  end

  for (genvar j = 0; j < 16; j++) begin : g_position
    assign confirmed[j] = found[j] && stamp_valid[j] && (stamp[j*6+:6] == frame_word);

    always_ff @(posedge clk) begin
      found[j] <= window[j+:16] == FRAMING_WORD;
    end

    // A find is kept for one frame and confirmed by a find at the same position exactly one frame later
    always_ff @(posedge clk) begin
      if (rst || locked) begin
        stamp_valid[j] <= 1'b0;
      end else if (found[j]) begin
        stamp_valid[j] <= 1'b1;
        stamp[j*6+:6] <= frame_word;
      end else if (stamp[j*6+:6] == frame_word) begin
        stamp_valid[j] <= 1'b0;
      end
    end
  end

  always_comb begin
    confirmed_position = '0;
    for (int j = 15; j >= 0; j--) begin
      if (confirmed[j]) begin
        confirmed_position = 4'(j);
      end
    end
  end

  // FRAME COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_word <= '0;
    end else if (!locked && (confirmed != '0)) begin
      frame_word <= 6'd1;
    end else if (frame_word == LAST_WORD) begin
      frame_word <= '0;
    end else begin
      frame_word <= frame_word + 6'd1;
    end
  end

  // LOCK
  assign frame_start = locked && (frame_word == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      position <= '0;
      misses <= '0;
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= 1'b0;
      if (!locked && (confirmed != '0)) begin
        locked <= 1'b1;
        position <= confirmed_position;
        misses <= '0;
      end else if (frame_start && found[position]) begin
        misses <= '0;
      end else if (frame_start) begin
        misses <= misses + 2'd1;
        if (misses == 2'd3) begin
          locked <= 1'b0;
          lock_lost <= 1'b1;
        end
      end
      // No lane may arm before its ring holds the new bit order, so the lock waits for it
      if (!order_settled) begin
        locked <= 1'b0;
      end
    end
  end

endmodule
