====================================================
Run 12: the 2.0 layouts and the configuration window
====================================================

The 2.0 layouts were made from the retimed RTL, with the four-instance build closed
against ``constraints/fuling_frm_fast_func.sdc`` (800 ps) and the default build
against the 914 ps constraints. Each step below was judged by sign-off's own timing
(``signoff run ... --only slack,clocks,electrical,sdc``) on the routed layout,
because the flow's extraction read the short configuration paths several ps
kinder than sign-off's.

Four-instance build at 800 ps
=============================

================================================  ===========  ==========  ==============
layout                                            setup at SS  hold at FF  worst endpoint
================================================  ===========  ==========  ==============
1.2 RTL with the ID fold-in, first 800 ps flow    +5.3 ps      +11.8 ps    ``busy`` from ``cfg_rsp_ready``
retimed RTL, outline from the netlist             +2.7 ps      +5.4 ps     ``request_word``, ``cfg_rsp_data``
retimed RTL, frozen 1.2 outline                   -0.6 ps      +4.1 ps     ``cfg_rsp_data[29]``, ``[28]``
configuration box, closure step with hold pass    +12.3 ps     +4.7 ps     ``request_word[22]``, ``cfg_rsp_data[28]``
the same with a 5 ps hold margin on the inputs    +11.9 ps     -10.6 ps    ``response_last``
the box without the margin (the 2.0 layout)       +12.3 ps     +4.7 ps     ``request_word[22]``, ``cfg_rsp_data[28]``
================================================  ===========  ==========  ==============

Every other group had tens of ps to spare from the first 800 ps flow on, and the
flow alone closed the lockstep credit check even before the retiming. What was left
is the window of the configuration inputs. A configuration input has
800 - 500 - 24 = 276 ps for setup at SS and must hold at FF against a minimum delay
of 0, both counted from the register nearest the mean clock arrival. The 5% OCV on
a 300 to 350 ps tree takes about 35 ps of that at SS and 20 ps at FF, and each ps of
data delay at FF costs about 2.2 ps at SS. So the sum of setup and hold slack is what
a layout can move, not each alone.

The frozen outline left windows of 15 to 36 ps on the 32 response data bits, too
short for 10 ps of hold and any setup. The setup path showed the cause::

   0.5000    0.8658 v input external delay
   0.0243    0.8934 v input1371/Y (BUFx3_ASAP7_75t_L)
   0.0259    0.9193 v _077605_/Y (AO21x2_ASAP7_75t_SL)
   0.0180    0.9373 ^ _078338_/Y (OAI22x1_ASAP7_75t_L)
   0.0324    0.9697 ^ remap9129/Y (AO22x2_ASAP7_75t_L)
   0.0235    0.9932 ^ rebuffer17180/Y (BUFx12f_ASAP7_75t_L)
   0.0216    1.0148 v rebuffer8831/Y (INVx11_ASAP7_75t_L)
   0.0274    1.0422 ^ rebuffer8833/Y (INVx11_ASAP7_75t_L)
   0.0132    1.0554 ^ u_config.cfg_rsp_data[29]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
            -0.0006   slack (VIOLATED)

The port register stood at its pin, but the select that ``cfg_rsp_ready`` drives had
been placed with the rest of the unit's logic, and 86 ps of buffers carried its
output back to the west edge. The window loses about half of any SS delay that its
FF twin does not match, so the long wire cost about 40 ps of window. A placement
box now holds the unit's registers at the west edge, as tall as the configuration
pins (``flow/pins.tcl``), and the placer pulls their last selects with them. The
windows grew to 27 to 35 ps, and setup rose to +12.3 ps.

Hold then stood at +4.7 ps at FF on ten response bits, where the flow's own
extraction saw at least 10 ps and its repair stopped. The hold path shows why the
window sits where it does::

   0.0000    0.1866 ^ input external delay   (reference register behind two clock gates)
   0.0108    0.1985 ^ input1371/Y (BUFx2_ASAP7_75t_L)
   0.0267    0.2252 ^ _077605_/Y (AO21x2_ASAP7_75t_L)
   0.0078    0.2330 v _078336_/Y (OAI22x1_ASAP7_75t_L)
   0.0104    0.2434 v _078337_/Y (AO32x1_ASAP7_75t_L)
             0.2259 ^ u_config.cfg_rsp_data[28]$_DFFE_PP_/CLK
             0.0047   slack (MET)

The register nearest the mean arrival, from which the input delay counts, stands
behind an instance gate and an inferred gate. Those branches come early at FF and
late at SS against the ungated registers, so the ungated port registers are 39 ps
after the reference at FF and about 60 ps before it at SS. The tree thus takes
hold room at FF and gives setup room at SS, and the data path's 2.2 ratio between
the corners cannot move it back.

We then let the flow repair the configuration inputs against a minimum input delay
5 ps below the specification's (``constraints/fuling_frm_layout.sdc``, read by the
layout alone). At 800 ps the repair could not add that delay within its setup
guard, reshuffled the response logic and left ``response_last`` at -10.6 ps, so the
four-instance build keeps no margin and its hold stays at +4.7 ps, over sign-off's
0 and under the flow's 10 ps target. It is listed as open. The default build, with
its 114 ps of extra period, takes the margin.

The closure step (Fuling-FRM plan, Threshold voltages) ran in the last three
layouts. Its hold pass found almost nothing to slow (2 swaps), because the short
paths share their cells with setup paths, and its setup pass moved 65 cells one
flavor faster, 51 of them to SLVT (0.06% of the cells).

Default build at 914 ps
=======================

=================================================  ===========  ==========  ==============
layout                                             setup at SS  hold at FF  worst endpoint
=================================================  ===========  ==========  ==============
retimed RTL, frozen 1.2 outline                    +19.7 ps     +10.3 ps    ``u_receiver0.in_data[13]`` scan input
configuration box, 5 ps hold margin (2.0 layout)   +20.8 ps     +12.3 ps    ``cfg_rsp_data[8]``, a scan hop
=================================================  ===========  ==========  ==============

At 914 ps the configuration window has 114 ps more, and the default build met every
target in both layouts. It keeps the box and the margin, which raised its worst
hold to +12.3 ps. Its closure step moved 34 cells, 7 of them to SLVT.

Not checked here
================

The runs above are timing groups of sign-off alone. The whole sign-off runs, with
the record, follow in run 13.
