// Whole top under the longest request pause that the request floor allows
`timescale 1ns / 1fs

module pause_tb #(
  parameter int INSTANCES = 4
);

  localparam int BLOCKS = 956;
  localparam int FIRST_FRAME = 253;
  localparam int WINDOW = 1000;
  localparam int LANE_WORDS = 64;
  localparam real CORE_PERIOD_NS = 0.914;
  localparam real LANE_PERIOD_NS = 1.2159;

  // Run settings
  int  modulation = INSTANCES * 100;
  int  burst = 0;
  int  period = WINDOW;
  int  periods = 40;
  int  skew = 47;
  int  early_lanes = 3;
  real ppm = 100.0;
  logic [31:0] slot_map [3];

  // Clocks
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] rxclk = 4'b0000;
  bit lanes_running = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #5.0 scan_clk = ~scan_clk;

  // Edges are scheduled from absolute times, so the lane to core ratio stays exact over a run
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      real next_edge;
      real lane_period;
      wait (lanes_running);
      lane_period = LANE_PERIOD_NS / (1.0 + ppm * 1.0e-6);
      next_edge = $realtime + 0.13 * (lane + 1);
      forever begin
        #(next_edge - $realtime);
        rxclk[lane] = 1'b1;
        next_edge += lane_period / 2.0;
        #(next_edge - $realtime);
        rxclk[lane] = 1'b0;
        next_edge += lane_period / 2.0;
      end
    end
  end

  // Ports
  logic           core_rst_n = 1'b0;
  logic [3:0]     lane_rst_n = 4'b0000;
  logic           fec_req = 1'b0;
  logic [479:0]   fec_data;
  logic           fec_valid;
  logic [31:0]    cfg_req_data = '0;
  logic           cfg_req_valid = 1'b0;
  logic           cfg_req_ready;
  logic [31:0]    cfg_rsp_data;
  logic           cfg_rsp_valid;
  logic           cfg_rsp_ready = 1'b0;
  logic [15:0]    scan_out;

  fuling_frm #(
    .INSTANCES   (INSTANCES),
    .SCAN_CHAINS (16)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .rxclk0        (rxclk[0]),
    .rxclk1        (rxclk[1]),
    .rxclk2        (rxclk[2]),
    .rxclk3        (rxclk[3]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane0_data    (g_lane_source[0].data),
    .lane1_data    (g_lane_source[1].data),
    .lane2_data    (g_lane_source[2].data),
    .lane3_data    (g_lane_source[3].data),
    .lane0_valid   (g_lane_source[0].valid),
    .lane1_valid   (g_lane_source[1].valid),
    .lane2_valid   (g_lane_source[2].valid),
    .lane3_valid   (g_lane_source[3].valid),
    .fec_req       (fec_req),
    .fec_data      (fec_data),
    .fec_valid     (fec_valid),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready)
  );

  int errors = 0;

  function automatic void fail(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // Slice stream as the reference model builds it: block m of the run is block m mod 956
  // of frame m / 956, whose MFAS and OMFI count on from the frame number
  function automatic logic [127:0] slice_block(input int lane, input int index);
    int frame;
    frame = index / BLOCKS;
    return frm_model::lane_block(lane, frame, index % BLOCKS, frame % 256, frm_model::omfi_of(0, frame), -1);
  endfunction

  // Lanes with no idle word, the early ones skew words ahead of the rest
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_source
    int index;
    logic [127:0] data = '0;
    logic         valid = 1'b0;

    initial begin
      wait (lanes_running);
      index = FIRST_FRAME * BLOCKS + 300 + ((lane < early_lanes) ? skew : 0);
    end

    always @(negedge rxclk[lane]) begin
      data <= slice_block(lane, index);
      valid <= 1'b1;
      index <= index + 1;
    end
  end

  // Core edges after reset release
  int edge_count = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      edge_count <= edge_count + 1;
    end
  end

  // Requests: bursts at the ceiling until the burst count is reached, then none up to
  // the end of the period
  int  period_edge = 0;
  int  burst_sent = 0;
  bit  requests_on = 1'b0;

  always @(negedge core_clk) begin
    logic request;
    request = 1'b0;
    if (requests_on) begin
      if (burst_sent < burst) begin
        case (modulation)
          400:     request = 1'b1;
          300:     request = (period_edge % 4) != 3;
          default: request = (period_edge % 2) == 0;
        endcase
      end
      burst_sent <= request ? burst_sent + 1 : burst_sent;
      if (period_edge == period - 1) begin
        period_edge <= 0;
        burst_sent <= 0;
      end else begin
        period_edge <= period_edge + 1;
      end
    end
    fec_req <= request;
  end

  // Contract at the port: the ceiling and the floor over every 1,000-cycle window
  bit     request_window [WINDOW];
  int     window_count = 0;
  int     window_edges = 0;
  int     window_least = WINDOW;
  int     floor_requests;
  logic [3:0] fec_req_history = '0;

  always @(posedge core_clk) begin
    if (requests_on) begin
      fec_req_history <= {fec_req_history[2:0], fec_req};
      if (modulation == 300 && fec_req && (fec_req_history[2:0] == 3'b111)) begin
        fail("more than 3 requests in 4 cycles");
      end
      if (modulation == 200 && fec_req && fec_req_history[0]) begin
        fail("more than 1 request in 2 cycles");
      end
      window_count <= window_count + int'(fec_req) - int'(request_window[window_edges % WINDOW]);
      request_window[window_edges % WINDOW] <= fec_req;
      window_edges <= window_edges + 1;
      if (window_edges >= WINDOW && window_count < window_least) begin
        window_least <= window_count;
      end
    end
  end

  // Lane buffer fill as the writer sees it, from the first alignment on
  bit measuring = 1'b0;
  int peak_fill [4] = '{0, 0, 0, 0};
  int slips [4] = '{0, 0, 0, 0};
  int deskew_errors = 0;
  int underruns = 0;
  int data_answers = 0;

  function automatic int fill_of(input logic [6:0] write_pointer, input logic [6:0] read_pointer);
    return int'(7'(write_pointer - read_pointer));
  endfunction

  function automatic int max_of(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  always @(posedge rxclk[0]) if (measuring) peak_fill[0] = max_of(peak_fill[0], fill_of(dut.u_lane_buffer0.wr_ptr, dut.u_lane_buffer0.rd_ptr_lane));
  always @(posedge rxclk[1]) if (measuring) peak_fill[1] = max_of(peak_fill[1], fill_of(dut.u_lane_buffer1.wr_ptr, dut.u_lane_buffer1.rd_ptr_lane));
  always @(posedge rxclk[2]) if (measuring) peak_fill[2] = max_of(peak_fill[2], fill_of(dut.u_lane_buffer2.wr_ptr, dut.u_lane_buffer2.rd_ptr_lane));
  always @(posedge rxclk[3]) if (measuring) peak_fill[3] = max_of(peak_fill[3], fill_of(dut.u_lane_buffer3.wr_ptr, dut.u_lane_buffer3.rd_ptr_lane));

  always @(posedge core_clk) begin
    if (measuring) begin
      for (int lane = 0; lane < 4; lane++) begin
        slips[lane] += int'(dut.slip_event[lane]);
      end
      deskew_errors += int'(dut.deskew_error_event);
      underruns += int'(dut.underrun_event);
      data_answers += int'(fec_valid && fec_data != '0);
    end
  end

  // Configuration stream, driven at falling edges
  task automatic send(input logic [31:0] word);
    cfg_req_valid = 1'b1;
    cfg_req_data = word;
    while (!cfg_req_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    cfg_req_valid = 1'b0;
  endtask

  task automatic receive(output logic [31:0] word);
    cfg_rsp_ready = 1'b1;
    while (!cfg_rsp_valid) begin
      @(negedge core_clk);
    end
    word = cfg_rsp_data;
    @(negedge core_clk);
    cfg_rsp_ready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] first;
    logic [31:0] second;
    send({2'd1, 6'(address >> 2), 12'd0, address});
    send(data);
    receive(first);
    receive(second);
    if (first[23:16] != 8'd0) begin
      fail($sformatf("write of %08h to %03h: status %0d", data, address, first[23:16]));
    end
  endtask

  initial begin : main
    int aligned_edge;
    int least_headroom;

    // Settings
    void'($value$plusargs("mode=%d", modulation));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("periods=%d", periods));
    void'($value$plusargs("skew=%d", skew));
    void'($value$plusargs("early=%d", early_lanes));
    void'($value$plusargs("ppm=%f", ppm));
    case (modulation)
      400: begin floor_requests = 830; burst = 830; end
      300: begin floor_requests = 620; burst = 620; end
      default: begin floor_requests = 420; burst = 420; end
    endcase
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("floor=%d", floor_requests));

    // Every slot of the modulation by default, logical lanes in order
    slot_map[0] = 32'hFFFF_FFFF;
    slot_map[1] = (modulation == 200) ? 32'h0000_00FF : (modulation == 300) ? 32'h0FFF_FFFF : 32'hFFFF_FFFF;
    slot_map[2] = (modulation == 400) ? 32'h0000_FFFF : 32'd0;
    void'($value$plusargs("map0=%h", slot_map[0]));
    void'($value$plusargs("map1=%h", slot_map[1]));
    void'($value$plusargs("map2=%h", slot_map[2]));
    $display("NOTE %0d instances, %0dG, %0d requests then a pause in every %0d cycles, %0d early lanes %0d words ahead, lanes at %0.1f ppm, map %08h %08h %08h",
             INSTANCES, modulation, burst, period, early_lanes, skew, ppm, slot_map[2], slot_map[1], slot_map[0]);

    // Resets
    #20;
    lane_rst_n = 4'b1111;
    #10;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // Modulation and slot map, loaded by a restart before the lanes run
    write_register(12'h010, 32'((modulation / 100) - 2));
    write_register(12'h020, slot_map[0]);
    write_register(12'h024, slot_map[1]);
    write_register(12'h028, slot_map[2]);
    write_register(12'h014, 32'd1);
    repeat (40) @(negedge core_clk);
    lanes_running = 1'b1;
    requests_on = 1'b1;

    // Alignment
    aligned_edge = -1;
    while (edge_count < 20000) begin
      @(negedge core_clk);
      if (dut.aligned) begin
        aligned_edge = edge_count;
        break;
      end
    end
    if (aligned_edge < 0) begin
      fail("no alignment by edge 20000");
    end else begin
      $display("NOTE aligned at edge %0d", aligned_edge);
    end
    measuring = 1'b1;

    // Traffic
    repeat (periods * period) @(negedge core_clk);
    measuring = 1'b0;

    // Results
    $display("NOTE fewest requests in any %0d cycles: %0d (floor %0d)", WINDOW, window_least, floor_requests);
    if (window_least < floor_requests) begin
      fail($sformatf("the request pattern breaks the floor: %0d requests in some window", window_least));
    end
    least_headroom = LANE_WORDS;
    for (int lane = 0; lane < 4; lane++) begin
      $display("NOTE lane %0d: peak fill %0d of %0d words, %0d slips", lane, peak_fill[lane], LANE_WORDS,
               slips[lane]);
      if (LANE_WORDS - peak_fill[lane] < least_headroom) begin
        least_headroom = LANE_WORDS - peak_fill[lane];
      end
      if (slips[lane] != 0) begin
        fail($sformatf("lane %0d slipped %0d times", lane, slips[lane]));
      end
    end
    $display("NOTE least headroom %0d words", least_headroom);
    if (deskew_errors != 0) begin
      fail($sformatf("%0d deskew errors", deskew_errors));
    end
    if (underruns != 0) begin
      fail($sformatf("%0d underruns", underruns));
    end
    if (data_answers < periods * burst / 2) begin
      fail($sformatf("only %0d answers with data", data_answers));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
