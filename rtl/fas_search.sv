// Search for the OTU4 frame alignment signal at all 128 bit positions of a word.
module fas_search (
  input  logic         clk,
  input  logic [127:0] previous_word,
  input  logic [46:0]  next_bits,         // head of the following word
  input  logic [6:0]   expected_position,
  output logic         found,
  output logic [6:0]   found_position,    // first position, counted from bit 127
  output logic         expected_found
);

  localparam logic [7:0] FAS_F6 = 8'hF6;
  localparam logic [7:0] FAS_28 = 8'h28;

  logic [174:0] window;
  logic [143:0] match_f6;  // byte starting at window position q equals 0xF6
  logic [167:24] match_28;
  logic [127:0] position_hit;
  logic [127:0] hits;

  assign window = {previous_word, next_bits};

  // SHARED BYTE MATCHES
  // Each bus bit drives at most eight comparators of each byte value.
  for (genvar q = 0; q < 144; q++) begin : g_match_f6
    assign match_f6[q] = window[174 - q -: 8] == FAS_F6;
  end

  for (genvar q = 24; q < 168; q++) begin : g_match_28
    assign match_28[q] = window[174 - q -: 8] == FAS_28;
  end

  // POSITION TESTS
  for (genvar p = 0; p < 128; p++) begin : g_position
    assign position_hit[p] = match_f6[p] & match_f6[p + 8] & match_f6[p + 16]
                           & match_28[p + 24] & match_28[p + 32] & match_28[p + 40];
  end

  always_ff @(posedge clk) begin
    hits <= position_hit;
  end

  // FIRST POSITION
  // Binary tree of (any, position) pairs, the lower position winning at each node.
  logic [127:0]      node_any;
  logic [127:0][6:0] node_position;

  always_comb begin
    node_any = hits;
    node_position = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        if (node_any[2 * node]) begin
          node_position[node] = node_position[2 * node];
        end else begin
          node_position[node] = node_position[2 * node + 1] | 7'(1 << level);
        end
        node_any[node] = node_any[2 * node] | node_any[2 * node + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    found <= node_any[0];
    found_position <= node_position[0];
    expected_found <= hits[expected_position];
  end

endmodule
