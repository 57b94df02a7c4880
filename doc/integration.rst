=============================
Fuling-FRM integration notes
=============================

Fuling-FRM is delivered as one hard block, ``fuling_frm``, placed once for each
400G group of the line side. It sits between the host SerDes (four lanes on the
south edge) and the FEC encoder (north edge), with configuration, clocks,
resets and scan on the west edge.

The delivered build has three FlexO instances, so a group carries at most
300G. 400G needs the 4-instance build, which is larger (about 79,000 logic
cells against 66,000, and a fourth frame buffer) and is not the one signed
off. The behaviour at the ports is given in the
Fuling-FRM interface specification, and the floorplan and budgets in the
Fuling-FRM plan. These notes cover what the chip team has to provide and
check around the block.

Clocks
======

``core_clk`` enters on the west edge. Inside the block its insertion delay
lies between 300 and 350 ps at SS with at most 80 ps of skew, taken as the
nominal arrival at each clock pin (midway between the early and late
analyses). The mean at the port registers is about 316 ps. The FEC encoder
and the host PCS hang off the same root and must be balanced to that window,
because the budgets of the FEC and configuration ports count from the mean
clock arrival on both sides.

Each ``rxclkN`` is forwarded by the SerDes with its lane's bits and enters on
the south edge beside them. The lane budget counts from the edge at our pin,
so the parent must route the clock and the 129 data and valid bits of a lane as
a matched group, with the data launched no later than 550 ps after the clock
edge at the pin. The rx trees inside are at most 350 ps, with about 100 ps as
the target. The lane clocks are asynchronous to ``core_clk`` and need no
balancing against it.

``scan_clk`` (100 MHz) is used in shift mode only. In the functional mode
``scan_mode`` must be 0, which selects the functional clock at each of the
five clock muxes.

FEC encoder
===========

The encoder pulls symbols with ``fec_req`` and receives each answer exactly 7
cycles later, with no stall. It must keep to the ceiling and floor of its
modulation as given in the interface specification (section Request
contract), and to the stricter of two ceilings around a modulation change.
Answers carry filler until the datapath is primed, both after a core reset and
after a datapath restart, so the encoder should not treat the first answers as
frames. The first 480 bits of real data are the header of frame 0 of every
active instance. Staying below the floor does not corrupt the output, but the
lane buffers will eventually slip and the block realigns, losing payload.

Resets
======

The five resets (``core_rst_n`` and ``lane0_rst_n`` to ``lane3_rst_n``) are
independent and may be asserted and released in any order. Each can be used
alone in traffic, with the outcome given in the interface specification
(section Resets).

* ``core_rst_n`` is synchronized on assertion and release. Hold it low for at
  least three ``core_clk`` edges with the clock running. The encoder loses the
  answers to requests still in flight, so it should be reset with the block or
  drop its count of outstanding requests when the block is reset.
* ``laneN_rst_n`` is asserted asynchronously, so the core sees it even while
  ``rxclkN`` is stopped, and it is released on the lane's own clock. The lane's
  registers reset on the first ``rxclkN`` edges after it, so a pulse of any
  length takes effect. Release it only once ``rxclkN`` is stable.
* All reset pins are timed with a maximum delay and no functional path
  depends on their arrival within a cycle.

At power-up, start both kinds of clock, release the resets, then configure the
block and issue a datapath restart if the reset values do not fit. The core
discards lane words until all four lanes have locked and deskewed, so the
order in which lanes come up does not matter.

Configuration
=============

The block is configured through 32-bit packets on ``cfg_req_*`` and answers
with two response words per request on ``cfg_rsp_*``. It handles one request
at a time, so the management fabric must wait for both response words before
it sends the next request. The response delay is not fixed.

A modulation, slot-map or lane-map change is written to CONTROL, SLOT_MAP0 to
SLOT_MAP2 and LANE_MAP first and takes effect only with a write to RESTART.
A typical change runs as follows:

1. Write the new CONTROL, slot map and lane map.
2. Tell the encoder to keep to the stricter of the old and new ceilings.
3. Write 1 to RESTART.
4. Poll STATUS until aligned (bit 4) and primed (bit 5) are 1, then let the
   encoder use the new modulation's ceiling.

A slot map with more than 20 equipped slots per active instance is illegal and
makes the lane buffers slip. SLIP_COUNT, LOSS_COUNT and DESKEW_ERRORS are
16-bit saturating counters, and STICKY holds the fault flags until they are
written back as ones.

Scan
====

The block has ``SCAN_CHAINS`` chains (16 by default): one for each lane
domain and the rest on ``core_clk``, each of at most about 1,500 flops. In
shift mode ``scan_mode`` and ``scan_en`` are 1 and ``scan_clk`` shifts every
chain through the clock muxes. No chain crosses a clock domain. The scan flops
have only an inverting output, so each chain inverts its data once per flop
and the pattern tools must follow the parity of each position. The reset
synchronizers are not scanned, so the resets should be held inactive during
shift. ``scan_out`` carries data only in shift mode.

========================= ======== ======== ========================
Port                      func     shift    Notes
========================= ======== ======== ========================
``scan_mode``             0        1        selects ``scan_clk``
``scan_en``               0        1        also the clock gates' test enable
``scan_in[N-1:0]``        any      data     west edge
``scan_out[N-1:0]``       ignore   data     west edge
``scan_clk``              any      100 MHz
========================= ======== ======== ========================

Physical interface
==================

The outline is a rectangle twice as wide as it is tall. It is recorded in the
plan at RTL freeze, along with the pin placement. The lanes enter on the south
edge in lane order (lane 0 westmost), the FEC pins leave on the north edge,
centred, and everything else is on the west edge. Signals use M1 to M7, and the
supply pins are M7 straps on which the parent's grid lands. The static drop
inside the block is held to 3% per rail at 0.7 V, with 3 mW per frame buffer
and 1.5 mW per lane-buffer macro. Every input is expected to be driven like a
``BUFx2_ASAP7_75t_R`` and every output is sized for 4 fF.

Hand-off views
==============

============= ===================================================================
View          Content
============= ===================================================================
GDS           merged layout of the block with the macro layouts
LEF           abstract with pins, obstructions on M1 to M7 and the M7 supply pins
Liberty       timing model at the slow and fast corners, functional mode
netlist       final netlist with the scan chains stitched
SPEF          parasitics extracted from the routed block
SDC           one file per mode, ``func`` and ``shift``
============= ===================================================================

The Makefile builds every view from the routed database. The SRAM views are
typical only, so timing figures that rest on them are estimates. The routed
database and the table of Gray bus skew and delay and of clock-tree insertion
delays go with the views.
