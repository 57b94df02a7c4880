=======================================
Run 16: the 2.1 layouts (runs 32 to 35)
=======================================

Release 2.1 changes the RTL of the lane receivers, the deskew, the slot walker, the
distributor's credit counters and the frame buffers (release notes, Release 2.1). Both builds
were laid out again from the new netlists on the frozen outlines of 2.0, with the flow and
its settings unchanged but for the closure step's fillers (below). Each layout took about
2.5 minutes on 8 threads, synthesis included.

Run 32: the fill stage stopped
==============================

The first four-instance layout of the new front end (RTL 9f1f3b8) stopped in the fill stage,
inside the closure step::

   Closure: 83386 cells, 0 SLVT, at most 6670
   Closure hold cell: u_config.cfg_rsp_data[3]$_DFFE_PP_/D hold 0.0063 to 0.0149, setup 0.0243 to 0.0057, BUFx2_ASAP7_75t_SL
   [ERROR DPL-0050] No fillers found for SLVTN.

The step removes the fillers, puts in its hold cells and places fillers again, and it took
the filler masters from those that the layout already held. In 2.0 the timing repair had left
a few SLVT cells before the step, so SLVT fillers were among them. This netlist reached the
step with no SLVT cell, and the SLVT BUFx2 hold cells found no filler of their flavor. The
step now places fillers from every filler master of the loaded libraries (commit 2a5c38a).
Run again from the routed database, the fill stage put in 18 hold cells and ended at
-0.00 ps of setup at 800 ps and +0.01 ns of hold in the flow's reading, with 36 SLVT cells.

Run 33: starting utilization over its target
============================================

The layouts of RTL 0144818 added the storage mend with payload queues of 16 units. Both
closed in the flow (+0.06 ns at 914 ps, -0.00 ns at 800 ps), but the utilization check failed
on both placed layouts::

   cells          11513.0 um2 (65343)
   core           39880.5 um2
   utilization       49.4%, target 48% within 1 point: FAIL

The default build read 49.5%. Against 2.0 the four-instance cells grew by 425 um2, about the
440 um2 that the queue's two more units per instance cost in synthesis. Both dies already sit
at their area goals (41,110 and 33,872.9 um2), so the core could not grow. The pause bench
passed all 15 of its runs with queues of 14 units and a low watermark of 1, margin runs
included, so the queues went back to 14 (plan, Request pauses).

Run 34: queues of 14 units
==========================

The layouts of RTL a519856 read 48.3% and 48.4% and passed the floorplan check. Sign-off's
slack check on them (``signoff run ... --only slack``) passed on all three levels:

========================  ==============  ==============
level                     setup, SS       hold, FF
========================  ==============  ==============
``fuling_frm``            +37.1 ps        +12.4 ps
``fuling_frm_400g``       +119.0 ps       +11.5 ps
``fuling_frm_400g_fast``  +8.5 ps         +11.5 ps
========================  ==============  ==============

Run 35: the release layouts
===========================

A review of the new deskew rules (Fuling-FRM design review, Release 2.1 front end and
storage) led to four more changes in ``frm_deskew`` (RTL 9af6c17). In the flow's reading the
default layout ended at +0.02 ns with 50 setup swaps and 36 SLVT cells, and the four-instance
layout at +0.01 ns at 800 ps with 77 setup swaps and 71 SLVT cells. The closure step put one
hold cell into each layout. The starting utilization is 48.4% and 48.3%.

The sign-off record of run 35 came from a clean clone at commit 0abed98, with an empty build
folder, which built both layouts and their hand-off views. The bench, size, placement,
routing, slack, power, exception and constraint checks of each level then ran there with
``--record``, and ``runs/signoff.csv`` holds their figures (commit 10304cb). All passed:

========================  ==============  ==============  ===============  ==============
level                     setup, SS       hold, FF        workload power   cell area
                                                          at TT (e)
========================  ==============  ==============  ===============  ==============
``fuling_frm``            +26.1 ps        +12.1 ps        108.63 mW        12,105.1 um2
``fuling_frm_400g``       +123.7 ps       +12.6 ps        121.29 mW        14,433.4 um2
``fuling_frm_400g_fast``  +13.2 ps        +12.6 ps        130.88 mW        14,433.4 um2
========================  ==============  ==============  ===============  ==============

Against 2.0 (runs 30 and 31) setup moved from +28.4, +120.0 and +9.5 ps, hold from +12.2 and
+10.6 ps, and workload power from 108.26, 121.05 and 130.59 mW. A first attempt to record and
apply the release bars in one run ended at once, because the command writes the record only
in a run of its own::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
