// Payload queue of one instance assembler, UNITS units of 128 bits.
// Units alternate between two banks of UNITS/2 entries, so the two oldest units always sit
// in different banks and a data word reads one entry from each. One-hot entry pointers keep
// the write decode and the read select to a single AND-OR level per bit.

module frm_payload_queue #(
  parameter int UNITS = 12
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [1:0]        push_count,
  input  logic [1:0][127:0] push_data,
  input  logic [1:0]        pop_count,

  output logic [1:0]        head_valid,
  output logic [1:0][127:0] head
);

  localparam int ENTRIES = UNITS / 2;
  localparam int COUNT_BITS = $clog2(UNITS + 1);

  logic [COUNT_BITS-1:0] queued;

  logic [127:0]       bank [2][ENTRIES];
  logic [ENTRIES-1:0] write_select [2];
  logic [ENTRIES-1:0] read_select [2];
  logic               write_parity;
  logic               read_parity;

  logic [1:0]         bank_push;
  logic [1:0]         bank_pop;
  logic [127:0]       bank_data [2];
  logic [127:0]       bank_head [2];

  // Bank steering
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_push[b] = (push_count == 2'd2) || (push_count == 2'd1 && write_parity == b[0]);
      bank_pop[b] = (pop_count == 2'd2) || (pop_count == 2'd1 && read_parity == b[0]);
      bank_data[b] = (write_parity == b[0]) ? push_data[0] : push_data[1];
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (bank_push[b] && write_select[b][e]) begin
          bank[b][e] <= bank_data[b];
        end
      end
    end
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select[0] <= ENTRIES'(1);
      write_select[1] <= ENTRIES'(1);
      read_select[0] <= ENTRIES'(1);
      read_select[1] <= ENTRIES'(1);
      write_parity <= 1'b0;
      read_parity <= 1'b0;
      queued <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_push[b]) begin
          write_select[b] <= {write_select[b][ENTRIES-2:0], write_select[b][ENTRIES-1]};
        end
        if (bank_pop[b]) begin
          read_select[b] <= {read_select[b][ENTRIES-2:0], read_select[b][ENTRIES-1]};
        end
      end
      if (push_count == 2'd1) begin
        write_parity <= ~write_parity;
      end
      if (pop_count == 2'd1) begin
        read_parity <= ~read_parity;
      end
      queued <= queued + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count);
    end
  end

  // Head units
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_head[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        bank_head[b] = bank_head[b] | (bank[b][e] & {128{read_select[b][e]}});
      end
    end
  end

  assign head[0] = read_parity ? bank_head[1] : bank_head[0];
  assign head[1] = read_parity ? bank_head[0] : bank_head[1];
  assign head_valid[0] = queued != '0;
  assign head_valid[1] = queued > COUNT_BITS'(1);

  // The distributor sends only against credit, so these never fire in a correct system.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (int'(queued) + int'(push_count) <= UNITS + int'(pop_count));
      assert (int'(pop_count) <= int'(queued));
    end
  end

endmodule
