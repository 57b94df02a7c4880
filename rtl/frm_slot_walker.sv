// Frame position and tributary slot of a read ahead of the lockstep reads

module frm_slot_walker (
  input  logic        clk,
  input  logic        rst,
  input  logic [79:0] slot_map,

  input  logic        load,
  input  logic [4:0]  load_phase,
  input  logic        advance,

  output logic [3:0]  kept
);

  localparam logic [7:0] LAST_COLUMN = 8'd238;
  localparam logic [1:0] LAST_ROW    = 2'd3;

  logic [7:0]  column;
  logic [1:0]  row;
  logic [19:0] slot;
  logic        payload;

  assign payload = column != 8'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      kept[k] = payload && (|(slot & slot_map[20*k +: 20]));
    end
  end

  // The slot is kept one-hot. Every frame starts at the phase that the deskew gives for
  // it, which is where the count of the frame before would carry on unless the OMFI moved.
  always_ff @(posedge clk) begin
    if (rst) begin
      column <= 8'd0;
      row <= 2'd0;
      slot <= 20'd1;
    end else if (load) begin
      column <= 8'd0;
      row <= 2'd0;
      slot <= 20'd1 << load_phase;
    end else if (advance) begin
      if (column == LAST_COLUMN) begin
        column <= 8'd0;
        row <= row + 2'd1;
      end else begin
        column <= column + 8'd1;
      end
      if (column == LAST_COLUMN && row == LAST_ROW) begin
        slot <= 20'd1 << load_phase;
      end else if (payload) begin
        slot <= {slot[18:0], slot[19]};
      end
    end
  end

endmodule
