First placement at four instances
=================================

The first synthesized netlist (79,357 logic cells, four instances) went through floorplan and
global placement on the planned outline. The outline came from the synthesized area at 48%,
a core of 291.06 x 145.53 um, exactly 2:1, with the lane buffers on the south edge and the
frame buffers in two facing pairs on the north edge.

Placed timing showed the Gray pointer crossings timed between rxclk and core_clk at -115 ps
on a 670 ns common period. The floorplan hook that swaps the flops for scan flops destroys and
recreates each instance, and the exceptions that named those flops were dropped with them: the
floorplan SDC held 6 of the 14 set_max_delay lines.

We now read the SDC again right after the swap. With that, placed timing at SS (estimated
wires) was:

========================  ===========  =========
item                      before       after
========================  ===========  =========
core_clk WNS              -115 ps      +14.8 ps
rxclk0..3 WNS                          +410 ps
crossings (max delay)                  +173 ps
hold before the tree                   -5 ps (macro inputs only)
design area                            22,663 um2
========================  ===========  =========
