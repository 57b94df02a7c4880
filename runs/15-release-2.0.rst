=========================
Run 15: release run of 2.0
=========================

The release run rebuilt both builds from a clean clone at commit f2353dc with an empty build
folder and ran the three levels' whole sign-off with the release bars, ``make signoff
SIGNOFF_FLAGS=--release``, in 2 hours 16 minutes. The flow rebuilt run 30 of the default build
and run 31 of the four-instance build with the same final DEF, netlist and SPEF as the working
build folder (SHA-256 compared), the hand-off text views came out equal to the committed ones,
and every recorded figure came out equal to ``runs/signoff.csv``::

   PASS  rebuilt      10 of 10 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=108.26 period_ns=0.914 setup_slack_ns=0.028374 hold_slack_ns=0.012241
   SIGNOFF PASS fuling_frm: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rebuilt      13 of 13 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=121.05 period_ns=0.914 setup_slack_ns=0.12003 hold_slack_ns=0.010584
   SIGNOFF PASS fuling_frm_400g: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rebuilt      13 of 13 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=130.59 period_ns=0.8 setup_slack_ns=0.009525 hold_slack_ns=0.010584
   SIGNOFF PASS fuling_frm_400g_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed after each build's run on the same layouts: clock trees, Gray buses,
SLVT share, utilization, floorplan and scan targets, the scan shift simulation through all 16
and 18 chains, and the four-state reset simulation. Nothing is pending on any level.

=====================================  ================  ===================  ========================
figure                                 ``fuling_frm``    ``fuling_frm_400g``  ``fuling_frm_400g_fast``
=====================================  ================  ===================  ========================
layout                                 run 30            run 31               run 31
setup, SS, func                        +28.4 ps          +120.0 ps            +9.5 ps
hold, FF, func and shift               +12.2 ps          +10.6 ps             +10.6 ps
static IR drop, VDD / VSS (e)          1.94% / 2.24%     2.34% / 2.12%        2.75% / 2.51%
power on the workload, TT (e)          108.26 mW         121.05 mW            130.59 mW
line / branch coverage                 98.6% / 97.0%     98.9% / 97.8%        98.9% / 97.8%
mutants, all / control                 29 of 30, 20/20   29 of 30, 18/20      29 of 30, 18/20
placed cells                           70,227            81,994               81,994
DRC windows run, judged markers        76 of 378, 0      87 of 435, 0         87 of 435, 0
=====================================  ================  ===================  ========================

First attempt
=============

The first release run, at commit 7f74e45 from its own clean clone, built both layouts and the
hand-off views, and then lost all three sign-off runs to the kernel's out-of-memory killer
within 12 minutes of their start::

   Out of memory: Killed process 6098 (python3) total-vm:9488516kB, anon-rss:4816136kB
   make[2]: *** [Makefile:277: signoff-run] Killed

``make signoff`` starts the three runs side by side, and without ``-j`` each took the
command's default number of jobs. The record runs had been made with ``-j 4`` each. The
target now passes ``-j $(SIGNOFF_JOBS)``, 4 by default, and the second attempt above ran
from a new clone and a new empty build folder.

Reports made from the release run
=================================

The worst-path excerpts of all three levels (``runs/paths-LEVEL.rst``), the clock tables of the
hand-off and the power tables by unit were made from the release run's folders. The timing
sessions of the excerpts had been run on the parasitics of the record runs of the same layouts
(run 13 for the default build, the run 14 record for the four-instance build), whose SPEF files
are equal to the release run's but for the date line, so they were not run again.

Not run here
============

The release run's DRC draw is seed 1, which the earlier draws already cover
("DRC window coverage"). Releases 1.0, 1.1 and 1.2 were not built again for 2.0.
