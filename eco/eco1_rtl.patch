Receive credits: the credits of TLPs started on tl_rx stay owed across a link down, and DL_Init waits until none is owed

--- a/rtl/rx/pcie_dl_init.sv
+++ b/rtl/rx/pcie_dl_init.sv
@@ -5,6 +5,7 @@
 
   input  logic       dl_down,
   input  logic       link_l0,
+  input  logic       credits_owed,
 
   input  logic [2:0] fc_init_received,
   input  logic       fc_init2_received,
@@ -12,6 +13,7 @@
   input  logic [2:0] fc_done,
 
   output logic [1:0] fc_init_phase,
+  output logic       dl_inactive,
   output logic       tlp_enable,
   output logic       dl_active,
   output logic       tl_link_up
@@ -35,8 +37,10 @@
       init2_seen <= 1'b0;
     end else begin
       case (state)
+        // InitFC1 advertises the init registers, so the transaction layer must first have freed every
+        // credit of the TLPs it got before the link went down
         DL_INACTIVE: begin
-          if (link_l0) begin
+          if (link_l0 && !credits_owed) begin
             state <= DL_INIT_FC1;
           end
         end
@@ -72,6 +76,7 @@
     fc_init_phase = (state == DL_INIT_FC1) ? 2'd1 : (state == DL_INIT_FC2) ? 2'd2 : 2'd0;
     tlp_enable = state == DL_INIT_FC2 || state == DL_ACTIVE;
     dl_active = state == DL_ACTIVE;
+    dl_inactive = state == DL_INACTIVE;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/rx/pcie_fc_rx.sv
+++ b/rtl/rx/pcie_fc_rx.sv
@@ -4,7 +4,9 @@
 // frees them, while every delivered TLP adds to the credits received. An UpdateFC is required when the
 // partner had run out of a type that is now freed, when the freed but unadvertised credits reach half a
 // window or one credit round trip, or when the update timer expires; other changes are routine. The
-// value the transmitter sends is the one shown two cycles before its done pulse.
+// value the transmitter sends is the one shown two cycles before its done pulse. The credits of every TLP
+// started on tl_rx stay owed until the transaction layer returns them, across a link down, and DL_Init
+// waits until none is owed, so returns only ever count for the link that is up.
 module pcie_fc_rx
   import pcie_pkg::*;
 (
@@ -13,6 +15,7 @@
 
   input  logic             dl_down,
   input  logic             dl_active,
+  input  logic             dl_inactive,
   input  logic             tick,
   input  logic [7:0]       reg_fc_update_interval,
   input  logic [7:0]       reg_fc_init_ph,
@@ -27,6 +30,9 @@
 
   input  logic             tlp_delivered,
   input  logic [31:0]      tlp_header,
+  input  logic             tlp_started,
+  input  logic [31:0]      started_header,
+  output logic             credits_owed,
 
   output logic [2:0]       fc_req_required,
   output logic [2:0]       fc_req_routine,
@@ -70,30 +76,52 @@
     header <= tlp_header;
   end
 
-  logic [1:0]  used_class;
-  logic [11:0] used_data;
-  always_comb begin
+  // credit class (1 posted, 2 non-posted, 0 completion) and data credits of a header's first DW
+  function automatic logic [13:0] credits_of(input logic [31:0] first_dw);
     logic [2:0]  format;
     logic [4:0]  kind;
     logic [9:0]  length;
-    format = header[7:5];
-    kind = header[4:0];
-    length = {header[17:16], header[31:24]};
-    used_class = 2'b00;
+    logic [1:0]  class_used;
+    logic [11:0] data_used;
+    format = first_dw[7:5];
+    kind = first_dw[4:0];
+    length = {first_dw[17:16], first_dw[31:24]};
+    class_used = 2'b00;
     if (kind[4:3] == 2'b10 || (kind == 5'b00000 && format[1])) begin
-      used_class = 2'b01;
+      class_used = 2'b01;
     end else if (kind != 5'b01010 && kind != 5'b01011) begin
-      used_class = 2'b10;
+      class_used = 2'b10;
     end
     if (!format[1]) begin
-      used_data = 12'd0;
+      data_used = 12'd0;
     end else if (length == 10'd0) begin
-      used_data = 12'd256;
+      data_used = 12'd256;
     end else begin
-      used_data = 12'((11'(length) + 11'd3) >> 2);
+      data_used = 12'((11'(length) + 11'd3) >> 2);
+    end
+    return {class_used, data_used};
+  endfunction
+
+  logic [1:0]  used_class;
+  logic [11:0] used_data;
+  assign {used_class, used_data} = credits_of(header);
+
+  // started TLP's class and data credits, a cycle later
+  logic        started;
+  logic [1:0]  started_class;
+  logic [11:0] started_data;
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      started <= 1'b0;
+    end else begin
+      started <= tlp_started;
     end
   end
 
+  always_ff @(posedge clk) begin
+    {started_class, started_data} <= credits_of(started_header);
+  end
+
   // thresholds from the init registers: half the window, at most one round trip, at least one
   function automatic logic [11:0] threshold(input logic [11:0] init, input logic [11:0] round_trip);
     logic [11:0] half;
@@ -124,9 +152,43 @@
     returned_pd <= tl_rx_fc_pd;
     returned_nph <= tl_rx_fc_nph;
     returned_npd <= tl_rx_fc_npd;
-    returned_open <= !(rst || dl_down);
+    returned_open <= !(rst || dl_down || dl_inactive);
+  end
+
+  // credits of TLPs started on tl_rx and not yet returned, whichever link they came on
+  // A return of credits that are not owed is the transaction layer's error. The count stops at zero, so
+  // that the error cannot hold DL_Init at the next link down.
+  function automatic logic [7:0] stop_at_zero_header(input logic [7:0] owed, input logic returned);
+    return (owed < 8'(returned)) ? 8'd0 : owed - 8'(returned);
+  endfunction
+
+  function automatic logic [11:0] stop_at_zero_data(input logic [11:0] owed, input logic [7:0] returned);
+    return (owed < 12'(returned)) ? 12'd0 : owed - 12'(returned);
+  endfunction
+
+  logic [1:0][7:0]  owed_header;
+  logic [1:0][11:0] owed_data;
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      owed_header <= '0;
+      owed_data <= '0;
+    end else begin
+      for (int t = 0; t < 2; t++) begin
+        logic       started_here;
+        logic       returned_header;
+        logic [7:0] returned_data;
+        started_here = started && started_class == 2'(t + 1);
+        returned_header = (t == 0) ? returned_ph : returned_nph;
+        returned_data = (t == 0) ? returned_pd : returned_npd;
+        owed_header[t] <= stop_at_zero_header(owed_header[t] + 8'(started_here), returned_header);
+        owed_data[t] <= stop_at_zero_data(owed_data[t] + (started_here ? started_data : 12'd0), returned_data);
+      end
+    end
   end
 
+  // a TLP started in the last cycle is owed too
+  assign credits_owed = started || (owed_header != '0) || (owed_data != '0);
+
   // credit counters
   always_ff @(posedge clk) begin
     if (rst || dl_down) begin
--- a/rtl/rx/pcie_rx.sv
+++ b/rtl/rx/pcie_rx.sv
@@ -151,6 +151,10 @@
     .verdict_seq(verdict_seq)
   );
 
+  logic             tl_rx_loaded;
+  logic             credits_owed;
+  logic             dl_inactive;
+
   pcie_rx_buffer buffer (
     .clk(clk),
     .rst(rst),
@@ -178,7 +182,8 @@
     .tl_rx_ready(tl_rx_ready),
     .tl_rx_sop(tl_rx_sop),
     .tl_rx_eop(tl_rx_eop),
-    .tl_rx_end_dw(tl_rx_end_dw)
+    .tl_rx_end_dw(tl_rx_end_dw),
+    .tl_rx_loaded(tl_rx_loaded)
   );
 
   pcie_dl_rx dl_rx (
@@ -237,8 +242,12 @@
     .tl_rx_fc_pd(tl_rx_fc_pd),
     .tl_rx_fc_nph(tl_rx_fc_nph),
     .tl_rx_fc_npd(tl_rx_fc_npd),
+    .dl_inactive(dl_inactive),
     .tlp_delivered(verdict_deliver),
     .tlp_header(verdict_header),
+    .tlp_started(tl_rx_loaded && tl_rx_sop),
+    .started_header(tl_rx_data[31:0]),
+    .credits_owed(credits_owed),
     .fc_req_required(fc_req_required),
     .fc_req_routine(fc_req_routine),
     .fc_hdr(fc_hdr),
@@ -251,11 +260,13 @@
     .rst(rst),
     .dl_down(dl_down),
     .link_l0(link_l0),
+    .credits_owed(credits_owed),
     .fc_init_received(fc_init_received),
     .fc_init2_received(fc_init2_received),
     .tlp_accepted(tlp_accepted),
     .fc_done(fc_done),
     .fc_init_phase(fc_init_phase),
+    .dl_inactive(dl_inactive),
     .tlp_enable(tlp_enable),
     .dl_active(dl_active),
     .tl_link_up(tl_link_up)
--- a/rtl/rx/pcie_rx_buffer.sv
+++ b/rtl/rx/pcie_rx_buffer.sv
@@ -40,7 +40,8 @@
   input  logic            tl_rx_ready,
   output logic            tl_rx_sop,
   output logic            tl_rx_eop,
-  output logic [1:0]      tl_rx_end_dw
+  output logic [1:0]      tl_rx_end_dw,
+  output logic            tl_rx_loaded
 );
 
   logic [3:0][31:0] current;
@@ -432,8 +433,9 @@
   logic [4:0]  next_beats;
   logic [9:0]  freed_beats;
   always_comb begin
+    // Once the link has gone down, no TLP starts, since the flush would cut it after its first beat.
     issue = current_valid && (current_left != 5'd0) && !bank_busy[current_addr[0]]
-            && (skid_room || (skid_room_loaded && loaded));
+            && (skid_room || (skid_room_loaded && loaded)) && !(flush_pending && current_first);
     current_done = current_valid && ((current_left == 5'd0) || ((current_left == 5'd1) && issue));
     next_take = next_valid && (!current_valid || current_done);
     read_flush = flush_pending && !(current_valid && !current_first && current_left != 5'd0);
@@ -661,5 +663,6 @@
   assign tl_rx_sop = out_sop;
   assign tl_rx_eop = out_eop;
   assign tl_rx_end_dw = out_end_dw;
+  assign tl_rx_loaded = loaded;
 
 endmodule
