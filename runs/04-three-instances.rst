Three instances, first whole sign-off
=====================================

The first synthesis counted 79,357 logic cells at four instances and 65,798 at three. The
plan sets the parameter to the value nearer 50,000, so the default became three instances
(11 macros), and the flow ran unchanged on the smaller netlist. The outline came to a core of
266.76 x 133.38 um at 48.0%, and the routed design had +72.9 ps of setup in the flow's view.

The whole sign-off run on it (run 5 in the table) passed 24 checks. These failed:

.. code-block:: text

   FAIL  crossings    97 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
                      u_core_reset_sync.reset_sync_meta (core_clk), lane0_rst_n ...
   FAIL  ir           drop/VDD: 10.182 % (at most 3), 71.3 mV at u_lane_buffer2.u_regfile_low
                      drop/VSS: 12.037 % (at most 3), 84.3 mV at u_lane_buffer1.u_regfile_low
   FAIL  drc          rule/V6.S.1-2-3: 8 of 'Min. spacing between V6 : 45nm'
   FAIL  sdc          scan ports in func, every port in shift and the five shift clocks have
                      no budget or uncertainty in the configuration

The crossings were all real two-flop synchronizers, so they were listed with their scheme
and reason. The drop sat at the lane-buffer macros, whose supply pins the macro grid did not
yet reach from dense M5 and M6 straps, and the V6 markers came from the grid's via arrays
between M6 and M7. The grid got macro straps and a wider cut pitch, and the M7 supply straps
went to the least width at a 5.4 um pitch. The configuration got the project's own budgets.

On the next layout (run 6) drop, DRC and routing passed, and the listed crossings showed one
real fault: the first stage of the core reset synchronizer fed two flops, because a second
output flop had been added for the port handshakes. That flop was removed and the port gates
take the synchronizer's output again (the placed timing never needed it).

==============================  ==============  ==============
item                            run 5           run 6
==============================  ==============  ==============
VDD drop (sign-off)             10.2%           pass (at most 3%)
VSS drop (sign-off)             12.0%           pass
DRC markers                     8               0
unlisted crossings              97              1 (reset synchronizer)
==============================  ==============  ==============
