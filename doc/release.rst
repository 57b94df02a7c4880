========================
Fuling-FRM release notes
========================

Release 2.2
===========

Release 2.2 mends one more defect at the lane ports. Release 2.1 read the OMFI once, while the
deskew aligned, and then stepped the slot phase by 12 at every frame. One wrong bit in that
OMFI byte, or an OMFI count that moved while the FAS and MFAS ran on, made the block keep the
wrong blocks of every partly equipped lane until the next realignment, with nothing counted or
flagged. The deskew now checks its count against the OMFI of every aligned frame and follows
a count that moves (interface specification, Deskew). The RTL of the deskew and the slot
walker changes, so both builds are laid out again (run 37 of the default build, run 38 of the
four-instance build) and all three levels are signed off again. The ports, registers, pins,
outlines and constraints are those of 2.1.

=====================================  ==========================================  ==============================
defect in 2.1                          mend                                        bench run that checks it
=====================================  ==========================================  ==============================
the OMFI was read once per             the count is checked against the OMFI of    ``300g`` (phase
alignment, so a wrong OMFI byte at     every frame and takes a moved count after   ``omfi_follow``): a hunt that
the hunt, or a moved count, kept the   two frames in a row that count on from      reads OMFI 4 for 12, then a
wrong blocks until the next            each other                                  host count moved by 6
realignment
=====================================  ==========================================  ==============================

A single wrong OMFI byte now changes no block, a wrong OMFI that the hunt reads costs two
frames, and a moved count is followed from the second frame after the move. The bench run
fails on the 2.1 RTL at frame 22 and at the second frame after the move, and passes on 2.2
on both builds, where it checks every unit against the reference model's count, to frame 40
and to 21 frames after the move. The reference model and the bench follow the new rule, every
check of 2.1 stays, and the configuration master is still the locked one. The interface
specification's HUNT row now also says that up to two words after a bit-shift step are still
compared at the previous shift, which puts the worst-case lock at 9,082 valid words (Lane
lock). The receiver itself is unchanged.

The layout flow is unchanged but for one setting. The closure step now keeps 12 ps of setup at
every hold cell, where it kept 0 ps. The first four-instance layout of 2.2 (run 37) took 23
hold cells on the configuration response bits, and sign-off read four of them 1.1 to 4.7 ps
short of setup at 800 ps (run records, "Run 17: the 2.2 layouts").

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone at commit 8260576,
built both layouts and their hand-off views there. All three levels ended in SIGNOFF PASS with
the release bars (30 checks each), and the own checks of both builds passed. A first release
run at commit 2482e2e had failed the record check of the four-instance levels alone, because
the record still held run 35's wire length, which run 38's exceeds by 2.1%. Commit 8260576
records run 38's wire length for both levels.

==============================  ==================  ===================  ========================
figure (2.1 / 2.2)              ``fuling_frm``      ``fuling_frm_400g``  ``fuling_frm_400g_fast``
==============================  ==================  ===================  ========================
core_clk setup, SS              +26.1 / +19.0 ps    +124.1 / +117.1 ps   +13.6 / +6.6 ps
hold, FF                        +12.1 / +12.0 ps    +12.7 / +7.7 ps      +12.7 / +7.7 ps
power on the workload, TT (e)   108.63 / 108.66 mW  121.26 / 121.11 mW   130.84 / 130.66 mW
power outside the macros        35.65 / 35.70 mW    42.22 / 42.05 mW     46.76 / 46.55 mW
static IR drop, worse rail (e)  2.15 / 2.13%        2.42 / 2.33%         2.83 / 2.73%
cells after synthesis           53,088 / 53,208     63,630 / 64,350      as ``fuling_frm_400g``
SLVT cells                      36 / 0              52 / 47              as ``fuling_frm_400g``
==============================  ==================  ===================  ========================

The 2.1 figures are those of runs 35 and 36, the 2.2 figures those of runs 37 (default) and
38 (four instances).

Release 2.1
===========

Release 2.1 mends five defects of 2.0 at the lane and encoder ports. Each lost or corrupted
payload with a standard host or with a request pattern inside the contract. All five change
the RTL, so both builds are laid out again (run 35 of the default build, run 36 of the
four-instance build) and all three levels are signed off again.
The ports, registers, pins, outlines and constraints are those of 2.0.

=====================================  ==========================================  ==============================
defect in 2.0                          mend                                        bench run that checks it
=====================================  ==========================================  ==============================
overhead bytes were read least         the receiver and the deskew read the FAS,   every run (the lane source
significant bit first, so no lane      MFAS and OMFI in line order, most           sends G.709 order), and
locked to a standard G.709 host        significant bit first                       ``lane_reset`` at four bit
                                                                                   shifts
tributary slots were numbered from     the hunt reads the OMFI of the frame        ``300g`` with a map of lanes
the MFAS and restarted at its wrap     before the target and the phase steps by    0 and 1 whole and slots 0 to
                                       12 every frame                              9 of lanes 2 and 3
a hunt restart after the 54-word       a held lane counts its own words, the       ``marker_loss`` with two
hold let the held lanes slip           hold restart comes at 53 and is followed    corrupt markers in a row on
                                       by 31 cycles of DISCARD                     lane 0
one wrong MFAS in the first marker     the target is the frame after the first     ``lane_reset`` with a wrong
of a hunt delayed alignment by up to   marker, and a marker of another frame       MFAS on lane 2's lock marker
128 frames                             restarts the hunt
the lanes slipped under request        the frame buffers pad only when empty       ``floor`` with ceiling bursts
pauses that the floor allows           (low watermark 8 to 1), so the block        and the longest pauses
                                       takes in at least 176 cycles of pause       (170, 174 and 161 cycles)
=====================================  ==========================================  ==============================

The documents state the rules as they now stand: the byte values in the lane word (interface
specification, Slice frame), the slot numbering (Tributary slot of a payload block), the hunt
(Deskew), the longest pauses (Request contract) and their derivation (Fuling-FRM plan, Request
pauses). A review of the new rules found seven faults, four of which changed the deskew again
(Fuling-FRM design review, Release 2.1 front end and storage). Each run above fails on the 2.0
RTL and passes on 2.1, and the unit benches of the front end and of the request pauses check
the same rules at their boundaries (``tests/unit/frontend.mk`` and ``tests/unit/pause.mk``).

The testbench and the reference model of 2.0 were locked. Release 2.1 changes both, so that
the lane source sends what a standard host sends in every run, and every check of 2.0 stays.
The configuration master is still the locked one. Realignment after a deskew error at frame f
now comes at frame f + 2 rather than f + 1, and ``marker_loss`` gives lane 3's jump frame a
wrong MFAS so that its scenario still meets a full buffer.

The layout flow is unchanged but for one fix and one setting. The closure step places fillers again after its
hold cells, and it now takes them from every filler of the loaded libraries. It used to take
only the flavors that the layout already held, and the first four-instance layout of 2.1,
which had no SLVT cell before the step, stopped with no SLVT filler (run records, "Run 16: the
2.1 layouts").

The setting is in the four-instance build, whose clock tree step now puts one SLVT window buffer behind the core
clock mux. Without it, the first four-instance layout of the 2.1 RTL (run 35) had its earliest
``core_clk`` sink 1.9 ps under the window of 300 to 350 ps in the flow's extraction, and run
36 puts the tree at 308.5 to 338.5 ps there and at 313.7 to 348.4 ps in sign-off's.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone at commit 4318896,
built both layouts and their hand-off views there and ended in SIGNOFF PASS on all three
levels with the release bars, 30 checks each. Every own check passed on both layouts.

==============================  ==================  ===================  ========================
figure (2.0 / 2.1)              ``fuling_frm``      ``fuling_frm_400g``  ``fuling_frm_400g_fast``
==============================  ==================  ===================  ========================
core_clk setup, SS              +28.4 / +26.1 ps    +120.0 / +124.1 ps   +9.5 / +13.6 ps
hold, FF                        +12.2 / +12.1 ps    +10.6 / +12.7 ps     +10.6 / +12.7 ps
power on the workload, TT (e)   108.26 / 108.63 mW  121.05 / 121.26 mW   130.59 / 130.84 mW
power outside the macros        35.31 / 35.65 mW    42.04 / 42.22 mW     46.52 / 46.76 mW
static IR drop, worse rail (e)  2.24 / 2.15%        2.34 / 2.42%         2.75 / 2.83%
cells after synthesis           53,325 / 53,088     63,525 / 63,630      as ``fuling_frm_400g``
SLVT cells                      0 / 36              58 / 52              as ``fuling_frm_400g``
==============================  ==================  ===================  ========================

The 2.0 figures are those of runs 30 and 31, the 2.1 figures those of runs 35 (default) and
36 (four instances).

Release 2.0
===========

Release 2.0 is a base revision. The ID 0x46524D02 and the STICKY[12] configuration error flag,
which release 1.2 added by a metal revision on spare cells, are now in the RTL of
``frm_config``, and the locked testbench and reference model are the ones that release 1.2
patched for them. The configuration unit, the lane buffer's not-empty flag and the
distributor's credit check are retimed, so that the four-instance build can also be sold at a
1.25 GHz grade. Both builds are laid out again from the RTL on the outlines of releases 1.1 and
1.2, with the spare plan of release 1.2. No metal revision is part of 2.0, and every spare is
free for the next one.

========================  ===================  =========  ========  ===============  ======
sign-off level            build                instances  core_clk  die (um)         layout
========================  ===================  =========  ========  ===============  ======
``fuling_frm``            ``fuling_frm``       3          914 ps    260.28 x 130.14  run 30
``fuling_frm_400g``       ``fuling_frm_400g``  4          914 ps    286.74 x 143.37  run 31
``fuling_frm_400g_fast``  ``fuling_frm_400g``  4          800 ps    286.74 x 143.37  run 31
========================  ===================  =========  ========  ===============  ======

The default build is closed at 914 ps. The four-instance layout is closed against the 800 ps
constraints, synthesis included, and is signed off at both grades. The release run, ``make
signoff SIGNOFF_FLAGS=--release`` from a clean clone at commit f2353dc with an empty build
folder, rebuilt both layouts and ended in SIGNOFF PASS on all three levels with the release
bars (run records, "Run 15: release run of 2.0"). The figures of this release come from that
run and from the project's own checks on the same layouts, which passed after it.

Release 1.2 builds from the commits of its release runs, ``fuling_frm`` at b894e22 (``make
signoff-fuling_frm``) and ``fuling_frm_400g`` at 1fea2c7 (``make -j2 signoff-build
signoff-eco-build BUILD=fuling_frm_400g``), and releases 1.0 and 1.1 from 7cbfe19 and 6c66c00.
The rebuilds of 1.0 and 1.1 were checked during release 1.2 and were not repeated for 2.0.

The 1.25 GHz grade
------------------

The grade is the four-instance layout timed with ``core_clk`` at 800 ps and 24 ps of setup
uncertainty. Its sign-off level, ``fuling_frm_400g_fast`` (``signoff/fuling_frm_400g_fast.toml``
and ``design_400g_fast.json``), has the limits of ``fuling_frm_400g`` in every other respect.
The constraints are arranged by grade:

==================================  =========================================================
file                                role
==================================  =========================================================
``fuling_frm_func.sdc``             ``core_clk`` at 914 ps, then the shared functional file
``fuling_frm_fast_func.sdc``        ``core_clk`` at 800 ps, then the shared functional file
``fuling_frm_func_shared.sdc``      the lane clocks, mode settings and port budgets of ``func``
``fuling_frm_shift.sdc``            ``shift``, the same at both grades
``fuling_frm_layout.sdc``           the build's grade file, read by the layout alone, with a
                                    hold repair of the configuration inputs against a minimum
                                    input delay ``CONFIG_HOLD_MARGIN`` below 0 (5 ps on the
                                    default build, none on the four-instance build)
==================================  =========================================================

Sign-off and the hand-off read the grade's own file, so the margin never reaches them. Before
any change we timed the release 1.2 four-instance layout at 800 ps (run records, "Run 11: the
1.25 GHz grade on the release 1.2 layout"). 69 endpoints failed, 68 of them configuration
inputs (worst -61.6 ps) and one the credit check (-23.3 ps).

Changes to the RTL
------------------

The port cycle behaviour is unchanged. Each change answers a line of that report:

=====================  ==========================================  ==============================
unit                   change                                      report line (800 ps, 1.2
                                                                   layout)
=====================  ==========================================  ==============================
``frm_config``         ID 0x46524D02 and STICKY[12], as in the     --
                       1.2 metal revision
``frm_config``         each configuration pin reaches its          ``cfg_rsp_ready`` ->
                       registers through one select between next   ``cfg_rsp_data`` -61.6 ps,
                       values prepared from registers              ``cfg_req_ready`` -53.7 ps,
                                                                   ``cfg_req_valid`` ->
                                                                   ``request_taken`` -39.9 ps
``frm_lane_buffer``    ``rd_nonempty`` comes from a registered     ``credit_ok`` -23.3 ps from
                       comparison (``pointers_differ``) of the     ``u_lane_buffer3.wr_ptr_core[0]``
                       next write pointer with both possible next
                       issue pointers, and a rewind reloads
                       ``issue_ptr`` from ``commit_ptr``
``frm_distributor``    ``credit_ok_if_issue`` and                  the same path
                       ``credit_ok_if_wait`` are prepared, and
                       the lockstep read only picks one
=====================  ==========================================  ==============================

The rewind may reload from the commit register because the deskew never rewinds and commits
in the same cycle, which an assertion in the lane buffer now checks. The locked testbench
passes on the retimed RTL at 914 ps and at 0.8 ns on both builds, with a latency of 7 cycles
and 512 accepted bits per cycle. The review of the retiming (Fuling-FRM design review, Release
2.0 retiming, T1 to T6) worked the reset, restart, rewind and back-pressure cases through the
RTL. Its three unit benches compare the retimed configuration unit, lane buffer read side and
credit check with the previous equations, cycle by cycle, and run on every landing (``make -f
tests/unit/retime.mk retime-unit``).

Changes to the layout
---------------------

- Each of the 8 Gray pointer buses has its source register and first synchronizer stage in a
  12 um box at their centre after the first placement. In release 1.2 one first stage of the
  default build had been placed 112 um from its source, which set that bus's skew to 109.1 ps.
- The configuration unit's registers stand in a box at the west pins, as tall as the
  configuration pins, and the placer pulls their last selects with them. At 800 ps this turned
  -0.6 ps of setup on ``cfg_rsp_data`` into +12.3 ps (run records, "Run 12: the 2.0 layouts and
  the configuration window").
- Both boxes are removed after global placement, because detailed placement could leave
  members outside them and repair buffers inside, which sign-off's placement check fails
  (41 cells on the default build).
- Both outlines are frozen at the die of releases 1.1 and 1.2 (``CORE_ROWS`` 474 and 523). At
  48% the 2.0 four-instance netlist would have given 287.28 x 143.64 um.
- A closure step runs on the routed database after fill (``flow/closure.tcl``). It first moves
  cells on paths under 16 ps of hold slack, as the flow extracts them, one flavor slower, and
  then cells on paths under 12 ps of setup slack one flavor faster, RVT to LVT to SLVT, with
  SLVT capped at 8% of the cells (Fuling-FRM plan, Threshold voltages). SLVT is loaded into the
  layout but stays on the don't-use list, although the flow's own timing repair still swaps a
  few cells to SLVT.
- Between those two passes the closure step puts an SLVT BUFx2 in front of each D pin that
  the swaps leave under 12 ps of hold, where setup keeps 0 ps in the flow's reading, and routes
  only their nets again. On the four-instance layout 13 such cells took the 800 ps response
  bits from +7.1 to at least +11.4 ps of hold at FF, for 7.9 ps of the worst setup (run 31,
  run records "Run 14: hold cells on the four-instance layout (run 31)"). The default layout
  has no such endpoint and is unchanged.

Changes to sign-off and the checks
----------------------------------

The metal revision's directory, its sign-off configurations and its make targets are gone.
The hand-off views come from each build's base layout, and the four-instance build carries the
800 ps grade's standalone constraints as well (Hand-off). Shift-mode power is measured on the
scan shift simulation's own activity instead of being estimated by hand (Shift-mode power at TT
of the 2.0 layouts). The equivalence job reads the SLVT views. The pictures add the threshold
voltage flavors, and the metal revision's picture is gone.

Against release 1.2
-------------------

Each 2.0 figure comes from the level's release run ([S]), the clock table of the hand-off
([H]), Power by unit of the level ([P]) or the shift power table ([A]). The 1.2 figures are
those of the metal revisions' release runs. For the fast level they come from our own session
on the 1.2 layout at 800 ps (run records, "Run 11").

``fuling_frm``:

=======================================  ================  ==========================
figure                                   1.2 (run 26 ECO)  2.0 (run 30)
=======================================  ================  ==========================
core_clk setup, SS [S]                   +68.1 ps          +28.4 ps
hold, FF [S]                             +12.2 ps          +12.2 ps
power on the workload, TT (e) [S]        108.07 mW         108.26 mW
power outside the macros [P]             35.11 mW          35.31 mW (+0.6%)
power in shift, TT (e) [A]               15.4 mW (1.1,     14.55 mW
                                         estimate)
static IR drop, VDD / VSS (e) [S]        2.11% / 2.21%     1.94% / 2.24%
core_clk insertion, SS [H]               317.8-345.4 ps    311.2-340.6 ps
worst Gray bus skew, SS [H]              109.1 ps          27.4 ps
SLVT share of cells                      0.0%              0.0% (0 cells)
cells after synthesis [S]                53,646 (patched)  53,325
cell area, final layout [S]              12,047.0 um2      12,094.9 um2
die area [S]                             33,872.8 um2      33,872.8 um2
=======================================  ================  ==========================

``fuling_frm_400g``:

=======================================  ================  ==========================
figure                                   1.2 (run 29 ECO)  2.0 (run 31)
=======================================  ================  ==========================
core_clk setup, SS [S]                   +47.6 ps          +120.0 ps
hold, FF [S]                             +11.7 ps (e)      +10.6 ps
power on the workload, TT (e) [S]        120.92 mW         121.05 mW
power outside the macros [P]             41.88 mW          42.04 mW (+0.4%)
power in shift, TT (e) [A]               17.7 mW (1.1,     16.60 mW
                                         estimate)
static IR drop, VDD / VSS (e) [S]        2.21% / 1.98%     2.34% / 2.12%
core_clk insertion, SS [H]               318.7-340.8 ps    319.8-346.4 ps
rxclk3 insertion, SS [H]                 126.3-129.1 ps    120.6-124.9 ps
worst Gray bus skew, SS [H]              29.0 ps           32.8 ps
SLVT share of cells                      0.0%              0.07% (58 cells)
cells after synthesis [S]                63,378 (patched)  63,525
cell area, final layout [S]              14,419.5 um2      14,414.9 um2
die area [S]                             41,109.9 um2      41,109.9 um2
=======================================  ================  ==========================

``fuling_frm_400g_fast``, the same layout at 800 ps:

=======================================  ==================  ==========================
figure                                   1.2, "Run 11"       2.0 (run 31)
=======================================  ==================  ==========================
core_clk setup, SS                       -61.6 ps, 69        +9.5 ps
                                         endpoints failing
hold, FF                                 not timed           +10.6 ps
power on the workload, TT (e) [S]        --                  130.59 mW
power outside the macros [P]             --                  46.52 mW, 0.07% SLVT
static IR drop, VDD / VSS (e) [S]        --                  2.75% / 2.51%
=======================================  ==================  ==========================

(e) rests on the SRAMs' typical-only views, so it is an estimate. The 1.2 shift figures are
release 1.1's hand estimates, the only ones made before 2.0.

What is open
------------

- At four instances the mutant that drops the reset term from the instance gate's enable
  survives, as in release 1.2, and the analysis of the mutant proofs (Open) still stands.
- DRC window coverage of the release layouts covers 198 of 378 windows of ``fuling_frm`` over
  four draws and 197 of 435 of ``fuling_frm_400g`` over three, with no judged marker.

The README lists the open items as they stand.

Release 1.2
===========

Release 1.2 makes each build ready for late changes and makes the first one. Spare clusters
on a grid of at most 30 um join the base layout of both builds, and the base's RTL and scripts
are frozen with them. The metal revision then raises ID to 0x46524D02 and adds STICKY[12], a
configuration error flag, by rewiring spare and tie cells of each build's routed database
alone (Fuling-FRM plan, Spare cells and Metal revision). The base keeps the RTL, testbench and
model of release 1.0 and the clock gating of release 1.1.

===================  =========  ===============  ==========================  ====================
build                instances  die (um)         base layout                 metal revision
===================  =========  ===============  ==========================  ====================
``fuling_frm``       3          260.28 x 130.14  run 26, 42 spare clusters   12 spares, 30 nets
``fuling_frm_400g``  4          286.74 x 143.37  run 29, 46 spare clusters   15 spares, 34 nets
===================  =========  ===============  ==========================  ====================

The release runs were made from clean clones with an empty build folder, with the release
bars: ``fuling_frm`` at commit b894e22 (``make signoff-fuling_frm``) and ``fuling_frm_400g`` at
commit 1fea2c7 (``make -j2 signoff-build signoff-eco-build BUILD=fuling_frm_400g``). The
commits between the two add the four-instance metal revision's record after its hold fix and
one renewed hand-off view of that build. All four whole runs end in SIGNOFF PASS with the lock
equal and nothing pending, the frozen check and its goals pass on both metal revisions, and
the project's own checks pass on every layout (the run records, Spare cells and the metal
revision, give the verdicts and the earlier attempts).

Against release 1.1
-------------------

Each figure comes from the build's release runs ([S]), the clock table of the hand-off
([H]) or Power by unit of BUILD ([P]). The release 1.1 figures are that release's runs 22
and 21. A dash marks a figure that was not made for the base layout.

``fuling_frm``:

=======================================  ===============  ===============  ===============
figure                                   1.1 (run 22)     1.2 base         1.2 ECO
=======================================  ===============  ===============  ===============
core_clk setup, SS [S]                   +65.2 ps         +68.5 ps         +68.1 ps
hold, FF [S]                             +12.0 ps         +12.2 ps         +12.2 ps
power on the workload, TT (e) [S]        108.5 mW         108.07 mW        108.07 mW
power outside the macros [P]             35.6 mW          --               35.11 mW
static IR drop, VDD / VSS (e) [S]        1.91% / 2.52%    2.11% / 2.21%    2.11% / 2.21%
core_clk insertion, SS [H]               309.2-340.8 ps   --               317.8-345.4 ps
worst Gray bus skew, SS [H]              29.3 ps          --               109.1 ps
cells after synthesis [S]                53,683           53,683           53,646 (patched)
cell area, final layout [S]              12,041.0 um2     12,047.0 um2     12,047.0 um2
die area [S]                             33,872.8 um2     33,872.8 um2     33,872.8 um2
spares used [S]                          --               --               12 of 672
=======================================  ===============  ===============  ===============

``fuling_frm_400g``:

=======================================  ===============  ===============  ===============
figure                                   1.1 (run 21)     1.2 base         1.2 ECO
=======================================  ===============  ===============  ===============
core_clk setup, SS [S]                   +60.9 ps         +48.9 ps         +47.6 ps
hold, FF [S]                             +11.8 ps         +8.2 ps          +11.7 ps (e)
power on the workload, TT (e) [S]        121.7 mW         120.92 mW        120.92 mW
power outside the macros [P]             42.7 mW          --               41.88 mW
static IR drop, VDD / VSS (e) [S]        2.38% / 2.10%    2.21% / 1.98%    2.21% / 1.98%
core_clk insertion, SS [H]               312.3-342.7 ps   --               318.7-340.8 ps
rxclk3 insertion, SS [H]                 up to 174.4 ps   --               126.3-129.1 ps
worst Gray bus skew, SS [H]              62.3 ps          --               29.0 ps
cells after synthesis [S]                63,434           63,434           63,378 (patched)
cell area, final layout [S]              14,342.9 um2     14,419.5 um2     14,419.5 um2
die area [S]                             41,109.9 um2     41,109.9 um2     41,109.9 um2
spares used [S]                          --               --               15 of 736
=======================================  ===============  ===============  ===============

The four-instance base meets sign-off's hold limit but not the flow's 10 ps target on one scan
hop (+8.2 ps), which its metal revision mends with a spare buffer. The [H] and [P] figures of
that build come from the run that recorded its metal revision's figures, on the same layout.
The setup slack of both builds is set by ``cfg_rsp_ready`` into the configuration response
registers, an input whose budget the specification fixes.

(e) rests on the SRAMs' typical-only views, so it is an estimate.

The patch to the bench and model
--------------------------------

The metal revision's change to the released testbench and reference model is a patch
(``eco/bench.patch``), applied with the RTL patch to a copy (``make eco-bench``). The model's
ID becomes 0x46524D02 and it gains STICKY[12]. Every check of the released bench stays, and
the one released check whose expected value changes is the STICKY read after the error
statuses in the config run, which now expects bit 12. The new checks are:

- each error kind sets STICKY[12], alone and between two clears: unknown address (read and
  write), reserved opcodes 2 and 3, and writes of ID, STATUS and DESKEW_ERRORS,
- answers with status 0 leave it alone, including a write of STICKY with bit 12 at 0, whether
  the flag is clear or set,
- a write of 1 clears it, and the write's response shows the cleared value, and a core reset
  clears it,
- it survives the two restarts of the config run and the six of the changes run,
- back-to-back requests: errors in a row, an error read at once by the next STICKY read, a
  clear right after an error, and the same with response stalls,
- the other STICKY bits and their clears do not touch it, nor it them.

On the base RTL the patched bench fails exactly its four runs that carry new checks, each on
STICKY[12] or ID (``make eco-bench-base``), and all twelve runs pass on the patched RTL in both
builds.

What is open
------------

The open items of release 1.2 are listed in the README at commit c082909, under "Closed and
open".

Release 1.1
===========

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
--------------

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
------------

The open items of release 1.1 are listed in the README at commit 6c66c00, under "Closed and
open". The sign-off runs of this release were made in the working tree with the layouts' build folder, not from a clean clone.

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
--------------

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
------------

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
------------------------

From a clean checkout, with ``build/`` an empty folder or a link to one, ``make signoff`` lays
out both builds from the RTL, writes their hand-off text views, and runs the whole sign-off
and the project's own checks of each in turn. It took 107 minutes on 8 threads. ``make handoff
BUILD=fuling_frm`` and ``make handoff BUILD=fuling_frm_400g`` then collect each build's
hand-off set in ``build/handoff/BUILD``. The committed ``handoff/BUILD/manifest.csv`` gives the
size and SHA-256 of every large view; a rebuild reproduces each of them byte for byte except
the GDS, whose header records carry the time it was written.
