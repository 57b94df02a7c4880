First clock tree
================

The first tree at four instances gave core_clk an insertion delay of 376 ps at SS, over the
350 ps cap, and rxclk2 273 ps. The tree builder had chosen RVT buffers, and the placer had
pulled the core clock mux to the die centre and the rxclk2 mux west towards scan_clk. The lane
reset synchronizers moved towards the west reset pins, so the rxclk0 tree reached 194 ps. The
frame-buffer and lane-buffer clock pins hung behind leaf buffers and came 40 to 80 ps late, and
hold repair needed 9,381 buffers.

Fixes, all in the next run: LVT clock buffers for the tree and its root, the clock muxes and
the lane reset synchronizers held at their clock pins by placement regions, the SRAM clock pins
on their own buffer fed from the parent of the nearest leaf, no root buffer between a clock pin
and its mux, and the HB hold cells allowed.

==============================  ==============  ==============
item                            before          after
==============================  ==============  ==============
core_clk insertion, SS mean     376 ps          313.6 ps
rxclk insertion, SS mean        up to 273 ps    125 to 131 ps
hold buffers                    9,381           3,479 + 2,192
==============================  ==============  ==============
