deliberate test bug: the ID limit compare is stuck at no limit, so the hold never rises
It patches the release 1.4 RTL patch, which make eco-sources then applies to the copies.

--- a/eco/id_limit_rtl.patch
+++ b/eco/id_limit_rtl.patch
@@ -179,7 +179,7 @@
 +        if (rst) begin
 +            limit_hold_q <= 1'b0;
 +        end else begin
-+            limit_hold_q <= (id_limit != 7'd0) & (!free_found | (alloc_id >= id_limit));
++            limit_hold_q <= 1'b0;
 +        end
 +    end
 +
