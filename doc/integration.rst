=============================
Fuling-FRM integration notes
=============================

Fuling-FRM is one hard block, ``fuling_frm``, placed once for each 400G group of the line
side. The host SerDes delivers four lanes on the south edge, each on its own recovered clock,
and the FEC encoder pulls 48 ten-bit symbols per request from the north edge on ``core_clk``.
Configuration, the resets, the clocks other than the lane clocks, and scan are on the west
edge. Nothing is on the east edge. The behaviour at the ports is given in the Fuling-FRM
interface specification, and the floorplan, budgets and clock trees in the Fuling-FRM plan.

Two builds are handed off as production blocks, and the four-instance build comes in two
speed grades. Every figure below names the build and the run it comes from. Release 2.0 is a
base revision. The ID 0x46524D02 and the STICKY[12] configuration error flag, which release 1.2
added in metal, are now in the RTL, and both builds are laid out again from it. The ports, the
pin order and the pin places are those of releases 1.1 and 1.2 (Pins), and the clock gating of
release 1.1 stays (Clock gates).

Release 2.1 mends five defects at the lane and encoder ports and lays both builds out again,
the default build as run 35 and the four-instance build as run 36. Release 2.2 changes the
deskew and the slot walker once more and lays both builds out as run 37 (default) and run 38
(four instances), with the ports, pins, outlines and constraints of 2.1. Both are signed off at
the same three levels in the release run of 2.2 (``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone at commit 8260576), all three with SIGNOFF PASS. The tables of this document that
name runs 37 and 38 come from that run. Those that name runs 30 and 31 are figures of the 2.0
layouts, which were not measured again.

The 2.0 layouts, run 30 of the default build and run 31 of the four-instance build, were signed
off at three levels: ``fuling_frm``, ``fuling_frm_400g`` at 914 ps and ``fuling_frm_400g_fast``
at 800 ps. The release run of 2.0 (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
at commit f2353dc) ended in SIGNOFF PASS on all three with the release bars. Run 31 is run 30 of
the four-instance build with 13 hold cells in front of data pins (run records, "Run 14: hold
cells on the four-instance layout (run 31)"). Many figures below come from the whole sign-off
runs with ``--record`` on run 30 (commits 8f33ef0 and 20f806f), called the record runs of run 30
below. The release run's clock check on run 31 gave every arrival, skew and port offset of
those runs again, to 0.1 fs, and its power check the same power, so these figures hold for the
released layouts.

==========================  ===============================  ===============================
                            ``fuling_frm`` (default)         ``fuling_frm_400g``
==========================  ===============================  ===============================
FlexO instances             3                                4
modulations                 200G, 300G                       200G, 300G, 400G
core_clk                    914 ps                           914 ps, or 800 ps in the
                                                             1.25 GHz grade
scan chains                 16 (4 lane, 12 core)             18 (4 lane, 14 core)
die (um)                    260.28 x 130.14                  286.74 x 143.37
cells after synthesis       53,208                           64,350
inferred clock gates, 2.0   466, on 9,877 flops              611, on 13,004 flops
spare clusters              42, all unused                   46, all unused
layout                      run 37                           run 38
==========================  ===============================  ===============================

Runs 14 to 22 are recorded in "Clock gating", runs 23 to 29 in "Spare cells and the metal
revision", and the work on the 2.0 layouts in "Run 12: the 2.0 layouts and the configuration
window". A group that must carry 400G needs ``fuling_frm_400g``, because the default build has
no 400G mode. The two builds have the same ports apart from the width of ``scan_in`` and
``scan_out``, and the same pin order, but the pins stand at different places (Pins).

Clocks
======

Core clock
----------

The budgets of the FEC and configuration ports count from the mean arrival of ``core_clk`` at
our port registers, so the FEC encoder, the host PCS and the management logic must be balanced
to that arrival at each corner. The arrival is a property of the layout, so the two grades of
the four-instance build share it. Sign-off measures it on its own extracted parasitics:

===================================  ==================  ===================
core_clk at the port registers (ps)  ``fuling_frm``      ``fuling_frm_400g``
===================================  ==================  ===================
mean arrival, SS                     325.6               329.2
mean arrival, TT                     244.0               247.4
mean arrival, FF                     197.9               201.1
largest offset from the mean         11.5 (FF)           18.5 (FF)
===================================  ==================  ===================

The arrivals come from the release run of 2.2 on runs 37 and 38 (``clocks`` check, ``port_skew``
items of mode ``func``), over 575 port registers in the default build and 581 in the 400G
build. Sign-off allows an offset of at most 45.7 ps at 914 ps and 40 ps at 800 ps.

The tree as a whole must lie inside the window of 300 to 350 ps at SS with at most 80 ps of
skew, each clock pin taken at its nominal arrival (midway between the early and late
analyses). The clock pins are those of every flop, behind a clock gate or not, and of the
SRAM macros. The gates' own clock pins are not counted. The nominal arrivals at SS are these:

==========================  ===============================  ===============================
core_clk tree, nominal, SS  ``fuling_frm`` (run 37)          ``fuling_frm_400g`` (run 38)
==========================  ===============================  ===============================
on sign-off's parasitics    314.4 to 338.2 ps, mean 325.6,   317.4 to 345.4 ps, mean 329.2,
                            skew 23.9 ps                     skew 28.1 ps
on the flow's parasitics    310.9 to 335.1 ps, skew 24.2 ps  314.3 to 340.6 ps, skew 26.3 ps
clock pins                  16,264                           20,471
==========================  ===============================  ===============================

The figures on the flow's parasitics are the tree check of each layout (``make check-trees``).
Those on sign-off's parasitics are the clock table of the hand-off, which ``make clock-table``
makes with the same tree check on the SS parasitics of the release run of ``fuling_frm`` and
``fuling_frm_400g``. The standalone constraints of the hand-off are written on the
flow's parasitics, so their arrivals differ by a few ps from sign-off's (for 2.0, 323.3 ps
against 326.9 ps for the default build at SS). The Hand-off document, section "Standalone
constraints", gives the reason and the size of the difference.

1.25 GHz grade
--------------

The four-instance build can be clocked at 800 ps (1.25 GHz), for a DSP bin with a faster line
symbol clock. The layout is the same, and so are the clock trees, the pins and every port
budget of the interface specification, which are given in ps and not as shares of the period.
Only ``core_clk``'s period and its setup uncertainty (24 ps against 27.5 ps) change, so the
block keeps less of each core cycle for itself:

========================  ======  ======
room inside the block     914 ps  800 ps
========================  ======  ======
FEC output                427 ps  316 ps
``fec_req`` input         522 ps  411 ps
configuration, each way   387 ps  276 ps
========================  ======  ======

The hand-off has standalone constraints of each grade, ``fuling_frm_func_CORNER.sdc`` at
914 ps and ``fuling_frm_fast_func_CORNER.sdc`` at 800 ps, and the ``shift`` files serve both.
The project's own constraints are ``constraints/fuling_frm_func.sdc`` and
``constraints/fuling_frm_fast_func.sdc``, each of which sets the core clock and reads the
shared functional file. The lane clocks and the scan clock are the same at both grades.

Lane clocks
-----------

Each ``rxclkN`` is forwarded by the SerDes with its lane's bits and enters on the south edge
in the middle of them. A lane budget counts from the ``rxclkN`` edge at our pin, so the parent
routes the clock, the 128 data bits and ``laneN_valid`` of a lane as one matched group. At our
pins the data must change no earlier than the clock edge (``-min 0``) and settle no later than
550 ps after it (``-max 550``). The lane clocks are asynchronous to ``core_clk`` and to each
other and need no balancing against anything. The lane domains have no clock gates, and our
own rx trees are kept shallow, because each lane input bit needs a delay inside the block
about equal to the rx insertion at FF to meet hold (Fuling-FRM plan, Timing budgets):

===========================================  =========  =========  =========  =========
mean arrival at the port registers, SS (ps)  rxclk0     rxclk1     rxclk2     rxclk3
===========================================  =========  =========  =========  =========
``fuling_frm``, run 30, record run           119.7      118.0      125.8      126.9
``fuling_frm_400g``, run 30, record run      120.9      118.5      121.8      122.4
===========================================  =========  =========  =========  =========

At FF the means are 71.1, 69.7, 74.5 and 74.1 ps in the default build and 71.5, 70.7, 72.4 and
72.5 ps in the 400G build, from the same runs. In release 1.1 the 400G build's rxclk3 tree was
about 40 ps deeper than the others, because lane 3's reset handshake registers had been placed
in lane 1's channel. A placement region keeps them beside lane 3. On the default build the
worst lane input path has +324.1 ps of setup slack at SS and +36.0 ps of hold slack at FF, and
on the 400G build +326.3 ps and +36.9 ps. All four are in the worst-path excerpts of the
release run (``make paths``), and the record runs of run 30 gave the same.

Scan clock
----------

``scan_clk`` runs at 100 MHz (10 ns) in shift mode only. In the functional mode ``scan_mode``
and ``scan_en`` must be 0, which holds the five clock muxes (``core_clk`` and the four
``rxclkN``) on their functional inputs and leaves every clock gate to its own enable.

Pins
====

Every signal pin is a 0.024 x 0.084 um shape, on M4 on the west edge and on M5 on the north
and south edges. The positions below are pin centres along the edge, measured from the die's
south-west corner (x on the north and south edges, y on the west edge), in um. They were read
from the final DEF of each build in release 1.1 (run 22 and run 21), and release 1.2 kept them.
The 2.0 layouts have the same outline and pin script, and the abstracts written from them for
the hand-off hold the same pins as those of release 1.2. The pin sections of the final DEFs
of run 30 were read again for these notes and give every position in the tables below. Every
bus runs with bit 0 at the low end, west or south.

West edge, from south to north:

==================================  =====  ================  ===================
pins                                count  ``fuling_frm``    ``fuling_frm_400g``
==================================  =====  ================  ===================
``cfg_req_data[31:0]``              32     31.308 to 45.276  31.404 to 48.492
``cfg_req_ready``                   1      45.756            49.020
``cfg_req_valid``                   1      46.188            49.596
``cfg_rsp_data[31:0]``              32     46.668 to 60.636  50.124 to 67.260
``cfg_rsp_ready``                   1      61.068            67.788
``cfg_rsp_valid``                   1      61.500            68.364
``core_rst_n``                      1      61.980            68.892
``lane0_rst_n`` to ``lane3_rst_n``  4      62.412 to 63.756  69.468 to 71.100
``core_clk``                        1      64.236            71.676
``scan_clk``                        1      64.668            72.204
``scan_mode``                       1      65.148            72.780
``scan_en``                         1      65.580            73.308
``scan_in``                         16/18  66.012 to 72.780  73.884 to 83.244
``scan_out``                        16/18  73.260 to 79.980  83.820 to 93.180
==================================  =====  ================  ===================

The west pins stand at a pitch of 0.432 to 0.480 um in the default build and 0.528 to
0.576 um in the 400G build, between the lane-buffer row and the frame-buffer row.

North edge, from west to east:

===================  =====  =================  ===================
pins                 count  ``fuling_frm``     ``fuling_frm_400g``
===================  =====  =================  ===================
``fec_data[479:0]``  480    95.772 to 222.204  95.724 to 190.572
``fec_valid``        1      222.444            190.764
``fec_req``          1      222.732            190.956
===================  =====  =================  ===================

The FEC pins fill the gap between the frame buffers at the two ends of the north edge. In the
400G build that gap is centred on the die. In the default build the east end holds one frame
buffer against a pair at the west end, so the FEC pins are centred 29.1 um east of the die's
centre line. The parent should take them from the abstract, not from the interface
specification's "centred".

South edge, from west to east. Each lane's pins span the channel between its two lane-buffer
macros, with ``rxclkN`` between data bits 63 and 64:

======================  =====  ==================  ===================
pins                    count  ``fuling_frm``      ``fuling_frm_400g``
======================  =====  ==================  ===================
``lane0_data[63:0]``    64     12.684 to 33.612    12.732 to 36.828
``rxclk0``              1      33.948              37.212
``lane0_data[127:64]``  64     34.284 to 55.164    37.596 to 61.692
``lane0_valid``         1      55.500              62.076
``lane1_data[63:0]``    64     76.668 to 97.596    83.292 to 107.436
``rxclk1``              1      97.932              107.820
``lane1_data[127:64]``  64     98.268 to 119.148   108.204 to 132.300
``lane1_valid``         1      119.484             132.684
``lane2_data[63:0]``    64     140.652 to 161.580  153.900 to 178.044
``rxclk2``              1      161.916             178.428
``lane2_data[127:64]``  64     162.252 to 183.132  178.812 to 202.908
``lane2_valid``         1      183.468             203.292
``lane3_data[63:0]``    64     204.636 to 225.564  224.508 to 248.652
``rxclk3``              1      225.900             249.036
``lane3_data[127:64]``  64     226.236 to 247.164  249.420 to 273.516
``lane3_valid``         1      247.500             273.900
======================  =====  ==================  ===================

The supply pins are vertical M7 straps over the whole core height, on which the parent's grid
lands. Each net has one strap every 5.4 um, and the VDD and VSS straps alternate:

===  ===============================  ===============================
net  ``fuling_frm``                   ``fuling_frm_400g``
===  ===============================  ===============================
VDD  47 straps, x = 6.860 to 255.260  52 straps, x = 6.860 to 282.260
VSS  48 straps, x = 4.160 to 257.960  52 straps, x = 4.160 to 279.560
===  ===============================  ===============================

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded with
4 fF.

FEC encoder
===========

The encoder asks for symbols with ``fec_req``. A request sampled at rising edge E is answered
at edge E + 7, exactly, with ``fec_valid`` = 1 and 48 ten-bit symbols on ``fec_data`` (symbol j
in bits [10j+9:10j]), for every request and with no stall. The encoder sees the answer at
edge E + 8. While ``fec_valid`` is 0, ``fec_data`` is 0, apart from an answer cut off by a core
reset.

The encoder must stay between a ceiling and a floor that depend on the active modulation
(interface specification, Request contract):

==========  =========================  =======================
modulation  ceiling                    floor
==========  =========================  =======================
400G        a request in every cycle   830 in any 1,000 cycles
300G        at most 3 in any 4 cycles  620 in any 1,000 cycles
200G        at most 1 in any 2 cycles  420 in any 1,000 cycles
==========  =========================  =======================

400G is available in ``fuling_frm_400g`` only. A request above the ceiling is still answered
after 7 cycles, and a short excess is covered by the pad in the frame buffers, so its data
is correct. A longer run of such requests drains the frame buffers, and the first answer
that finds too few bits in an instance's window sets STICKY[0]. From that answer on the data
is undefined until the next datapath restart or core reset. Falling below the floor corrupts
nothing at once, but the lane buffers will slip and the block realigns, which loses payload.

Around a change of modulation the encoder keeps to the stricter ceiling of the two
modulations, from the time the RESTART write is sent until the first data answer after the
restart (interface specification, Datapath restart). The floor need not hold across a core
reset or a restart.

After a core reset or a restart the answers carry filler (480 zero bits with ``fec_valid`` =
1) until the datapath is primed, so the encoder must not take the first answers as frames.
The first data answer holds the start of each active instance's header of frame 0.

Configuration
=============

Management reaches the block through 32-bit words on the ``cfg_req_*`` and ``cfg_rsp_*``
streams, each word moving on an edge at which valid and ready are both 1. A request's first
word carries the opcode (read or write), a 6-bit tag and the byte address, and a write has a
second word with the data. Every request gets exactly two response words, the first echoing
opcode, tag and address with a status, the second holding the read data or the register's
new value. The block handles one request at a time and its response delay is not fixed, so
the block takes the next request only after both response words have moved. The formats
and the register map are in the interface specification, sections Configuration stream and
Registers.

================  ==============  ==============================================================
register          address         use in integration
================  ==============  ==============================================================
ID, INFO          0x000, 0x004    ID 0x46524D02 (0x46524D01 in releases 1.0 and 1.1),
                                  INFO[2:0] the instance count, INFO[15:8] the scan chains
CONTROL           0x010           modulation: 0 200G, 1 300G, 2 400G (400G build only)
RESTART           0x014           write 1 to load CONTROL, the slot map and the lane map
SLOT_MAP0 to 2    0x020 to 0x028  80 equipped-slot bits, at most 20 per active instance
LANE_MAP          0x030           physical lane of each logical lane
STATUS            0x040           [3:0] lane locked, [4] aligned, [5] primed, [9:8] modulation
STICKY            0x044           fault flags, cleared by writing ones; STICKY[12] flags
                                  every request answered with a non-zero status
counters          0x050 to 0x074  slips, marker losses and deskew errors (16-bit, saturating),
                                  cleared by a write of 1 to COUNTER_CLEAR (0x074)
================  ==============  ==============================================================

A new modulation, slot map or lane map takes effect only at a datapath restart. A change runs
as follows:

1. Write CONTROL, SLOT_MAP0 to SLOT_MAP2 and LANE_MAP.
2. Tell the encoder to keep to the stricter of the old and new ceilings.
3. Write 1 to RESTART.
4. Poll STATUS until aligned (bit 4) and primed (bit 5) are both 1, then let the encoder use
   the new modulation's ceiling.

Resets and restart
==================

The block has five active-low resets on the west edge, ``core_rst_n`` and ``lane0_rst_n`` to
``lane3_rst_n``. They are independent and may be asserted and released in any order. Each
enters only its own reset synchronizer, and is timed with a 600 ps maximum delay
and no hold check, so they can come from any clock domain of the parent. Sign-off's recovery
checks pass with at least +337.9 ps (default) and +362.9 ps (400G, at 914 ps and at 800 ps)
at SS, in the record runs of run 30.

``core_rst_n`` passes a two-stage synchronizer on ``core_clk`` that synchronizes both assertion
and release, because its output also gates ``cfg_req_ready``, ``cfg_rsp_valid`` and
``fec_valid``. Hold it low for at least three ``core_clk`` edges with the clock running. With
edge 1 the first edge that samples it high, requests sampled at edges 1 and 2 are ignored,
answers start with the request of edge 3, and they carry filler until the request of edge 23.
The first configuration word can move at edge 4. Requests in flight when the reset is asserted
get no answer, so the encoder should be reset with the block or drop its count of outstanding
requests.

Each ``laneN_rst_n`` is asserted asynchronously, so it takes effect even while ``rxclkN`` is
stopped, and is released through two stages on ``rxclkN``. Release it only once ``rxclkN`` runs
stably. The lane samples words from its own edge 3, and the FEC and configuration ports carry
on without a break while a lane is in reset.

A datapath restart (RESTART) resets the datapath for 4 cycles and keeps the registers, the
counters, the request pipeline and ``fec_valid``, so every request still gets its answer 7
cycles later, with filler until the datapath is primed again.

Bringing the block up, or back after any reset, runs as follows:

1. Start ``core_clk`` and the four ``rxclkN``, and release the resets.
2. Configure the block and write RESTART if the reset values do not fit. The reset values
   equip every slot of the largest modulation of the build (300G in the default build, 400G
   in the 400G build).
3. Wait for STATUS[3:0] (every lane locked). A lane at the worst bit shift locks within 9,082
   valid words, about 11.0 us at 822.3 MHz with no idle words.
4. Wait for STATUS[4] (aligned), which follows one or two slice frames after the last lane
   locks, and STATUS[5] (primed).

The order in which the lanes come up does not matter, because the core discards lane words
until all four have locked and deskewed.

The host sends each slice as ITU-T G.709 defines it, every byte most significant bit first
and the OMFI counting 0 to 19 in row 4 of the OPUC overhead, because the block locks to the
FAS in that order and numbers the tributary slots from the OMFI (interface specification,
Slice frame and Tributary slot of a payload block). The block checks its own OMFI count against
every frame. When the host's OMFI count moves, the partly equipped lanes give the wrong blocks
for two frames and the lanes stay aligned. A single corrupted OMFI byte changes no block,
unless it is the one that the hunt reads, which also costs two frames (interface
specification, Deskew).

Clock gates
===========

From release 1.1 most core registers that load only now and then are clocked through a gate.
Synthesis turns the shared enable of each such bank of 8 or more flops into an integrated
clock gate (``ICGx4_ASAP7_75t_R``, named ``clockgate$_N`` in the netlist) that drives at most
24 flops. A bank is clocked only in the cycles in which it loads, and otherwise it holds its
value with no clock at all. The interleaver's own instance gates of release 1.0
(``frm_clock_gate``, for instance 2 and, in the 400G build, instance 3) are unchanged, and
the inferred gates of those instances sit below them. The lane domains have no gates, since
their registers load in nearly every lane cycle. The gates are inside the block, and nothing
at the ports shows them. The rules by which a bank gets a gate are in the Fuling-FRM plan,
section Clock gating.

================================================  ==================  ===================
inferred gates (flops behind them)                ``fuling_frm``      ``fuling_frm_400g``
================================================  ==================  ===================
assemblers (payload queue, frame words)           294 (6,213)         392 (8,284)
gearboxes (window)                                136 (3,120)         182 (4,160)
configuration registers                           24 (406)            24 (406)
distributor, deskew, slot remover, frame buffers  12 (138)            13 (154)
total                                             466 (9,877)         611 (13,004)
================================================  ==================  ===================

The counts are those of the synthesized 2.0 netlists that run 30 was laid out from, and the
final layouts of run 30 and run 31 have the same gates, each on as many flops. Each gate is counted with
the unit of its first flop. The counts equal those of the release 1.1 netlists, whose gates are
listed one by one in Clock gate enable share of fuling_frm and of fuling_frm_400g.

Every gate is placed beside its bank. The distance from a gate to the middle of its flops is
1.4 um (default) and 1.5 um (400G) at the median, and 90% of the gates lie within 2.7 um and
2.4 um. A few lie farther away. The farthest in both builds is a gate of the deskew unit on
10 flops, 42.6 um (default) and 26.1 um (400G) from their middle (``make gate-placement`` on
the final database of run 30 of each build, whose cells run 31 left in place).

The integration must take four things into account:

* The gates open in shift only through their test enable, which every gate, inferred or
  instance gate, takes from ``scan_en``. ``scan_mode`` alone does not open them, so
  ``scan_en`` must be 1 in every shift cycle (Scan). With ``scan_en`` at 0, as in capture
  and in the functional mode, each gate follows its own enable.
* A gate opens in a reset only where its bank has a reset. The gate of a bank with a
  synchronous reset opens on the bank's enable or on its reset term, so a core reset or a
  datapath restart loads every reset value as in release 1.0, as long as ``core_clk`` runs.
  Banks without a reset (the payload queue words and the gearbox window words) stay closed
  and keep their old contents until they are written, since those values are not used
  before that (Fuling-FRM plan, Clock gating).
* The power follows the traffic, because an idle bank is not clocked (Power and IR drop).
* The gates and the small trees below them are part of the ``core_clk`` tree. The core tree
  figures under Clocks include the gated branches, and the port registers' mean arrival, to
  which the parent balances, is measured on the same tree. A gate's clock pin sees the clock
  two to four buffer stages (about 60 ps at SS) ahead of its bank (Fuling-FRM plan, Clock
  gating), and sign-off times every gate's enable against that clock pin, at setup and hold,
  at SS and FF and in both modes.

Scan
====

Every flop but the 18 of the reset synchronizers is a scan flop. Each lane has one chain on its
own clock, and the core has the rest. No chain crosses a clock domain, so there are no lockup
latches. The chain lengths were counted by the chain check (``make check-floorplan``) and
confirmed by the scan shift simulation, which shifted a pattern through every chain of the
final netlist of each build in the release run, on run 30 and run 31 (``make
check-scan-sim``). Every chain of both builds shifted correctly.

==================  ==================================  ==================================
                    ``fuling_frm`` (run 30)             ``fuling_frm_400g`` (run 31)
==================  ==================================  ==================================
lane chains 0 to 3  724 flops each, one per lane clock  724 flops each, one per lane clock
core chains         12 (chains 4 to 15) of              14 (chains 4 to 17) of
                    1,349 or 1,350 flops                1,457 or 1,458 flops
scan flops          19,090                              23,296
load at 100 MHz     1,350 shifts, 13.50 us              1,458 shifts, 14.58 us
==================  ==================================  ==================================

The STICKY[12] flag is an ordinary scan flop of the base, stitched by location like the
others. No metal revision changes the chains in 2.0, so the chain listing in the hand-off
(``scan_chains.txt``) is the one a tester must take. The spare flops are on no chain.

For shift, set ``scan_mode`` = 1 and ``scan_en`` = 1 and clock ``scan_clk`` at 10 ns.
``scan_mode`` selects ``scan_clk`` at all five clock muxes, and ``scan_en`` selects each flop's
scan input and opens every clock gate through its test enable. Keep ``scan_en`` at 1 for every
shift edge. The gates open only through it, so a gated bank whose own enable is off would miss
the edge and break its chain. Hold the resets inactive during shift, since the synchronizers
are not scanned, and leave the functional inputs alone, since the tester neither drives nor
strobes them. ``scan_out`` carries data only in shift mode.

The chains invert. ASAP7's ``SDFHx1`` has only a QN output, and each flop's scan input is fed
from its predecessor's QN, so every stage inverts the bit once. The registers keep the polarity
of the RTL. For a chain of L flops, counting position k = 1 at ``scan_in``:

* a bit shifted in leaves ``scan_out`` L shifts later, inverted when L is odd,
* to load value v into the flop at position k, shift in v when k is odd and its complement
  when k is even,
* the value captured at position k leaves ``scan_out`` after L - k further shifts, inverted
  when L - k is even.

A chain of even length therefore passes a bit through unchanged, and one of odd length inverts
it. In the default build chains 4, 6, 8, 10, 12 and 14 (1,349 flops) invert, and in the 400G
build chains 4 to 9 and 11 to 16 (1,457 flops). The lane chains and the other core chains
(1,350 and 1,458 flops) do not. The order of the flops in each chain is the netlist's own, from
``scan_in`` through the SI pins.

In shift every port has a budget of 0 to 3,000 ps on its domain's shift clock, counted as in
the functional mode from the clock's mean arrival at the port registers. Because ``scan_clk``
crosses the die from the west edge to each mux, that arrival at SS is 395.8 ps for the core
and 271.7 to 436.6 ps for the lanes in the default build, and 391.4 ps and 254.4 to 421.2 ps in
the 400G build (record runs of run 30, mode ``shift``). The shift constraints are the same at
both grades. In the functional mode ``scan_in`` and ``scan_out`` are timed on their chain's
clock against budgets of 0 to 200 ps, so a parent that reuses these pins must keep to them.

Spare cells
===========

Both builds carry spare clusters on a grid of at most 30 um over the core (Fuling-FRM plan,
Spare cells), for a later metal-only fix. Release 2.0 uses none of them, so every spare of the
plan is free:

=========================  ================  ===================
spare cell                 ``fuling_frm``    ``fuling_frm_400g``
=========================  ================  ===================
clusters                   42                46
``SDFHx1`` scan flop       84                92
``NAND2xp5``               84                92
``NOR2xp33``               84                92
``AND2x2``                 42                46
``OR2x2``                  42                46
``NOR3xp33``               42                46
``AOI21xp5``               42                46
``OAI21xp5``               42                46
``AOI22xp5``               42                46
``XOR2xp5``                42                46
``INVx1``                  84                92
``BUFx4f``                 42                46
=========================  ================  ===================

Every spare input is tied low through its cluster's ``TIELOx1``, every output is open, and the
spare flops' clocks are tied, so they draw leakage only. A metal revision on these spares
would bring its own chain listing, if it put a spare flop on a chain.

Power and IR drop
=================

Functional power comes from the release run of 2.2 of each level, on the testbench's
workload run (every slot of the largest modulation, requests at the ceiling), at TT. The
activity comes from a simulation without cell delays, so glitch power is left out. The static
drop is sign-off's, with ideal supplies at the M7 straps and 3% (21 mV at 0.7 V) allowed per
rail.

===============================  ===================  ===================  ===================
figure                           ``fuling_frm``       ``fuling_frm_400g``  at 800 ps
===============================  ===================  ===================  ===================
workload                         300G                 400G                 400G
power, func, TT (e)              108.66 mW            121.11 mW            130.66 mW
of which the SRAM macros (e)     72.96 mW             79.06 mW             84.11 mW
static drop, VDD (e)             2.00% (14.0 mV)      2.33% (16.3 mV)      2.73% (19.1 mV)
static drop, VSS (e)             2.13% (14.9 mV)      2.11% (14.8 mV)      2.47% (17.3 mV)
power, shift, TT (e)             14.60 mW             16.63 mW             as at 914 ps
of which the SRAM macros (e)     6.53 mW              6.93 mW              as at 914 ps
===============================  ===================  ===================  ===================

(e) rests on the SRAM views, so it is an estimate (Estimates on the SRAM views). The functional
power depends on the traffic. A gated bank is clocked only in the cycles in which it loads, so
the block draws less with fewer equipped slots, at a lower modulation or with fewer requests,
and more as the traffic rises again. The workload run is the busiest case of the testbench, and
its figure is the one to plan the supply for. On the workload run of the release 1.1 netlists
the registers received 54% (default) and 50% (400G) of the clock edges, and in the 200G run 45%
and 37% (Clock gate enable share of fuling_frm and of fuling_frm_400g). Release 1.0, which
clocked every register in every cycle, drew 122.6 mW and 140.0 mW on the same run.

The shift figures come from the scan shift simulation of each build's final netlist with
``scan_clk`` at 10 ns. Once every chain held random data, the testbench dumped the switching of
the last 256 shifts, and a power session at TT read that dump with the flow's parasitics and
the shift constraints (Shift-mode power at TT of the 2.2 layouts). Outside the macros the
default build draws 8.07 mW in shift, and the 400G build 9.70 mW. In shift every clock gate is
open through its test enable, so the gated banks are clocked in every shift cycle. The shift
drop was not analysed. Release 1.1's hand estimate had been 15.4 mW and 17.7 mW.

Estimates on the SRAM views
===========================

The SRAM macros (``fakeram7_64x256`` for the frame buffers, ``fakeregfile_64x64`` for the
lane buffers) have typical views only (218 ps clock to output, 50 ps setup and hold), with no
slow or fast figures. Our constraints derate them by 10% at every corner, twice the cells' 5%.
The following figures of both builds therefore rest on them and are estimates:

* every setup and hold slack on a path into or out of a macro, the macro's minimum period
  included,
* the macro power, and the total power that contains it (the func and shift figures above),
* the static IR drop, which takes that power as its load.

The port budgets, the clock arrivals at the port registers and the trees' place in the window
do not rest on the macros' timing, although the trees include the macros' clock pins, whose
load comes from the same typical views.

Hand-off views
==============

The views of each build (GDS, DEF, the layout database, final netlist, SPEF, abstract, timing
models at SS, TT and FF, and standalone constraints of both modes at each corner, with those
of the 800 ps grade for the four-instance build) come from each build's base layout. They are
built by ``make handoff`` and described, with the committed text views and their manifest, in the
Hand-off document. The timing models and standalone constraints are made on the flow's own
extraction, so slacks read with them can differ from sign-off's by a few ps (Hand-off,
Standalone constraints).
