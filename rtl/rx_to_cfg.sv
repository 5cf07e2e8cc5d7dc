// Snapshot handshake that returns rx status and events to the cfg domain.
module rx_to_cfg #(
  parameter int STATUS_WIDTH = 131,
  parameter int EVENT_WIDTH  = 23
) (
  input  logic                    rx_clk,
  input  logic                    rx_rst,
  input  logic                    rx_rst_n_async, // the rx reset pin
  input  logic [STATUS_WIDTH-1:0] rx_status,
  input  logic [EVENT_WIDTH-1:0]  rx_events,     // one-cycle pulses

  input  logic                    cfg_clk,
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
  logic [2:0]              rx_released;
  logic                    forced;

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

  // The rx reset pin clears this chain asynchronously, so the cfg side sees an
  // rx reset even while the cfg clock is stopped, and the chain lets it go
  // three cfg edges after the pin rises. Nothing here is reset by a cfg reset:
  // the snapshots go on through it.
  always_ff @(posedge cfg_clk or negedge rx_rst_n_async) begin
    if (!rx_rst_n_async) begin
      rx_released <= '0;
    end else begin
      rx_released <= {rx_released[1:0], 1'b1};
    end
  end

  // The cfg side asks again as soon as an answer arrives, so request is the
  // inverted previous answer. It is held low while the chain is not through,
  // which empties the loop of any toggle from before the rx reset or from
  // power-up content; the first request after the chain restarts it.
  assign capture = answer == request;

  always_ff @(posedge cfg_clk) begin
    request <= ~answer & rx_released[2];
    cfg_events <= held_events & {EVENT_WIDTH{capture}};
    if (capture) begin
      cfg_status <= held_status;
    end
  end

  // Status reads stay forced from the rx reset until the first snapshot taken
  // once the chain is through, which holds the rx status from after the reset.
  always_ff @(posedge cfg_clk) begin
    forced <= !rx_released[2] | (forced & ~capture);
  end

  assign rx_in_reset = forced | !rx_released[2];

endmodule
