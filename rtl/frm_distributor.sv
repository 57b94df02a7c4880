// Deals the kept units round robin to the active instances and keeps an exact credit
// count for each instance's payload queue. A slot walker runs three reads ahead of the
// deskew, so we know what the next two reads deliver to each instance and can register
// the credit decision for the next read a cycle early. Every issued read is debited at
// once and sits in a ledger until it reaches us, and a read that the deskew cancels on
// the way is refunded from there.

module frm_distributor #(
  parameter int INSTANCES   = 4,
  parameter int QUEUE_UNITS = 12
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [2:0]                          active_count,
  input  logic [79:0]                         slot_map,

  // Read planning with the deskew
  input  logic                                lockstep_issue,
  input  logic                                plan_load,
  input  logic                                plan_advance,
  input  logic [4:0]                          plan_phase,
  output logic                                credit_ok,
  output logic                                plan_idle,

  // Units from the slot remover
  input  logic                                in_valid,
  input  logic [3:0][127:0]                   in_units,
  input  logic [2:0]                          in_count,

  // Instance payload queues
  output logic [INSTANCES-1:0][1:0]           unit_count,
  output logic [INSTANCES-1:0][1:0][127:0]    unit_data,
  input  logic [INSTANCES-1:0][1:0]           credit_return
);

  // Issue to slot remover output: buffer read (3), reorder (1), compaction (1)
  localparam int         PIPE_DEPTH  = 5;
  localparam int         CREDIT_BITS = $clog2(QUEUE_UNITS + 1);
  localparam logic [CREDIT_BITS:0] QUEUE_LIMIT = (CREDIT_BITS + 1)'(QUEUE_UNITS);

  // (base + step) modulo the instance count, for base below the count and step up to 4
  function automatic logic [1:0] wrap_add(input logic [1:0] base, input logic [2:0] step, input logic [2:0] modulus);
    logic [2:0] sum;
    sum = {1'b0, base} + step;
    case (modulus)
      3'd2: wrap_add = {1'b0, sum[0]};
      3'd3: begin
        if (sum >= 3'd6) begin
          wrap_add = 2'(sum - 3'd6);
        end else if (sum >= 3'd3) begin
          wrap_add = 2'(sum - 3'd3);
        end else begin
          wrap_add = sum[1:0];
        end
      end
      default: wrap_add = sum[1:0];
    endcase
  endfunction

  // How many places after the first instance of a read the target instance comes
  function automatic logic [1:0] offset_of(input logic [1:0] target, input logic [1:0] start, input logic [2:0] modulus);
    logic [1:0] difference;
    difference = target - start;
    case (modulus)
      3'd2: offset_of = {1'b0, difference[0]};
      3'd3: offset_of = (target >= start) ? difference : difference - 2'd1;
      default: offset_of = difference;
    endcase
  endfunction

  // Units of a read of 'count' units that land 'offset' places after its first instance
  function automatic logic [1:0] share_of(input logic [2:0] count, input logic [1:0] offset, input logic [2:0] modulus);
    logic [3:0] second;
    second = {2'b00, offset} + {1'b0, modulus};
    share_of = {1'b0, count > {1'b0, offset}} + {1'b0, {1'b0, count} > second};
  endfunction

  logic [INSTANCES-1:0]             active;
  logic                             window_advance;
  logic [3:0]                       walker_kept;

  logic [2:0]                       count_ahead;
  logic [1:0]                       start_ahead;
  logic [INSTANCES-1:0][1:0]        need_now;
  logic [INSTANCES-1:0][1:0]        need_after;
  logic [INSTANCES-1:0][1:0]        need_next;
  logic [INSTANCES-1:0][2:0]        need_pair;

  logic [INSTANCES-1:0][CREDIT_BITS-1:0] credit;
  logic [INSTANCES-1:0][CREDIT_BITS:0]   credit_base;
  logic [INSTANCES-1:0]             fits_now;
  logic [INSTANCES-1:0]             fits_pair;
  logic                             credit_ok_if_issue;
  logic                             credit_ok_if_wait;

  logic [PIPE_DEPTH-1:0]            ledger_valid;
  logic [PIPE_DEPTH-1:0][INSTANCES-1:0][1:0] ledger_need;
  logic                             ledger_arrival;
  logic [INSTANCES-1:0][1:0]        refund;

  logic [1:0]                       delivered_start;
  logic [INSTANCES-1:0][1:0]        delivered_offset;

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      active[i] = 3'(i) < active_count;
    end
  end

  // Read window: now (the read the deskew may issue), after, ahead and the walker
  assign window_advance = lockstep_issue || plan_advance;

  frm_slot_walker u_walker (
    .clk        (clk),
    .rst        (rst),
    .slot_map   (slot_map),
    .load       (plan_load),
    .load_phase (plan_phase),
    .advance    (window_advance),
    .kept       (walker_kept)
  );

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      need_next[i] = active[i] ? share_of(count_ahead, offset_of(2'(i), start_ahead, active_count), active_count) : 2'd0;
    end
  end

  // A load empties the window. The deskew then steps it three times before the first
  // lockstep read, and the empty entries pushed out on the way need no credit.
  always_ff @(posedge clk) begin
    if (rst || plan_load) begin
      count_ahead <= 3'd0;
      start_ahead <= rst ? 2'd0 : delivered_start;
      need_now <= '0;
      need_after <= '0;
      need_pair <= '0;
    end else if (window_advance) begin
      count_ahead <= 3'({2'd0, walker_kept[0]} + {2'd0, walker_kept[1]} + {2'd0, walker_kept[2]} + {2'd0, walker_kept[3]});
      start_ahead <= wrap_add(start_ahead, count_ahead, active_count);
      need_after <= need_next;
      need_now <= need_after;
      for (int i = 0; i < INSTANCES; i++) begin
        need_pair[i] <= {1'b0, need_after[i]} + {1'b0, need_next[i]};
      end
    end
  end

  // Credits
  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      credit_base[i] = {1'b0, credit[i]} + (CREDIT_BITS + 1)'(credit_return[i]) + (CREDIT_BITS + 1)'(refund[i]);
      fits_now[i] = (CREDIT_BITS + 1)'(need_now[i]) <= credit_base[i];
      fits_pair[i] = (CREDIT_BITS + 1)'(need_pair[i]) <= credit_base[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < INSTANCES; i++) begin
        credit[i] <= QUEUE_LIMIT[CREDIT_BITS-1:0];
      end
    end else begin
      for (int i = 0; i < INSTANCES; i++) begin
        if (lockstep_issue) begin
          credit[i] <= CREDIT_BITS'(credit_base[i] - (CREDIT_BITS + 1)'(need_now[i]));
        end else begin
          credit[i] <= credit_base[i][CREDIT_BITS-1:0];
        end
      end
    end
  end

  // The lockstep read is decided late in the cycle. Both credit checks for the next read
  // are ready before it, with reset folded in, and the read only picks one.
  always_comb begin
    if (rst) begin
      credit_ok_if_issue = 1'b0;
      credit_ok_if_wait = 1'b0;
    end else if (plan_load) begin
      credit_ok_if_issue = 1'b1;
      credit_ok_if_wait = 1'b1;
    end else begin
      credit_ok_if_issue = &fits_pair;
      credit_ok_if_wait = plan_advance ? &fits_pair : &fits_now;
    end
  end

  always_ff @(posedge clk) begin
    credit_ok <= lockstep_issue ? credit_ok_if_issue : credit_ok_if_wait;
  end

  // Ledger of reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      ledger_valid <= '0;
    end else begin
      ledger_valid <= {ledger_valid[PIPE_DEPTH-2:0], lockstep_issue};
    end
  end

  always_ff @(posedge clk) begin
    ledger_need <= {ledger_need[PIPE_DEPTH-2:0], need_now};
  end

  assign ledger_arrival = ledger_valid[PIPE_DEPTH-1];
  assign plan_idle = ~|ledger_valid;

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      refund[i] = (ledger_arrival && !in_valid) ? ledger_need[PIPE_DEPTH-1][i] : 2'd0;
    end
  end

  // Dealing: unit n goes to instance n mod x, counted over every unit delivered
  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      delivered_offset[i] = offset_of(2'(i), delivered_start, active_count);
      if (in_valid && active[i]) begin
        unit_count[i] = share_of(in_count, delivered_offset[i], active_count);
      end else begin
        unit_count[i] = 2'd0;
      end
      unit_data[i][0] = in_units[delivered_offset[i]];
      if (active_count == 3'd2) begin
        unit_data[i][1] = in_units[{1'b1, delivered_offset[i][0]}];
      end else begin
        unit_data[i][1] = in_units[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delivered_start <= 2'd0;
    end else if (in_valid) begin
      delivered_start <= wrap_add(delivered_start, in_count, active_count);
    end
  end

  // Every read the deskew issued reaches us after a fixed delay, either delivered with
  // the units we debited for it or cancelled.
  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid) begin
        assert (ledger_arrival);
      end
      if (in_valid && ledger_arrival) begin
        assert (unit_count == ledger_need[PIPE_DEPTH-1]);
      end
      if (plan_advance) begin
        assert (need_now == '0);
      end
      for (int i = 0; i < INSTANCES; i++) begin
        assert (credit_base[i] <= QUEUE_LIMIT);
        if (lockstep_issue) begin
          assert ((CREDIT_BITS + 1)'(need_now[i]) <= credit_base[i]);
        end
      end
    end
  end

endmodule
