// Toggle handshake that carries the configuration set from the cfg domain into the rx domain.
module cfg_to_rx #(
  parameter int WIDTH = 144
) (
  input  logic             cfg_clk,
  input  logic             cfg_rst,
  input  logic             cfg_ready,      // the cfg reset synchronizer's ready
  input  logic [WIDTH-1:0] cfg_data,
  input  logic             cfg_send,        // cfg_data changed

  input  logic             rx_clk,
  input  logic             rx_rst,
  output logic [WIDTH-1:0] rx_data,
  input  logic [WIDTH-1:0] rx_reset_value
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             pending;
  logic             acknowledge;
  logic             rx_in_reset;
  logic             start;

  logic             cfg_in_reset;
  logic             rx_request;
  logic             request_seen;

  // CFG SIDE

  sync_2ff u_acknowledge_sync (
    .clk     (cfg_clk),
    .rst     (cfg_rst),
    .async_in(request_seen),
    .sync_out(acknowledge)
  );

  sync_2ff u_rx_reset_sync (
    .clk     (cfg_clk),
    .rst     (cfg_rst),
    .async_in(rx_rst),
    .sync_out(rx_in_reset)
  );

  // A reset of either domain leaves a send pending, so the rx side always ends
  // up with what the registers read back. No transfer starts while rx is in reset.
  assign start = (pending | cfg_send) & ~rx_in_reset & (request == acknowledge);

  // held is never reset: a cfg reset may fall while rx is taking it.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      pending <= (pending | cfg_send | rx_in_reset) & ~start;
      if (start) begin
        held <= cfg_data;
        request <= ~request;
      end
    end
  end

  // RX SIDE

  // The rx side takes the cfg reset from cfg_ready, which is cleared from the
  // pin on, so that it never takes a request made by registers that hold their
  // power-up content while the cfg clock is stopped by a joint core and cfg
  // reset, and restarts the handshake once the cfg side has been reset.

  sync_2ff u_cfg_reset_sync (
    .clk     (rx_clk),
    .rst     (1'b0),
    .async_in(!cfg_ready),
    .sync_out(cfg_in_reset)
  );

  // The handshake restarts from zero with the cfg side, not on rx_rst, so an rx
  // reset never makes an old request look new.
  sync_2ff u_request_sync (
    .clk     (rx_clk),
    .rst     (cfg_in_reset),
    .async_in(request),
    .sync_out(rx_request)
  );

  always_ff @(posedge rx_clk) begin
    if (cfg_in_reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= rx_request;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_data <= rx_reset_value;
    end else if (rx_request != request_seen) begin
      rx_data <= held;
    end
  end

endmodule
