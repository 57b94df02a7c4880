=====================================================
Run 14: hold cells on the four-instance layout (run 31)
=====================================================

Run 30's four-instance layout passed sign-off at 800 ps with +7.1 ps of hold at FF in func and
+9.8 ps in shift, short of the flow's 10 ps target. The five worst endpoints were all
``u_config.cfg_rsp_data`` bits fed from ``cfg_rsp_ready`` (run 12 gives the cause)::

   Startpoint: cfg_rsp_ready (input port clocked by core_clk)
   Endpoint: u_config.cfg_rsp_data[8]$_DFFE_PP_
                                           0.0071   slack (MET)
   Endpoint: u_config.cfg_rsp_data[11]$_DFFE_PP_
                                           0.0078   slack (MET)

The closure step's hold rounds had already tried every flavor swap on these paths. A slower
flavor of the last inverter or the OA331 ahead of it took setup under the step's 12 ps target,
so no swap was made. The flow read these bits at +6.3 to +8.4 ps of hold and +16.4 to +25.4 ps
of setup at 800 ps.

Cell trials
===========

A probe on the routed database tried each candidate in front of the D pins of bits 8 and 4,
with the flow's extraction at both corners. A buffer gives 8 to 11 ps of hold at FF for 16 to
26 ps of setup at SS, and the SLVT flavor costs the least setup for its hold. A weaker driver
(INVxp33 for INVx1) gave bit 8 only 1.5 ps of hold for 7 ps of setup.

=======================  ====================  ====================
bit 8 (flow's figures)   hold at FF            setup at SS
=======================  ====================  ====================
as routed                +7.4 ps               +16.3 ps
BUFx2, RVT               +18.7 ps              -9.7 ps
BUFx2, LVT               +17.0 ps              -3.5 ps
BUFx2, SLVT              +16.0 ps              +0.0 ps
HB1xp67, SLVT            +15.6 ps              -0.6 ps
=======================  ====================  ====================

Fix
===

The closure step now puts a hold cell in front of each D pin that the swaps leave under
12 ps (``HOLD_CELL_TARGET``), the first of BUFx2 in SLVT, LVT and RVT that reaches the target
while setup at that pin keeps 0 ps in the flow's reading (``HOLD_CELL_SETUP_FLOOR``). Sign-off
read setup on these bits 5 to 8 ps better than the flow in run 13, which that floor relies on.
Where even the first cell takes setup under the floor, the cells that serve the pin alone (the
last inverter, then the OA331) move one flavor faster first. Only the new cells are
legalized, the other cells stay locked, and the nets at the new cells are routed again
incrementally. The step's setup rounds then run on a new extraction, as before.

On the four-instance layout 13 endpoints were under 12 ps in the flow. All 13 got an SLVT
BUFx2, and four of them (bits 7, 8, 9 and 30) needed faster cells ahead of it. Twelve are
``cfg_rsp_data`` bits and one is a scan input of a gearbox register::

   Closure hold cell: faster flavors for _078308_ INVx1_ASAP7_75t_R
   Closure hold cell: u_config.cfg_rsp_data[8]$_DFFE_PP_/D hold 0.0074 to 0.0160, setup 0.0164 to 0.0014, BUFx2_ASAP7_75t_SL
   Closure: 13 hold cells, 26 nets routed again
   Closure: 19 hold swaps, 31 setup swaps, 58 SLVT cells of 81981 (0.07%)

The router finished the 26 nets with no violation. The default build has no endpoint under
12 ps in the flow (its worst is +12.4 ps), so its layout came out bit for bit as in run 30,
final DEF and netlist alike.

Before and after
================

Sign-off's slack and electrical checks, then its slack, placement and routing checks with
``--record`` on the new layout:

=========================================  ==================  ==================
``fuling_frm_400g`` layout                 run 30              run 31
=========================================  ==================  ==================
hold at FF, func                           +7.1 ps             +10.6 ps
hold at FF, shift                          +9.8 ps             +10.6 ps
worst ``cfg_rsp_data`` hold at FF, func    +7.1 ps             +11.4 ps
setup at SS, 800 ps                        +17.4 ps            +9.5 ps
setup at SS, 914 ps                        +127.9 ps           +120.0 ps
SLVT cells                                 34                  58
cells placed                               81,981              81,994
=========================================  ==================  ==================

The worst hold at FF is now a scan input between two gearbox registers,
``u_interleaver.g_instance[2].u_buffer.read_data[129]`` to
``u_interleaver.g_instance[2].u_gearbox.window[3][249]``, at +10.6 ps in both modes. The worst
setup at 800 ps is still on the configuration response bits (``cfg_rsp_data[11]``).

Not run here
============

The power, IR-drop, DRC and clock figures of run 31 come from the release run, not from these
partial runs.
