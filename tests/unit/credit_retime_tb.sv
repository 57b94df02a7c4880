// Distributor credit check through plan loads, window steps, cancelled reads and restarts
`timescale 1ns / 1ps

module credit_retime_tb;

  localparam int INSTANCES = 4;
  localparam int QUEUE_UNITS = 16;

  logic                                clk = 1'b0;
  logic                                rst = 1'b1;
  logic [2:0]                          active_count = 3'd4;
  logic [79:0]                         slot_map = '1;
  logic                                lockstep_issue;
  logic                                plan_load;
  logic                                plan_advance;
  logic [4:0]                          plan_phase = '0;
  logic                                credit_ok;
  logic                                plan_idle;
  logic                                in_valid;
  logic [3:0][127:0]                   in_units = '0;
  logic [2:0]                          in_count;
  logic [INSTANCES-1:0][1:0]           unit_count;
  logic [INSTANCES-1:0][1:0][127:0]    unit_data;
  logic [INSTANCES-1:0][1:0]           credit_return = '0;

  int unsigned seed = 1;
  int          cycles = 300000;
  int          errors = 0;
  int          cycle = 0;

  always #0.4 clk = ~clk;

  frm_distributor #(
    .INSTANCES   (INSTANCES),
    .QUEUE_UNITS (QUEUE_UNITS)
  ) dut (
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
    .in_valid       (in_valid),
    .in_units       (in_units),
    .in_count       (in_count),
    .unit_count     (unit_count),
    .unit_data      (unit_data),
    .credit_return  (credit_return)
  );

  // Deskew side: discard, load and three steps, then lockstep reads until a frame fails
  typedef enum logic [1:0] {WAIT_IDLE, PRIME, ALIGNED, SQUASH} deskew_t;

  deskew_t deskew = WAIT_IDLE;
  int      drain_rate = 6;
  logic [2:0] prime_step = '0;
  logic       lanes_toss = 1'b0;
  logic       squash = 1'b0;
  int         squash_left = 0;

  assign plan_load = deskew == PRIME && prime_step == 3'd1;
  assign plan_advance = deskew == PRIME && prime_step >= 3'd2 && prime_step <= 3'd4;
  assign lockstep_issue = deskew == ALIGNED && credit_ok && lanes_toss;

  // Reads come back after the pipeline, delivered or cancelled as a failed frame is
  logic [2:0] ledger_count;

  always_comb begin
    ledger_count = '0;
    for (int i = 0; i < INSTANCES; i++) begin
      ledger_count = ledger_count + 3'(dut.ledger_need[4][i]);
    end
  end

  assign in_valid = dut.ledger_arrival && !squash;
  assign in_count = in_valid ? ledger_count : 3'd0;

  always @(negedge clk) begin
    lanes_toss <= $urandom_range(7) != 0;
    in_units <= {4{$urandom, $urandom, $urandom, $urandom}};
  end

  always @(posedge clk) begin
    if (rst) begin
      deskew <= WAIT_IDLE;
      prime_step <= '0;
      squash <= 1'b0;
    end else begin
      case (deskew)
        WAIT_IDLE: begin
          if (plan_idle && $urandom_range(3) == 0) begin
            deskew <= PRIME;
            prime_step <= 3'd1;
            squash <= 1'b0;
            plan_phase <= 5'($urandom_range(19));
          end
        end
        PRIME: begin
          prime_step <= prime_step + 3'd1;
          if (prime_step == 3'd4) begin
            deskew <= ALIGNED;
            drain_rate = $urandom_range(10, 4);
          end
        end
        ALIGNED: begin
          if ($urandom_range(3999) == 0) begin
            deskew <= SQUASH;
            squash <= 1'b1;
            squash_left <= $urandom_range(8, 1);
            if ($urandom_range(1) == 0) begin
              drain_rate = 0;
            end
          end
        end
        default: begin
          if (squash_left > 0) begin
            squash_left <= squash_left - 1;
          end else begin
            deskew <= WAIT_IDLE;
          end
        end
      endcase
    end
  end

  // Payload queues, drained at up to two units a cycle
  int queue [INSTANCES];
  int hit_overflow = 0;

  always @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      int fill;
      int pop;
      fill = rst ? 0 : queue[i] + int'(unit_count[i]) - int'(credit_return[i]);
      if (fill > QUEUE_UNITS) begin
        errors++;
        hit_overflow++;
        if (hit_overflow <= 5) begin
          $display("cycle %0d: queue %0d holds %0d units", cycle, i, fill);
        end
      end
      queue[i] = fill;
      pop = 0;
      if (!rst && $urandom_range(9) < drain_rate) begin
        pop = $urandom_range(fill < 2 ? fill : 2);
      end
      credit_return[i] <= 2'(pop);
    end
  end

  // Credit check as before the retiming, from the same window
  logic model_ok = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      model_ok <= 1'b0;
    end else if (plan_load) begin
      model_ok <= 1'b1;
    end else if (lockstep_issue || plan_advance) begin
      model_ok <= &dut.fits_pair;
    end else begin
      model_ok <= &dut.fits_now;
    end
  end

  // Cases the run must reach
  int hit_issue = 0;
  int hit_wait = 0;
  int hit_step_check = 0;
  int hit_cancelled = 0;
  int hit_restart = 0;
  int hit_restart_in_flight = 0;
  int hit_load = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 4) begin
      if (credit_ok !== model_ok) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: credit_ok %b, model %b", cycle, credit_ok, model_ok);
        end
      end
    end
    if (lockstep_issue) hit_issue++;
    if (deskew == ALIGNED && lanes_toss && !credit_ok) hit_wait++;
    if (plan_advance && queue[0] + queue[1] + queue[2] + queue[3] != 0) hit_step_check++;
    if (dut.ledger_arrival && !in_valid) hit_cancelled++;
    if (plan_load) hit_load++;
  end

  // Datapath restarts of four cycles, some with the width of the slot map changed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    while (cycle < cycles) begin
      repeat ($urandom_range(6000, 500)) @(negedge clk);
      hit_restart++;
      if (!plan_idle) hit_restart_in_flight++;
      rst = 1'b1;
      if ($urandom_range(1) == 0) begin
        active_count = 3'($urandom_range(4, 2));
        for (int word = 0; word < 3; word++) begin
          slot_map[32 * word +: 16] = 16'($urandom);
          slot_map[32 * word + 16 +: 16] = word == 2 ? 16'd0 : 16'($urandom);
        end
        if ($urandom_range(2) == 0) begin
          slot_map = '1;
        end
        drain_rate = $urandom_range(10, 4);
      end
      repeat (4) @(negedge clk);
      rst = 1'b0;
    end
    $display("reads %0d, waits for credit %0d, loads %0d, steps with units queued %0d", hit_issue, hit_wait,
             hit_load, hit_step_check);
    $display("cancelled reads %0d, restarts %0d (%0d with reads in flight), queue overflows %0d", hit_cancelled,
             hit_restart, hit_restart_in_flight, hit_overflow);
    if (hit_issue < 10000 || hit_wait == 0 || hit_load == 0 || hit_step_check == 0 || hit_cancelled == 0
        || hit_restart == 0 || hit_restart_in_flight == 0) begin
      $display("a case was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS credit_retime_tb seed %0d", seed);
    end else begin
      $display("BENCH FAIL credit_retime_tb seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
