// Four-state check that the top's control outputs and registers are known after reset.
`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int RX_PERIOD = 1431;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 100;
  localparam int CHECK_CYCLES = 2000;
  localparam int AXI_WAIT_CYCLES = 64;

  logic [15:0]  rx_lane [10];
  logic [15:0]  rx_dsk = '0;
  logic         rx_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [11:0]  s_axi_awaddr = '0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         rx_rst_n_drive = 1'b1;
  logic         core_rst_n_drive = 1'b1;
  logic         cfg_rst_n_drive = 1'b1;
  logic         rx_rst_n;
  logic         core_rst_n;
  logic         cfg_rst_n;

  logic [127:0] out_data;
  logic         out_valid;
  logic         out_sof;
  logic [7:0]   out_mfas;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [1:0]   s_axi_bresp;
  logic [1:0]   s_axi_rresp;
  logic [31:0]  s_axi_rdata;
  logic         cfg_clk_out;
  logic [15:0]  scan_out;

  string undriven;
  bit    rx_rst_n_undriven = 1'b0;
  bit    core_rst_n_undriven = 1'b0;
  bit    cfg_rst_n_undriven = 1'b0;
  int    errors = 0;
  bit    checking = 1'b0;

  // RESETS
  // +undriven=NAME leaves that reset floating, which the check must catch.
  initial begin
    if ($value$plusargs("undriven=%s", undriven)) begin
      rx_rst_n_undriven = undriven == "rx_rst_n";
      core_rst_n_undriven = undriven == "core_rst_n";
      cfg_rst_n_undriven = undriven == "cfg_rst_n";
    end
  end

  assign rx_rst_n = rx_rst_n_undriven ? 1'bz : rx_rst_n_drive;
  assign core_rst_n = core_rst_n_undriven ? 1'bz : core_rst_n_drive;
  assign cfg_rst_n = cfg_rst_n_undriven ? 1'bz : cfg_rst_n_drive;

  // MEMORY CONTENTS
  // No reset clears the SRAMs, and at power-up they hold arbitrary but known bits. They are
  // filled with random words at time 0 so that only missing resets leave unknowns;
  // +memories=x leaves them unknown instead.
  string memories = "random";
  initial void'($value$plusargs("memories=%s", memories));

  function automatic logic [63:0] power_up_word();
    return memories == "x" ? 'x : {$urandom, $urandom};
  endfunction

  for (genvar k = 0; k < 10; k++) begin : g_fill
    initial begin
      #1;
      for (int address = 0; address < 64; address++) begin
        dut.u_rx.g_lane[k].u_line.u_sram.u_mem.memory[address] = power_up_word();
      end
    end
  end

  initial begin
    #1;
    for (int address = 0; address < 64; address++) begin
      dut.u_rx.u_dsk_line.u_sram.u_mem.memory[address] = power_up_word();
    end
  end

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RX_PERIOD / 2) rx_clk = !rx_clk;

  initial begin
    foreach (rx_lane[k]) begin
      rx_lane[k] = '0;
    end
  end

  // DUT
  bantayan_dsk dut (
    .rx_lane0     (rx_lane[0]),
    .rx_lane1     (rx_lane[1]),
    .rx_lane2     (rx_lane[2]),
    .rx_lane3     (rx_lane[3]),
    .rx_lane4     (rx_lane[4]),
    .rx_lane5     (rx_lane[5]),
    .rx_lane6     (rx_lane[6]),
    .rx_lane7     (rx_lane[7]),
    .rx_lane8     (rx_lane[8]),
    .rx_lane9     (rx_lane[9]),
    .rx_dsk       (rx_dsk),
    .rx_clk       (rx_clk),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_sof      (out_sof),
    .out_mfas     (out_mfas),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_awready(s_axi_awready),
    .s_axi_wready (s_axi_wready),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rdata  (s_axi_rdata),
    .cfg_clk_out  (cfg_clk_out),
    .cfg_rst_n    (cfg_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_rst_n     (rx_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n)
  );

  // CHECKS
  // $isunknown is avoided because some Icarus builds get it wrong; a reduction XOR is X exactly
  // when a bit is X or Z.
  wire [4:0] axi_handshake = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
  wire [23:0] control = {out_valid, out_sof, axi_handshake, cfg_clk_out, scan_out};

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FOUR-STATE FAIL at %0t ps: %s", $time, message);
    end
  endtask

  function automatic string control_text();
    return $sformatf("out_valid=%b out_sof=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b cfg_clk_out=%b scan_out=%b",
                     out_valid, out_sof, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                     s_axi_rvalid, cfg_clk_out, scan_out);
  endfunction

  always @(control) begin
    if (checking && (^control === 1'bx)) begin
      fail({"control output unknown: ", control_text()});
    end
  end

  always @(posedge core_clk or negedge core_clk) begin
    if (checking && (^control === 1'bx)) begin
      fail({"control output unknown: ", control_text()});
    end
  end

  // REGISTER READS
  // A domain whose reset never acted keeps unknown status, which reaches the ports only
  // through a register read.
  // The handshake is waited for on core_clk, since an unknown cfg_clk_out has no edges.
  task automatic axi_read_known(input logic [11:0] address);
    int waited;

    @(negedge core_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk_out or posedge core_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_WAIT_CYCLES);
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= AXI_WAIT_CYCLES) begin
      fail($sformatf("read of 0x%03h: no response in %0d core cycles", address, AXI_WAIT_CYCLES));
    end else if (^s_axi_rdata === 1'bx) begin
      fail($sformatf("read of 0x%03h returns %b", address, s_axi_rdata));
    end
    repeat (4) @(negedge core_clk);
    s_axi_rready = 1'b0;
  endtask

  // SEQUENCE
  // The resets fall after time 0, so that the asynchronous clears see an edge.
  initial begin
    repeat (2) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    rx_rst_n_drive = 1'b0;
    core_rst_n_drive = 1'b0;
    cfg_rst_n_drive = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);

    // The ready and valid registers are cleared asynchronously, so they are low while the
    // resets are still asserted.
    if (axi_handshake !== 5'b0) begin
      fail($sformatf("AXI ready and valid in reset are %b, not 0", axi_handshake));
    end

    #(CORE_PERIOD / 4);
    rx_rst_n_drive = 1'b1;
    core_rst_n_drive = 1'b1;
    cfg_rst_n_drive = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    if (^control === 1'bx) begin
      fail({"control output unknown after reset: ", control_text()});
    end
    repeat (CHECK_CYCLES) @(posedge core_clk);

    for (int address = 'h000; address <= 'h01C; address += 4) begin
      axi_read_known(12'(address));
    end
    for (int address = 'h040; address <= 'h0A4; address += 4) begin
      if (address < 'h068 || address >= 'h080) begin
        axi_read_known(12'(address));
      end
    end

    if (errors == 0) begin
      $display("FOUR-STATE PASS: control outputs known for %0d core cycles after reset, and every register reads known", CHECK_CYCLES);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
