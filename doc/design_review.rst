==========================
Fuling-FRM design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. Findings R1 to R14 come from that review, and S1 to
S5 from a second review of the corrected plan. C1 is a change made after the
first synthesis, reviewed in the same way. G1 and G2 come from a review of the
clock gating of release 1.1 (plan, Clock gating), in which a reviewer who had
no part in it worked reset, restart, modulation changes, instance switching
and scan shift through the section and the gated netlists. E1 to E5 come from
a review of the metal revision of release 1.2 (plan, Spare cells and Metal
revision), in which a reviewer who had no part in it worked reset, restart, a
set against a clear, back-to-back requests, scan shift, hold at the spare flop
and the configuration inputs through the patch, the ECO script and a trial
ECO of the default build. The plan and the interface specification carry
every fix below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The lane channel of 18 x 28 um (504 um2) had to hold the receiver
       (about 500 um2), about 780 hold buffers on the macro inputs and 128
       read-data registers, 117% full before routing.
     - serious
     - The two macros of each lane buffer moved to the outer ends of the
       lane's quarter, which leaves a channel of about 45 um.
     - first placement's density map, floorplan check
   * - R2
     - Two frame-buffer pairs with room for two assemblers and two gearboxes
       in each channel needed about 297 um of a 263 um core.
     - moderate
     - The pair channels hold only the frame buffers' registers. Gearboxes
       and assemblers moved to a band south of the frame-buffer row.
     - first placement's density and congestion maps
   * - R3
     - With 90 ps clock to QN, 38 ps setup and 5% OCV a register path has
       about 700 ps of logic, not 760, and a path into a macro input about
       530. A 20-gate lockstep read enable gathered from four lanes missed by
       about 200 ps.
     - moderate
     - Budgets of 700 and 530 ps. The lockstep enable and the frame-buffer
       address are registered before the macro.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty
   * - R4
     - A gearbox needs about 5,000 cells, not 3,500. At that size the rule
       "nearer 50,000" picks 3 instances, and a 3-instance build has no 400G.
     - serious
     - Partly adopted. The estimates are corrected (65,000 cells at 4,
       55,500 at 3). The requirements accept 3 or 4, so the first synthesis
       still sets the parameter. The specification and bench cover both
       values and state that 400G needs 4.
     - first synthesis at both values (79,357 and 65,798 logic cells), which
       set the default to 3
   * - R5
     - About 11,200 core flops in 8 chains give 1,400 a chain, not the 1,200
       stated.
     - moderate
     - At most about 1,500 flops a chain, and the chain count follows the
       flop count.
     - shift simulation through every chain
   * - R6
     - At 400G with every slot equipped an instance receives 95.8 payload
       bits a cycle. An encoder requesting 3 in 4 cycles stays under the
       ceiling but takes only 90, and the lane buffers slip after about 1,300
       cycles.
     - serious
     - The request contract has a floor for each modulation (830, 620 and
       420 in 1,000 cycles), derived in the specification. A full lane
       buffer drops the word, counts a slip and realigns.
     - floor run, rxclk + 100 ppm, every slot equipped
   * - R7
     - The read decision checked room about 7 cycles before the units
       arrived. A legal 200G map keeping slots 0 to 9 of each lane gave
       365.7 lane bits a cycle against 384.9 supplied, and the line-rate
       figure was 445 of 512.
     - serious
     - Exact credits from the slot map and frame position, and a payload
       queue per assembler (12 units, 14 after C1).
     - line-rate run, 200G and 300G runs with the burstiest legal maps
   * - R8
     - Each rxclk arrives with its bits, so a word can change at the pin at
       the next edge while the input register sees that edge only after the
       rx tree. Budgets against the mean clock arrival hid this hold race.
     - serious
     - Lane budgets count from the rxclk pin. The rx trees are kept near
       100 ps and each lane input bit gets the hold delay it needs.
     - sign-off hold at FF on the lane inputs
   * - R9
     - Going from 400G to 200G while the encoder requests every cycle empties
       the windows within 6 requests. Going up starts gated instances from
       stale frames, and a core reset does not reach a gated instance.
     - serious
     - Modulation, slot-map and lane-map changes take effect through a
       datapath restart. Every clock gate is open during any reset, and a new
       instance primes its frame buffer and window first.
     - changes run
   * - R10
     - A take in the first cycle after reset finds empty windows, because the
       first frame word reaches a window in cycle 3 or 4 at the earliest.
     - serious
     - The take comes late in an exactly 7-cycle pipeline, and the
       specification states the first answered request (edge 3) and the first
       data (edge 23).
     - core reset run, with a request at exactly edge 3
   * - R11
     - While lane 2 is in reset or unaligned, lockstep reads stop and lanes 0,
       1 and 3 fill in about 78 ns, after which deskew starts from stale words.
       A stopped rxclk also leaves a stale write pointer.
     - moderate
     - While any lane is unaligned the core drops words from all four
       buffers. Deskew starts from markers written after all four lanes lock,
       and the core ignores a lane's write pointer until the reset handshake
       ends.
     - each lane reset alone in mid-traffic, marker-loss run
   * - R12
     - With synchronous-reset port registers, ``cfg_req_ready`` stays 1 up to
       the next edge after ``core_rst_n`` falls, so a word counts as sent and
       is then dropped.
     - moderate
     - ``cfg_req_ready``, ``cfg_rsp_valid`` and ``fec_valid`` are gated by
       the reset after their port registers. (S5 changes the gate's source.)
     - core reset asserted while ``cfg_req_valid`` is 1
   * - R13
     - The plan gave 27.4 ps of setup uncertainty on ``core_clk`` against the
       specification's 27.5 ps.
     - moderate
     - 27.5 ps.
     - sign-off's constraint check
   * - R14
     - The latency was called fixed but given as "3 or 4", so the bench could
       only check "at most 7".
     - moderate
     - Exactly 7 cycles from the edge that samples ``fec_req`` to the edge
       that launches the symbols.
     - every bench run, on every request
   * - S1
     - A pad count per frame does not tell the receiver which units are pad,
       because pad is inserted wherever the queue runs short.
     - serious
     - The trailer carries one pad flag per unit as well as the count. The
       bench removes pad by the flags alone.
     - 200G and 300G runs
   * - S2
     - The slot counters had no source for the slot phase at a frame start.
       952 payload blocks are not a multiple of 20, so the phase changes from
       frame to frame.
     - serious
     - The 20-slot cycle runs on across rows and frames, and the phase at a
       frame start is (12 x (MFAS mod 5)) mod 20.
     - slot-counter unit test at all five phases, runs across several MFAS
       wraps
   * - S3
     - A configuration change reset the request pipeline with the rest of
       the datapath, so the requests in flight got no answer.
     - serious
     - The request pipeline and ``fec_valid`` stay out of the datapath
       restart. Answers carry filler until the datapath is primed, and the
       encoder keeps to the stricter of the two ceilings around a change.
     - changes run, requests across every restart
   * - S4
     - A lane whose word boundary is not on a byte boundary never locks,
       because the marker search looked only at the 16 byte offsets.
     - serious
     - A bit shift of 0 to 7 ahead of the byte search, stepped after 1,024
       words without a marker.
     - receiver unit test at all 128 offsets
   * - S5
     - Gating the handshake outputs with an asynchronously asserted reset
       could change them in mid-cycle and make the neighbours' registers
       metastable.
     - serious
     - The core reset synchronizer synchronizes both assertion and release,
       and the port gating uses its registered output.
     - core reset run with ``core_rst_n`` falling between edges, crossing
       check
   * - C1
     - At line rate with a legal 300G map that keeps slots 0 to 9 of every
       lane, a run of 10 reads gives each instance 13.3 units while the header
       and trailer words take write slots without payload. A 12-unit queue
       ran out of credit about once in 250 aligned cycles, and every wait left
       the lane buffers a word fuller until they slipped after about 11,000
       cycles.
     - serious
     - Payload queue and credits of 14 units per instance.
     - front-end unit bench at line rate over 30,000 cycles, line-rate run
   * - G1
     - The section claimed that a gate stands in for a leaf buffer and leads
       its bank by one buffer stage. In the first gated layout the tree
       builder had put a root buffer, and for spread banks leaf buffers, below
       448 of 466 gates, so each gate's clock led its bank by 35 to 98 ps
       (median 63 ps), which synthesis does not see when it times the
       enables. Two gates served banks in two instances.
     - moderate
     - The section states the real lead, and the repair after the tree closes
       the enable paths. The tree's leaf clusters grew from 24 to 40 sinks,
       which took about 19 ps off the balanced depth of the four-instance
       tree. Trees started only at the clock muxes and instance gates left
       unbuffered gates with slews up to 344 ps, so the builder keeps its
       tree below every gate. A gate whose bank spans two instances keeps
       it, since the tree below it has a leaf buffer beside each part.
     - sign-off setup and hold at SS and FF in both modes, on the enables
       and the gating checks
   * - G2
     - The plan said that every clock gate is held open while the core reset
       or a restart is active. Of the 466 inferred gates at three instances
       only 44 have a reset term in their enable. Data banks without a reset
       stay closed.
     - minor
     - The plan says that only the RTL's instance gates are held open in a
       reset, and that an inferred gate opens where its registers have a
       reset. Every gate whose bank has a synchronous reset has it in its
       enable, and no gate mixes reset and unreset flops.
     - core_reset, changes and 200g runs on the gated netlists, four-state
       reset check
   * - E1
     - The ECO's reset inverter was wired to the core reset flop's own output
       net, which grew from 0.05 to 64.5 um and took its clock to output from
       67.8 to 116.4 ps. The reset paths to ``cfg_rsp_valid``,
       ``cfg_req_ready`` and ``fec_valid`` lost about 72 ps (``cfg_rsp_valid``
       +139.1 to +64.8 ps at SS), and the metal revision's timing views would
       have shown those outputs later than the base's.
     - serious
     - The ECO takes the nearest branch of the reset tree of the same
       polarity, through buffers and inverter pairs, and never loads the
       flop's output. On the trial the four slacks returned to the base's.
     - the ECO's sign-off slack at SS and FF against the base's, the
       worst-path excerpts of the metal revision
   * - E2
     - The error word's NAND loads the outputs of the port registers
       ``cfg_rsp_data[16]`` and ``[17]``, which took their output setup from
       +147.6 to +113.7 ps and from +164.0 to +145.7 ps.
     - minor
     - Kept. The outputs keep over 100 ps against their 500 ps budget, and the
       hand-off views come from the metal revision, so the integration sees
       the new figures.
     - the ECO's sign-off port budgets, the metal revision's timing views
   * - E3
     - Nothing stopped an ECO run whose router moved far more than the
       change. One early trial with other routing settings changed 5,132
       nets and left 435 violations, and the frozen check still passed, with
       no bound on the nets rerouted.
     - minor
     - The ECO stops when the router leaves a violation or moves more than
       20 nets outside the change, the record lists the neighbours it moved
       (5 in each build), and the ECO configurations bound nets_rerouted at
       50. The ECO routes with the flow's layer settings.
     - the ECO stage itself, sign-off's frozen check and goals
   * - E4
     - The flag joins the core chain of the STICKY write strobe, so that
       chain is one flop longer and stops inverting, while the specification
       said that nothing else differs and the hand-off carried no chain
       listing. A tester using the base's chains fails that chain (140 of 257
       bits wrong in a trial).
     - minor
     - The specification and the integration notes give the chain that grows,
       and the hand-off carries the metal revision's chain listing.
     - the scan shift simulation on the ECO's netlist with its own listing
   * - E5
     - Worked through with no fault found: the gate mapping against the
       patched RTL with the QN inversions (simulated over all 4,096 decode
       values and 20,000 random states), ID bits 0 and 1 under every opcode,
       the flag at core reset edges A + 1 and A + 2 and at release, a datapath
       restart, a set against a clear (they cannot meet, and the set would
       win), back-to-back requests with response stalls, hold at the flag
       (+52.2 ps at FF on the trial) and through it in shift, and the setup
       of the configuration inputs (+82.6 ps before and after on the trial).
     - none
     - None needed.
     - the patched bench on the RTL and the netlists, equivalence of the ECO's
       netlist with the patched RTL, the ECO's sign-off slack in both modes

Release 2.0 retiming
====================

The retiming for the 1.25 GHz grade changed the configuration unit, the lane
buffer's not-empty flag and the distributor's credit check, with the claim
that no port changes its cycle behaviour. The review, by someone who had no
part in the change, worked the cases below through the RTL, against a cycle model of the previous
equations and against the interface specification. Three new unit benches
check this (``make -f tests/unit/retime.mk retime-unit``, seeds 1 to 3). They
pass on the retimed RTL and on the previous RTL, and each of them failed on a
copy of the retimed RTL with one deliberate fault (ready released a cycle late,
the not-empty flag compared with the old write pointer, the issue-side credit
check made on the current read alone). The lane buffer's fault also trips the
unit's own assertion, so it was run once more with that assertion removed, and
the bench's check failed at cycle 43. The locked bench of
``fuling_frm_400g_fast`` passed on the retimed RTL. No synthesis, layout or
timing run was made in this review, so T5 and T6 rest on the RTL and on the
figures of run 11.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Worked through with no fault found: back-to-back requests, a response
       held for 10 to 60 cycles on word 0 and on word 1, ready rising in the
       cycle of ``respond``, ``cfg_req_valid`` held while ready is low, a
       RESTART write answered under back-pressure, and the core reset in a
       command word, between command and data word, with word 0 or word 1
       held, followed by the first request after release. Ready, valid, the
       response word, ``response_last`` and ``busy`` match the previous
       equations in every cycle, and every response matches its request.
     - none
     - The selects on ``cfg_rsp_ready`` give the same next state as the
       previous enables in all four combinations of ready and valid, and
       reset gives 0 on both inputs of each select.
     - ``config_retime_tb`` (about 11,600 requests and 450 aimed resets a
       seed)
   * - T2
     - Worked through with no fault found: the credit check on each lockstep
       read and wait, on the plan load and the three window steps, across
       reads cancelled by a failed frame start and refunded, and across
       restarts with reads in flight and a new instance count or slot map.
     - none
     - With ``window_advance`` equal to ``lockstep_issue`` or
       ``plan_advance``, the two prepared checks give the previous decision.
       Note that the window is empty during the steps, so the step's check
       is always 1.
     - ``credit_retime_tb`` (no payload queue above 14 units)
   * - T3
     - Worked through with no fault found: discard, hunt and lockstep reads
       with rewinds (about a third of them while the write pointer crosses),
       the last word issued as a new one arrives, wrap of the 7-bit pointers,
       a full buffer, datapath restarts, lane resets with and without a
       stopped lane clock, and both resets together.
     - none
     - The rewind reload from ``commit_ptr`` is exact because the deskew
       never rewinds and commits in one cycle, which its own assertion
       checks. ``pointers_differ`` is cleared in every cycle of
       ``rd_hold``.
     - ``lane_buffer_retime_tb`` (every word read checked against the word
       written)
   * - T4
     - Worked through with no fault found: the core reset, a restart and each
       of the lane resets alone. ``credit_ok`` is 0 after the first edge that
       samples ``rst``. ``pointers_differ`` has no reset of its own, but every one of
       these resets raises ``rd_hold``, which forces its next value to 0 and
       masks ``rd_nonempty`` meanwhile. None of the new registers takes a
       synchronizer's first stage or a signal of another clock, because
       ``pointers_differ`` reads the second stage of the write pointer's
       Gray synchronizer.
     - none
     - All of them become ordinary core scan flops. The scan shift and
       four-state reset runs were not repeated on a netlist.
     - ``lane_buffer_retime_tb``, ``credit_retime_tb``, ``config_retime_tb``
   * - T5
     - ``cfg_rsp_ready`` now reaches 36 registers (``busy``,
       ``cfg_req_ready``, ``cfg_rsp_valid``, ``response_last`` and
       ``cfg_rsp_data``) through one select, where it used to pass an AND2,
       an OR2, an inverter and an AO32. Its hold need at FF is unchanged, so
       the repair will place hold cells on the pin's shared net ahead of all
       36 selects, where every setup path from the pin pays for them.
       ``cfg_req_ready`` has an AND with ``cfg_req_valid`` after its select,
       so the claim of a single select does not hold for it. The only new
       short register path is ``commit_ptr`` to ``issue_ptr`` on a rewind (a
       select and the hold clear), with a private net at each bit.
     - minor
     - None in the RTL. The gain of the retiming on these paths has to be
       read from the fast layout's SS setup with the hold cells in place, and
       the record should say where the repair put them.
     - the fast grade's sign-off slack at SS and FF, which passes on every
       endpoint (run records, Run 13 and Run 14). The closure step's hold
       cells stand at 12 ``cfg_rsp_data`` D pins (Run 14).
   * - T6
     - The retiming leaves ``cfg_req_data`` to ``request_word`` (32
       endpoints, -42.6 ps in run 11) and ``cfg_req_valid`` to
       ``request_taken`` (-39.9 ps) unchanged. Both paths already had no
       logic, or an AND3, and failed on their hold cells, because the word
       register is clocked behind a clock gate 32 ps after the mean arrival.
       Nothing in the change closes them at 800 ps.
     - moderate
     - To be decided by the block's owners. One way is to keep
       ``request_word`` off the inferred clock gate, so that its clock
       arrives with the rest and it needs fewer hold cells. The fast layout
       must then show both paths positive at SS and FF.
     - the fast grade's sign-off slack, which passes at SS and FF on every
       endpoint with ``request_word`` still gated (run records, Run 13 and
       Run 14)

Release 2.1 front end and storage
=================================

Release 2.1 reads the overhead bytes in line order, numbers the tributary
slots from the OMFI, changes the deskew's hunt rules and takes the frame
buffers down to a low watermark of 1. A reviewer who had no part in it had only
the requirements, the plan and the interface specification, and worked the
cases below through the stated rules. V1, V2 and V5 changed the RTL and the
specification, and the rest the documents alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Lanes 1 to 3 lead lane 0 by 20 words, so the hunt's first marker is
       lane 0's frame 0x34, whose MFAS reads 0x35 through a bit error. The
       target becomes 0x36, lane 0 takes the OMFI of frame 0x34, and its
       next marker (0x35) passes as the one before the target. All lanes
       align on 0x36 with the phase 12 slots off, and nothing is counted.
       An OMFI of 20 to 31 had no stated outcome.
     - serious
     - Word 956 of the first marker's lane must be a marker of the target,
       and an OMFI of 20 or more restarts the hunt. From release 2.2 the
       count is checked against the OMFI of every aligned frame, so a bit
       error in the OMFI that the hunt reads misnumbers two frames, and one
       in any later OMFI none (interface specification, Deskew).
     - unit bench runs ``first_next`` and ``omfi_range``
       (``tests/unit/frontend.mk``), bench run ``omfi_follow``
   * - V2
     - A payload block can carry 6F 6F 6F 14 14 14 in bytes 0 to 5, for
       example a mapped client's own FAS, which can recur at the same place
       in every frame. A hunt that restarts on every marker that is neither
       of the target nor of the frame before would then restart for good.
     - serious
     - Such a marker restarts the hunt only in the two windows in which a
       real marker of another frame can arrive, the first 128 words read on
       the first marker's lane and from word 908 on. A false marker that
       carries the target's MFAS is held and caught by the frame-start
       check as before. A false marker within those windows on another
       lane still restarts the hunt.
     - unit bench run ``false_fas``
   * - V3
     - By the plan's formula the bunched 300G map (slots 0 to 14 of every
       lane) tolerates 174.7 cycles of pause against the contract's 174,
       less than the formula's accuracy. The measured minimum fell from
       178 to 176 cycles as the sweeps grew longer.
     - moderate
     - None in the design. A 16-unit queue would add 2.7 cycles but takes
       the starting utilization over its target in dies that sit at their
       area goals (plan, Request pauses). The plan gives the formula's and
       the sweeps' figures.
     - ``tests/unit/pause.mk`` runs at the longest pause and 4 cycles
       beyond it with the bunched map
   * - V4
     - Idle cycles on the late lane were not counted in the skew. Two idle
       cycles just before the late lane's target marker take a held lane
       from 51 to 53 words, which is a hold restart.
     - moderate
     - The skew counts idle cycles: it is the difference between two
       lanes' positions in their streams at one instant (interface
       specification, Deskew).
     - none. The bench's runs with idle words (``300g``, ``marker_loss``)
       stay well under 48 words of skew
   * - V5
     - Only a hold restart gave 31 cycles of DISCARD. A stray marker on
       the late lane with the early lanes 48 words ahead, or a deskew error
       in the resume after a long pause, entered DISCARD with lanes nearly
       as full.
     - moderate
     - Every deskew error, and every restart of the hunt while a lane holds
       its marker, is followed by at least 31 cycles of DISCARD. A restart
       while every lane still hunts keeps one cycle, because a hunting lane
       frees every word that it passes, and 31 cycles there would drop the
       next markers and cost a frame.
     - unit bench run ``stray_fill``
   * - V6
     - The floor held again only after the first data answer, so an
       encoder that sent nothing after a restart kept the contract while
       the core realigned and the lanes slipped.
     - moderate
     - The floor also holds in every window that begins at D + 1,000 or
       later (interface specification, Request contract).
     - none; the bench's encoder requests from the first allowed edge
   * - V7
     - The target was named a multiframe, and the OMFI and the byte offset
       shared the symbol o.
     - minor
     - The target is the frame after the first marker, MFAS (m + 1) mod
       256, and the OMFI is t.
     - none
