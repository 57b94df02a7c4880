# Commentary on the worst paths of the four-instance build at 800 ps: what limits each and what we would try next

[core_clk.setup]
path = "u_lane_buffer2.u_lane_ack_sync.sync_out$_DFF_P_ -> u_lane_buffer1.commit_ptr[5]$_DFF_P_"
limit = "Lane buffer 2's acknowledge synchronizer feeds its read hold, which the deskew combines with the other lanes' hold terms before it lets a lane commit, and lane buffer 1's commit pointer takes the strobe through its carry. sync_out (an RVT SDFHx1, 101 ps into 1.9 fF) drives an AND4x2 with 4 loads (9.5 fF, 73 ps of slew, 71 ps), and an INVx1 from repair, an OR2x2 with 4 loads (10.7 fF), an OR3 and an OR2 bring the ready to 321 ps after the clock pin. A second INVx1 from repair carries it to 6 loads with 89 ps of slew (47 ps), an AO21 and an AO32x1 with 4 loads (82 ps of slew, 60 ps) form the commit strobe, and seven cells of the carry follow, 15 cells and 654 ps in all. The launch clock comes 61 ps after the capture clock, 39 ps once the shared part of the tree is credited. The next endpoints are u_distributor.credit_ok from u_slot_remover.out_valid (+69.0 ps) and lane buffer 2's issue pointer from lane buffer 0's lock synchronizer (+69.7 ps). The worst clock gate enable, clockgate$_264/ENA from u_config.active_modulation[0], has +62.8 ps in sign-off and is tighter than this path."
next = "Nothing is needed at 66 ps, 60 ps more than the configuration inputs have. A stronger cell than the second INVx1, whose 89 ps of slew also slows the AO21 behind it, would take part of their 78 ps."

[core_clk.hold]
path = "u_interleaver.g_instance[2].u_gearbox.upper_word[100]$_DFF_P_ -> u_interleaver.g_instance[2].u_gearbox.window[0][189]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI inside instance 2's gearbox, from an upper_word register behind the instance gate alone to a window register behind the instance gate and the inferred gate clockgate$_332. The capture clock comes 37 ps after the launch clock at FF, 18 ps once the shared part of the tree is credited, and clock to output takes 42 ps. The next endpoints are scan hops in instances 2 and 3 at +12.0 to +12.4 ps. The four scan inputs behind the closure step's hold cells have +19.9 to +22.5 ps, and the worst hold at a macro pin of the core, the write enable of instance 3's frame buffer RAM, has +15.8 ps (e). The period does not enter the hold check, so these figures are those of the 914 ps level."
next = "Nothing is needed at 11.4 ps, which is above the flow's 10 ps target. Stitching the chain so that a hop stays between registers behind the same gate would take the skew out of hops like this one."

[rxclk0.setup]
path = "u_receiver0.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer0.wr_ptr[5]$_SDFF_PP0_"
limit = "The lane clocks keep their 1216 ps period in this grade, so the lane paths are those of the 914 ps level. byte_offset[0] (an RVT SDFHx4, 85 ps) drives an INVx5 with 8 loads, and an INVx4 and a BUFx6f from repair with 12 more (9.0 fF) bring it to the FAS select 164 ps after the clock pin. The select takes six cells (four AO21, an OA21 and an OAI21), to 354 ps after the clock pin, and the marker check, the write enable and the carry of lane buffer 0's write pointer follow through five AND2x4, 21 cells and 760 ps of the 1216 ps period in all. wr_ptr[6] follows at +401.6 ps."
next = "Nothing is needed at 391 ps. A precomputed pointer increment would take the carry out if the lane clock ever rose."

[rxclk0.hold]
path = "u_receiver0.in_data[36]$_DFF_P_ -> u_receiver0.in_data[39]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 12.6 ps after the launch clock at FF, 5.9 ps once the shared part of the tree is credited, and 37 ps from clock to output. The next rxclk0 endpoint is a scan hop at +15.5 ps."
next = "Nothing is needed at 15 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk1.setup]
path = "u_receiver1.byte_offset[0]$_DFFE_PP_ -> u_lane_buffer1.wr_ptr[5]$_DFF_P_"
limit = "byte_offset[0] (an RVT SDFHx4, 83 ps) and an INVx2 from repair reach an OR2x2 with 5 loads, and the FAS select takes four cells (OA33, OA332, AO21 and an AO32x2 with 5 loads), to 353 ps after the clock pin. The marker check ends in an OR5 and a NAND2, and the carry of lane buffer 1's write pointer follows through five AND2x4, 19 cells and 758 ps in all. wr_ptr[4] follows at +394.8 ps."
next = "Nothing is needed at 391 ps. As in lane 0, a precomputed pointer increment would be the step."

[rxclk1.hold]
path = "u_receiver1.in_data[80]$_DFF_P_ -> u_receiver1.in_data[88]$_DFF_P_"
limit = "A scan hop from QN straight into SI, with the capture clock 14.5 ps after the launch clock at FF, 7.6 ps once the shared part of the tree is credited. The next rxclk1 endpoint is a scan hop at +14.8 ps."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[rxclk2.setup]
path = "u_receiver2.fas_hit[9]$_DFF_P_ -> u_receiver2.presync$_DFFE_PP_"
limit = "fas_hit[9] holds the FAS compare at byte offset 9 (an RVT SDFHx1, 109 ps into 2.8 fF with 55 ps of slew). An AND2x2 with 5 loads (53 ps) and seven cells of AO21, OA21 and OAI21 form the marker select fas_hit[byte_offset], 395 ps after the clock pin, and the marker check decides presync through eleven more cells, 19 cells and 789 ps in all. locked follows at +369.5 ps from the same flop."
next = "Nothing is needed at 361 ps. The path is long in cells rather than in loads, so folding the marker check into fewer levels is the step if the lane clock ever rose."

[rxclk2.hold]
path = "u_receiver2.aligned_data[101]$_DFF_P_ -> u_lane_buffer2.u_regfile_high"
limit = "Bit 101 of receiver 2's aligned word reaches bit 37 of the write data of lane buffer 2's high register file through an INVx1 that drives 6.7 fF, 72 ps after its clock at FF. The macro's write clock comes through a dedicated BUFx16f (sram_clock_buffer_12) 7.3 ps after the launch clock, 0.8 ps once the shared part of the tree is credited. With the macro's 50 ps hold time, which comes from its typical-only view, 13.6 ps remain (e). The next macro pin is bit 4 of the low register file's write address at +15.0 ps (e), and the first register endpoint of rxclk2 is a scan hop at +14.7 ps."
next = "Nothing is needed at 14 ps (e)."

[rxclk3.setup]
path = "u_receiver3.byte_offset[0]$_DFFE_PP_ -> u_receiver3.locked$_DFFE_PP_"
limit = "byte_offset[0] (an RVT SDFHx4) drives 8 loads itself (10.0 fF) in 101 ps, and a BUFx12f from repair with 32 loads (19.9 fF, 51 ps) carries it to the FAS select 152 ps after the clock pin. The select takes six cells, to 338 ps after the clock pin, and the marker check then decides locked through fourteen more cells, 21 cells and 795 ps in all. Lane 3 is the slowest of the four receivers, and presync follows at +348.1 ps."
next = "Nothing is needed at 345 ps. As in lane 2, fewer levels in the marker check would be the step."

[rxclk3.hold]
path = "u_receiver3.word_previous[15]$_DFFE_PP_ -> u_receiver3.word_previous[3]$_DFFE_PP_"
limit = "A scan hop from QN straight into SI, with the capture clock 15.4 ps after the launch clock at FF, 8.5 ps once the shared part of the tree is credited. The next rxclk3 endpoint is a scan hop at +14.3 ps."
next = "Nothing is needed at 14 ps. A hold cell in the hop would cover a later change to the tree."

[crossings.setup]
path = "u_lane_reset_sync3.u_reset_sync -> u_lane_buffer3.u_lane_reset_sync.sync_meta$_DFF_P_"
limit = "The crossings are bounded at 600 ps whatever the core period. The output of lane 3's reset synchronizer is also the lane's reset net, so the crossing into the core's synchronizer carries the reset buffering. The synchronizer's QN (101 ps) drives an INVx1 with 16 loads (11.6 fF, 148 ps of slew, 74 ps), and an INVx1 from repair drives 8 more (6.7 fF) with 101 ps of slew (97 ps), 273 ps of the 600 ps bound. The next crossings are lane 0's reset at +347.2 ps, the lane3_rst_n pin into lane 3's synchronizer at +362.4 ps and lane buffer 3's request synchronizer at +369.2 ps."
next = "Nothing is needed at 318 ps. A separate flop copy of the reset for the crossing, or stronger cells than the two INVx1, would take most of their 171 ps out."

[gray.setup]
path = "u_lane_buffer3.rd_gray[0]$_DFF_P_ -> u_lane_buffer3.u_rd_gray_sync.gray_sync_meta[0]$_DFF_P_"
limit = "Clock to output of lane buffer 3's rd_gray[0] (122 ps into 4.4 fF) and one INVx1 into lane 3's first synchronizer stage, 147 ps of the 600 ps bound. The bus's skew limit is the closer one, since the clock table's Gray check on the parasitics of the 914 ps run on this layout gives this bus 32.4 ps of skew against its 120 ps limit, the most of the eight buses."
next = "Nothing is needed."

[lane_inputs.setup]
path = "lane3_data[105] -> u_receiver3.in_data[105]$_DFF_P_"
limit = "The 550 ps budget counts from the rxclk3 edge at the pin, and the capture clock comes 110 ps after that edge through lane 3's tree. The bit then spends 404 ps in its port buffer, an HB1 input buffer and six hold cells (three HB3 and three HB1, 344 ps of them at SS). The worst inputs of the other lanes have +322.3 ps (lane 2), +324.7 ps (lane 0) and +334.6 ps (lane 1) in sign-off."
next = "Nothing is needed at 317 ps. The worst lane hold slack is 31 ps, so some of the hold cells could go if the budget ever tightened."

[lane_inputs.hold]
path = "lane1_data[68] -> u_receiver1.in_data[68]$_DFF_P_"
limit = "With no minimum input delay the bit leaves with the rxclk1 edge at the pin and meets a capture clock 75 ps later through lane 1's tree, so its port buffer, an HB1 input buffer and three hold cells (two HB4 and an HB1, 85 ps at FF) stand before the flop. The other lanes' worst inputs have +33.8 ps (lane 3), +39.7 ps (lane 0) and +41.5 ps (lane 2)."
next = "Nothing is needed at 31 ps. Less insertion delay in the lane trees would let hold cells go and give the setup side back."

[fec_req.setup]
path = "fec_req -> u_interleaver.request[0]$_DFF_P_"
limit = "fec_req counts 365 ps from the late arrival at the reference register, the one nearest the mean, which at SS is a queue register of instance 2 behind the instance gate and clockgate$_405 (360.4 ps). The BUFx2 port buffer drives 5.4 fF (42 ps), an INVx2 and an INVx3 from repair drive 12.6 and 19.4 fF of route with 86 and 88 ps of slew (47 and 58 ps), and an AND2 leads into request[0] (62 ps), 211 ps in all. The flop's clock comes 62.5 ps before the reference. carries_data[0] follows at +123.3 ps."
next = "Nothing is needed at 123 ps. Placing the request flops nearer the fec_req pin would take most of the route out."

[fec_req.hold]
path = "fec_req -> u_interleaver.carries_data[0]$_DFF_P_"
limit = "At FF the reference register is a queue register of instance 0 behind clockgate$_199. fec_req leaves at its early arrival (185.3 ps) and reaches carries_data[0] 100 ps later through the port buffer, the two inverters and an AND2, while that flop's clock comes 41 ps after the reference. request[0] follows at +46.6 ps."
next = "Nothing is needed at 44 ps. The route from the pin covers the hold check, so no hold cell was needed."

[fec_outputs.setup]
path = "u_interleaver.fec_data[35]$_DFF_P_ -> fec_data[35]"
limit = "Clock to output of fec_data[35] (97 ps into 1.3 fF), then an INVx1 that drives 7.5 fF of route with 117 ps of slew (67 ps) and an LVT HB1xp67 output buffer (72 ps, with 86 ps of slew at the pin), 237 ps of the 460 ps budget from a flop clocked 1.4 ps before the reference. fec_data[79] and fec_data[45] follow at +84.1 and +85.8 ps."
next = "Nothing is needed at 80 ps. A BUFx2 output buffer and a stronger inverter at the flop would take most of the 140 ps behind the flop."

[fec_outputs.hold]
path = "u_interleaver.fec_data[241]$_DFF_P_ -> fec_data[241]"
limit = "Clock to output of fec_data[241], an INVx1 and a BUFx2 output buffer, 62 ps after a flop clock 0.1 ps after the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[cfg_inputs.setup]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[7]$_DFFE_PP_"
limit = "The 500 ps budget counts from the reference register's late arrival (360.4 ps), and the capture clock comes 63 ps before the reference, so with 24 ps of uncertainty and a 15 ps setup time 199 ps remain for the data. cfg_rsp_ready runs through its BUFx3 input buffer to an AO21x2 of the response select with 20 loads (16.7 fF, 108 ps of slew, 65 ps), and an OAI22, an AO32 and the closure step's hold cell hold_cell_1021473, an SLVT BUFx2 (19 ps), lead into cfg_rsp_data[7], 192 ps in all. This is the block's worst setup path and the sign-off record's +6.6 ps. The closure step left at least 12 ps of setup at each of its 21 hold cells in the flow's reading, and sign-off reads 15 of these bits under 12 ps, this one the least. cfg_rsp_data[17] and cfg_rsp_data[10] follow at +7.2 ps, and all 26 setup endpoints under 12 ps are configuration input registers. Nine of them are request_word bits, which have no hold cells."
next = "The response bits hold at FF with at least 7.7 ps and keep at least 6.6 ps of setup at SS, so the window of the configuration inputs is spent. Splitting the 20 loads of the response select's AO21x2 over more cells would take part of its 65 ps. A register on cfg_rsp_ready is the larger step, because it moves the response handshake by a cycle."

[cfg_inputs.hold]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[17]$_DFFE_PP_"
limit = "At FF the reference register is a queue register of instance 0 behind clockgate$_199 (early arrival 185.3 ps). cfg_rsp_ready reaches cfg_rsp_data[17] through its BUFx3 input buffer, an AND2, an OR2x6 of the response select with 25 loads (15.3 fF) and an AO22, 60 ps after that arrival, while the ungated response register's clock comes 36 ps after the reference. With 8 ps of uncertainty and an 8.4 ps hold time, 7.7 ps remain. This is the build's worst hold and the sign-off record's +7.7 ps. The bit has no hold cell, because the closure step found none that kept its setup at 12 ps, and neither has cfg_rsp_data[16] (+8.4 ps). Three bits with hold cells follow under 10 ps: cfg_rsp_data[25] (+8.8 ps), cfg_rsp_data[5] (+9.1 ps) and cfg_rsp_data[11] (+9.3 ps). The period does not enter the hold check, so these figures are those of the 914 ps level."
next = "These five bits miss the flow's 10 ps target. Neither a hold cell nor a slower flavor fits on this one, because it has +7.2 ps of setup, 14.9 ps of window in all. A register on cfg_rsp_ready would open the window, and short of that fewer levels between the pin and the response registers would, since the window shrinks with the spread between the path's slow and fast delays."

[cfg_outputs.setup]
path = "u_config.cfg_rsp_data[8]$_DFFE_PP_ -> cfg_rsp_data[8]"
limit = "Clock to output of cfg_rsp_data[8] (an SDFHx3, 130 ps into 2.9 fF), an INVx1 and an LVT HB1xp67 output buffer that drives the pin with 80 ps of slew (55 ps), 206 ps against the 500 ps budget from a flop clocked 3.0 ps before the reference. This is the worst output of the block, and cfg_rsp_data[7] and cfg_rsp_data[17] follow at +73.5 and +77.4 ps."
next = "Nothing is needed at 72 ps. A BUFx2 in place of the HB1xp67 output buffer would take part of its 55 ps."

[cfg_outputs.hold]
path = "u_config.cfg_rsp_data[9]$_DFFE_PP_ -> cfg_rsp_data[9]"
limit = "Clock to output of cfg_rsp_data[9], an INVx1 and a BUFx2 output buffer, 63 ps after a flop clock 3.8 ps after the reference's early arrival, against a zero minimum budget."
next = "Nothing is needed. Clock to output alone clears a zero minimum budget."

[shift.setup]
path = "lane3_data[105] -> u_receiver3.in_data[105]$_DFF_P_"
limit = "The lane 3 input of the functional group again, timed on shift_lane3 with the 3000 ps shift budget and 300 ps of uncertainty, through the same port buffer, input buffer and six hold cells. scan_clk reaches lane 3's clock mux through its BUFx2 input buffer and three buffers from repair (two BUFx3 and a BUFx2), 368 ps at SS. Shift mode is the same at both grades."
next = "Nothing is needed at a 10 ns shift period."

[shift.hold]
path = "cfg_rsp_ready -> u_config.cfg_rsp_data[17]$_DFFE_PP_"
limit = "The configuration hold path of functional mode again, timed on shift_core, where the zero minimum input delay counts from the mean shift_core arrival. The bit reaches cfg_rsp_data[17] through the same BUFx3, AND2, OR2x6 and AO22, and the register's clock comes through scan_clk's BUFx2 input buffer, the core clock mux and the tree. The input delay and the capture clock share scan_clk's input buffer and the mux, 6.7 ps of that shared part are credited, and 10.4 ps remain, against +7.7 ps in functional mode."
next = "As for the configuration inputs' hold path in functional mode."
