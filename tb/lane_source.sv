// Transmitter and skewed lanes, giving the lane words that the SerDes presents on each rx cycle.
module lane_source (
  input  logic         clk,
  output logic [159:0] lanes,      // lane k on [16k+15:16k], bit 0 earliest unless msb_first
  output logic [15:0]  dsk
);

  import bench_pkg::*;

  localparam int RING = 1024;
  localparam longint FIRST_CYCLE = 600;   // receive time starts late enough for any arrival delay

  longint      cycle;                // receive time of the word on the pins is 16 * cycle
  int          stream_offset = 0;    // stream bits skipped before transmit word 0
  int          arrival [10];         // s_k in bits
  int          dsk_arrival;          // s_d in bits
  longint      dead_frames;          // deskew frames below this are sent as zeros
  longint      burst_first;          // deskew frames corrupted on the line
  longint      burst_last;
  bit          burst_samples_only;
  longint      sparse_first = -1;    // deskew frames in which every other framing word is inverted
  longint      sparse_last = -2;
  longint      flip_first = -64;     // deskew frames with one inverted bit in some lane samples
  int          flip_frames = 0;      // bit i set: frame flip_first + i is corrupted
  logic [9:0]  flip_lanes = '0;
  int          flip_base = 0;        // sample bit of lane 0 in frame flip_first
  longint      outage_first;         // pin cycles in which every lane carries noise
  longint      outage_last;
  bit          msb_first = 1'b0;     // bit 15 of each pin word earliest, from pin cycle order_cycle on
  bit          earlier_msb_first = 1'b0;
  longint      order_cycle = 0;
  logic [9:0]  dead_lanes = '0;     // lanes that carry noise only

  logic [15:0] lane_ring [10][RING];
  logic [15:0] dsk_ring [RING];

  // TRANSMITTER
  // Transmit word g carries stream bits 160g + stream_offset to
  // 160g + stream_offset + 159, which are lane bits 16g to 16g + 15 of every
  // lane. With an offset the 160 bits can span three template words and run
  // into the next frame.
  task automatic transmit(longint index);
    longint       first_bit = 160 * index + stream_offset;
    longint       frame = first_bit / FRAME_BITS;
    int           frame_bit = int'(first_bit % FRAME_BITS);
    int           word = frame_bit / 128;
    int           position = frame_bit % 128;
    logic [383:0] triple;
    logic [159:0] chunk;
    longint       dsk_frame = index / DSK_FRAME_WORDS;
    int           dsk_word = int'(index % DSK_FRAME_WORDS);
    int           slot = int'(index % RING);
    logic [15:0]  dsk_value;

    for (int part = 0; part < 3; part++) begin
      if (word + part < FRAME_WORDS) begin
        triple[383 - 128 * part -: 128] = tx_word(int'(frame), word + part);
      end else begin
        triple[383 - 128 * part -: 128] = tx_word(int'(frame) + 1, word + part - FRAME_WORDS);
      end
    end
    chunk = triple[383 - position -: 160];
    for (int lane = 0; lane < 10; lane++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        lane_ring[lane][slot][bit_index] = chunk[159 - (10 * bit_index + lane)];
      end
    end

    if (dsk_word == 0) begin
      dsk_value = FRAMING_WORD;
    end else if (dsk_word == 1) begin
      dsk_value = dsk_frame[15:0];
    end else begin
      dsk_value = lane_ring[(dsk_word - 2) / 4][slot];
    end
    if (dsk_word == 0 && dsk_frame >= sparse_first && dsk_frame <= sparse_last
        && (dsk_frame - sparse_first) % 2 == 1) begin
      dsk_value = ~dsk_value;
    end
    if (dsk_word >= 2 && dsk_frame >= flip_first && dsk_frame < flip_first + 32) begin
      flip_sample_bit(dsk_value, (dsk_word - 2) / 4, (dsk_word - 2) % 4, int'(dsk_frame - flip_first));
    end
    if (dsk_frame >= burst_first && dsk_frame <= burst_last
        && (!burst_samples_only || dsk_word >= 2)) begin
      dsk_value = ~dsk_value;
    end
    if (dsk_frame < dead_frames) begin
      dsk_value = '0;
    end
    dsk_ring[slot] = dsk_value;
  endtask

  // The bit steps by one per frame and by three per lane, so four groups of
  // four frames with bases 0, 4, 8 and 12 put sixteen consecutive sample bits
  // of every lane in error.
  task automatic flip_sample_bit(inout logic [15:0] value, input int lane, input int quarter, input int relative);
    int position = (flip_base + relative + 3 * lane) % 64;
    if (flip_frames[relative] && flip_lanes[lane] && position / 16 == quarter) begin
      value[position % 16] = ~value[position % 16];
    end
  endtask

  // RECEIVER SIDE OF THE LINE
  // Lane 10 is the deskew lane.
  function automatic logic [15:0] arriving(int lane, longint first_bit);
    longint      word = first_bit >>> 4;
    int          shift = int'(first_bit & 15);
    int          low = int'(word % RING);
    int          high = int'((word + 1) % RING);
    logic [31:0] pair;
    if (lane == 10) begin
      pair = {dsk_ring[high], dsk_ring[low]};
    end else begin
      pair = {lane_ring[lane][high], lane_ring[lane][low]};
    end
    return pair[shift +: 16];
  endfunction

  // Noise is a hash of the cycle and lane rather than $urandom, so that a
  // netlist run that reseeds the generator sees the same line.
  function automatic logic [15:0] noise(int lane, longint at);
    logic [63:0] value;
    value = 64'(at) * 64'h9e37_79b9_7f4a_7c15 ^ 64'(lane + 1) * 64'hbf58_476d_1ce4_e5b9;
    value = value ^ (value >> 31);
    value = value * 64'h94d0_49bb_1331_11eb;
    value = value ^ (value >> 29);
    return value[47:32];
  endfunction

  initial begin
    cycle = FIRST_CYCLE;
    outage_first = -1;
    outage_last = -2;
    dead_frames = 0;
    burst_first = -1;
    burst_last = -2;
    burst_samples_only = 0;
    dsk_arrival = 0;
    for (int lane = 0; lane < 10; lane++) begin
      arrival[lane] = 0;
    end
  end

  task automatic start();
    for (longint index = 0; index <= cycle + 2; index++) begin
      transmit(index);
    end
  endtask

  // PIN ORDER
  // The SerDes of the other order puts the earliest bit of each word on bit 15.
  function automatic bit msb_first_at(longint at);
    return at >= order_cycle ? msb_first : earlier_msb_first;
  endfunction

  function automatic void set_order(bit order, longint from_cycle);
    earlier_msb_first = msb_first_at(cycle + 1);
    msb_first = order;
    order_cycle = from_cycle;
  endfunction

  function automatic logic [15:0] pin_word(logic [15:0] word, longint at);
    logic [15:0] reversed;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      reversed[bit_index] = word[15 - bit_index];
    end
    return msb_first_at(at) ? reversed : word;
  endfunction

  // Words change on the falling edge, half a cycle clear of the capture edge.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    transmit(cycle + 3);
    if (cycle + 1 >= outage_first && cycle + 1 <= outage_last) begin
      for (int lane = 0; lane < 10; lane++) begin
        lanes[16 * lane +: 16] <= noise(lane, cycle + 1);
      end
      dsk <= noise(10, cycle + 1);
    end else begin
      for (int lane = 0; lane < 10; lane++) begin
        if (dead_lanes[lane]) begin
          lanes[16 * lane +: 16] <= noise(lane, cycle + 1);
        end else begin
          lanes[16 * lane +: 16] <= pin_word(arriving(lane, 16 * (cycle + 1) - arrival[lane]), cycle + 1);
        end
      end
      dsk <= pin_word(arriving(10, 16 * (cycle + 1) - dsk_arrival), cycle + 1);
    end
  end

  function automatic longint current_frame();
    return (160 * (cycle + 3) + stream_offset) / FRAME_BITS;
  endfunction

  function automatic longint current_dsk_frame();
    return (cycle + 3) / DSK_FRAME_WORDS;
  endfunction

  function automatic longint dsk_frame_at_pins();
    return (16 * cycle - dsk_arrival) / (16 * DSK_FRAME_WORDS);
  endfunction

endmodule
