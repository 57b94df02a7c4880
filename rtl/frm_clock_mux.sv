// Scan clock select at a clock pin
module frm_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_clock_select (
    .A1(scan_clk),
    .A2(select),
    .B1(func_clk),
    .B2(select_n),
    .Y(clk_out)
  );

endmodule
