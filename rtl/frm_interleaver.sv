// Back end of the slice: one assembler, frame buffer and gearbox per FlexO instance, and the
// FEC request pipeline that takes 480/x bits from each active instance per request.
// A request sampled at the port is answered exactly seven edges later. It claims its bytes
// at the next edge and extracts them at the fifth, and the symbols of all instances meet in
// the output register in round robin order. Instances 2 and up run on gated clocks.

module frm_interleaver #(
  parameter int INSTANCES   = 4,
  parameter int QUEUE_UNITS = 12
) (
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [2:0]                        active_count,

  input  logic [INSTANCES-1:0][1:0]         unit_count,
  input  logic [INSTANCES-1:0][1:0][127:0]  unit_data,
  output logic [INSTANCES-1:0][1:0]         credit_return,

  input  logic                              fec_req,
  output logic [479:0]                      fec_data,
  output logic                              fec_valid,

  output logic                              primed,
  output logic                              underrun_event
);

  // A word freed by a claim can be refilled on the edge that extracts that claim and no
  // earlier, because the refill takes exactly four edges. Keep the two stages four apart.
  localparam int DEPTH = 7;
  localparam int CLAIM_STAGE = 0;
  localparam int EXTRACT_STAGE = 4;
  localparam int SETTLE_EDGES = 20;

  logic                 two_active;
  logic                 three_active;
  logic                 four_active;
  logic [1:0]           modulation;
  logic [4:0]           take_bytes;
  logic [INSTANCES-1:0] instance_clk;
  logic                 write_slot;
  logic [4:0]           settle_count;

  logic [DEPTH-1:0]     request;
  logic [DEPTH-1:0]     carries_data;
  logic                 valid_out;
  logic [479:0]         symbols;

  logic [239:0]         take [4];
  logic [INSTANCES-1:0] underrun;

  // Mode decode, registered because the configuration registers sit far away
  always_ff @(posedge clk) begin
    two_active <= active_count == 3'd2;
    three_active <= active_count == 3'd3;
    four_active <= active_count == 3'd4;
    modulation <= active_count[1:0] - 2'd2;
    case (active_count)
      3'd2:    take_bytes <= 5'd30;
      3'd3:    take_bytes <= 5'd20;
      default: take_bytes <= 5'd15;
    endcase
  end

  // Instance clocks. Instances 0 and 1 serve every modulation and need no gate. Every gate
  // opens during a reset, so a switched-off instance resets too.
  assign instance_clk[1:0] = {clk, clk};

  for (genvar i = 2; i < INSTANCES; i++) begin : g_gate
    logic enable;

    assign enable = rst || four_active || (i == 2 && three_active);

    frm_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (instance_clk[i])
    );
  end

  // Write and read slots of every frame buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // Requests get data once the datapath has run SETTLE_EDGES normal edges
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 5'd0;
    end else if (!primed) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign primed = settle_count == 5'(SETTLE_EDGES);

  // Request pipeline. A restart clears only the data flags, so every request keeps its answer.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      request <= '0;
      valid_out <= 1'b0;
    end else begin
      request <= {request[DEPTH-2:0], fec_req};
      valid_out <= request[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carries_data <= '0;
    end else begin
      carries_data <= {carries_data[DEPTH-2:0], fec_req && primed};
    end
  end

  // Instance datapaths
  for (genvar i = 0; i < INSTANCES; i++) begin : g_instance
    logic         word_valid;
    logic [255:0] word;
    logic         word_accept;
    logic         buffer_low;
    logic         read_request;
    logic         read_accept;
    logic [255:0] read_data;
    logic         read_valid;

    frm_assembler #(
      .INDEX       (i),
      .QUEUE_UNITS (QUEUE_UNITS)
    ) u_assembler (
      .clk           (instance_clk[i]),
      .rst           (rst),
      .modulation    (modulation),
      .unit_count    (unit_count[i]),
      .unit_data     (unit_data[i]),
      .credit_return (credit_return[i]),
      .buffer_low    (buffer_low),
      .word_valid    (word_valid),
      .word          (word),
      .word_accept   (word_accept)
    );

    frm_frame_buffer u_buffer (
      .clk          (instance_clk[i]),
      .rst          (rst),
      .write_slot   (write_slot),
      .write_valid  (word_valid),
      .write_data   (word),
      .write_accept (word_accept),
      .low          (buffer_low),
      .read_request (read_request),
      .read_accept  (read_accept),
      .read_data    (read_data),
      .read_valid   (read_valid)
    );

    frm_gearbox u_gearbox (
      .clk          (instance_clk[i]),
      .rst          (rst),
      .take_bytes   (take_bytes),
      .claim        (carries_data[CLAIM_STAGE]),
      .extract      (carries_data[EXTRACT_STAGE]),
      .read_request (read_request),
      .read_accept  (read_accept),
      .read_data    (read_data),
      .read_valid   (read_valid),
      .take         (take[i]),
      .underrun     (underrun[i])
    );
  end

  for (genvar i = INSTANCES; i < 4; i++) begin : g_absent
    assign take[i] = '0;
  end

  assign underrun_event = |underrun;

  // Round robin of 10-bit symbols: symbol j comes from instance j mod x
  always_comb begin
    for (int j = 0; j < 48; j++) begin
      symbols[10*j +: 10] = ({10{two_active}} & take[j % 2][10*(j / 2) +: 10])
                          | ({10{three_active}} & take[j % 3][10*(j / 3) +: 10])
                          | ({10{four_active}} & take[j % 4][10*(j / 4) +: 10]);
    end
  end

  // Output register at the pins. fec_valid drops as soon as the synchronizer output shows a
  // core reset, one edge ahead of the register reset, so no answer completes in a reset.
  always_ff @(posedge clk) begin
    fec_data <= (carries_data[DEPTH-1] && !rst) ? symbols : 480'd0;
  end

  assign fec_valid = valid_out && !core_rst;

endmodule
