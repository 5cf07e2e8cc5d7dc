// Snapshot handshake that returns rx status and events to the cfg domain.
module rx_to_cfg #(
  parameter int STATUS_WIDTH = 131,
  parameter int EVENT_WIDTH  = 23
) (
  input  logic                    rx_clk,
  input  logic                    rx_rst,
  input  logic [STATUS_WIDTH-1:0] rx_status,
  input  logic [EVENT_WIDTH-1:0]  rx_events,     // one-cycle pulses

  input  logic                    cfg_clk,
  input  logic                    cfg_rst,
  output logic [STATUS_WIDTH-1:0] cfg_status,
  output logic [EVENT_WIDTH-1:0]  cfg_events,    // one-cycle pulses
  output logic                    rx_in_reset
);

  logic                    rx_request;
  logic                    request_seen;
  logic                    take;
  logic [EVENT_WIDTH-1:0]  gathered;
  logic [STATUS_WIDTH-1:0] held_status;
  logic [EVENT_WIDTH-1:0]  held_events;

  logic                    request;
  logic                    answer;
  logic                    capture;
  logic                    rx_reset_seen;

  // RX SIDE

  sync_2ff u_request_sync (
    .clk     (rx_clk),
    .rst     (rx_rst),
    .async_in(request),
    .sync_out(rx_request)
  );

  assign take = rx_request != request_seen;

  // The rx reset clears the held snapshot together with the answer toggle, so
  // the answer that the reset itself may cause carries no old events.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      request_seen <= 1'b0;
      gathered <= '0;
      held_status <= '0;
      held_events <= '0;
    end else begin
      request_seen <= rx_request;
      if (take) begin
        gathered <= '0;
        held_status <= rx_status;
        held_events <= gathered | rx_events;
      end else begin
        gathered <= gathered | rx_events;
      end
    end
  end

  // CFG SIDE

  sync_2ff u_answer_sync (
    .clk     (cfg_clk),
    .rst     (1'b0),
    .async_in(request_seen),
    .sync_out(answer)
  );

  sync_2ff u_rx_reset_sync (
    .clk     (cfg_clk),
    .rst     (cfg_rst),
    .async_in(rx_rst),
    .sync_out(rx_reset_seen)
  );

  // The cfg side asks again as soon as an answer arrives, so request is the
  // inverted previous answer and needs no reset. The loop restarts from the rx
  // reset and keeps running through a cfg reset.
  assign capture = answer == request;

  always_ff @(posedge cfg_clk) begin
    request <= ~answer;
    cfg_events <= held_events & {EVENT_WIDTH{capture}};
    if (capture) begin
      cfg_status <= held_status;
    end
  end

  // Status reads stay forced until the first snapshot taken after the rx reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      rx_in_reset <= 1'b0;
    end else begin
      rx_in_reset <= rx_reset_seen | (rx_in_reset & ~capture);
    end
  end

endmodule
