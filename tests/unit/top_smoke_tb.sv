// Smoke test of the whole top at its largest modulation (400G with four instances, 300G with three)
`timescale 1ns / 1fs

module top_smoke_tb #(
  parameter int INSTANCES = 4
);

  localparam logic [1:0] MODULATION = 2'(INSTANCES - 2);
  localparam int SYMBOLS = 48 / INSTANCES;
  localparam int TAKE_BITS = 10 * SYMBOLS;
  localparam int BLOCKS = 956;
  localparam int FIRST_FRAME = 253;
  localparam logic [127:0] MARKER = 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0;
  localparam int MAX_CYCLES = 20000;

  // Clocks, all within 100 ppm of 822.3 MHz on the lanes
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] rxclk = 4'b0000;

  always #0.457 core_clk = ~core_clk;
  always #5.0 scan_clk = ~scan_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    localparam real HALF_PERIOD = 0.608 + 0.00005 * lane - 0.0001 * (lane / 3);

    initial begin
      #(0.1 * (lane + 1));
      forever begin
        #(HALF_PERIOD) rxclk[lane] = ~rxclk[lane];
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
    $display("ERROR %s", message);
    errors++;
  endfunction

  // Slice stream of one lane: block m of the run is block m mod 956 of frame m / 956.
  // Payload blocks carry their lane and index, so the output can be traced back.
  function automatic logic [127:0] slice_block(input int lane, input int index);
    logic [31:0] number;
    logic [127:0] block;
    number = 32'(index);
    block = {8'(lane), 24'h3C_A596, ~number, number, 32'h5A69_0F1E};
    if (index % BLOCKS == 0) begin
      block[47:0] = 48'h28_2828_F6F6_F6;
      block[55:48] = 8'(index / BLOCKS);
    end
    return block;
  endfunction

  // Lane skew in words and alignment offset in bits (lane 3 needs one bit step)
  int lane_skew [4] = '{0, 7, 20, 41};
  int lane_offset [4] = '{0, 24, 72, 121};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_source
    int index;
    int cycle;
    logic [127:0] previous;
    logic [127:0] current;
    logic [127:0] data = '0;
    logic         valid = 1'b0;

    initial begin
      index = FIRST_FRAME * BLOCKS + 300 + lane_skew[lane];
      cycle = 0;
      previous = slice_block(lane, index - 1);
    end

    // The host inserts an idle cycle now and then
    always @(negedge rxclk[lane]) begin
      cycle <= cycle + 1;
      if (cycle % 97 == 13) begin
        valid <= 1'b0;
      end else begin
        current = slice_block(lane, index);
        if (lane_offset[lane] == 0) begin
          data <= current;
        end else begin
          data <= 128'({current, previous} >> (128 - lane_offset[lane]));
        end
        valid <= 1'b1;
        previous = current;
        index = index + 1;
      end
    end
  end

  // Core edges after reset release, edge 1 being the first that samples core_rst_n high
  int edge_count = 0;
  bit request_seen [MAX_CYCLES + 16];

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      edge_count <= edge_count + 1;
      request_seen[edge_count + 1] <= fec_req;
    end
  end

  // Requests: a random pattern first, so that a latency other than seven shows, then at the
  // ceiling. At 300G every fourth cycle stays free, which keeps any four cycles to three requests.
  logic [15:0] request_lfsr = 16'hACE1;
  logic [1:0]  request_phase = 2'd0;

  always @(negedge core_clk) begin
    request_lfsr <= {request_lfsr[14:0], request_lfsr[15] ^ request_lfsr[13] ^ request_lfsr[12] ^ request_lfsr[10]};
    request_phase <= request_phase + 2'd1;
    fec_req <= ((edge_count >= 400) || (request_lfsr[1:0] != 2'b00)) && (INSTANCES == 4 || request_phase != 2'd3);
  end

  // Instance streams rebuilt from the symbols
  logic [511:0] instance_bits [INSTANCES];
  int           instance_fill [INSTANCES];
  int           instance_words [INSTANCES];
  logic [127:0] frame_units [INSTANCES][248];
  int           next_block [INSTANCES];
  int           payload_units [INSTANCES];
  int           answers = 0;
  int           data_answers = 0;

  function automatic void check_frame(input int instance_index, input logic [255:0] trailer);
    int pads;
    int block;
    pads = 0;
    for (int unit = 0; unit < 248; unit++) begin
      if (trailer[unit]) begin
        pads++;
        if (frame_units[instance_index][unit] != '0) begin
          fail($sformatf("instance %0d unit %0d flagged pad but not zero", instance_index, unit));
        end
      end else begin
        block = int'(frame_units[instance_index][unit][63:32]);
        if (frame_units[instance_index][unit][127:120] != 8'(instance_index)) begin
          fail($sformatf("instance %0d unit %0d carries lane %0d", instance_index, unit,
                         frame_units[instance_index][unit][127:120]));
        end
        if (next_block[instance_index] >= 0 && block != next_block[instance_index]) begin
          fail($sformatf("instance %0d unit %0d carries block %0d, expected %0d", instance_index, unit,
                         block, next_block[instance_index]));
        end
        if (frame_units[instance_index][unit] != slice_block(instance_index, block)) begin
          fail($sformatf("instance %0d unit %0d corrupted", instance_index, unit));
        end
        next_block[instance_index] = block + 1;
        if ((block + 1) % 239 == 0) begin
          next_block[instance_index] = block + 2;
        end
        payload_units[instance_index]++;
      end
    end
    if (trailer[255:248] != 8'(pads)) begin
      fail($sformatf("instance %0d pad count %0d, flags %0d", instance_index, trailer[255:248], pads));
    end
  endfunction

  function automatic void frame_word(input int instance_index, input logic [255:0] word);
    int position;
    logic [255:0] header;
    position = instance_words[instance_index] % 126;
    if (position == 0) begin
      header = {116'd0, MODULATION, 2'(instance_index), 8'(instance_words[instance_index] / 126), MARKER};
      if (word != header) begin
        fail($sformatf("instance %0d frame %0d header %h", instance_index, instance_words[instance_index] / 126,
                       word));
      end
    end else if (position < 125) begin
      frame_units[instance_index][2 * position - 2] = word[127:0];
      frame_units[instance_index][2 * position - 1] = word[255:128];
    end else begin
      check_frame(instance_index, word);
    end
    instance_words[instance_index]++;
  endfunction

  // Answers, checked after the edge that launches them, up to the core reset at the end
  bit answers_checked = 1'b1;

  always @(negedge core_clk) begin
    int request_edge;
    logic [TAKE_BITS-1:0] take;
    request_edge = edge_count - 7;
    if (!answers_checked) begin
      request_edge = -1;
    end else if (!core_rst_n || edge_count < 1) begin
      if (fec_valid) begin
        fail("fec_valid during reset");
      end
    end else begin
      if (fec_valid !== (request_edge >= 3 && request_seen[request_edge])) begin
        fail($sformatf("edge %0d: fec_valid %b for request edge %0d", edge_count, fec_valid, request_edge));
      end
      if (fec_valid && request_edge < 23 && fec_data != '0) begin
        fail($sformatf("edge %0d: filler not zero", edge_count));
      end
      if (fec_valid) begin
        answers++;
      end
      if (fec_valid && request_edge >= 23) begin
        data_answers++;
        for (int instance_index = 0; instance_index < INSTANCES; instance_index++) begin
          for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            take[10 * symbol +: 10] = fec_data[10 * (INSTANCES * symbol + instance_index) +: 10];
          end
          instance_bits[instance_index] |= 512'(take) << instance_fill[instance_index];
          instance_fill[instance_index] += TAKE_BITS;
          if (instance_fill[instance_index] >= 256) begin
            frame_word(instance_index, instance_bits[instance_index][255:0]);
            instance_bits[instance_index] >>= 256;
            instance_fill[instance_index] -= 256;
          end
        end
      end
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

  task automatic access(input logic [1:0] opcode, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    logic [31:0] first;
    logic [5:0] tag;
    tag = 6'(address >> 2);
    send({opcode, tag, 12'd0, address});
    if (opcode == 2'd1) begin
      send(data);
    end
    receive(first);
    receive(result);
    if (first !== {opcode, tag, 8'd0, 4'd0, address}) begin
      fail($sformatf("config %03h: response word 0 %08h", address, first));
    end
  endtask

  task automatic expect_register(input logic [1:0] opcode, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] expected);
    logic [31:0] result;
    access(opcode, address, data, result);
    if (result !== expected) begin
      fail($sformatf("config %03h: got %08h, expected %08h", address, result, expected));
    end
  endtask

  // Requests of the last eight edges, whatever the reset does
  logic [7:0] request_history = '0;

  always @(posedge core_clk) begin
    request_history <= {request_history[6:0], fec_req};
  end

  // Core reset in traffic. Edge A is the first that samples core_rst_n low. The handshake
  // outputs may still be high after edge A and must be low from edge A + 1 on.
  task automatic core_reset(input string what);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    if (fec_valid !== request_history[7]) begin
      fail($sformatf("%s: fec_valid %b after edge A", what, fec_valid));
    end
    for (int cycle = 1; cycle <= 6; cycle++) begin
      @(negedge core_clk);
      if (cfg_req_ready || cfg_rsp_valid || fec_valid) begin
        fail($sformatf("%s: handshake output high %0d edges after edge A", what, cycle));
      end
    end
    core_rst_n = 1'b1;
    for (int cycle = 1; cycle <= 3; cycle++) begin
      @(negedge core_clk);
      if (cfg_req_ready !== (cycle == 3) || cfg_rsp_valid || fec_valid) begin
        fail($sformatf("%s: ready %b, response %b, answer %b after edge %0d of the release", what,
                       cfg_req_ready, cfg_rsp_valid, fec_valid, cycle));
      end
    end
  endtask

  initial begin : main
    logic [31:0] status;
    int aligned_edge;

    for (int i = 0; i < INSTANCES; i++) begin
      instance_bits[i] = '0;
      instance_fill[i] = 0;
      instance_words[i] = 0;
      next_block[i] = -1;
      payload_units[i] = 0;
    end

    // Resets, lanes first
    #20;
    lane_rst_n = 4'b1111;
    #10;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Ready rises after edge 3
    while (edge_count < 2) begin
      @(negedge core_clk);
      if (cfg_req_ready) begin
        fail($sformatf("cfg_req_ready high after edge %0d", edge_count));
      end
    end
    @(negedge core_clk);
    if (!cfg_req_ready) begin
      fail("cfg_req_ready low after edge 3");
    end

    // A few register accesses
    expect_register(2'd0, 12'h000, 32'd0, 32'h4652_4D01);
    expect_register(2'd0, 12'h004, 32'd0, 32'h0000_1000 | INSTANCES);
    expect_register(2'd1, 12'h030, 32'h0000_00E4, 32'h0000_00E4);
    expect_register(2'd1, 12'h010, 32'(MODULATION), 32'(MODULATION));
    expect_register(2'd0, 12'h020, 32'd0, 32'hFFFF_FFFF);

    // Wait for alignment
    aligned_edge = -1;
    while (edge_count < MAX_CYCLES - 3000) begin
      repeat (200) @(negedge core_clk);
      access(2'd0, 12'h040, 32'd0, status);
      if (status[4]) begin
        aligned_edge = edge_count;
        break;
      end
    end
    if (aligned_edge < 0) begin
      fail($sformatf("no alignment by edge %0d, status %08h", edge_count, status));
    end else begin
      $display("aligned by edge %0d, status %08h", aligned_edge, status);
      if (status !== {22'd0, MODULATION, 8'h3F}) begin
        fail($sformatf("status %08h after alignment", status));
      end
    end

    // Traffic after alignment
    repeat (2500) @(negedge core_clk);
    expect_register(2'd0, 12'h044, 32'd0, 32'd0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(2'd0, 12'h050 + 12'(4 * lane), 32'd0, 32'd0);
      expect_register(2'd0, 12'h060 + 12'(4 * lane), 32'd0, 32'd0);
    end
    expect_register(2'd0, 12'h070, 32'd0, 32'd0);
    expect_register(2'd1, 12'h044, 32'h0000_0FFF, 32'd0);

    // A core reset with a response waiting, then one with the request port open
    answers_checked = 1'b0;
    expect_register(2'd1, 12'h030, 32'h0000_001B, 32'h0000_001B);
    send({2'd0, 6'd1, 12'd0, 12'h000});
    while (!cfg_rsp_valid) begin
      @(negedge core_clk);
    end
    if (!cfg_rsp_valid) begin
      fail("no response before the reset");
    end
    core_reset("reset with a response waiting");
    repeat (20) @(negedge core_clk);
    if (cfg_rsp_valid) begin
      fail("a response survived the core reset");
    end
    expect_register(2'd0, 12'h030, 32'd0, 32'h0000_00E4);
    if (!cfg_req_ready) begin
      fail("request port closed before the second reset");
    end
    core_reset("reset with the request port open");

    for (int i = 0; i < INSTANCES; i++) begin
      $display("instance %0d: %0d frames, %0d payload units", i, instance_words[i] / 126, payload_units[i]);
      if (payload_units[i] < 1000) begin
        fail($sformatf("instance %0d carried only %0d payload units", i, payload_units[i]));
      end
    end
    $display("%0d answers, %0d with data, %0d edges", answers, data_answers, edge_count);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #(MAX_CYCLES * 0.914 + 100.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
