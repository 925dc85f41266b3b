Run 14: lane bands with their own cells only
============================================

Run 14 (``build/layout_s6``, from the stitching stage on run 13's grid) took
the fix that run 13 called for. The clock roots landed at their pins (rx0's
mux at 1.08, 4.32 um), and the flow's latency table at SS put every lane
between 113 and 200 ps, rx0 at 154 to 188 ps (run 13: 177 to 230 ps).

Global route, however, left one gcell edge over its tracks and 620 in the
reserve (run 13: none over, 172), the tightest at the east edge of lane 0's
band (115% of what detailed routing can fill). With the 250 to 400 cells of
other logic per band moved out, the logic beside each band got denser just
where the lanes' buffer words leave it. Not routed further.

Run 15 keeps run 13's placement, in which those cells stay in the bands, and
takes only the clock-tree stage's fix of the clock roots.
