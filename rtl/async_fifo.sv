// Eight-word asynchronous FIFO in flip-flops from the rx domain to the core domain.
module async_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic [159:0] wr_data,
  output logic         overflow,
  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_en,
  output logic [159:0] rd_data,
  output logic         rd_empty
);

  logic [159:0] memory [8];

  logic [3:0] wr_binary;
  logic [3:0] wr_gray;
  logic [3:0] rd_binary;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_at_wr;
  logic [3:0] wr_gray_at_rd;

  logic wr_request;            // own reset, held until the read side answers
  logic wr_request_at_rd;
  logic wr_request_ack;        // read side has seen it and cleared its pointer
  logic wr_echo;
  logic rd_request;
  logic rd_request_at_wr;
  logic rd_request_ack;
  logic rd_echo;

  logic [3:0] wr_binary_next;
  logic [3:0] rd_binary_next;

  logic wr_hold;
  logic wr_flush;
  logic wr_full;
  logic rd_hold;
  logic rd_flush;

  // RESET HANDSHAKE
  // A side that is reset keeps a request up until the other side echoes it.
  // The pointers are cleared only while both sides are known to be held, and
  // the held side resets its copy of the foreign pointer, so neither side ever
  // sees a pointer jump. A new request waits for the old echo to fall.
  always_ff @(posedge wr_clk) begin
    if (wr_echo) begin
      wr_request <= wr_request & wr_rst;
    end else begin
      wr_request <= wr_request | wr_rst;
    end
    rd_request_ack <= rd_request_at_wr;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_echo) begin
      rd_request <= rd_request & rd_rst;
    end else begin
      rd_request <= rd_request | rd_rst;
    end
    wr_request_ack <= wr_request_at_rd;
  end

  sync_2ff u_sync_rd_request (
    .clk     (wr_clk),
    .rst     (1'b0),
    .async_in(rd_request),
    .sync_out(rd_request_at_wr)
  );

  sync_2ff u_sync_wr_echo (
    .clk     (wr_clk),
    .rst     (1'b0),
    .async_in(wr_request_ack),
    .sync_out(wr_echo)
  );

  sync_2ff u_sync_wr_request (
    .clk     (rd_clk),
    .rst     (1'b0),
    .async_in(wr_request),
    .sync_out(wr_request_at_rd)
  );

  sync_2ff u_sync_rd_echo (
    .clk     (rd_clk),
    .rst     (1'b0),
    .async_in(rd_request_ack),
    .sync_out(rd_echo)
  );

  assign wr_hold = wr_rst | wr_request | rd_request_at_wr;
  assign wr_flush = (wr_request & wr_echo) | rd_request_at_wr;
  assign rd_hold = rd_rst | rd_request | wr_request_at_rd;
  assign rd_flush = (rd_request & rd_echo) | wr_request_at_rd;

  // POINTER CROSSINGS
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_2ff u_rd_gray (
      .clk     (wr_clk),
      .rst     (wr_hold),
      .async_in(rd_gray[bit_index]),
      .sync_out(rd_gray_at_wr[bit_index])
    );

    sync_2ff u_wr_gray (
      .clk     (rd_clk),
      .rst     (rd_hold),
      .async_in(wr_gray[bit_index]),
      .sync_out(wr_gray_at_rd[bit_index])
    );
  end

  // WRITE SIDE
  assign wr_full = wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]};

  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (!wr_hold && !wr_full) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_hold && !wr_full) begin
      memory[wr_binary[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    overflow <= !wr_hold && wr_full;
  end

  // READ SIDE
  assign rd_empty = rd_hold || rd_gray == wr_gray_at_rd;
  assign rd_data = memory[rd_binary[2:0]];

  assign rd_binary_next = rd_binary + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
