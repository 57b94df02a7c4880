`timescale 1ns / 1ps

// Lane receiver and lane buffer unit testbench
module lane_receiver_tb;

  // F6 F6 F6 28 28 28 in line order, each byte sent MSB first
  localparam logic [47:0] FAS = 48'h1414_146F_6F6F;
  localparam logic [47:0] FAS_CORRUPT = 48'h1414_156F_6F6F;
  localparam longint FRAME_BLOCKS = 956;

  // Clocks
  logic rx_oscillator = 1'b0;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic rxclk;

  always #0.608 rx_oscillator = ~rx_oscillator;
  always #0.457 core_clk = ~core_clk;
  always #5 scan_clk = ~scan_clk;

  frm_clock_mux u_rx_clock_mux (
    .func_clk(rx_oscillator),
    .scan_clk(scan_clk),
    .select(scan_mode),
    .clk_out(rxclk)
  );

  // Resets
  logic lane_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic restart = 1'b0;
  logic lane_rst;
  logic core_rst;

  frm_lane_reset_sync u_lane_reset_sync (
    .clk(rxclk),
    .rst_n(lane_rst_n),
    .rst(lane_rst)
  );

  frm_core_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  // Devices under test
  logic [127:0] lane_data = '0;
  logic lane_valid = 1'b0;
  logic wr_en;
  logic [127:0] wr_data;
  logic wr_full;
  logic wr_hold;
  logic locked;
  logic slip;
  logic marker_loss;

  logic rd_hold;
  logic rd_nonempty;
  logic rd_issue = 1'b0;
  logic rd_rewind = 1'b0;
  logic rd_commit = 1'b0;
  logic [127:0] rd_data;
  logic rd_data_valid;
  logic rd_locked;
  logic rd_slip_event;
  logic rd_marker_loss_event;

  frm_lane_receiver u_receiver (
    .clk(rxclk),
    .rst(lane_rst),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .wr_en(wr_en),
    .wr_data(wr_data),
    .wr_full(wr_full),
    .wr_hold(wr_hold),
    .locked(locked),
    .slip(slip),
    .marker_loss(marker_loss)
  );

  frm_lane_buffer u_buffer (
    .wr_clk(rxclk),
    .wr_rst(lane_rst),
    .wr_en(wr_en),
    .wr_data(wr_data),
    .wr_full(wr_full),
    .wr_hold(wr_hold),
    .wr_locked(locked),
    .wr_slip(slip),
    .wr_marker_loss(marker_loss),
    .rd_clk(core_clk),
    .rd_rst(core_rst | restart),
    .rd_hold(rd_hold),
    .rd_nonempty(rd_nonempty),
    .rd_issue(rd_issue),
    .rd_rewind(rd_rewind),
    .rd_commit(rd_commit),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .rd_locked(rd_locked),
    .rd_slip_event(rd_slip_event),
    .rd_marker_loss_event(rd_marker_loss_event)
  );

  // Clock gate wrapper, checked once at the start
  logic gate_enable = 1'b0;
  logic gate_scan_en = 1'b0;
  logic gated_clk;

  frm_clock_gate u_clock_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .scan_en(gate_scan_en),
    .gated_clk(gated_clk)
  );

  // Failure reporting
  task automatic fail(input string message);
    $display("LANE TEST FAIL at %0t ns: %s", $time, message);
    $fatal(1, "lane_receiver_tb failed");
  endtask

  // Slice stream model
  longint corrupt_first [2] = '{-1, -1};
  longint corrupt_last [2] = '{-1, -1};

  function automatic logic [63:0] mix(input logic [63:0] seed);
    logic [63:0] value;
    value = seed + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic frame_corrupt(input longint frame);
    logic corrupt;
    corrupt = 1'b0;
    for (int range = 0; range < 2; range++) begin
      if (frame >= corrupt_first[range] && frame <= corrupt_last[range]) begin
        corrupt = 1'b1;
      end
    end
    return corrupt;
  endfunction

  // Block g of the slice stream. Payload blocks carry g in bytes 0..3, and a
  // marker carries the FAS, the MFAS and g in bytes 8..11.
  function automatic logic [127:0] block(input longint g);
    logic [127:0] value;
    longint frame;
    frame = g / FRAME_BLOCKS;
    value = {mix(64'(2 * g + 1)), mix(64'(2 * g))};
    value[31:0] = g[31:0];
    if (g % FRAME_BLOCKS == 0) begin
      value[47:0] = frame_corrupt(frame) ? FAS_CORRUPT : FAS;
      value[55:48] = frame[7:0];
      value[63:56] = 8'h00;
      value[95:64] = g[31:0];
    end
    return value;
  endfunction

  function automatic logic is_marker(input logic [127:0] word);
    return word[47:0] == FAS;
  endfunction

  // Lane words: block boundaries sit stream_offset bits into each word
  int stream_offset = 0;
  longint block_base = 1;
  longint words_sent = 0;
  logic stream_on = 1'b0;
  logic stream_gaps = 1'b1;

  function automatic logic [127:0] lane_word(input longint index);
    logic [255:0] pair;
    pair = {block(block_base + index), block(block_base + index - 1)};
    return pair[(128 - stream_offset) +: 128];
  endfunction

  always @(negedge rxclk) begin
    if (stream_on && (!stream_gaps || $urandom_range(7) != 0)) begin
      lane_data <= lane_word(words_sent);
      lane_valid <= 1'b1;
      words_sent++;
    end else begin
      lane_data <= {$urandom, $urandom, $urandom, $urandom};
      lane_valid <= 1'b0;
    end
  end

  // Control outputs must be known once both resets have acted
  logic known_checks = 1'b0;

  // Lane side monitors
  int lane_slips = 0;
  int lane_losses = 0;
  int lock_drops = 0;
  int confirm_writes = 0;
  longint lock_word = 0;
  longint drop_word = 0;
  logic locked_last = 1'b0;
  longint writes_since_hold = 0;
  longint commits_since_hold = 0;

  always @(negedge rxclk) begin
    if (known_checks && $isunknown({wr_en, wr_full, wr_hold, locked, slip, marker_loss})) begin
      fail("unknown lane side control output");
    end
    if (wr_hold) begin
      writes_since_hold = 0;
    end
    if (wr_en) begin
      writes_since_hold++;
    end
    if (slip) begin
      lane_slips++;
      if (writes_since_hold - commits_since_hold != 64) begin
        $display("slip with %0d words held", writes_since_hold - commits_since_hold);
        fail("buffer capacity is not 64 words");
      end
    end
    if (marker_loss) begin
      lane_losses++;
    end
    if (wr_en && !locked) begin
      confirm_writes++;
      if (!is_marker(wr_data)) begin
        fail("first write after lock is not the confirming marker");
      end
    end
    if (locked && !locked_last) begin
      lock_word = words_sent;
    end
    if (!locked && locked_last) begin
      lock_drops++;
      drop_word = words_sent;
    end
    locked_last = locked;
  end

  // Core side reader. It issues whenever a word is there and commits at issue,
  // checks every word against the stream model and checks the read latency.
  typedef enum logic [1:0] {
    READ_OFF,
    READ_ON,
    READ_SCRIPT
  } read_mode_t;

  typedef struct packed {
    logic issue;
    logic commit;
    logic rewind;
  } read_op_t;

  read_mode_t read_mode = READ_OFF;
  read_mode_t script_end_mode = READ_ON;
  read_op_t script [$];
  logic [2:0] issue_history = 3'b000;
  logic have_position = 1'b0;
  longint next_block = 0;
  longint rewind_target = 0;
  longint words_checked = 0;
  int jumps = 0;
  int core_slips = 0;
  int core_losses = 0;

  task automatic check_word(input logic [127:0] word);
    longint g;
    if (is_marker(word)) begin
      g = longint'(word[95:64]);
      if (have_position && g != next_block) begin
        jumps++;
      end
    end else begin
      if (!have_position) begin
        fail("buffer does not start with a marker");
      end
      g = next_block;
    end
    if (word != block(g)) begin
      $display("read %h", word);
      $display("want %h (block %0d)", block(g), g);
      fail("read word differs from the aligned stream");
    end
    next_block = g + 1;
    have_position = 1'b1;
    words_checked++;
  endtask

  always @(negedge core_clk) begin
    read_op_t op;

    if (known_checks && $isunknown({rd_hold, rd_nonempty, rd_data_valid, rd_locked, rd_slip_event, rd_marker_loss_event})) begin
      fail("unknown core side control output");
    end
    if (rd_slip_event) begin
      core_slips++;
    end
    if (rd_marker_loss_event) begin
      core_losses++;
    end

    // Data of the issue three negative edges back, launched two edges after
    // the edge that sampled it
    if (rd_data_valid != issue_history[2]) begin
      fail("rd_data_valid latency");
    end
    if (rd_data_valid) begin
      check_word(rd_data);
    end

    op = '0;
    if (rd_hold) begin
      have_position = 1'b0;
    end else if (read_mode == READ_ON) begin
      op.issue = rd_nonempty;
      op.commit = rd_nonempty;
    end else if (read_mode == READ_SCRIPT && script.size() > 0) begin
      op = script.pop_front();
      if (op.issue && !rd_nonempty) begin
        fail("scripted issue on an empty buffer");
      end
    end
    if (read_mode == READ_SCRIPT && script.size() == 0) begin
      read_mode = script_end_mode;
    end
    if (op.rewind) begin
      next_block = rewind_target;
    end

    if (rd_hold) begin
      commits_since_hold = 0;
    end
    if (op.commit) begin
      commits_since_hold++;
    end

    rd_issue <= op.issue;
    rd_commit <= op.commit;
    rd_rewind <= op.rewind;
    if (rd_hold || op.rewind) begin
      issue_history = {2'b00, op.issue};
    end else begin
      issue_history = {issue_history[1:0], op.issue};
    end
  end

  // Waits
  task automatic wait_rx(input int cycles);
    repeat (cycles) @(negedge rxclk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_lock(input int limit, input string what);
    int cycles;
    cycles = 0;
    while (!locked && cycles < limit) begin
      @(negedge rxclk);
      cycles++;
    end
    if (!locked) begin
      fail({"no lock ", what});
    end

    // Let the monitors of this edge run first
    #0.1;
  endtask

  task automatic wait_words(input longint count, input string what);
    longint target;
    int cycles;
    target = words_checked + count;
    cycles = 0;
    while (words_checked < target && cycles < 20000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (words_checked < target) begin
      fail({"reads stalled ", what});
    end
  endtask

  task automatic expect_events(input int slips, input int losses);
    wait_core(12);
    if (lane_slips != slips || core_slips != slips) begin
      $display("slips: lane %0d core %0d expected %0d", lane_slips, core_slips, slips);
      fail("slip events");
    end
    if (lane_losses != losses || core_losses != losses) begin
      $display("losses: lane %0d core %0d expected %0d", lane_losses, core_losses, losses);
      fail("marker loss events");
    end
  endtask

  // Wrapper checks
  int rx_edges = 0;
  int gated_edges = 0;

  always @(posedge rxclk) begin
    rx_edges++;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic check_wrappers();
    int edges;

    scan_mode = 1'b1;
    #1;
    edges = rx_edges;
    #100;
    if (rx_edges - edges != 10) begin
      fail("clock mux does not pass scan_clk");
    end
    scan_mode = 1'b0;

    for (int mode = 0; mode < 3; mode++) begin
      @(negedge core_clk);
      gate_enable = (mode == 1);
      gate_scan_en = (mode == 2);
      @(negedge core_clk);
      edges = gated_edges;
      wait_core(20);
      if (gated_edges - edges != (mode == 0 ? 0 : 20)) begin
        fail("clock gate");
      end
    end
    gate_enable = 1'b0;
    gate_scan_en = 1'b0;
  endtask

  // Reset synchronizer timing: core assertion and release after two edges,
  // lane assertion at once and release after two edges
  task automatic check_reset_syncs();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (!core_rst) begin
      fail("core reset released after one edge");
    end
    @(negedge core_clk);
    if (core_rst) begin
      fail("core reset not released after two edges");
    end
    core_rst_n = 1'b0;
    @(negedge core_clk);
    if (core_rst) begin
      fail("core reset asserted after one edge");
    end
    @(negedge core_clk);
    if (!core_rst) begin
      fail("core reset not asserted after two edges");
    end
    core_rst_n = 1'b1;
    wait_core(4);

    @(negedge rxclk);
    lane_rst_n = 1'b1;
    wait_rx(4);
    lane_rst_n = 1'b0;
    #0.1;
    if (!lane_rst) begin
      fail("lane reset not asserted asynchronously");
    end
    @(negedge rxclk);
    lane_rst_n = 1'b1;
    @(negedge rxclk);
    if (!lane_rst) begin
      fail("lane reset released after one edge");
    end
    @(negedge rxclk);
    if (lane_rst) begin
      fail("lane reset not released after two edges");
    end
  endtask

  // Lane reset in mid-traffic, then lock at one bit offset
  task automatic lock_at(input int offset);
    longint limit;
    int confirms;

    @(negedge rxclk);
    lane_rst_n = 1'b0;
    stream_on = 1'b0;
    wait_rx(3);
    stream_offset = offset;
    block_base = 1 + ((longint'(offset) * 389) % FRAME_BLOCKS) + FRAME_BLOCKS * (2 + longint'(offset));
    words_sent = 0;
    confirms = confirm_writes;

    // Words are offered from the first edge after release, and the third
    // edge must be the first to take one
    @(posedge rxclk);
    #0.1;
    lane_rst_n = 1'b1;
    stream_gaps = 1'b0;
    stream_on = 1'b1;
    wait_rx(3);
    if (u_receiver.in_valid) begin
      fail("lane accepted a word before the third edge");
    end
    @(negedge rxclk);
    if (!u_receiver.in_valid) begin
      fail("lane did not accept a word at the third edge");
    end
    stream_gaps = 1'b1;

    wait_lock(14000, $sformatf("at offset %0d", offset));
    limit = (longint'(offset) % 8) * 1024 + 2 * FRAME_BLOCKS + 16;
    if (lock_word < FRAME_BLOCKS || lock_word > limit) begin
      $display("offset %0d locked after %0d words, limit %0d", offset, lock_word, limit);
      fail("lock time");
    end
    if (confirm_writes != confirms + 1) begin
      fail("no confirming write");
    end
    wait_words(200, $sformatf("at offset %0d", offset));
    if (!rd_locked) begin
      fail("core does not see the lock");
    end
  endtask

  // Sequence
  longint frame_now;
  int drops;

  initial begin
    check_wrappers();
    wait_core(4);
    check_reset_syncs();
    known_checks = 1'b1;
    read_mode = READ_ON;

    // Every bit offset of the marker within the lane word
    for (int offset = 0; offset < 128; offset++) begin
      lock_at(offset);
    end
    $display("lock and aligned words checked at all 128 bit offsets");
    expect_events(0, 0);

    // Full buffer: the word is dropped, a slip is counted and the lane
    // relocks. Words read but not committed still count as held.
    read_mode = READ_OFF;
    while (writes_since_hold - commits_since_hold < 24) begin
      @(negedge core_clk);
    end
    wait_core(4);
    rewind_target = next_block;
    for (int index = 0; index < 16; index++) begin
      script.push_back('{issue: 1'b1, commit: 1'b0, rewind: 1'b0});
    end
    script_end_mode = READ_OFF;
    read_mode = READ_SCRIPT;
    wait_rx(150);
    if (locked) begin
      fail("lane still locked with a full buffer");
    end
    script.push_back('{issue: 1'b0, commit: 1'b0, rewind: 1'b1});
    script_end_mode = READ_ON;
    read_mode = READ_SCRIPT;
    expect_events(1, 0);
    wait_lock(3000, "after slip");
    wait_words(300, "after slip");
    if (jumps != 1) begin
      fail("words after the slip do not resume at a marker");
    end
    $display("slip checked");

    // Two missed markers keep the lock, the third loses it
    drops = lock_drops;
    frame_now = (block_base + words_sent) / FRAME_BLOCKS;
    corrupt_first[0] = frame_now + 1;
    corrupt_last[0] = frame_now + 2;
    wait_rx(4 * 1100);
    if (lock_drops != drops) begin
      fail("lock lost after two missed markers");
    end
    expect_events(1, 0);

    frame_now = (block_base + words_sent) / FRAME_BLOCKS;
    corrupt_first[1] = frame_now + 1;
    corrupt_last[1] = frame_now + 3;
    wait_rx(5 * 1100);
    if (lock_drops != drops + 1) begin
      fail("lock kept after three missed markers");
    end
    if (drop_word < (frame_now + 3) * FRAME_BLOCKS - block_base || drop_word > (frame_now + 3) * FRAME_BLOCKS - block_base + 8) begin
      fail("lock not lost at the third missed marker");
    end
    expect_events(1, 1);
    wait_lock(3000, "after marker loss");
    wait_words(300, "after marker loss");
    $display("marker loss checked");

    // Datapath restart: the lane keeps its lock and the buffer restarts at a marker
    drops = lock_drops;
    @(negedge core_clk);
    restart = 1'b1;
    wait_core(4);
    restart = 1'b0;
    wait_core(2);
    if (!rd_hold || !wr_hold) begin
      fail("no handshake after restart");
    end
    wait_words(300, "after restart");
    if (lock_drops != drops) begin
      fail("restart dropped the lane lock");
    end

    // Core reset alone, same outcome
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(10);
    core_rst_n = 1'b1;
    wait_words(300, "after core reset");
    if (lock_drops != drops) begin
      fail("core reset dropped the lane lock");
    end
    expect_events(1, 1);
    $display("restart and core reset checked");

    // Speculative reads, partial commit and rewind
    read_mode = READ_OFF;
    wait_core(30);
    // Six issues, the first two committed, then a rewind that must cancel
    // the last two reads still in flight
    rewind_target = next_block + 2;
    for (int index = 0; index < 6; index++) begin
      script.push_back('{issue: 1'b1, commit: index < 2, rewind: 1'b0});
    end
    script.push_back('{issue: 1'b0, commit: 1'b0, rewind: 1'b1});
    read_mode = READ_SCRIPT;
    wait_words(100, "after rewind");
    $display("rewind checked");

    // A lane reset with both event toggles set gives no event at the core
    lock_at(77);
    expect_events(1, 1);
    $display("lane reset after events checked");

    $display("LANE TEST PASS");
    $finish;
  end

  initial begin
    #20_000_000;
    fail("watchdog");
  end

endmodule
