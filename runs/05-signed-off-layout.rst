Signed-off layout at three instances
====================================

Run 7 was the first layout to pass the whole sign-off run: the frozen RTL (f54b790) at three
instances, built by ``make`` from a clean flow folder. Run 8 ("Core tree window at nominal
arrival") replaces it, because the tree check below read late, derated arrivals, and the
core tree's nominal arrivals lay under the window. Two fixes went into it after run 6. A
data port whose buffer timing repair had folded into an AND gate (cfg_rsp_ready) failed
sign-off's electrical check on a first build of this RTL, so every port buffer is now held
through repair. The window buffer behind the core clock mux then lifted the routed core tree
to 328-360 ps, over the 350 ps cap, so its floor on the estimated mean went from 310 to 300 ps.

The flow's own view at the end: setup +77.7 ps, 103 gcell edges one track over their adjusted
capacity (all beside free tracks), no router violation, 19,607 um2 of design area (55%).

Clock trees at SS with extracted parasitics (``make check-trees``):

.. code-block:: text

   clock      sinks  min (ps)  max (ps)    skew  target                 result
   core_clk   16238     306.2     339.4    33.2  300-350, skew <= 80    pass
   rxclk0       726     124.2     133.6     9.4  <= 350, skew <= 80     pass
   rxclk1       726     125.7     131.4     5.6  <= 350, skew <= 80     pass
   rxclk2       726     130.7     139.0     8.3  <= 350, skew <= 80     pass
   rxclk3       726     132.6     137.0     4.4  <= 350, skew <= 80     pass

Gray pointer buses at SS (``make check-gray``), skew as bit-to-bit arrival at the first
synchronizer stage relative to its capture clock, delay from the source register:

.. code-block:: text

   bus                                           bits  skew (ps) delay (ps)  result
   u_lane_buffer0.rd_gray                           7       40.9      111.5  pass
   u_lane_buffer0.wr_gray                           7       15.7      129.1  pass
   u_lane_buffer1.rd_gray                           7       27.5      107.7  pass
   u_lane_buffer1.wr_gray                           7       11.0      124.7  pass
   u_lane_buffer2.rd_gray                           7       31.7      145.6  pass
   u_lane_buffer2.wr_gray                           7        3.4      111.5  pass
   u_lane_buffer3.rd_gray                           7        3.9      117.1  pass
   u_lane_buffer3.wr_gray                           7        5.4      116.4  pass

With the sign-off run's own SS parasitics in place of the flow's, the same two checks read
core_clk at 314.4 to 346.5 ps (skew 32.0 ps), the rx trees at 122.7 to 137.4 ps, and the Gray
buses at most 40.8 ps of skew and 142.0 ps of delay, all passing.

The other own checks on this layout: SLVT 0.0% of 80,435 cells (``check-slvt``), starting
utilization 48.0% (``check-util``), the floorplan and scan targets with 16 chains of 724 (lanes)
and 1,351 or 1,352 flops (core) (``check-floorplan``), all 16 chains shifting a pattern through
the final netlist (``check-scan-sim``), and no unknown control output in 420 cycles after reset
in the four-state simulation (``check-reset-x``). The placed netlist was proved equal to the
RTL (``make equiv``).

The whole sign-off run on this layout (``signoff run signoff/fuling_frm.toml --record``)
ended as follows; its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       34 of 34 items passed
   PASS  ir           2 of 2 items passed     drop/VDD 2.1196 % (at most 3), 14.8 mV
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed     28 of 30, 17 of 20 in control logic
   figures: setup_slack_ns=0.086924 hold_slack_ns=0.009646 power_mw=122.53 synth_cells=67767
   SIGNOFF PASS fuling_frm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
item                        run 6           run 7
==========================  ==============  ==============
electrical (port buffers)   --              pass
core tree, own check (ps)   308.8-346.5     306.2-339.4
unlisted crossings          1               0
sign-off verdict            --              PASS
==========================  ==============  ==============
