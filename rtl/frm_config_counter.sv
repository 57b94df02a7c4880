// Saturating 16-bit event counter

module frm_config_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        increment,
  output logic [15:0] count
);

  logic saturated;

  assign saturated = &count;

  // A clear and an event in the same cycle leave a count of one, because the event
  // happened after the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'd0, increment};
    end else if (increment && !saturated) begin
      count <= count + 16'd1;
    end
  end

endmodule
