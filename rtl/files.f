rtl/frm_clock_mux.sv
rtl/frm_clock_gate.sv
rtl/frm_core_reset_sync.sv
rtl/frm_lane_reset_sync.sv
rtl/frm_sync.sv
rtl/frm_gray_sync.sv
rtl/frm_event_sync.sv
rtl/frm_lane_receiver.sv
rtl/frm_lane_buffer.sv
rtl/frm_deskew.sv
rtl/frm_reorder.sv
rtl/frm_slot_walker.sv
rtl/frm_slot_remover.sv
rtl/frm_distributor.sv
rtl/frm_payload_queue.sv
rtl/frm_assembler.sv
rtl/frm_frame_buffer.sv
rtl/frm_gearbox.sv
rtl/frm_interleaver.sv
rtl/frm_config_counter.sv
rtl/frm_config.sv
rtl/fuling_frm.sv
