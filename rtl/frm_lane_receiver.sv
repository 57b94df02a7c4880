// Lane receiver. We look for the slice frame alignment signal (FAS) at any of
// the 128 bit positions of a lane word: a two-word window is shifted by 0..7
// bits, and the FAS is compared at all 16 byte offsets of the result. A hit
// enters PRESYNC, the next marker exactly 956 words later confirms the lock,
// and from that marker on every aligned block is written to the lane buffer.
// Three missed markers in a row or a full buffer send the lane back to HUNT.
module frm_lane_receiver (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] lane_data,
  input  logic         lane_valid,
  output logic         wr_en,
  output logic [127:0] wr_data,
  input  logic         wr_full,
  input  logic         wr_hold,
  output logic         locked,
  output logic         slip,
  output logic         marker_loss
);

  // G.709 sends each byte MSB first and bit 0 of a lane word is the earliest bit, so the
  // FAS bytes F6 F6 F6 28 28 28 sit bit-reversed in the word
  localparam logic [47:0] FAS = 48'h1414_146F_6F6F;
  localparam logic [9:0] FRAME_LAST = 10'd955;
  localparam logic [9:0] HUNT_LAST = 10'd1023;

  logic [127:0] in_data;
  logic in_valid;
  logic [127:0] word_previous;
  logic previous_valid;
  logic [255:0] window;

  logic [2:0] bit_shift;
  logic [247:0] shifted_data;
  logic [2:0] shifted_shift;
  logic shifted_valid;

  logic [3:0] byte_offset;
  logic [15:0] fas_hit;
  logic [127:0] aligned_data;
  logic [2:0] aligned_shift;
  logic aligned_valid;

  logic presync;
  logic [9:0] word_count;
  logic [1:0] miss_count;
  logic write_open;

  logic hunting;
  logic any_hit;
  logic [3:0] hit_offset;
  logic marker_hit;
  logic marker_check;
  logic missed;
  logic loss;
  logic write_start;
  logic write_keep;
  logic write_request;
  logic slip_now;

  // Input register at the pins
  always_ff @(posedge clk) begin
    in_data <= lane_data;
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  // Previous valid word
  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_previous <= in_data;
    end
    if (rst) begin
      previous_valid <= 1'b0;
    end else if (in_valid) begin
      previous_valid <= 1'b1;
    end
  end

  assign window = {in_data, word_previous};

  // Bit shift
  always_ff @(posedge clk) begin
    shifted_data <= window[{5'd0, bit_shift} +: 248];
    shifted_shift <= bit_shift;
    if (rst) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= in_valid & previous_valid;
    end
  end

  // FAS compare at 16 byte offsets, byte shift by the held offset
  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 16; offset++) begin
      fas_hit[offset] <= shifted_data[8*offset +: 48] == FAS;
    end
    aligned_data <= shifted_data[{1'b0, byte_offset, 3'b000} +: 128];
    aligned_shift <= shifted_shift;
    if (rst) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= shifted_valid;
    end
  end

  // Lowest hit wins
  always_comb begin
    hit_offset = 4'd0;
    for (int offset = 15; offset >= 0; offset--) begin
      if (fas_hit[offset]) begin
        hit_offset = 4'(offset);
      end
    end
  end

  // Lock decision
  assign hunting = ~presync & ~locked;
  assign any_hit = |fas_hit;
  assign marker_hit = fas_hit[byte_offset];
  assign marker_check = aligned_valid & ~hunting & (word_count == 10'd0);
  assign missed = marker_check & locked & ~marker_hit;
  assign loss = missed & (miss_count == 2'd2);

  // Buffer writes start at a marker and stop while the buffer is held
  assign write_start = marker_check & marker_hit & ~wr_hold;
  assign write_keep = aligned_valid & locked & write_open & ~wr_hold & ~loss;
  assign write_request = write_start | write_keep;
  assign slip_now = write_request & wr_full;
  assign wr_en = write_request & ~wr_full;
  assign wr_data = aligned_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      presync <= 1'b0;
      locked <= 1'b0;
      word_count <= 10'd0;
      bit_shift <= 3'd0;
      miss_count <= 2'd0;
      write_open <= 1'b0;
      slip <= 1'b0;
      marker_loss <= 1'b0;
    end else begin
      slip <= slip_now;
      marker_loss <= loss;
      write_open <= (write_open | write_start) & ~wr_hold & ~loss & ~slip_now;

      if (slip_now || loss) begin
        presync <= 1'b0;
        locked <= 1'b0;
        word_count <= 10'd0;
      end else if (aligned_valid && hunting) begin
        if (any_hit) begin
          presync <= 1'b1;
          bit_shift <= aligned_shift;
          word_count <= 10'd1;
        end else begin
          word_count <= word_count + 10'd1;
          if (word_count == HUNT_LAST) begin
            bit_shift <= bit_shift + 3'd1;
          end
        end
      end else if (aligned_valid) begin
        if (word_count == FRAME_LAST) begin
          word_count <= 10'd0;
        end else begin
          word_count <= word_count + 10'd1;
        end

        // PRESYNC confirm or fail
        if (marker_check && presync) begin
          presync <= 1'b0;
          locked <= marker_hit;
          miss_count <= 2'd0;
          if (!marker_hit) begin
            word_count <= 10'd0;
          end
        end

        // LOCKED marker check
        if (marker_check && locked) begin
          if (marker_hit) begin
            miss_count <= 2'd0;
          end else begin
            miss_count <= miss_count + 2'd1;
          end
        end
      end
    end
  end

  // Offset of the candidate marker
  always_ff @(posedge clk) begin
    if (aligned_valid && hunting && any_hit) begin
      byte_offset <= hit_offset;
    end
  end

endmodule
