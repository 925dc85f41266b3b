Run 12: elastic readers inside the lane bands
=============================================

To take the 288 buffer-word wires of each lane off the band edges, run 12
put each elastic reader into its lane's band, on the grid of run 11
(``build/layout_s4``, from the stitching stage). Global route got worse: eight
gcell edges over their tracks, 602 in the reserve, the tightest at the
east edge of lane 0's band (116% of what detailed routing can fill), and new
vertical congestion along the top of the bands (y 60 to 64 um), where the
readers' words now leave northwards for the deskew logic. The readers went
back outside the bands. Not routed further.
