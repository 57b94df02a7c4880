# Commentary on the worst paths of the default build: what limits each and what we would try next

[core_clk.setup]
path = "u_config.active_modulation[1]$_DFFE_PP_ -> u_interleaver.g_instance[1].u_assembler.u_queue.queued[3]$_DFF_P_"
limit = "Instance 1's payload queue adds the units pushed and popped to its fill count, and the units pushed are the distributor's share for the active modulation. active_modulation[1] (an LVT SDFHx4 behind the inferred gate clockgate$_11) drives 15.9 fF of route with 67 ps of slew in 76 ps, and a BUFx6f, an INVx6 and a BUFx12f from repair take another 84 ps to reach an AO32x2 with 6 loads (77 ps). The share and the count then run through thirteen small cells (three full adders, two MAJ, OR2, OA33, XOR and AND2 among them) on 0.5 to 2.9 fF each, 505 ps to queued[3], 742 ps from the clock pin in all. The launch clock comes 58 ps after the capture clock, 38 ps once the shared part of the tree is credited. The next endpoints are instance 2's queued[2] and queued[3] from u_distributor.delivered_start[1] (+90.3 and +94.7 ps), and the worst clock gate enable, clockgate$_242/ENA from active_modulation[1], has +106.2 ps in sign-off."
next = "Nothing is needed at 87 ps. A copy of the active count registered in the distributor, next to its users, would take most of the 160 ps between the clock pin and the AO32x2 out. The count then follows a modulation change one cycle later, so it is an RTL change and waits for the next base layout."

[core_clk.hold]
path = "u_interleaver.g_instance[0].u_gearbox.window[2][39]$_DFFE_PP_ -> u_interleaver.g_instance[0].u_buffer.read_data[205]$_DFF_P_"
limit = "A scan hop from QN straight into SI inside instance 0, from a gearbox window register behind the inferred gate clockgate$_48 to an ungated frame buffer register. The capture clock comes 37 ps after the launch clock at FF, 17 ps once the shared part of the tree is credited, and clock to output takes 43 ps into 2.7 fF. The next endpoints are scan hops in the queues and gearboxes of instances 0 to 2 at +12.5 to +12.9 ps. The worst hold at a macro pin of the core, the address of instance 2's frame buffer RAM, has +16.4 ps (e)."
next = "Nothing is needed at 12 ps, which is above the flow's 10 ps target. Stitching the chain so that a hop stays between registers behind the same gate would take the skew out of hops like this one."

[rxclk0.setup]
path = "u_receiver0.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer0.wr_ptr[5]$_SDFF_PP0_"
limit = "byte_offset[0] (an RVT SDFHx4, 86 ps) feeds an INVx6 with 46 loads (28.7 fF, 83 ps of slew), and a BUFx3 and an INVx3 from repair carry it on to the FAS select, 208 ps after the clock pin. The select fas_hit[byte_offset] takes three cells (OA331, OA33 and OA331, 161 ps), and the marker check, the write enable and the carry of lane buffer 0's write pointer follow, 17 cells and 757 ps of the 1216 ps period in all. wr_ptr[6] follows at +398.5 ps."
next = "Nothing is needed at 390 ps. Splitting the 46 loads of the INVx6 would take part of its 42 ps and of the 80 ps of the two repair buffers behind it if the lane clock ever rose."

[rxclk0.hold]
path = "u_receiver0.word_previous[116]$_DFFE_PP_ -> u_receiver0.aligned_data[124]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 14.5 ps after the launch clock at FF, 7.4 ps once the shared part of the tree is credited, and 37 ps from clock to output. The next rxclk0 endpoints are scan hops at +14.3 and +14.7 ps."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk1.setup]
path = "u_receiver1.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer1.wr_ptr[5]$_DFF_P_"
limit = "byte_offset[0] (an LVT SDFHx4, 61 ps) drives an INVx4 with 17 loads (17.5 fF, 70 ps of slew), which drives an INVx8 from repair with 42 more (26.7 fF), 146 ps after the clock pin. The FAS select takes six cells (AO21, OA21, AO332, OA21, AO332 and OAI21), to 380 ps after the clock pin, and the marker check, the write enable and the carry of lane buffer 1's write pointer follow, 21 cells and 736 ps in all. word_count[8] follows at +413.5 ps."
next = "Nothing is needed at 408 ps. Computing wr_ptr + 1 ahead and letting the enable pick it in the last cell would take the AND2 levels of the carry out."

[rxclk1.hold]
path = "u_receiver1.shifted_data[1]$_DFF_P_ -> u_receiver1.word_previous[54]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 14.8 ps after the launch clock at FF, 8.6 ps once the shared part of the tree is credited. The next rxclk1 endpoints are scan hops at +14.7 ps."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk2.setup]
path = "u_receiver2.byte_offset[1]$_DFFE_PP_ -> u_lane_buffer2.wr_ptr[6]$_DFF_P_"
limit = "byte_offset[1] (an RVT SDFHx4) drives 5 loads itself (16.6 fF, 70 ps of slew) in 114 ps, and an INVx2 from repair and an OR2x2 with 5 loads bring it to the FAS select, which takes four cells (OA33, OA331, OA33 and OA331) to 353 ps after the clock pin. The marker check ends in an AND2x6 with 4 loads (13.3 fF, 48 ps), and the carry of lane buffer 2's write pointer follows, 17 cells and 689 ps in all. Lane 2 is the fastest of the four receivers, 39 ps ahead of lane 1."
next = "Nothing is needed at 447 ps."

[rxclk2.hold]
path = "u_receiver2.aligned_data[9]$_DFF_P_ -> u_lane_buffer2.u_regfile_low"
limit = "Bit 9 of receiver 2's aligned word reaches the write data of lane buffer 2's low register file through an INVx1 that drives 6.6 fF, 72 ps after its clock at FF. The macro's write clock comes through a dedicated BUFx16f (sram_clock_buffer_13) 8.9 ps after the launch clock, 2.4 ps once the shared part of the tree is credited. With the macro's 50 ps hold time, which comes from its typical-only view, 12.0 ps remain (e). This is the build's worst hold and the sign-off record's +12.0 ps. The next endpoints are write data bits 6 and 13 of the same macro at +12.7 and +12.8 ps (e), and the first register endpoint of rxclk2 is a scan hop at +14.5 ps."
next = "Nothing is needed at 12 ps (e). A hold cell on the write data pins would cover a later change to the macro's clock buffer."

[rxclk3.setup]
path = "u_receiver3.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer3.wr_ptr[5]$_DFF_P_"
limit = "byte_offset[0] (an RVT SDFHx4, 80 ps) drives a BUFx6f from repair with 8 loads (19.3 fF, 57 ps of slew), and an INVx1 and an OR2x2 with 5 loads bring it to the FAS select, which takes four cells (OA22, OA331, OA33 and OA211) to 394 ps after the clock pin. The marker check and the carry of lane buffer 3's write pointer follow through three AND2x4, 17 cells and 768 ps in all. Lane 3 is the slowest of the four receivers, and wr_ptr[4] follows at +381.7 ps."
next = "Nothing is needed at 378 ps. The path is long in cells rather than in loads, so fewer levels in the marker check and a precomputed pointer increment would be the steps if the lane clock ever rose."

[rxclk3.hold]
path = "u_receiver3.word_previous[18]$_DFFE_PP_ -> u_receiver3.word_previous[16]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 13.5 ps after the launch clock at FF, 6.9 ps once the shared part of the tree is credited. The next rxclk3 endpoints are scan hops at +14.7 and +15.0 ps."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[crossings.setup]
path = "lane3_rst_n -> u_lane_reset_sync3.u_reset_sync_meta"
limit = "The lane3_rst_n pin is on the left edge of the die (at 0, 63.8 um), and lane 3's reset synchronizer is placed near the lower right corner (221.9, 7.3 um), so the reset crosses the whole block. The route carries the input buffer and 12 buffers from repair (BUFx3 to BUFx6f and three HB1xp67, all but one with a single load, 27 to 43 ps each), and the set input of the first stage sees the edge 421 ps after the pin, with a 20 ps recovery time, against the 600 ps bound. The same port reaches the second stage's reset at +236.1 ps, and lane 2's reset follows at +299.5 ps."
next = "Nothing is needed at 199 ps. If the bound ever tightened, lane 3's reset synchronizer could be placed near the pin, which moves the long route onto the synchronized reset and its lane period."

[gray.setup]
path = "u_lane_buffer1.wr_gray[6]$_DFF_P_ -> u_lane_buffer1.u_wr_gray_sync.gray_sync_meta[6]$_DFF_P_"
limit = "Clock to output of lane buffer 1's wr_gray[6] (129 ps into 6.7 fF) and one INVx1 into the core's first synchronizer stage, 167 ps of the 600 ps bound. The bus's skew limit is the closer one, since the clock table's Gray check on the same run's parasitics gives this bus 52.3 ps of skew against its 120 ps limit, the most of the eight buses."
next = "Nothing is needed."

[lane_inputs.setup]
path = "lane1_data[74] -> u_receiver1.in_data[74]$_DFF_P_"
limit = "The 550 ps budget counts from the rxclk1 edge at the pin, and the capture clock comes 109 ps after that edge through lane 1's tree. The bit then spends 406 ps in its port buffer, an HB1 input buffer and six hold cells (two HB4 and four HB1, 342 ps of them at SS). The worst inputs of the other lanes have +313.8 ps (lane 2), +316.9 ps (lane 0) and +321.9 ps (lane 3) in sign-off."
next = "Nothing is needed at 313 ps. The worst lane hold slack is 41 ps, so some of the hold cells could go if the budget ever tightened."

[lane_inputs.hold]
path = "lane3_data[0] -> u_receiver3.in_data[0]$_DFF_P_"
limit = "With no minimum input delay the bit leaves with the rxclk3 edge at the pin and meets a capture clock 81 ps later through lane 3's tree, so its port buffer, an HB1 input buffer and three hold cells (two HB4 and an HB1, 91 ps at FF) stand before the flop. The other lanes' worst inputs have +41.9 ps (lane 1), +42.5 ps (lane 0) and +43.4 ps (lane 2)."
next = "Nothing is needed at 41 ps. Less insertion delay in the lane trees would let hold cells go and give the setup side back."

[fec_req.setup]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "fec_req counts 365 ps from the late arrival at the reference register, the one nearest the mean, which at SS is a queue register of instance 0 behind clockgate$_172 (353.1 ps). The BUFx2 port buffer drives 10.5 fF with 87 ps of slew (58 ps), the HB1xp67 input buffer takes 70 ps, and an AND2 and an AND3 lead into carries_data[0] (83 ps), 217 ps in all with one or two loads per stage. The flop's clock comes 62 ps before the reference, and its setup time is 32 ps. request[0] follows at +251.7 ps."
next = "Nothing is needed at 211 ps. A BUFx2 in place of the HB1xp67 input buffer would take part of its 70 ps."

[fec_req.hold]
path = "fec_req -> u_interleaver.request[0]$_DFF_P_"
limit = "At FF the reference register is a queue register of instance 1 behind clockgate$_289. fec_req leaves at its early arrival (182.8 ps) and reaches request[0] 71 ps later through the port buffer, the input buffer and the AND2, while that flop's clock comes 24 ps after the reference. carries_data[0] follows at +43.3 ps."
next = "Nothing is needed at 32 ps. The route from the pin covers the hold check, so no hold cell was needed."

[fec_outputs.setup]
path = "u_interleaver.fec_data[367]$_DFF_P_ -> fec_data[367]"
limit = "Clock to output of fec_data[367] (an SDFHx2, 116 ps), then an INVx1 that drives 11.8 fF of route with 154 ps of slew (77 ps) and an HB1xp67 output buffer (118 ps, with 119 ps of slew at the pin), 313 ps of the 460 ps budget from a flop clocked 0.5 ps before the reference. fec_data[328] and fec_data[61] follow at +126.1 and +126.4 ps."
next = "Nothing is needed at 114 ps. A BUFx2 output buffer and a stronger inverter at the flop would take most of the 195 ps behind the flop."

[fec_outputs.hold]
path = "u_interleaver.fec_data[318]$_DFF_P_ -> fec_data[318]"
limit = "Clock to output of fec_data[318], an INVx1 and the HB1xp67 output buffer, 68 ps after a flop clock 2.5 ps before the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[cfg_inputs.setup]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[27]$_DFFE_PP_"
limit = "The 500 ps budget counts from the reference register's late arrival (353.1 ps), and the capture clock comes 58 ps before the reference, so with 27.5 ps of uncertainty and a 31 ps setup time 298 ps remain for the data. cfg_rsp_ready then runs through its BUFx3 input buffer, two hold cells (an HB1 and a BUFx6f), an AO21 and two INVx2 to a BUFx12f from repair that carries the response select to 38 loads (24.4 fF, 29 ps), and an OR2, an OA331, an INVx1 and a third hold cell (an HB1) lead into cfg_rsp_data[27], 279 ps in all. The three hold cells take 90 ps of it at SS. This is the block's worst setup path and the sign-off record's +19.0 ps. cfg_rsp_data[28] follows at +19.2 ps, and all 15 setup endpoints under 50 ps start at cfg_rsp_ready."
next = "Nothing is needed at 19 ps. The hold cells are the price of the layout's 5 ps hold margin on these inputs, and this bit keeps +45.4 ps of hold at FF. Setup and hold add up to at least 62.3 ps on every configuration input register (cfg_rsp_data[28], +19.2 and +43.1 ps), so a later layout can trade between the two. A register on cfg_rsp_ready is the larger step, because it moves the response handshake by a cycle."

[cfg_inputs.hold]
path = "cfg_rsp_ready -> u_config.busy$_DFF_P_"
limit = "At FF the reference register is a queue register of instance 1 behind clockgate$_289 (early arrival 182.8 ps). cfg_rsp_ready reaches busy through its BUFx3 input buffer, an AO32, an HB1 hold cell, a NOR2 and a second HB1 (34 ps for the two), 70 ps after that arrival, while the register's clock comes 32 ps after the reference. The layout repaired these inputs against a minimum input delay of -5 ps, which sign-off keeps at 0. request_taken from cfg_req_valid follows at +26.5 ps and the request word at +26.7 ps (request_word[8])."
next = "Nothing is needed at 24 ps, which is well above the flow's 10 ps target."

[cfg_outputs.setup]
path = "u_config.cfg_req_ready$_DFF_P_ -> cfg_req_ready"
limit = "Clock to output of cfg_req_ready (an SDFHx2, 128 ps into 6.1 fF), an INVx8 with 3 loads (17.9 fF, 30 ps) and the AND2x4 that masks the output with the core reset, which drives 15.0 fF with 68 ps of slew (74 ps), and then a BUFx6f output buffer (45 ps). That is 278 ps against the 500 ps budget from a flop clocked 3.7 ps before the reference. cfg_rsp_valid follows at +126.9 ps from the core reset synchronizer, and cfg_rsp_data[15] at +137.7 ps."
next = "Nothing is needed at 112 ps. Placing the AND2x4 next to the output buffer would take most of its 15 fF of route."

[cfg_outputs.hold]
path = "u_config.cfg_rsp_data[22]$_DFFE_PP_ -> cfg_rsp_data[22]"
limit = "Clock to output of cfg_rsp_data[22], an INVx1 and an HB1xp67 output buffer, 70 ps after a flop clock 0.3 ps after the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[shift.setup]
path = "lane2_data[101] -> u_receiver2.in_data[101]$_DFF_P_"
limit = "A lane 2 input (+313.8 ps in the functional group), timed on shift_lane2 with the 3000 ps shift budget and 300 ps of uncertainty, through its port buffer, an HB1 input buffer and six hold cells (three HB3 and three HB1, 350 ps at SS). scan_clk reaches lane 2's clock mux through its HB1xp67 input buffer and three BUFx3 from repair, 339 ps at SS."
next = "Nothing is needed at a 10 ns shift period."

[shift.hold]
path = "u_receiver2.aligned_data[9]$_DFF_P_ -> u_lane_buffer2.u_regfile_low"
limit = "The rxclk2 hold path into lane buffer 2's low register file again, timed on shift_lane2. scan_clk passes its HB1xp67 input buffer, the three BUFx3 and lane 2's clock mux, so the macro's write clock comes 25.3 ps after the launch clock at FF, 2.3 ps once the shared part of the tree is credited, and with the macro's 50 ps hold time 12.0 ps remain (e)."
next = "As for rxclk2's hold path in functional mode."
