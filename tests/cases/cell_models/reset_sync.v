// Hand-written netlist of the core reset synchronizer as the routed fuling_frm netlist of
// release 1.1 builds it: u_core_reset_sync.reset_sync_meta and u_core_reset_sync.rst are
// DFFHQNx1 cells, the second takes the first's QN through two rebuffers, and each is clocked
// from its own leaf of one clock root at the same depth (in build/r11/6_final.v the leaves
// are clknet_leaf_174 and clknet_leaf_230, eleven cells from core_clk each).
// Kit cell names only; the cell models come from the kit.
module cell_case_reset_sync (core_clk, core_rst_n, meta_qn, rst_d, rst_qn);
  input  core_clk;
  input  core_rst_n;
  output meta_qn;
  output rst_d;
  output rst_qn;

  wire clk_root;
  wire clk_leaf_meta;
  wire clk_leaf_rst;
  wire rst_d_half;

  BUFx24_ASAP7_75t_R clkbuf_root (.A(core_clk), .Y(clk_root));
  BUFx6f_ASAP7_75t_R clkbuf_leaf_meta (.A(clk_root), .Y(clk_leaf_meta));
  BUFx6f_ASAP7_75t_R clkbuf_leaf_rst (.A(clk_root), .Y(clk_leaf_rst));

  DFFHQNx1_ASAP7_75t_R u_meta (.CLK(clk_leaf_meta), .D(core_rst_n), .QN(meta_qn));
  BUFx2_ASAP7_75t_R rebuffer_a (.A(meta_qn), .Y(rst_d_half));
  BUFx2_ASAP7_75t_R rebuffer_b (.A(rst_d_half), .Y(rst_d));
  DFFHQNx1_ASAP7_75t_R u_rst (.CLK(clk_leaf_rst), .D(rst_d), .QN(rst_qn));
endmodule
