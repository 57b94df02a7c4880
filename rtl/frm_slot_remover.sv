// Tributary slot removal at block granularity. The first stage finds the slot of each
// read from the frame phase and a running slot counter and looks up which logical lanes
// keep their block. It runs on the deskew's read tags, a cycle ahead of the reordered
// words, so the second stage only has to pack the kept blocks down in lane order.

module frm_slot_remover (
  input  logic              clk,
  input  logic              rst,
  input  logic [79:0]       slot_map,

  // Read tags, one cycle ahead of in_words
  input  logic              in_valid,
  input  logic [9:0]        in_position,
  input  logic [4:0]        in_phase,

  input  logic [3:0][127:0] in_words,

  output logic              out_valid,
  output logic [3:0][127:0] units,
  output logic [2:0]        unit_count
);

  logic        overhead;
  logic [19:0] phase_slot;
  logic [19:0] slot;
  logic [19:0] slot_next;
  logic [3:0]  kept;

  logic       stage_valid;
  logic [3:0] stage_kept;
  logic [3:0] pick0;
  logic [3:1] pick1;
  logic [3:2] pick2;

  // Slot of this read
  assign overhead = (in_position == 10'd0)
                 || (in_position == 10'd239)
                 || (in_position == 10'd478)
                 || (in_position == 10'd717);

  // Slots are kept one-hot, so the map lookup is a single AND-OR
  assign phase_slot = 20'd1 << in_phase;
  assign slot = (in_position == 10'd1) ? phase_slot : slot_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      kept[k] = in_valid && !overhead && (|(slot & slot_map[20*k +: 20]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_next <= 20'd1;
    end else if (in_valid && !overhead) begin
      slot_next <= {slot[18:0], slot[19]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_kept <= 4'd0;
    end else begin
      stage_valid <= in_valid;
      stage_kept <= kept;
    end
  end

  // Compaction: unit j is the j-th kept lane, and unit 3 exists only when all four are kept
  always_comb begin
    pick0 = 4'd0;
    pick1 = 3'd0;
    pick2 = 2'd0;
    casez (stage_kept)
      4'b???1: pick0[0] = 1'b1;
      4'b??10: pick0[1] = 1'b1;
      4'b?100: pick0[2] = 1'b1;
      4'b1000: pick0[3] = 1'b1;
      default: pick0 = 4'd0;
    endcase
    casez (stage_kept)
      4'b??11: pick1[1] = 1'b1;
      4'b?101,
      4'b?110: pick1[2] = 1'b1;
      4'b1001,
      4'b1010,
      4'b1100: pick1[3] = 1'b1;
      default: pick1 = 3'd0;
    endcase
    casez (stage_kept)
      4'b?111: pick2[2] = 1'b1;
      4'b1011,
      4'b1101,
      4'b1110: pick2[3] = 1'b1;
      default: pick2 = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    units[0] <= ({128{pick0[0]}} & in_words[0])
              | ({128{pick0[1]}} & in_words[1])
              | ({128{pick0[2]}} & in_words[2])
              | ({128{pick0[3]}} & in_words[3]);
    units[1] <= ({128{pick1[1]}} & in_words[1])
              | ({128{pick1[2]}} & in_words[2])
              | ({128{pick1[3]}} & in_words[3]);
    units[2] <= ({128{pick2[2]}} & in_words[2])
              | ({128{pick2[3]}} & in_words[3]);
    units[3] <= {128{&stage_kept}} & in_words[3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      unit_count <= 3'd0;
    end else begin
      out_valid <= stage_valid;
      unit_count <= 3'({2'd0, stage_kept[0]} + {2'd0, stage_kept[1]} + {2'd0, stage_kept[2]} + {2'd0, stage_kept[3]});
    end
  end

endmodule
