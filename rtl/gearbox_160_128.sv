// Gearbox from four 160-bit FIFO words to five 128-bit words, earliest bit first.
module gearbox_160_128 (
  input  logic         clk,
  input  logic         rst,
  input  logic [159:0] fifo_data,
  input  logic         fifo_empty,
  output logic         fifo_read,
  output logic [127:0] word,
  output logic         word_valid
);

  logic [127:0] residue;       // left-aligned, earliest bit on bit 127
  logic [2:0]   residue_count; // residue length in units of 32 bits, 0 to 4

  // A full residue is sent on its own, so no word is read in that cycle.
  assign fifo_read = !fifo_empty && !residue_count[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      residue_count <= '0;
      word_valid <= 1'b0;
    end else if (residue_count[2]) begin
      residue_count <= '0;
      word_valid <= 1'b1;
    end else begin
      residue_count <= residue_count + {2'b00, fifo_read};
      word_valid <= fifo_read;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    case (residue_count)
      3'd0: word <= fifo_data[159:32];
      3'd1: word <= {residue[127:96], fifo_data[159:64]};
      3'd2: word <= {residue[127:64], fifo_data[159:96]};
      3'd3: word <= {residue[127:32], fifo_data[159:128]};
      default: word <= residue;
    endcase
  end

  // Bits below the new residue are left as they are, since nothing reads them.
  always_ff @(posedge clk) begin
    if (fifo_read) begin
      case (residue_count[1:0])
        2'd0: residue[127:96] <= fifo_data[31:0];
        2'd1: residue[127:64] <= fifo_data[63:0];
        2'd2: residue[127:32] <= fifo_data[95:0];
        default: residue <= fifo_data[127:0];
      endcase
    end
  end

endmodule
