=======================
Fuling-FRM release 1.1
=======================

Release 1.1 lowers the power and area of both builds by clock gating, with the RTL, the
testbench and the reference model of release 1.0 and therefore the same function at every
port. Synthesis turns the enables of register banks of 8 flops or more into integrated clock
gates (``ICGx4_ASAP7_75t_R``, at most 24 flops a gate, the lane receivers excepted), the scan
swap puts every gate's test enable on ``scan_en``, and the trees are built with the gates in
them (Fuling-FRM plan, Clock gating). Each build takes a new outline from its gated netlist at
48% and 2:1.

===================  =========  =========  ===========  ===============  ======
build                instances  line rate  scan chains  die (um)         layout
===================  =========  =========  ===========  ===============  ======
``fuling_frm``       3          300G       16           260.28 x 130.14  run 22
``fuling_frm_400g``  4          400G       18           286.74 x 143.37  run 21
===================  =========  =========  ===========  ===============  ======

What is closed
==============

Each build's whole sign-off run with the release bars ends in SIGNOFF PASS in both modes and at
every corner, with nothing pending, and reproduces the figures in ``runs/signoff.csv``. On the
same layouts the project's own checks pass: clock tree insertion and skew, Gray pointer bus
skew and delay, SLVT share, starting utilization, the floorplan and scan targets with each
build's new outline, the scan shift simulation through every chain and the four-state reset
simulation. The equivalence check proves the placed netlist of the default build equal to the
RTL with the gates taken as enables.

=======================================  =======================  ========================
figure                                   ``fuling_frm``           ``fuling_frm_400g``
=======================================  =======================  ========================
power outside the macros, TT (1.0)       35.6 mW (49.7 mW)        42.7 mW (61.0 mW)
total power on the workload run, TT (e)  108.5 mW (e)             121.7 mW
setup at SS / hold at FF                 +65.2 ps / +12.0 ps      +60.9 ps / +11.8 ps
core_clk insertion, SS, nominal          309.2 to 340.8 ps        312.3 to 342.7 ps
Gray pointer buses, skew / delay         <= 29.3 ps, <= 161.1 ps  <= 62.3 ps / <= 165.8 ps
static IR drop, VDD / VSS (e)            1.91% / 2.52% (e)        2.38% / 2.10%
cells after synthesis (1.0)              53,683 (67,767)          63,434 (82,058)
die area (1.0)                           33,872.8 um2 (36,742.2)  41,109.9 um2 (44,910.0)
=======================================  =======================  ========================

(e) rests on the SRAMs' typical-only views, so it is an estimate.

Both builds now meet hold at FF by the flow's 10 ps target on every path, where release 1.0 had
+2.3 ps on ``scan_in[0]`` in the four-instance build. The hand-off set of each build (``make
handoff``), its committed text views and manifest, the table of the requirements and the
integration notes are renewed for these layouts. The Fuling-FRM integration notes say what the
chip team must know of the gates: ``scan_en`` must be 1 through every shift, a gate opens in a
reset only where its bank has a reset, and the block's power now follows its traffic.

What is open
============

The open items are listed in the README under "Closed and open". The sign-off runs of this
release were made in the working tree with the layouts' build folder, not from a clean clone.

Release 1.0
===========

Release 1.0 hands over Fuling-FRM as a production block in two builds of the same RTL. The
release runs were made at commit 7cbfe19 from a clean clone with an empty build folder
(``make signoff SIGNOFF_FLAGS='--release -j 8'``), and the commits after it change documents
and the DRC coverage table only. They repeat the layouts of runs 8 and 13 (Release runs).

===================  =========  =========  ===========  ===============  ======
build                instances  line rate  scan chains  die (um)         layout
===================  =========  =========  ===========  ===============  ======
``fuling_frm``       3          300G       16           271.08 x 135.54  run 8
``fuling_frm_400g``  4          400G       18           299.70 x 149.85  run 13
===================  =========  =========  ===========  ===============  ======

``fuling_frm`` is the default build. A 400G group of the line side needs ``fuling_frm_400g``.

What is closed
==============

Each build's whole sign-off run with the release bars ends in SIGNOFF PASS in both modes and
at every corner, with nothing pending, and reproduces the figures in ``runs/signoff.csv``. On
the same layouts the project's own checks pass: clock tree insertion and skew, Gray pointer
bus skew and delay, SLVT share, starting utilization, the floorplan and scan targets with each
build's frozen outline, the scan shift simulation through every chain and the four-state
reset simulation. The table of the requirements (tree insertion, Gray buses) is in each
build's hand-off folder, and every row passes.

=======================================  ========================  ========================
figure                                   ``fuling_frm``            ``fuling_frm_400g``
=======================================  ========================  ========================
setup at SS / hold at FF                 +80.6 ps / +10.0 ps       +57.9 ps / +2.3 ps
core_clk insertion, SS, nominal          309.9 to 341.1 ps         316.6 to 345.3 ps
core_clk mean at the port registers, SS  315.9 ps                  326.8 ps
Gray pointer buses, skew / delay         <= 41.6 ps / <= 141.2 ps  <= 23.4 ps / <= 136.2 ps
power on the workload run, TT (e)        122.6 mW                  140.0 mW
static IR drop, VDD / VSS (e)            2.19% / 2.09%             1.86% / 2.10%
cells after synthesis                    67,767                    82,058
=======================================  ========================  ========================

(e) rests on the SRAMs' typical-only views, so it is an estimate.

The hand-off set of each build (``make handoff``) holds the routed database and DEF, the GDS,
the final netlist, SPEF at SS, TT and FF, the abstract LEF, timing models at SS, TT and FF, and
standalone constraints of both modes at each corner. The text views are committed in
``handoff/BUILD`` and equal the rebuilt ones, and the standalone constraints time the final
layout as the project's constraints do (``make check-handoff-sdc``, every slack within
0.001 ps). The Fuling-FRM integration notes give the clock arrivals, pins, the FEC request
contract, configuration, reset, scan and power.

What is open
============

- Hold at FF on ``fuling_frm_400g`` is +2.3 ps, on ``scan_in[0]`` into lane 0's first scan
  flop. It passes, with less margin than the flow's 10 ps target.
- Sign-off's DRC runs the kit's deck on a drawn share of each die's windows. The draws so far
  covered 315 of the default die's 392 windows in 17 draws and 298 of the four-instance die's
  450 in 6, with no judged marker (DRC window coverage). The draws favour windows with many cells:
  46 of the default die's 77 uncovered windows hold no cells (over the frame buffers and in
  the corners beside them) and are almost never drawn, so further seeds will not cover them.
- Three mutants of the draws survive without a run or a proof: bit 15 of a saturating loss
  counter (32,768 marker losses), lane 1's Gray write pointer cleared one lane cycle late
  (undecided), and at four instances a clock gate enable without its reset term (undecided).
  One more is proved equal to the RTL at its unit's ports by the project, which sign-off does
  not count.
- Power, IR drop and the slacks through the SRAM macros rest on their typical-only views.

Rebuilding and hand-over
========================

From a clean checkout, with ``build/`` an empty folder or a link to one, ``make signoff`` lays
out both builds from the RTL, writes their hand-off text views, and runs the whole sign-off
and the project's own checks of each in turn. It took 107 minutes on 8 threads. ``make handoff
BUILD=fuling_frm`` and ``make handoff BUILD=fuling_frm_400g`` then collect each build's
hand-off set in ``build/handoff/BUILD``. The committed ``handoff/BUILD/manifest.csv`` gives the
size and SHA-256 of every large view; a rebuild reproduces each of them byte for byte except
the GDS, whose header records carry the time it was written.
