Clock gating
============

Runs 14 to 22 laid out both builds with the clock gates that synthesis now infers from the
register enables (plan, Clock gating). The RTL is the frozen one, and the testbench and model
are those of release 1.0. Release 1.0 spent 49.7 mW (``fuling_frm``) and 61.0 mW
(``fuling_frm_400g``) outside the macros on the workload run at TT, and 22.9 and 28.1 mW of
that on the flops' clock pins (Power by unit of fuling_frm, release 1.0, run 8), so the gates
had to take the idle banks off the clock. The enable share of every candidate bank on the
workload, 200G and 300G runs (Clock gate enable share of fuling_frm) decided which banks get a
gate. Runs 14 to 20 ran on 4 to 6 threads, run 21 on 8.

First gates
-----------

Run 14 took gates of ``ICGx1`` on every bank of 8 to 64 flops: 194 gates for 10,389 flops at
three instances. Cells fell from 67,778 to 53,150 and power outside the macros from 49.7 to
34.7 mW in sign-off's power check. The core tree came out at 299.5 to 338.5 ps, 0.5 ps under
the floor, and the rx trees at 140 to 170 ps against about 120 in release 1.0. The tree
builder balanced every branch to the deepest gated one, and the lane receivers' gates, which
pass 90 to 100% of edges, only deepened the rx trees and doubled the hold buffers on the lane
inputs (5,498 against 2,572). Run 15, the same at four instances, put core_clk at 320.7 to
349.1 ps, about 5 ps over the cap once sign-off's parasitics are read.

Run 16 took ``ICGx4`` gates of at most 24 flops (490 gates) to let a gate drive its bank
directly, and run 17 left the receivers without gates (466 and 611 gates). The default build then met the window (313.3 to 340.9 ps with one
BUFx6f window buffer, and a BUFx16f on each SRAM clock pin, whose 25 fF pin came 5 to 12 ps
after the latest register behind a BUFx8), but the four-instance tree lay at 324.5 to
353.0 ps with no window buffer at all.

The tree below the gates
------------------------

The clock path of a gated window flop of instance 3 showed why. It passed the instance's own
gate, four tree buffers, the inferred gate and a BUFx24 that the builder had put below it,
ten stages in all, and every ungated register had been padded to the same depth.

.. code-block:: text

   run 17, fuling_frm_400g, late clock path at SS (ps)
      24.0   u_core_clock_mux.u_clock_select/Y (AO22x2_ASAP7_75t_L)
      26.5   clkbuf_0__024866_/Y (BUFx24_ASAP7_75t_L)
      ...
      38.2   u_interleaver.g_gate[3].u_gate.u_clock_gate/GCLK (ICGx1_ASAP7_75t_R)
      ...
      31.0   clockgate$_468/GCLK (ICGx4_ASAP7_75t_R)
      27.4   clkbuf_0__025348_/Y (BUFx24_ASAP7_75t_L)
       2.0   u_interleaver.g_instance[3].u_gearbox.window[0][0]$_DFFE_PP_/CLK

Of 466 gates, 418 drove a single BUFx24 of their own. Run 18 built trees only from the clock
muxes and the instance gates, so that each inferred gate drove its flops unbuffered. Placement
follows the data, so many banks are spread (a median of 24 um across their flops, and up to
134 um), and the gates' outputs reached 277 ps of slew at the registers (344 ps at four
instances) and the tree 226 to 538 ps.
Run 19 tried, at the clock tree stage of the four-instance build, a looser skew limit (60 ps,
no change), a choice of root buffers (15 ps later), no insertion delay (326 ps of skew) and
copies of gates (as run 18). None was routed.

Run 20 widened the leaf clusters from 24 sinks within 50 um to 40 within 70 um, which takes
one stage off most branches. The four-instance tree's estimated mean fell from 357.9 to
338.6 ps and the routed tree came to 308.7 to 338.7 ps. The default build took one window
buffer and came to 311.1 to 337.9 ps. Core clock buffers fell from 1,132 to 1,008 at three
instances.

Hold
----

Sign-off's slack check on run 20 gave +7.4 ps of hold at FF, with five paths under the
10 ps that the flow's repair aims for. They run between gated banks of the payload queues
and into a frame buffer, where extraction took up to 3 ps off the repaired margin. Run 21
repairs hold 15 ps beyond the check. Its worst hold at FF is +12.3 ps (default) and +11.8 ps
(four instances), and the ``scan_in[0]`` path into lane 0, +2.3 ps in release 1.0, is now
+10.1 ps or more.

=====================================  ============  ============  ============  ============
item                                   run 14        run 17        run 20        run 21
=====================================  ============  ============  ============  ============
gates, flops gated (3 instances)       194, 10,389   466, 9,877    466, 9,877    466, 9,877
core_clk, 3 instances, flow (ps)       299.5-338.5   313.3-340.9   311.1-337.9   305.7-334.9
core_clk, 4 instances, flow (ps)       320.7-349.1   324.5-353.0   308.7-338.7   306.8-338.0
rx trees, 3 instances, flow (ps)       140.1-169.5   --            116.0-136.6   115.0-135.5
hold at FF, sign-off (ps)              --            --            +7.4          +12.3, +11.8
=====================================  ============  ============  ============  ============

Run 21 routed with no router violation in both builds, 297 and 100 overflowed gcell edges
with no edge short of tracks.

Scan enable slew
----------------

The whole sign-off run of run 21 passed every check of ``fuling_frm_400g``, but failed
``electrical`` on the default build:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 841 s
         fail slew/func/SS: 30 pins over; worst u_config.cfg_rsp_data[31]$_DFFE_PP_/SE
         0.3758 ns (at most 0.32)

Both modes hold ``scan_en`` by case analysis, and the repairs leave the net of a port under
case analysis alone, so its tree was a set of chains of BUFx3 and BUFx2 cells with 15 to 21
scan enable pins each, which the estimates saw well inside the limit. A slew margin of 20 and
then 45% in the repair after global routing changed nothing (345 and 380 ps), and a repair of
that tree before global routing found two violations only. Run 22, of the default build
alone, makes every buffer of the scan enable tree that drives less than a BUFx6f one (1,173
of them) before global routing, and holds the tree's nets, so that the repairs after global
routing hang no new chain of small buffers on them. Read with the flow's parasitics no pin
of the block exceeds its slew limit, and the core tree stays at 306.0 to 335.4 ps. The
four-instance build keeps run 21.
