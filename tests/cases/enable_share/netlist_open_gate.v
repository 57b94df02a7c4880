// Bad input of the enable-share generator: clockgate$_2 drives no clock pin
module fuling_frm(core_clk, core_rst_n, enable, data, q);
  input core_clk;
  input core_rst_n;
  input [1:0] enable;
  input [1:0] data;
  output [1:0] q;
  wire _001_;
  wire _002_;
  wire _003_;
  TIELOx1_ASAP7_75t_R _004_ (
    .L(_003_)
  );
  ICGx1_ASAP7_75t_R clockgate$_1 (
    .GCLK(_001_),
    .CLK(core_clk),
    .ENA(enable[0]),
    .SE(_003_)
  );
  ICGx1_ASAP7_75t_R clockgate$_2 (
    .GCLK(_002_),
    .CLK(core_clk),
    .ENA(enable[1]),
    .SE(_003_)
  );
  DFFHQNx1_ASAP7_75t_R \u_config.address[0]$_DFFE_PP_  (
    .QN(q[0]),
    .CLK(_001_),
    .D(data[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_config.address[1]$_DFFE_PP_  (
    .QN(q[1]),
    .CLK(_001_),
    .D(_002_)
  );
endmodule
