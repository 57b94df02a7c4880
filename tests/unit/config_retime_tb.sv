// Configuration stream handshake against a cycle model, with stalls and resets
`timescale 1ns / 1ps

module config_retime_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] cfg_req_data = '0;
  logic        cfg_req_valid = 1'b0;
  logic        cfg_req_ready;
  logic [31:0] cfg_rsp_data;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_ready = 1'b0;
  logic [2:0]  active_count;
  logic [79:0] slot_map;
  logic [7:0]  lane_map;
  logic        restart;

  int unsigned seed = 1;
  int          cycles = 200000;
  int          errors = 0;
  int          cycle = 0;

  always #0.4 clk = ~clk;

  frm_config #(
    .INSTANCES   (4),
    .SCAN_CHAINS (18)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .cfg_req_data       (cfg_req_data),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_ready      (cfg_req_ready),
    .cfg_rsp_data       (cfg_rsp_data),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_ready      (cfg_rsp_ready),
    .lane_locked        (4'b0000),
    .aligned            (1'b0),
    .primed             (1'b0),
    .slip_event         (4'b0000),
    .loss_event         (4'b0000),
    .deskew_error_event (1'b0),
    .underrun_event     (1'b0),
    .active_count       (active_count),
    .slot_map           (slot_map),
    .lane_map           (lane_map),
    .restart            (restart)
  );

  // Ports as the top drives them, gated by the reset synchronizer's output
  logic port_req_ready;
  logic port_rsp_valid;
  logic request_moves;
  logic response_moves;

  assign port_req_ready = cfg_req_ready & ~rst;
  assign port_rsp_valid = cfg_rsp_valid & ~rst;
  assign request_moves = cfg_req_valid & port_req_ready;
  assign response_moves = port_rsp_valid & cfg_rsp_ready;

  // Cycle model of the handshake registers before the retiming. The request pipeline
  // and the response words are taken from the unit, which the retiming left alone.
  logic        model_busy = 1'b0;
  logic        model_req_ready = 1'b0;
  logic        model_rsp_valid = 1'b0;
  logic        model_last = 1'b0;
  logic [31:0] model_rsp_data = '0;

  always @(posedge clk) begin
    logic take_request;
    logic take_response;
    logic busy_next;

    take_request = cfg_req_valid && model_req_ready;
    take_response = model_rsp_valid && cfg_rsp_ready;
    busy_next = (model_busy || dut.request_done) && !(take_response && model_last);
    if (rst) begin
      model_busy <= 1'b0;
      model_req_ready <= 1'b0;
      model_rsp_valid <= 1'b0;
      model_last <= 1'b0;
      model_rsp_data <= '0;
    end else begin
      model_busy <= busy_next;
      model_req_ready <= !take_request && !busy_next;
      if (dut.respond) begin
        model_rsp_valid <= 1'b1;
        model_rsp_data <= dut.response_first;
        model_last <= 1'b0;
      end else if (take_response) begin
        model_rsp_valid <= !model_last;
        model_rsp_data <= dut.response_second_held;
        model_last <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 2) begin
      if (cfg_req_ready !== model_req_ready || cfg_rsp_valid !== model_rsp_valid
          || cfg_rsp_data !== model_rsp_data || dut.response_last !== model_last
          || dut.busy !== model_busy) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: ready %b/%b valid %b/%b data %08h/%08h last %b/%b busy %b/%b (unit/model)",
                   cycle, cfg_req_ready, model_req_ready, cfg_rsp_valid, model_rsp_valid, cfg_rsp_data,
                   model_rsp_data, dut.response_last, model_last, dut.busy, model_busy);
        end
      end
    end
  end

  // Expected register contents
  logic [31:0] expect_slot_map0;
  logic [7:0]  expect_lane_map;

  function automatic void registers_to_reset();
    expect_slot_map0 = 32'hFFFF_FFFF;
    expect_lane_map = 8'hE4;
  endfunction

  // Requests and their expected responses
  typedef struct packed {
    logic [31:0] command;
    logic [31:0] data;
    logic        has_data;
    logic [31:0] first;
    logic [31:0] second;
  } request_t;

  function automatic request_t new_request();
    request_t request;
    logic [5:0] tag;
    logic [31:0] data;
    int kind;

    tag = 6'($urandom);
    data = $urandom;
    kind = $urandom_range(9);
    request.data = data;
    request.has_data = 1'b0;
    case (kind)
      0: begin
        request.command = {2'd0, tag, 12'd0, 12'h000};
        request.first = {2'd0, tag, 8'd0, 4'd0, 12'h000};
        request.second = 32'h4652_4D02;
      end
      1: begin
        request.command = {2'd0, tag, 12'd0, 12'h020};
        request.first = {2'd0, tag, 8'd0, 4'd0, 12'h020};
        request.second = expect_slot_map0;
      end
      2, 3: begin
        request.command = {2'd1, tag, 12'd0, 12'h020};
        request.has_data = 1'b1;
        request.first = {2'd1, tag, 8'd0, 4'd0, 12'h020};
        request.second = data;
      end
      4: begin
        request.command = {2'd1, tag, 12'd0, 12'h030};
        request.has_data = 1'b1;
        request.first = {2'd1, tag, 8'd0, 4'd0, 12'h030};
        request.second = {24'd0, data[7:0]};
      end
      5: begin
        request.command = {2'd0, tag, 12'd0, 12'h031};
        request.first = {2'd0, tag, 8'd0, 4'd0, 12'h031};
        request.second = {24'd0, expect_lane_map};
      end
      6: begin
        request.command = {2'd0, tag, 12'd0, 12'h3FC};
        request.first = {2'd0, tag, 8'd1, 4'd0, 12'h3FC};
        request.second = 32'd0;
      end
      7: begin
        request.command = {2'($urandom_range(3, 2)), tag, 12'd0, 12'h010};
        request.first = {request.command[31:30], tag, 8'd2, 4'd0, 12'h010};
        request.second = 32'd0;
      end
      8: begin
        request.command = {2'd1, tag, 12'd0, 12'h000};
        request.has_data = 1'b1;
        request.first = {2'd1, tag, 8'd3, 4'd0, 12'h000};
        request.second = 32'd0;
      end
      default: begin
        request.command = {2'd1, tag, 12'd0, 12'h014};
        request.data = {data[31:1], 1'b1};
        request.has_data = 1'b1;
        request.first = {2'd1, tag, 8'd0, 4'd0, 12'h014};
        request.second = 32'd0;
      end
    endcase
    return request;
  endfunction

  // The register of the request applies when its command moves, which is safe
  // because no other request can run until this one's response has gone.
  function automatic void apply_request(input request_t request);
    if (request.command[31:30] == 2'd1 && request.command[11:0] == 12'h020) begin
      expect_slot_map0 = request.data;
    end
    if (request.command[31:30] == 2'd1 && request.command[11:0] == 12'h030) begin
      expect_lane_map = request.data[7:0];
    end
  endfunction

  // Master, slave and reset, all registered on the rising edge
  typedef enum logic [2:0] {IDLE, COMMAND, GAP, DATA, WAIT} master_t;

  master_t     master = IDLE;
  request_t    current;
  int          gap = 0;
  int          words_back = 0;
  int          stall = 0;
  int          ready_mode = 0;
  int          reset_left = 0;
  int          reset_target = 0;
  int          requests_done = 0;
  logic [31:0] first_seen;

  // Cases the run must reach
  int hit_back_to_back = 0;
  int hit_valid_not_ready = 0;
  int hit_first_held = 0;
  int hit_second_held = 0;
  int hit_ready_with_respond = 0;
  int hit_reset_command = 0;
  int hit_reset_between = 0;
  int hit_reset_first = 0;
  int hit_reset_second = 0;
  int hit_first_after_reset = 0;
  int hit_restart_held = 0;
  logic after_reset = 1'b0;
  logic last_moved = 1'b0;

  always @(posedge clk) begin
    logic reset_now;

    // Coverage of the cases worked
    if (cfg_req_valid && !port_req_ready && !rst) hit_valid_not_ready++;
    if (port_rsp_valid && !cfg_rsp_ready && !dut.response_last) hit_first_held++;
    if (port_rsp_valid && !cfg_rsp_ready && dut.response_last) hit_second_held++;
    if (dut.respond && cfg_rsp_ready) hit_ready_with_respond++;
    if (port_rsp_valid && !cfg_rsp_ready && restart) hit_restart_held++;

    // Response words, checked in order
    if (response_moves && !rst) begin
      if (master != WAIT) begin
        errors++;
        $display("cycle %0d: response word %08h with no request waiting", cycle, cfg_rsp_data);
      end else if (words_back == 0) begin
        first_seen = cfg_rsp_data;
        words_back <= 1;
      end else begin
        if (first_seen !== current.first || cfg_rsp_data !== current.second) begin
          errors++;
          $display("cycle %0d: response %08h %08h, expected %08h %08h", cycle, first_seen, cfg_rsp_data,
                   current.first, current.second);
        end
        words_back <= 0;
        requests_done <= requests_done + 1;
        master <= IDLE;
        last_moved <= 1'b1;
      end
    end else begin
      last_moved <= 1'b0;
    end

    // Request words
    if (request_moves && !rst) begin
      case (master)
        COMMAND: begin
          if (cfg_req_data !== current.command) begin
            errors++;
            $display("cycle %0d: command word mismatch", cycle);
          end
          if (after_reset) begin
            hit_first_after_reset++;
            after_reset <= 1'b0;
          end
          apply_request(current);
          if (current.has_data) begin
            gap = $urandom_range(3) == 0 ? $urandom_range(6) : 0;
            master <= gap == 0 ? DATA : GAP;
          end else begin
            master <= WAIT;
          end
          cfg_req_valid <= current.has_data && gap == 0;
          cfg_req_data <= current.data;
        end
        DATA: begin
          master <= WAIT;
          cfg_req_valid <= 1'b0;
        end
        default: begin
          errors++;
          $display("cycle %0d: request word taken while the master waits", cycle);
        end
      endcase
    end else if (master == IDLE && !rst && reset_left == 0) begin
      current = new_request();
      if (last_moved) hit_back_to_back++;
      cfg_req_valid <= 1'b1;
      cfg_req_data <= current.command;
      master <= COMMAND;
      ready_mode <= $urandom_range(4);
    end else if (master == GAP) begin
      gap = gap - 1;
      if (gap == 0) begin
        master <= DATA;
        cfg_req_valid <= 1'b1;
      end
    end

    // Slave: always ready, coin tosses, long stalls, or ready with respond
    if (stall > 0) begin
      stall <= stall - 1;
      cfg_rsp_ready <= 1'b0;
    end else begin
      case (ready_mode)
        0: cfg_rsp_ready <= 1'b1;
        1: cfg_rsp_ready <= 1'($urandom_range(1));
        2: begin
          cfg_rsp_ready <= 1'b0;
          stall <= $urandom_range(60, 10);
          ready_mode <= 1;
        end
        3: cfg_rsp_ready <= dut.apply || (cfg_rsp_valid && 1'($urandom_range(1)));
        default: cfg_rsp_ready <= dut.response_last ? ($urandom_range(7) == 0) : 1'b1;
      endcase
    end

    // Reset, aimed at one point of a transfer or at random
    reset_now = 1'b0;
    if (reset_left == 0 && cycle > 20 && $urandom_range(299) == 0) begin
      reset_target <= $urandom_range(5);
    end
    case (reset_target)
      1: reset_now = master == COMMAND;
      2: reset_now = master == GAP || (master == DATA && !port_req_ready);
      3: reset_now = port_rsp_valid && !cfg_rsp_ready && !dut.response_last;
      4: reset_now = port_rsp_valid && !cfg_rsp_ready && dut.response_last;
      5: reset_now = $urandom_range(3) == 0;
      default: reset_now = 1'b0;
    endcase
    if (reset_now && reset_left == 0) begin
      case (reset_target)
        1: hit_reset_command++;
        2: hit_reset_between++;
        3: hit_reset_first++;
        4: hit_reset_second++;
        default: ;
      endcase
      reset_target <= 0;
      reset_left <= $urandom_range(4, 1);
      rst <= 1'b1;
    end else if (reset_left > 1) begin
      reset_left <= reset_left - 1;
    end else if (reset_left == 1) begin
      reset_left <= 0;
      rst <= 1'b0;
    end

    // A reset drops the request in flight and the registers' contents
    if (rst) begin
      master <= IDLE;
      words_back <= 0;
      cfg_req_valid <= 1'b0;
      stall <= 0;
      registers_to_reset();
      after_reset <= 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    registers_to_reset();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (cycles) @(posedge clk);
    $display("requests %0d, back-to-back %0d, valid without ready %0d", requests_done, hit_back_to_back,
             hit_valid_not_ready);
    $display("held word 0 %0d, held word 1 %0d, ready with respond %0d, held in restart %0d", hit_first_held,
             hit_second_held, hit_ready_with_respond, hit_restart_held);
    $display("resets: in command %0d, between words %0d, word 0 held %0d, word 1 held %0d, then first %0d",
             hit_reset_command, hit_reset_between, hit_reset_first, hit_reset_second, hit_first_after_reset);
    if (requests_done < 1000 || hit_back_to_back == 0 || hit_valid_not_ready == 0 || hit_first_held == 0
        || hit_second_held == 0 || hit_ready_with_respond == 0 || hit_reset_command == 0
        || hit_reset_between == 0 || hit_reset_first == 0 || hit_reset_second == 0
        || hit_first_after_reset == 0 || hit_restart_held == 0) begin
      $display("a case was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS config_retime_tb seed %0d", seed);
    end else begin
      $display("BENCH FAIL config_retime_tb seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
