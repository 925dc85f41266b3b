diff -ruN a/rtl/core/config_registers.sv b/rtl/core/config_registers.sv
--- a/rtl/core/config_registers.sv
+++ b/rtl/core/config_registers.sv
@@ -1,5 +1,7 @@
 // Registers written by CONFIG slots. A new ORDER value waits for an empty
 // table, with the intake held, because it changes how valid entries block.
+// DATA_CREDITS and ID_LIMIT share the decoder's value register, and a flit
+// that writes ID_LIMIT leaves DATA_CREDITS as it was.
 module config_registers (
     input  logic        clk,
     input  logic        rst,
@@ -9,11 +11,13 @@
     input  logic [3:0]  limit_value,
     input  logic        credits_write,
     input  logic [6:0]  credits_value,
+    input  logic        id_limit_write,
     input  logic        table_empty,
     output logic [15:0] order,
     output logic        order_hold,
     output logic [3:0]  retry_limit,
-    output logic [6:0]  data_credits
+    output logic [6:0]  data_credits,
+    output logic [6:0]  id_limit
 );
 
     logic [15:0] order_next_q;
@@ -24,6 +28,7 @@
             order_hold <= 1'b0;
             retry_limit <= 4'd3;
             data_credits <= 7'd64;
+            id_limit <= 7'd0;
         end else begin
             if (order_write) begin
                 order_hold <= 1'b1;
@@ -36,9 +41,13 @@
                 retry_limit <= limit_value;
             end
 
-            if (credits_write) begin
+            if (credits_write && !id_limit_write) begin
                 data_credits <= credits_value;
             end
+
+            if (id_limit_write) begin
+                id_limit <= credits_value;
+            end
         end
     end
 
diff -ruN a/rtl/core/flit_decoder.sv b/rtl/core/flit_decoder.sv
--- a/rtl/core/flit_decoder.sv
+++ b/rtl/core/flit_decoder.sv
@@ -30,7 +30,8 @@
     output logic         limit_write,
     output logic [3:0]   limit_value,
     output logic         credits_write,
-    output logic [6:0]   credits_value
+    output logic [6:0]   credits_value,
+    output logic         id_limit_write
 );
 
     localparam logic [3:0] TYPE_RESPONSE = 4'h4;
@@ -148,6 +149,7 @@
             order_write <= 1'b0;
             limit_write <= 1'b0;
             credits_write <= 1'b0;
+            id_limit_write <= 1'b0;
         end else begin
             for (int k = 0; k < 8; k++) begin
                 response_valid[k] <= take & message[k] & (rx_flit[32*k+28 +: 4] == TYPE_RESPONSE);
@@ -157,9 +159,12 @@
             beat_valid <= take & (payload_q != 2'd0);
 
             // the last CONFIG slot of a flit for each register wins
+            // DATA_CREDITS and ID_LIMIT share one value register, and
+            // credits_write marks a write of either of them.
             order_write <= 1'b0;
             limit_write <= 1'b0;
             credits_write <= 1'b0;
+            id_limit_write <= 1'b0;
             for (int k = 0; k < 8; k++) begin
                 if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd0) begin
                     order_write <= 1'b1;
@@ -167,9 +172,12 @@
                 if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd1) begin
                     limit_write <= 1'b1;
                 end
-                if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd2) begin
+                if (config_slot[k] && rx_flit[32*k+25 +: 3] == 3'd1) begin
                     credits_write <= 1'b1;
                 end
+                if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd3) begin
+                    id_limit_write <= 1'b1;
+                end
             end
         end
     end
@@ -188,7 +196,7 @@
             if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd1) begin
                 limit_value <= rx_flit[32*k +: 4];
             end
-            if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd2) begin
+            if (config_slot[k] && rx_flit[32*k+25 +: 3] == 3'd1) begin
                 credits_value <= rx_flit[32*k +: 7];
             end
         end
diff -ruN a/rtl/core/transaction_core.sv b/rtl/core/transaction_core.sv
--- a/rtl/core/transaction_core.sv
+++ b/rtl/core/transaction_core.sv
@@ -68,6 +68,8 @@
     logic [3:0]   limit_value;
     logic         credits_write;
     logic [6:0]   credits_value;
+    logic         id_limit_write;
+    logic [6:0]   id_limit;
 
     // allocation
     logic         alloc_request;
@@ -181,11 +183,13 @@
         .limit_value  (limit_value),
         .credits_write(credits_write),
         .credits_value(credits_value),
+        .id_limit_write(id_limit_write),
         .table_empty  (table_empty),
         .order        (order),
         .order_hold   (order_hold),
         .retry_limit  (retry_limit),
-        .data_credits (data_credits)
+        .data_credits (data_credits),
+        .id_limit     (id_limit)
     );
 
     flit_decoder u_flit_decoder (
@@ -209,7 +213,8 @@
         .limit_write   (limit_write),
         .limit_value   (limit_value),
         .credits_write (credits_write),
-        .credits_value (credits_value)
+        .credits_value (credits_value),
+        .id_limit_write(id_limit_write)
     );
 
     request_intake u_request_intake (
@@ -258,6 +263,7 @@
         .request_channel      (request_channel),
         .request_write        (request_write),
         .order                (order),
+        .id_limit             (id_limit),
         .cam_hit              (cam_hit),
         .alloc                (alloc),
         .alloc_id             (alloc_id),
diff -ruN a/rtl/core/transaction_table.sv b/rtl/core/transaction_table.sv
--- a/rtl/core/transaction_table.sv
+++ b/rtl/core/transaction_table.sv
@@ -17,6 +17,7 @@
     input  logic [1:0]         request_channel,
     input  logic               request_write,
     input  logic [15:0]        order,
+    input  logic [6:0]         id_limit,
     output logic               cam_hit,
     output logic               alloc,
     output logic [6:0]         alloc_id,
@@ -72,6 +73,7 @@
     logic [3:0]         order_row;
     logic               free_found;
     logic [ENTRIES-1:0] free_onehot;
+    logic               limit_hold_q;
 
     // ordering row of the request's channel
     assign order_row = order[4*request_channel +: 4];
@@ -87,9 +89,20 @@
         .index  (alloc_id)
     );
 
+    // ID limit, decided on the previous cycle's free IDs and limit. An ID
+    // that frees up below the limit is seen one cycle late. Two allocations
+    // are always at least two cycles apart, so none can pass the limit.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            limit_hold_q <= 1'b0;
+        end else begin
+            limit_hold_q <= (id_limit != 7'd0) & (!free_found | (alloc_id >= id_limit));
+        end
+    end
+
     assign cam_hit = |conflict;
-    assign alloc = alloc_request & !cam_hit & free_found;
-    assign ids_full = !free_found;
+    assign alloc = alloc_request & !cam_hit & free_found & !limit_hold_q;
+    assign ids_full = !free_found | limit_hold_q;
     assign table_empty = !(|valid);
 
     // per-ID lookups
