// Lane reset synchronizer, asynchronous assertion and two-edge release
module frm_lane_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic release_meta;

  // We use the kit's set/reset flop directly, because the scan flops have no
  // asynchronous reset. The first stage is set during reset and shifts in a 0,
  // so its QN rises one edge after release and rst (QN of the second) falls one
  // edge later.
  DFFASRHQNx1_ASAP7_75t_R u_reset_sync_meta (
    .CLK(clk),
    .D(1'b0),
    .SETN(rst_n),
    .RESETN(1'b1),
    .QN(release_meta)
  );

  DFFASRHQNx1_ASAP7_75t_R u_reset_sync (
    .CLK(clk),
    .D(release_meta),
    .SETN(1'b1),
    .RESETN(rst_n),
    .QN(rst)
  );

endmodule
