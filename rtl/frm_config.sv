// Configuration and status registers behind the in-band request stream.
// We take one request at a time, decode it in the cycle after its last word arrives, write
// in the next and load both response words a cycle later, so the answer to a write shows
// the register's value after the write. Modulation, slot map and lane map reach the
// datapath only through a restart, which copies them into the active set and holds the
// datapath in reset.

module frm_config #(
  parameter int INSTANCES   = 4,
  parameter int SCAN_CHAINS = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] cfg_req_data,
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,

  input  logic [3:0]  lane_locked,
  input  logic        aligned,
  input  logic        primed,
  input  logic [3:0]  slip_event,
  input  logic [3:0]  loss_event,
  input  logic        deskew_error_event,
  input  logic        underrun_event,

  output logic [2:0]  active_count,
  output logic [79:0] slot_map,
  output logic [7:0]  lane_map,
  output logic        restart
);

  // Opcodes and status codes
  localparam logic [1:0] OP_WRITE = 2'd1;

  localparam logic [7:0] STATUS_OK        = 8'd0;
  localparam logic [7:0] STATUS_UNKNOWN   = 8'd1;
  localparam logic [7:0] STATUS_RESERVED  = 8'd2;
  localparam logic [7:0] STATUS_READ_ONLY = 8'd3;

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_INFO          = 10'h001;
  localparam logic [9:0] ADDR_CONTROL       = 10'h004;
  localparam logic [9:0] ADDR_RESTART       = 10'h005;
  localparam logic [9:0] ADDR_SLOT_MAP0     = 10'h008;
  localparam logic [9:0] ADDR_SLOT_MAP1     = 10'h009;
  localparam logic [9:0] ADDR_SLOT_MAP2     = 10'h00A;
  localparam logic [9:0] ADDR_LANE_MAP      = 10'h00C;
  localparam logic [9:0] ADDR_STATUS        = 10'h010;
  localparam logic [9:0] ADDR_STICKY        = 10'h011;
  localparam logic [9:0] ADDR_SLIP_COUNT0   = 10'h014;
  localparam logic [9:0] ADDR_SLIP_COUNT1   = 10'h015;
  localparam logic [9:0] ADDR_SLIP_COUNT2   = 10'h016;
  localparam logic [9:0] ADDR_SLIP_COUNT3   = 10'h017;
  localparam logic [9:0] ADDR_LOSS_COUNT0   = 10'h018;
  localparam logic [9:0] ADDR_LOSS_COUNT1   = 10'h019;
  localparam logic [9:0] ADDR_LOSS_COUNT2   = 10'h01A;
  localparam logic [9:0] ADDR_LOSS_COUNT3   = 10'h01B;
  localparam logic [9:0] ADDR_DESKEW_ERRORS = 10'h01C;
  localparam logic [9:0] ADDR_COUNTER_CLEAR = 10'h01D;

  // Constant and reset values
  localparam logic [31:0] ID_VALUE         = 32'h4652_4D02;
  localparam logic [31:0] INFO_VALUE       = {16'd0, 8'(SCAN_CHAINS), 5'd0, 3'(INSTANCES)};
  localparam logic [1:0]  MODULATION_RESET = (INSTANCES == 4) ? 2'd2 : 2'd1;
  localparam logic [31:0] SLOT_MAP0_RESET  = 32'hFFFF_FFFF;
  localparam logic [31:0] SLOT_MAP1_RESET  = (INSTANCES == 4) ? 32'hFFFF_FFFF : 32'h0FFF_FFFF;
  localparam logic [15:0] SLOT_MAP2_RESET  = (INSTANCES == 4) ? 16'hFFFF : 16'h0000;
  localparam logic [7:0]  LANE_MAP_RESET   = 8'hE4;

  // Request intake
  logic        busy;
  logic        expect_data;
  logic        request_taken;
  logic [31:0] request_word;
  logic        execute;
  logic        apply;
  logic        respond;
  logic [1:0]  opcode;
  logic [5:0]  tag;
  logic [11:0] address;
  logic [31:0] write_data;
  logic        request_take;
  logic        command_taken;
  logic        request_done;
  logic        response_last;
  logic        busy_if_taken;
  logic        busy_if_held;
  logic        ready_if_taken;
  logic        ready_if_held;

  // The stream budget leaves only a few gates between a pin and its flop. So the word
  // register follows the pins while ready is high and holds the word taken, ready drops
  // after every word, and we decode the word a cycle later. A write thus takes its data
  // word no earlier than two cycles after the command.
  always_ff @(posedge clk) begin
    if (cfg_req_ready) begin
      request_word <= cfg_req_data;
    end
  end

  assign request_take = cfg_req_valid && cfg_req_ready;
  assign command_taken = request_taken && !expect_data;
  assign request_done = request_taken && (expect_data || request_word[31:30] != OP_WRITE);

  always_ff @(posedge clk) begin
    if (command_taken) begin
      opcode <= request_word[31:30];
      tag <= request_word[29:24];
      address <= request_word[11:0];
    end
  end

  // The data word stays in the word register until the response has gone
  assign write_data = request_word;

  // The stream pins arrive late in the cycle. We work out busy and ready for both values
  // of cfg_rsp_ready from registers, with reset folded in, so the pins only make the last
  // choice. The response registers below are built the same way.
  always_comb begin
    if (rst) begin
      busy_if_taken = 1'b0;
      busy_if_held = 1'b0;
      ready_if_taken = 1'b0;
      ready_if_held = 1'b0;
    end else begin
      busy_if_held = busy || request_done;
      busy_if_taken = busy_if_held && !(cfg_rsp_valid && response_last);
      ready_if_held = !busy_if_held;
      ready_if_taken = !busy_if_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rsp_ready) begin
      busy <= busy_if_taken;
      cfg_req_ready <= ready_if_taken && !request_take;
    end else begin
      busy <= busy_if_held;
      cfg_req_ready <= ready_if_held && !request_take;
    end
    request_taken <= !rst && request_take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_data <= 1'b0;
      execute <= 1'b0;
      apply <= 1'b0;
      respond <= 1'b0;
    end else begin
      execute <= request_done;
      apply <= execute;
      respond <= apply;
      if (command_taken && request_word[31:30] == OP_WRITE) begin
        expect_data <= 1'b1;
      end else if (request_taken) begin
        expect_data <= 1'b0;
      end
    end
  end

  // Address decode
  logic [9:0] word_address;
  logic       is_write;
  logic       is_reserved;
  logic       decode_write;

  assign word_address = address[11:2];
  assign is_write = opcode == OP_WRITE;
  assign is_reserved = opcode[1];
  assign decode_write = execute && is_write;

  // Write strobes, registered so that the counters and the restart see flops
  logic [1:0]  modulation;
  logic [31:0] slot_map0;
  logic [31:0] slot_map1;
  logic [15:0] slot_map2;
  logic [7:0]  lane_map_setting;
  logic        modulation_supported;
  logic        control_write;
  logic        slot_map0_write;
  logic        slot_map1_write;
  logic        slot_map2_write;
  logic        lane_map_write;
  logic        restart_write;
  logic        counter_clear;
  logic        sticky_write;

  assign modulation_supported = (write_data[1:0] < 2'd2) || (write_data[1:0] == 2'd2 && INSTANCES == 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      control_write <= 1'b0;
      slot_map0_write <= 1'b0;
      slot_map1_write <= 1'b0;
      slot_map2_write <= 1'b0;
      lane_map_write <= 1'b0;
      restart_write <= 1'b0;
      counter_clear <= 1'b0;
      sticky_write <= 1'b0;
    end else begin
      control_write <= decode_write && word_address == ADDR_CONTROL && modulation_supported;
      slot_map0_write <= decode_write && word_address == ADDR_SLOT_MAP0;
      slot_map1_write <= decode_write && word_address == ADDR_SLOT_MAP1;
      slot_map2_write <= decode_write && word_address == ADDR_SLOT_MAP2;
      lane_map_write <= decode_write && word_address == ADDR_LANE_MAP;
      restart_write <= decode_write && word_address == ADDR_RESTART && write_data[0];
      counter_clear <= decode_write && word_address == ADDR_COUNTER_CLEAR && write_data[0];
      sticky_write <= decode_write && word_address == ADDR_STICKY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      modulation <= MODULATION_RESET;
      slot_map0 <= SLOT_MAP0_RESET;
      slot_map1 <= SLOT_MAP1_RESET;
      slot_map2 <= SLOT_MAP2_RESET;
      lane_map_setting <= LANE_MAP_RESET;
    end else begin
      if (control_write) begin
        modulation <= write_data[1:0];
      end
      if (slot_map0_write) begin
        slot_map0 <= write_data;
      end
      if (slot_map1_write) begin
        slot_map1 <= write_data;
      end
      if (slot_map2_write) begin
        slot_map2 <= write_data[15:0];
      end
      if (lane_map_write) begin
        lane_map_setting <= write_data[7:0];
      end
    end
  end

  // Restart and active set
  logic [1:0] active_modulation;
  logic [1:0] restart_left;

  // A restart written while one runs starts the four cycles again.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
      restart_left <= 2'd0;
      active_modulation <= MODULATION_RESET;
      slot_map <= {SLOT_MAP2_RESET, SLOT_MAP1_RESET, SLOT_MAP0_RESET};
      lane_map <= LANE_MAP_RESET;
    end else if (restart_write) begin
      restart <= 1'b1;
      restart_left <= 2'd3;
      active_modulation <= modulation;
      slot_map <= {slot_map2, slot_map1, slot_map0};
      lane_map <= lane_map_setting;
    end else if (restart_left != 2'd0) begin
      restart_left <= restart_left - 2'd1;
    end else begin
      restart <= 1'b0;
    end
  end

  assign active_count = {active_modulation[1], !active_modulation[1], active_modulation[0]};

  // Status and event inputs
  logic [3:0] lane_locked_seen;
  logic       aligned_seen;
  logic       primed_seen;
  logic [3:0] slip_seen;
  logic [3:0] loss_seen;
  logic       deskew_error_seen;
  logic       underrun_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_locked_seen <= 4'd0;
      aligned_seen <= 1'b0;
      primed_seen <= 1'b0;
      slip_seen <= 4'd0;
      loss_seen <= 4'd0;
      deskew_error_seen <= 1'b0;
      underrun_seen <= 1'b0;
    end else begin
      lane_locked_seen <= lane_locked;
      aligned_seen <= aligned;
      primed_seen <= primed;
      slip_seen <= slip_event;
      loss_seen <= loss_event;
      deskew_error_seen <= deskew_error_event;
      underrun_seen <= underrun_event;
    end
  end

  // Sticky flags
  logic [9:0] sticky;
  logic [9:0] sticky_set;
  logic [9:0] sticky_clear;

  assign sticky_set = {loss_seen, slip_seen, deskew_error_seen, underrun_seen};
  assign sticky_clear = sticky_write ? {write_data[11:4], write_data[1:0]} : 10'd0;

  // A flag set and cleared in the same cycle stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 10'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Configuration error flag
  // It is set from the status field of the first response word while that word
  // is on the port, a cycle after respond. No request can read it earlier,
  // because one request is answered at a time.
  logic config_error;
  logic config_error_set;
  logic config_error_clear;

  assign config_error_set = !response_last && cfg_rsp_data[17:16] != 2'd0;
  assign config_error_clear = sticky_write && write_data[12];

  always_ff @(posedge clk) begin
    if (rst) begin
      config_error <= 1'b0;
    end else begin
      config_error <= (config_error && !config_error_clear) || config_error_set;
    end
  end

  // Counters
  logic [15:0] slip_count [4];
  logic [15:0] loss_count [4];
  logic [15:0] deskew_errors;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_counters
    frm_config_counter u_slip_counter (
      .clk       (clk),
      .rst       (rst),
      .clear     (counter_clear),
      .increment (slip_seen[lane]),
      .count     (slip_count[lane])
    );

    frm_config_counter u_loss_counter (
      .clk       (clk),
      .rst       (rst),
      .clear     (counter_clear),
      .increment (loss_seen[lane]),
      .count     (loss_count[lane])
    );
  end

  frm_config_counter u_deskew_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (counter_clear),
    .increment (deskew_error_seen),
    .count     (deskew_errors)
  );

  // Read side
  logic        known;
  logic        read_only;
  logic [31:0] read_value;

  always_comb begin
    known = 1'b1;
    read_only = 1'b1;
    read_value = 32'd0;
    case (word_address)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_INFO: begin
        read_value = INFO_VALUE;
      end
      ADDR_CONTROL: begin
        read_only = 1'b0;
        read_value = {30'd0, modulation};
      end
      ADDR_RESTART: begin
        read_only = 1'b0;
      end
      ADDR_SLOT_MAP0: begin
        read_only = 1'b0;
        read_value = slot_map0;
      end
      ADDR_SLOT_MAP1: begin
        read_only = 1'b0;
        read_value = slot_map1;
      end
      ADDR_SLOT_MAP2: begin
        read_only = 1'b0;
        read_value = {16'd0, slot_map2};
      end
      ADDR_LANE_MAP: begin
        read_only = 1'b0;
        read_value = {24'd0, lane_map_setting};
      end
      ADDR_STATUS: begin
        read_value = {22'd0, active_modulation, 2'd0, primed_seen, aligned_seen, lane_locked_seen};
      end
      ADDR_STICKY: begin
        read_only = 1'b0;
        read_value = {19'd0, config_error, sticky[9:2], 2'd0, sticky[1:0]};
      end
      ADDR_SLIP_COUNT0, ADDR_SLIP_COUNT1, ADDR_SLIP_COUNT2, ADDR_SLIP_COUNT3: begin
        read_value = {16'd0, slip_count[word_address[1:0]]};
      end
      ADDR_LOSS_COUNT0, ADDR_LOSS_COUNT1, ADDR_LOSS_COUNT2, ADDR_LOSS_COUNT3: begin
        read_value = {16'd0, loss_count[word_address[1:0]]};
      end
      ADDR_DESKEW_ERRORS: begin
        read_value = {16'd0, deskew_errors};
      end
      ADDR_COUNTER_CLEAR: begin
        read_only = 1'b0;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // Response words
  logic [7:0]  status;
  logic [31:0] response_first;
  logic [31:0] response_second;
  logic [31:0] response_second_held;

  always_comb begin
    if (is_reserved) begin
      status = STATUS_RESERVED;
    end else if (!known) begin
      status = STATUS_UNKNOWN;
    end else if (is_write && read_only) begin
      status = STATUS_READ_ONLY;
    end else begin
      status = STATUS_OK;
    end
  end

  assign response_first = {opcode, tag, status, 4'd0, address};
  assign response_second = (status == STATUS_OK) ? read_value : 32'd0;

  always_ff @(posedge clk) begin
    if (respond) begin
      response_second_held <= response_second;
    end
  end

  // Next response state if the word on the port is taken, and if it is held
  logic        valid_if_taken;
  logic        valid_if_held;
  logic        last_if_taken;
  logic        last_if_held;
  logic [31:0] data_if_taken;
  logic [31:0] data_if_held;

  always_comb begin
    if (rst) begin
      valid_if_taken = 1'b0;
      last_if_taken = 1'b0;
      data_if_taken = 32'd0;
      valid_if_held = 1'b0;
      last_if_held = 1'b0;
      data_if_held = 32'd0;
    end else if (respond) begin
      valid_if_taken = 1'b1;
      last_if_taken = 1'b0;
      data_if_taken = response_first;
      valid_if_held = 1'b1;
      last_if_held = 1'b0;
      data_if_held = response_first;
    end else begin
      valid_if_taken = cfg_rsp_valid && !response_last;
      last_if_taken = cfg_rsp_valid || response_last;
      data_if_taken = cfg_rsp_valid ? response_second_held : cfg_rsp_data;
      valid_if_held = cfg_rsp_valid;
      last_if_held = response_last;
      data_if_held = cfg_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rsp_ready) begin
      cfg_rsp_valid <= valid_if_taken;
      cfg_rsp_data <= data_if_taken;
      response_last <= last_if_taken;
    end else begin
      cfg_rsp_valid <= valid_if_held;
      cfg_rsp_data <= data_if_held;
      response_last <= last_if_held;
    end
  end

endmodule
