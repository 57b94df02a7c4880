# Commentary on the worst paths of the four-instance build: what limits each and what we would try next

[core_clk.setup]
path = "u_lane_buffer2.rd_data[49]$_DFF_P_ -> u_deskew.back_newer[2]$_DFF_P_"
limit = "Bit 1 of lane 2's multiframe number in the read word drives the deskew's compare with the target, whose difference back_newer tests for a newer marker. The flop's QN takes 115 ps, an HB1xp67 from repair drives 5 loads (6.0 fF) with 140 ps of slew in 100 ps, and an INVx1 drives 8 more (8.0 fF) in 98 ps, so the subtraction starts 312 ps after the clock pin. The subtraction and its zero and sign test then take eight cells (OA332, two OA331, AO21, MAJ, XOR, OR3 and INV) and 339 ps, 651 ps in all. The launch clock comes 51 ps after the capture clock, 24 ps once the shared part of the tree is credited. The next endpoints are the assembler queues of instances 1 to 3 from u_config.active_modulation[0] and [1] (+189.0 to +195.1 ps), and the worst clock gate enable, clockgate$_393/ENA from active_modulation[1], has +205.1 ps in sign-off."
next = "Nothing is needed at 184 ps. A BUFx2 in place of the HB1xp67 and a second inverter for the 8 loads would take most of the 198 ps in front of the subtraction."

[core_clk.hold]
path = "u_interleaver.g_instance[2].u_buffer.read_data[129]$_DFF_P_ -> u_interleaver.g_instance[2].u_gearbox.window[3][249]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI inside instance 2, from a register of the frame buffer behind the instance gate alone to a gearbox window register behind the instance gate and the inferred gate clockgate$_366. The capture clock comes 34 ps after the launch clock at FF, 14 ps once the shared part of the tree is credited, and clock to output takes 39 ps. The next endpoints are scan hops in instances 2 and 3 at +10.9 to +11.5 ps, and the worst hold at a macro pin, lane buffer 3's raddr_in[5] of the high register file, has +13.1 ps (e) in sign-off."
next = "Nothing is needed at 10.6 ps, which is just above the flow's 10 ps target. Stitching the chain so that a hop does not cross between differently gated banks, or a hold cell in such hops, would add margin on the next base layout."

[rxclk0.setup]
path = "u_receiver0.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer0.wr_ptr[5]$_SDFF_PP0_"
limit = "byte_offset[0] drives 6 loads (7.3 fF), among them an INVx4 that feeds an INVx8 with 39 loads (26.3 fF), 154 ps after the clock pin, to select the FAS compare result. The select takes six cells, to 394 ps after the clock pin, and the marker hit then sets the write enable, and the carry of lane buffer 0's write pointer follows, 19 cells and 773 ps of the 1216 ps period in all."
next = "Nothing is needed at 374 ps. A precomputed pointer increment would take the carry out if the lane clock ever rose."

[rxclk0.hold]
path = "u_lane_buffer0.wr_ptr[2]$_SDFF_PP0_ -> u_lane_buffer0.u_regfile_low"
limit = "Lane buffer 0's wr_ptr[2] reaches bit 2 of the low register file's write address through an INVx1 and a BUFx3 from repair that drives 14.6 fF, 75 ps after its clock at FF. The low macro's write clock comes through a dedicated BUFx16f (sram_clock_buffer_6) 9.0 ps after the launch clock, 2.6 ps once the shared part of the tree is credited. With the macro's 50 ps hold time, which comes from its typical-only view, 14.1 ps remain (e). The next rxclk0 endpoint is a scan hop at +14.7 ps."
next = "Nothing is needed at 14 ps (e)."

[rxclk1.setup]
path = "u_receiver1.byte_offset[1]$_DFFE_PP_ -> u_receiver1.word_count[8]$_SDFFE_PP0P_"
limit = "byte_offset[1] drives 5 loads itself (11.7 fF) and reaches the FAS select through an INVx5 and an INVx8 with 43 loads (28.3 fF, 62 ps of slew), 176 ps after the clock pin. The marker check then sets the word counter's next value, and word_count[8] takes it in 16 cells and 747 ps."
next = "Nothing is needed at 393 ps. A second copy of the byte_offset register, to split its loads, would take part of the 176 ps out."

[rxclk1.hold]
path = "u_receiver1.word_previous[28]$_DFFE_PP_ -> u_receiver1.shifted_data[18]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 14.3 ps after the launch clock at FF."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk2.setup]
path = "u_receiver2.byte_offset[0]$_DFFE_PP_ -> u_receiver2.presync$_DFFE_PP_"
limit = "Lane 2's byte_offset[0] is an SLVT SDFHx2 with 65 ps from clock to output, and a BUFx3 and a BUFx6f with 21 loads (16.3 fF) carry it to the FAS select, 156 ps after the clock pin. The marker check then decides presync, 19 cells and 813 ps in all. Lane 2's write pointer follows at +342.3 ps from byte_offset[1]."
next = "Nothing is needed at 339 ps. The path is long in cells rather than in loads, so folding the marker check into fewer levels is the step if the lane clock ever rose."

[rxclk2.hold]
path = "u_receiver2.word_previous[51]$_DFFE_PP_ -> u_receiver2.word_previous[40]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 12.7 ps after the launch clock at FF."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk3.setup]
path = "u_receiver3.byte_offset[0]$_DFFE_PP_ -> u_receiver3.presync$_DFFE_PP_"
limit = "byte_offset[0] drives 4 loads (9.9 fF) in 104 ps, then an INVx5 and an INVx6 with 12 loads carry it to the FAS select, 155 ps after the clock pin. The marker check then decides presync, 21 cells and 812 ps in all. Lanes 2 and 3 are now level (+338.7 and +338.1 ps), and lane 3's write pointer follows at +360.5 ps."
next = "Nothing is needed at 338 ps. As in lane 2, fewer levels in the marker check would be the step."

[rxclk3.hold]
path = "u_receiver3.word_previous[51]$_DFFE_PP_ -> u_receiver3.word_previous[55]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 12.5 ps after the launch clock at FF."
next = "Nothing is needed at 13 ps. A hold cell in the hop would cover a later change to the tree."

[crossings.setup]
path = "u_lane_reset_sync2.u_reset_sync -> u_lane_buffer2.u_lane_reset_sync.sync_meta$_DFF_P_"
limit = "The output of lane 2's reset synchronizer is also the lane's reset net, so the crossing into the core's synchronizer carries the reset buffering: the synchronizer's output (121 ps), an INVx3 with 20 loads (16.0 fF) and an INVx1 from repair that drives 6 loads (6.4 fF) with 108 ps of slew, 272 ps of the 600 ps bound. The next crossings are lane 0's reset at +336.5 ps, lane 1's request synchronizer at +342.4 ps and lane 3's reset at +361.0 ps."
next = "Nothing is needed at 300 ps. A separate flop copy of the reset for the crossing would take the buffering out of it."

[gray.setup]
path = "u_lane_buffer1.rd_gray[1]$_DFF_P_ -> u_lane_buffer1.u_rd_gray_sync.gray_sync_meta[1]$_DFF_P_"
limit = "Clock to output of lane buffer 1's rd_gray[1] (116 ps) and one INVx1 into lane 1's first synchronizer stage, 150 ps of the 600 ps bound. The bus's skew limit is the closer one, since the clock table of the same run gives this bus 32.8 ps of skew against its 120 ps limit, the most of the eight buses."
next = "Nothing is needed."

[lane_inputs.setup]
path = "lane2_data[105] -> u_receiver2.in_data[105]$_DFF_P_"
limit = "The 550 ps budget counts from the rxclk2 edge at the pin, and the capture clock comes 108 ps after that edge through lane 2's tree. The bit then spends 390 ps in its port buffer, an HB1 input buffer and five hold cells that the FF check asked for (two HB4 and three HB1, 324 ps of them at SS). The worst inputs of the other lanes have +326.9 ps (lane 3), +332.0 ps (lane 1) and +334.6 ps (lane 0) in sign-off."
next = "Nothing is needed at 326 ps. The worst lane hold slack is 37 ps, so some of the hold cells could go if the budget ever tightened."

[lane_inputs.hold]
path = "lane3_data[127] -> u_receiver3.in_data[127]$_DFF_P_"
limit = "With no minimum input delay the bit leaves with the rxclk3 edge at the pin and meets a capture clock 79 ps later through lane 3's tree, so its port buffer, an HB1 input buffer and three hold cells (an HB4, an HB3 and an HB1, 96 ps at FF) stand before the flop. The other lanes' worst inputs have +38.0 to +40.0 ps."
next = "Nothing is needed at 37 ps. Less insertion delay in the lane trees would let hold cells go and give the setup side back."

[fec_req.setup]
path = "fec_req -> u_interleaver.request[0]$_DFF_P_"
limit = "fec_req counts 365 ps from the late arrival at the reference register, the one nearest the mean, which at SS is instance 1's gearbox flop lower_word[220] (360.1 ps). Its BUFx2 port buffer drives 7.2 fF (46 ps, 61 ps of slew), an INVx3 and an INVx2 drive 12.1 fF each (96 ps), and an AND2 drives 8.4 fF into request[0] (65 ps), 214 ps in all with one or two loads per stage, so most of the load is wire. The flop's clock comes 55 ps before the reference. carries_data[0] follows at +231.6 ps."
next = "Nothing is needed at 214 ps. Placing the request flops nearer the fec_req pin would take most of the route out."

[fec_req.hold]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "At FF the reference register is instance 0's gearbox flop window[1][18], behind the inferred gate clockgate$_36. fec_req leaves at its early arrival (185.9 ps) and reaches carries_data[0] 88 ps later through the port buffer, the two inverters and an AND3, while that flop's clock comes 33 ps after the reference."
next = "Nothing is needed at 40 ps. The long route covers the hold check, so no hold cell was needed."

[fec_outputs.setup]
path = "u_interleaver.fec_data[360]$_DFF_P_ -> fec_data[360]"
limit = "Clock to output of fec_data[360] (98 ps), then an INVx1 that drives 10.1 fF of route with 128 ps of slew (67 ps), and an HB1xp67 output buffer (76 ps), 241 ps of the 460 ps budget from a flop clocked 0.9 ps before the reference. This is the worst output of the block, and the configuration outputs follow at +190.1 ps."
next = "Nothing is needed at 187 ps. A BUFx2 output buffer and a stronger inverter at the flop would take most of the 143 ps behind the flop."

[fec_outputs.hold]
path = "u_interleaver.fec_data[9]$_DFF_P_ -> fec_data[9]"
limit = "Clock to output of fec_data[9], an INVx1 and the HB1xp67 output buffer, 67 ps after a flop clock 7.7 ps before the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[cfg_inputs.setup]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[11]$_DFFE_PP_"
limit = "The 500 ps budget counts from the reference register's late arrival (360.1 ps), and the capture clock comes 56 ps before the reference. cfg_rsp_ready then runs through its BUFx2 input buffer and an AND2 into the response select, an OR2x6 with 33 loads (27.7 fF, 44 ps) and its inverse from a CKINVDCx16 with 38 loads (21.0 fF, 20 ps), and an AO32 and the closure step's SLVT hold cell (20 ps) lead into cfg_rsp_data[11], 180 ps in all."
next = "Nothing is needed at 120 ps. The layout is closed at 800 ps, and the 800 ps level gives this path +9.5 ps, the least of the block."
[cfg_inputs.hold]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[25]$_DFFE_PP_"
limit = "At FF the reference register is instance 0's gearbox flop window[1][18], behind the inferred gate clockgate$_36 (early arrival 185.9 ps). cfg_rsp_ready reaches cfg_rsp_data[25] through its BUFx2 input buffer, an INVx1, the OR2x6 of the response select with 23 loads (17.9 fF), an OAI22 and an AO32, 57 ps after that arrival, while the ungated response register's clock comes 30 ps after the reference. With 8 ps of uncertainty and a 7.8 ps hold time, 11.4 ps remain. This bit has no hold cell. The twelve response bits that the closure step gave one hold with more than this."
next = "Nothing is needed at 11.4 ps, over the flow's 10 ps target. The period does not enter the hold check, so the 800 ps level reads the same."
[cfg_outputs.setup]
path = "u_config.cfg_rsp_data[6]$_DFFE_PP_ -> cfg_rsp_data[6]"
limit = "Clock to output of cfg_rsp_data[6] (126 ps), an INVx2 and an HB1xp67 output buffer that drives the pin with 80 ps of slew (54 ps), 196 ps against the 500 ps budget from a flop clocked 0.1 ps before the reference. The response bits differ by a fraction of a picosecond here."
next = "Nothing is needed at 190 ps. A BUFx2 in place of the HB1xp67 output buffer would take part of its 54 ps."
[cfg_outputs.hold]
path = "u_config.cfg_rsp_valid$_DFF_P_ -> cfg_rsp_valid"
limit = "Clock to output of cfg_rsp_valid, a NOR2 and the BUFx3 output buffer, 65 ps after a flop clock 2.9 ps before the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[shift.setup]
path = "lane2_data[105] -> u_receiver2.in_data[105]$_DFF_P_"
limit = "The lane 2 input of the functional group again, timed on shift_lane2 with the 3000 ps shift budget and 300 ps of uncertainty, through the same port buffer, input buffer and five hold cells. scan_clk reaches lane 2's clock mux through its BUFx2 input buffer and three buffers from repair, 348 ps at SS."
next = "Nothing is needed at a 10 ns shift period."

[shift.hold]
path = "u_interleaver.g_instance[2].u_buffer.read_data[129]$_DFF_P_ -> u_interleaver.g_instance[2].u_gearbox.window[3][249]$_DFFE_PP_"
limit = "The same scan hop as the functional hold path of core_clk, timed on shift_core. scan_clk passes the core clock mux and both gates as core_clk does, so the capture clock comes 38 ps after the launch clock at FF, 14 ps once the shared part of the tree is credited, and 10.6 ps remain. The configuration response bits, the worst shift hold paths of run 30, now hold with more than this behind their hold cells."
next = "As for core_clk's hold path in functional mode."
