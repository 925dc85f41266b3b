--- a/rtl/core/match_unit.sv
+++ b/rtl/core/match_unit.sv
@@ -4,7 +4,8 @@
 // and first staged beat are read together, and the completion is presented
 // on fab_cpl. A staging slot is released once its second row has been read,
 // but its credit goes back to the remote only when the data beat is taken at
-// the port, or when the data is dropped.
+// the port, or when the data is dropped. From release 1.2, a DATA that the
+// table ignores returns the credit that the remote spent on it.
 module match_unit #(
     parameter int ENTRIES = 128
 ) (
@@ -81,6 +82,9 @@
     logic [6:0]   remote_credit_q;
     logic [6:0]   pending_q;
     logic [1:0]   freed_count;
+    logic         data_spent;
+    logic         stray_return;
+    logic [1:0]   returned_count;
     logic [6:0]   initial_credits;
     logic [6:0]   slots_used_q;
     logic [6:0]   used_after;
@@ -191,6 +195,16 @@
     assign freed_count = {1'b0, stage_drop | port_release} + {1'b0, replay_free};
     assign credit_pending = pending_q;
 
+    // A DATA spends one of the remote's credits when the remote holds one and
+    // a staging slot is free. One that the table ignores (its ID is not
+    // outstanding, has its data already, or is a write) is not staged, and its
+    // credit is gathered for return with the freed slots of the same cycle:
+    // at most three in one cycle. A DATA sent without a credit, or finding no
+    // free slot, returns none.
+    assign data_spent = data_valid & slot_found & (remote_credit_q != 7'd0);
+    assign stray_return = data_spent & !data_lookup_ok;
+    assign returned_count = freed_count + {1'b0, stray_return};
+
     always_ff @(posedge clk) begin
         if (rst) begin
             slots_used_q <= 7'd0;
@@ -217,8 +231,8 @@
             pending_q <= 7'd0;
             remote_credit_q <= 7'd0;
         end else begin
-            pending_q <= (credit_taken ? 7'd0 : pending_q) + {5'd0, freed_count};
-            remote_credit_q <= remote_credit_q + (credit_taken ? pending_q : 7'd0) - {6'd0, data_accept};
+            pending_q <= (credit_taken ? 7'd0 : pending_q) + {5'd0, returned_count};
+            remote_credit_q <= remote_credit_q + (credit_taken ? pending_q : 7'd0) - {6'd0, data_spent};
         end
     end
 
