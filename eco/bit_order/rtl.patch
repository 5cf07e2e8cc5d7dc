diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -28,6 +28,7 @@
   // configuration set for the rx domain
   output logic         restart_toggle,
   output logic         search_enable,
+  output logic         bit_order,
   output logic [11:0]  dsk_delay,
   output logic [9:0]   manual,
   output logic [119:0] manual_delay,
@@ -64,7 +65,7 @@
   localparam logic [9:0] WORD_LANE_CFG    = 10'h010;
   localparam logic [9:0] WORD_LANE_DELAY  = 10'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h4253_4B01;
+  localparam logic [31:0] ID_VALUE = 32'h4253_4B02;
   localparam int          LANES    = 10;
 
   logic [9:0]  write_word;
@@ -156,6 +157,7 @@
     if (rst) begin
       restart_toggle <= 1'b0;
       search_enable <= 1'b1;
+      bit_order <= 1'b0;
       dsk_delay <= 12'h800;
       manual <= '0;
       manual_delay <= '0;
@@ -165,6 +167,7 @@
       if (write_ready && write_word == WORD_CONTROL) begin
         search_enable <= (search_enable & ~byte_mask[0]) | set_bits[0];
         restart_toggle <= restart_toggle ^ set_bits[1];
+        bit_order <= (bit_order & ~byte_mask[8]) | set_bits[8];
       end
       if (write_ready && write_word == WORD_DSK_DELAY) begin
         dsk_delay <= (dsk_delay & ~byte_mask[11:0]) | set_bits[11:0];
@@ -195,7 +198,10 @@
     read_value = '0;
     case (read_word)
       WORD_ID:          read_value = ID_VALUE;
-      WORD_CONTROL:     read_value[0] = search_enable;
+      WORD_CONTROL: begin
+        read_value[0] = search_enable;
+        read_value[8] = bit_order;
+      end
       WORD_DSK_DELAY:   read_value[11:0] = dsk_delay;
       WORD_RX_STATUS: begin
         read_value[9:0] = lane_locked & ~{LANES{rx_in_reset}};
diff -ruN a/rtl/bantayan_dsk.sv b/rtl/bantayan_dsk.sv
--- a/rtl/bantayan_dsk.sv
+++ b/rtl/bantayan_dsk.sv
@@ -47,12 +47,12 @@
   input  logic         core_rst_n
 );
 
-  localparam int CONFIG_WIDTH = 1 + 1 + 12 + 10 + 120;
+  localparam int CONFIG_WIDTH = 1 + 1 + 1 + 12 + 10 + 120;
   localparam int STATUS_WIDTH = 120 + 1 + 10;
   localparam int EVENT_WIDTH = 1 + 1 + 1 + 10 + 10;
 
-  // Reset values of the rx configuration: no restart, search enabled, D = 2,048, no manual lane.
-  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {1'b0, 1'b1, 12'h800, 10'd0, 120'd0};
+  // Reset values of the rx configuration: bit 0 earliest, no restart, search enabled, D = 2,048, no manual lane.
+  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {1'b0, 1'b0, 1'b1, 12'h800, 10'd0, 120'd0};
 
   logic rx_domain_clk;
   logic core_domain_clk;
@@ -88,11 +88,13 @@
   logic         dsk_lock_lost;
   logic         global_search;
 
+  logic                    bit_order;
   logic                    restart_toggle;
   logic                    search_enable;
   logic [11:0]             dsk_delay;
   logic [9:0]              manual;
   logic [119:0]            manual_delay;
+  logic                    cfg_bit_order;
   logic                    cfg_restart_toggle;
   logic                    cfg_search_enable;
   logic [11:0]             cfg_dsk_delay;
@@ -181,7 +183,7 @@
   );
 
   // RX DOMAIN
-  assign {restart_toggle, search_enable, dsk_delay, manual, manual_delay} = rx_config;
+  assign {bit_order, restart_toggle, search_enable, dsk_delay, manual, manual_delay} = rx_config;
 
   rx_datapath #(
     .CORR_OFFSETS(CORR_OFFSETS)
@@ -195,6 +197,7 @@
     .dsk_delay     (dsk_delay),
     .search_enable (search_enable),
     .restart_toggle(restart_toggle),
+    .bit_order     (bit_order),
     .manual        (manual),
     .manual_delay  (manual_delay),
     .fifo_data     (fifo_write_data),
@@ -284,6 +287,7 @@
     .s_axi_rready  (s_axi_rready),
     .restart_toggle(cfg_restart_toggle),
     .search_enable (cfg_search_enable),
+    .bit_order     (cfg_bit_order),
     .dsk_delay     (cfg_dsk_delay),
     .manual        (cfg_manual),
     .manual_delay  (cfg_manual_delay),
@@ -310,7 +314,7 @@
   ) u_cfg_to_rx (
     .cfg_clk       (cfg_domain_clk),
     .cfg_rst       (cfg_rst),
-    .cfg_data      ({cfg_restart_toggle, cfg_search_enable, cfg_dsk_delay, cfg_manual, cfg_manual_delay}),
+    .cfg_data      ({cfg_bit_order, cfg_restart_toggle, cfg_search_enable, cfg_dsk_delay, cfg_manual, cfg_manual_delay}),
     .cfg_send      (config_write),
     .rx_clk        (rx_domain_clk),
     .rx_rst        (rx_rst),
diff -ruN a/rtl/deskew_correlator.sv b/rtl/deskew_correlator.sv
--- a/rtl/deskew_correlator.sv
+++ b/rtl/deskew_correlator.sv
@@ -12,6 +12,7 @@
   input  logic [11:0]  dsk_delay,
   input  logic         search_enable,
   input  logic         restart_toggle,
+  input  logic         bit_order,
   input  logic [9:0]   manual,
   input  logic [119:0] manual_delay,
   input  logic [639:0] read_words,
@@ -27,7 +28,8 @@
   output logic [9:0]   lane_locked,
   output logic [119:0] lane_delay,
   output logic [9:0]   search_failed,
-  output logic         global_search
+  output logic         global_search,
+  output logic         order_settled
 );
 
   localparam int SHIFT = (CORR_OFFSETS == 8) ? 3 : ((CORR_OFFSETS == 32) ? 5 : 4);
@@ -55,6 +57,31 @@
 
   assign write_slot = phase == 2'd1;
 
+  // BIT ORDER
+  // A change of bit order starts a new search of all lanes one cycle after the
+  // lane words change, by way of last_toggle, and keeps the deskew framer out
+  // of lock for 64 write slots, until every ring holds the new order.
+  logic       last_order;
+  logic       order_changed;
+  logic [6:0] order_wait;      // write slots since the last change, up to 64
+
+  assign order_changed = bit_order != last_order;
+  assign order_settled = order_wait[6];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      last_order <= 1'b0;
+      order_wait <= 7'd64;
+    end else begin
+      last_order <= bit_order;
+      if (order_changed) begin
+        order_wait <= '0;
+      end else if (write_slot && !order_wait[6]) begin
+        order_wait <= order_wait + 7'd1;
+      end
+    end
+  end
+
   // RESTART
   logic [11:0] last_delay;
   logic        last_toggle;
@@ -69,7 +96,7 @@
       global_search <= 1'b0;
     end else begin
       last_delay <= dsk_delay;
-      last_toggle <= restart_toggle;
+      last_toggle <= restart_toggle ^ order_changed;
       global_search <= restart;
     end
   end
diff -ruN a/rtl/dsk_framer.sv b/rtl/dsk_framer.sv
--- a/rtl/dsk_framer.sv
+++ b/rtl/dsk_framer.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic [15:0] captured,
+  input  logic        order_settled,  // low while the rings refill after a change of bit order
   output logic        locked,
   output logic        lock_lost,
   output logic [5:0]  frame_word,
@@ -99,6 +100,10 @@
           lock_lost <= 1'b1;
         end
       end
+      // No lane may arm before its ring holds the new bit order, so the lock waits for it
+      if (!order_settled) begin
+        locked <= 1'b0;
+      end
     end
   end
 
diff -ruN a/rtl/lane_frontend.sv b/rtl/lane_frontend.sv
--- a/rtl/lane_frontend.sv
+++ b/rtl/lane_frontend.sv
@@ -1,19 +1,32 @@
-// Lane capture register at the pins and the 64-bit word packer.
+// Lane capture register at the pins, the bit order select and the 64-bit word packer.
 module lane_frontend (
   input  logic        clk,
   input  logic [15:0] lane_pins,
+  input  logic        bit_order,      // 1: bit 15 of the pins is the earliest
   input  logic        packer_hold,
-  output logic [15:0] captured,
-  output logic [63:0] packed_word   // earliest bit on bit 0
+  output logic [15:0] lane_word,      // earliest bit on bit 0
+  output logic [63:0] packed_word     // earliest bit on bit 0
 );
 
+  logic [15:0] captured;
+  logic [15:0] reversed;
+
   always_ff @(posedge clk) begin
     captured <= lane_pins;
   end
 
+  // BIT ORDER
+  // The select follows the capture register, so the path from the pins is unchanged.
+  for (genvar i = 0; i < 16; i++) begin : g_bit
+    assign reversed[i] = captured[15 - i];
+  end
+
+  assign lane_word = bit_order ? reversed : captured;
+
+  // PACKER
   always_ff @(posedge clk) begin
     if (!packer_hold) begin
-      packed_word <= {captured, packed_word[63:16]};
+      packed_word <= {lane_word, packed_word[63:16]};
     end
   end
 
diff -ruN a/rtl/rx_datapath.sv b/rtl/rx_datapath.sv
--- a/rtl/rx_datapath.sv
+++ b/rtl/rx_datapath.sv
@@ -10,6 +10,7 @@
   input  logic [11:0]  dsk_delay,
   input  logic         search_enable,
   input  logic         restart_toggle,
+  input  logic         bit_order,
   input  logic [9:0]   manual,
   input  logic [119:0] manual_delay,
   output logic [159:0] fifo_data,
@@ -56,6 +57,7 @@
   logic [5:0]   frame_word;
   logic [3:0]   frame_position;
   logic [15:0]  aligned_word;
+  logic         order_settled;
 
   // DATA LANES
   for (genvar k = 0; k < 10; k++) begin : g_lane
@@ -64,8 +66,9 @@
     lane_frontend u_frontend (
       .clk        (clk),
       .lane_pins  (lane_data[16*k+:16]),
+      .bit_order  (bit_order),
       .packer_hold(packer_hold[k]),
-      .captured   (),
+      .lane_word  (),
       .packed_word(packed_word)
     );
 
@@ -88,14 +91,15 @@
   end
 
   // DESKEW LANE
-  logic [15:0] dsk_captured;
+  logic [15:0] dsk_lane_word;
   logic [63:0] dsk_packed_word;
 
   lane_frontend u_dsk_frontend (
     .clk        (clk),
     .lane_pins  (dsk_data),
+    .bit_order  (bit_order),
     .packer_hold(1'b0),
-    .captured   (dsk_captured),
+    .lane_word  (dsk_lane_word),
     .packed_word(dsk_packed_word)
   );
 
@@ -119,7 +123,8 @@
   dsk_framer u_dsk_framer (
     .clk         (clk),
     .rst         (rst),
-    .captured    (dsk_captured),
+    .captured    (dsk_lane_word),
+    .order_settled(order_settled),
     .locked      (dsk_locked),
     .lock_lost   (dsk_lock_lost),
     .frame_word  (frame_word),
@@ -141,6 +146,7 @@
     .dsk_delay     (dsk_delay),
     .search_enable (search_enable),
     .restart_toggle(restart_toggle),
+    .bit_order     (bit_order),
     .manual        (manual),
     .manual_delay  (manual_delay),
     .read_words    (read_words[639:0]),
@@ -156,7 +162,8 @@
     .lane_locked   (lane_locked),
     .lane_delay    (lane_delay),
     .search_failed (search_failed),
-    .global_search (global_search)
+    .global_search (global_search),
+    .order_settled (order_settled)
   );
 
   // REALIGNMENT AND MONITOR
