Routed at four instances
========================

With the tree fixes the four-instance netlist routed in one pass. Global routing left 53 gcell
edges one track over, all beside free tracks, and detailed routing ended with no violation.
The flow's own extraction gave setup +62 ps and hold +9.4 ps, 23,906 um2 of cells (55%). The
flow's static drop estimate was 17.2 mV at the lane buffers until the macro grid reached their
supply pins, then 8.5 mV.

A later run on the RTL of the first sign-off (run 4 in the table) gave the same picture, and
the scripted ECO stage raised hold from +9.6 to +15.3 ps with 1,727 nets rerouted and no
violation. Sign-off's slack and electrical checks passed on it (func SS setup +71.9 ps, FF hold
+8.0 ps).

The own tree check then measured core_clk at 325.9 to 364.9 ps, over the 350 ps cap at the
lane buffer clock pins. The design moved to three instances before this was mended (see the
next record).
