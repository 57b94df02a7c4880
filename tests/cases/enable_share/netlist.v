// Bad inputs of the enable-share generator: a netlist of three clock gates, one behind another
module fuling_frm(core_clk, core_rst_n, enable, data, q);
  input core_clk;
  input core_rst_n;
  input [2:0] enable;
  input [1:0] data;
  output [5:0] q;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  TIELOx1_ASAP7_75t_R _006_ (
    .L(_005_)
  );
  ICGx1_ASAP7_75t_R \u_interleaver.g_gate[2].u_gate.u_clock_gate  (
    .GCLK(_001_),
    .CLK(core_clk),
    .ENA(enable[0]),
    .SE(_005_)
  );
  ICGx1_ASAP7_75t_R clockgate$_1 (
    .GCLK(_002_),
    .CLK(core_clk),
    .ENA(enable[1]),
    .SE(_005_)
  );
  ICGx1_ASAP7_75t_R clockgate$_2 (
    .GCLK(_003_),
    .CLK(_001_),
    .ENA(enable[2]),
    .SE(_005_)
  );
  BUFx4_ASAP7_75t_R _007_ (
    .Y(_004_),
    .A(_002_)
  );
  DFFHQNx1_ASAP7_75t_R \u_interleaver.g_instance[2].u_gearbox.take[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(_001_),
    .D(data[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_config.address[0]$_DFFE_PP_  (
    .QN(q[1]),
    .CLK(_004_),
    .D(data[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_config.address[1]$_DFFE_PP_  (
    .QN(q[2]),
    .CLK(_004_),
    .D(data[1])
  );
  DFFHQNx1_ASAP7_75t_R \u_interleaver.g_instance[2].u_assembler.unit[0]$_DFFE_PP_  (
    .QN(q[3]),
    .CLK(_003_),
    .D(data[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_interleaver.g_instance[2].u_assembler.unit[1]$_DFFE_PP_  (
    .QN(q[4]),
    .CLK(_003_),
    .D(data[1])
  );
  DFFHQNx1_ASAP7_75t_R \u_config.status[0]$_DFF_P_  (
    .QN(q[5]),
    .CLK(core_clk),
    .D(data[1])
  );
endmodule
