// Unit test of the core front end: lane buffers, deskew, reorder, slot removal and dealing
`timescale 1ps / 1ps

module frontend_tb;

  parameter int INSTANCES   = 4;
  parameter int QUEUE_UNITS = 12;

  localparam int          FRAME_WORDS = 956;
  localparam int          MAX_SKEW    = 48;
  // F6 F6 F6 28 28 28 in line order, each byte sent MSB first
  localparam logic [47:0] FAS         = 48'h14_14_14_6F_6F_6F;

  // Run settings
  string       test = "basic";
  int          seed = 1;
  int          run_cycles = 12000;
  localparam int CORE_PERIOD = 914;
  int          rx_period [4] = '{1216, 1216, 1216, 1216};
  int          skew [4] = '{0, 3, 7, 1};
  int          lock_wait [4] = '{100, 300, 200, 500};
  int          start_mfas = 252;
  int          start_omfi = 3;
  int          corrupt_frame = -1;
  int          corrupt_again = -1;
  int          corrupt_lane = 1;
  int          restart_every = 0;
  int          lane_reset_cycle = -1;
  int          bad_first_mfas = -1;
  int          first_mfas_step = 0;
  int          reset_lane = 2;
  int          realign_frames = 2;
  int          bad_omfi_frame = -1;
  int          fake_lane = -1;
  int          fake_position = 0;
  int          mfas_error_frame = -1;
  int          mfas_error_lane = 3;
  int          idle_last = -1;
  int          expected_errors = -1;
  int          peak_limit = 64;
  int          relock_cycle = -1;
  int          realign_cycle = -1;
  bit          assembler_like = 1'b0;
  bit          consumer_stalls = 1'b1;
  int          pause_cycles = 0;
  int          pause_period = 1;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [3:0]  rxclk = '0;
  logic [3:0]  lane_rst = '1;
  logic [2:0]  active_count = 3'd4;
  logic [79:0] slot_map = '1;
  logic [7:0]  lane_map = 8'hE4;

  int          errors = 0;
  int          cycle = 0;
  int          slips = 0;
  int          credit_stalls = 0;
  int          lockstep_reads = 0;
  int          aligned_cycles = 0;
  int          deskew_errors = 0;
  int          alignments = 0;
  logic [4:0]  phases_seen = '0;

  // Test data: a frame block is tagged with its lane, frame and position. The OMFI
  // counts 0 to 19 on its own, out of step with the MFAS, and sits in block (3, 0).
  function automatic logic [7:0] omfi_of(input int frame);
    return 8'((start_omfi + frame) % 20);
  endfunction

  function automatic logic [127:0] block(input int lane, input int frame, input int position);
    logic [7:0] mfas;
    logic [127:0] value;
    mfas = 8'(start_mfas + frame);
    if (position == 0) begin
      return {32'd0, 32'(frame), 8'(lane), {<<{mfas}}, FAS};
    end
    value = {40'h5EED00_0000, 8'(lane), 8'(frame * 7 + position), mfas, 32'(frame), 16'(position), 8'(lane), 8'h5A};
    if (position == 717) begin
      value[127:120] = {<<{omfi_of(frame)}};
    end
    // A client's own FAS in the payload, at the same place every frame
    if (lane == fake_lane && position == fake_position) begin
      value[55:0] = {8'h01, FAS};
    end
    return value;
  endfunction

  function automatic int phase_of(input int frame);
    return (12 * int'(omfi_of(frame))) % 20;
  endfunction

  // Logical lanes that keep their block at a frame position
  function automatic logic [3:0] kept_at(input int frame, input int position);
    int column;
    int slot;
    logic [3:0] kept;
    column = position % 239;
    kept = '0;
    if (column != 0) begin
      slot = (phase_of(frame) + 238 * (position / 239) + column - 1) % 20;
      for (int k = 0; k < 4; k++) begin
        kept[k] = slot_map[20 * k + slot];
      end
    end
    return kept;
  endfunction

  function automatic int units_in_frame(input int frame);
    int total;
    total = 0;
    for (int position = 0; position < FRAME_WORDS; position++) begin
      total += $countones(kept_at(frame, position));
    end
    return total;
  endfunction

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test)
      "basic": begin
        slot_map = 80'hFFBFF_F7FFF_FFEFF_BFFFE;
      end
      "phases": begin
        active_count = 3'd3;
        lane_map = 8'h4E;
        slot_map = 80'h0_0000_FFF0_0FFF_F0F0_F0FF;
        restart_every = 2600;
        run_cycles = 15000;
        start_mfas = 240;
      end
      "skew": begin
        skew = '{48, 0, 20, 35};
        lock_wait = '{900, 100, 300, 200};
        run_cycles = 9000;
      end
      "line_rate": begin
        active_count = 3'd3;
        lane_map = 8'h1B;
        slot_map = 80'h003FF_003FF_003FF_003FF;
        rx_period = '{914, 914, 914, 914};
        assembler_like = 1'b1;
        consumer_stalls = 1'b0;
        run_cycles = 30000;
      end
      // The consumer stops for 20 of every 100 cycles, and every pause fills the queues to
      // their credit limit
      "pauses": begin
        consumer_stalls = 1'b0;
        pause_cycles = 20;
        pause_period = 100;
      end
      "map200": begin
        active_count = 3'd2;
        slot_map = 80'h003FF_003FF_003FF_003FF;
        run_cycles = 9000;
      end
      "marker": begin
        corrupt_frame = 3;
        run_cycles = 9000;
      end
      // Lane 2, the last to reach its markers, misses the one that the next hunt targets, so
      // the others hold theirs until the hold limit starts the hunt again
      "hold": begin
        corrupt_lane = 2;
        corrupt_frame = 3;
        corrupt_again = 5;
        run_cycles = 14000;
      end
      "lane_reset": begin
        lane_reset_cycle = 4000;
        run_cycles = 11000;
      end
      // The marker that confirms lane 2's lock after its reset, the first that the hunt
      // reads, carries a wrong MFAS
      "bad_first": begin
        skew = '{4, 16, 26, 0};
        lane_reset_cycle = 4000;
        bad_first_mfas = 48;
        run_cycles = 11000;
      end
      // Lanes 1 to 3 lead lane 0, whose lock marker, the first that the hunt reads, reads one
      // frame late. Its next marker then looks like the one before the target.
      "first_next": begin
        skew = '{20, 0, 0, 0};
        reset_lane = 0;
        lane_reset_cycle = 4000;
        first_mfas_step = 1;
        realign_frames = 3;
        expected_errors = 0;
        run_cycles = 11000;
      end
      // The first frame of the hunt carries an OMFI out of range
      "omfi_range": begin
        lane_reset_cycle = 4000;
        expected_errors = 0;
        run_cycles = 11000;
      end
      // A payload block of lane 1 carries the FAS in every frame
      "false_fas": begin
        fake_lane = 1;
        fake_position = 500;
        expected_errors = 0;
        run_cycles = 9000;
      end
      // Lane 3 trails by 48 words, and after a deskew error its target marker carries a
      // wrong MFAS while the other lanes hold theirs
      "stray_fill": begin
        skew = '{0, 0, 0, 48};
        lock_wait = '{100, 300, 200, 900};
        corrupt_lane = 0;
        corrupt_frame = 3;
        mfas_error_frame = 5;
        idle_last = 6;
        expected_errors = 1;
        peak_limit = 61;
        run_cycles = 12000;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    if (INSTANCES == 3 && active_count == 3'd4) begin
      active_count = 3'd3;
      slot_map[79:60] = '0;
    end
  end

  // Clocks
  always #(CORE_PERIOD / 2) clk = ~clk;

  for (genvar k = 0; k < 4; k++) begin : g_rxclk
    initial begin
      #(100 + 97 * k);
      forever #(rx_period[k] / 2) rxclk[k] = ~rxclk[k];
    end
  end

  // Lane buffers and lane sources
  logic [3:0]        wr_en = '0;
  logic [3:0][127:0] wr_data;
  logic [3:0]        wr_full;
  logic [3:0]        wr_hold;
  logic [3:0]        wr_locked = '0;
  logic [3:0]        rd_hold;
  logic [3:0]        rd_nonempty;
  logic [3:0]        rd_issue;
  logic [3:0]        rd_rewind;
  logic [3:0]        rd_commit;
  logic [3:0][127:0] rd_data;
  logic [3:0]        rd_data_valid;
  logic [3:0]        rd_locked;

  int peak_words [4] = '{0, 0, 0, 0};
  int hold_peak = 0;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    int produced = 0;
    int seen = 0;

    // Words held in the writer's view
    always @(posedge rxclk[k]) begin
      int held_words;
      held_words = int'(7'(u_buffer.wr_ptr - u_buffer.rd_ptr_lane));
      if (!wr_hold[k] && held_words > peak_words[k]) begin
        peak_words[k] = held_words;
      end
    end

    // Written at the falling edge, so full and hold are those that the next rising edge sees
    always @(negedge rxclk[k]) begin
      int index;
      logic [127:0] word;
      index = produced + MAX_SKEW - skew[k];
      produced <= produced + 1;
      word = block(k, index / FRAME_WORDS, index % FRAME_WORDS);
      if ((index / FRAME_WORDS == corrupt_frame || index / FRAME_WORDS == corrupt_again)
          && index % FRAME_WORDS == 0 && k == corrupt_lane) begin
        word[7:0] = 8'hF7;
      end
      if (index / FRAME_WORDS == mfas_error_frame && index % FRAME_WORDS == 0 && k == mfas_error_lane) begin
        word[55:48] = word[55:48] ^ 8'h10;
      end
      // Out of range, and read as the wrong phase where 20 is dropped
      if (index / FRAME_WORDS == bad_omfi_frame && index % FRAME_WORDS == 717) begin
        word[127:120] = {<<{8'(20 + (int'(omfi_of(bad_omfi_frame)) + 1) % 5)}};
      end
      wr_data[k] <= word;
      wr_en[k] <= 1'b0;
      if (lane_rst[k]) begin
        wr_locked[k] <= 1'b0;
        seen <= 0;
      end else begin
        seen <= seen + 1;
        if (wr_locked[k] || (seen >= lock_wait[k] && word[47:0] == FAS)) begin
          if (!wr_locked[k] && k == reset_lane && lane_reset_cycle >= 0 && cycle > lane_reset_cycle) begin
            relock_cycle = cycle;
            if (test == "omfi_range") begin
              bad_omfi_frame = index / FRAME_WORDS;
            end
            if (bad_first_mfas >= 0) begin
              word[55:48] = {<<{8'(bad_first_mfas)}};
              wr_data[k] <= word;
            end else if (first_mfas_step != 0) begin
              word[55:48] = {<<{8'(start_mfas + index / FRAME_WORDS + first_mfas_step)}};
              wr_data[k] <= word;
            end
          end
          wr_locked[k] <= 1'b1;
          if (wr_full[k]) begin
            wr_locked[k] <= 1'b0;
            seen <= 0;
            slips++;
          end else if (!wr_hold[k]) begin
            wr_en[k] <= 1'b1;
          end
        end
      end
    end

    frm_lane_buffer u_buffer (
      .wr_clk               (rxclk[k]),
      .wr_rst               (lane_rst[k]),
      .wr_en                (wr_en[k]),
      .wr_data              (wr_data[k]),
      .wr_full              (wr_full[k]),
      .wr_hold              (wr_hold[k]),
      .wr_locked            (wr_locked[k]),
      .wr_slip              (1'b0),
      .wr_marker_loss       (1'b0),
      .rd_clk               (clk),
      .rd_rst               (rst),
      .rd_hold              (rd_hold[k]),
      .rd_nonempty          (rd_nonempty[k]),
      .rd_issue             (rd_issue[k]),
      .rd_rewind            (rd_rewind[k]),
      .rd_commit            (rd_commit[k]),
      .rd_data              (rd_data[k]),
      .rd_data_valid        (rd_data_valid[k]),
      .rd_locked            (rd_locked[k]),
      .rd_slip_event        (),
      .rd_marker_loss_event ()
    );
  end

  // Front end
  logic              out_valid;
  logic [3:0][127:0] out_words;
  logic [9:0]        out_position;
  logic [4:0]        out_phase;
  logic              lockstep_issue;
  logic              plan_load;
  logic              plan_advance;
  logic [4:0]        plan_phase;
  logic              credit_ok;
  logic              plan_idle;
  logic              aligned;
  logic              deskew_error_event;
  logic [3:0][127:0] logical_words;
  logic              removed_valid;
  logic [3:0][127:0] units;
  logic [2:0]        unit_total;

  logic [INSTANCES-1:0][1:0]        unit_count;
  logic [INSTANCES-1:0][1:0][127:0] unit_data;
  logic [INSTANCES-1:0][1:0]        credit_return;

  frm_deskew u_deskew (
    .clk                (clk),
    .rst                (rst),
    .lane_locked        (rd_locked),
    .rd_hold            (rd_hold),
    .rd_nonempty        (rd_nonempty),
    .rd_issue           (rd_issue),
    .rd_rewind          (rd_rewind),
    .rd_commit          (rd_commit),
    .rd_data            (rd_data),
    .rd_data_valid      (rd_data_valid),
    .out_valid          (out_valid),
    .out_words          (out_words),
    .out_position       (out_position),
    .out_phase          (out_phase),
    .lockstep_issue     (lockstep_issue),
    .plan_load          (plan_load),
    .plan_advance       (plan_advance),
    .plan_phase         (plan_phase),
    .credit_ok          (credit_ok),
    .plan_idle          (plan_idle),
    .aligned            (aligned),
    .deskew_error_event (deskew_error_event)
  );

  frm_reorder u_reorder (
    .clk       (clk),
    .lane_map  (lane_map),
    .in_words  (out_words),
    .out_words (logical_words)
  );

  frm_slot_remover u_slot_remover (
    .clk         (clk),
    .rst         (rst),
    .slot_map    (slot_map),
    .in_valid    (out_valid),
    .in_position (out_position),
    .in_phase    (out_phase),
    .in_words    (logical_words),
    .out_valid   (removed_valid),
    .units       (units),
    .unit_count  (unit_total)
  );

  frm_distributor #(
    .INSTANCES   (INSTANCES),
    .QUEUE_UNITS (QUEUE_UNITS)
  ) u_distributor (
    .clk            (clk),
    .rst            (rst),
    .active_count   (active_count),
    .slot_map       (slot_map),
    .lockstep_issue (lockstep_issue),
    .plan_load      (plan_load),
    .plan_advance   (plan_advance),
    .plan_phase     (plan_phase),
    .credit_ok      (credit_ok),
    .plan_idle      (plan_idle),
    .in_valid       (removed_valid),
    .in_units       (units),
    .in_count       (unit_total),
    .unit_count     (unit_count),
    .unit_data      (unit_data),
    .credit_return  (credit_return)
  );

  // Payload queue stand-in: two units a word in every second cycle, and in the
  // assembler-like mode no units for the header and trailer words of each 126-word frame.
  // A pause stops it for the first pause_cycles of every pause_period.
  int queued [INSTANCES];
  int word_slot [INSTANCES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < INSTANCES; i++) begin
      int pop;
      pop = 0;
      if (rst) begin
        queued[i] = 0;
        word_slot[i] = 0;
      end else begin
        queued[i] += int'(unit_count[i]);
        if (queued[i] > QUEUE_UNITS) begin
          $display("BENCH ERROR cycle %0d: queue %0d holds %0d units", cycle, i, queued[i]);
          errors++;
        end
        if (cycle % 2 == 0 && !(consumer_stalls && $urandom_range(7) == 0) && cycle % pause_period >= pause_cycles) begin
          if (assembler_like && (word_slot[i] == 0 || word_slot[i] == 125)) begin
            word_slot[i] = (word_slot[i] + 1) % 126;
          end else if (queued[i] >= 2 || (queued[i] == 1 && $urandom_range(3) == 0)) begin
            pop = (queued[i] >= 2) ? 2 : 1;
            word_slot[i] = (word_slot[i] + 1) % 126;
          end
        end
        queued[i] -= pop;
      end
      credit_return[i] <= rst ? 2'd0 : 2'(pop);
    end
  end

  // Scoreboard: the next kept block in stream order, and the unit number it gets
  int expect_frame = 0;
  int expect_position = 0;
  int unit_number = 0;
  int delivered [int];
  int first_frame = -1;
  int last_frame = -1;

  always @(posedge clk) begin
    if (rst) begin
      unit_number = 0;
    end

    if (u_deskew.start_align) begin
      for (int k = 0; k < 4; k++) begin
        if (int'(u_deskew.hold_words[k]) > hold_peak) begin
          hold_peak = int'(u_deskew.hold_words[k]);
        end
      end
    end

    // A hunt may load the walker for a wrong target and restart, so the scoreboard starts
    // when the lanes align
    if (u_deskew.start_align) begin
      alignments++;
      expect_frame = (int'(u_deskew.target_mfas) - start_mfas) & 255;
      if (expect_frame < last_frame) begin
        expect_frame += 256;
      end
      expect_position = 0;
      phases_seen[int'(omfi_of(expect_frame)) % 5] = 1'b1;
      if (plan_phase != 5'(phase_of(expect_frame))) begin
        $display("BENCH ERROR cycle %0d: phase %0d for frame %0d", cycle, plan_phase, expect_frame);
        errors++;
      end
      if (first_frame < 0) begin
        first_frame = expect_frame;
      end
    end

    if ((|unit_count) && !rst) begin
      logic [3:0] kept;
      int dealt [INSTANCES];
      do begin
        kept = kept_at(expect_frame, expect_position);
        if (kept == '0) begin
          expect_position++;
          if (expect_position == FRAME_WORDS) begin
            expect_position = 0;
            expect_frame++;
          end
        end
      end while (kept == '0);
      foreach (dealt[i]) begin
        dealt[i] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        if (kept[k]) begin
          int target;
          logic [127:0] wanted;
          target = unit_number % int'(active_count);
          wanted = block(int'(lane_map[2*k +: 2]), expect_frame, expect_position);
          if (dealt[target] > 1 || unit_data[target][dealt[target]] != wanted) begin
            $display("BENCH ERROR cycle %0d: instance %0d unit %0d is %h, expected %h (frame %0d position %0d lane %0d)",
                     cycle, target, dealt[target], unit_data[target][dealt[target] % 2], wanted,
                     expect_frame, expect_position, k);
            errors++;
          end
          dealt[target]++;
          unit_number++;
        end
      end
      for (int i = 0; i < INSTANCES; i++) begin
        if (int'(unit_count[i]) != dealt[i]) begin
          $display("BENCH ERROR cycle %0d: instance %0d got %0d units, expected %0d", cycle, i, unit_count[i], dealt[i]);
          errors++;
        end
      end
      delivered[expect_frame] += $countones(kept);
      last_frame = expect_frame;
      expect_position++;
      if (expect_position == FRAME_WORDS) begin
        expect_position = 0;
        expect_frame++;
      end
    end

    if (lockstep_issue) begin
      lockstep_reads++;
    end
    if (aligned) begin
      aligned_cycles++;
      if (relock_cycle >= 0 && realign_cycle < 0) begin
        realign_cycle = cycle;
      end
    end
    if (aligned && (&rd_nonempty) && !credit_ok) begin
      credit_stalls++;
    end
    if (deskew_error_event) begin
      deskew_errors++;
    end
  end

  // Resets
  initial begin
    repeat (10) @(posedge clk);
    lane_rst <= '0;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
  end

  always @(posedge clk) begin
    if (restart_every > 0 && cycle > 0 && cycle % restart_every == 0) begin
      rst <= 1'b1;
    end else if (restart_every > 0 && cycle % restart_every == 4) begin
      rst <= 1'b0;
    end
    if (cycle == lane_reset_cycle) begin
      lane_rst[reset_lane] <= 1'b1;
    end else if (cycle == lane_reset_cycle + 30) begin
      lane_rst[reset_lane] <= 1'b0;
    end
  end

  // End of run
  initial begin
    int full_frames;
    wait (cycle == run_cycles);
    full_frames = 0;
    for (int frame = first_frame; frame < last_frame; frame++) begin
      int wanted;
      wanted = units_in_frame(frame);
      // The hunt after a failed frame start targets the frame after the next marker
      if (frame == corrupt_frame || frame == corrupt_frame + 1
          || (corrupt_again >= 0 && frame >= corrupt_again && frame <= corrupt_again + 1)
          || (corrupt_frame >= 0 && frame >= corrupt_frame && frame <= idle_last)) begin
        wanted = 0;
      end else if (restart_every == 0 && lane_reset_cycle < 0 && wanted != 0) begin
        full_frames++;
      end
      if (!delivered.exists(frame)) begin
        delivered[frame] = 0;
      end
      if (restart_every == 0 && lane_reset_cycle < 0 && delivered[frame] != wanted) begin
        $display("BENCH ERROR frame %0d delivered %0d units, expected %0d", frame, delivered[frame], wanted);
        errors++;
      end
    end
    $display("test %s: %0d alignments, %0d lockstep reads in %0d cycles, %0d credit stalls, %0d slips, %0d deskew errors, frames %0d to %0d",
             test, alignments, lockstep_reads, cycle, credit_stalls, slips, deskew_errors, first_frame, last_frame);
    $display("FIGURE peak_lane_words %0d %0d %0d %0d", peak_words[0], peak_words[1], peak_words[2], peak_words[3]);
    $display("FIGURE hold_words_at_alignment %0d", hold_peak);
    if (test == "line_rate") begin
      $display("FIGURE reads_per_aligned_cycle %0.4f", real'(lockstep_reads) / real'(aligned_cycles));
    end
    if (last_frame - first_frame < 3) begin
      $display("BENCH ERROR too little traffic");
      errors++;
    end
    if (test == "phases" && phases_seen != 5'b11111) begin
      $display("BENCH ERROR aligned only at multiframe phases %b", phases_seen);
      errors++;
    end
    // One to two frames of 956 words after the lock, with the lane and crossing pipelines
    if (relock_cycle >= 0) begin
      $display("FIGURE realign_cycles %0d", realign_cycle - relock_cycle);
      if (realign_cycle < 0
          || realign_cycle - relock_cycle > (realign_frames * FRAME_WORDS * rx_period[reset_lane]) / CORE_PERIOD + 100) begin
        $display("BENCH ERROR aligned %0d cycles after the lock at cycle %0d", realign_cycle - relock_cycle, relock_cycle);
        errors++;
      end
    end
    if (lane_reset_cycle >= 0 && alignments < 2) begin
      $display("BENCH ERROR no realignment after the lane reset");
      errors++;
    end
    if ((test == "marker" || test == "hold") && deskew_errors != 1) begin
      $display("BENCH ERROR %0d deskew errors, expected one", deskew_errors);
      errors++;
    end
    if (expected_errors >= 0 && deskew_errors != expected_errors) begin
      $display("BENCH ERROR %0d deskew errors, expected %0d", deskew_errors, expected_errors);
      errors++;
    end
    // A hunt restart with the held lanes nearly full must leave them room
    for (int k = 0; k < 4; k++) begin
      if (peak_words[k] > peak_limit) begin
        $display("BENCH ERROR lane %0d held %0d words, at most %0d allowed", k, peak_words[k], peak_limit);
        errors++;
      end
    end
    if (slips != 0) begin
      $display("BENCH ERROR %0d slips", slips);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
