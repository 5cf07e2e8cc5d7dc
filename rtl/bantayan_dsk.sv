// SFI-S receive deskew and OTU4 framer of one line port.
module bantayan_dsk #(
  parameter int CORR_OFFSETS = 32
) (
  input  logic [15:0]  rx_lane0,
  input  logic [15:0]  rx_lane1,
  input  logic [15:0]  rx_lane2,
  input  logic [15:0]  rx_lane3,
  input  logic [15:0]  rx_lane4,
  input  logic [15:0]  rx_lane5,
  input  logic [15:0]  rx_lane6,
  input  logic [15:0]  rx_lane7,
  input  logic [15:0]  rx_lane8,
  input  logic [15:0]  rx_lane9,
  input  logic [15:0]  rx_dsk,
  input  logic         rx_clk,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_sof,
  output logic [7:0]   out_mfas,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_awvalid,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_rready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_awready,
  output logic         s_axi_wready,
  output logic         s_axi_bvalid,
  output logic         s_axi_arready,
  output logic         s_axi_rvalid,
  output logic [1:0]   s_axi_bresp,
  output logic [1:0]   s_axi_rresp,
  output logic [31:0]  s_axi_rdata,
  output logic         cfg_clk_out,
  input  logic         cfg_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         rx_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n
);

  localparam int CONFIG_WIDTH = 1 + 1 + 1 + 12 + 10 + 120;
  localparam int STATUS_WIDTH = 120 + 1 + 10;
  localparam int EVENT_WIDTH = 1 + 1 + 1 + 10 + 10;

  // Reset values of the rx configuration: bit 0 earliest, no restart, search enabled, D = 2,048, no manual lane.
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {1'b0, 1'b0, 1'b1, 12'h800, 10'd0, 120'd0};

  logic rx_domain_clk;
  logic core_domain_clk;
  logic cfg_domain_clk;
  logic div_clk;

  logic rx_rst;
  logic core_rst;
  logic cfg_rst;
  logic cfg_rst_n_sync;
  logic cfg_ready;

  logic [159:0] fifo_write_data;
  logic [4:0]   fill_count;
  logic         fifo_write_rst;
  logic         fifo_overflow;
  logic [159:0] fifo_read_data;
  logic         fifo_empty;
  logic         fifo_read;

  logic [127:0] gearbox_word;
  logic         gearbox_word_valid;

  logic in_frame;
  logic mf_locked;
  logic frame_lost;
  logic frame_found;

  logic [9:0]   lane_locked;
  logic [119:0] lane_delay;
  logic         dsk_locked;
  logic [9:0]   search_failed;
  logic [9:0]   lane_dropped;
  logic         dsk_lock_lost;
  logic         global_search;

  logic                    bit_order;
  logic                    restart_toggle;
  logic                    search_enable;
  logic [11:0]             dsk_delay;
  logic [9:0]              manual;
  logic [119:0]            manual_delay;
  logic                    cfg_bit_order;
  logic                    cfg_restart_toggle;
  logic                    cfg_search_enable;
  logic [11:0]             cfg_dsk_delay;
  logic [9:0]              cfg_manual;
  logic [119:0]            cfg_manual_delay;
  logic                    config_write;
  logic [CONFIG_WIDTH-1:0] rx_config;

  logic [9:0]   cfg_lane_locked;
  logic         cfg_dsk_locked;
  logic [119:0] cfg_lane_delay;
  logic [9:0]   cfg_search_failed;
  logic [9:0]   cfg_lane_dropped;
  logic         cfg_dsk_lock_lost;
  logic         cfg_global_search;
  logic         cfg_fifo_overflow;
  logic         rx_in_reset;

  // CLOCK CONTROLLERS
  // Each controller's control bit heads the first scan chain of its domain. Chains 0 to 9 are
  // rx, 10 to 14 core and 15 cfg. The chains are stitched after synthesis, so scan_out stays
  // low here.
  occ u_occ_rx (
    .fast_clk (rx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0]),
    .clk_out  (rx_domain_clk),
    .scan_out ()
  );

  occ u_occ_core (
    .fast_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[10]),
    .clk_out  (core_domain_clk),
    .scan_out ()
  );

  cfg_clock_divider u_cfg_div (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .div_clk   (div_clk)
  );

  occ u_occ_cfg (
    .fast_clk (div_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15]),
    .clk_out  (cfg_domain_clk),
    .scan_out ()
  );

  assign cfg_clk_out = cfg_domain_clk;
  assign scan_out = '0;

  // RESETS
  reset_sync u_rst_rx (
    .clk       (rx_domain_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(),
    .rst       (rx_rst),
    .ready     ()
  );

  reset_sync u_rst_core (
    .clk       (core_domain_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(),
    .rst       (core_rst),
    .ready     ()
  );

  reset_sync u_rst_cfg (
    .clk       (cfg_domain_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(cfg_rst_n_sync),
    .rst       (cfg_rst),
    .ready     (cfg_ready)
  );

  // RX DOMAIN
  assign {bit_order, restart_toggle, search_enable, dsk_delay, manual, manual_delay} = rx_config;

  rx_datapath #(
    .CORR_OFFSETS(CORR_OFFSETS)
  ) u_rx (
    .clk           (rx_domain_clk),
    .rst           (rx_rst),
    .scan_en       (scan_en),
    .lane_data     ({rx_lane9, rx_lane8, rx_lane7, rx_lane6, rx_lane5,
                     rx_lane4, rx_lane3, rx_lane2, rx_lane1, rx_lane0}),
    .dsk_data      (rx_dsk),
    .dsk_delay     (dsk_delay),
    .search_enable (search_enable),
    .restart_toggle(restart_toggle),
    .bit_order     (bit_order),
    .manual        (manual),
    .manual_delay  (manual_delay),
    .fifo_data     (fifo_write_data),
    .lane_locked   (lane_locked),
    .lane_delay    (lane_delay),
    .dsk_locked    (dsk_locked),
    .search_failed (search_failed),
    .lane_dropped  (lane_dropped),
    .dsk_lock_lost (dsk_lock_lost),
    .global_search (global_search)
  );

  // DOMAIN CROSSING FIFO
  // The write side starts 16 cycles after the rx reset, once the first lane words have passed
  // the 12 pipeline stages, so that no register left over from before the reset reaches the core.
  always_ff @(posedge rx_domain_clk) begin
    if (rx_rst) begin
      fill_count <= '0;
    end else if (!fill_count[4]) begin
      fill_count <= fill_count + 5'd1;
    end
  end

  assign fifo_write_rst = rx_rst || !fill_count[4];

  async_fifo u_fifo (
    .wr_clk  (rx_domain_clk),
    .wr_rst  (fifo_write_rst),
    .wr_data (fifo_write_data),
    .overflow(fifo_overflow),
    .rd_clk  (core_domain_clk),
    .rd_rst  (core_rst),
    .rd_en   (fifo_read),
    .rd_data (fifo_read_data),
    .rd_empty(fifo_empty)
  );

  // CORE DOMAIN
  gearbox_160_128 u_gearbox (
    .clk       (core_domain_clk),
    .rst       (core_rst),
    .fifo_data (fifo_read_data),
    .fifo_empty(fifo_empty),
    .fifo_read (fifo_read),
    .word      (gearbox_word),
    .word_valid(gearbox_word_valid)
  );

  otu4_framer u_framer (
    .clk        (core_domain_clk),
    .rst        (core_rst),
    .word       (gearbox_word),
    .word_valid (gearbox_word_valid),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_sof    (out_sof),
    .out_mfas   (out_mfas),
    .in_frame   (in_frame),
    .mf_locked  (mf_locked),
    .frame_lost (frame_lost),
    .frame_found(frame_found)
  );

  // REGISTER DOMAIN
  axi_regs #(
    .CORR_OFFSETS(CORR_OFFSETS)
  ) u_regs (
    .clk           (cfg_domain_clk),
    .rst           (cfg_rst),
    .rst_n_async   (cfg_rst_n_sync),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .restart_toggle(cfg_restart_toggle),
    .search_enable (cfg_search_enable),
    .bit_order     (cfg_bit_order),
    .dsk_delay     (cfg_dsk_delay),
    .manual        (cfg_manual),
    .manual_delay  (cfg_manual_delay),
    .config_write  (config_write),
    .lane_locked   (cfg_lane_locked),
    .dsk_locked    (cfg_dsk_locked),
    .lane_delay    (cfg_lane_delay),
    .search_failed (cfg_search_failed),
    .lane_dropped  (cfg_lane_dropped),
    .dsk_lock_lost (cfg_dsk_lock_lost),
    .global_search (cfg_global_search),
    .fifo_overflow (cfg_fifo_overflow),
    .rx_in_reset   (rx_in_reset),
    .in_frame      (in_frame),
    .mf_locked     (mf_locked),
    .frame_lost    (frame_lost),
    .frame_found   (frame_found),
    .core_in_reset (core_rst)
  );

  // CONFIGURATION AND STATUS CROSSINGS
  cfg_to_rx #(
    .WIDTH(CONFIG_WIDTH)
  ) u_cfg_to_rx (
    .cfg_clk       (cfg_domain_clk),
    .cfg_rst       (cfg_rst),
    .cfg_ready     (cfg_ready),
    .cfg_data      ({cfg_bit_order, cfg_restart_toggle, cfg_search_enable, cfg_dsk_delay, cfg_manual, cfg_manual_delay}),
    .cfg_send      (config_write),
    .rx_clk        (rx_domain_clk),
    .rx_rst        (rx_rst),
    .rx_data       (rx_config),
    .rx_reset_value(CONFIG_RESET)
  );

  rx_to_cfg #(
    .STATUS_WIDTH(STATUS_WIDTH),
    .EVENT_WIDTH (EVENT_WIDTH)
  ) u_rx_to_cfg (
    .rx_clk     (rx_domain_clk),
    .rx_rst     (rx_rst),
    .rx_rst_n_async(rx_rst_n),
    .rx_status  ({lane_delay, dsk_locked, lane_locked}),
    .rx_events  ({fifo_overflow, global_search, dsk_lock_lost, lane_dropped, search_failed}),
    .cfg_clk    (cfg_domain_clk),
    .cfg_status ({cfg_lane_delay, cfg_dsk_locked, cfg_lane_locked}),
    .cfg_events ({cfg_fifo_overflow, cfg_global_search, cfg_dsk_lock_lost, cfg_lane_dropped, cfg_search_failed}),
    .rx_in_reset(rx_in_reset)
  );

endmodule
