// AXI4-Lite slave holding the control, configuration and status registers.
module axi_regs #(
  parameter int CORR_OFFSETS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_async,     // clears the ready and valid registers

  // AXI4-Lite slave
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // configuration set for the rx domain
  output logic         restart_toggle,
  output logic         search_enable,
  output logic         bit_order,
  output logic [11:0]  dsk_delay,
  output logic [9:0]   manual,
  output logic [119:0] manual_delay,
  output logic         config_write,

  // rx snapshot
  input  logic [9:0]   lane_locked,
  input  logic         dsk_locked,
  input  logic [119:0] lane_delay,
  input  logic [9:0]   search_failed,
  input  logic [9:0]   lane_dropped,
  input  logic         dsk_lock_lost,
  input  logic         global_search,
  input  logic         fifo_overflow,
  input  logic         rx_in_reset,

  // core domain, timed with clk
  input  logic         in_frame,
  input  logic         mf_locked,
  input  logic         frame_lost,      // two core cycles
  input  logic         frame_found,     // two core cycles
  input  logic         core_in_reset
);

  // REGISTER MAP (word addresses)
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CONTROL     = 10'h001;
  localparam logic [9:0] WORD_DSK_DELAY   = 10'h002;
  localparam logic [9:0] WORD_RX_STATUS   = 10'h003;
  localparam logic [9:0] WORD_RX_EVENTS   = 10'h004;
  localparam logic [9:0] WORD_CORE_STATUS = 10'h005;
  localparam logic [9:0] WORD_CORE_EVENTS = 10'h006;
  localparam logic [9:0] WORD_CAPABILITY  = 10'h007;
  localparam logic [9:0] WORD_LANE_CFG    = 10'h010;
  localparam logic [9:0] WORD_LANE_DELAY  = 10'h020;

  localparam logic [31:0] ID_VALUE = 32'h4253_4B02;
  localparam int          LANES    = 10;

  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_valid;
  logic        write_data_valid;
  logic [9:0]  read_word;
  logic        read_address_valid;

  logic        write_ready;
  logic        write_response;
  logic        read_ready;
  logic        read_valid;

  logic [31:0] byte_mask;
  logic [31:0] set_bits;
  logic [22:0] rx_event_clear;
  logic [1:0]  core_event_clear;
  logic        config_hit;
  logic [31:0] read_value;

  logic [22:0] rx_event_flags;      // fifo_overflow, global_search, dsk_lock_lost, lane_dropped, search_failed
  logic [1:0]  core_event_flags;    // frame_found, frame_lost
  logic        in_frame_q;
  logic        mf_locked_q;
  logic        core_in_reset_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    write_word <= s_axi_awaddr[11:2];
    write_address_valid <= s_axi_awvalid;
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
    write_data_valid <= s_axi_wvalid;
    read_word <= s_axi_araddr[11:2];
    read_address_valid <= s_axi_arvalid;
  end

  always_ff @(posedge clk) begin
    in_frame_q <= in_frame;
    mf_locked_q <= mf_locked;
    core_in_reset_q <= core_in_reset;
  end

  // HANDSHAKES
  // A registered valid that is still high one cycle later belongs to a transfer
  // not yet accepted, because the response register blocks the cycle after a
  // handshake. bready and rready act in the cycle they are seen.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else if (rst) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_ready <= write_address_valid & write_data_valid & ~write_ready & ~write_response;
      write_response <= write_ready | (write_response & ~s_axi_bready);
      read_ready <= read_address_valid & ~read_ready & ~read_valid;
      read_valid <= read_ready | (read_valid & ~s_axi_rready);
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bvalid = write_response;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = read_ready;
  assign s_axi_rvalid = read_valid;
  assign s_axi_rresp = 2'b00;

  // WRITE DECODE
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign set_bits = write_data & byte_mask;
  assign rx_event_clear = write_ready && write_word == WORD_RX_EVENTS ? {set_bits[30:28], set_bits[25:16], set_bits[9:0]} : '0;
  assign core_event_clear = write_ready && write_word == WORD_CORE_EVENTS ? set_bits[1:0] : '0;

  assign config_hit = write_word == WORD_CONTROL
                   || write_word == WORD_DSK_DELAY
                   || (write_word >= WORD_LANE_CFG && write_word < WORD_LANE_CFG + 10'(LANES));

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_toggle <= 1'b0;
      search_enable <= 1'b1;
      bit_order <= 1'b0;
      dsk_delay <= 12'h800;
      manual <= '0;
      manual_delay <= '0;
      config_write <= 1'b0;
    end else begin
      config_write <= write_ready & config_hit;
      if (write_ready && write_word == WORD_CONTROL) begin
        search_enable <= (search_enable & ~byte_mask[0]) | set_bits[0];
        restart_toggle <= restart_toggle ^ set_bits[1];
        bit_order <= (bit_order & ~byte_mask[8]) | set_bits[8];
      end
      if (write_ready && write_word == WORD_DSK_DELAY) begin
        dsk_delay <= (dsk_delay & ~byte_mask[11:0]) | set_bits[11:0];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_ready && write_word == WORD_LANE_CFG + 10'(lane)) begin
          manual_delay[12*lane +: 12] <= (manual_delay[12*lane +: 12] & ~byte_mask[11:0]) | set_bits[11:0];
          manual[lane] <= (manual[lane] & ~byte_mask[16]) | set_bits[16];
        end
      end
    end
  end

  // EVENT REGISTERS
  // A new event is ORed in after the clear, so it survives a same-cycle write of 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_event_flags <= '0;
      core_event_flags <= '0;
    end else begin
      rx_event_flags <= (rx_event_flags & ~rx_event_clear) | {fifo_overflow, global_search, dsk_lock_lost, lane_dropped, search_failed};
      core_event_flags <= (core_event_flags & ~core_event_clear) | {frame_found, frame_lost};
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_CONTROL: begin
        read_value[0] = search_enable;
        read_value[8] = bit_order;
      end
      WORD_DSK_DELAY:   read_value[11:0] = dsk_delay;
      WORD_RX_STATUS: begin
        read_value[9:0] = lane_locked & ~{LANES{rx_in_reset}};
        read_value[16] = dsk_locked & ~rx_in_reset;
        read_value[31] = rx_in_reset;
      end
      WORD_RX_EVENTS: begin
        read_value[9:0] = rx_event_flags[9:0];
        read_value[25:16] = rx_event_flags[19:10];
        read_value[30:28] = rx_event_flags[22:20];
      end
      WORD_CORE_STATUS: begin
        read_value[0] = in_frame_q & ~core_in_reset_q;
        read_value[1] = mf_locked_q & ~core_in_reset_q;
        read_value[31] = core_in_reset_q;
      end
      WORD_CORE_EVENTS: read_value[1:0] = core_event_flags;
      WORD_CAPABILITY:  read_value[5:0] = 6'(CORR_OFFSETS);
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (read_word == WORD_LANE_CFG + 10'(lane)) begin
            read_value[11:0] = manual_delay[12*lane +: 12];
            read_value[16] = manual[lane];
          end
          if (read_word == WORD_LANE_DELAY + 10'(lane)) begin
            read_value[11:0] = lane_delay[12*lane +: 12] & ~{12{rx_in_reset}};
            read_value[16] = lane_locked[lane] & ~rx_in_reset;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_ready) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
