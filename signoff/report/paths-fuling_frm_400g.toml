# Commentary on the worst paths of the four-instance build: what limits each and what we would try next

[core_clk.setup]
path = "u_lane_buffer0.wr_ptr_core[2]$_SDFF_PP0_ -> u_lane_buffer2.issue_ptr[6]$_DFF_P_"
limit = "Lane buffer 0's write pointer as the core sees it is compared with its issue pointer (an XOR, two AO221 and an OR5x2 driving 17 fF in 95 ps), and the lanes' not-empty flags are ANDed into the lockstep read, which a BUFx12f carries to ten loads. The read then runs the increment carry of lane buffer 2's issue pointer (an AO221, a NAND2, five OR2 and an XOR), in 15 cells and 685 ps. The launch clock comes 58 ps after the capture clock, 33 ps once the shared part of the tree is credited. The worst clock gate enable, that of the slot walker's MFAS counter in the distributor (clockgate$_318/ENA), starts at the same flop and has +154.2 ps."
next = "The lockstep read only chooses between each issue pointer and its increment, so we would compute issue_ptr + 1 ahead and let the read pick it in the last cell, which takes the carry chain out of this path. Splitting the OR5's load would come second."

[core_clk.hold]
path = "u_interleaver.g_instance[3].u_assembler.u_queue.bank[1][3][112]$_DFFE_PP_ -> u_interleaver.g_instance[3].u_assembler.u_queue.bank[1][3][70]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI between two banks of instance 3's payload queue, each behind its own inferred gate below the instance gate. The capture side's gate hangs from a leaf buffer with 32 fF against 19 fF on the launch side, so the capture clock comes 36 ps after the launch clock at FF, 13 ps once the shared part of the tree is credited."
next = "Nothing is needed at 12 ps. Stitching the queue's chain so that consecutive flops share a gate would take the skew out of hops like this one."

[rxclk0.setup]
path = "u_receiver0.byte_offset[1]$_DFFE_PP_ -> u_lane_buffer0.wr_ptr[4]$_SDFF_PP0_"
limit = "byte_offset[1] drives 32 loads behind an INVx5 (17.6 fF), among them the 16-way FAS select. The marker hit then sets the write enable, and the carry of lane buffer 0's write pointer follows, in 17 cells and 630 ps of the 1216 ps period."
next = "Nothing is needed at 522 ps. Registering the selected marker hit would halve the path if the lane clock ever rose."

[rxclk0.hold]
path = "u_receiver0.in_data[60]$_DFF_P_ -> u_receiver0.in_data[0]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 16 ps after the launch clock at FF."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk1.setup]
path = "u_receiver1.byte_offset[2]$_DFFE_PP_ -> u_receiver1.word_count[8]$_SDFFE_PP0P_"
limit = "byte_offset[2] drives 46 loads behind a BUFx5 (27.3 fF) and 19 more behind an AND2, 123 ps after its clock to output, to select the FAS compare result. The marker check then reloads the word counter, in 15 cells and 619 ps."
next = "Nothing is needed at 517 ps. A second copy of the byte_offset register, to split its loads, would take most of the 123 ps out."

[rxclk1.hold]
path = "u_receiver1.word_previous[95]$_DFFE_PP_ -> u_receiver1.shifted_data[217]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 14 ps after the launch clock at FF."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk2.setup]
path = "u_receiver2.bit_shift[1]$_DFFE_PP_ -> u_receiver2.bit_shift[2]$_DFFE_PP_"
limit = "bit_shift[1] steers the receiver's bit shifter through a chain of six buffers and inverters with 8 to 40 loads each and up to 100 ps of slew, 470 ps from its output to the last of them. The shift step then updates bit_shift[2], in 9 cells and 710 ps."
next = "Nothing is needed at 440 ps. A balanced buffer tree for bit_shift, or a copy of the register for each half of the shifter, would take most of the chain out."

[rxclk2.hold]
path = "u_receiver2.word_previous[85]$_DFFE_PP_ -> u_receiver2.word_previous[81]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 15 ps after the launch clock at FF."
next = "Nothing is needed at 13 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk3.setup]
path = "u_receiver3.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer3.wr_ptr[5]$_DFF_P_"
limit = "byte_offset[0] reaches the 16-way FAS select through two inverters (the second with 14 loads), and the select and the lock decision take eight levels. The write enable then runs the carry of lane buffer 3's write pointer, in 17 cells and 727 ps. Lane 3's tree is the deepest of the four, with this launch clock 188 ps after the rxclk3 edge and the capture clock 157 ps, but the shared part of the tree credits back all but 1 ps of the difference."
next = "Nothing is needed at 430 ps. Registering the selected marker hit would cut the path near its middle, and a precomputed pointer increment would take the carry out."

[rxclk3.hold]
path = "u_receiver3.aligned_data[7]$_DFF_P_ -> u_lane_buffer3.u_regfile_low"
limit = "aligned_data[7] writes bit 7 of lane buffer 3's low register file through one inverter, 72 ps after its clock at FF. The macro's 50 ps hold time and a write clock 11 ps after the launch clock, behind the BUFx16f on the macro's clock pin, leave 11.8 ps. This is the build's worst hold."
next = "Nothing is needed at 12 ps. A hold cell on each write data bit of lane 3's buffer macros would add margin if the tree changes."

[crossings.setup]
path = "u_lane_reset_sync2.u_reset_sync -> u_lane_buffer2.u_lane_reset_sync.sync_meta$_DFF_P_"
limit = "The output of lane 2's reset synchronizer is also the lane's reset net, so the crossing into the core's synchronizer, about 85 um away, carries the reset buffering (an INVx4 with 16 loads, an INVx1 and a BUFx3 driving 17.5 fF), 299 ps of the 600 ps bound."
next = "Nothing is needed at 272 ps. A separate flop copy of the reset for the crossing would take the buffering out of it."

[gray.setup]
path = "u_lane_buffer3.wr_gray[1]$_DFF_P_ -> u_lane_buffer3.u_wr_gray_sync.gray_sync_meta[1]$_DFF_P_"
limit = "Clock to output of lane 3's wr_gray[1] and one inverter driving 5.2 fF of route into the core's first synchronizer stage, 166 ps of the 600 ps bound, so the bus's skew limit is the closer one."
next = "Nothing is needed. Placing each synchronizer beside its source registers would shorten the route and the skew."

[lane_inputs.setup]
path = "lane3_data[80] -> u_receiver3.in_data[80]$_DFF_P_"
limit = "The 550 ps budget counts from the rxclk3 edge at the pin, and the capture clock comes 156 ps after that edge through lane 3's tree, against 109 to 117 ps in the other lanes. The bit then spends 527 ps in its port buffer, an HB1 input buffer and seven hold cells that the FF check asked for (three HB4 and four HB1, 466 ps of them at SS)."
next = "Nothing is needed at 236 ps. Less insertion delay in lane 3's tree would need fewer hold cells and give most of the setup back, and the worst lane hold slack of 39 ps leaves room to trade the HB4 cells for smaller ones."

[lane_inputs.hold]
path = "lane2_data[22] -> u_receiver2.in_data[22]$_DFF_P_"
limit = "With no minimum input delay the bit leaves with the rxclk2 edge at the pin and meets a capture clock 81 ps later through lane 2's tree, so four hold cells (97 ps at FF) stand behind its port and input buffers."
next = "Nothing is needed at 39 ps. Less insertion delay in the lane trees would let hold cells go and give the setup side back."

[fec_req.setup]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "fec_req counts 365 ps from the late clock arrival at the reference register, the one nearest the mean (350.2 ps), which is now a gearbox window flop of instance 1 behind its clock gate. The pin, on the north edge, is about 95 um from its BUFx2, so it drives 13.9 fF of route itself (60 ps), and an INVx1 and an INVx13 carry the request another 140 um to an AND3, 221 ps in all, into a flop whose clock comes 56 ps before the reference."
next = "Nothing is needed at 214 ps. Placing the port buffer at the fec_req pin would take the route off the port, and placing the request flops nearer the pin would shorten the rest."

[fec_req.hold]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "fec_req leaves at the reference register's early arrival (182.5 ps) and reaches carries_data[0] 106 ps later through its route, the BUFx2, the two inverters and an AND3, while that flop's clock comes 33 ps after the reference."
next = "Nothing is needed at 57 ps. The long route covers the hold check, so no hold cell was needed."

[fec_outputs.setup]
path = "u_interleaver.fec_data[37]$_DFF_P_ -> fec_data[37]"
limit = "Clock to output of fec_data[37] (95 ps), then an INVx1 driving 8.9 fF of route with a 139 ps slew and an HB1xp67 delay cell as the port buffer (110 ps), 282 ps against the 460 ps budget. The flop sits about 45 um from its pin on the north edge."
next = "An INVx3 and a BUFx4 in place of the inverter and the delay cell would gain about 100 ps, and placing the flop under its pin would shorten the route."

[fec_outputs.hold]
path = "u_interleaver.fec_data[470]$_DFF_P_ -> fec_data[470]"
limit = "Clock to output of fec_data[470], an inverter and the BUFx2 port buffer, 67 ps after a flop clock 2 ps before the reference arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[cfg_inputs.setup]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[30]$_DFFE_PP_"
limit = "The 500 ps budget counts from the reference register's late arrival, and with the capture clock 58 ps before the reference, the uncertainty and the setup time, 294 ps remain. cfg_rsp_ready then runs through the input buffer, an AND2, an HB1 hold cell (39 ps), the OR2x6 load enable and a BUFx12f driving 30 loads (17.2 fF) into each bit's OA33 and OAI21, 233 ps in all. This is the block's worst setup path."
next = "Repair put the HB1 on the load enable that the cfg_rsp_data bits share, where it costs 39 ps of setup, and hold cells on the bits that need them would give most of that back. A skid buffer on the response stream, which starts the enable from a flop, is the larger step."

[cfg_inputs.hold]
path = "cfg_req_valid -> u_config.cfg_req_ready$_DFF_P_"
limit = "cfg_req_valid reaches cfg_req_ready through the port buffer, an HB1 input buffer, an inverter, an OA211 and an HB1 hold cell, 68 ps after the reference register's early arrival, while that flop's clock comes 30 ps after the reference."
next = "Nothing is needed at 23 ps. The two HB1 cells (29 ps) are what keep it above the 10 ps that the flow holds at FF."

[cfg_outputs.setup]
path = "u_core_reset_sync.rst$_DFF_P_ -> cfg_rsp_valid"
limit = "The core reset register drives cfg_rsp_valid through an INVx8 of the reset net's buffering (23.8 fF), an INVx1, an AND2 and the BUFx2 port buffer, 226 ps against the 500 ps budget. The register sits about 100 um from the pin on the west edge."
next = "Nothing is needed at 158 ps. A copy of the reset register near the west edge for the configuration outputs would take the reset buffering out of the path."

[cfg_outputs.hold]
path = "u_config.cfg_rsp_data[12]$_DFFE_PP_ -> cfg_rsp_data[12]"
limit = "Clock to output of cfg_rsp_data[12], an inverter and an HB1xp67 port buffer, 70 ps after a flop clock 1 ps before the reference arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[shift.setup]
path = "lane3_data[80] -> u_receiver3.in_data[80]$_DFF_P_"
limit = "The lane 3 input again, timed on shift_lane3 with the 3000 ps shift budget and 300 ps of uncertainty. scan_clk reaches lane 3's clock mux at the east end through its input buffer, three buffers and the mux from its pin on the west edge, 360 ps at SS."
next = "Nothing is needed at a 10 ns shift period."

[shift.hold]
path = "u_receiver3.aligned_data[7]$_DFF_P_ -> u_lane_buffer3.u_regfile_low"
limit = "The same write into lane 3's buffer macro as the rxclk3 hold path, clocked by scan_clk through lane 3's clock mux, with the write clock 29 ps after the launch clock, 2 ps once the shared part of the tree is credited."
next = "As for rxclk3 in functional mode."
