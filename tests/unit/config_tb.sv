// Unit test of the configuration registers
`timescale 1ns / 1ps

module config_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] cfg_req_data = '0;
  logic        cfg_req_valid = 1'b0;
  logic        cfg_req_ready;
  logic [31:0] cfg_rsp_data;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_ready = 1'b0;
  logic [3:0]  lane_locked = 4'b0000;
  logic        aligned = 1'b0;
  logic        primed = 1'b0;
  logic [3:0]  slip_event = '0;
  logic [3:0]  loss_event = '0;
  logic        deskew_error_event = 1'b0;
  logic        underrun_event = 1'b0;
  logic [2:0]  active_count;
  logic [79:0] slot_map;
  logic [7:0]  lane_map;
  logic        restart;

  int errors = 0;
  int cycle = 0;
  bit backpressure = 1'b0;

  always #0.457 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  frm_config #(
    .INSTANCES   (4),
    .SCAN_CHAINS (16)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .cfg_req_data       (cfg_req_data),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_ready      (cfg_req_ready),
    .cfg_rsp_data       (cfg_rsp_data),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_ready      (cfg_rsp_ready),
    .lane_locked        (lane_locked),
    .aligned            (aligned),
    .primed             (primed),
    .slip_event         (slip_event),
    .loss_event         (loss_event),
    .deskew_error_event (deskew_error_event),
    .underrun_event     (underrun_event),
    .active_count       (active_count),
    .slot_map           (slot_map),
    .lane_map           (lane_map),
    .restart            (restart)
  );

  // Stream drivers, all called at a falling edge
  task automatic send(input logic [31:0] word);
    cfg_req_valid = 1'b1;
    cfg_req_data = word;
    while (!cfg_req_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cfg_req_valid = 1'b0;
  endtask

  task automatic receive(output logic [31:0] word);
    forever begin
      cfg_rsp_ready = backpressure ? 1'($urandom_range(1)) : 1'b1;
      if (cfg_rsp_valid && cfg_rsp_ready) begin
        break;
      end
      @(negedge clk);
    end
    word = cfg_rsp_data;
    @(negedge clk);
    cfg_rsp_ready = 1'b0;
  endtask

  function automatic void check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $error("%s: got %08h, expected %08h", what, seen, expected);
      errors++;
    end
  endfunction

  task automatic access(input logic [1:0] opcode, input logic [11:0] address, input logic [31:0] data,
                        input logic [7:0] status, input logic [31:0] expected, input string what);
    logic [31:0] first;
    logic [31:0] second;
    logic [5:0] tag;
    tag = 6'($urandom);
    send({opcode, tag, 12'd0, address});
    if (opcode == 2'd1) begin
      send(data);
    end
    if (cfg_req_ready) begin
      $error("%s: request accepted before the response", what);
      errors++;
    end
    receive(first);
    if (cfg_req_ready) begin
      $error("%s: request accepted between response words", what);
      errors++;
    end
    receive(second);
    check({what, " word 0"}, first, {opcode, tag, status, 4'd0, address});
    check({what, " word 1"}, second, expected);
  endtask

  task automatic read(input logic [11:0] address, input logic [31:0] expected, input string what);
    access(2'd0, address, 32'd0, 8'd0, expected, what);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected,
                       input string what);
    access(2'd1, address, data, 8'd0, expected, what);
  endtask

  task automatic pulse_events(input logic [3:0] slips, input logic [3:0] losses, input logic deskew,
                              input logic underrun);
    slip_event = slips;
    loss_event = losses;
    deskew_error_event = deskew;
    underrun_event = underrun;
    @(negedge clk);
    slip_event = '0;
    loss_event = '0;
    deskew_error_event = 1'b0;
    underrun_event = 1'b0;
  endtask

  // Restart length seen on the output
  int restart_cycles = 0;

  always @(posedge clk) begin
    if (restart) begin
      restart_cycles <= restart_cycles + 1;
    end
  end

  initial begin : main
    int start;
    logic [31:0] word;

    // Reset and first ready
    repeat (3) @(negedge clk);
    rst = 1'b0;
    start = cycle;
    while (!cfg_req_ready) begin
      @(negedge clk);
    end
    if (cycle - start != 1) begin
      $error("ready rose %0d edges after reset release, expected 1", cycle - start);
      errors++;
    end

    // Reset values
    read(12'h000, 32'h4652_4D01, "ID");
    read(12'h004, 32'h0000_1004, "INFO");
    read(12'h010, 32'd2, "CONTROL");
    read(12'h014, 32'd0, "RESTART");
    read(12'h020, 32'hFFFF_FFFF, "SLOT_MAP0");
    read(12'h024, 32'hFFFF_FFFF, "SLOT_MAP1");
    read(12'h028, 32'h0000_FFFF, "SLOT_MAP2");
    read(12'h030, 32'h0000_00E4, "LANE_MAP");
    read(12'h040, 32'h0000_0200, "STATUS");
    read(12'h044, 32'd0, "STICKY");
    for (int i = 0; i < 4; i++) begin
      read(12'h050 + 12'(4 * i), 32'd0, "SLIP_COUNT");
      read(12'h060 + 12'(4 * i), 32'd0, "LOSS_COUNT");
    end
    read(12'h070, 32'd0, "DESKEW_ERRORS");
    read(12'h074, 32'd0, "COUNTER_CLEAR");
    check("active count", 32'(active_count), 32'd4);
    check("slot map low", slot_map[31:0], 32'hFFFF_FFFF);
    check("slot map high", 32'(slot_map[79:64]), 32'h0000_FFFF);
    check("lane map", 32'(lane_map), 32'hE4);

    // Errors
    access(2'd2, 12'h010, 32'd0, 8'd2, 32'd0, "reserved opcode 2");
    access(2'd3, 12'h000, 32'd0, 8'd2, 32'd0, "reserved opcode 3");
    access(2'd0, 12'h008, 32'd0, 8'd1, 32'd0, "unknown read");
    access(2'd1, 12'h400, 32'd5, 8'd1, 32'd0, "unknown write");
    access(2'd1, 12'h000, 32'd5, 8'd3, 32'd0, "ID write");
    access(2'd1, 12'h040, 32'd5, 8'd3, 32'd0, "STATUS write");
    access(2'd1, 12'h054, 32'd5, 8'd3, 32'd0, "SLIP_COUNT1 write");
    read(12'h013, 32'd2, "CONTROL with low address bits");

    // Settings, with back-pressure on the response
    backpressure = 1'b1;
    write(12'h010, 32'd1, 32'd1, "CONTROL 300G");
    write(12'h010, 32'd3, 32'd1, "CONTROL unsupported code");
    write(12'h010, 32'hFFFF_FFFC, 32'd0, "CONTROL 200G");
    write(12'h020, 32'h1234_5678, 32'h1234_5678, "SLOT_MAP0");
    write(12'h024, 32'h9ABC_DEF0, 32'h9ABC_DEF0, "SLOT_MAP1");
    write(12'h028, 32'hFFFF_0F0F, 32'h0000_0F0F, "SLOT_MAP2");
    write(12'h030, 32'hFFFF_FF1B, 32'h0000_001B, "LANE_MAP");
    backpressure = 1'b0;
    check("active count before restart", 32'(active_count), 32'd4);
    check("lane map before restart", 32'(lane_map), 32'hE4);

    // Restart loads the active set
    restart_cycles = 0;
    write(12'h014, 32'd0, 32'd0, "RESTART without bit 0");
    check("restart cycles without bit 0", restart_cycles, 0);
    write(12'h014, 32'd1, 32'd0, "RESTART");
    repeat (8) @(negedge clk);
    check("restart cycles", restart_cycles, 4);
    check("active count after restart", 32'(active_count), 32'd2);
    check("slot map low after restart", slot_map[31:0], 32'h1234_5678);
    check("slot map mid after restart", slot_map[63:32], 32'h9ABC_DEF0);
    check("slot map high after restart", 32'(slot_map[79:64]), 32'h0000_0F0F);
    check("lane map after restart", 32'(lane_map), 32'h1B);
    read(12'h040, 32'h0000_0000, "STATUS after restart");

    // Two restarts in a row never overlap, because a write turns around in nine cycles
    restart_cycles = 0;
    write(12'h014, 32'd1, 32'd0, "RESTART first");
    write(12'h014, 32'd1, 32'd0, "RESTART second");
    repeat (8) @(negedge clk);
    check("two restarts", restart_cycles, 8);

    // Status inputs
    lane_locked = 4'b1010;
    aligned = 1'b1;
    primed = 1'b1;
    write(12'h010, 32'd2, 32'd2, "CONTROL 400G");
    write(12'h014, 32'd1, 32'd0, "RESTART 400G");
    read(12'h040, 32'h0000_023A, "STATUS inputs");

    // Sticky flags and counters
    pulse_events(4'b0001, 4'b1000, 1'b1, 1'b1);
    pulse_events(4'b0001, 4'b0000, 1'b0, 1'b0);
    repeat (2) @(negedge clk);
    read(12'h044, 32'h0000_0813, "STICKY after events");
    read(12'h050, 32'd2, "SLIP_COUNT0");
    read(12'h06C, 32'd1, "LOSS_COUNT3");
    read(12'h070, 32'd1, "DESKEW_ERRORS");
    write(12'h044, 32'h0000_0011, 32'h0000_0802, "STICKY clear");

    // Set and clear meet: the event wins. An event pulse driven while the write is decoded
    // reaches the flags at the same edge as the write.
    fork
      write(12'h044, 32'h0000_0FF3, 32'h0000_0040, "STICKY clear meeting an event");
      begin
        while (!dut.execute) begin
          @(negedge clk);
        end
        pulse_events(4'b0100, 4'b0000, 1'b0, 1'b0);
      end
    join

    // Counter clear meeting an event counts the event
    fork
      write(12'h074, 32'd1, 32'd0, "COUNTER_CLEAR meeting an event");
      begin
        while (!dut.execute) begin
          @(negedge clk);
        end
        pulse_events(4'b0001, 4'b0000, 1'b0, 1'b0);
      end
    join
    read(12'h050, 32'd1, "SLIP_COUNT0 after clear and event");
    read(12'h06C, 32'd0, "LOSS_COUNT3 after clear");
    write(12'h074, 32'd0, 32'd0, "COUNTER_CLEAR without bit 0");
    read(12'h050, 32'd1, "SLIP_COUNT0 kept");

    // Saturation
    slip_event = 4'b0010;
    repeat (65540) @(negedge clk);
    slip_event = 4'b0000;
    repeat (2) @(negedge clk);
    read(12'h054, 32'h0000_FFFF, "SLIP_COUNT1 saturated");

    // Reset in the middle of a request drops it
    send({2'd0, 6'd9, 12'd0, 12'h000});
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (cfg_rsp_valid) begin
      $error("response after reset");
      errors++;
    end
    read(12'h010, 32'd2, "CONTROL after reset");
    read(12'h054, 32'd0, "SLIP_COUNT1 after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #1_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
