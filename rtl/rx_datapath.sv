// Receive datapath of the rx clock domain, from the lane pins to the FIFO word.
module rx_datapath #(
  parameter int CORR_OFFSETS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [159:0] lane_data,
  input  logic [15:0]  dsk_data,
  input  logic [11:0]  dsk_delay,
  input  logic         search_enable,
  input  logic         restart_toggle,
  input  logic         bit_order,
  input  logic [9:0]   manual,
  input  logic [119:0] manual_delay,
  output logic [159:0] fifo_data,
  output logic [9:0]   lane_locked,
  output logic [119:0] lane_delay,
  output logic         dsk_locked,
  output logic [9:0]   search_failed,
  output logic [9:0]   lane_dropped,
  output logic         dsk_lock_lost,
  output logic         global_search
);

  // WORD PHASE
  // Every line writes on phase 1 and reads on phase 2, so no address is read on the edge that writes it.
  logic [1:0] phase;
  logic       write_slot;
  logic       read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign write_slot = phase == 2'd1;
  assign read_slot = phase == 2'd2;

  // ACQUISITION WIRING
  logic [9:0]   line_frozen;
  logic [9:0]   packer_hold;
  logic [9:0]   flush;
  logic [9:0]   search_read;
  logic [5:0]   search_offset;
  logic [119:0] delay_in_use;
  logic [9:0]   monitored;
  logic [9:0]   drop;
  logic         fault_search;
  logic [703:0] read_words;
  logic [65:0]  fine_delays;
  logic [159:0] lane_words;
  logic [15:0]  dsk_word;
  logic [5:0]   frame_word;
  logic [3:0]   frame_position;
  logic [15:0]  aligned_word;
  logic         order_settled;

  // DATA LANES
  for (genvar k = 0; k < 10; k++) begin : g_lane
    logic [63:0] packed_word;

    lane_frontend u_frontend (
      .clk        (clk),
      .lane_pins  (lane_data[16*k+:16]),
      .bit_order  (bit_order),
      .packer_hold(packer_hold[k]),
      .lane_word  (),
      .packed_word(packed_word)
    );

    delay_line u_line (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .write_slot   (write_slot),
      .read_slot    (read_slot),
      .frozen       (line_frozen[k]),
      .flush        (flush[k]),
      .search_read  (search_read[k]),
      .search_offset(search_offset),
      .word_delay   (delay_in_use[12*k+6+:6]),
      .write_word   (packed_word),
      .read_word    (read_words[64*k+:64])
    );

    assign fine_delays[6*k+:6] = delay_in_use[12*k+:6];
  end

  // DESKEW LANE
  logic [15:0] dsk_lane_word;
  logic [63:0] dsk_packed_word;

  lane_frontend u_dsk_frontend (
    .clk        (clk),
    .lane_pins  (dsk_data),
    .bit_order  (bit_order),
    .packer_hold(1'b0),
    .lane_word  (dsk_lane_word),
    .packed_word(dsk_packed_word)
  );

  delay_line u_dsk_line (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_slot   (write_slot),
    .read_slot    (read_slot),
    .frozen       (1'b0),
    .flush        (1'b0),
    .search_read  (1'b0),
    .search_offset(6'd0),
    .word_delay   (dsk_delay[11:6]),
    .write_word   (dsk_packed_word),
    .read_word    (read_words[640+:64])
  );

  assign fine_delays[60+:6] = dsk_delay[5:0];

  dsk_framer u_dsk_framer (
    .clk         (clk),
    .rst         (rst),
    .captured    (dsk_lane_word),
    .order_settled(order_settled),
    .locked      (dsk_locked),
    .lock_lost   (dsk_lock_lost),
    .frame_word  (frame_word),
    .position    (frame_position),
    .aligned_word(aligned_word)
  );

  // SEARCH
  deskew_correlator #(
    .CORR_OFFSETS(CORR_OFFSETS)
  ) u_correlator (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .dsk_locked    (dsk_locked),
    .frame_word    (frame_word),
    .frame_position(frame_position),
    .aligned_word  (aligned_word),
    .dsk_delay     (dsk_delay),
    .search_enable (search_enable),
    .restart_toggle(restart_toggle),
    .bit_order     (bit_order),
    .manual        (manual),
    .manual_delay  (manual_delay),
    .read_words    (read_words[639:0]),
    .drop          (drop),
    .fault_search  (fault_search),
    .line_frozen   (line_frozen),
    .packer_hold   (packer_hold),
    .flush         (flush),
    .search_read   (search_read),
    .search_offset (search_offset),
    .delay_in_use  (delay_in_use),
    .monitored     (monitored),
    .lane_locked   (lane_locked),
    .lane_delay    (lane_delay),
    .search_failed (search_failed),
    .global_search (global_search),
    .order_settled (order_settled)
  );

  // REALIGNMENT AND MONITOR
  realigner u_realigner (
    .clk        (clk),
    .phase      (phase),
    .read_words (read_words),
    .fine_delays(fine_delays),
    .lane_words (lane_words),
    .dsk_word   (dsk_word),
    .fifo_data  (fifo_data)
  );

  lane_monitor u_monitor (
    .clk           (clk),
    .rst           (rst),
    .dsk_locked    (dsk_locked),
    .frame_word    (frame_word),
    .frame_position(frame_position),
    .dsk_delay     (dsk_delay),
    .dsk_word      (dsk_word),
    .lane_words    (lane_words),
    .monitored     (monitored),
    .drop          (drop),
    .fault_search  (fault_search)
  );

  assign lane_dropped = drop;

endmodule
