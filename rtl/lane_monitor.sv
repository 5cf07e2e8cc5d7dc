// Lane monitor that checks every locked lane against its delayed deskew sample once per frame.
module lane_monitor (
  input  logic         clk,
  input  logic         rst,
  input  logic         dsk_locked,
  input  logic [5:0]   frame_word,
  input  logic [3:0]   frame_position,
  input  logic [11:0]  dsk_delay,
  input  logic [15:0]  dsk_word,
  input  logic [159:0] lane_words,
  input  logic [9:0]   monitored,
  output logic [9:0]   drop,
  output logic         fault_search
);

  // DELAYED FRAME POSITION
  // The realigned deskew word trails the framer's aligned word by 6 cycles plus the delay D,
  // so its frame word is the framer's count less (5 + (j + D) / 16) one cycle earlier, modulo 42.
  logic [12:0] delayed_start;
  logic [8:0]  lag;
  logic [7:0]  lag_below_168;
  logic [6:0]  lag_below_84;
  logic [5:0]  lag_below_42;
  logic [15:0] late_bits;       // bits of the word that belong to the current frame word
  logic [5:0]  delayed_word;
  logic [5:0]  sample_index;
  logic [9:0]  current_lane;
  logic [9:0]  previous_lane;

  assign delayed_start = {1'b0, dsk_delay} + {9'd0, frame_position};

  always_ff @(posedge clk) begin
    lag <= delayed_start[12:4] + 9'd5;
    lag_below_168 <= (lag >= 9'd168) ? 8'(lag - 9'd168) : lag[7:0];
    lag_below_84 <= (lag_below_168 >= 8'd84) ? 7'(lag_below_168 - 8'd84) : lag_below_168[6:0];
    lag_below_42 <= (lag_below_84 >= 7'd42) ? 6'(lag_below_84 - 7'd42) : lag_below_84[5:0];
  end

  for (genvar i = 0; i < 16; i++) begin : g_late
    always_ff @(posedge clk) begin
      late_bits[i] <= 4'(i) >= delayed_start[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_word >= lag_below_42) begin
      delayed_word <= frame_word - lag_below_42;
    end else begin
      delayed_word <= frame_word + 6'd42 - lag_below_42;
    end
    previous_lane <= current_lane;
  end

  // Words 2 + 4k to 5 + 4k hold the sample of lane k
  assign sample_index = delayed_word - 6'd2;

  for (genvar k = 0; k < 10; k++) begin : g_current
    assign current_lane[k] = sample_index[5:2] == 4'(k);
  end

  // COMPARE
  logic [9:0] mismatch;
  logic [9:0] frame_mismatch;
  logic       judge;

  assign judge = dsk_locked && (delayed_word == 6'd1);

  for (genvar k = 0; k < 10; k++) begin : g_compare
    logic [15:0] difference;
    logic [15:0] sample_bits;

    assign difference = dsk_word ^ lane_words[16*k+:16];
    assign sample_bits = (current_lane[k] ? late_bits : 16'd0) | (previous_lane[k] ? ~late_bits : 16'd0);
    assign mismatch[k] = (difference & sample_bits) != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        frame_mismatch[k] <= 1'b0;
      end else begin
        frame_mismatch[k] <= (frame_mismatch[k] && !judge) || mismatch[k];
      end
    end
  end

  // JUDGEMENT
  logic [9:0] agreeing;
  logic       several_monitored;
  logic       dsk_fault;
  logic [4:0] fault_count;

  assign agreeing = monitored & ~frame_mismatch;
  assign several_monitored = (monitored & (monitored - 10'd1)) != '0;
  assign dsk_fault = several_monitored && (agreeing == '0);

  always_ff @(posedge clk) begin
    if (rst || !dsk_locked) begin
      fault_count <= '0;
    end else if (judge && dsk_fault) begin
      fault_count <= fault_count + 5'd1;
    end else if (judge) begin
      fault_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_search <= 1'b0;
    end else begin
      fault_search <= judge && dsk_fault && (fault_count == 5'd31);
    end
  end

  for (genvar k = 0; k < 10; k++) begin : g_count
    logic [1:0] count;

    always_ff @(posedge clk) begin
      if (rst || !monitored[k]) begin
        count <= '0;
      end else if (judge && !dsk_fault && frame_mismatch[k]) begin
        count <= count + 2'd1;
      end else if (judge && !dsk_fault) begin
        count <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        drop[k] <= 1'b0;
      end else begin
        drop[k] <= judge && !dsk_fault && monitored[k] && frame_mismatch[k] && (count == 2'd3);
      end
    end
  end

endmodule
