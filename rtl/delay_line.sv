// Ring of 64 words that delays one lane by whole words and gives frozen words to the correlator.
module delay_line (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_slot,
  input  logic        read_slot,
  input  logic        frozen,
  input  logic        flush,
  input  logic        search_read,
  input  logic [5:0]  search_offset,
  input  logic [5:0]  word_delay,
  input  logic [63:0] write_word,
  output logic [63:0] read_word
);

  logic [5:0] write_address;
  logic       write_enable;
  logic       read_enable;
  logic [5:0] read_offset;
  logic [5:0] read_address;

  // WRITE SIDE
  assign write_enable = (write_slot && !frozen) || flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
    end else if (write_slot && !frozen) begin
      write_address <= write_address + 6'd1;
    end
  end

  // READ SIDE
  // The inverted word delay is the distance back from the next write, so delay 63 reads the word about to be overwritten.
  assign read_enable = (read_slot && !frozen) || search_read;
  assign read_offset = frozen ? search_offset : ~word_delay;
  assign read_address = write_address + read_offset;

  sram_64x64_1r1w u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_word),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_word)
  );

endmodule
