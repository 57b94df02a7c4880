// Gearbox of one instance: a window of four frame-buffer words and the byte take of each request.
// A request claims its bytes four edges before it extracts them, and the window refills
// against the claim pointer, so a freed word is already being read back while the older
// requests still drain the window. The extraction selects the two words that hold the take
// and a second stage shifts it down by the registered byte offset.

module frm_gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic [4:0]   take_bytes,
  input  logic         claim,
  input  logic         extract,

  output logic         read_request,
  input  logic         read_accept,
  input  logic [255:0] read_data,
  input  logic         read_valid,

  output logic [239:0] take,
  output logic         underrun
);

  logic [7:0]   claim_pointer;
  logic [7:0]   read_pointer;
  logic [2:0]   issued;
  logic [2:0]   loaded;
  logic [2:0]   words_in_use;
  logic [7:0]   available;
  logic         short;

  logic [255:0] window [4];
  logic [1:0]   upper_index;
  logic [255:0] lower_word;
  logic [231:0] upper_word;
  logic [4:0]   byte_offset;

  // Refill against the claim pointer. A count of 5 to 7 means that an overrun request
  // claimed past the issued words, and the refill must go on.
  assign words_in_use = issued - claim_pointer[7:5];
  assign read_request = words_in_use != 3'd4;

  // Bytes in the window at extraction
  assign available = {loaded, 5'd0} - read_pointer;
  assign short = (available < {3'd0, take_bytes}) || (available > 8'd128);

  // Residue loops and word counts
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_pointer <= 8'd0;
      read_pointer <= 8'd0;
      issued <= 3'd0;
      loaded <= 3'd0;
      underrun <= 1'b0;
    end else begin
      if (claim) begin
        claim_pointer <= claim_pointer + {3'd0, take_bytes};
      end
      if (extract) begin
        read_pointer <= read_pointer + {3'd0, take_bytes};
      end
      if (read_accept) begin
        issued <= issued + 3'd1;
      end
      if (read_valid) begin
        loaded <= loaded + 3'd1;
      end
      underrun <= extract && short;
    end
  end

  // A refill issued on the edge after a claim frees its word lands four edges later, on
  // the edge that extracts that claim, so the extraction still sees the old word.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      window[loaded[1:0]] <= read_data;
    end
  end

  // Word select
  assign upper_index = read_pointer[6:5] + 2'd1;

  always_ff @(posedge clk) begin
    lower_word <= window[read_pointer[6:5]];
    upper_word <= window[upper_index][231:0];
    byte_offset <= read_pointer[4:0];
  end

  // Byte shift
  always_ff @(posedge clk) begin
    take <= 240'({upper_word, lower_word} >> {byte_offset, 3'd0});
  end

endmodule
