`timescale 1ns/100fs
// The first core reset after power-up, from a chosen power-up state, with every port traced
//
// Four instances. The registers start at random values (Verilator's +verilator+rand+reset+2
// with +verilator+seed+N) or, in the four-state simulator, unknown. +state=H then sets the
// registers that decide when the clock gates of instances 2 and 3 open at power-up: the
// reset synchronizer, the restart and the active modulation of the configuration registers,
// the interleaver's mode decode and the two gates' latches (bits below). core_rst_n is low
// from power-up for +reset_edges=N rising edges of core_clk (the integration notes ask for at
// least 3), and the design's assertions are off until the release. With +lanes=1 the four
// lanes carry slice frames from the released bench's lane sources, so that payload reaches
// every instance, and fec_req is high in every cycle (the 400G floor and ceiling); otherwise
// the lanes are idle, the instances send pad frames and fec_req is high in three cycles of
// four. With +changes=1 the run then goes to 300G, takes a core reset of 3 edges, goes to
// 300G and back to 400G and ends with another core reset. From the release on, every port
// that the block drives is written to +trace=FILE at each falling edge of core_clk, and the
// case compares the traces of the clean and the mutated copy.
module gate_powerup_tb;
  import frm_model::*;

  logic core_clk;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic rxclk [4];
  logic lane_rst_n [4];
  logic [127:0] lane_data [4];
  logic lane_valid [4];
  longint lane_next_block [4];
  longint lane_words [4];
  bit lane_running [4] = '{default: 1'b0};
  bit lane_reset_request [4] = '{default: 1'b1};
  bit lanes = 0;

  logic fec_req = 1'b0;
  logic [479:0] fec_data;
  logic fec_valid;
  logic [31:0] cfg_req_data = '0;
  logic cfg_req_valid = 1'b0;
  logic cfg_req_ready;
  logic [31:0] cfg_rsp_data;
  logic cfg_rsp_valid;
  logic cfg_rsp_ready = 1'b1;
  logic [17:0] scan_out;

  localparam int LEADS [4] = '{0, 5, 11, 3};

  for (genvar n = 0; n < 4; n++) begin : g_lane
    frm_lane_source u_source (
      .running(lane_running[n]),
      .period_ns(1.2159),
      .phase_ns(0.11 + 0.23 * n),
      .clock_stopped(1'b0),
      .slice(n),
      .start_block(2 * FRAME_WORDS - 60 + LEADS[n]),
      .bit_offset(17 * n),
      .mfas_base(0),
      .idle_rate(0),
      .idle_start(0),
      .bad_fas_first(-1),
      .bad_fas_last(-2),
      .bad_fas_every(0),
      .false_fas(1'b0),
      .mfas_error_frame(-1),
      .mfas_error(0),
      .stop_block(lanes ? -1 : 0),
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

  fuling_frm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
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

  always #5 scan_clk = ~scan_clk;

  // Power-up state, bit by bit
  //   0  reset synchronizer, first stage        6  active modulation, bit 1
  //   1  reset synchronizer, output (core_rst)  7  interleaver four_active
  //   2  restart                                8  interleaver three_active
  //   3  restart_left, bit 0                    9  interleaver two_active
  //   4  restart_left, bit 1                   10  gate of instance 3, latch
  //   5  active modulation, bit 0              11  gate of instance 2, latch
  // core_clk starts low, so both latches take their enable before the first rising edge.
  int state = -1;
  int reset_edges = 3;
  int cycles = 3000;
  bit changes = 0;
  string trace = "trace.txt";

  task automatic apply_state();
    dut.u_core_reset_sync.reset_sync_meta = state[0];
    dut.u_core_reset_sync.rst = state[1];
    dut.u_config.restart = state[2];
    dut.u_config.restart_left = state[4:3];
    dut.u_config.active_modulation = state[6:5];
    dut.u_interleaver.four_active = state[7];
    dut.u_interleaver.three_active = state[8];
    dut.u_interleaver.two_active = state[9];
    `ifndef KIT_CELLS
    dut.u_interleaver.g_gate[3].u_gate.u_clock_gate.enable_latched = state[10];
    dut.u_interleaver.g_gate[2].u_gate.u_clock_gate.enable_latched = state[11];
    `endif
  endtask

  initial begin
    core_clk = 1'b0;
    forever begin
      #0.457;
      core_clk = ~core_clk;
    end
  end

  // Requests: every cycle with lanes (the 400G floor), else three in four (below every ceiling)
  int cycle = 0;
  bit requests_on = 0;
  always @(negedge core_clk) begin
    cycle++;
    fec_req <= requests_on && (lanes || cycle % 4 != 0);
  end

  // Configuration writes, all called at a falling edge
  task automatic send(input logic [31:0] word);
    cfg_req_valid = 1'b1;
    cfg_req_data = word;
    while (cfg_req_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    cfg_req_valid = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    send({2'd1, 6'd7, 12'd0, address});
    send(value);
    repeat (2) begin
      while (cfg_rsp_valid !== 1'b1)
        @(negedge core_clk);
      @(negedge core_clk);
    end
  endtask

  task automatic core_reset(int edges);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  initial begin
    int fd;
    void'($value$plusargs("state=%h", state));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("trace=%s", trace));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("changes=%d", changes));
    if (state >= 0)
      apply_state();
    // The design's interface assertions hold from the reset on, not in a random power-up state
    $assertoff;
    for (int n = 0; n < 4; n++)
      lane_running[n] = 1;
    fd = $fopen(trace, "w");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot write %s", trace);
      $finish;
    end

    // core_rst_n low from power-up for reset_edges rising edges
    repeat (reset_edges) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int n = 0; n < 4; n++)
      lane_reset_request[n] = 0;
    @(negedge core_clk);
    $asserton;
    requests_on = 1;

    // Ports traced at every falling edge from edge 2 after the release. With +changes=1 the run
    // goes to 300G (instance 3 stopped in its reset state), takes a 3-edge core reset there
    // (back to 400G), goes to 300G and 400G again and ends with a 3-edge core reset.
    fork
      forever begin
        @(negedge core_clk);
        $fdisplay(fd, "%0d %b %h %b %b %h %h", cycle, fec_valid, fec_data, cfg_req_ready, cfg_rsp_valid,
                  cfg_rsp_data, scan_out);
      end
      begin
        if (changes) begin
          repeat (1500) @(negedge core_clk);
          write(12'h010, 32'd1);
          write(12'h014, 32'd1);
          repeat (1500) @(negedge core_clk);
          core_reset(3);
          repeat (1500) @(negedge core_clk);
          write(12'h010, 32'd1);
          write(12'h014, 32'd1);
          repeat (800) @(negedge core_clk);
          write(12'h010, 32'd2);
          write(12'h014, 32'd1);
          repeat (1500) @(negedge core_clk);
          core_reset(3);
        end
        repeat (cycles) @(negedge core_clk);
      end
    join_any
    $fclose(fd);
    $display("NOTE: power-up state %h, first core reset low for %0d edges, lanes %0d, changes %0d, %0d cycles",
             state, reset_edges, lanes, changes, cycle);
    // Whether the lanes' payload reached the instances (for the record, not part of the comparison)
    $display("NOTE: deskew aligned %b at the end", dut.aligned);
    $display("BENCH PASS");
    $finish;
  end

endmodule
