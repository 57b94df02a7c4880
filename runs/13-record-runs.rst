==============================================
Run 13: whole sign-off of the three 2.0 levels
==============================================

Each level's whole sign-off run was made with ``--record`` on the run 30 layouts in the
working build folder, not from a clean clone and not with the release bars. The two
four-instance levels ran at commit 20f806f and the default build at 8f33ef0, after its
window floor change (below). The commits between them and the head change no input of
the layouts. All three ended in SIGNOFF PASS, 29 checks each, and their figures are now
``runs/signoff.csv``::

   SIGNOFF PASS fuling_frm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS fuling_frm_400g: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS fuling_frm_400g_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ================  ===================  ========================
figure                                 ``fuling_frm``    ``fuling_frm_400g``  ``fuling_frm_400g_fast``
=====================================  ================  ===================  ========================
core_clk period                        914 ps            914 ps               800 ps
setup, SS, func                        +28.4 ps          +127.9 ps            +17.4 ps
hold, FF, func                         +12.2 ps          +7.1 ps              +7.1 ps
hold, FF, shift                        +12.2 ps          +9.8 ps              +9.8 ps
static IR drop, VDD / VSS (e)          1.94% / 2.24%     2.34% / 2.12%        2.75% / 2.51%
power on the workload, TT (e)          108.26 mW         121.05 mW            130.59 mW
of which outside the macros            35.31 mW          42.04 mW             46.52 mW
line / branch coverage                 98.6% / 97.0%     98.9% / 97.8%        98.9% / 97.8%
mutants, all / control                 29 of 30, 20/20   29 of 30, 18/20      29 of 30, 18/20
cells after synthesis                  53,325            63,525               63,525
placed cells                           70,227            81,981               81,981
die area                               33,872.8 um2      41,109.9 um2         41,109.9 um2
DRC, LVS, routing                      clean             clean                clean
=====================================  ================  ===================  ========================

Earlier runs on this layout round
=================================

A first set of the same three runs started on the run 30 layouts as they were before the
placement boxes of the Gray buses and the configuration unit were taken off ahead of
detailed placement. The default build's run failed sign-off's placement check at once::

   FAIL  placement    3 of 4 items passed, 60 s
         fail legal: check_placement: region placement (41): hold12286,
         u_config.g_lane_counters[0].u_loss_counter.count[12]$_DFFE_PP_ and 39 more

Detailed placement had left members of some boxes outside them (a box lay partly over a
macro) and let a repair buffer into one. The boxes now go after global placement
(``flow/placed.tcl``), and all three runs were stopped and started again on the new
layouts.

The own checks of the default build then found its core tree over the cap, 324.9 to
358.4 ps on the flow's parasitics. The tree's mean, lifted to the window floor of 335 ps by
buffers behind the clock mux, took a third buffer and landed at 349.5 ps in the estimate.
With a floor of 325 ps, as the four-instance build has, two buffers lift it to 334.3 ps, and
the tree reads 310.6 to 335.8 ps on the flow's parasitics. The default build's run was
stopped once more and made on that layout.

What is short of a target
=========================

Hold at FF on the four-instance layout is +7.1 ps in func and +9.8 ps in shift, both on
``u_config.cfg_rsp_data`` bits from ``cfg_rsp_ready``, under the flow's 10 ps target and over
sign-off's 0. Run 12 gives the cause. The layout was not changed again for it.

The power outside the macros is within the limits against release 1.2: 35.31 mW against
35.11 mW (+0.6%, at most 2%) and 42.04 mW against 41.88 mW (+0.4%, at most 5%). At 800 ps
the four-instance build takes 46.52 mW outside the macros, with 34 SLVT cells (0.04% of the
cells) in its layout.

Not run here
============

These are not release runs. The release run of all three levels from a clean clone with an
empty build folder and the release bars was not made in this round.
