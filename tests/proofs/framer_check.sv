module framer_check (
  input logic         clk,
  input logic         rst,
  input logic [127:0] word,
  input logic         word_valid
);

  logic frame_found;
  logic frame_found_mutant;

  otu4_framer u_framer (
    .clk               (clk),
    .rst               (rst),
    .word              (word),
    .word_valid        (word_valid),
    .out_data          (),
    .out_valid         (),
    .out_sof           (),
    .out_mfas          (),
    .in_frame          (),
    .mf_locked         (),
    .frame_lost        (),
    .frame_found       (frame_found),
    .frame_found_mutant(frame_found_mutant)
  );

  // The trace starts in a reset of two cycles, and no reset is shorter,
  // as the reset synchronizer gives in functional mode.
  logic [1:0] age = 2'd0;
  logic       rst_1 = 1'b1;
  logic       rst_2 = 1'b1;

  always_ff @(posedge clk) begin
    age <= age == 2'd3 ? age : age + 2'd1;
    rst_1 <= rst;
    rst_2 <= rst_1;
  end

  always_comb begin
`ifdef ONE_CYCLE_RESETS
    if (age == 2'd0) assume (rst);
`else
    if (age < 2'd2) assume (rst);
    if (rst_1 && !rst_2) assume (rst);
`endif
    if (age != 2'd0) assert (frame_found == frame_found_mutant);
  end

endmodule
