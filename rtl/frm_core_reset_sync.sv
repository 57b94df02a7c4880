// Core reset synchronizer, both edges synchronized
module frm_core_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic reset_sync_meta;

  // Plain flops, so rst is a clean register output that may gate port outputs
  always_ff @(posedge clk) begin
    reset_sync_meta <= rst_n;
    rst <= ~reset_sync_meta;
  end

endmodule
