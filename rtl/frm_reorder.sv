// Physical to logical lane order, one register stage

module frm_reorder (
  input  logic              clk,
  input  logic [7:0]        lane_map,
  input  logic [3:0][127:0] in_words,
  output logic [3:0][127:0] out_words
);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      out_words[k] <= in_words[lane_map[2*k +: 2]];
    end
  end

endmodule
