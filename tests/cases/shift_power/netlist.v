// Two scan flops and an inverter on scan_clk, for the shift power session
module fuling_frm (scan_clk, scan_en, scan_mode, scan_in, scan_out);
  input scan_clk, scan_en, scan_mode, scan_in;
  output scan_out;
  wire first_q;
  wire first_d;
  wire second_d;

  INVx1_ASAP7_75t_R u_data_invert (.A(first_q), .Y(second_d));
  INVx1_ASAP7_75t_R u_hold_invert (.A(scan_mode), .Y(first_d));
  SDFHx1_ASAP7_75t_R u_first (.CLK(scan_clk), .D(first_d), .SE(scan_en), .SI(scan_in), .QN(first_q));
  SDFHx1_ASAP7_75t_R u_second (.CLK(scan_clk), .D(second_d), .SE(scan_en), .SI(first_q), .QN(scan_out));
endmodule
