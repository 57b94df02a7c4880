=======================================
Run 16: the 2.1 layouts (runs 32 to 36)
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

Run 36: a window buffer in the four-instance core tree
=======================================================

The own tree check failed on the four-instance layout of run 35. Its earliest ``core_clk``
sink arrived at 298.1 ps at SS on the flow's extraction, under the window of 300 to 350 ps,
while sign-off's extraction put the tree at 305.7 to 342.4 ps::

   core_clk   20457     298.1     330.2    32.1  300-350, skew <= 80    FAIL

The tree builder's own tree had an estimated mean of 328.8 ps, over the build's window floor
of 325 ps, so the clock tree step put no window buffer behind the core clock mux. That floor
dated from 2.0, whose tree came out later. Sign-off's extraction read run 35's tree later
than the flow's, by 7.6 ps at the earliest sink and 12.2 ps at the latest, so a lift had to
move the earliest sink by at least 2 ps on the flow's extraction and keep the latest under
350 ps on sign-off's. Two trials with a window buffer were laid out from run 35's netlist with
the build's other settings:

===================================  =========================  ==========================
window buffer                        flow's extraction          sign-off's extraction
===================================  =========================  ==========================
BUFx6f, SLVT                         308.5 to 338.5 ps, pass    313.7 to 348.4 ps, pass
BUFx12f, LVT                         313.5 to 345.5 ps, pass    not extracted (about 357 ps
                                                                by run 35's offset)
===================================  =========================  ==========================

With the default floor of 335 ps, one SLVT BUFx6f lifted the estimated mean to 335.5 ps.
The LVT BUFx12f would have left the latest sink over the cap in sign-off's reading,
so the build now takes the default floor of 335 ps with the SLVT BUFx6f (commit d75fe5f), and
run 36 is that layout. The sign-off figures of the trial come from ``signoff run
signoff/fuling_frm_400g_fast.toml --only parasitics,clocks,slack`` on its layout, which
passed all three groups with +13.6 ps of setup at 800 ps and +12.7 ps of hold, and from
``make clock-table`` on that run's SS parasitics. Laid out again under the committed
settings, run 36 gave the trial's final DEF, netlist and SPEF byte for byte. In the flow's
reading the closure step made 41 setup swaps and one hold cell and left 52 SLVT cells, the
window buffer among them.

The machine had been replaced before run 36. Laid out again there from commit e9d4577, both
builds of run 35 gave the same tree check (298.1 to 330.2 ps on the four-instance layout),
and the default build gave every committed hand-off text view byte for byte.

The release run
===============

The release run of 2.1 came from a clean clone at commit 4318896 with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release``, which built run 35 of the default build and run 36
of the four-instance build with their hand-off views, ran the three levels side by side and
then the own checks of both layouts. It took 2 hours 45 minutes, and every level ended in
SIGNOFF PASS with the release bars, 30 checks each::

   SIGNOFF PASS fuling_frm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fuling_frm_400g_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fuling_frm_400g: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed, the tree check reading 313.7 to 339.4 ps on the default layout and
308.5 to 338.5 ps on the four-instance one. The default level gave run 35's figures of the
sign-off record again, and ``make clock-table`` and ``power-split`` on its run gave the
committed tables of run 35 byte for byte. The four-instance levels moved as below, and the record check found
every figure within 2% of run 35's, so ``runs/signoff.csv`` was not written again. From run
35 to run 36:

========================  ==================  ==============  ==================  ===============
level                     setup, SS (ps)      hold, FF (ps)   workload power at   static IR drop,
                                                              TT (mW) (e)         VDD (e)
========================  ==================  ==============  ==================  ===============
``fuling_frm_400g``       +123.7 to +124.1    +12.6 to +12.7  121.29 to 121.26    2.41 to 2.42%
``fuling_frm_400g_fast``  +13.2 to +13.6      +12.6 to +12.7  130.88 to 130.84    2.82 to 2.83%
========================  ==================  ==============  ==================  ===============

The project's own equivalence job proved run 36's final netlist equal to the 2.1 RTL
(``make equiv-final BUILD=fuling_frm_400g``, EQUIVALENT).
