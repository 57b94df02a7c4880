// FlexO instance assembler: builds frames of 126 words (header, 124 data words, trailer)
// from the units that the distributor deals to this instance.
// A data word waits for two queued units unless the frame buffer runs below its low
// watermark, in which case the word goes out with whatever is queued and pad above it.
// The word is offered combinationally and the frame buffer registers it in its write slot.

module frm_assembler #(
  parameter int INDEX       = 0,
  parameter int QUEUE_UNITS = 12
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        modulation,

  input  logic [1:0]        unit_count,
  input  logic [1:0][127:0] unit_data,
  output logic [1:0]        credit_return,

  input  logic              buffer_low,
  output logic              word_valid,
  output logic [255:0]      word,
  input  logic              word_accept
);

  localparam logic [127:0] MARKER = 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0;
  localparam logic [6:0]   LAST_DATA_POSITION = 7'd124;
  localparam logic [1:0]   INSTANCE_NUMBER = 2'(INDEX);

  logic [1:0]        head_valid;
  logic [1:0][127:0] head;
  logic [1:0]        pop_count;

  logic [6:0]        position;
  logic [7:0]        frame_count;
  logic [247:0]      pad_flags;
  logic [7:0]        pad_count;

  logic              header;
  logic              trailer;
  logic              data;
  logic              lower_pad;
  logic              upper_pad;

  frm_payload_queue #(
    .UNITS (QUEUE_UNITS)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .push_count (unit_count),
    .push_data  (unit_data),
    .pop_count  (pop_count),
    .head_valid (head_valid),
    .head       (head)
  );

  // Word type
  assign data = !header && !trailer;
  assign lower_pad = !head_valid[0];
  assign upper_pad = !head_valid[1];

  assign word_valid = !data || !upper_pad || buffer_low;

  always_comb begin
    if (header) begin
      word = {116'd0, modulation, INSTANCE_NUMBER, frame_count, MARKER};
    end else if (trailer) begin
      word = {pad_count, pad_flags};
    end else begin
      word[127:0] = lower_pad ? 128'd0 : head[0];
      word[255:128] = upper_pad ? 128'd0 : head[1];
    end
  end

  // Units leave the queue with their word
  always_comb begin
    pop_count = 2'd0;
    if (word_accept && data) begin
      pop_count = {!upper_pad, lower_pad != upper_pad};
    end
  end

  // Frame position and trailer contents. The word type is kept in flags of its own to keep
  // the position decode off the path into the frame buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 7'd0;
      header <= 1'b1;
      trailer <= 1'b0;
      frame_count <= 8'd0;
      pad_count <= 8'd0;
      credit_return <= 2'd0;
    end else begin
      credit_return <= pop_count;
      if (word_accept) begin
        position <= trailer ? 7'd0 : position + 7'd1;
        header <= trailer;
        trailer <= position == LAST_DATA_POSITION;
      end
      if (word_accept && trailer) begin
        frame_count <= frame_count + 8'd1;
        pad_count <= 8'd0;
      end
      if (word_accept && data) begin
        pad_count <= pad_count + {7'd0, lower_pad} + {7'd0, upper_pad};
      end
    end
  end

  // After 124 data words the flag of unit u has shifted down to bit u, so no clear is needed.
  always_ff @(posedge clk) begin
    if (word_accept && data) begin
      pad_flags <= {upper_pad, lower_pad, pad_flags[247:2]};
    end
  end

endmodule
