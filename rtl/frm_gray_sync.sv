// Gray pointer synchronizer, two stages
module frm_gray_sync (
  input  logic       clk,
  input  logic [6:0] gray_in,
  output logic [6:0] gray_out
);

  // gray_in must come straight from the Gray register of the sending domain,
  // so that at most one bit moves between two captures.
  logic [6:0] gray_sync_meta;

  always_ff @(posedge clk) begin
    gray_sync_meta <= gray_in;
    gray_out <= gray_sync_meta;
  end

endmodule
