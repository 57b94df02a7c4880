// The twelve macros and two cells: far below the starting utilization of the floorplan
module fuling_frm ();
  fakeregfile_64x64 \u_lane_buffer0.u_ram_low ();
  fakeregfile_64x64 \u_lane_buffer0.u_ram_high ();
  fakeregfile_64x64 \u_lane_buffer1.u_ram_low ();
  fakeregfile_64x64 \u_lane_buffer1.u_ram_high ();
  fakeregfile_64x64 \u_lane_buffer2.u_ram_low ();
  fakeregfile_64x64 \u_lane_buffer2.u_ram_high ();
  fakeregfile_64x64 \u_lane_buffer3.u_ram_low ();
  fakeregfile_64x64 \u_lane_buffer3.u_ram_high ();
  fakeram7_64x256 \u_frame_buffer0.u_ram ();
  fakeram7_64x256 \u_frame_buffer1.u_ram ();
  fakeram7_64x256 \u_frame_buffer2.u_ram ();
  fakeram7_64x256 \u_frame_buffer3.u_ram ();
  DFFHQNx1_ASAP7_75t_R \u_config.ready_q ();
  INVx1_ASAP7_75t_R \u_config.ready_inverter ();
endmodule
