// Instance frame buffer: a 64-word ring in one single-port macro, writes and reads in alternate slots.

// The assembler pads only into an empty buffer. Every word kept below the watermark at
// the request ceiling is space lost to a request pause, and the lanes slip when a pause
// runs longer than the buffers can take in. Pad arrives at 128 bits a cycle, above the
// ceiling's 120, so the gearbox window never waits for it.
module frm_frame_buffer #(
  parameter int LOW_WATERMARK = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         write_slot,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         write_accept,
  output logic         low,

  input  logic         read_request,
  output logic         read_accept,
  output logic [255:0] read_data,
  output logic         read_valid
);

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored;
  logic         full;
  logic         empty;
  logic         full_next;
  logic         empty_next;
  logic         low_next;

  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;
  logic         read_pending;

  // Slot arbitration
  assign write_accept = write_slot && write_valid && !full;
  assign read_accept = !write_slot && read_request && !empty;

  // Fill flags, compared on the registered level so that the accept only selects
  always_comb begin
    full_next = full;
    empty_next = empty;
    low_next = low;
    if (write_accept) begin
      full_next = stored == 7'd63;
      empty_next = 1'b0;
      low_next = stored + 7'd1 < 7'(LOW_WATERMARK);
    end
    if (read_accept) begin
      full_next = 1'b0;
      empty_next = stored == 7'd1;
      low_next = stored <= 7'(LOW_WATERMARK);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      full <= 1'b0;
      empty <= 1'b1;
      low <= 1'b1;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 6'd1;
        stored <= stored + 7'd1;
      end
      if (read_accept) begin
        read_pointer <= read_pointer + 6'd1;
        stored <= stored - 7'd1;
      end
      full <= full_next;
      empty <= empty_next;
      low <= low_next;
    end
  end

  // Macro inputs, registered next to the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
    end else begin
      ram_enable <= write_accept || read_accept;
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= write_slot;
    ram_address <= write_slot ? write_pointer : read_pointer;
    ram_write_data <= write_data;
  end

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (ram_read_data)
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= ram_enable && !ram_write;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= ram_read_data;
  end

endmodule
