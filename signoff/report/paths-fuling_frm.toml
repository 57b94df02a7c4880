# Commentary on the worst paths of the default build: what limits each and what we would try next

[core_clk.setup]
path = "u_deskew.target_mfas[1]$_DFFE_PP_ -> u_deskew.target_phase[4]$_DFF_P_"
limit = "target_mfas[1] also feeds the lanes' marker compares, so its QN passes two inverters with 26 loads (20.1 fF, 124 ps of slew) in 135 ps. The digit sum of phase_of then takes three full adders in 366 ps (one sum output alone 161 ps), and the mod-5 decode three more cells, 704 ps from the clock pin in all. The launch flop sits behind the inferred gate clockgate$_315, so its clock comes 64 ps after the capture clock, 31 ps once the shared part of the tree is credited. The worst gate enable in sign-off, clockgate$_423/ENA from u_distributor.delivered_start[0], has +103.3 ps and is tighter than this path."
next = "A private copy of target_mfas for the phase decode would take the 135 ps of fanout buffering out. Because the digit sum mod 5 equals target_mfas mod 5, a mod-5 counter stepped with target_mfas would take the adders out as well."

[core_clk.hold]
path = "u_interleaver.g_instance[2].u_gearbox.window[2][163]$_DFFE_PP_ -> u_interleaver.g_instance[2].u_gearbox.window[2][37]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI inside instance 2's gearbox, between two window banks behind different inferred gates (clockgate$_351 and clockgate$_346) under the instance gate. The capture clock comes 33 ps after the launch clock at FF, 13 ps once the shared part of the tree is credited. The same hop is the worst hold path in shift mode."
next = "Nothing is needed at 12 ps. Stitching the gearbox chain so that consecutive flops share a gate would take the skew out of hops like this one."

[rxclk0.setup]
path = "u_receiver0.word_count[0]$_SDFFE_PP0P_ -> u_receiver0.bit_shift[2]$_SDFFE_PP0P_"
limit = "word_count[0] drives 8 loads (119 ps with clock to output), and the compare of the 10-bit word count runs as a chain of six OR gates. The bit_shift step follows in four cells (INV, AO32, INV, AO33), 10 cells and 599 ps of the 1216 ps period in all."
next = "Nothing is needed at 540 ps. A balanced compare in place of the OR chain would take about half of it if the lane clock ever rose."

[rxclk0.hold]
path = "u_receiver0.word_previous[112]$_DFFE_PP_ -> u_receiver0.word_previous[105]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 13 ps after the launch clock at FF."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk1.setup]
path = "u_receiver1.fas_hit[4]$_DFF_P_ -> u_lane_buffer1.wr_ptr[5]$_DFF_P_"
limit = "fas_hit[4] drives 8 loads (122 ps with clock to output). The marker select fas_hit[byte_offset] and the marker check then take 11 cells and 361 ps, and the carry of lane buffer 1's write pointer six cells more, 17 cells and 642 ps in all."
next = "Nothing is needed at 508 ps. Computing wr_ptr + 1 ahead and letting the enable pick it in the last cell would take the carry levels out."

[rxclk1.hold]
path = "u_receiver1.aligned_data[40]$_DFF_P_ -> u_receiver1.aligned_data[32]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 14 ps after the launch clock at FF."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk2.setup]
path = "u_receiver2.byte_offset[1]$_DFFE_PP_ -> u_lane_buffer2.wr_ptr[5]$_DFF_P_"
limit = "byte_offset[1] reaches the FAS select through an INVx3, a BUFx6f with 40 loads (19.5 fF) and an OR2x4 with 15 more, 235 ps after the clock pin. The marker hit then sets the write enable, and the carry of lane buffer 2's write pointer follows, in 16 cells and 721 ps."
next = "Nothing is needed at 416 ps. Duplicating the byte_offset register per group of byte selects would cut most of the 235 ps."

[rxclk2.hold]
path = "u_receiver2.word_previous[33]$_DFFE_PP_ -> u_receiver2.word_previous[35]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 14 ps after the launch clock at FF."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk3.setup]
path = "u_receiver3.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer3.wr_ptr[5]$_DFF_P_"
limit = "byte_offset[0] fans out through an INVx2 with 26 loads (18.0 fF, 116 ps of slew), an INVx3 with 10 and a BUFx6f with 18, 259 ps after the clock pin. The marker hit and the write enable follow, then the carry of lane buffer 3's write pointer, in 16 cells and 787 ps. Lane 3 is now the slowest of the four receivers."
next = "Nothing is needed at 361 ps. Taking loads off the INVx2 at the head of the select's buffering is the first step if margin is needed."

[rxclk3.hold]
path = "u_receiver3.word_previous[114]$_DFFE_PP_ -> u_receiver3.shifted_data[105]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 15 ps after the launch clock at FF."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[crossings.setup]
path = "u_receiver0.locked$_SDFFE_PP0P_ -> u_lane_buffer0.u_locked_sync.sync_meta$_DFF_P_"
limit = "Lane 0's lock flag leaves its register near the west edge (x 29 um) for a synchronizer that was placed in the core at x 154 um, about 128 um away. An inverter and three cells from repair (two INVx1 and a BUFx3) carry it there, the BUFx3 driving 16.2 fF with 93 ps of slew and 17 ps of wire into the flop, 304 ps against the 600 ps bound."
next = "Nothing is needed at 246 ps. Placing both stages of the synchronizer beside the receiver, with the long route after its second stage in the core domain, would shorten the bounded part."

[gray.setup]
path = "u_lane_buffer0.wr_gray[4]$_SDFF_PP0_ -> u_lane_buffer0.u_wr_gray_sync.gray_sync_meta[4]$_DFF_P_"
limit = "Clock to output of lane 0's wr_gray[4] (111 ps), an inverter and a BUFx3 from slew repair that drives 17.9 fF with 103 ps of slew, 217 ps of the 600 ps bound. The first synchronizer stage of this bit was placed about 112 um from its source, while those of the other six bits sit within 48 um of theirs. This bit alone sets the bus's 109.1 ps of skew against its 120 ps limit, which is the closer one."
next = "Placing bit 4's synchronizer with the other six would bring the bus skew down to theirs (65 ps) and shorten this route."

[lane_inputs.setup]
path = "lane2_data[52] -> u_receiver2.in_data[52]$_DFF_P_"
limit = "The 550 ps budget counts from the rxclk2 edge at the pin, and the capture clock comes 113 ps after that edge through lane 2's tree. The bit then spends 406 ps in its port buffer, the HB1 input buffer and the six hold cells behind them (three HB3 and three HB1) that the FF check asked for."
next = "Nothing is needed at 314 ps. The worst lane hold slack is 39 ps, so some of these cells could go if the budget ever tightened."

[lane_inputs.hold]
path = "lane1_data[125] -> u_receiver1.in_data[125]$_DFF_P_"
limit = "With no minimum input delay the bit leaves with the rxclk1 edge at the pin and meets a capture clock 77 ps later through lane 1's tree, so its port buffer, an HB1 input buffer and four hold cells (two HB4 and two HB1, 119 ps at FF in all) stand before the flop."
next = "Nothing is needed at 39 ps. Less insertion delay in the lane trees would let hold cells go and give the setup side back."

[fec_req.setup]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "fec_req counts 365 ps from the reference register's late arrival (359.7 ps), which is now instance 1's gearbox flop lower_word[9]. The port buffer drives 9.5 fF of route down to the HB1 input buffer (74 ps), and an AND3 follows, 186 ps in all, into a flop about 93 um from the pin whose clock comes 64 ps before the reference."
next = "Nothing is needed at 239 ps. The HB1 input buffer also holds the FF hold path into the same flop at 31 ps, so it should stay."

[fec_req.hold]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "fec_req leaves at the reference register's early arrival (185.2 ps) and reaches carries_data[0] 71 ps later through the port buffer, the HB1 input buffer (31 ps) and the AND3, while that flop's clock comes 25 ps after the reference."
next = "Nothing is needed at 31 ps. The HB1 input buffer is what keeps it above the 10 ps that the flow holds at FF."

[fec_outputs.setup]
path = "u_interleaver.fec_data[322]$_DFF_P_ -> fec_data[322]"
limit = "Clock to output of fec_data[322] (103 ps), then an INVx1 that drives 12.3 fF of route about 59 um to the output buffer under the pin, with 159 ps of slew. That buffer is an HB1xp67, which takes 111 ps at this slew, so the path uses 293 ps of the 460 ps budget from a flop clocked 1 ps after the reference."
next = "A BUFx2 output buffer and a stronger inverter at the flop would take most of the 190 ps behind the flop. Both are resizes, so they wait for the next base layout."

[fec_outputs.hold]
path = "u_interleaver.fec_data[212]$_DFF_P_ -> fec_data[212]"
limit = "Clock to output of fec_data[212], an inverter and the HB1 output buffer, 70 ps after a flop clock 5 ps before the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[cfg_inputs.setup]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[0]$_DFFE_PP_"
limit = "The 500 ps budget counts from the reference register's late arrival (359.7 ps), and the capture clock comes 62 ps before it. After its port buffer and the AND2x4 of response_take, cfg_rsp_ready drives the response register's select, an OR2x6 with 27 loads (20.4 fF) and a BUFx6f with 11 more (85 ps), and an OA33 and an OAI21 lead into cfg_rsp_data[0], 224 ps in all. This is the block's worst setup path, and the next seven endpoints are other response bits behind the same select."
next = "Splitting the select's 38 loads over more drivers would take part of its 85 ps. A register on cfg_rsp_ready is the larger step, because it moves the response handshake by a cycle."

[cfg_inputs.hold]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[21]$_DFFE_PP_"
limit = "cfg_rsp_ready reaches cfg_rsp_data[21] through the port buffer, the AND2x4 of response_take, two buffers and an AO32, 70 ps after the reference register's early arrival, while that flop's clock comes 31 ps after the reference."
next = "Nothing is needed at 23 ps. No hold cell stands in this path, so a host whose minimum delay came out below zero would need one here."

[cfg_outputs.setup]
path = "u_config.cfg_rsp_data[16]$_DFFE_PP_ -> cfg_rsp_data[16]"
limit = "Clock to output of cfg_rsp_data[16] (116 ps into 3.8 fF, 66 ps of slew), an HB1 buffer (54 ps), an inverter and a BUFx2 that drives 9.3 fF of route about 44 um to the pin on the west edge, 260 ps against the 500 ps budget. The ECO's error word taps this flop's output, so its net now also runs about 20 um to the spare NAND spare_1_2_nand_0 and carries 3.05 fF of wire at SS, against 0.11 fF on the base layout."
next = "Nothing is needed at 133 ps. On the next base layout a BUFx2 in place of the HB1 behind the flop would take back most of its 54 ps."

[cfg_outputs.hold]
path = "u_config.cfg_rsp_data[28]$_DFFE_PP_ -> cfg_rsp_data[28]"
limit = "Clock to output of cfg_rsp_data[28], a BUFx3, an INVx5 and the BUFx3 output buffer, 72 ps after a flop clock 4 ps before the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[shift.setup]
path = "lane2_data[52] -> u_receiver2.in_data[52]$_DFF_P_"
limit = "The lane 2 input of the functional group again, timed on shift_lane2 with the 3000 ps shift budget and 300 ps of uncertainty, through the same port buffer, input buffer and six hold cells (406 ps). scan_clk reaches lane 2's clock mux on the south edge from its pin on the west edge through its input buffer and three buffers, 358 ps."
next = "Nothing is needed at a 10 ns shift period."

[shift.hold]
path = "u_interleaver.g_instance[2].u_gearbox.window[2][163]$_DFFE_PP_ -> u_interleaver.g_instance[2].u_gearbox.window[2][37]$_DFFE_PP_"
limit = "The same scan hop as the core_clk hold path, clocked by scan_clk through its input buffer and the core clock mux."
next = "As for core_clk in functional mode."
