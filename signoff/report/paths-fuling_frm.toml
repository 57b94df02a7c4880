# Commentary on the worst paths of the default build: what limits each and what we would try next

[core_clk.setup]
path = "u_interleaver.g_instance[0].u_gearbox.byte_offset[4]$_DFF_P_ -> u_interleaver.g_instance[0].u_gearbox.take[232]$_DFF_P_"
limit = "Instance 0's gearbox shifts the two selected words down by the registered byte offset into take. The top offset bit, byte_offset[4] (an LVT SDFHx4, 62 ps), passes two INVx4 and a BUFx3 from repair, and then three OR2x2 of the shifter's select logic drive 14, 10 and 8 loads (11.4, 13.8 and 13.6 fF) with up to 86 ps of slew, 229 ps together. An OA332 and an INVx1 pick the byte (113 ps), and an AO331x2, an AO221x2 and a BUFx2 from repair each drive 13 to 17 fF of route towards take[232] (223 ps, then 19 ps of wire into the flop), 707 ps from the clock pin in all. The pin slew of 125 ps raises the flop's setup time to 53 ps. The launch clock comes 54 ps after the capture clock, 32 ps once the shared part of the tree is credited. The next take endpoint, take[37] from byte_offset[3], has +113.8 ps. The worst clock gate enable, clockgate$_413/ENA from u_distributor.delivered_start[1], has +84.3 ps in sign-off and is tighter than this path."
next = "Nothing is needed at 94 ps. Registering the decoded shift amount in place of byte_offset would take most of the 229 ps of the OR2 stages out, at the cost of more flops. That is an RTL change and waits for the next base layout."

[core_clk.hold]
path = "u_interleaver.g_instance[1].u_gearbox.window[1][198]$_DFFE_PP_ -> u_interleaver.g_instance[1].u_gearbox.upper_word[208]$_DFF_P_"
limit = "A scan hop from QN straight into SI inside instance 1's gearbox, from a window register behind the inferred gate clockgate$_89 to an ungated upper_word register. The capture clock comes 28 ps after the launch clock at FF, 13 ps once the shared part of the tree is credited, and clock to output takes 39 ps. This is the build's worst hold and the sign-off record's +12.2 ps. The next endpoints are scan hops in the interleaver at +12.9 to +13.1 ps, and the worst hold at a macro pin, the write enable of instance 2's frame buffer RAM, has +14.0 ps (e). The same hop is the worst hold path in shift mode."
next = "Nothing is needed at 12 ps, which is above the flow's 10 ps target. Stitching the gearbox chain so that consecutive flops share a gate would take the skew out of hops like this one."

[rxclk0.setup]
path = "u_receiver0.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer0.wr_ptr[5]$_SDFF_PP0_"
limit = "byte_offset[0] (an LVT SDFHx4) drives 26 loads itself (21.2 fF, 70 ps of slew) in 87 ps, and an INVx5 with 21 loads (15.8 fF) and an AND2 with 9 more follow, 179 ps after the clock pin. The FAS select and the marker check then set the write enable, and the carry of lane buffer 0's write pointer follows, 18 cells and 652 ps of the 1216 ps period in all."
next = "Nothing is needed at 492 ps. Taking the 26 loads off the flop's output would take part of the 179 ps out if the lane clock ever rose."

[rxclk0.hold]
path = "u_lane_buffer0.wr_ptr[2]$_SDFF_PP0_ -> u_lane_buffer0.u_regfile_low"
limit = "Lane buffer 0's wr_ptr[2] reaches bit 2 of the low register file's write address through an INVx2 and a BUFx6f from repair that drives 21.5 fF, 79 ps after its clock at FF. The low macro's write clock comes through a dedicated BUFx16f (sram_clock_buffer_5) 12.9 ps after the launch clock, 6.6 ps once the shared part of the tree is credited. With the macro's 50 ps hold time, which comes from its typical-only view, 14.1 ps remain (e). The next rxclk0 endpoint has +14.5 ps."
next = "Nothing is needed at 14 ps (e)."

[rxclk1.setup]
path = "u_receiver1.fas_hit[1]$_DFF_P_ -> u_lane_buffer1.wr_ptr[5]$_DFF_P_"
limit = "fas_hit[1] drives 5 loads with 72 ps of slew in 114 ps. The marker select fas_hit[byte_offset] takes six cells (AO21, OA21, AO332, OA21, AO332 and OAI21), to 271 ps after the clock pin, and the marker check, the write enable and the carry of lane buffer 1's write pointer follow, 18 cells and 620 ps in all."
next = "Nothing is needed at 519 ps. Computing wr_ptr + 1 ahead and letting the enable pick it in the last cell would take the carry levels out."

[rxclk1.hold]
path = "u_receiver1.aligned_data[61]$_DFF_P_ -> u_receiver1.aligned_data[52]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 13.5 ps after the launch clock at FF."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk2.setup]
path = "u_receiver2.byte_offset[1]$_DFFE_PP_ -> u_lane_buffer2.wr_ptr[5]$_DFF_P_"
limit = "byte_offset[1] drives a BUFx3 from repair with 24 loads (16.6 fF, 69 ps of slew), 144 ps after the clock pin. The FAS select and the marker check follow, and an OA21x2 drives 6 loads on 12.8 fF with 104 ps of slew (79 ps) before the carry of lane buffer 2's write pointer, 16 cells and 809 ps in all. Lane 2 is the slowest of the four receivers, 32 ps behind lane 3."
next = "Nothing is needed at 341 ps. Stronger drivers for the BUFx3's 24 loads and the OA21x2's route would take part of the 138 ps of those two stages."

[rxclk2.hold]
path = "u_receiver2.aligned_data[105]$_DFF_P_ -> u_receiver2.shifted_data[3]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 16.4 ps after the launch clock at FF."
next = "Nothing is needed at 16 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk3.setup]
path = "u_receiver3.byte_offset[1]$_DFFE_PP_ -> u_receiver3.word_count[6]$_DFFE_PP_"
limit = "byte_offset[1] drives only an INVx1, which drives an INVx8 with 52 loads (42.2 fF), and that an INVx11 with 39 more (23.1 fF), 217 ps after the clock pin, to select the FAS compare result. The marker check then sets the word counter's next value, and word_count[6] takes it in 15 cells and 763 ps."
next = "Nothing is needed at 373 ps. A stronger inverter in place of the INVx1 in front of the INVx8 would take part of the 217 ps out."

[rxclk3.hold]
path = "u_receiver3.shifted_data[39]$_DFF_P_ -> u_receiver3.shifted_data[33]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 14.0 ps after the launch clock at FF."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[crossings.setup]
path = "u_lane_reset_sync2.u_reset_sync -> u_lane_buffer2.u_lane_reset_sync.sync_meta$_DFF_P_"
limit = "The output of lane 2's reset synchronizer is also the lane's reset net, so the crossing into the core's synchronizer carries the reset buffering: the synchronizer's output (112 ps), an INVx1, a BUFx2 from repair with 14 loads (10.4 fF) and an INVx2 from repair that drives 8 loads (12.1 fF) with 98 ps of slew, 300 ps of the 600 ps bound. The next crossings are lane 1's reset at +353.6 ps and lane 0's lock flag at +354.8 ps."
next = "Nothing is needed at 269 ps. A separate flop copy of the reset for the crossing would take the buffering out of it."

[gray.setup]
path = "u_lane_buffer1.wr_gray[6]$_DFF_P_ -> u_lane_buffer1.u_wr_gray_sync.gray_sync_meta[6]$_DFF_P_"
limit = "Clock to output of lane buffer 1's wr_gray[6] (110 ps) and one INVx1 into the core's first synchronizer stage, 144 ps of the 600 ps bound. The bus's skew limit is the closer one, since the clock table of the same run gives this bus 27.4 ps of skew against its 120 ps limit, the most of the eight buses."
next = "Nothing is needed."

[lane_inputs.setup]
path = "lane2_data[100] -> u_receiver2.in_data[100]$_DFF_P_"
limit = "The 550 ps budget counts from the rxclk2 edge at the pin, and the capture clock comes 115 ps after that edge through lane 2's tree. The bit then spends 399 ps in its port buffer, the HB1 input buffer and six hold cells (three HB3 and three HB1, 339 ps of them at SS). The worst inputs of the other lanes have +333.5 ps (lane 3), +335.6 ps (lane 1) and +340.0 ps (lane 0) in sign-off."
next = "Nothing is needed at 324 ps. The worst lane hold slack is 36 ps, so some of these cells could go if the budget ever tightened."

[lane_inputs.hold]
path = "lane2_data[45] -> u_receiver2.in_data[45]$_DFF_P_"
limit = "With no minimum input delay the bit leaves with the rxclk2 edge at the pin and meets a capture clock 80 ps later through lane 2's tree, so its port buffer, an HB1 input buffer and four hold cells (an HB4, an HB3 and two HB1, 94 ps at FF) stand before the flop. The other lanes' worst inputs have +38.4 to +39.3 ps."
next = "Nothing is needed at 36 ps. Less insertion delay in the lane trees would let hold cells go and give the setup side back."

[fec_req.setup]
path = "fec_req -> u_interleaver.request[0]$_DFF_P_"
limit = "fec_req counts 365 ps from the late arrival at the reference register, the one nearest the mean, which at SS is instance 2's frame buffer flop ram_write_data[26] behind the instance gate (357.5 ps). A BUFx3 at the pin drives 13.0 fF (46 ps), an AND2 drives 14.5 fF with 97 ps of slew (83 ps), and a BUFx3 from repair drives 19.9 fF with 18 ps of wire into request[0] (89 ps), 223 ps in all with one or two loads per stage. The flop's clock comes 62 ps before the reference, and its pin slew of 104 ps raises its setup time to 50 ps. carries_data[0] follows at +229.3 ps."
next = "Nothing is needed at 187 ps. Placing the request flops nearer the fec_req pin would take most of the route out."

[fec_req.hold]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "At FF the reference register is instance 2's gearbox flop lower_word[28], also behind the instance gate. fec_req leaves at its early arrival (181.1 ps) and reaches carries_data[0] 84.5 ps later through the BUFx3, the AND2 and an AND3, while that flop's clock comes 25 ps after the reference."
next = "Nothing is needed at 47 ps. The long route covers the hold check, so no hold cell was needed."

[fec_outputs.setup]
path = "u_interleaver.fec_data[456]$_DFF_P_ -> fec_data[456]"
limit = "Clock to output of fec_data[456] (123 ps into 5.3 fF), then an INVx1 that drives 13.0 fF of route with 168 ps of slew (88.5 ps) and an HB1xp67 output buffer (97 ps, with 113 ps of slew at the pin), 310 ps of the 460 ps budget from a flop clocked 8.1 ps before the reference. fec_data[1] and fec_data[436] follow at +131.4 and +136.0 ps."
next = "Nothing is needed at 124 ps. A BUFx2 output buffer and a stronger inverter at the flop would take most of the 187 ps behind the flop."

[fec_outputs.hold]
path = "u_interleaver.fec_data[158]$_DFF_P_ -> fec_data[158]"
limit = "Clock to output of fec_data[158], an INVx1 and a BUFx2 output buffer, 67 ps after a flop clock 3.8 ps before the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[cfg_inputs.setup]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[4]$_DFFE_PP_"
limit = "The 500 ps budget counts from the reference register's late arrival (357.5 ps), and the capture clock comes 62 ps before the reference, so with 27.5 ps of uncertainty and a 19 ps setup time 305 ps remain for the data. cfg_rsp_ready then runs through its BUFx2 input buffer, an AND2 and two HB1 hold cells (73 ps) to an INVx4 from repair that carries the response select to 23 loads (17.1 fF, 38 ps), and an OAI22, an AO32 and a third HB1 lead into cfg_rsp_data[4], 276 ps in all. The three hold cells take 106 ps of it at SS. This is the block's worst setup path and the sign-off record's +28.4 ps. response_last follows at +30.1 ps, and all 22 setup endpoints under 50 ps start at cfg_rsp_ready."
next = "Nothing is needed at 28 ps. The hold cells are the price of the layout's 5 ps hold margin on these inputs, and the sum of setup and hold is at least 70.4 ps on every configuration input register (74.4 ps on this bit, with +46.0 ps of hold at FF), so a later layout can trade between the two. A register on cfg_rsp_ready is the larger step, because it moves the response handshake by a cycle."

[cfg_inputs.hold]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[10]$_DFFE_PP_"
limit = "At FF the reference register is instance 2's gearbox flop lower_word[28], behind the instance gate (early arrival 181.1 ps). cfg_rsp_ready reaches cfg_rsp_data[10] through its BUFx2 input buffer, an INVx1, an OA21, an INVx4, an OR2, an OA331, an INVx1 and an HB1 hold cell (12 ps), 73 ps after that arrival, while the register's clock comes 34 ps after the reference. The layout repaired these inputs against a minimum input delay of -5 ps, which sign-off keeps at 0, and the request word's worst hold is +29.8 ps (request_word[1])."
next = "Nothing is needed at 25 ps, which is well above the flow's 10 ps target."

[cfg_outputs.setup]
path = "u_config.cfg_rsp_valid$_DFF_P_ -> cfg_rsp_valid"
limit = "Clock to output of cfg_rsp_valid (123 ps), an INVx1 with 10 loads (6.2 fF, 53 ps), an AND2 and a BUFx2 output buffer, 247 ps against the 500 ps budget from a flop clocked 7.6 ps before the reference. cfg_rsp_data[1] follows at +167.0 ps."
next = "Nothing is needed at 148 ps. A separate inverter for the output, off the INVx1's 10 loads, would take part of its 53 ps."

[cfg_outputs.hold]
path = "u_config.cfg_rsp_data[11]$_DFFE_PP_ -> cfg_rsp_data[11]"
limit = "Clock to output of cfg_rsp_data[11], an INVx1 and an HB1xp67 output buffer, 63.5 ps after a flop clock 3.8 ps after the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[shift.setup]
path = "lane2_data[100] -> u_receiver2.in_data[100]$_DFF_P_"
limit = "The lane 2 input of the functional group again, timed on shift_lane2 with the 3000 ps shift budget and 300 ps of uncertainty, through the same port buffer, input buffer and six hold cells. scan_clk reaches lane 2's clock mux through its HB1xp67 input buffer and three buffers from repair, 364 ps at SS."
next = "Nothing is needed at a 10 ns shift period."

[shift.hold]
path = "u_interleaver.g_instance[1].u_gearbox.window[1][198]$_DFFE_PP_ -> u_interleaver.g_instance[1].u_gearbox.upper_word[208]$_DFF_P_"
limit = "The same scan hop as the core_clk hold path, clocked by scan_clk through its HB1xp67 input buffer and the core clock mux."
next = "As for core_clk in functional mode."
