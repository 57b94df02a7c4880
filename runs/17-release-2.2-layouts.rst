=======================================
Run 17: the 2.2 layouts (runs 37 and 38)
=======================================

Release 2.2 changes the RTL of the deskew and the slot walker, so that the slot count follows
the OMFI of the received frames (release notes, Release 2.2). Both builds were laid out again
from the new netlists (RTL 7e1e91e) with the flow and the settings of 2.1, each in about
5 minutes on 8 threads, synthesis included.

Run 37: both builds from the new RTL
====================================

The default layout closed in the flow's reading with +17.4 ps of setup at 914 ps. The closure
step made no swap and put in no hold cell, and the layout has no SLVT cell at all. The
four-instance layout ended at +0.3 ps at 800 ps in the flow's reading, after the closure step
had put 27 hold cells in, 23 of them on the configuration response bits
(``u_config.cfg_rsp_data``) and 4 on scan inputs, and made 21 hold and 17 setup swaps (39
SLVT cells). The response bits start from ``cfg_rsp_ready``, an input with 500 ps of budget, so
at 800 ps their setup and hold share a short window. Run 36 had needed one hold cell.

Both ``core_clk`` trees stayed in their window. The four-instance tree read 314.3 to 340.6 ps
on the flow's extraction, and 317.4 to 345.4 ps when the own tree script read sign-off's SS
parasitics of this layout, against 313.7 to 348.4 ps for run 36, so its latest sink came
3 ps earlier. ``make equiv-final`` proved both final netlists equal to the 2.2 RTL.

The first release run, from a clean clone at commit 85f2ed4, was stopped after 50 minutes,
once the slack check of ``fuling_frm_400g_fast`` had written its reports. Sign-off read four
of the response bits short of setup at 800 ps, all behind hold cells (``setup.rpt`` of the
``func`` mode at SS)::

   -0.0047 Startpoint: cfg_rsp_ready (input port clocked by core_clk) Endpoint: u_config.cfg_rsp_data[7]$_DFFE_PP_
   -0.0043 Startpoint: cfg_rsp_ready (input port clocked by core_clk) Endpoint: u_config.cfg_rsp_data[10]$_DFFE_PP_
   -0.0033 Startpoint: cfg_rsp_ready (input port clocked by core_clk) Endpoint: u_config.cfg_rsp_data[26]$_DFFE_PP_
   -0.0011 Startpoint: cfg_rsp_ready (input port clocked by core_clk) Endpoint: u_config.cfg_rsp_data[8]$_DFFE_PP_

The closure step had left them 1.6, 2.3, 1.5 and 4.6 ps in the flow's reading, so sign-off
read them 4.8 to 6.6 ps worse. The step kept a hold cell wherever setup at the pin stayed at
0 ps or more, because on run 36 and the 2.0 layouts sign-off had read these bits better than
the flow. The timing reports of the other two levels showed no violation: +19.0 ps of setup
and +12.0 ps of hold on the default layout, and +105.8 and +10.2 ps on the four-instance
layout at 914 ps.

Run 38: a setup floor for the hold cells
========================================

The hold cell's setup floor (``HOLD_CELL_SETUP_FLOOR``) went from 0 to the setup target of
12 ps (commit fe7b6da), which covers the 7 ps by which sign-off's extraction has read setup
worse than the flow's on any layout so far. Where the first hold cell takes setup under the
floor, the step first moves the cells that serve that pin alone to faster flavors. In run 38
that kept 21 hold cells on the response bits, all with at least 12.2 ps of setup, and left
two bits (``cfg_rsp_data[16]`` and ``[17]``) without one, at 7.5 and 8.2 ps of hold in the
flow's reading. The flow's worst setup at 800 ps went from +0.3 to +11.4 ps, and the SLVT
cells from 39 to 47. The tree is that of run 37. Laid out again under the new setting, the
default build gave run 37's final DEF, netlist and SPEF byte for byte, so run 37 stays its
layout.

========================  ====================  ====================  ==================
figure                    run 37                run 38                source
========================  ====================  ====================  ==================
setup at 800 ps, flow     +0.3 ps               +11.4 ps              flow's report
setup at 800 ps, SS       -4.7 ps               +6.6 ps               sign-off
hold cells                27                    25                    closure step
SLVT cells                39                    47                    closure step
========================  ====================  ====================  ==================

The release run
===============

The release run of 2.2 came from a clean clone at commit 2482e2e with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release``, which built run 37 of the default build and run 38
of the four-instance build with their hand-off views and ran the three levels side by side.
It took 2 hours 33 minutes::

   SIGNOFF PASS fuling_frm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL fuling_frm_400g_fast (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL fuling_frm_400g (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
           fail wire_length_um: 7.8463e+05, recorded as 7.6843e+05 (within 1.54e+04)

The sign-off record still held run 35's figures for the four-instance levels, and run 38's
wire is 2.1% longer than run 35's, over the 2% bar. Every other recorded figure lies within
2%. ``signoff run signoff/LEVEL.toml --only routing --record`` then wrote run 38's wire length
into ``runs/signoff.csv`` for both levels (11 minutes each), and the release run was not
repeated. The make stops a level's own checks when its sign-off fails, so the four-instance
own checks ran on the same layout in another checkout (``make check-trees check-gray
check-slvt check-util check-floorplan check-scan-sim check-reset-x BUILD=fuling_frm_400g``),
all passing: 18 chains shift correctly and no control output is unknown after reset. The
default level's own checks passed in the release run.

The release run was then repeated from a clean clone at commit 8260576, which holds the new
record, with an empty build folder. It took 2 hours 31 minutes and built the same final DEF,
netlist and SPEF of both builds (SHA-256 compared with the run at 2482e2e)::

   SIGNOFF PASS fuling_frm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fuling_frm_400g: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fuling_frm_400g_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure below came out the same as in the run at 2482e2e, and the own checks of both
builds passed in the same make, with 16 and 18 chains shifting correctly.

========================  ==============  ==============  ===============  ==============
level                     setup, SS       hold, FF        workload power   cell area
                                                          at TT (e)
========================  ==============  ==============  ===============  ==============
``fuling_frm``            +19.0 ps        +12.0 ps        108.66 mW        12,144.4 um2
``fuling_frm_400g``       +117.1 ps       +7.7 ps         121.11 mW        14,430.4 um2
``fuling_frm_400g_fast``  +6.6 ps         +7.7 ps         130.66 mW        14,430.4 um2
========================  ==============  ==============  ===============  ==============

The four-instance hold fell from +12.7 to +7.7 ps because two response bits have no hold cell
now. ``make clock-table`` on the release run's SS parasitics gave 314.4 to 338.2 ps for the
default tree and 317.4 to 345.4 ps for the four-instance one, and ``make equiv-final`` proved
both final netlists equal to the 2.2 RTL. Sign-off's DRC ran on 76 of the 378 windows of the
default die and 87 of the 435 of the four-instance die, with no judged marker. Seeds 2 and 3,
drawn on the same layouts, bring the coverage to 170 and 204 windows, again with no judged
marker (``runs/drc-coverage.rst``).

After the release run, the worst-path excerpts (``runs/paths-LEVEL.rst``) were made again from
its reports with new commentary, and the shift-mode power of both layouts was measured
(``runs/power-shift-2.2.rst``): 14.60 and 16.63 mW (e), against 14.55 and 16.60 mW on the 2.0
layouts.
