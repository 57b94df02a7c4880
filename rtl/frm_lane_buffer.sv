// Lane elastic and deskew buffer. It holds 64 words of 128 bits in two
// register-file macros, written on the lane clock and read on the core clock.
// The core reads speculatively at an issue pointer and frees words at a commit
// pointer, and the write and commit pointers cross as 7-bit Gray codes. A reset
// on either side runs a four-phase handshake that holds both pointers at zero
// until each side knows the other has let go.
module frm_lane_buffer (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  output logic         wr_full,
  output logic         wr_hold,
  input  logic         wr_locked,
  input  logic         wr_slip,
  input  logic         wr_marker_loss,

  input  logic         rd_clk,
  input  logic         rd_rst,
  output logic         rd_hold,
  output logic         rd_nonempty,
  input  logic         rd_issue,
  input  logic         rd_rewind,
  input  logic         rd_commit,
  output logic [127:0] rd_data,
  output logic         rd_data_valid,
  output logic         rd_locked,
  output logic         rd_slip_event,
  output logic         rd_marker_loss_event
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] to_binary(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int index = 5; index >= 0; index--) begin
      value[index] = value[index + 1] ^ gray[index];
    end
    return value;
  endfunction

  // Lane clock side
  logic [6:0] wr_ptr;
  logic [6:0] wr_gray;
  logic [6:0] rd_gray_lane;
  logic [6:0] rd_ptr_lane;
  logic lane_req;
  logic lane_ack;
  logic core_ack_lane;

  // Core clock side
  logic [6:0] issue_ptr;
  logic [6:0] commit_ptr;
  logic [6:0] commit_next;
  logic [6:0] rd_gray;
  logic [6:0] wr_gray_core;
  logic [6:0] wr_ptr_core;
  logic [6:0] wr_ptr_core_next;
  logic pointers_differ;
  logic differ_if_issue;
  logic differ_if_wait;
  logic core_req;
  logic core_ack;
  logic lane_ack_core;
  logic lane_reset_core;
  logic lane_side_reset;
  logic read_enable;
  logic [5:0] read_address;
  logic read_pending;
  logic flush;
  logic [63:0] rdata_low;
  logic [63:0] rdata_high;

  // Lane side handshake
  frm_sync u_core_req_sync (
    .clk(wr_clk),
    .async_in(core_req),
    .sync_out(lane_ack)
  );

  frm_sync u_core_ack_sync (
    .clk(wr_clk),
    .async_in(core_ack),
    .sync_out(core_ack_lane)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      lane_req <= 1'b1;
    end else if (core_ack_lane) begin
      lane_req <= 1'b0;
    end
  end

  assign wr_hold = lane_req | core_ack_lane | lane_ack;

  // Write pointer
  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_ptr <= 7'd0;
      wr_gray <= 7'd0;
    end else begin
      wr_ptr <= wr_ptr + {6'd0, wr_en};
      wr_gray <= to_gray(wr_ptr);
    end
  end

  // Commit pointer as seen by the lane
  frm_gray_sync u_rd_gray_sync (
    .clk(wr_clk),
    .gray_in(rd_gray),
    .gray_out(rd_gray_lane)
  );

  always_ff @(posedge wr_clk) begin
    rd_ptr_lane <= to_binary(rd_gray_lane);
  end

  assign wr_full = (wr_ptr[5:0] == rd_ptr_lane[5:0]) & (wr_ptr[6] != rd_ptr_lane[6]);

  // Core side handshake
  frm_sync u_lane_ack_sync (
    .clk(rd_clk),
    .async_in(lane_ack),
    .sync_out(lane_ack_core)
  );

  frm_sync u_lane_req_sync (
    .clk(rd_clk),
    .async_in(lane_req),
    .sync_out(core_ack)
  );

  // The lane reset is asserted asynchronously, so the core sees it even when
  // the lane clock has stopped and the lane request cannot be raised.
  frm_sync u_lane_reset_sync (
    .clk(rd_clk),
    .async_in(wr_rst),
    .sync_out(lane_reset_core)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      core_req <= 1'b1;
    end else if (lane_ack_core) begin
      core_req <= 1'b0;
    end
  end

  assign lane_side_reset = lane_reset_core | core_ack;
  assign rd_hold = lane_side_reset | core_req | lane_ack_core;

  // Write pointer as seen by the core
  frm_gray_sync u_wr_gray_sync (
    .clk(rd_clk),
    .gray_in(wr_gray),
    .gray_out(wr_gray_core)
  );

  // Issue and commit pointers. A rewind never comes with a commit (the deskew checks
  // this), so a rewind reloads the issue pointer from the commit register and keeps the
  // late commit strobe out of the comparison below.
  assign commit_next = commit_ptr + {6'd0, rd_commit};
  assign wr_ptr_core_next = to_binary(wr_gray_core);

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      issue_ptr <= 7'd0;
      commit_ptr <= 7'd0;
      rd_gray <= 7'd0;
      wr_ptr_core <= 7'd0;
    end else begin
      commit_ptr <= commit_next;
      if (rd_rewind) begin
        issue_ptr <= commit_ptr;
      end else begin
        issue_ptr <= issue_ptr + {6'd0, rd_issue};
      end
      rd_gray <= to_gray(commit_ptr);
      wr_ptr_core <= wr_ptr_core_next;
    end
  end

  // The pointer comparison is registered. We compare the write pointer of the next cycle
  // with both possible issue pointers, so the issue strobe makes only the last choice and
  // the lockstep read starts a few gates from flops.
  always_comb begin
    if (rd_hold) begin
      differ_if_issue = 1'b0;
      differ_if_wait = 1'b0;
    end else if (rd_rewind) begin
      differ_if_issue = commit_ptr != wr_ptr_core_next;
      differ_if_wait = commit_ptr != wr_ptr_core_next;
    end else begin
      differ_if_issue = issue_ptr + 7'd1 != wr_ptr_core_next;
      differ_if_wait = issue_ptr != wr_ptr_core_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    pointers_differ <= rd_issue ? differ_if_issue : differ_if_wait;
  end

  assign rd_nonempty = pointers_differ & ~rd_hold;

  // Read pipeline: address, macro, data register
  assign flush = rd_rewind | rd_hold;

  always_ff @(posedge rd_clk) begin
    read_enable <= rd_issue;
    read_address <= issue_ptr[5:0];
    read_pending <= read_enable & ~flush;
    rd_data_valid <= read_pending & ~flush;
    rd_data <= {rdata_high, rdata_low};
  end

  // Storage
  fakeregfile_64x64 u_regfile_low (
    .wclk(wr_clk),
    .wen_in(wr_en),
    .waddr_in(wr_ptr[5:0]),
    .wdata_in(wr_data[63:0]),
    .wmask_in({64{1'b1}}),
    .rclk(rd_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(rdata_low)
  );

  fakeregfile_64x64 u_regfile_high (
    .wclk(wr_clk),
    .wen_in(wr_en),
    .waddr_in(wr_ptr[5:0]),
    .wdata_in(wr_data[127:64]),
    .wmask_in({64{1'b1}}),
    .rclk(rd_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(rdata_high)
  );

  // Lane status
  frm_sync u_locked_sync (
    .clk(rd_clk),
    .async_in(wr_locked),
    .sync_out(rd_locked)
  );

  frm_event_sync u_slip_sync (
    .src_clk(wr_clk),
    .src_rst(wr_rst),
    .src_event(wr_slip),
    .dst_clk(rd_clk),
    .dst_mask(lane_side_reset),
    .dst_event(rd_slip_event)
  );

  frm_event_sync u_marker_loss_sync (
    .src_clk(wr_clk),
    .src_rst(wr_rst),
    .src_event(wr_marker_loss),
    .dst_clk(rd_clk),
    .dst_mask(lane_side_reset),
    .dst_event(rd_marker_loss_event)
  );

  // Interface rules
  always @(posedge wr_clk) begin
    if (wr_en) begin
      assert (!wr_full && !wr_hold);
    end
  end

  always @(posedge rd_clk) begin
    if (rd_issue) begin
      assert (rd_nonempty && !rd_rewind);
    end
    if (rd_rewind) begin
      assert (!rd_commit);
    end
    if (!rd_hold) begin
      assert (pointers_differ == (issue_ptr != wr_ptr_core));
    end
    if (rd_commit && !rd_hold) begin
      assert (commit_ptr != issue_ptr || rd_issue);
    end
  end

endmodule
