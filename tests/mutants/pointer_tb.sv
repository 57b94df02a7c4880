`timescale 1ns/100fs
// Two core resets one edge apart, timed so that lane 1's buffer writes its marker between two
// buffer handshakes and the core leaves its hold as the second handshake ends
//
// The whole block with the released bench's lane sources, configuration host and FEC checker.
// Each trial holds core_rst_n low for 8 edges, high for one edge (F) and low for 3 more, which
// keeps to the integration notes (at least three edges low). At F the lane buffers drop their
// handshake request, and at F + 1 the second reset raises it again. The request was low for
// one core cycle, so the lane side lets go for one lane cycle, and the core, which still sees
// the first acknowledgement, drops the request again as the reset ends. The second
// acknowledgement is then two lane cycles long, and the core leaves its hold as soon as its end
// has crossed back. Each trial picks a frame in which lane 1's marker is written in that one
// lane cycle, and the phase of the core clock at which the core sees the end of the second
// acknowledgement within a few ps of the lane edge that ends it (find_trial). The lane clears
// its write pointer at the second handshake, so the marker is lost, and the Gray copy must be
// clear by the time the core can read it. Lane 1 trails the other lanes, whose markers of that
// frame come before the resets. The hunt after the release must therefore start from the next
// frame's markers, and as a first marker within 64 words moves the target one frame on, the
// payload must align at the frame two after lane 1's lost marker. A core that reads the Gray
// pointer from before the second handshake reads the lost marker and aligns a frame early.
//
// The lane buffers' synchronizers take the Gray bus and the handshake levels alike, so in a
// zero-delay simulation all that the lane launches at one edge reaches the core at the same
// core edge, and the Gray copy always clears in time. The crossings are bounded to 600 ps each
// (constraints/fuling_frm_common.sdc) and the release 1.1 layouts measure up to 166 ps on the
// Gray buses. The case delays the Gray buses (GRAY_DELAY in tests/mutants/cases.py) and not the
// handshake levels, which those bounds allow. A datapath restart cannot stand in for the first
// reset: its handshake ends at a core edge that the acknowledgement sets, and then no lane edge
// falls in the window.
module pointer_tb;
  import frm_model::*;

`ifdef FRM_INSTANCES
  localparam int BUILD_INSTANCES = `FRM_INSTANCES;
`else
  localparam int BUILD_INSTANCES = 3;
`endif

  // Clocks and resets, every lane at the same period and phase
  real core_period_ns = 0.914;
  real rx_period_ns = 1.2159;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic bench_core_rst_n = 1'b0;
  logic host_rst_n;
  logic core_rst_n;

  assign core_rst_n = bench_core_rst_n & host_rst_n;

  // Lane 1 trails the others by 8 to 20 words and has no bit offset
  localparam int LEADS [4] = '{12, 0, 8, 20};
  localparam int OFFSETS [4] = '{24, 0, 40, 72};
  localparam real LANE_PHASE = 0.87;
  localparam int FIRST_LOW_EDGES = 8;

  bit lane_running [4] = '{default: 1'b0};
  bit lane_reset_request [4] = '{default: 1'b1};
  int mfas_base = 0;

  logic rxclk [4];
  logic lane_rst_n [4];
  logic [127:0] lane_data [4];
  logic lane_valid [4];
  longint lane_next_block [4];
  longint lane_words [4];

  logic fec_req;
  logic [479:0] fec_data;
  logic fec_valid;
  logic [31:0] cfg_req_data;
  logic cfg_req_valid;
  logic cfg_req_ready;
  logic [31:0] cfg_rsp_data;
  logic cfg_rsp_valid;
  logic cfg_rsp_ready;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    frm_lane_source u_source (
      .running(lane_running[n]),
      .period_ns(rx_period_ns),
      .phase_ns(LANE_PHASE),
      .clock_stopped(1'b0),
      .slice(n),
      .start_block(2 * FRAME_WORDS - 60 + LEADS[n]),
      .bit_offset(OFFSETS[n]),
      .mfas_base(mfas_base),
      .idle_rate(0),
      .idle_start(0),
      .bad_fas_first(-1),
      .bad_fas_last(-2),
      .bad_fas_every(0),
      .false_fas(1'b0),
      .mfas_error_frame(-1),
      .mfas_error(0),
      .stop_block(-1),
      .reset_request(lane_reset_request[n]),
      .release_at_marker(1'b0),
      .release_block(-1),
      .resync_count(0),
      .resync_block(0),
      .rxclk(rxclk[n]),
      .rst_n(lane_rst_n[n]),
      .data(lane_data[n]),
      .valid(lane_valid[n]),
      .next_block(lane_next_block[n]),
      .words(lane_words[n])
    );
  end

  // Core edge by which each lane block is complete on the pins, for the checker's pad check
  for (genvar n = 0; n < 4; n++) begin : g_block_edge
    always @(lane_words[n])
      u_checker.lane_block_edge[n][(lane_next_block[n] - 2) % u_checker.LANE_HISTORY] = u_checker.edge_count + 1;
  end

  frm_fec_checker u_checker (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fec_req(fec_req),
    .fec_valid(fec_valid),
    .fec_data(fec_data)
  );

  frm_cfg_master u_cfg (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .host_rst_n(host_rst_n),
    .cfg_req_data(cfg_req_data),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_ready(cfg_req_ready),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready)
  );

  fuling_frm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(),
    .rxclk0(rxclk[0]),
    .rxclk1(rxclk[1]),
    .rxclk2(rxclk[2]),
    .rxclk3(rxclk[3]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_valid(lane_valid[0]),
    .lane1_valid(lane_valid[1]),
    .lane2_valid(lane_valid[2]),
    .lane3_valid(lane_valid[3]),
    .fec_req(fec_req),
    .fec_data(fec_data),
    .fec_valid(fec_valid),
    .cfg_req_data(cfg_req_data),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_ready(cfg_req_ready),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready)
  );

  // Core clock: rising edge j at (j + 1/2) periods, so the falling edge before it is at j periods
  initial begin
    #(core_period_ns / 2.0);
    forever begin
      core_clk = ~core_clk;
      #(core_period_ns / 2.0);
    end
  end

  always #5 scan_clk = ~scan_clk;

  // Verdict
  int errors = 0;
  bit finished = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + u_checker.errors + u_cfg.errors;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("NOTE: %0d requests answered (%0d filler), %0d payload units checked, %0d alignments, %0d gaps",
             u_checker.answers, u_checker.filler_answers, u_checker.units_checked, u_checker.alignments,
             u_checker.gaps);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_aligned(int timeout_cycles, string what);
    int earlier = u_checker.alignments;
    for (int cycle = 0; cycle < timeout_cycles; cycle++) begin
      if (u_checker.alignments > earlier)
        return;
      @(negedge core_clk);
    end
    fail($sformatf("no payload %s within %0d cycles", what, timeout_cycles));
    finish_run();
  endtask

  // Lane 1's writes between the two handshakes of its buffer, to show that a trial set up
  // what it meant to (the mutation does not touch these signals)
  int lane1_gap_writes = 0;
  int lane1_low_edges = 0;
  int lane1_low_writes = 0;
  always @(posedge rxclk[1]) begin
    if (!dut.u_lane_buffer1.wr_hold) begin
      lane1_low_edges++;
      lane1_low_writes += dut.u_lane_buffer1.wr_en;
    end else begin
      if (lane1_low_edges > 0 && lane1_low_edges < 4 && lane1_low_writes > 0)
        lane1_gap_writes++;
      lane1_low_edges = 0;
      lane1_low_writes = 0;
    end
  end

  // Rising edge j of core_clk is at (j + 1/2) periods
  function automatic real core_edge_time(longint j);
    return (real'(j) + 0.5) * core_period_ns;
  endfunction

  // A frame in which lane 1's marker meets the gap between the two handshakes
  // The source prepares at each rxclk1 edge the word of the next edge, and the receiver writes
  // a block five lane edges after the edge that prepared it (input register, bit shift,
  // compare and byte shift, write). The request is low from core edge F to F + 1. The first
  // lane edge after F, l0, sees it low, so the acknowledgement is low from l0 + Tl to
  // l0 + 2 Tl and the lane writes at l0 + 2 Tl, where the marker must be. With d = l0 - F the
  // core still sees the first acknowledgement at F + 4 if d > 2 Tc - Tl, and drops the request
  // there, and the second acknowledgement ends at l0 + 4 Tl, (6 Tc - 4 Tl - d) before the core
  // edge F + 6 if d < 6 Tc - 4 Tl. That window is about 8 ps wide at the nominal clocks. The
  // two periods sweep it about every 330 frames, and LANE_PHASE puts three trials into the
  // first sweep (lane 1's markers of frames 9, 31 and 53).
  localparam int LEAD_BLOCKS = 60;
  localparam int WRITE_EDGES = 5;

  task automatic find_trial(output longint f_edge, output longint marker_block, output real d);
    real low = 2.0 * core_period_ns - rx_period_ns + 0.0008;
    real high = 6.0 * core_period_ns - 4.0 * rx_period_ns - 0.0008;
    forever begin
      real edge_time;
      real l0;
      longint prepared;
      @(posedge rxclk[1]);
      edge_time = $realtime;
      #0.4;
      prepared = lane_next_block[1] - 1;
      if (prepared % FRAME_WORDS != FRAME_WORDS - LEAD_BLOCKS)
        continue;
      marker_block = prepared + LEAD_BLOCKS;
      l0 = edge_time + real'(LEAD_BLOCKS + WRITE_EDGES - 2) * rx_period_ns;
      f_edge = longint'($floor((l0 - low) / core_period_ns - 0.5));
      d = l0 - core_edge_time(f_edge);
      if (d > low && d < high)
        return;
    end
  endtask

  // core_rst_n as sampled at edge j is set at the falling edge at j periods
  task automatic set_reset_at(longint core_edge, logic value);
    #(real'(core_edge) * core_period_ns - $realtime);
    bench_core_rst_n = value;
  endtask

  // Core reset low for 8 edges, high for one (F) and low for 3 more
  task automatic double_reset_trial(int trial);
    longint f_edge;
    longint marker_block;
    longint expected_frame;
    int gap_writes_before;
    real d;
    find_trial(f_edge, marker_block, d);
    expected_frame = marker_block / FRAME_WORDS + 2;
    gap_writes_before = lane1_gap_writes;
    $display("NOTE: trial %0d, lane 1 marker of frame %0d, F at %0.4f ns, lane edge %0.1f ps after F",
             trial, marker_block / FRAME_WORDS, core_edge_time(f_edge), d * 1000.0);
    set_reset_at(f_edge - FIRST_LOW_EDGES - 2, 1'b0);
    set_reset_at(f_edge - 2, 1'b1);
    set_reset_at(f_edge - 1, 1'b0);
    set_reset_at(f_edge + 2, 1'b1);
    wait_aligned(8000, $sformatf("after trial %0d", trial));
    if (lane1_gap_writes == gap_writes_before)
      fail($sformatf("trial %0d: lane 1 wrote no word between the two handshakes of its buffer", trial));
    if (u_checker.alignment_frame != expected_frame)
      fail($sformatf("trial %0d: payload aligned at frame %0d, expected frame %0d (lane 1 lost the marker of frame %0d)",
                     trial, u_checker.alignment_frame, expected_frame, marker_block / FRAME_WORDS));
    wait_core(1000);
  endtask

  initial begin
    int trials = 3;
    int modulation;
    logic [31:0] info;
    void'($value$plusargs("trials=%d", trials));
    fork
      begin
        #(1_000_000.0);
        fail("watchdog: still running after 1 ms");
        finish_run();
      end
    join_none

    // Power-up as the released bench does it, requests at the ceiling of the default modulation
    u_checker.mfas_base = mfas_base;
    for (int n = 0; n < 4; n++)
      lane_running[n] = 1;
    #20;
    for (int n = 0; n < 4; n++)
      lane_reset_request[n] = 0;
    wait_core(8);
    modulation = default_modulation(BUILD_INSTANCES);
    u_checker.requests_on = 1;
    u_checker.request_rate = ceiling_rate(modulation);
    bench_core_rst_n = 1'b1;
    u_cfg.read(REG_INFO, info);
    if (int'(info[2:0]) != BUILD_INSTANCES)
      fail($sformatf("INFO reads %h", info));
    u_checker.set_built(BUILD_INSTANCES);
    wait_aligned(6000, "after start");
    wait_core(1500);

    for (int trial = 0; trial < trials; trial++)
      double_reset_trial(trial);

    // Nothing counted, everything running
    u_cfg.expect_read(REG_STATUS, {22'd0, modulation[1:0], 2'd0, 2'b11, 4'hF}, 32'h0000_033F, "STATUS");
    for (int n = 0; n < 4; n++) begin
      u_cfg.expect_read(REG_SLIP_COUNT0 + 12'(4 * n), 0, 32'hFFFF_FFFF, $sformatf("SLIP_COUNT_%0d", n));
      u_cfg.expect_read(REG_LOSS_COUNT0 + 12'(4 * n), 0, 32'hFFFF_FFFF, $sformatf("LOSS_COUNT_%0d", n));
    end
    u_cfg.expect_read(REG_DESKEW_ERRORS, 0, 32'hFFFF_FFFF, "DESKEW_ERRORS");
    u_cfg.expect_read(REG_STICKY, 0, 32'hFFFF_FFFF, "STICKY");
    if (u_checker.gaps != 0)
      fail($sformatf("%0d gaps in the recovered payload", u_checker.gaps));
    finish_run();
  end

endmodule
