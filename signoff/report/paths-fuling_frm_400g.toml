# Commentary on the worst paths of the four-instance build: what limits each and what we would try next

[core_clk.setup]
path = "u_lane_buffer3.wr_ptr_core[0]$_DFF_P_ -> u_distributor.credit_ok$_DFF_P_"
limit = "Lane buffer 3's write pointer as the core sees it is compared with its issue pointer (an XOR, two AO221 and an OR5), and the four lanes' not-empty flags are ANDed with the deskew's other conditions (an AND5 and an AND3) into its lockstep read, which a BUFx6f and a BUFx12f carry to ten loads, 392 ps after the clock pin. The read then decides which credit check the distributor registers in credit_ok, the one for the next two reads when the read window steps or the one for the current read: an AO331x2, an INVx6 with 20 loads (12.9 fF), an INVx2 with 8 and five cells (an OA21, an AND2, two OA332 and an AO32), 17 cells and 747 ps in all. The launch clock comes 64 ps after the capture clock, 39 ps once the shared part of the tree is credited. The worst clock gate enable, clockgate$_396/ENA from u_distributor.delivered_start[1], has +123.4 ps in sign-off. The next endpoint, at +113.6 ps from u_config.address[11], is bit 12 of the configuration unit's read data (response_second_held[12]), where the metal revision ORs in the new STICKY[12] configuration error flag through the spare OR2 spare_0_2_or_0 (net eco_read_data_12). Read data bit 0, which the new ID changes, follows at +118.3 ps through the spare AND2 spare_0_1_and_0 (net eco_read_data_0)."
next = "We would compute both credit checks ahead and let the read choose between them in the last cell, which would take most of the 355 ps behind the read (the AO331x2, the two inverters with their 28 loads and five more cells) out of this path. That is an RTL change and waits for the next base layout."

[core_clk.hold]
path = "u_lane_buffer3.read_address[4]$_DFF_P_ -> u_lane_buffer3.u_regfile_high"
limit = "Lane buffer 3's read_address[4] drives bit 4 of the read address of both of the buffer's register files through an inverter and a BUFx2 (13.6 fF), which feeds the high macro's pin directly and the low macro's through an HB1 hold cell from repair, 77 ps after its clock at FF. The high macro's read clock comes through a dedicated BUFx16f (sram_clock_buffer_17) 33.5 ps after the launch clock, 7.4 ps once the shared part of the tree is credited. With the macro's 50 ps hold time, which comes from its typical-only view, 11.7 ps remain (e). This is the build's worst hold, and it matches the sign-off record. The base's worst hold, the scan hop into u_interleaver.g_instance[1].u_gearbox.take[217]$_DFF_P_/SI (+8.2 ps), now passes through the spare BUFx4f spare_5_3_buf_0 (net eco_hold_15), the nearest spare to the capture flop, which adds 20 ps, and has +24.5 ps in sign-off. The next endpoints are scan hops in the interleaver at +11.8 to +12.0 ps."
next = "Nothing is needed at 12 ps (e), which is above the flow's 10 ps target. On the next base layout a hold cell on this pin, like the low macro's, would add margin."

[rxclk0.setup]
path = "u_receiver0.byte_offset[1]$_DFFE_PP_ -> u_receiver0.word_count[7]$_SDFFE_PP0P_"
limit = "byte_offset[1] drives 7 loads itself (13.0 fF), among them an INVx8 with 47 more (28.9 fF, 68 ps of slew), 161 ps after the clock pin, to select the FAS compare result. The marker check then sets the word counter's next value, and word_count[7] takes it in 15 cells and 695 ps of the 1216 ps period."
next = "Nothing is needed at 446 ps. A second copy of the byte_offset register, to split its loads, would take part of the 161 ps out if the lane clock ever rose."

[rxclk0.hold]
path = "u_receiver0.word_previous[68]$_DFFE_PP_ -> u_receiver0.word_previous[42]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 15 ps after the launch clock at FF."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk1.setup]
path = "u_receiver1.byte_offset[1]$_DFFE_PP_ -> u_receiver1.word_count[8]$_SDFFE_PP0P_"
limit = "byte_offset[1] reaches the FAS select through an INVx4, a BUFx6f with 33 loads (20.6 fF) and a BUFx12f with 40 more (23.1 fF), 211 ps after the clock pin. The marker check then sets the word counter's next value, and word_count[8] takes it in 18 cells and 710 ps."
next = "Nothing is needed at 427 ps. A second copy of the byte_offset register, to split its loads, would take most of the 211 ps out."

[rxclk1.hold]
path = "u_receiver1.word_previous[122]$_DFFE_PP_ -> u_receiver1.word_previous[120]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 15 ps after the launch clock at FF."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk2.setup]
path = "u_receiver2.byte_offset[1]$_DFFE_PP_ -> u_lane_buffer2.wr_ptr[5]$_DFF_P_"
limit = "byte_offset[1] drives 27 loads itself (19.5 fF, 81 ps of slew, 119 ps with clock to output) and a BUFx12f 32 more (19.0 fF), 179 ps after the clock pin, to select the FAS compare result. The marker hit then sets the write enable, and the carry of lane buffer 2's write pointer follows, in 16 cells and 741 ps."
next = "Nothing is needed at 408 ps. Taking the 27 loads off the flop's output would take most of its 119 ps out, and a precomputed pointer increment would take the carry out."

[rxclk2.hold]
path = "u_receiver2.in_data[74]$_DFF_P_ -> u_receiver2.in_data[76]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 16 ps after the launch clock at FF."
next = "Nothing is needed at 13 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk3.setup]
path = "u_receiver3.byte_offset[3]$_DFFE_PP_ -> u_receiver3.word_count[1]$_DFFE_PP_"
limit = "Lane 3's byte_offset[3] is an SDFHx2, while lanes 0 and 1 have SDFHx4 on all four byte_offset bits. Its QN drives 12.9 fF with 100 ps of slew (154 ps), then an INVx2 drives 10.4 fF (77 ps) and an OR2x2 with 18 loads 14.6 fF with 118 ps of slew (98 ps). The FAS select begins 328 ps after the clock pin. The marker check then sets word_count[1], in 14 cells and 845 ps. Lane 3 is now the slowest of the four receivers, 119 ps behind lane 2, and the next four endpoints are other bits of the same counter from the same flop (+289.6 to +291.4 ps)."
next = "Nothing is needed at 289 ps. On the next base layout, a larger byte_offset[3] flop and a buffer for the OR2x2's 18 loads would bring lane 3 near the other three."

[rxclk3.hold]
path = "u_receiver3.previous_valid$_DFFE_PP_ -> u_receiver3.shifted_data[84]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 14 ps after the launch clock at FF."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[crossings.setup]
path = "u_lane_reset_sync3.u_reset_sync -> u_lane_buffer3.u_lane_reset_sync.sync_meta$_DFF_P_"
limit = "The output of lane 3's reset synchronizer is also the lane's reset net, so the crossing into the core's synchronizer carries the reset buffering: the synchronizer's output (128 ps), an INVx2 with 15 loads (11.6 fF) and an INVx2 that drives 13.7 fF with 115 ps of slew, with 9 ps of wire into the flop, 287 ps of the 600 ps bound. The synchronizer sits near the south edge at x 245 um and the core's first stage at x 177 um, about 88 um away. The other three lanes' crossings have +329.3 to +355.1 ps."
next = "Nothing is needed at 284 ps. A separate flop copy of the reset for the crossing would take the buffering out of it."

[gray.setup]
path = "u_lane_buffer3.rd_gray[6]$_DFF_P_ -> u_lane_buffer3.u_rd_gray_sync.gray_sync_meta[6]$_DFF_P_"
limit = "Clock to output of lane buffer 3's rd_gray[6] (104 ps) and one INVx1 into lane 3's first synchronizer stage about 8 um away, 130 ps of the 600 ps bound. The bus's skew limit is the closer one, since the clock table of the same run gives this bus 14.9 ps of skew against its 120 ps limit (29.0 ps on the worst bus, lane buffer 0's write pointer)."
next = "Nothing is needed."

[lane_inputs.setup]
path = "lane3_data[35] -> u_receiver3.in_data[35]$_DFF_P_"
limit = "The 550 ps budget counts from the rxclk3 edge at the pin, and the capture clock comes 115 ps after that edge through lane 3's tree. The bit then spends 397 ps in its port buffer, an HB1 input buffer and six hold cells that the FF check asked for (three HB3 and three HB1, 335 ps of them at SS). Lane 3 is no longer behind the others: the worst inputs of lanes 0 to 2 have +328.0 to +330.7 ps in sign-off."
next = "Nothing is needed at 328 ps. The worst lane hold slack is 35 ps, so some of the hold cells could go if the budget ever tightened."

[lane_inputs.hold]
path = "lane2_data[13] -> u_receiver2.in_data[13]$_DFF_P_"
limit = "With no minimum input delay the bit leaves with the rxclk2 edge at the pin and meets a capture clock 81 ps later through lane 2's tree, so its port buffer, an HB1 input buffer and three hold cells (two HB4 and an HB1, 84 ps at FF) stand before the flop."
next = "Nothing is needed at 35 ps. Less insertion delay in the lane trees would let hold cells go and give the setup side back."

[fec_req.setup]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "fec_req counts 365 ps from the late arrival at the reference register, the one nearest the mean, which at SS is instance 1's gearbox flop take[236] (356.5 ps). The pin, on the north edge at x 191 um, is about 85 um from its BUFx2 input buffer and drives 13.1 fF of route (53 ps, 108 ps of slew). An INVx3 and an INVx2 then carry the request about 175 um on to an AND3 at x 29 um, 259 ps in all, into a flop whose clock comes 66 ps before the reference."
next = "Nothing is needed at 168 ps. Placing the input buffer at the fec_req pin would take the route off the port, and placing the request flops nearer the pin would shorten the rest."

[fec_req.hold]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "At FF the reference register is instance 2's gearbox flop upper_word[60]. fec_req leaves at its early arrival (184.3 ps) and reaches carries_data[0] 110 ps later through its route, the BUFx2, the two inverters and the AND3, while that flop's clock comes 30 ps after the reference."
next = "Nothing is needed at 65 ps. The long route covers the hold check, so no hold cell was needed."

[fec_outputs.setup]
path = "u_interleaver.fec_data[23]$_DFF_P_ -> fec_data[23]"
limit = "Clock to output of fec_data[23] (99 ps), then an INVx1 that drives 9.5 fF of route about 50 um to the output buffer near the pin, with 148 ps of slew (81 ps). That buffer is an HB1xp67 (106 ps), and the path uses 287 ps of the 460 ps budget from a flop clocked 0.5 ps before the reference. The flop sits at x 145 um and its pin at x 100 um on the north edge."
next = "A BUFx2 output buffer and a stronger inverter at the flop would take most of the 188 ps behind the flop, and placing the flop under its pin would shorten the route. Both change the base layers and wait for the next base layout."

[fec_outputs.hold]
path = "u_interleaver.fec_data[212]$_DFF_P_ -> fec_data[212]"
limit = "Clock to output of fec_data[212], an inverter and the BUFx2 output buffer, 67 ps after a flop clock 5 ps after the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[cfg_inputs.setup]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[23]$_DFFE_PP_"
limit = "The 500 ps budget counts from the reference register's late arrival (356.5 ps), and with the capture clock 61 ps before the reference, the uncertainty and the setup time, 299 ps remain. cfg_rsp_ready then runs through its BUFx3 input buffer, the AND2x4 of response_take and an OR2, a BUFx2 and an HB1 from hold repair, an INVx3 with 19 loads (11.2 fF), an AO32 and another HB1 in front of the flop, 251 ps in all. The three cells from hold repair take 101 ps of it at SS. This is the block's worst setup path and the sign-off record's +47.6 ps, and the next eleven endpoints are other response bits from the same port (+48.3 to +51.7 ps). The metal revision's read data bits (0, 1 and 12) enter the response a register earlier, in response_second_held, and are not on this path."
next = "The BUFx2 and the first HB1 sit ahead of the INVx3, where the response bits still share the path, and moving them onto the endpoints whose hold check needs them would give back part of their 70 ps. A register on cfg_rsp_ready is the larger step, because it moves the response handshake by a cycle."

[cfg_inputs.hold]
path = "cfg_rsp_ready -> u_config.busy$_DFF_P_"
limit = "At FF the reference register is instance 2's gearbox flop upper_word[60] (early arrival 184.3 ps). cfg_rsp_ready reaches busy through its BUFx3 input buffer, the AND2x4 of response_take, an HB1 hold cell (11 ps), a BUFx4 with 5 loads, an AO32 and a NOR2, 73 ps after that arrival, while busy's clock comes 35 ps after the reference."
next = "Nothing is needed at 22 ps, which is above the 10 ps that the flow holds at FF."

[cfg_outputs.setup]
path = "u_core_reset_sync.rst$_DFF_P_ -> cfg_req_ready"
limit = "The core reset register sits near the middle of the die at x 120 um, about 120 um east of the cfg_req_ready pin on the west edge. It reaches the pin through the reset net's buffering (a BUFx5 that drives 10.6 fF of route and two INVx6 further west), an AND2 and the BUFx2 output buffer, 243 ps against the 500 ps budget from a flop clocked 10 ps before the reference. cfg_rsp_valid follows at +154.9 ps from the same register. The next two, cfg_rsp_data[17] and cfg_rsp_data[16] at +163.1 and +165.2 ps, start at the flops whose outputs the metal revision now also routes about 23 um to the spare NAND spare_0_1_nand_0, which reads the response's status field for the STICKY[12] configuration error flag."
next = "Nothing is needed at 153 ps. A copy of the reset register near the west edge for the configuration outputs would take the reset buffering out of the path."

[cfg_outputs.hold]
path = "u_config.cfg_rsp_data[9]$_DFFE_PP_ -> cfg_rsp_data[9]"
limit = "Clock to output of cfg_rsp_data[9], an inverter and an HB1xp67 output buffer, 71 ps after a flop clock 4 ps after the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[shift.setup]
path = "lane3_data[35] -> u_receiver3.in_data[35]$_DFF_P_"
limit = "The lane 3 input of the functional group again, timed on shift_lane3 with the 3000 ps shift budget and 300 ps of uncertainty, through the same port buffer, input buffer and six hold cells (397 ps). scan_clk reaches lane 3's clock mux on the south edge at x 245 um from its pin on the west edge through its HB1 input buffer, four buffers and the mux, 406 ps at SS."
next = "Nothing is needed at a 10 ns shift period."

[shift.hold]
path = "u_lane_buffer3.read_address[4]$_DFF_P_ -> u_lane_buffer3.u_regfile_high"
limit = "The same read address into lane buffer 3's high register file as the core_clk hold path, clocked by scan_clk through its input buffer, a BUFx2 and the core clock mux, with the macro's read clock 39.4 ps after the launch clock, 7.4 ps once the shared part of the tree is credited. Like that path, it rests on the macro's typical-only hold time and is an estimate (e)."
next = "As for core_clk in functional mode."
