deliberate test bug: a CONFIG write of register 3 no longer writes ID_LIMIT
It patches the release 1.4 RTL patch, which make eco-sources then applies to the copies.

--- a/eco/id_limit_rtl.patch
+++ b/eco/id_limit_rtl.patch
@@ -90,7 +90,7 @@
                      credits_write <= 1'b1;
                  end
 +                if (config_slot[k] && rx_flit[32*k+24 +: 4] == 4'd3) begin
-+                    id_limit_write <= 1'b1;
++                    id_limit_write <= 1'b0;
 +                end
              end
          end
