=====================================================
Run 11: the 1.25 GHz grade on the release 1.2 layout
=====================================================

Before changing anything for the fast grade we timed the released four-instance
base layout (run 29, release 1.2 at 1fea2c7) with ``core_clk`` at 800 ps and 24 ps
of setup uncertainty. The session is our own (``signoff/report/endpoints.tcl``): the
final netlist, the sign-off run's SS parasitics, the kit's SS Liberty of all three
flavors and ``constraints/fuling_frm_fast_func.sdc``, with 5% OCV from the SDC. It
lists every endpoint with negative setup slack and the start of its worst path.
Every core path loses 114 ps against 914 ps (the period and 3.5 ps of uncertainty),
so the question was which paths had less than that to spare and why.

69 endpoints fail, and all but one are configuration inputs:

=======================================  =========  ==========  =====================================
start -> end                             endpoints  worst (ps)  cause
=======================================  =========  ==========  =====================================
``cfg_rsp_ready`` -> ``cfg_rsp_data``    32         -61.6       logic after the pin, hold cells
``cfg_rsp_ready`` -> ``cfg_req_ready``   1          -53.7       logic after the pin, hold cells
``cfg_req_data`` -> ``request_word``     32         -42.6       hold cells on a bare pin-to-register path
``cfg_req_valid`` -> ``request_taken``   1          -39.9       hold cells
``cfg_rsp_ready`` -> ``cfg_rsp_valid``   1          -31.0       logic after the pin
lane buffer 3 ``wr_ptr_core`` ->         1          -23.3       logic depth (17 cells)
``credit_ok``
``cfg_rsp_ready`` -> ``response_last``   1          -15.7       logic after the pin
=======================================  =========  ==========  =====================================

Configuration inputs
====================

With a 500 ps input budget at 800 ps only 276 ps remain for the pin, the logic and
the register's setup. The worst path takes a pin buffer, an AND2 and an OR2 to
decide the response take, then three hold cells (a BUFx2 and two HB1, 110 ps), an
INVx3 with 19 loads and an AO32 into the response data register::

   0.5000    0.8552 v input external delay
   0.0210    0.8791 v input1190/Y (BUFx3_ASAP7_75t_L)
   0.0217    0.9008 v _079580_/Y (AND2x4_ASAP7_75t_L)
   0.0263    0.9271 v _079583_/Y (OR2x2_ASAP7_75t_L)
   0.0294    0.9565 v hold17186/Y (BUFx2_ASAP7_75t_R)
   0.0410    0.9975 v hold10326/Y (HB1xp67_ASAP7_75t_R)
   0.0323    1.0298 ^ _079584_/Y (INVx3_ASAP7_75t_L)
   0.0458    1.0756 ^ _079614_/Y (AO32x1_ASAP7_75t_R)
   0.0306    1.1062 ^ hold18787/Y (HB1xp67_ASAP7_75t_R)
            -0.0616   slack (VIOLATED)

The word register has no logic at all between pin and D, and still fails by 43 ps,
because four hold cells (240 ps at SS) stand in front of it. They are needed: the
input's minimum delay of 0 counts from the register nearest the mean arrival, and
at FF the word register, behind the clock gate of its enable, is clocked 32 ps after
that register. With the 5% derates, 8 ps of uncertainty and the flow's 15 ps hold
margin the pin needs about 45 ps of delay at FF, and delay cells give 2.5 times as
much at SS. So the cost is set by the clock arrival of the capturing registers and
by any logic that the hold cells sit behind, not by the logic depth alone.

Credit check
============

The one core path left is the credit check of the distributor, which the worst-path
excerpts of release 1.2 already name: lane buffer 3's write pointer is compared with
its issue pointer, the four not-empty flags form the lockstep read, and the read
selects between two credit checks, 17 cells and 747 ps after the clock pin.

What followed
=============

Both causes are in the RTL, and run 12 records the fix and the new layouts. The
configuration unit now reaches each register from a configuration pin through one
final select between values prepared from registers, and the distributor prepares
both credit checks so that the lockstep read only chooses between them. The hold
cells on the configuration inputs are a matter of the layout, which run 12 also
takes up.

Hold, shift mode and the lane clocks do not depend on the core period, and were not
timed again in this session.
