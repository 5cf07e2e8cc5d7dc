// On-chip clock controller at the root of one clock tree.
module occ (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic clk_out,
  output logic scan_out
);

  logic       double_pulse;       // control bit: 0 gives one capture pulse, 1 gives two
  logic       shift_sync;
  logic [1:0] pending;
  logic       fast_enable;
  logic       fast_gate_enable;
  logic       scan_gate_enable;
  logic       fast_gated;
  logic       scan_gated;

  // CONTROL BIT
  always_ff @(posedge scan_clk) begin
    if (scan_en) begin
      double_pulse <= scan_in;
    end
  end

  assign scan_out = double_pulse;

  // SCAN ENABLE IN THE FAST DOMAIN
  sync_2ff u_shift_sync (
    .clk     (fast_clk),
    .rst     (1'b0),
    .async_in(scan_en),
    .sync_out(shift_sync)
  );

  // CAPTURE PULSES
  always_ff @(posedge fast_clk) begin
    if (shift_sync) begin
      pending <= {double_pulse, 1'b1};
    end else begin
      pending <= {1'b0, pending[1]};
    end
  end

  always_ff @(posedge fast_clk) begin
    fast_enable <= !test_mode || (!shift_sync && pending[0]);
  end

  // CLOCK SWITCH
  // Each enable holds a register, so that case analysis blocks only scan_clk in func and the
  // fast clock in shift. Both reach clk_out in capture, where the constraints define both.
  assign fast_gate_enable = fast_enable && !scan_en;

  // scan_clk passes only once the rise of scan_en has crossed the synchronizer, so the fast
  // clock must run during shift, and scan_clk must stay low for three fast cycles after each
  // change of scan_en.
  assign scan_gate_enable = test_mode && shift_sync;

  // The controller decides alone when each clock passes, so the gates' test enables are tied low.
  clock_gate u_fast_gate (
    .clk        (fast_clk),
    .enable     (fast_gate_enable),
    .test_enable(1'b0),
    .gated_clk  (fast_gated)
  );

  clock_gate u_scan_gate (
    .clk        (scan_clk),
    .enable     (scan_gate_enable),
    .test_enable(1'b0),
    .gated_clk  (scan_gated)
  );

  clock_mux u_mux (
    .clk_a  (fast_gated),
    .clk_b  (scan_gated),
    .clk_out(clk_out)
  );

endmodule
