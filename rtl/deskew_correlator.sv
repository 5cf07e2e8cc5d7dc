// Deskew correlator and the acquisition control that arms, freezes, serves and locks the data lanes.
module deskew_correlator #(
  parameter int CORR_OFFSETS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   phase,
  input  logic         dsk_locked,
  input  logic [5:0]   frame_word,
  input  logic [3:0]   frame_position,
  input  logic [15:0]  aligned_word,
  input  logic [11:0]  dsk_delay,
  input  logic         search_enable,
  input  logic         restart_toggle,
  input  logic         bit_order,
  input  logic [9:0]   manual,
  input  logic [119:0] manual_delay,
  input  logic [639:0] read_words,
  input  logic [9:0]   drop,
  input  logic         fault_search,
  output logic [9:0]   line_frozen,
  output logic [9:0]   packer_hold,
  output logic [9:0]   flush,
  output logic [9:0]   search_read,
  output logic [5:0]   search_offset,
  output logic [119:0] delay_in_use,
  output logic [9:0]   monitored,
  output logic [9:0]   lane_locked,
  output logic [119:0] lane_delay,
  output logic [9:0]   search_failed,
  output logic         global_search,
  output logic         order_settled
);

  localparam int SHIFT = (CORR_OFFSETS == 8) ? 3 : ((CORR_OFFSETS == 32) ? 5 : 4);
  localparam int STEP_BITS = 13 - SHIFT;
  localparam int CHUNKS = 64 / CORR_OFFSETS;
  localparam logic [STEP_BITS-1:0] TOP_STEP = STEP_BITS'(4096 / CORR_OFFSETS);

  typedef enum logic [2:0] {
    LANE_IDLE,
    LANE_ARMED,
    LANE_FROZEN,
    LANE_HELD,
    LANE_SEARCH
  } lane_state_t;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_LOAD,
    SEARCH_FILL,
    SEARCH_SCAN,
    SEARCH_RESULT
  } search_state_t;

  logic write_slot;

  assign write_slot = phase == 2'd1;

  // BIT ORDER
  // A change of bit order starts a new search of all lanes one cycle after the
  // lane words change, by way of last_toggle, and keeps the deskew framer out
  // of lock for 64 write slots, until every ring holds the new order.
  logic       last_order;
  logic       order_changed;
  logic [6:0] order_wait;      // write slots since the last change, up to 64

  assign order_changed = bit_order != last_order;
  assign order_settled = order_wait[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_order <= 1'b0;
      order_wait <= 7'd64;
    end else begin
      last_order <= bit_order;
      if (order_changed) begin
        order_wait <= '0;
      end else if (write_slot && !order_wait[6]) begin
        order_wait <= order_wait + 7'd1;
      end
    end
  end

  // RESTART
  logic [11:0] last_delay;
  logic        last_toggle;
  logic        restart;

  assign restart = (dsk_delay != last_delay) || (restart_toggle != last_toggle) || fault_search;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_delay <= 12'h800;
      last_toggle <= 1'b0;
      global_search <= 1'b0;
    end else begin
      last_delay <= dsk_delay;
      last_toggle <= restart_toggle ^ order_changed;
      global_search <= restart;
    end
  end

  // FREEZE POINT
  // A lane arms nine aligned words before the last word of its sample and then writes until the
  // word that holds receive bit E + D is packed. That takes floor(Y / 4) write slots, one fewer when
  // the phase at arming is not 0, with Y = phase + 6 + (j + 15 + D) / 16. The frozen storage starts
  // 65 words before that word, and E + D sits at bit {Y mod 4, (j + 15 + D) mod 16} of it.
  logic [12:0] freeze_span;
  logic [9:0]  freeze_words;
  logic [6:0]  arm_count;
  logic [5:0]  arm_end;

  always_ff @(posedge clk) begin
    freeze_span <= {1'b0, dsk_delay} + {9'd0, frame_position} + 13'd15;
  end

  assign freeze_words = {1'b0, freeze_span[12:4]} + 10'd6 + {8'd0, phase};
  assign arm_count = 7'(freeze_words[9:2] - {7'd0, phase != 2'd0});
  assign arm_end = {freeze_words[1:0], freeze_span[3:0]};

  // SEARCH CONTROL SIGNALS
  search_state_t search_state;
  logic [9:0]    served;
  logic [9:0]    held;
  logic [9:0]    abort;
  logic [9:0]    locked;
  logic [5:0]    sample_index;
  logic [63:0]   sample [10];
  logic [5:0]    sample_end [10];
  logic [9:0]    sample_pending;
  logic [11:0]   found_delay [10];
  logic          read_now;
  logic          result_match;
  logic [11:0]   result_delay;
  logic [3:0]    chunks_left;
  logic [STEP_BITS-1:0] step;
  logic [SHIFT-1:0]     remainder;
  logic [CORR_OFFSETS+63:0] window;
  logic [63:0]   buffer;
  logic [63:0]   search_sample;

  // Aligned words 2 + 4k to 5 + 4k carry the sample of lane k
  assign sample_index = frame_word - 6'd2;
  assign read_now = (search_state == SEARCH_LOAD) || (search_state == SEARCH_FILL) || ((search_state == SEARCH_SCAN) && (chunks_left == 4'd1));

  // PER-LANE ACQUISITION
  for (genvar k = 0; k < 10; k++) begin : g_lane
    localparam logic [5:0] ARM_WORD = (k == 0) ? 6'd38 : 6'(4 * k - 4);

    lane_state_t state;
    logic [6:0]  count;   // write slots since unfreeze, or slots left before the freeze
    logic        searched;
    logic        arm;
    logic        done;
    logic        sample_word;

    assign searched = !locked[k] && !manual[k] && search_enable && dsk_locked;
    assign arm = (state == LANE_IDLE) && searched && count[6] && (frame_word == ARM_WORD) && !restart;
    assign abort[k] = restart || manual[k];
    assign done = served[k] && (search_state == SEARCH_RESULT) && (state == LANE_SEARCH);
    assign sample_word = sample_index[5:2] == 4'(k);

    assign held[k] = state == LANE_HELD;
    assign line_frozen[k] = (state == LANE_FROZEN) || (state == LANE_HELD) || (state == LANE_SEARCH);
    assign packer_hold[k] = ((state == LANE_FROZEN) && write_slot) || (state == LANE_HELD);
    assign flush[k] = served[k] && (search_state == SEARCH_FILL);
    assign search_read[k] = served[k] && read_now;
    assign monitored[k] = locked[k] && !manual[k] && (count == 7'd80);

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= LANE_IDLE;
        count <= '0;
      end else if (abort[k] && (state != LANE_IDLE)) begin
        state <= LANE_IDLE;
        count <= (state == LANE_ARMED) ? 7'd64 : 7'd0;
      end else begin
        case (state)
          LANE_IDLE: begin
            if (arm) begin
              state <= LANE_ARMED;
              count <= arm_count;
            end else if (write_slot && (count != 7'd80)) begin
              count <= count + 7'd1;
            end
          end
          LANE_ARMED: begin
            if (write_slot && (count == 7'd0)) begin
              state <= LANE_FROZEN;
            end else if (write_slot) begin
              count <= count - 7'd1;
            end
          end
          LANE_FROZEN: begin
            if (write_slot) begin
              state <= LANE_HELD;
            end
          end
          LANE_HELD: begin
            if (flush[k]) begin
              state <= LANE_SEARCH;
            end
          end
          default: begin
            if (done) begin
              state <= LANE_IDLE;
              count <= '0;
            end
          end
        endcase
      end
    end

    // Sample store
    always_ff @(posedge clk) begin
      if (rst) begin
        sample_pending[k] <= 1'b0;
      end else if (arm) begin
        sample_pending[k] <= 1'b1;
      end else if (sample_word && (sample_index[1:0] == 2'd3)) begin
        sample_pending[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (arm) begin
        sample_end[k] <= arm_end;
      end
      if (sample_pending[k] && sample_word) begin
        sample[k] <= {aligned_word, sample[k][63:16]};
      end
    end

    // Lock and delay
    always_ff @(posedge clk) begin
      if (rst || restart || manual[k] || drop[k]) begin
        locked[k] <= 1'b0;
      end else if (done && result_match) begin
        locked[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (done && result_match) begin
        found_delay[k] <= result_delay;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        search_failed[k] <= 1'b0;
      end else begin
        search_failed[k] <= done && !result_match;
      end
    end

    // An unlocked lane reads at delay 4095, which keeps the word about to be overwritten in the read port.
    always_ff @(posedge clk) begin
      if (manual[k]) begin
        delay_in_use[12*k+:12] <= manual_delay[12*k+:12];
      end else if (locked[k]) begin
        delay_in_use[12*k+:12] <= found_delay[k];
      end else begin
        delay_in_use[12*k+:12] <= 12'hFFF;
      end
    end

    assign lane_locked[k] = locked[k] || manual[k];
    assign lane_delay[12*k+:12] = manual[k] ? manual_delay[12*k+:12] : (locked[k] ? found_delay[k] : 12'd0);
  end

  // SERVING ORDER
  // The waiting lanes are served in turn: the first held lane above the one
  // served last, else the lowest held lane. A lane that the same edge aborts
  // is not served.
  logic [9:0]  waiting;
  logic [9:0]  waiting_above;
  logic [9:0]  next_served;
  logic [63:0] selected_word;
  logic [63:0] selected_sample;
  logic [5:0]  selected_end;

  assign waiting = held & ~abort;
  assign waiting_above = waiting & ~((served << 1) - 10'd1);
  assign next_served = (waiting_above != '0) ? (waiting_above & (~waiting_above + 10'd1))
                                             : (waiting & (~waiting + 10'd1));

  always_comb begin
    selected_word = '0;
    selected_sample = '0;
    selected_end = '0;
    for (int k = 0; k < 10; k++) begin
      if (served[k]) begin
        selected_word = selected_word | read_words[64*k+:64];
        selected_sample = selected_sample | sample[k];
        selected_end = selected_end | sample_end[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_state <= SEARCH_IDLE;
      served <= '0;
    end else if ((search_state != SEARCH_IDLE) && ((served & abort) != '0)) begin
      search_state <= SEARCH_IDLE;
    end else begin
      case (search_state)
        SEARCH_IDLE: begin
          if (waiting != '0) begin
            served <= next_served;
            search_state <= SEARCH_LOAD;
          end
        end
        SEARCH_LOAD: begin
          search_state <= SEARCH_FILL;
        end
        SEARCH_FILL: begin
          search_state <= SEARCH_SCAN;
        end
        SEARCH_SCAN: begin
          if (step == '0) begin
            search_state <= SEARCH_RESULT;
          end
        end
        default: begin
          search_state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (search_state == SEARCH_IDLE) begin
      search_offset <= '0;
    end else if (read_now) begin
      search_offset <= search_offset + 6'd1;
    end
  end

  // WINDOW
  // The window holds 64 + CORR_OFFSETS frozen bits from storage position CORR_OFFSETS * step count,
  // and the buffer holds the rest of the newest word read. Storage position 0 is bit 0 of the word in
  // the read port at the freeze, and position p tests delay d = E + 4097 - p with E the end bit.
  logic [6:0]               end_plus_one;

  assign end_plus_one = {1'b0, selected_end} + 7'd1;

  always_ff @(posedge clk) begin
    case (search_state)
      SEARCH_LOAD: begin
        buffer <= selected_word;
        search_sample <= selected_sample;
        step <= TOP_STEP + STEP_BITS'(end_plus_one >> SHIFT);
        remainder <= end_plus_one[SHIFT-1:0];
      end
      SEARCH_FILL: begin
        window <= {selected_word[CORR_OFFSETS-1:0], buffer};
        buffer <= selected_word >> CORR_OFFSETS;
        chunks_left <= 4'(CHUNKS - 1);
      end
      SEARCH_SCAN: begin
        window <= {buffer[CORR_OFFSETS-1:0], window[CORR_OFFSETS+63:CORR_OFFSETS]};
        step <= step - 1'b1;
        if (chunks_left == 4'd1) begin
          buffer <= selected_word;
          chunks_left <= 4'(CHUNKS);
        end else begin
          buffer <= buffer >> CORR_OFFSETS;
          chunks_left <= chunks_left - 4'd1;
        end
      end
    endcase
  end

  // COMPARE AND SELECT
  logic [CORR_OFFSETS-1:0] offset_match;
  logic [CORR_OFFSETS-1:0] tail_valid;   // offsets at or below the remainder
  logic [CORR_OFFSETS-1:0] valid;
  logic [CORR_OFFSETS-1:0] hits;
  logic                    hit_any;
  logic                    hit_many;
  logic [SHIFT-1:0]        hit_index;

  for (genvar i = 0; i < CORR_OFFSETS; i++) begin : g_offset
    assign offset_match[i] = window[i+:64] == search_sample;
    assign tail_valid[i] = SHIFT'(i) <= remainder;
  end

  // Only delays 0 to 4095 count, which masks the first and the last steps
  always_comb begin
    if (step > TOP_STEP) begin
      valid = '0;
    end else if (step == TOP_STEP) begin
      valid = ~tail_valid;
    end else if (step == '0) begin
      valid = tail_valid;
    end else begin
      valid = '1;
    end
  end

  assign hits = offset_match & valid;
  assign hit_any = hits != '0;
  assign hit_many = (hits & (hits - 1'b1)) != '0;

  always_comb begin
    hit_index = '0;
    for (int i = 0; i < CORR_OFFSETS; i++) begin
      if (hits[i]) begin
        hit_index = hit_index | SHIFT'(i);
      end
    end
  end

  // RESULT
  logic                 result_any;
  logic                 result_many;
  logic [STEP_BITS-1:0] result_step;
  logic [SHIFT-1:0]     result_index;

  always_ff @(posedge clk) begin
    if (search_state == SEARCH_FILL) begin
      result_any <= 1'b0;
      result_many <= 1'b0;
    end else if (search_state == SEARCH_SCAN) begin
      if (hit_many || (hit_any && result_any)) begin
        result_many <= 1'b1;
      end
      if (hit_any && !result_any) begin
        result_any <= 1'b1;
        result_step <= step;
        result_index <= hit_index;
      end
    end
  end

  assign result_match = result_any && !result_many;
  assign result_delay = 12'({result_step, remainder} - {{STEP_BITS{1'b0}}, result_index});

endmodule
