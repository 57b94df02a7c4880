=======================================
Fuling-FRM interface specification
=======================================

Fuling-FRM (top module ``fuling_frm``) is one 400G slice of the DSP's
FlexO-x-DSH frame builder. It receives four OTUC slices from the host SerDes,
one per lane and each on its own recovered clock, locks to their alignment
markers, deskews and reorders them, and removes the unequipped 5G tributary
slots. The payload is then packed into two, three or four 100G FlexO instance
frames, and the FEC encoder pulls the result as 48 ten-bit symbols per request.
Configuration and status travel as packets on a 32-bit stream.

This document gives everything that is visible at the ports and registers.
The internal structure, timing budgets and floorplan are in the Fuling-FRM
plan.

Parameters
==========

============ ======= ==================================================
Parameter    Default Meaning
============ ======= ==================================================
INSTANCES    3       FlexO instance assemblers built (3 or 4)
SCAN_CHAINS  16      scan chains (one per lane, the rest in the core)
============ ======= ==================================================

A modulation of x times 100G uses x instances, so the default build with
``INSTANCES = 3`` supports 200G and 300G and has no 400G mode. 400G needs a
build with ``INSTANCES = 4``. Where the behaviour below depends on the
parameter, both values are given.

Ports
=====

All clocks are sampled on the rising edge. A budget is the part of the period
that the outside uses, given as input or output delay. Core-side budgets count
from the mean arrival of ``core_clk`` at our registers, because the FEC encoder,
the host PCS and the management logic hang off the same root and are balanced
to the same window. Lane budgets count from the ``rxclkN`` edge at our pin,
because the SerDes forwards each clock with its bits. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 8 14 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - 914 ps period
     - core clock, also shared with the FEC encoder
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     -
     - core reset, active low
   * - ``rxclk0`` .. ``rxclk3``
     - in
     - 1
     -
     - south
     - 1215.9 ps period
     - recovered lane clocks, each beside its lane's bits
   * - ``lane0_rst_n`` .. ``lane3_rst_n``
     - in
     - 1
     - async
     - west
     -
     - lane resets, active low
   * - ``laneN_data``
     - in
     - 128
     - ``rxclkN``
     - south
     - 550 ps input
     - lane word
   * - ``laneN_valid``
     - in
     - 1
     - ``rxclkN``
     - south
     - 550 ps input
     - the word is part of the stream
   * - ``fec_req``
     - in
     - 1
     - ``core_clk``
     - north
     - 365 ps input
     - symbol request from the encoder
   * - ``fec_data``
     - out
     - 480
     - ``core_clk``
     - north
     - 460 ps output
     - 48 symbols, symbol j in bits [10j+9:10j]
   * - ``fec_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - 460 ps output
     - answer to the request sampled 7 edges earlier
   * - ``cfg_req_data``
     - in
     - 32
     - ``core_clk``
     - west
     - 500 ps input
     - configuration request word
   * - ``cfg_req_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - 500 ps input
     -
   * - ``cfg_req_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - 500 ps output
     -
   * - ``cfg_rsp_data``
     - out
     - 32
     - ``core_clk``
     - west
     - 500 ps output
     - configuration response word
   * - ``cfg_rsp_valid``
     - out
     - 1
     - ``core_clk``
     - west
     - 500 ps output
     -
   * - ``cfg_rsp_ready``
     - in
     - 1
     - ``core_clk``
     - west
     - 500 ps input
     -
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - 10 ns period
     - shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     -
     - selects ``scan_clk`` on all five clock muxes
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west
     -
     - shift enable
   * - ``scan_in``
     - in
     - SCAN_CHAINS
     - ``scan_clk``
     - west
     -
     - chain inputs
   * - ``scan_out``
     - out
     - SCAN_CHAINS
     - ``scan_clk``
     - west
     -
     - chain outputs, 0 in the RTL before stitching

On the south edge the lanes come in lane order, lane 0 westmost. The FEC pins
are centred on the north edge.

Clocks and modes
================

======================= ============ ========================== ==========
Clock                   Period       Frequency                  Modes
======================= ============ ========================== ==========
``core_clk``            914 ps       1.094 GHz                  func
``rxclk0``..``rxclk3``  1215.9 ps    822.3 MHz + 100 ppm        func
``scan_clk``            10 ns        100 MHz                    shift
======================= ============ ========================== ==========

The lane clocks are 822.3 MHz within 100 ppm and asynchronous to each other
and to ``core_clk``. Setup uncertainty is 3% of each period (27.5 ps on
``core_clk``, 36.5 ps on the lane clocks) and hold uncertainty is 8 ps.

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In the shift mode
both are 1 and ``scan_clk`` clocks every register through the clock mux at
each of the five clock pins. The block is timed in these two modes only.

Lane input
==========

Lane word
---------

A lane word is sampled from ``laneN_data`` at a rising edge of ``rxclkN`` at
which ``laneN_valid`` is 1. Words with ``laneN_valid`` at 0 are not part of
the stream, so the SerDes may insert idle cycles. Bit k of the n-th valid word
is bit 128n + k of the lane's serial stream, and bit 0 is the earliest on the
line. The deserializer knows nothing of byte boundaries, so a slice frame may
start at any of the 128 bit positions of a word.

Slice frame
-----------

Each lane carries one OTUC slice. Once aligned, the stream is a sequence of
16-byte blocks, one per lane word, and byte b of a block is bits [8b+7:8b]. A
slice frame holds 4 rows of 239 blocks (956 blocks). Block (r, c), with
r = 0..3 and c = 0..238, is block number 239r + c of the frame.

The host sends each byte most significant bit first (ITU-T G.709, clause 5,
transmission order), and bit 0 of a lane word is the earliest on the line, so
every overhead byte sits bit-reversed in its byte of the block. The table gives
the values as they sit in the lane word:

=============== ============================================================
Block           Content
=============== ============================================================
(0, 0)          bytes 0..5 FAS, 6F 6F 6F 14 14 14 (F6 F6 F6 28 28 28 on the
                line), byte 6 MFAS, bytes 7..15 other overhead
(1, 0), (2, 0)  other slice overhead
(3, 0)          byte 15 holds the OMFI in bits [127:123], its least
                significant bit in bit 127, bytes 0..14 other overhead
(r, 1..238)     payload block with index q = 238r + c - 1 (q = 0..951)
=============== ============================================================

The MFAS counts frames modulo 256. The OMFI is the OPUCn multiframe indicator
(ITU-T G.709, OPUCn overhead, row 4 and column 16, bits 4 to 8 of the byte),
which counts frames modulo 20 independently of the MFAS. As an example, MFAS
0x35 arrives as byte 6 = 0xAC, and OMFI 6 as byte 15 = 0x60 when the three
other bits of that byte are 0. Overhead other than the FAS, MFAS and OMFI
passes through the block untouched and is not kept. Payload blocks are kept as
they arrive.

Tributary slot of a payload block
---------------------------------

The 20 tributary slots of a slice repeat every 20 payload blocks, and the cycle
runs on across rows and frames. The slots are numbered in the OMFI multiframe.
A frame holds 952 = 47 x 20 + 12 payload blocks, so each frame starts 12 slots
further on than the one before, and the start phase of a frame follows from
its OMFI (t):

    phase = (12 x t) mod 20

    s = (phase + q) mod 20

The five possible phases come in the order 0, 12, 4, 16, 8:

============ ======== ================= ==================== ===================
t mod 5      phase    slot of q = 0     slot of q = 951      next frame begins at
============ ======== ================= ==================== ===================
0            0        0                 11                   12
1            12       12                3                    4
2            4        4                 15                   16
3            16       16                7                    8
4            8        8                 19                   0
============ ======== ================= ==================== ===================

The OMFI of a frame arrives in row 3, after most of its payload, so the core
cannot wait for it. It numbers each frame from a count of its own that steps by
one at every frame, and checks that count against the OMFI of every frame (see
Deskew).
As an example, block (2, 17) of the frame with t = 7 has q = 492 and phase 4,
which gives slot 16.

The slot map has 80 bits. Global slot g = 20k + s names slot s of logical lane
k (k = 0..3), and bit g = 1 means that the slot is equipped and kept.

Lane lock
=========

Each lane receiver searches for the FAS on its own clock. The alignment is a
bit shift b (0..7) followed by a byte offset o (0..15), so the marker starts at
bit d = 8o + b of a word. The states are these:

========= ====================================================================
State     Behaviour
========= ====================================================================
HUNT      The FAS is compared at all 16 byte offsets of the stream shifted by
          b. After 1,024 valid words with no match, b steps to (b + 1) mod 8.
          The count starts at 0 on entering HUNT and after each step, and
          up to two words after a step are still compared at the previous
          shift.
          A match moves to PRESYNC with its offset o (the lowest, if several
          offsets match).
PRESYNC   If the FAS is found again exactly 956 valid words later at the same
          offset, the lane is LOCKED, otherwise it returns to HUNT, which
          searches from the next word.
LOCKED    The FAS is checked every 956 valid words at the locked offset. Three
          misses in a row are a marker loss, which is counted, stops the
          writes and returns to HUNT.
========= ====================================================================

A window at the right bit shift compares at least 1,022 of its words at that
shift, more than the 956 of a frame, so it always contains a marker. A lane
with the right shift therefore locks within 2 x 956 = 1,912 valid words. One
that starts at the worst shift can miss a marker in the first two words of the
right shift's window, so it needs up to 7 x 1,024 + 1,914 = 9,082 valid words,
about 11.0 us at 822.3 MHz with no idle cycles. Both counts leave out the
receiver pipeline, which adds a few cycles of latency.
A marker loss is declared at most 3 x 956 words after the last good marker.

In LOCKED every aligned word is written into the lane buffer, starting with the
marker word that confirmed the lock. While the buffer is in its reset handshake
(see Resets) nothing is written, and writing resumes at the next marker. A lane
returning to HUNT keeps its bit shift, so a lane whose line position has not
moved relocks within 1,912 words. The lock state of each lane is visible in
STATUS.

Lane buffer and slip
====================

Each lane has an elastic and deskew buffer of 64 words of 128 bits, written on
the lane clock and read by the core. When a word arrives and the buffer is
full, the word is dropped, a slip is counted for that lane and the lane returns
to HUNT. Losing lock takes the core out of alignment, so the lanes realign as
described under Deskew. A slip is rare in normal traffic because the encoder's
request floor keeps the core reading faster than the lanes write.

Deskew
======

The core aligns the four lanes at markers of one multiframe. It runs in these
states:

========== ===================================================================
State      Behaviour
========== ===================================================================
DISCARD    Any lane is not locked, or a buffer is in its reset handshake, or
           fewer than 31 cycles have passed since a deskew error or since a
           restart of the hunt while a lane held its marker (below). Every
           non-empty buffer is read and the words are dropped.
HUNT       All four lanes are locked and no buffer is in its handshake. Each
           lane reads ahead on its own and drops words up to a marker of the
           target, which it then keeps at the head of its buffer.
ALIGNED    All four lanes hold a marker of the target. Lockstep reads from the
           held markers on.
========== ===================================================================

A word is a marker when its bytes 0 to 5 hold the FAS. The hunt's first marker
is the first that it reads on any lane (the lowest physical lane's, if several
arrive in one cycle), with MFAS m. The target is the next frame, MFAS
(m + 1) mod 256, whose markers come at least 956 - 48 words after the first
marker on every lane, so none can have passed before the hunt began. The lane
of the first marker counts the words that it reads from that marker on. It
takes the OMFI (t) at word 717, in block (3, 0), which starts the count. The
target's count is (t + 1) mod 20 and its phase (12 x (t + 1)) mod 20. Word 956
of that lane must be a marker of the target.

The hunt starts again from DISCARD, without counting an error, in these cases:

* two lanes return first markers with different MFAS in the same cycle
* word 956 of the first marker's lane is not a marker of the target
* the OMFI at word 717 is 20 or more
* another lane reads a marker whose MFAS is neither the target nor m, while
  the first marker's lane is within its first 128 words or past word 907
* a lane holds 53 words from its marker on while another lane still hunts
  (a hold restart)

Other markers that a hunt reads are taken as payload, because a payload block
may carry the FAS pattern. Such a block that also carries the target's MFAS is
held like a marker, and the frame-start check in ALIGNED then counts a deskew
error.

The block tolerates up to 48 words of skew between the lanes (about 58 ns).
Skew is the difference between two lanes' positions in their streams at one
instant, so idle cycles on a lane add to its lag. A held lane counts the words
behind its marker as the core sees them arrive. With 48 words of skew it holds
51 when the last lane finds the target, and a hold restart at 53 frees its
first word before the lane's writer sees more than 61 of the 64. The 31 cycles
of DISCARD drain the lanes that held, so that the next hunt, which frees
nothing in its first few cycles, cannot fill them. A restart while every lane
still hunts is followed by one cycle of DISCARD, since a hunting lane frees
every word that it passes. Alignment follows one to two slice frames after the
last lane locks, one in the common case. After a deskew error at frame f the
lanes align at frame f + 2, and a corrupt MFAS in the first marker can cost one
frame more.

In ALIGNED a lockstep read takes one word from each lane. It happens in a cycle
in which all four buffers hold a word and every active instance has room for
the units the read delivers. A frame position p = 0..955 counts the reads. At
p = 0 all four words must be markers carrying the expected MFAS (the target,
then one more per frame), otherwise a deskew error is counted, the reads
already issued in that frame deliver nothing and the core returns to DISCARD.
Loss of lock on any lane, or a lane entering its handshake, also returns it to
DISCARD. Reads already issued are still delivered when a lane only loses lock,
and are dropped when a lane enters its handshake. The aligned state is visible
in STATUS.

In ALIGNED the count steps by one (mod 20) at every frame, and the core reads
the OMFI of every frame at p = 717 on the lane of the hunt's first marker. When
two frames in a row carry an OMFI below 20 that differs from their count, and
the second OMFI is one more (mod 20) than the first, the count takes the second
OMFI, and the next frame is numbered from it. A single wrong OMFI byte
therefore changes no slot, and a count that moves at frame f is followed from
frame f + 2. When the OMFI that the hunt reads is wrong, the target and the
frame after it keep the blocks of the wrong slots, and the third frame is right
again. As an example, a hunt that reads 4 instead of 12 in frame 19 numbers
frames 20 and 21 as 5 and 6. They carry 13 and 14, so frame 22 is numbered 15.
The OMFI check counts nothing and raises no flag.

Reorder
=======

Logical lane k is taken from physical lane LANE_MAP[2k+1:2k], and the 512-bit
word carries logical lane k in bits [128k+127:128k]. The marker checks above
are made per physical lane, and all four lanes carry the same MFAS. The reset
value 0xE4 maps every lane to itself.

Slot removal
============

A read at position p = 239r + c delivers overhead for c = 0, which is never
kept. For c = 1..238 the four blocks all lie in slot s of payload index
q = 238r + c - 1, and the block of logical lane k is kept when slot-map bit
20k + s is 1. The kept blocks of a read become 128-bit units in logical lane
order, and reads follow each other in order.

As an example, take a 300G map that equips every slot of logical lanes 0 and 1,
the even slots of lane 2 and the odd slots of lane 3 (60 slots, SLOT_MAP0 =
0xFFFFFFFF, SLOT_MAP1 = 0xA55555FF, SLOT_MAP2 = 0xAAAA). In a frame with
phase 0:

====== ============ ====== ================== ===============================
p      (r, c)       s      kept lanes         units
====== ============ ====== ================== ===============================
0      (0, 0)       ..     none (overhead)    0
5      (0, 5)       4      0, 1, 2            lane 0, lane 1, lane 2
6      (0, 6)       5      0, 1, 3            lane 0, lane 1, lane 3
239    (1, 0)       ..     none (overhead)    0
240    (1, 1)       18     0, 1, 2            lane 0, lane 1, lane 2
====== ============ ====== ================== ===============================

A legal map equips at most 20x slots, where x is the number of active
instances. An illegal map delivers more payload than the frames can carry, and
the lane buffers slip.

Distribution
============

The number of active instances x is 2 at 200G, 3 at 300G and 4 at 400G. Unit
n, counted from the last core reset or datapath restart and on across any
realignment, goes to instance n mod x. Continuing the example above, if the read
at p = 5 delivers units 300 to 302, they go to instances 0, 1 and 2, and the
read at p = 6 then sends lane 3's block (unit 305) to instance 2.

With the reset map at 300G each payload read delivers three units, one per
instance, and the same holds for four units at 400G in a 4-instance build.
With a 200G map that keeps slots 0 to 9 of every lane, a kept read sends lanes
0 and 2 to instance 0 and lanes 1 and 3 to instance 1.

FlexO instance frame
====================

Each active instance builds frames of 126 words of 256 bits. Bit k of word w is
bit 256w + k of the instance stream.

======== ===================================================================
Word     Content
======== ===================================================================
0        header, see below
1..124   data words, two 128-bit units each: unit 2j in bits [127:0] and unit
         2j + 1 in bits [255:128] of word j + 1 (u = 0..247 in stream order)
125      trailer, see below
======== ===================================================================

============ ==============================================================
Header bits  Field
============ ==============================================================
[127:0]      alignment marker 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0
[135:128]    frame count, 0 for the first frame after a core reset or
             datapath restart, then +1 per frame modulo 256
[137:136]    instance number
[139:138]    modulation code (0 200G, 1 300G, 2 400G)
[255:140]    0
============ ==============================================================

============= =============================================================
Trailer bits  Field
============= =============================================================
[247:0]       pad flags, bit u = 1 when unit u of the frame is pad
[255:248]     number of pad units in the frame (0 to 248)
============= =============================================================

A payload unit is a kept block, unchanged. A pad unit is 128 zero bits. A
receiver removes pad by the flags alone, because pad may fall anywhere in a
frame. The count is a check on the flags.

An instance inserts pad only when it must. A data word takes two payload units
when two are queued. When fewer are queued and the instance's frame buffer is
empty, the word is completed with pad, payload first (in the lower half).
Otherwise the instance waits for payload. Header and trailer need
no payload, so with no aligned input the frames carry pad only, with all 248
flags set and a count of 248.

FEC output
==========

Symbol mapping
--------------

Each request takes B = 480 / x bits from each active instance (240, 160 or 120
bits), namely the next B bits of that instance's stream. Symbol j of the answer
is ``fec_data[10j+9:10j]``, j = 0..47. It comes from instance j mod x and is
symbol b = j div x of that instance's take, i.e. take bits [10b+9:10b]. Bit 0
of a symbol is the earliest stream bit.

At 300G, for example, each take is 160 bits (16 symbols). ``fec_data[9:0]`` is
bits [9:0] of instance 0's take, ``fec_data[19:10]`` bits [9:0] of instance
1's, ``fec_data[39:30]`` bits [19:10] of instance 0's, and
``fec_data[479:470]`` bits [159:150] of instance 2's.

The first data answer after a reset carries the start of each instance's
header. At 300G (the default build) each take is header bits [159:0]. Symbols 0
to 35 hold the alignment marker, three alike at a time: 0x1F0, 0x0B8, 0x03D,
0x2D3, 0x2A5, 0x1E5, 0x388, 0x1A5, 0x35A, 0x312, 0x2D3 and 0x078. Symbols 36 to
38 are 0x00F (marker bits [127:120] and frame count 0). Symbols 39 to 41 hold
frame count bits [7:2], the instance number and the modulation code, giving
0x100, 0x140 and 0x180 for instances 0 to 2. Symbols 42 to 47 are 0. In a
4-instance build at 400G the take is 120 bits, so the first answer ends with
marker symbol 0x078, and the second answer carries 0x00F as symbols 0 to 3 and
0x200, 0x240, 0x280 and 0x2C0 as symbols 4 to 7.

In every cycle in which ``fec_valid`` is 0, ``fec_data`` is 0, except for the
answer cut off by a core reset at edge A + 1 (see Resets), whose data remains
until edge A + 2.

Latency
-------

A request sampled with ``fec_req`` = 1 at rising edge E is answered with
``fec_valid`` = 1 and ``fec_data`` launched at edge E + 7, exactly, for every
request and with no stall. The encoder sees the answer at edge E + 8.

Request contract
----------------

The encoder must keep between a ceiling and a floor:

========== ================================ =================================
Modulation Ceiling                          Floor
========== ================================ =================================
400G       a request in every cycle          830 in any 1,000 cycles
300G       at most 3 in any 4 cycles         620 in any 1,000 cycles
200G       at most 1 in any 2 cycles         420 in any 1,000 cycles
========== ================================ =================================

The ceiling holds an instance to 120 bits a cycle on average (120 x 1,
160 x 3/4 or 240 x 1/2), below the 128 bits a cycle that its frame buffer can
read. A request above the ceiling is still answered after 7 cycles. Such
requests drain the frame buffers, and the first answer that finds too few bits
in an instance's window sets the sticky underrun flag. From that answer on the
data is undefined until the next datapath restart or core reset.

The floor follows from the payload rate. At rxclk + 100 ppm a lane delivers
822.3 MHz x 1.0001 / 1094 MHz = 0.7517 words per core cycle. With every slot of
the modulation equipped, 952 of every 956 words are payload, so each active
instance receives

    512 x 0.7517 x 952/956 / 4 = 95.8 bits a cycle

for any x, because x instances share 20x slots. Of each request's 480/x bits
per instance, 248/252 carry units, since the header and trailer take 4 of each
frame's 252 unit places. The request rate r must therefore satisfy

    r x (480/x) x 248/252 >= 95.8

=========== ======================= ================ ===================
Modulation  unit bits per request   exact floor      floor used
=========== ======================= ================ ===================
400G        120 x 248/252 = 118.1   0.8114           0.83
300G        160 x 248/252 = 157.5   0.6085           0.62
200G        240 x 248/252 = 236.2   0.4057           0.42
=========== ======================= ================ ===================

We round each exact floor up to the next hundredth and add one more hundredth
(10 requests in 1,000). The extra gives each instance at least 1,180 bits per
1,000 cycles to cover an extra header and trailer (512 bits) or overhead block
that falls into one window, so the lane buffers cannot creep towards a slip.
Between floor and ceiling the instances absorb the difference with pad. The
floor need not hold across a core reset or a datapath restart, because the core
discards lane words until it has realigned. It holds again in every 1,000-cycle
window that begins after the first data answer that follows the reset or
restart, and in every window that begins at D + 1,000 or later (D as in
Datapath restart), because the core can realign and pass payload from
D + 1,208 on.

Because the floor is counted over 1,000 cycles, the encoder may send its
requests in bursts at the ceiling and then pause. The longest pause that the
contract allows is 170 cycles at 400G, 174 at 300G and 161 at 200G. The block
takes in any such pattern without a slip, with any legal slot map, up to 48
words of skew and every lane at up to 100 ppm above its nominal rate.

Configuration stream
====================

Request and response words move on ``cfg_req_*`` and ``cfg_rsp_*`` at a rising
edge at which valid and ready are both 1.

Request
-------

=========== ================================================================
Word 0 bits Field
=========== ================================================================
[31:30]     opcode: 0 read, 1 write, 2 and 3 reserved
[29:24]     tag
[23:12]     0
[11:0]      byte address, bits [1:0] ignored
=========== ================================================================

A write has a second word with the write data. A read or a reserved opcode has
no second word.

Response
--------

Every request gets exactly two response words, in request order.

=========== ================================================================
Word 0 bits Field
=========== ================================================================
[31:30]     opcode of the request
[29:24]     tag of the request
[23:16]     status: 0 OK, 1 unknown address, 2 reserved opcode, 3 read-only
            register written
[15:12]     0
[11:0]      address of the request as sent, bits [1:0] included
=========== ================================================================

Word 1 is the read data for a read, the register's value after the write for a
write (0 for RESTART and COUNTER_CLEAR), and 0 for any error. Only one request is handled at a time, so the next
request's first word is accepted only after the second word of the previous
response has been accepted. The master must not rely on a fixed response delay.

Registers
=========

All registers are 32 bits and reset with ``core_rst_n``. A datapath restart
leaves them unchanged. Bits not listed read 0.

ID reads 0x46524D02 and STICKY[12] is the configuration error flag. Both came
in with the metal revision of release 1.2 and are part of the base from
release 2.0. Releases 1.0 and 1.1 and the base layers of 1.2 read 0x46524D01,
and STICKY[12] reads 0 there. The revision is the low byte of ID. The
integration notes give the scan chain of each build.

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 20 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46524D02
     - [7:0] revision
   * - 0x004
     - INFO
     - RO
     - 0x1003 with the defaults
     - [2:0] INSTANCES, [15:8] SCAN_CHAINS
   * - 0x010
     - CONTROL
     - RW
     - 1 (INSTANCES 3), 2 (4)
     - [1:0] modulation: 0 200G, 1 300G, 2 400G. A write with code 3, or
       with 2 in a 3-instance build, leaves the field unchanged with status
       0, and word 1 shows the unchanged value.
   * - 0x014
     - RESTART
     - WO
     -
     - [0] write 1 to start a datapath restart. Reads 0.
   * - 0x020
     - SLOT_MAP0
     - RW
     - 0xFFFFFFFF
     - slots g = 0..31
   * - 0x024
     - SLOT_MAP1
     - RW
     - 0x0FFFFFFF (3), 0xFFFFFFFF (4)
     - slots g = 32..63
   * - 0x028
     - SLOT_MAP2
     - RW
     - 0 (3), 0x0000FFFF (4)
     - [15:0] slots g = 64..79
   * - 0x030
     - LANE_MAP
     - RW
     - 0xE4
     - [2k+1:2k] physical lane of logical lane k
   * - 0x040
     - STATUS
     - RO
     -
     - [3:0] lane locked, [4] aligned, [5] primed, [9:8] active modulation
   * - 0x044
     - STICKY
     - RW1C
     - 0
     - [0] underrun, [1] deskew error, [7:4] slip on lane 0..3,
       [11:8] marker loss on lane 0..3, [12] configuration error
   * - 0x050 + 4i
     - SLIP_COUNT_i
     - RO
     - 0
     - [15:0] slips on lane i, saturating
   * - 0x060 + 4i
     - LOSS_COUNT_i
     - RO
     - 0
     - [15:0] marker losses on lane i, saturating
   * - 0x070
     - DESKEW_ERRORS
     - RO
     - 0
     - [15:0] deskew errors, saturating
   * - 0x074
     - COUNTER_CLEAR
     - WO
     -
     - [0] write 1 to clear every counter. Reads 0.

STICKY[12] is set by every request that gets a non-zero status (unknown
address, reserved opcode, read-only register written). It is set at the edge
after the response's word 0 is first offered, so it reads 1 to the next
request. Like the other STICKY bits it is cleared by a write of 1, is 0 after
``core_rst_n`` and keeps its value across a datapath restart. A request that
gets status 0 never sets it, and a write to STICKY itself always gets status 0.

The reset values equip every slot of the largest modulation, the 60 slots of
logical lanes 0 to 2 with three instances and all 80 with four. CONTROL, the
slot map and the lane map take effect only at the next datapath restart, which
loads the active copies from the registers. STATUS[9:8] shows the active
modulation.

Resets
======

Edge numbering
--------------

For ``core_rst_n``, edge 1 is the first rising edge of ``core_clk`` that
samples ``core_rst_n`` = 1. The core reset synchronizer has two stages and
synchronizes both assertion and release, so registers leave reset at edge 3,
their first normal update. On assertion, edge A is the first edge that samples
``core_rst_n`` = 0, and registers are in reset from edge A + 2.

The lane resets are asserted asynchronously and released through their own
two-stage synchronizers. Edge 1 is the first ``rxclkN`` edge that samples
``laneN_rst_n`` = 1.

Core reset
----------

Requests sampled at edges 1 and 2 are ignored. Requests sampled at edge 3 and
later are answered 7 edges later. Those sampled before edge 23 get filler
(480 zero bits with ``fec_valid`` = 1), and from edge 23 on the answers carry
data, starting with the header of frame 0 of every active instance.
``cfg_req_ready`` first rises after edge 3, so the first configuration word can
move at edge 4. STATUS[5] (primed) becomes 1 when requests start to be
answered with data.

``cfg_req_ready``, ``cfg_rsp_valid`` and ``fec_valid`` are ANDed with the
registered output of the reset synchronizer, so they fall after edge A + 1.
The last configuration word that can move does so at edge A + 1, and the last
answer is launched at edge A. Requests sampled from edge A - 6 on get no
answer, and a configuration request whose response had not completed gets
none. The encoder and the configuration master must start again after the
release.

Mid-traffic behaviour
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Reset
     - Effect
     - Ports afterwards
   * - ``core_rst_n`` alone
     - The whole core is reset, registers and counters included. The lane
       receivers keep their lock, but the buffer handshake holds their
       writes. After release the core realigns from markers written after
       release. Frames restart at frame count 0 and unit 0.
     - ``fec_req`` is answered from edge 3, with filler until edge 23.
       ``cfg_req`` moves from edge 4. The lanes keep sampling throughout.
   * - ``laneN_rst_n`` alone (each of the four)
     - Lane N's receiver and the write side of its buffer are reset and its
       lock is lost. The core goes to DISCARD and drops the words of all four
       buffers. After lane N relocks, deskew realigns. The unit count and
       frame count run on.
     - Lane N samples words from its edge 3. The FEC and configuration ports
       are unaffected, and answers continue without a break, with pad once
       the queues run dry.
   * - Datapath restart
     - See below.
     - ``fec_req`` is answered throughout.

A lane reset does not count as a slip or a marker loss. While a lane is in
reset the core ignores its write pointer, because a stopped ``rxclkN`` may
leave it stale, and its STATUS lock bit is 0.

Datapath restart
================

A write of 1 to RESTART[0] starts a datapath restart. It acts on the deskew,
reorder, slot remover, distributor, assemblers, frame buffers, gearboxes and
the read sides of the lane buffers as a core reset does, for 4 cycles, and
loads the active modulation, slot map and lane map from the registers. The
configuration registers, the counters, the sticky flags, the request pipeline
and ``fec_valid`` are not reset. STATUS[3:0] reads 0 while the lane buffers run
the restart's reset handshake, for up to 12 cycles from edge W + 4, and the
receivers keep their lock.

Every request therefore keeps its 7-cycle answer across a restart. Let W be
the edge at which the data word of the RESTART write is accepted. The datapath
is held in reset at edges W + 4 to W + 7, and D = W + 8 is its first normal
edge. Answers launched from edge W + 4 on carry filler, up to the answers to
requests sampled at D + 20 and later, which carry data. This is the same rule
as after a core reset, where D is edge 3. A RESTART written while a restart
runs starts the 4 cycles again from its own W.

Around a modulation change the encoder keeps to the stricter ceiling of the
two modulations, from the time the RESTART write is sent until the first data
answer after the restart.

Slip and realignment
====================

A slip on lane N drops one word, sets STICKY[4+N], counts SLIP_COUNT_N and
sends lane N back to HUNT. The core then drops words from all four buffers
until lane N is locked again and deskew finds four markers with equal MFAS. A
marker loss does the same and counts in STICKY[8+N] and LOSS_COUNT_N. The
payload between the loss of alignment and the first aligned read is lost.
Distribution and the frames run on without a gap, because the instances fill
with pad.

Concurrent requests
===================

Where two requests can meet on one register, counter or buffer, the outcome is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - counter event in the cycle of a COUNTER_CLEAR write
     - cleared, then the event counted (count = 1)
   * - sticky bit set in the cycle of its RW1C clear
     - stays set
   * - counter at 0xFFFF and a new event
     - stays at 0xFFFF
   * - RESTART written during a restart
     - the restart is extended to 4 cycles from the new write and loads the
       registers again
   * - register write during a restart
     - the register takes the value, the active copy changes only at the next
       restart
   * - read of STATUS, STICKY or a counter in the cycle of an event
     - the order is free: the read returns the value before or after the
       event, and the event is never lost
   * - two configuration requests
     - cannot meet, because one request is handled at a time
   * - configuration error and the RW1C clear of STICKY[12]
     - cannot meet, because the two come from different requests. Were they
       to meet, the bit would stay set, as the other STICKY bits do.
   * - lane write into a full buffer while the core frees a word
     - the write sees the read pointer after its crossing, so the word is
       dropped and counted as a slip
   * - slip or marker loss within a few cycles of a reset of the same lane
     - may go uncounted, because the core masks the lane's events while it
       sees the lane reset
   * - marker loss on a word that finds the buffer full
     - counted as a marker loss only, because the word that declares the loss
       is not written
   * - core reset during a restart
     - the core reset wins and the configuration registers return to their
       reset values
   * - lane reset and core reset together
     - both handshakes run, both pointers stay at 0 until both have ended,
       and the order of release is free
   * - frame-buffer write and read of one instance
     - cannot meet, because writes and reads use alternate cycles
   * - ``fec_req`` during a core reset
     - ignored up to edge 2, answered with filler from edge 3
   * - ``fec_req`` during a restart
     - answered after 7 cycles with filler
   * - request above the ceiling
     - answered after 7 cycles. The first answer that finds too few bits in
       an instance's window sets STICKY[0], and the data is undefined from
       that answer until the next restart or core reset
