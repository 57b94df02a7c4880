// Core reset synchronizer, both edges synchronized
module frm_core_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic port_rst
);

  logic reset_sync_meta;

  // A second output flop gates the port handshakes, so the port paths don't share the
  // fanout of the core reset tree
  always_ff @(posedge clk) begin
    reset_sync_meta <= rst_n;
    rst <= ~reset_sync_meta;
    port_rst <= ~reset_sync_meta;
  end

endmodule
