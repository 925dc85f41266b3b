deliberate test bug: ID_LIMIT keeps its value through a core reset
It patches the release 1.4 RTL patch, which make eco-sources then applies to the copies.

--- a/eco/id_limit_rtl.patch
+++ b/eco/id_limit_rtl.patch
@@ -28,7 +28,7 @@
              order_hold <= 1'b0;
              retry_limit <= 4'd3;
              data_credits <= 7'd64;
-+            id_limit <= 7'd0;
++            id_limit <= id_limit;
          end else begin
              if (order_write) begin
                  order_hold <= 1'b1;
