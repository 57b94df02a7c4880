# Commentary on the worst paths of the default build: what limits each and what we would try next

[core_clk.setup]
path = "u_lane_buffer0.issue_ptr[6]$_SDFF_PP0_ -> u_lane_buffer1.issue_ptr[6]$_DFF_P_"
limit = "Lane buffer 0's issue pointer is compared with the write pointer as the core sees it (an XOR, two AO221 and an OR5), and the lanes' not-empty flags are ANDed into the lockstep read (an AND5). The read then steers lane buffer 1's issue pointer through its increment and rewind select (nine cells), 16 cells and 715 ps in all. The launch flop's clock also comes 57 ps after the capture clock, 37 ps once the shared part of the tree is credited. The worst clock gate enable, that of the slot walker's MFAS counter in the distributor (clockgate$_318/ENA), starts at the same flop and has +121.1 ps."
next = "The lockstep read only chooses between the pointer and its increment, so we would compute issue_ptr + 1 ahead in each lane buffer and let the read pick it in the last cell, which takes most of the nine cells out. A copy of the not-empty term for each lane buffer would come second."

[core_clk.hold]
path = "u_interleaver.g_instance[1].u_assembler.u_queue.bank[1][3][89]$_DFFE_PP_ -> u_interleaver.g_instance[0].u_assembler.u_queue.bank[1][3][109]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI from instance 1's payload queue into instance 0's, each bank behind its own inferred gate. The capture clock comes 29 ps after the launch clock at FF, 11 ps once the shared part of the tree is credited. The same hop is the worst hold of the core."
next = "Nothing is needed at 13 ps. Stitching the queue's chain so that consecutive flops share a gate would take the skew out of hops like this one."

[rxclk0.setup]
path = "u_receiver0.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer0.wr_ptr[6]$_SDFF_PP0_"
limit = "byte_offset picks one of the 16 FAS compare results, and the write enable that follows runs the carry of lane buffer 0's 7-bit write pointer, in 16 cells and 634 ps of the 1216 ps period."
next = "Nothing is needed at 502 ps. Registering the selected marker hit would halve the path if the lane clock ever rose."

[rxclk0.hold]
path = "u_receiver0.word_previous[100]$_DFFE_PP_ -> u_receiver0.word_previous[99]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 14 ps after the launch clock at FF."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk1.setup]
path = "u_receiver1.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer1.wr_ptr[6]$_DFF_P_"
limit = "byte_offset[0] reaches the FAS select through a BUFx3 with 15.5 fF (84 ps of slew) and an INVx3 with 16 loads. The marker hit then sets the write enable, and the carry of lane buffer 1's write pointer follows, in 17 cells and 728 ps."
next = "Nothing is needed at 422 ps. Computing wr_ptr + 1 ahead and letting the enable pick it in the last cell would take the carry levels out."

[rxclk1.hold]
path = "u_receiver1.in_data[62]$_DFF_P_ -> u_receiver1.in_data[65]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 14 ps after the launch clock at FF."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk2.setup]
path = "u_receiver2.byte_offset[1]$_DFFE_PP_ -> u_receiver2.word_count[1]$_DFFE_PP_"
limit = "byte_offset[1] drives 36 loads itself (22.9 fF) and 39 more behind an inverter and a BUFx3 with 102 ps of slew, 243 ps with its clock to output, and the marker check then reloads the word counter, in 14 cells and 760 ps. Lane 2 is the slowest of the four receivers."
next = "Nothing is needed at 380 ps. Duplicating the byte_offset register per group of byte selects would cut most of the 243 ps."

[rxclk2.hold]
path = "u_receiver2.word_previous[62]$_DFFE_PP_ -> u_receiver2.word_previous[59]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 13 ps after the launch clock at FF."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk3.setup]
path = "u_receiver3.byte_offset[1]$_DFFE_PP_ -> u_lane_buffer3.wr_ptr[6]$_DFF_P_"
limit = "byte_offset[1] reaches 64 inputs of the FAS select behind two inverters and one BUFx6f (36 fF, 102 ps of slew). The marker hit then sets the write enable, and the carry of lane buffer 3's write pointer follows, in 17 cells and 665 ps."
next = "Nothing is needed at 475 ps. Splitting the select's buffering is the first step if margin is needed."

[rxclk3.hold]
path = "u_receiver3.in_data[65]$_DFF_P_ -> u_receiver3.in_data[48]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 15 ps after the launch clock at FF."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[crossings.setup]
path = "lane3_rst_n -> u_lane_reset_sync3.u_reset_sync_meta"
limit = "lane3_rst_n enters on the west edge, while lane 3's reset synchronizer sits in the south-east corner beside rxclk3, about 280 um away. Its input buffer and 16 buffers from repair carry the reset there in 364 ps, to the synchronizer's asynchronous set, against the 600 ps bound."
next = "Nothing is needed at 256 ps. Moving the four lane reset pins to the south edge beside their rxclk pins would shorten these routes, lane 3's most."

[gray.setup]
path = "u_lane_buffer1.wr_gray[2]$_DFF_P_ -> u_lane_buffer1.u_wr_gray_sync.gray_sync_meta[2]$_DFF_P_"
limit = "Clock to output of lane 1's wr_gray[2] (114 ps) and one inverter into the core's first synchronizer stage, 161 ps of the 600 ps bound, so the bus's skew limit is the closer one."
next = "Nothing is needed. Placing each synchronizer beside its source registers would shorten the route and the skew."

[lane_inputs.setup]
path = "lane0_data[18] -> u_receiver0.in_data[18]$_DFF_P_"
limit = "The 550 ps budget counts from the rxclk0 edge at the pin, and the capture clock comes 111 ps after that edge through lane 0's tree. The bit then spends 405 ps in its port buffer and the four hold cells behind it (an HB3 and three HB1) that the FF check asked for."
next = "Nothing is needed at 314 ps. The worst lane hold slack is 38 ps, so some of these cells could go if the budget ever tightened."

[lane_inputs.hold]
path = "lane1_data[20] -> u_receiver1.in_data[20]$_DFF_P_"
limit = "With no minimum input delay the bit leaves with the rxclk1 edge at the pin and meets a capture clock 76 ps later through lane 1's tree, so its port buffer, an HB1 input buffer and four hold cells (117 ps at FF in all) stand before the flop."
next = "Nothing is needed at 38 ps. Less insertion delay in the lane trees would let hold cells go and give the setup side back."

[fec_req.setup]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "fec_req counts 365 ps from the late clock arrival at the reference register, the one nearest the mean (353.8 ps), which is now a payload queue flop of instance 1 behind its clock gate. The port buffer, the HB1 input buffer (77 ps) and an AND3 then take 182 ps, into a flop about 84 um from the pin whose clock comes 63 ps before the reference."
next = "Nothing is needed at 233 ps. The HB1 input buffer also keeps the hold path to request[0] above 10 ps at FF, so a hold cell on that branch alone would be the way to give its 77 ps back."

[fec_req.hold]
path = "fec_req -> u_interleaver.request[0]$_DFF_P_"
limit = "fec_req leaves at the reference register's early arrival (182.1 ps) and reaches request[0] 73 ps later through the port buffer, the HB1 input buffer and an AND2, while that flop's clock comes 31 ps after the reference."
next = "Nothing is needed at 26 ps. The HB1 input buffer (31 ps) is what keeps it above the 10 ps that the flow holds at FF."

[fec_outputs.setup]
path = "u_interleaver.fec_data[425]$_DFF_P_ -> fec_data[425]"
limit = "Clock to output of fec_data[425] (166 ps into 15 fF), then an INVx1 and a BUFx2 port buffer that drives 22.5 fF of route to the pin with a 159 ps slew, 284 ps against the 460 ps budget."
next = "A stronger port buffer nearer the pin would take most of the 94 ps behind the flop, and the flop could sit closer to its pin on the north edge."

[fec_outputs.hold]
path = "u_interleaver.fec_data[402]$_DFF_P_ -> fec_data[402]"
limit = "Clock to output of fec_data[402], an inverter and the BUFx2 port buffer, 62 ps after a flop clock 2 ps after the reference arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[cfg_inputs.setup]
path = "cfg_req_data[1] -> u_config.request_word[1]$_DFFE_PP_"
limit = "The 500 ps budget counts from the reference register's late arrival (355 ps), and the capture clock comes 49 ps before it. The bit then runs through its port buffer and five hold cells (an HB4 and four HB1) that the FF check asked for, 254 ps in all. This is the block's worst setup path."
next = "The hold cells answer the reference register's early arrival at FF, so a capture flop clocked nearer the reference would let some of them go. A register at the port is the larger step."

[cfg_inputs.hold]
path = "cfg_rsp_ready -> u_config.busy$_DFF_P_"
limit = "cfg_rsp_ready reaches busy through the port buffer, an AND2, a buffer, an AO32 and a NOR2, 64 ps after the reference register's early arrival, while that flop's clock comes 31 ps after the reference."
next = "Nothing is needed at 17 ps. No hold cell stands in this path, so a host whose minimum delay came out below zero would need one here."

[cfg_outputs.setup]
path = "u_core_reset_sync.rst$_DFF_P_ -> cfg_req_ready"
limit = "The core reset register drives cfg_req_ready through two inverters of the reset net's buffering (the INVx6 with 30 fF), an AND2 slowed by their 71 ps slew and a BUFx2 to the pin, 239 ps against the 500 ps budget. The register sits about 170 um from the pin on the west edge."
next = "Nothing is needed at 150 ps. A copy of the reset register near the west edge for cfg_req_ready would take the reset buffering out of the path."

[cfg_outputs.hold]
path = "u_config.cfg_rsp_data[14]$_DFFE_PP_ -> cfg_rsp_data[14]"
limit = "Clock to output of cfg_rsp_data[14], an inverter and a BUFx2 to the pin, 66 ps after a flop clock at the reference arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[shift.setup]
path = "lane3_data[101] -> u_receiver3.in_data[101]$_DFF_P_"
limit = "A lane 3 input again, timed on shift_lane3 with the 3000 ps shift budget and 300 ps of uncertainty. scan_clk crosses the die from its pin on the west edge to lane 3's clock mux, which puts this lane last."
next = "Nothing is needed at a 10 ns shift period."

[shift.hold]
path = "u_interleaver.g_instance[1].u_assembler.u_queue.bank[1][3][89]$_DFFE_PP_ -> u_interleaver.g_instance[0].u_assembler.u_queue.bank[1][3][109]$_DFFE_PP_"
limit = "The same scan hop as the core_clk hold path, clocked by scan_clk through the core clock mux."
next = "As for core_clk in functional mode."
