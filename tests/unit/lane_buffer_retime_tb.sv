// Lane buffer read side under hunt, lockstep and discard reads, resets on both sides
`timescale 1ns / 1ps

module lane_buffer_retime_tb;

  logic         wr_clk = 1'b0;
  logic         rd_clk = 1'b0;
  logic         wr_clock_on = 1'b1;
  logic         wr_rst = 1'b1;
  logic         wr_en;
  logic [127:0] wr_data = '0;
  logic         wr_full;
  logic         wr_hold;
  logic         rd_rst = 1'b1;
  logic         rd_hold;
  logic         rd_nonempty;
  logic         rd_issue;
  logic         rd_rewind;
  logic         rd_commit;
  logic [127:0] rd_data;
  logic         rd_data_valid;
  logic         rd_locked;
  logic         rd_slip_event;
  logic         rd_marker_loss_event;

  int unsigned seed = 1;
  int          cycles = 300000;
  int          errors = 0;
  int          cycle = 0;

  // Lane clock at 822.3 MHz, core clock at the fast grade
  always #0.608 if (wr_clock_on) wr_clk = ~wr_clk; else wr_clk = 1'b0;
  always #0.4 rd_clk = ~rd_clk;

  frm_lane_buffer dut (
    .wr_clk               (wr_clk),
    .wr_rst               (wr_rst),
    .wr_en                (wr_en),
    .wr_data              (wr_data),
    .wr_full              (wr_full),
    .wr_hold              (wr_hold),
    .wr_locked            (1'b1),
    .wr_slip              (1'b0),
    .wr_marker_loss       (1'b0),
    .rd_clk               (rd_clk),
    .rd_rst               (rd_rst),
    .rd_hold              (rd_hold),
    .rd_nonempty          (rd_nonempty),
    .rd_issue             (rd_issue),
    .rd_rewind            (rd_rewind),
    .rd_commit            (rd_commit),
    .rd_data              (rd_data),
    .rd_data_valid        (rd_data_valid),
    .rd_locked            (rd_locked),
    .rd_slip_event        (rd_slip_event),
    .rd_marker_loss_event (rd_marker_loss_event)
  );

  // Writer. Every word carries its own address and a running number.
  logic [127:0] written [64];
  int           write_rate = 7;
  int           written_words = 0;

  logic want_write = 1'b0;

  assign wr_en = want_write && !wr_full && !wr_hold;

  always @(posedge wr_clk) begin
    if (wr_en) begin
      written[dut.wr_ptr[5:0]] <= wr_data;
      written_words <= written_words + 1;
    end
    want_write <= $urandom_range(9) < write_rate;
    wr_data <= {32'(written_words), 96'({$urandom, $urandom, $urandom})};
  end

  // Reader, in the three ways the deskew reads: discard and lockstep free a word as it
  // issues, the hunt frees a word as it returns and may rewind to the oldest word kept.
  typedef enum logic [1:0] {DISCARD, HUNT, LOCKSTEP, DRAIN} reader_t;

  reader_t reader = DISCARD;
  reader_t reader_next = HUNT;
  int      drain_left = 0;
  int      reader_left = 2000;
  int      issue_rate = 9;
  logic    rewind_now;
  logic    issue_now;
  logic    rewind_toss = 1'b0;
  logic    issue_toss = 1'b0;

  always @(negedge rd_clk) begin
    rewind_toss <= $urandom_range(15) == 0;
    issue_toss <= $urandom_range(9) < issue_rate;
  end

  assign rewind_now = reader == HUNT && rd_data_valid && rewind_toss;
  assign issue_now = rd_nonempty && !rewind_now && reader != DRAIN && issue_toss;

  assign rd_issue = issue_now;
  assign rd_rewind = rewind_now;
  assign rd_commit = ((reader == DISCARD || reader == LOCKSTEP) && issue_now)
                   || (reader == HUNT && rd_data_valid && !rewind_now);

  always @(posedge rd_clk) begin
    if (reader_left > 0) begin
      reader_left <= reader_left - 1;
    end else if (reader != DRAIN) begin
      reader_next <= reader_t'($urandom_range(2));
      reader <= DRAIN;
      drain_left <= 6;
    end
    if (reader == DRAIN) begin
      if (drain_left > 0) begin
        drain_left <= drain_left - 1;
      end else begin
        reader <= reader_next;
        reader_left <= $urandom_range(3000, 200);
        issue_rate <= $urandom_range(3) == 0 ? $urandom_range(3) : 10;
        write_rate <= $urandom_range(10, 5);
      end
    end
  end

  // Read side as before the retiming: pointers, the not-empty flag and the words in flight
  logic [6:0]   model_issue = '0;
  logic [6:0]   model_commit = '0;
  logic         model_enable = 1'b0;
  logic         model_pending = 1'b0;
  logic         model_valid = 1'b0;
  logic [127:0] model_word [3];
  logic         model_nonempty;

  assign model_nonempty = (model_issue != dut.wr_ptr_core) && !rd_hold;

  always @(posedge rd_clk) begin
    logic flush;
    flush = rd_rewind || rd_hold;
    if (rd_hold) begin
      model_issue <= '0;
      model_commit <= '0;
    end else begin
      model_commit <= model_commit + 7'(rd_commit);
      model_issue <= rd_rewind ? model_commit + 7'(rd_commit) : model_issue + 7'(rd_issue);
    end
    model_enable <= rd_issue;
    model_pending <= model_enable && !flush;
    model_valid <= model_pending && !flush;
    model_word[0] <= written[model_issue[5:0]];
    model_word[1] <= model_word[0];
    model_word[2] <= model_word[1];
  end

  // Cases the run must reach
  int hit_rewind = 0;
  int hit_rewind_moving = 0;
  int hit_hold = 0;
  int hit_rd_reset = 0;
  int hit_wr_reset = 0;
  int hit_clock_stop = 0;
  int hit_full = 0;
  int hit_wrap = 0;
  int hit_empty_issue = 0;
  int words_checked = 0;

  always @(posedge rd_clk) begin
    cycle <= cycle + 1;
    if (cycle > 40) begin
      if (rd_nonempty !== model_nonempty || dut.issue_ptr !== model_issue || dut.commit_ptr !== model_commit
          || rd_data_valid !== model_valid) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: nonempty %b/%b issue %0d/%0d commit %0d/%0d valid %b/%b write %0d hold %b (buffer/model)",
                   cycle, rd_nonempty, model_nonempty, dut.issue_ptr, model_issue, dut.commit_ptr, model_commit,
                   rd_data_valid, model_valid, dut.wr_ptr_core, rd_hold);
        end
      end
      if (rd_data_valid && model_valid) begin
        words_checked++;
        if (rd_data !== model_word[2]) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: word %h, expected %h", cycle, rd_data, model_word[2]);
          end
        end
      end
    end
    if (rd_rewind) hit_rewind++;
    if (rd_rewind && dut.wr_ptr_core != to_binary(dut.wr_gray_core)) hit_rewind_moving++;
    if (rd_hold) hit_hold++;
    if (rd_issue && dut.issue_ptr == 7'd127) hit_wrap++;
    if (rd_issue && dut.issue_ptr + 7'd1 == dut.wr_ptr_core) hit_empty_issue++;
  end

  always @(posedge wr_clk) begin
    if (wr_full) hit_full++;
  end

  function automatic logic [6:0] to_binary(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int index = 5; index >= 0; index--) begin
      value[index] = value[index + 1] ^ gray[index];
    end
    return value;
  endfunction

  // Resets: a restart on the read side, a lane reset (sometimes with its clock stopped)
  // on the write side, and now and then both together
  initial begin
    int pick;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    #20;
    @(negedge rd_clk) rd_rst = 1'b0;
    @(negedge wr_clk) wr_rst = 1'b0;
    while (cycle < cycles) begin
      #($urandom_range(4000, 500) * 1.0);
      pick = $urandom_range(5);
      if (pick <= 1) begin
        hit_rd_reset++;
        @(negedge rd_clk) rd_rst = 1'b1;
        repeat (4) @(negedge rd_clk);
        rd_rst = 1'b0;
      end else if (pick <= 3) begin
        // The lane reset synchronizer asserts at once and holds for two lane edges
        hit_wr_reset++;
        #($urandom_range(999) * 0.001);
        wr_rst = 1'b1;
        if (pick == 3) begin
          hit_clock_stop++;
          wr_clock_on = 1'b0;
          #($urandom_range(80, 5) * 1.0);
          wr_clock_on = 1'b1;
        end
        repeat ($urandom_range(6, 2)) @(posedge wr_clk);
        @(negedge wr_clk) wr_rst = 1'b0;
      end else if (pick == 4) begin
        hit_rd_reset++;
        hit_wr_reset++;
        wr_rst = 1'b1;
        @(negedge rd_clk) rd_rst = 1'b1;
        repeat (4) @(negedge rd_clk);
        rd_rst = 1'b0;
        repeat (2) @(posedge wr_clk);
        @(negedge wr_clk) wr_rst = 1'b0;
      end
    end
    $display("words checked %0d, rewinds %0d (%0d as the write pointer moved), hold cycles %0d",
             words_checked, hit_rewind, hit_rewind_moving, hit_hold);
    $display("restarts %0d, lane resets %0d (%0d with the clock stopped), full %0d, wraps %0d, last-word issues %0d",
             hit_rd_reset, hit_wr_reset, hit_clock_stop, hit_full, hit_wrap, hit_empty_issue);
    if (words_checked < 10000 || hit_rewind == 0 || hit_rewind_moving == 0 || hit_rd_reset == 0
        || hit_wr_reset == 0 || hit_clock_stop == 0 || hit_full == 0 || hit_wrap == 0 || hit_empty_issue == 0) begin
      $display("a case was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS lane_buffer_retime_tb seed %0d", seed);
    end else begin
      $display("BENCH FAIL lane_buffer_retime_tb seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
