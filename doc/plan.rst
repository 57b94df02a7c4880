=================
Fuling-FRM plan
=================

Fuling-FRM is one 400G slice of the DSP's FlexO-x-DSH frame builder. Four OTUC
slices arrive from the host SerDes, one per lane and each on its own recovered
clock. We lock every lane to its alignment marker, write it into an elastic
buffer, read the four buffers in lockstep at a common marker, reorder the lanes
into one 512-bit word and drop the unequipped 5G tributary slots. The payload
is dealt to two or three FlexO instance assemblers (four in a 400G build),
which build frames in their own frame buffers, and an interleaver hands 48
ten-bit symbols per request to the FEC encoder. The block is built in ASAP7 at
a 1.094 GHz core clock and signed off as one flat level, ``fuling_frm``. The
ports, formats and registers are given in the Fuling-FRM interface
specification.

We keep the block flat because every target that matters (the clock-tree
windows, the Gray bus skew and the port budgets) is a property of the whole
level, and about 66,000 cells and 11 macros fit one run.

Block diagram
=============

::

   lane0..3 (rxclk0..3, south)
      |        |        |        |
   [receiver][receiver][receiver][receiver]   lock, bit shift, byte align
      |        |        |        |
   [buffer 0][buffer 1][buffer 2][buffer 3]   64 x 128, two clocks, Gray pointers
      \________|________|________/
                   |                           core_clk from here on
               [deskew]  <---- credit_ok ----+
                   |                         |
               [reorder]  512 bits           |
                   |                         |
            [slot remover]  units            |
                   |                         |
             [distributor] --- credits ------+
          /      |      |      \
     [asm 0] [asm 1] [asm 2] [asm 3]           payload queue, frame words
        |       |       |       |
     [FB 0]  [FB 1]  [FB 2]  [FB 3]            64 x 256, single port
        |       |       |       |
     [gbx 0] [gbx 1] [gbx 2] [gbx 3]           4 x 256 window, symbol take
                                  (instance 3 only in a 4-instance build)
          \_____|_______|_____/
                  |
            [interleaver] <-- fec_req          7-cycle request pipeline
                  |
            fec_data, fec_valid (north)

   [config] <-> cfg_req / cfg_rsp (west)       registers, counters, restart

Units
=====

============================ ======== ======= ============ =========
Unit                         Domain   Count   Cells (est)  Flops
============================ ======== ======= ============ =========
``frm_lane_receiver``        rxclkN   4       3,000        680
``frm_lane_buffer``          both     4       (above)      240
``frm_deskew``               core     1       2,500        110
``frm_reorder``              core     1       2,000        512
``frm_slot_remover``         core     1       5,000        526
``frm_distributor``          core     1       1,000        123
``frm_assembler``            core     INST.   4,500        2,080
``frm_frame_buffer``         core     INST.   (above)      544
``frm_gearbox``              core     INST.   5,000        1,780
``frm_interleaver``          core     1       1,500        511
``frm_config``               core     1       3,000        476
============================ ======== ======= ============ =========

Cells and flops are per copy. The flops are counted from the RTL as
elaborated, with the lane buffer's synchronizers, the assembler's 14-unit
payload queue (1,792 flops) and the gearbox's 1,024-bit window included. The
cells are the estimates made before the RTL. With three instances they come to
about 55,500 cells and 19,200 flops (16,400 of them on ``core_clk`` and about
720 on each lane clock), and with four to about 65,000 cells and 23,600
flops.

The instance count is the top's parameter ``INSTANCES``, 3 or 4. The first
synthesis counted the logic cells at both values, buffers, ties and macros
aside, and the parameter is set to the one nearer the 50,000-cell estimate.

============ =========== ======== ============== ==================
INSTANCES    Logic cells Flops    Cell area um2  of which inverters
============ =========== ======== ============== ==================
3            65,798      18,263   10,186         15,182
4            79,357      22,209   12,289         18,484
============ =========== ======== ============== ==================

The counts are well above the estimates, while the area matches them. Most of
the difference is about 18,400 AO32 cells that hold the value of flops with an
enable, because ASAP7 has no enable flop, and the inverters behind the QN-only
flops. By the rule the parameter is 3, which is the default of the top, and the
layout, the sign-off bench and every figure use it. A 3-instance build has no
400G mode, because 400G needs four instances, so the largest modulation is
300G. A 4-instance build stays supported, and the project's own bench target
runs it.

Clocks and resets
=================

There are five functional clocks and one shift clock:

================ ========== ================= =================================
Clock            Period     Setup uncertainty Registers
================ ========== ================= =================================
``core_clk``     914 ps     27.5 ps           deskew read side and all after it
``core_clk``     800 ps     24 ps             the same, in the 1.25 GHz grade
(fast grade)                                  of the four-instance build
``rxclk0..3``    1215.9 ps  36.5 ps           one lane receiver and buffer
                                              write side each
``scan_clk``     10 ns      300 ps            every register, in shift mode
================ ========== ================= =================================

Each functional clock passes a clock mux (``frm_clock_mux``) at its pin, and
``scan_mode`` selects ``scan_clk`` on all five. Hold uncertainty is 8 ps on all
of them. The five functional clocks are asynchronous to each other.

Each domain has its own active-low reset pin on the west edge. ASAP7 has no
scan flop with an asynchronous reset, so every register other than the reset
synchronizers uses a synchronous reset. The core reset synchronizer has two
stages and synchronizes both assertion and release, because its output also
gates the handshake outputs (``cfg_req_ready``, ``cfg_rsp_valid`` and
``fec_valid``) after their port registers. A gate driven by an asynchronously
asserted reset could change those outputs in the middle of a cycle and make
the neighbours' registers metastable, so the gating uses the registered
output. The lane reset synchronizers assert asynchronously and release on the
second edge, so a lane reset takes effect even when its ``rxclk`` has stopped.

The core datapath reset is the core reset or a datapath restart. A restart
lasts 4 cycles and leaves the configuration registers, the counters, the
request pipeline and ``fec_valid`` alone. While either is active the instance
gates are held open, so the gated instances are reset too. The gates that
synthesis infers open in a reset only where their registers have one (see
Clock gating).

Lane buffer reset handshake
---------------------------

A lane buffer is written on one clock and read on the other, so a reset on
either side must bring both pointers back to zero together. Each buffer runs a
four-phase handshake in each direction:

* Core to lane: ``core_req`` is set while the core datapath is in reset or
  restart and held until the lane's acknowledgement comes back. The lane
  acknowledges by synchronizing ``core_req``, and while its acknowledgement is
  1 it holds the write pointer at 0 and writes nothing. The core holds the read
  pointer at 0 while ``core_req`` or the synchronized acknowledgement is 1.
* Lane to core: ``lane_req`` is set while the lane is in reset and held until
  the core's acknowledgement returns. The core also synchronizes the output of
  the lane's reset synchronizer directly, which is asserted asynchronously and
  is therefore seen even when ``rxclk`` has stopped. While either is seen the
  core holds its read pointer at 0 and ignores the lane's write pointer.
* The lane side resumes only after its acknowledgement has fallen again, so
  the core always sees a fresh write pointer, either 0 or later.

The receiver treats a buffer in its handshake as closed. It does not write and
it does not count a slip.

Clock gating
============

Most core registers load only when their unit has something to write: a
payload queue slot, a frame word in the gearbox window, a configuration
register. ASAP7 has no flop with an enable, so in release 1.0 each of these
registers held its value through an AO32 mux and was clocked at every edge.
From release 1.1 synthesis turns the enables of these banks into integrated
clock gates (``ICGx4_ASAP7_75t_R``), and the RTL stays as it was frozen. The
RTL's own instance gates in ``frm_interleaver`` (``frm_clock_gate``, one for
each of instances 2 and 3) are unchanged, and the inferred gates of those
instances sit behind them.

The enable share of every bank on the workload, 200G and 300G runs is measured
by ``make enable-share`` (Fuling-FRM clock gate enable share), and the power
split of release 1.0 by ``make power-split`` (Fuling-FRM power split). Together
they decide where a gate pays:

========================== ============ ======================================
Unit                       Gated        Reason
========================== ============ ======================================
assemblers (payload queue  nearly all   written in about one cycle in ten
and frame words)
gearboxes (window)         the window   each 256-bit word is written once in
                                        about eight cycles
configuration              registers    written by configuration packets only
distributor, deskew, slot  small banks  enabled in 20 to 45% of cycles
remover, frame buffers
lane receivers             none         enabled in 90 to 100% of lane cycles
lane buffers, reorder,     none         no enable, or loaded in every cycle
interleaver output
========================== ============ ======================================

The rules are these:

* A bank needs at least 8 flops that share an enable. A gate costs about the
  clock pin energy of one and a half flops in every cycle and 0.31 um2, so a
  smaller bank keeps its hold mux.
* A gate drives at most 24 flops, so that a bank covers a small area and the
  gate and the buffers below it can stand beside it. A larger bank gets
  several gates on one enable.
* The lane receivers get no gates. Their banks are enabled in almost every lane
  cycle, and a gate would only add a stage to the rx trees and to the hold delay
  on the lane inputs.

At three instances synthesis infers 466 gates for 9,877 flops, and at four 611
gates for 13,004 flops.

Reset, restart and instance switching
-------------------------------------

A register with a synchronous reset loads its reset value whatever its
enable. Synthesis therefore builds the gate of such a bank from the bank's
own enable OR its reset term, so the gate is open while its registers are in
reset. Data registers without a reset (the payload queue words, the window
words) keep their plain enable, as their value is not used until written. The
datapath restart drives the same reset as ``core_rst_n`` inside the core, so a
restart opens the datapath's gates in the same way, and a newly switched-on
instance is reset through its opened instance gate before it primes its frame
buffer. A gate whose bank is idle
after reset simply stays closed, and its registers keep their reset values.
An inferred gate behind an instance gate passes edges only while both are
open, which is the intended behaviour for a switched-off instance.

Scan
----

Synthesis ties the test enable (SE) of the gates it infers low. The scan swap
after the floorplan connects every gate's SE to ``scan_en``, as the RTL's
instance gates already are. In ``shift`` the SDC holds ``scan_en`` at 1, so
every gate passes ``scan_clk`` whatever its enable, and every scan flop stays
on its chain. In ``func`` ``scan_en`` is 0 and only the enables count.

Timing
------

The enable of a gate is checked against the gate's own clock pin, at setup
and hold, at SS and FF and in both modes. The tree builder hangs a small tree
below every gate, a root buffer and, for a spread bank, leaf buffers, and
balances it against the rest of the core tree. The gate's clock therefore
arrives two to four buffer stages (about 60 ps at SS) before its bank's,
which the enable path loses in setup and gains in hold. Synthesis times the
enables with ideal clocks and does not see this lead, so the repair after
the tree closes what is left. The tree window counts the gated flops, the
ungated flops and the SRAM clock pins alike.

Memories
========

=================== ============================ ===== ========================= ======================
Memory              Macro                        Count Access                    Wrapper
=================== ============================ ===== ========================= ======================
lane buffer 64x128  2 x ``fakeregfile_64x64``    4     write on rxclkN, read on  ``frm_lane_buffer``
                    (bits [63:0] and [127:64])         core_clk
frame buffer 64x256 ``fakeram7_64x256``          INST. single port, write and    ``frm_frame_buffer``
                                                       read in alternate cycles
=================== ============================ ===== ========================= ======================

The macro views are typical only (clock to output 218 ps, setup and hold
50 ps), so every figure that rests on them is an estimate. The shipped
behavioural models do not match the LEF pins, so the project keeps its own
models outside synthesis, which sees the macros as black boxes. In both
wrappers the read enable, address and control are registered one stage before
the macro and the read data is registered before use.

Each lane buffer is a FIFO with 7-bit pointers (6 address bits and a wrap bit).
The Gray copies cross each way through two-flop synchronizers in
``frm_gray_sync``, and the Gray source register drives the crossing directly
with no logic between. The frame buffer is a 64-word ring. A core-wide phase
bit gives each instance a write slot in one cycle and a read slot in the next,
which is 128 bits a cycle each way.

Pipeline and latency
====================

Front end and credit loop
-------------------------

The deskew issues a lockstep read when all four buffers hold a word and the
distributor's ``credit_ok`` is 1. A slot walker runs three reads ahead of the
deskew, so the distributor knows what the next two reads give each instance
and registers the credit decision for the next read a cycle early. The deskew
gives the walker and the frame position the slot phase of the next frame, from
an OMFI count that it checks at word 717 of every frame. That check ends more
than 200 reads before the walker starts the next frame, so a moved count never
meets a walker that is already past the frame start. Each
instance has 14 credits, one per unit of its payload queue. A read is debited
at once by the units it will deliver, and an assembler returns credit as it
takes units out of its queue. A read that the deskew cancels on the way is
refunded when its slot in the distributor's ledger comes due.

======== ==================================================================
Edge     Stage
======== ==================================================================
t        read decision (``lockstep_issue``), credits debited
t+1      read enable and address register at the macro
t+2      macro read
t+3      read data register. The deskew checks markers and tags the words
         with their frame position and slot phase
t+4      reorder register, and in parallel the slot lookup that marks the
         kept lanes (first compaction stage)
t+5      compaction register with the packed units and their count
t+6      distributor deals the units, which the payload queues register
======== ==================================================================

A credit taken at edge t is back in the decision at the earliest 8 cycles
later: 6 to the queue, one for the pop and its return register, and one for
the registered decision. The hardest legal case at line rate is a 300G map that
keeps slots 0 to 9 of every lane. It gives runs of 10 reads of 4 units, so
each of the three instances receives 13.3 units in 10 cycles, while its
assembler writes at most 2 units in every second cycle and none in the slots
of the header and trailer words. Over the loop that is 8 x 1.33 = 10.7 units
in flight, and the run's excess over the write rate adds about 1 more. A
header or trailer write inside the run takes away two more units of drain,
which brings the need to about 14. At line rate the lanes never pause, so
every read that waits is a word of lane-buffer margin lost for good.

The queue therefore holds 14 units. With 12 the front-end unit bench at line
rate waited for credit about once in 250 aligned cycles and slipped after
roughly 11,000 cycles, and a cycle model gave the same for any loop length from
3 to 8 cycles. With 14 neither ever waited. The top-level line-rate run
measures over 4,000 cycles, which is too short to show the slip, so it checks
the figure rather than the margin.

Request pauses
--------------

The floor is counted over 1,000 cycles, so the encoder may pack its requests
at the ceiling and then pause. The longest pause ends a window whose other
cycles hold the floor's requests at the ceiling:

=========== ================= ============================== ===============
Modulation  Floor             Shortest run of floor requests Longest pause
=========== ================= ============================== ===============
400G        830               830 cycles                     170 cycles
300G        620               826 cycles (206 x 4 + 2)       174 cycles
200G        420               839 cycles (2 x 419 + 1)       161 cycles
=========== ================= ============================== ===============

During a pause the lanes go on writing 0.7517 words a cycle. With every slot
of the modulation equipped, each lockstep read gives every active instance one
unit, so the instances must take in about 0.75 units a cycle until the
requests resume, and the lane buffers take in the rest. At the ceiling an
instance enters the pause with its frame buffer at the low watermark W and
its queue empty, and it can then take in

    A = (64 - W) x 2 x 124/126 + Q units

where the header and trailer take 2 of every 126 frame words and Q is the
queue. The early lanes hold their skew s on top of the late lane's few words,
the read pipeline and the pointer crossing, and after the requests resume a
freed lane word reaches the writer only about 14 cycles later (frame-buffer
read, assembler write, queue pop and credit, lockstep read, Gray crossing).
The lane buffers slip once the pause is longer than about

    P = (A - 1.7 - (s - 48)) / 0.7517 cycles

The constant folds the lane buffer's room and the 14 cycles into one figure.
We measured it with the pause bench (``tests/unit/pause.mk``) at 48 words of
skew and +100 ppm on every lane, and the bench's sweeps agree with the
formula to within a cycle for every W and Q that we tried. Each unit of
instance storage is worth 1.33 cycles of pause, and so is each word of skew
below 48.

Release 2.0 had W = 8 and Q = 14, so A = 124.2 units and P = 163 cycles,
short of every modulation's longest pause except 200G with a map that spreads
its slots evenly. The words held at the watermark do nothing for the ceiling,
so we took W down to 1, the least that still pads. Pad is written at 128 bits a cycle, above the 120
bits a cycle that the ceiling takes, so the gearbox window sees no difference
(60 to 68 bytes of slack at every extraction at W = 1 and at W = 8 alike, in
every modulation, from the first request after a reset or restart). With
W = 1 and Q = 14, A = 138.0 units and P = 181 cycles.

A legal map can bunch its slots, and then the reads of a pause deliver more
units than one per instance. The worst 300G case equips slots 0 to 14 of
every lane, which gives runs of 15 reads of 4 units and up to 5 units more per
instance than an even map. At 200G slots 0 to 9 of every lane give up to 10
more. The pause bench's sweeps of 40,000 cycles give these tolerances, at 48 words of
skew unless noted:

==================================== ======== ========== ========== ==========
Case                                 Longest  W 8, Q 14  W 1, Q 14  W 1, Q 16
                                     pause
==================================== ======== ========== ========== ==========
400G, every slot                     170      162        181        184
400G, every slot, 47 words           170      164        183        185
300G, every slot                     174      163        182        185
300G, every slot, 47 words           174      164        183        186
300G, slots 0 to 14 of every lane    174      161        178        179
200G, lanes 0 and 1                  161      163        181        184
200G, slots 0 to 9 of every lane     161      155        176        176
==================================== ======== ========== ========== ==========

A bunched map's tolerance depends on where the pauses fall in its slot cycle,
so it moves by a cycle or two from one sweep to the next. Sweeps of 150,000
cycles at 300G found 176 cycles for the bunched map with W = 1 and Q = 14. We
build W = 1 and Q = 14, which keeps 2 cycles above the longest pause for the
bunched 300G map in the sweeps, where the formula with its 5 more units gives
only 174.7 cycles, 15 for the bunched 200G map and 7 or more with every slot
equipped. The figures are the same within a cycle for one early lane as for
three, and in both builds. In the 800 ps grade a core cycle carries only 0.658
lane words, so the margin grows there.

A queue of 16 units would add 2.7 cycles, but its 256 flops and 16 clock gates
per instance (about 330 um2 at three instances and 440 um2 at four) put the
starting utilization at 49.5% and 49.4%, outside the 48% target's one point,
and the die of each build already sits at its area goal.

FEC request path
----------------

The latency from the edge that samples ``fec_req`` to the edge that launches
``fec_data`` and ``fec_valid`` is exactly 7 cycles, because the encoder's skid
buffer is sized for it. A request claims its bytes in every active gearbox at
the first edge and extracts them four edges later. Each gearbox refills its
4 x 256-bit window against the claim pointer, so the frame-buffer read for a
freed word is already under way while older requests still drain the window.

======== ==================================================================
Edge     Stage
======== ==================================================================
E        request register samples ``fec_req``, and whether the datapath is
         primed
E+1      claim: the claim pointer advances by B/8 bytes, a one-cycle residue
         loop, and a freed window word asks for a refill
E+2      frame-buffer address register, in the next read slot (E+2 or E+3)
E+3      macro read
E+4      read data register
E+5      window word written. Extraction selects the two window words that
         hold the take and registers the byte offset, and the read pointer
         advances (the second residue loop)
E+6      byte shift into the take register
E+7      symbol interleave into the output register, which launches
         ``fec_data`` and ``fec_valid``
======== ==================================================================

A refill issued at E+2 lands at E+5, the edge that extracts the claim that
freed the word, so the extraction still reads the old word. The request
pipeline and ``fec_valid`` are reset only by the core reset. A datapath restart
clears only the flags that say whether a request carries data, so every
request in flight is still answered, with filler.

After a reset or restart the assemblers write the header of frame 0 at once,
since it needs no input, and the gearboxes fill their windows from it. A
counter in the interleaver lets 20 normal edges pass after the datapath reset
ends and then sets ``primed``. A request sampled while ``primed`` is 0 is
answered with 480 zero bits. After a core reset the first normal edge is edge
3, so the first request answered with data is the one sampled at edge 23.

Timing budgets
==============

All figures are at SS (0.63 V, 100 C) with 5% OCV on cells and nets and 10% on
the SRAM views. An ``SDFHx1`` has about 90 ps of clock to QN and 38 ps of
setup.

============================ =============================================== ===========
Path                         Derivation                                      Budget
============================ =============================================== ===========
core register to register    914 - 27.5 - 90 - 38 = 758 ps, less about 40 ps about 700 ps
                             of derate on the path and 18 ps on the
                             unshared clock branches
into a macro input           700 ps less 17 ps more setup (50 ps, derated    about 530 ps
                             to 55) and about 150 ps of hold buffers
SRAM read                    218 ps clock to output, derated 10%             240 ps
FEC output                   914 - 460 - 27.5                                427 ps
``fec_req`` input            914 - 365 - 27.5                                522 ps
configuration, each way      914 - 500 - 27.5                                387 ps
lane input                   1215.9 - 550 - 36.5 = 629 ps, about 600 ps      600 ps plus
                             after the 5% derate of the path                 rx insertion
============================ =============================================== ===========

At about 39 ps a gate, 700 ps is about 18 gates. Logic depth is fixed in the
RTL: the byte-offset compare is registered before the lock decision, the byte
shift uses a registered offset, compaction takes two stages, the gearbox
rotation takes two, and the lockstep read enable and frame-buffer address are
registered before the macro. The port budgets leave no room for logic, so every
port register sits at its pin.

The core ports count from the mean clock arrival, because the encoder, host
PCS and management logic are balanced to the same ``core_clk`` window. A lane
bit counts from the edge at its ``rxclk`` pin, so the rx tree delay adds to the
setup room but must also be matched for hold. The minimum input delay is 0,
so each of the 516 lane input bits needs a delay about equal to the rx
insertion at FF. We keep the rx trees shallow to keep that delay small.

The four-instance build is also sold at a 1.25 GHz grade, for a DSP bin with
a faster line symbol clock. Its layout is closed with ``core_clk`` at 800 ps
and 24 ps of setup uncertainty and signed off at both periods, as
``fuling_frm_400g`` and ``fuling_frm_400g_fast``. Every other clock, budget and
target is the same. At 800 ps a core register path has about 590 ps of logic,
and each configuration direction has 800 - 500 - 24 = 276 ps, which leaves
room for one gate between a configuration pin and its register. The
configuration unit therefore reaches every register from a configuration pin
through a single selection between values prepared from registers, and the
distributor prepares both of its credit checks so that the lockstep read only
chooses between them. The FEC output has 316 ps and ``fec_req`` 411 ps.

Threshold voltages
------------------

Synthesis maps to LVT and RVT, LVT first. SLVT cells are loaded into the
layout from the start but are on the flow's don't-use list, so placement,
sizing, buffering and the clock tree never pick them. Two steps can still put
an SLVT cell on a path that misses setup, or that misses hold where a hold
cell must cost the least setup. The timing
repair after the tree and after global routing swaps flavors on its failing
paths, and its flavor swap does not read the don't-use list (19 SLVT cells in
the first 800 ps layout). The other is the closure step on the routed
database, after fill and before the final report. It times the design at SS
and FF with its own extraction. It first takes every endpoint with less than
16 ps of hold slack and moves each cell on those paths one flavor slower (SLVT
to LVT, LVT to RVT), where every setup path through the cell keeps 12 ps. It
then takes every endpoint with less than 12 ps of setup slack and moves each
cell on those paths, the slowest stage first, one flavor faster (RVT to LVT,
then LVT to SLVT), where every hold path through the cell keeps 16 ps. The
flavors share footprint and pins, so no cell moves and no wire changes. The
targets sit above sign-off's 0 and the flow's 10 ps hold target, because
sign-off's extraction has read these figures up to 7 ps worse than the flow's.
The setup pass repeats on the paths that still fail, up to six rounds.

Between the two passes the step puts a hold cell in front of every D pin that
the slower flavors left under 12 ps of hold. A buffer gives 8 to 11 ps of hold
at FF for 16 to 26 ps of setup at SS, and the SLVT BUFx2 costs the least setup
for its hold, so it is tried first, then the LVT and RVT ones. A cell is kept
only where setup at the pin stays at 0 ps or more in the flow's reading, and
where even the SLVT buffer would take it under, the cells that serve that pin
alone move one flavor faster first. These are the SLVT cells that a path needs
for hold. On the four-instance layout they are 13 buffers, twelve of them on
the configuration response bits from ``cfg_rsp_ready``, whose window at 800 ps
is too narrow for a slower flavor. Only the new cells are placed, and only
their nets are routed again.

The limit is 32% SLVT, counted over the cells. The closure step stops
swapping to SLVT at 8% (``SLVT_SHARE_LIMIT``), so the count cannot approach the
limit even if timing is missed badly, and a layout that needs more than that
has a cause that belongs in the RTL or the floorplan. The own SLVT check
counts the final DEF, and the run records list the share and the cells that
took it. The default build is closed at 914 ps and uses SLVT only where its
closure step finds a path that needs it.

Floorplan
=========

Size
----

At four instances the cells come to about 12,000 um2. The macros add
8 x 234.1 um2 (``fakeregfile_64x64``, 8.36 x 28.0 um) and 4 x 1556.1 um2
(``fakeram7_64x256``, 33.25 x 46.8 um), 8,097 um2 in all. At 48% starting
utilization the core is

    (12,000 + 8,097) / 0.48 = 41,900 um2

and with the outline twice as wide as tall that is about 290 x 145 um, in a die
of about 294 x 147 um. At three instances the cells come to about 10,100 um2
and the macros to 6,541 um2, giving 34,700 um2 and a core of 264 x 132 um.

The outline script repeats this sum on the synthesized netlist and rounds the
height to whole rows of 0.27 um. The die adds 4 rows above and below and 40
sites left and right. With the first synthesis's 10,186 um2 of cells at three
instances, the default, the core comes to 489 rows, 264.1 x 132.0 um, in a die
of 268.4 x 134.2 um. At four instances, 12,289 um2 give 540 rows and a core of
291.6 x 145.8 um. The outline is fixed from the first synthesis and frozen with
the RTL.

Placement
---------

::

    north   fec_data, fec_valid, fec_req (centred)
   +-------------------------------------------------------------------+
   | [FB0 >] regs [< FB1]          output registers           [< FB2] |
   |  gearbox 0, 1    assemblers, queues, interleaver     gearbox 2     |
   |  distributor, slot remover, reorder (512 bits flowing north)        |
   W  config    deskew read side and Gray logic, one group per lane      |
   | [B0a>] rx0 [<B0b] [B1a>] rx1 [<B1b] [B2a>] rx2 [<B2b] [B3a>] rx3 [<B3b]
   +-------------------------------------------------------------------+
    south   lane 0 (rxclk0)  lane 1 (rxclk1)  lane 2 (rxclk2)  lane 3 (rxclk3)

The lane buffers stand along the south edge. Each lane has a quarter of the
width (66 um at three instances), and its two macros sit flush with the core
edge at the outer ends of that quarter, facing each other (MY on the west, R0
on the east) so that both pin edges point into the channel. The channel is
about 66 - 2 x 8.36 = 49 um wide (56 um at four instances), under the lane's
pins. It holds the input
registers with their hold delay, the receiver, both pointer groups next to the
address pins, and the core's read-data registers next to the read-data pins.

The frame buffers stand along the north edge, FB0 and FB1 as a facing pair at
the west end and FB2 at the east end with its pins facing west (a 4-instance
build adds FB3 to make a second pair there). The channel of a pair is about
25 um and holds only the write-data and read-data registers and the address
logic. At three instances the pair and FB2 take 2 x 33.25 + 25 + 33.25 =
125 um of the 264 um row, which leaves about 139 um in the middle for the
output register bank under the FEC pins (107 um at four instances). The
gearboxes and assemblers sit in a band just south of the frame-buffer row, and
reorder and slot removal fill the middle band, so the 512-bit data moves north
in one direction. Configuration sits on the west edge beside its pins, and its
registers stand in a box as tall as the configuration pins during the second
global placement, so that the last selects of the port registers follow them
(Clocks and resets, the 1.25 GHz grade).

Every macro has its pins on the edge that faces its channel, so the hold
buffers on its inputs (about five each, because the views want 50 ps of hold)
are placed in the channel next to the pins, and the halo around the macros is
only two rows (0.54 um). The macros block M1 to M4, and M5 to M7 pass over
them. Signals use M1 to M7.

Pins
----

============= ====================================================== =======
Edge          Pins                                                   Count
============= ====================================================== =======
south         ``laneN_data``, ``laneN_valid`` and ``rxclkN`` beside    520
              them, lane 0 westmost, each lane under its channel
north         ``fec_data``, ``fec_valid``, ``fec_req``, centred        482
west          configuration, ``core_clk``, ``scan_clk``, the five      109
              resets, ``scan_en``, ``scan_mode``, ``scan_in``,
              ``scan_out``
east          none                                                   0
============= ====================================================== =======

Clock trees
===========

The ``core_clk`` tree starts at its west pin and mux, runs a trunk to the
centre of the die and spans the whole core, including the read clocks of all
eight lane-buffer macros and the frame buffers. Its insertion delay must lie
between 300 and 350 ps at SS with at most 80 ps of skew, because the encoder
and host PCS are balanced to the same window. We take a sink's insertion
delay as its nominal arrival, midway between the early and late analyses,
which is how sign-off takes a clock's latency. The tree's leaf clusters hold
up to 40 sinks within 70 um. Below every clock gate the builder hangs a small
tree of its own and balances it against the rest, so the gated banks set the
depth of the whole tree. Where the balanced tree comes out early, buffers
right behind the mux add the rest, each a BUFx6f of about 10 ps. At three
instances one of them lands the routed tree at about 306 to 335 ps, and at
four instances the deeper tree needs none (about 307 to 338 ps, both with the
flow's parasitics, which read about 6 ps below sign-off's).

Each rx tree starts at its south pin and mux and covers only its lane's
quarter. The limit is 350 ps of insertion and 80 ps of skew, and we aim at
about 100 ps, which keeps the hold delay on the lane inputs small. Clock nets
are routed on M5 and M6. ``scan_clk`` runs from the west edge to all five
muxes.

The macros' clock pins are taken off the nets before the tree is built and
joined afterwards to the leaf whose registers lie nearest. Otherwise the tree
builder gives the macros a tree of their own and clocks them well ahead of
the registers that feed them.

Gray pointer buses
==================

There are eight 7-bit Gray buses, a write pointer and a read pointer for each
lane buffer. Each is held to 600 ps of path delay (``set_max_delay``, ignoring
clock latency, with the hold check removed) and to 120 ps of bit-to-bit arrival
skew. With the skew well under one core period, at most one bit of a pointer
can be changing when a synchronizer samples it, so the Gray property holds.
The 600 ps bound keeps the pointer's delay below one period of either clock.
We meet both by placing the source registers and the first synchronizer stage
next to the macro's address pins in the lane channel. Timing-driven placement
once pulled a single first stage toward its core-side loads, 112 um from its
source (109.1 ps of skew in the 1.2 default build). So each bus's seven source
registers and seven first stages now share a 12 um box at their own centre
after the first placement, for the second global placement. The box goes
before detailed placement, which would otherwise have to fit repair buffers
around it.

Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps at a 10.8 um pitch, and M7
straps at a 21.6 um pitch that carry the supply pins on which the DSP's grid
lands. The macros have their supply pins on M4, and M5 straps of their own
over each macro join them to the M6 straps. The static drop must stay within
3% per rail, 21 mV at 0.7 V (TT). The macros count 3 mW per frame buffer and
1.5 mW per lane-buffer macro, 21 mW in all at three instances (24 mW at four),
which is about 4.3 mA into each frame buffer and 2.1 mA into each register
file.

Until the workload run gives activity we plan with 100 mW in all at four
instances, 76 mW of it in the cells. Over the 34,000 um2 of the core outside
the macros that is about 2.2 uW/um2, and we allow three times that in the gearbox band. The M1
and M2 rails together have about 28 ohm/um, and a VDD rail serves 0.54 um of
height, so it carries about 1.7 uA/um, or 5.1 uA/um in the gearbox band. A
rail that is fed from both ends by straps L apart drops

    dV = (I per um) x (R per um) x L^2 / 8

which at L = 10.8 um is 2.1 mV in the gearbox band. The straps and vias take
most of the remaining budget, and the grid is sized to stay near 10 mV at
100 mW, half the budget. A 3-instance core has less power on a smaller area,
so the same pitches hold there. The block is one flat level, so the 3% is not shared
out further inside it.

Scan
====

All flops except the reset synchronizers become scan flops after the
floorplan. Chains never cross a clock domain, so they need no lockup latches.
Each lane has its own chain (about 720 flops), and the core has the rest, at
most about 1,500 flops a chain (15 us a load at 100 MHz). At three instances
the default of 16 chains gives the core's 16,400 flops 12 chains of about
1,370. The 20,800 core flops of a 4-instance build need 14 chains, so that
build needs ``SCAN_CHAINS`` = 18. ASAP7's ``SDFHx1`` has only a QN output, so every stage
inverts, and the shift simulation and pattern tools must follow the inversion
parity of each chain.
No chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on
their test enable. The RTL ties ``scan_out`` to 0, and the chains are stitched
by location after the first global placement.

The functional constraints hold ``scan_en`` at 0, and the repairs skip a net
under case analysis, so the enable gets a planned tree instead of whatever
the placement repair leaves. After global placement its 19,500 sinks (23,700
at four instances) are binned on a 6 um grid, each bin gets a BUFx4f in the
middle of its loads, and the bins double in size at each level up to one root
buffer. That gives seven levels and about 1,000 buffers (1,200 at four
instances), each driving at most a few dozen pins within its bin. The root
stays in the middle of its two loads, and BUFx12f repeaters at most 50 um
apart feed it from the west port. With the root beside the port, its net ran
190 um to the far buffer, whose input slew reached 0.40 ns at SS against the
0.32 ns limit. The tree's cells and nets are then held, so no later repair
hangs small buffers on it.

Spare cells
===========

The base layout carries spare cells, so that a late change of function or a
timing fix can be made in metal alone. They sit in clusters, one at each
point of a grid of at most 30 um pitch over the core, and a point that falls
on a macro moves to the nearest free spot within half a step or is left out.
At three instances the grid is 9 x 5 at 28.4 x 25.6 um, and 42 of its 45
points get a cluster (the three left out lie on the frame buffers). At four
instances it is 10 x 5 at 28.2 x 28.2 um, with 46 clusters.

Each cluster holds the cells that the late changes of a frame builder need:

=====================  =====  =========================================================
Cell                   Count  Typical use
=====================  =====  =========================================================
``SDFHx1``             2      a sticky, status or counter bit, on a scan chain if used
``NAND2xp5``           2      decode terms
``NOR2xp33``           2      decode terms, a clear
``AND2x2``, ``OR2x2``  1, 1   a term added to a read or enable path
``NOR3xp33``           1      a three-input decode
``AOI21xp5``           1      a bit with set, hold and synchronous reset
``OAI21xp5``           1      a bit with clear
``AOI22xp5``           1      a two-way select
``XOR2xp5``            1      a counter bit or a polarity change
``INVx1``              2      a polarity change
``BUFx4f``             1      a long net, or a hold fix
``TIELOx1``            1      holds every input of the cluster low
=====================  =====  =========================================================

A cluster is 17 cells and 1.82 um2, so the spares take 76.5 um2 at three
instances, 0.83% of the synthesized cell area (at most 1%). They are inserted
after global placement and count in the starting utilization, which comes to
48.3% with them. The outline stays the one of release 1.1, since it is taken
from the synthesized netlist alone. Spare outputs are open, and every spare is
held against repair and removal. The spare flops have their clock, data, scan
input and scan enable tied low, so they join no clock tree and no chain, and
the chain check counts them apart.

Configuration error flag
========================

Release 1.2 brought a new ID (0x46524D02) and STICKY[12], the configuration
error flag, as a metal revision on the spare cells of the 1.1 layout. From
release 2.0 both are in the RTL of ``frm_config``, and the spare cells wait
for the next metal revision.

The flag is set at the edge after the response's first word is loaded, from
the status bits of that word (``cfg_rsp_data[17:16]``) while ``response_last``
is 0. A cycle later than the status decode costs nothing, because the next
request can only start after the response has been taken. It is cleared by
the registered STICKY write strobe with write data bit 12, as the other sticky
bits are, and by a core reset.

Verification
============

The interface specification and a SystemVerilog reference model come before
the RTL, and the testbench is written from the specification. It drives the
four lanes with slice frames built by the model, parses the FEC output into
instance frames by their markers, removes pad by the trailer flags alone and
compares the recovered payload with the model. It checks the latency of every
request against exactly 7 cycles and the filler before the first data.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Run
     - Clocks and traffic
     - Checks
   * - workload
     - nominal clocks, the largest modulation of the build (300G at three instances), every slot equipped, lanes skewed, requests at the ceiling
     - payload, activity for power, ``fec_latency_cycles``
   * - line_rate
     - rxclk at the ``core_clk`` period, 300G, slots 0 to 9 of every lane, requests at the ceiling
     - ``accepted_bits_per_cycle``, every kept block recovered, a single alignment
   * - floor
     - every rxclk + 100 ppm, lanes at distinct bit offsets off the byte boundary, false alignment patterns in the payload, every slot equipped, requests at the floor, then requests in bursts at the ceiling with the longest pauses that the floor allows, at 47 and 48 words of skew with one or three lanes early
     - no slip, payload, every 1,000-cycle window at the floor and no request above the ceiling
   * - 200g
     - lanes permuted and skewed by up to 40 words, bit offsets off the byte boundary, slots 0 to 9 of every lane
     - payload, pad flags and counts, the exact block at which each lane locks
   * - 300g
     - lanes permuted and skewed, idle lane words, response stalls on the configuration stream, then a map of lanes 0 and 1 whole and slots 0 to 9 of lanes 2 and 3 with the OMFI one phase off the MFAS, across an MFAS wrap
     - payload, pad flags and counts, the exact block at which each lane locks, the slots counted in the OMFI multiframe
   * - core_reset
     - core reset in mid-traffic during a configuration write
     - no transfer after edge A + 1, request at edge 3, filler until edge 23, register reset values, realignment
   * - lane_reset
     - each lane reset alone in mid-traffic, lane 2 with its clock stopped, every lane released with a marker at its edge 3, then lanes skewed by 4, 16, 26 and 0 words with lane 2's lock marker carrying a wrong MFAS, then four clean lanes at bit shifts 7, 7, 4 and 5
     - answers without a break, STATUS, lock one frame after release, realignment within two frames of the lock, lock within 9,082 words
   * - changes
     - modulation, slot-map and lane-map changes through restarts, one restart written twice, restarts timed so that the buffer handshake ends just before the next markers, an MFAS wrap
     - restart rule, stricter ceiling, the new streams
   * - config
     - register map, error statuses, one request at a time, response stalls, requests above the ceiling, a sticky bit set and cleared together
     - register values, the concurrent-request rules, underrun
   * - marker_loss
     - markers corrupted on every lane, three in a row on two lanes and two in a row on the others, then the reverse, then lane 0's FAS corrupted in two consecutive frames and in frames two apart at + 100 ppm
     - each LOSS_COUNT exactly, DESKEW_ERRORS, STICKY, realignment, counter clear, no slip and no loss of lock after the corrupt markers
   * - slip
     - three lanes filled to exactly 64 words at every read-pointer phase, then lanes 1 and 3 far faster than the core drains, requests at the floor
     - no slip at 64 words, SLIP_COUNT, STICKY, realignment
   * - meeting
     - rxclk at exactly 4/3 of the core period, one lane missing every third marker, clears swept onto the edge of an event
     - the meeting rules of counters and sticky bits, no loss from single misses

``accepted_bits_per_cycle`` counts the lane bits of the trailing lane per core
cycle while every kept block is recovered in order at the FEC output, so a lost
read fails the run instead of lowering the figure. The sign-off bench runs the
default 3-instance build, and the project's own bench target repeats every run
on a build with ``INSTANCES = 4``. Unit tests cover the receiver at all 128 bit
offsets and the slot counters at all five phases. Beyond the sign-off checks,
our own scripts cover the tree insertion and skew table, the Gray bus table,
the SLVT share of at most 32% of cells, the starting utilization, the shift
simulation through every chain and a four-state simulation in which no control
output is unknown after reset.

RTL freeze
==========

The RTL is frozen at commit f54b790 ("Gate the port handshakes from the core
reset flop itself"), with ``INSTANCES = 3`` as the default. Later RTL changes
need a reason from a report, a review or a failing test, and go in as an ECO
with its own patch and sign-off configuration.

Release 2.0 is a base revision. It folds the 1.2 metal revision into the RTL
and retimes the configuration inputs and the credit check for the 1.25 GHz
grade (Clocks and resets), and both builds are laid out again with the 1.2
spare plan and outlines. The RTL and layout scripts of 2.0 are frozen again
with its release.

Outline
=======

The frozen netlist has 17,074.5 um2 of cells and macros (10,533.6 um2 of cells
and 6,540.9 um2 for 8 lane-buffer macros and 3 frame buffers). At 48.0% that
gives a core of 266.76 x 133.38 um (35,580 um2) and a die of 271.08 x 135.54 um
(36,742 um2), exactly 2:1. The floorplan script derives the same outline from
the frozen netlist on every run, and the floorplan check fails a placed design
whose die differs from it, as it would if synthesis moved the area.

Release 1.1 takes the outline again from its gated netlist, at the same 48%
and 2:1. The clock gates replace most hold muxes, so the cells shrink and the
die with them. The macros and the lane pins do not bind at this size. The
south edge holds 520 lane pins on a 256 um core edge (about 0.5 um a pin),
and the north row needs 125 um of the 256 um core width at three instances
(183 of 282 um at four).

===================  ================  ===========  ===============  ===============
Build                Cells and macros  Utilization  Core (um)        Die (um)
===================  ================  ===========  ===============  ===============
``fuling_frm``       15,746.3 um2      48.1%        255.96 x 127.98  260.28 x 130.14
``fuling_frm_400g``  19,155.3 um2      48.0%        282.42 x 141.21  286.74 x 143.37
===================  ================  ===========  ===============  ===============

The dies are 33,873 um2 and 41,110 um2, against 36,742 um2 and 44,910 um2 in
release 1.0.
