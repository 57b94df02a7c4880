// Event counters of the configuration registers up to their top bit and saturation
//
// The released bench counts a few marker losses, and each one takes a lock and three missed
// markers at the lane, so it cannot reach bit 15 of a counter. Here the event inputs of
// frm_config are driven directly, one event every other cycle, so that each of the nine
// counters (SLIP_COUNT_0..3, LOSS_COUNT_0..3, DESKEW_ERRORS) passes 32,767 to 32,768 and
// saturates within 131,100 cycles. Every counter is read through the configuration stream
// after reset, one to four events below 32,768, at 32,768, at 65,535, after 100 more events
// and after a clear. At the first of these reads the four counters of each kind stand 0 to 3
// events apart, so that a read of the wrong counter shows.
`timescale 1ns / 1ps

module config_counters_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] cfg_req_data = '0;
  logic        cfg_req_valid = 1'b0;
  logic        cfg_req_ready;
  logic [31:0] cfg_rsp_data;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_ready = 1'b0;
  logic [3:0]  slip_event = '0;
  logic [3:0]  loss_event = '0;
  logic        deskew_error_event = 1'b0;
  logic        underrun_event = 1'b0;
  logic [2:0]  active_count;
  logic [79:0] slot_map;
  logic [7:0]  lane_map;
  logic        restart;

  int errors = 0;

  always #0.457 clk = ~clk;

  frm_config #(
    .INSTANCES   (`CONFIG_COUNTERS_INSTANCES),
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
    .lane_locked        (4'b1111),
    .aligned            (1'b1),
    .primed             (1'b1),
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
    cfg_rsp_ready = 1'b1;
    while (!cfg_rsp_valid) begin
      @(negedge clk);
    end
    word = cfg_rsp_data;
    @(negedge clk);
    cfg_rsp_ready = 1'b0;
  endtask

  task automatic access(input logic [1:0] opcode, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    logic [31:0] first;
    send({opcode, 6'd5, 12'd0, address});
    if (opcode == 2'd1) begin
      send(data);
    end
    receive(first);
    receive(value);
    if (first !== {opcode, 6'd5, 8'd0, 4'd0, address}) begin
      $display("ERROR: response to %03h is %08h", address, first);
      errors++;
    end
  endtask

  // Counters by register address: slip 0..3, loss 0..3, deskew errors
  localparam int COUNTERS = 9;
  localparam logic [11:0] ADDRESS [COUNTERS] = '{12'h050, 12'h054, 12'h058, 12'h05C,
                                                 12'h060, 12'h064, 12'h068, 12'h06C, 12'h070};
  localparam string NAME [COUNTERS] = '{"SLIP_COUNT_0", "SLIP_COUNT_1", "SLIP_COUNT_2", "SLIP_COUNT_3",
                                        "LOSS_COUNT_0", "LOSS_COUNT_1", "LOSS_COUNT_2", "LOSS_COUNT_3",
                                        "DESKEW_ERRORS"};

  // Events driven so far to each counter
  int driven [COUNTERS] = '{default: 0};

  function automatic int saturated(int events);
    return events > 65535 ? 65535 : events;
  endfunction

  task automatic check_all(input string when);
    logic [31:0] value;
    for (int c = 0; c < COUNTERS; c++) begin
      access(2'd0, ADDRESS[c], 32'd0, value);
      if (value !== 32'(saturated(driven[c]))) begin
        $display("ERROR: %s %s reads %08h, expected %08h after %0d events", NAME[c], when, value,
                 32'(saturated(driven[c])), driven[c]);
        errors++;
      end else begin
        $display("NOTE: %s %s reads %0d", NAME[c], when, value);
      end
    end
  endtask

  // One event pulse every other cycle on each counter whose remaining count is above 0
  task automatic pulse_events(input int counts [COUNTERS]);
    int left [COUNTERS];
    int busy;
    left = counts;
    do begin
      busy = 0;
      for (int c = 0; c < COUNTERS; c++) begin
        busy += left[c] > 0;
      end
      if (busy != 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          slip_event[lane] = left[lane] > 0;
          loss_event[lane] = left[4 + lane] > 0;
        end
        deskew_error_event = left[8] > 0;
        @(negedge clk);
        slip_event = '0;
        loss_event = '0;
        deskew_error_event = 1'b0;
        for (int c = 0; c < COUNTERS; c++) begin
          if (left[c] > 0) begin
            left[c]--;
            driven[c]++;
          end
        end
        @(negedge clk);
      end
    end while (busy != 0);
    // The event registers and the counters settle
    repeat (3) @(negedge clk);
  endtask

  initial begin : main
    int counts [COUNTERS];
    logic [31:0] value;

    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check_all("after reset");

    // Up to one below the top bit, lane n of each kind n events short of it, then to 32,768
    for (int c = 0; c < COUNTERS; c++) begin
      counts[c] = 32767 - (c % 4);
    end
    pulse_events(counts);
    check_all("below bit 15");
    for (int c = 0; c < COUNTERS; c++) begin
      counts[c] = 32768 - driven[c];
    end
    pulse_events(counts);
    check_all("at bit 15");

    // Up to saturation and past it
    for (int c = 0; c < COUNTERS; c++) begin
      counts[c] = 65535 - driven[c];
    end
    pulse_events(counts);
    check_all("at 65,535");
    for (int c = 0; c < COUNTERS; c++) begin
      counts[c] = 100;
    end
    pulse_events(counts);
    check_all("saturated");

    // A clear starts every counter again
    access(2'd1, 12'h074, 32'd1, value);
    driven = '{default: 0};
    repeat (2) @(negedge clk);
    check_all("after a clear");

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
