diff -ruN a/rtl/rdu_apb_regs.sv e/rtl/rdu_apb_regs.sv
--- a/rtl/rdu_apb_regs.sv
+++ e/rtl/rdu_apb_regs.sv
@@ -25,7 +25,10 @@
   input  logic [31:0]      status_round_count,
   input  logic [31:0]      status_entry_count,
   input  logic [31:0]      status_stall_count,
-  input  logic [4:0]       status_events
+  input  logic [4:0]       status_events,
+  input  logic [17:0]      status_index_info,
+  input  logic [2:0]       status_drop_peer,
+  input  logic             status_arrived
 );
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -38,8 +41,9 @@
   localparam logic [9:0] ADDRESS_STALL_COUNT = 10'h007;
   localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h008;
   localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h009;
+  localparam logic [9:0] ADDRESS_ERROR_INFO = 10'h00A;
 
-  localparam logic [31:0] ID_VALUE = {16'h5244, 8'h01, 8'(BANKS)};
+  localparam logic [31:0] ID_VALUE = {16'h5244, 8'h02, 8'(BANKS)};
 
   logic [9:0]  word;
   logic        mapped;
@@ -53,6 +57,8 @@
   logic [1:0]  irq_status_clear;
   logic [3:0]  error_events;
   logic        round_event;
+  logic [17:0] index_info;
+  logic [2:0]  drop_peer;
 
   assign word = paddr[11:2];
   assign completes = psel & penable & pready;
@@ -73,6 +79,7 @@
       ADDRESS_STALL_COUNT: read_value = status_stall_count;
       ADDRESS_IRQ_ENABLE: read_value = {30'd0, irq_enable};
       ADDRESS_IRQ_STATUS: read_value = {30'd0, irq_status};
+      ADDRESS_ERROR_INFO: read_value = {5'd0, drop_peer & {3{error[1]}}, 5'd0, index_info[17:15] & {3{error[0]}}, 1'b0, index_info[14:0] & {15{error[0]}}};
       default: mapped = 1'b0;
     endcase
   end
@@ -126,4 +133,24 @@
     end
   end
 
+  // error information: each part loads at every status arrival while its
+  // ERROR bit is 0 or being cleared, and holds while the bit stays set; it
+  // reads as 0 while the bit is 0. The load select is of this domain alone,
+  // so an event bit that changes under a core reset cannot split a part
+  always_ff @(posedge pclk) begin
+    if (reset) begin
+      index_info <= 18'd0;
+    end else if (status_arrived && (!error[0] || error_clear[0])) begin
+      index_info <= status_index_info;
+    end
+  end
+
+  always_ff @(posedge pclk) begin
+    if (reset) begin
+      drop_peer <= 3'd0;
+    end else if (status_arrived && (!error[1] || error_clear[1])) begin
+      drop_peer <= status_drop_peer;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/rdu_link_stage.sv e/rtl/rdu_link_stage.sv
--- a/rtl/rdu_link_stage.sv
+++ e/rtl/rdu_link_stage.sv
@@ -25,6 +25,8 @@
   output logic [SLICES-1:0] head_need_two,
   output logic [3:0]       head_inside_count,
   output logic             head_outside,
+  output logic [2:0]       head_peer,
+  output logic [14:0]      head_outside_field,
   input  logic             head_take,
   output logic             empty
 );
@@ -46,6 +48,8 @@
   logic [SLICES-1:0] input_need_two;
   logic [3:0]       input_inside_count;
   logic             input_outside;
+  logic [2:0]       input_peer;
+  logic [14:0]      input_outside_field;
 
   logic [255:0]     skid_data [2];
   logic [1:0]       skid_drop;
@@ -53,6 +57,10 @@
   logic [SLICES-1:0] skid_need_two [2];
   logic [3:0]       skid_inside_count [2];
   logic [1:0]       skid_outside;
+  logic [2:0]       skid_peer [2];
+  logic [14:0]      skid_outside_field [2];
+  logic             field_in_skid;
+  logic             field_read;
   logic [1:0]       skid_count_next;
   logic             head_in_skid;
   logic             summary_read;
@@ -141,6 +149,11 @@
   assign head_outside = head_in_skid ? skid_outside[summary_read] : input_outside;
   assign empty = ~head_valid;
 
+  // peer and first outside field of the head, for ERROR_INFO; their selects
+  // are copies of the summary's, so that the room check gains no load
+  assign head_peer = field_in_skid ? skid_peer[field_read] : input_peer;
+  assign head_outside_field = field_in_skid ? skid_outside_field[field_read] : input_outside_field;
+
   assign skid_pop = head_take & (skid_count != 2'd0);
   assign input_consumed = head_take & (skid_count == 2'd0);
   // the input register moves only into a free skid entry; with both entries
@@ -164,6 +177,14 @@
     end
   end
 
+  // the field {bits 30:29, index} of the first slot outside the window, from
+  // the input register's field bits; the field logic is small and placed
+  // beside those bits, so the room check's summary gains one gate load a bit
+  rdu_outside_field u_input_outside_field (
+    .data(input_data),
+    .field(input_outside_field)
+  );
+
   // input register
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -177,6 +198,7 @@
     if (accept) begin
       input_data <= link_data;
       input_drop <= accept_drop;
+      input_peer <= link_peer;
     end
   end
 
@@ -217,10 +239,23 @@
     end
   end
 
+  (* keep *)
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      field_in_skid <= 1'b0;
+      field_read <= 1'b0;
+    end else begin
+      field_in_skid <= skid_count_next != 2'd0;
+      field_read <= skid_read ^ skid_pop;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (checks_on && !reset) begin
       assert (head_in_skid == (skid_count != 2'd0)) else $error("link stage: head_in_skid differs from the skid count");
       assert (summary_read == skid_read) else $error("link stage: summary_read differs from skid_read");
+      assert (field_in_skid == (skid_count != 2'd0)) else $error("link stage: field_in_skid differs from the skid count");
+      assert (field_read == skid_read) else $error("link stage: field_read differs from skid_read");
     end
   end
 
@@ -232,6 +267,8 @@
       skid_need_two[skid_write] <= input_need_two;
       skid_inside_count[skid_write] <= input_inside_count;
       skid_outside[skid_write] <= input_outside;
+      skid_peer[skid_write] <= input_peer;
+      skid_outside_field[skid_write] <= input_outside_field;
     end
   end
 
diff -ruN a/rtl/rdu_outside_field.sv e/rtl/rdu_outside_field.sv
--- a/rtl/rdu_outside_field.sv
+++ e/rtl/rdu_outside_field.sv
@@ -0,0 +1,37 @@
+module rdu_outside_field
+  import rdu_pkg::*;
+(
+  input  logic [255:0] data,
+  output logic [14:0]  field
+);
+
+  // a slot is outside the window where bit 31 is set and its field
+  // {bits 30:29, index} is WINDOW or more
+  logic [7:0] outside;
+  logic [7:0] first;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      outside[i] = data[32 * i + 31] && (data[32 * i + 16 +: 15] >= 15'(WINDOW));
+    end
+  end
+
+  // the lowest slot outside wins; a one-hot select of the fields, so that
+  // the select is a shallow tree and not a chain of eight muxes
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      first[i] = outside[i];
+      for (int j = 0; j < i; j++) begin
+        first[i] = first[i] & ~outside[j];
+      end
+    end
+  end
+
+  always_comb begin
+    field = 15'd0;
+    for (int i = 0; i < 8; i++) begin
+      field = field | (data[32 * i + 16 +: 15] & {15{first[i]}});
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rdu_status_cdc.sv e/rtl/rdu_status_cdc.sv
--- a/rtl/rdu_status_cdc.sv
+++ e/rtl/rdu_status_cdc.sv
@@ -9,6 +9,8 @@
   input  logic [31:0]      entry_count,
   input  logic [31:0]      stall_count,
   input  logic [4:0]       events,
+  input  logic [17:0]      index_info,
+  input  logic [2:0]       drop_peer,
 
   input  logic             pclk,
   input  logic             pclk_reset,
@@ -17,7 +19,10 @@
   output logic [31:0]      status_round_count,
   output logic [31:0]      status_entry_count,
   output logic [31:0]      status_stall_count,
-  output logic [4:0]       status_events
+  output logic [4:0]       status_events,
+  output logic [17:0]      status_index_info,
+  output logic [2:0]       status_drop_peer,
+  output logic             status_arrived
 );
 
   localparam int SNAPSHOT_BITS = 2 + PEERS + 3 * 32;
@@ -28,6 +33,10 @@
   logic [4:0]               pending_events;
   logic [SNAPSHOT_BITS-1:0] snapshot;
   logic [4:0]               snapshot_events;
+  logic [17:0]              pending_index_info;
+  logic [2:0]               pending_drop_peer;
+  logic [17:0]              snapshot_index_info;
+  logic [2:0]               snapshot_drop_peer;
   logic                     request;
   logic                     receive_toggle;
   logic                     arrived;
@@ -54,6 +63,32 @@
     end
   end
 
+  // fields of the first index and peer event since the last snapshot: each
+  // follows the head while no event of its kind is pending, so that it holds
+  // the first one's from the edge that takes it. An event as load enable
+  // missed setup at SS by 443 ps, since it comes from the decoder's room
+  // check at the far end of the spine
+  always_ff @(posedge clk) begin
+    if (!idle && !pending_events[0]) begin
+      pending_index_info <= index_info;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!idle && !pending_events[1]) begin
+      pending_drop_peer <= drop_peer;
+    end
+  end
+
+  // held through a core reset, when idle is forced and the apb side may still
+  // take the transfer in flight
+  always_ff @(posedge clk) begin
+    if (idle && !reset) begin
+      snapshot_index_info <= pending_events[0] ? pending_index_info : index_info;
+      snapshot_drop_peer <= pending_events[1] ? pending_drop_peer : drop_peer;
+    end
+  end
+
   rdu_sync u_sync_status_acknowledge (
     .clk(clk),
     .reset(reset),
@@ -72,6 +107,11 @@
   assign arrived = request != receive_toggle;
   assign status_events = arrived ? snapshot_events : 5'd0;
 
+  // read in the apb domain only at an arrival
+  assign status_index_info = snapshot_index_info;
+  assign status_drop_peer = snapshot_drop_peer;
+  assign status_arrived = arrived;
+
   always_ff @(posedge pclk) begin
     if (pclk_reset) begin
       receive_toggle <= 1'b0;
diff -ruN a/rtl/rdu_top.sv e/rtl/rdu_top.sv
--- a/rtl/rdu_top.sv
+++ e/rtl/rdu_top.sv
@@ -144,6 +144,8 @@
   logic [SLICES-1:0]        head_need_two;
   logic [3:0]               head_inside_count;
   logic                     head_outside;
+  logic [2:0]               head_peer;
+  logic [14:0]              head_outside_field;
   logic                     head_take;
   logic [SLICES-1:0]        room_one;
   logic [SLICES-1:0]        room_two;
@@ -176,6 +178,8 @@
     .head_need_two(head_need_two),
     .head_inside_count(head_inside_count),
     .head_outside(head_outside),
+    .head_peer(head_peer),
+    .head_outside_field(head_outside_field),
     .head_take(head_take),
     .empty(link_empty)
   );
@@ -442,6 +446,9 @@
   logic [31:0]      status_entry_count;
   logic [31:0]      status_stall_count;
   logic [4:0]       status_events;
+  logic [17:0]      status_index_info;
+  logic [2:0]       status_drop_peer;
+  logic             status_arrived;
 
   rdu_config_cdc u_config_cdc (
     .pclk(pclk),
@@ -465,6 +472,8 @@
     .entry_count(entry_count),
     .stall_count(stall_count),
     .events({round_done, nan_event, drain_overflow | (|slice_overflow), peer_error, index_error}),
+    .index_info({head_peer, head_outside_field}),
+    .drop_peer(head_peer),
     .pclk(pclk),
     .pclk_reset(bridge_reset),
     .status_phase(status_phase),
@@ -472,7 +481,10 @@
     .status_round_count(status_round_count),
     .status_entry_count(status_entry_count),
     .status_stall_count(status_stall_count),
-    .status_events(status_events)
+    .status_events(status_events),
+    .status_index_info(status_index_info),
+    .status_drop_peer(status_drop_peer),
+    .status_arrived(status_arrived)
   );
 
   rdu_apb_regs u_apb_regs (
@@ -497,7 +509,10 @@
     .status_round_count(status_round_count),
     .status_entry_count(status_entry_count),
     .status_stall_count(status_stall_count),
-    .status_events(status_events)
+    .status_events(status_events),
+    .status_index_info(status_index_info),
+    .status_drop_peer(status_drop_peer),
+    .status_arrived(status_arrived)
   );
 
 endmodule
