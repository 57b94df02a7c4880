Spare cells and the metal revision
==================================

Runs 23 to 29 laid out both builds of release 1.2's base, with spare clusters and a planned
``scan_en`` tree, from the RTL and netlists of release 1.1. The ECO of the metal revision then
ran on the final base of each build. All ran on 8 threads.

Spares and the scan enable tree
-------------------------------

Run 23 (default build) and run 24 (four instances) were the first with spares and the planned
tree. Placement put 42 and 46 clusters on grids of 28.4 x 25.6 um and 28.2 x 28.2 um, 0.83% of
the synthesized cell area in the default build, and the starting utilization came to 48.3%.
The binned tree replaced the 1,258 buffers that timing-driven placement had hung on
``scan_en`` with 1,017 in seven levels. The flow's own figures were +52.3 ps of setup and
+12.1 ps of hold on run 23, +40.2 ps and +8.8 ps on run 24, with no slew violation.

A trial sign-off of the first ECO on run 23 failed electrical on slews up to 0.40 ns at the
inputs of the two level-5 buffers of the tree. Its root stood beside the port, so its net ran
about 190 um to the far buffer. The root now stays in the middle of its loads and BUFx12f
repeaters at most 50 um apart feed it from the port (run 26).

The rxclk3 tree
---------------

Release 1.1's four-instance layout had rxclk3 at 167.7 to 174.2 ps against 114.8 to 131.9 ps
on the other lanes. The lane side of lane buffer 3's reset handshake (``lane_req`` and the two
synchronizers of ``core_req`` and ``core_ack``, five registers) sat about 150 um out of its
lane, in lane 1's channel. Each has one net into its lane against several into its core-side
partners, so timing-driven placement carried them to x = 91 um, and the tree builder gave all
of rxclk3 an extra level to reach them.

.. code-block:: text

   run 21, fuling_frm_400g, rxclk3 tree
   mux AO22x2 (245.4, 1.8) -> root BUFx24 (223.8, 28.2)
      -> BUFx16f (190.8, 16.6), 195 um of wire to 7 leaves, two of them at x = 92 um
      -> BUFx16f (260.2, 13.9), 21 leaves in lane 3
   other lanes: mux -> BUFx24 13 to 22 um away -> BUFx8 leaves

The later tree did not help lane 3's inputs. Hold repair at FF added the same lateness to every
data bit, and those cells are slower at SS, so lane 3 had the build's worst lane-input setup
(+236.1 ps in sign-off, against +306 to +328 ps on the other lanes). Run 25 holds each lane's
five registers in an 8 x 8 um box in its channel above the clock entry (``flow/pins.tcl``).
A trial of that box alone on run 21's scripts gave rxclk3 134.1 to 140.0 ps and lane 3 input
setup +314.6 ps.

The four-instance core tree
---------------------------

Run 26 of the four-instance build came out with its core tree one level deeper than in
release 1.1 (nine buffers from the mux to most registers, against eight), at 326.7 to 358.2
ps on sign-off's parasitics, 8 ps over the cap. The tree builder's own tree stood at an
estimated mean of 350.3 ps, above the window floor of 335 ps, so no window buffer was there to
take out, and the latest registers were the read side of lane buffer 3 at the far east end.

Run 27 took leaf clusters of 48 sinks within 80 um. The builder's maximum level fell from 12
to 11 and its estimate to 337.5 ps, but sign-off read 310.9 to 351.1 ps, still 1.1 ps over.
Trials to CTS or to the end of the flow on that placement did not help: a skew limit of 60 ps
built the same tree, a span of 70 um a later one (400.5 ps against 396.5 ps at the builder's
latest sink), one size up for the 21 leaf buffers behind registers later than 348 ps left the
lane buffer 3 SRAM clock pins latest at 346.6 ps on the flow's parasitics, and BUFx24 on the
SRAM clock pins 346.1 ps.

Run 28 took 64 sinks within 90 um. The builder's own tree then came out at an estimated
mean of 330.9 ps with 27 ps of spread, under the default floor, and a floor of 325 ps for this
build keeps the window buffer that would lift it to 340.7 ps (seen with the default floor). The
own check read 303.4 to 330.5 ps on the flow's parasitics.

The record run of run 28 then failed electrical on one pin: a hold buffer (``HB1xp67``)
driving the write data pins of both lane 0 macros read 0.407 ns of slew at SS in sign-off's
extraction (limit 0.32 ns), where the estimate after global routing had it within the limit.
Run 29 repeats run 28 with the repairs fixing slew to 80% of the limit (``SLEW_MARGIN = 20``)
and passes. Its core tree reads 313.8 to 336.8 ps on the flow's parasitics. Its hold at FF is
+8.2 ps in sign-off, on a scan hop from instance 3's gearbox into instance 1's, short of the
flow's 10 ps target.

Base layouts
------------

Run 25 had both fixes of the placement but the root beside the port. Runs 26 (default) and 29
(four instances) are the bases of release 1.2, with every script frozen.

=======================  ===============  ===============  =================  =================
figure                   run 25, default  run 25, 400G     run 26, default    run 29, 400G
=======================  ===============  ===============  =================  =================
setup, flow, SS          +82.6 ps         +57.3 ps         +69.0 ps           +49.6 ps
hold, flow, FF           +11.9 ps         +10.3 ps         +12.7 ps           +8.6 ps
scan_en buffers          1,026            1,194            1,030 and 4 feed   1,198 and 4 feed
core_clk, flow's RC      --               --               313.9 to 342.0 ps  313.8 to 336.8 ps
=======================  ===============  ===============  =================  =================


Metal revision
--------------

The ECO (``eco/metal_eco.tcl``) finds the decode terms it needs by simulating every net of the
configuration unit that depends only on the address and opcode registers, since their names
differ between the two builds' netlists. The default netlist had an ID-read term and an
inverter in front of read bit 1, and the four-instance one had neither, so it takes 12 spares
there and 14 at four instances. A first version tapped the core reset flop's own output for
the flag's reset, which a review found cost about 72 ps on the reset paths to three ports
(design review, E1), and it now takes the nearest branch of the tree.

Restricting the ECO's nets to M2 to M5 with the routing layer settings made the router take
up every net with wire above M5 again (thousands of nets and hundreds of violations), and so
did a top layer of M5 for the detailed router alone. The ECO therefore routes its nets on the
flow's layers, and the frozen table holds the supply mesh (V7 to M9), which no signal uses.
The ECO stops when the router leaves a violation or moves more than 20 nets outside the
change.

Hold fix of the four-instance metal revision
--------------------------------------------

Run 29's base has one endpoint under the flow's 10 ps hold target at FF in sign-off, a scan
hop from instance 3's gearbox into instance 1's (+8.2 ps; the next endpoint has +11.7 ps).

.. code-block:: text

   run 29, fuling_frm_400g, func, FF, hold
   u_interleaver.g_instance[3].u_gearbox.take[101]$_DFF_P_/QN  -> 2 loads, 3.97 fF
   u_interleaver.g_instance[1].u_gearbox.take[217]$_DFF_P_/SI  arrival 0.2321, required 0.2239
   launch clock 0.1837 (behind instance 3's gate), capture clock 0.2211, slack 0.0082

The metal revision of that build now takes the spare BUFx4f nearest the capture flop and
puts it between the launch flop's output and the scan input (``eco/hold-fuling_frm_400g.txt``),
so it uses 15 spares and touches 34 nets, with 2 neighbours rerouted. The hop now has +24.5 ps, and the build's worst hold at FF is +11.7 ps, on a read address bit of lane buffer 3's register file, in the run that recorded the metal revision's figures. The default
build's metal revision is unchanged by this step: its DEF and netlist came out byte for byte
as before.

Release runs
------------

The release runs rebuilt each build from a clean clone with an empty build folder and ran the
whole sign-off of the base and of the metal revision with the release bars. An earlier
release run of the default build at commit e5c7af1 passed on the base, and failed the record
check alone on the metal revision, because the bench's two figures of the metal revision had
never been recorded. A release run of both builds at commit d97f1ae was cut off with its
machine and left no verdict, and its four-instance half had been superseded by the hold fix.

The default build's release runs were made at commit b894e22 (``make signoff-fuling_frm
SIGNOFF_FLAGS='--release -j 6'``). A release run compares its figures with the record and
writes none, so the four-instance metal revision's figures were recorded again after the hold
fix in a run of their own (commit 4edede1). That build's first release attempt, at 4edede1,
failed the rebuild check of its metal revision on one committed hand-off view, the shift
constraints at FF, which the hand-off renewal after the hold fix had left as they were. The
view was renewed at commit 1fea2c7, the attempt was stopped with its base run unfinished, and
both of that build's release runs were made again at 1fea2c7 from a new clone (``make -j2
signoff-build signoff-eco-build BUILD=fuling_frm_400g SIGNOFF_FLAGS='--release -j 4'``). The
commits between b894e22 and 1fea2c7 change neither the default build's inputs nor its hand-off
views.

.. code-block:: text

   fuling_frm      base  SIGNOFF PASS fuling_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fuling_frm      ECO   SIGNOFF PASS fuling_frm-eco: 31 passed; not applicable: antenna, levels, faults
   fuling_frm_400g base  SIGNOFF PASS fuling_frm_400g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fuling_frm_400g ECO   SIGNOFF PASS fuling_frm_400g-eco: 31 passed; not applicable: antenna, levels, faults

=====================================  ==============  ==============  ==============  ==============
figure (sign-off, SS setup, FF hold)   default base    default ECO     400G base       400G ECO
=====================================  ==============  ==============  ==============  ==============
setup                                  +68.5 ps        +68.1 ps        +48.9 ps        +47.6 ps
hold                                   +12.2 ps        +12.2 ps        +8.2 ps         +11.7 ps
power, workload, TT (e)                108.07 mW       108.07 mW       120.92 mW       120.92 mW
IR drop, VDD / VSS (e)                 2.11% / 2.21%   2.11% / 2.21%   2.21% / 1.98%   2.21% / 1.98%
cells added, removed, moved, resized   --              0, 0, 0, 0      --              0, 0, 0, 0
nets rerouted                          --              36              --              36
=====================================  ==============  ==============  ==============  ==============

The frozen check compares each metal revision with its base's final DEF: the base layers, the
pins, their order and the outline are unchanged, and so are the wires and vias of the supply
mesh on V7 to M9. The ECO record (``eco_map.rpt`` in the flow's reports of the metal revision)
gives, per build, the spare of each function, every rewired pin, the rerouted nets and the
spares left by cell. It lists 30 touched nets and 5 neighbours in the default build and 34 and
2 at four instances, on M1 to M7, where the frozen check counts 36 rerouted nets in each.

After each sign-off run the release ran the project's own checks on the same layout. On the
default build they passed on both layouts: the trees on the flow's parasitics (core_clk 313.9
to 342.0 ps, skew 28.1 ps, on the metal revision), the Gray buses (at most 112.4 ps of skew),
SLVT (0.0%), the scan shift simulation through all 16 chains, the four-state reset simulation,
and on the base the floorplan, spare and utilization checks (48.3%). On the four-instance
build they passed on both layouts as well: the trees (core_clk 313.8 to 336.8 ps, skew 23.0 ps,
on both), the Gray buses (at most 32.2 ps of skew), SLVT (0.0%), the scan shift simulation
through all 18 chains, the four-state reset simulation, and on the base the floorplan, spare
and utilization checks (48.2%).

Every figure of the release runs that the record holds came out within the record check's
tolerance of ``runs/signoff.csv``, and the README's table of targets was filled from these
runs. The mutant check caught 28 of 30 drawn mutants and 20 of 20 in control logic on the
default build, and 28 of 30 and 18 of 20 at four instances, on both layouts.
