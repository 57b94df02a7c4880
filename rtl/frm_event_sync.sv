// Single-cycle event crossing through a toggle
module frm_event_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_mask,
  output logic dst_event
);

  logic event_toggle;
  logic toggle_sync_meta;
  logic toggle_sync;
  logic toggle_delayed;
  logic toggle_last;

  // Source toggle
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      event_toggle <= 1'b0;
    end else if (src_event) begin
      event_toggle <= ~event_toggle;
    end
  end

  // Destination edge detect
  always_ff @(posedge dst_clk) begin
    toggle_sync_meta <= event_toggle;
    toggle_sync <= toggle_sync_meta;
    toggle_delayed <= toggle_sync;
    toggle_last <= toggle_delayed;
  end

  // A source reset clears the toggle, which would look like an event. The
  // destination masks events while it sees that reset, and we compare one stage
  // late so that the mask is up before the cleared toggle can arrive.
  assign dst_event = (toggle_delayed ^ toggle_last) & ~dst_mask;

endmodule
