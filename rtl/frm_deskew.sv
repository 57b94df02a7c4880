// Core read side of the four lane buffers. While any lane is down we read and drop every
// word. Once all four are locked, each lane reads ahead on its own, commits the words it
// passes and rewinds to a marker of the target multiframe, and when all four hold one we
// read them in lockstep from there. Lockstep reads wait for a word on every lane and for
// the distributor's credit, and the markers are checked again at every frame start. The
// slot phase of each frame comes from an OMFI count that is checked against every frame.

module frm_deskew (
  input  logic              clk,
  input  logic              rst,

  input  logic [3:0]        lane_locked,

  // Lane buffer read sides
  input  logic [3:0]        rd_hold,
  input  logic [3:0]        rd_nonempty,
  output logic [3:0]        rd_issue,
  output logic [3:0]        rd_rewind,
  output logic [3:0]        rd_commit,
  input  logic [3:0][127:0] rd_data,
  input  logic [3:0]        rd_data_valid,

  // Aligned words in physical lane order
  output logic              out_valid,
  output logic [3:0][127:0] out_words,
  output logic [9:0]        out_position,
  output logic [4:0]        out_phase,

  // Read planning with the distributor
  output logic              lockstep_issue,
  output logic              plan_load,
  output logic              plan_advance,
  output logic [4:0]        plan_phase,
  input  logic              credit_ok,
  input  logic              plan_idle,

  output logic              aligned,
  output logic              deskew_error_event
);

  localparam int          READ_LATENCY  = 3;
  localparam logic [47:0] FAS           = 48'h14_14_14_6F_6F_6F;
  localparam logic [9:0]  LAST_POSITION = 10'd955;
  localparam logic [2:0]  PRIMED        = 3'd5;

  // Block (3, 0) carries the OMFI in byte 15
  localparam logic [9:0]  OMFI_POSITION = 10'd717;

  // Words read on the first marker's lane from that marker. Markers of another frame show
  // up on the other lanes only within the skew, read-ahead and backlog of a frame start, so
  // outside these windows a marker that is not of the target is taken for payload.
  localparam logic [9:0]  EARLY_WORDS   = 10'd128;
  localparam logic [9:0]  LATE_WORDS    = 10'd908;

  // A held lane reads on from its marker without freeing anything, so its reads count the
  // words it holds. The limit lets it wait for 48 words of skew, and a restart at the limit
  // frees its first word before the writer fills the 64.
  localparam logic [5:0]  HOLD_LIMIT    = 6'd53;

  // DISCARD after a deskew error, or after a hunt restart while a lane holds its marker,
  // lasts at least this long. A hunt frees its words only a cycle after they return, so it
  // starts with a gap of about five cycles in which nothing is freed, and a lane that comes
  // nearly full from a hold or from lockstep reads must first drain below that (about 0.25
  // words a cycle at the nominal clocks). A restart with every lane hunting keeps the single
  // cycle, because hunting lanes free what they pass and the next markers may be near.
  localparam logic [4:0]  DISCARD_CYCLES = 5'd31;

  typedef enum logic [1:0] {
    DISCARD,
    HUNT,
    ALIGNED
  } mode_t;

  // Overhead bytes arrive MSB first, so each sits bit-reversed in the lane word
  function automatic logic [7:0] line_byte(input logic [7:0] word_byte);
    for (int index = 0; index < 8; index++) begin
      line_byte[index] = word_byte[7 - index];
    end
  endfunction

  // Slot phase of the frame after the one whose OMFI is given, (12 x (omfi + 1)) mod 20
  function automatic logic [4:0] phase_after(input logic [4:0] omfi);
    case (omfi)
      5'd4, 5'd9, 5'd14, 5'd19, 5'd24, 5'd29:        phase_after = 5'd0;
      5'd0, 5'd5, 5'd10, 5'd15, 5'd20, 5'd25, 5'd30: phase_after = 5'd12;
      5'd1, 5'd6, 5'd11, 5'd16, 5'd21, 5'd26, 5'd31: phase_after = 5'd4;
      5'd2, 5'd7, 5'd12, 5'd17, 5'd22, 5'd27:        phase_after = 5'd16;
      default:                                       phase_after = 5'd8;
    endcase
  endfunction

  // (omfi + 1) mod 20, for omfi below 20
  function automatic logic [4:0] omfi_next(input logic [4:0] omfi);
    omfi_next = (omfi == 5'd19) ? 5'd0 : omfi + 5'd1;
  endfunction

  mode_t       mode;
  logic        lanes_ready;
  logic        marker_error;
  logic        error_seen;
  logic        squash;

  logic [3:0]  marker;
  logic [3:0]  arriving;
  logic [3:0]  arriving_marker;
  logic [7:0]  first_mfas;
  logic [1:0]  first_lane;
  logic [3:0]  back;
  logic [3:0]  back_marker;
  logic [3:0][7:0] back_mfas;
  logic [3:0]  back_target;
  logic [3:0]  back_stray;
  logic        back_first;
  logic        back_next;
  logic [3:0]  seeking;
  logic [3:0]  marker_back;
  logic [3:0]  found;
  logic [3:0]  hunt_issue;
  logic [3:0]  hold_issue;
  logic [3:0]  discard_issue;
  logic        hunt_entry;
  logic [4:0]  discard_count;
  logic        seeking_cycle;
  logic        entering;
  logic        leaving;
  logic        joining;

  logic [3:0]  held;
  logic        target_valid;
  logic        target_bump;
  logic [7:0]  target_mfas;
  logic [7:0]  passed_mfas;
  logic [4:0]  target_phase;
  logic        target_ready;
  logic        first_mismatch;
  logic        stray_marker;
  logic        next_missed;
  logic [1:0]  omfi_lane;
  logic [9:0]  omfi_count;
  logic        stray_window;
  logic        omfi_valid;
  logic        omfi_fault;
  logic [4:0]  omfi;
  logic [3:0][5:0] hold_words;
  logic        hold_over;
  logic        hunt_fault;
  logic        hunt_fault_seen;
  logic [2:0]  prime_step;
  logic        start_align;

  logic [9:0]  position;
  logic [7:0]  frame_mfas;
  logic [4:0]  frame_phase;
  logic [4:0]  next_omfi;
  logic [4:0]  next_phase;
  logic        omfi_check;
  logic        omfi_match;
  logic        omfi_miss;
  logic [4:0]  omfi_moved;

  logic [READ_LATENCY-1:0]       lock_valid;
  logic [READ_LATENCY-1:0][9:0]  lock_position;
  logic [READ_LATENCY-1:0][4:0]  lock_phase;
  logic        lock_back;
  logic        frame_start_back;
  logic        markers_good;

  assign lanes_ready = (&lane_locked) && !(|rd_hold);

  // Returned words. Lockstep and discard reads free their word at issue and are not looked
  // at here, nor are the reads of held lanes, and a rewind drops the word that arrives with
  // it, which was read past the marker.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      marker[k] = rd_data[k][47:0] == FAS;
    end
  end

  assign seeking = (mode == HUNT) ? ~held : 4'd0;
  assign arriving = (seeking_cycle && !lock_valid[READ_LATENCY-1]) ? rd_data_valid & ~found & ~held : 4'd0;
  assign arriving_marker = arriving & marker & seeking;

  always_comb begin
    first_mfas = line_byte(rd_data[3][55:48]);
    first_lane = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (arriving_marker[k]) begin
        first_mfas = line_byte(rd_data[k][55:48]);
        first_lane = 2'(k);
      end
    end
  end

  // We compare a word with the target as it arrives and decide on it in the next cycle,
  // so that rewind and commit leave registers. The target is the multiframe after the
  // first marker that the hunt reads. That frame cannot have gone by on any lane, so no
  // marker before it needs a second look. The target moves one on in the cycle after the
  // first marker, and markers that arrive meanwhile are of the first marker's frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      back <= 4'd0;
      back_target <= 4'd0;
    end else begin
      back <= arriving;
      for (int k = 0; k < 4; k++) begin
        back_target[k] <= arriving_marker[k] && target_valid && !target_bump
                       && (line_byte(rd_data[k][55:48]) == target_mfas);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      back_marker[k] <= marker[k];
      back_mfas[k] <= line_byte(rd_data[k][55:48]);
      back_stray[k] <= target_valid && stray_window && (2'(k) != omfi_lane)
                    && (line_byte(rd_data[k][55:48]) != target_mfas)
                    && (line_byte(rd_data[k][55:48]) != passed_mfas);
    end
    back_first <= !target_valid;
    back_next <= target_valid && arriving[omfi_lane] && (omfi_count == LAST_POSITION + 10'd1);
  end

  assign marker_back = back & back_marker & seeking;
  assign found = back_target & seeking;

  // Hunt entry and exit. Every lane rewinds in the first and in the last cycle of a hunt,
  // which drops the reads in flight, so discard reads may free their word at issue and
  // no read is freed twice. A word that would have been freed in the last cycle is read
  // again and dropped in DISCARD.
  always_ff @(posedge clk) begin
    if (rst) begin
      hunt_entry <= 1'b1;
    end else begin
      hunt_entry <= mode != HUNT;
    end
  end

  assign entering = (mode == HUNT) && hunt_entry;
  assign leaving = (mode == HUNT) && (!lanes_ready || error_seen || hunt_fault_seen || hold_over);
  assign seeking_cycle = (mode == HUNT) && !entering && !leaving;

  // When the last lanes find the target, the held lanes rewind with them to their markers
  assign joining = (|found) && (&(held | found));

  // A lockstep or discard read frees its word as it issues. The writer sees the freed word
  // only through the Gray crossing, several cycles after the macro read, and the earlier
  // commit keeps a lane with 48 words of skew clear of a full buffer.
  assign rd_rewind = found | (held & {4{joining}}) | {4{entering || leaving}};
  assign rd_commit = {4{lockstep_issue}} | discard_issue | (back & ~found & {4{!leaving}});

  // Read issue
  assign lockstep_issue = (mode == ALIGNED) && credit_ok && (&rd_nonempty);
  assign discard_issue = (mode == DISCARD) ? rd_nonempty : 4'd0;
  assign hunt_issue = seeking_cycle ? seeking & rd_nonempty & ~found : 4'd0;
  assign hold_issue = (seeking_cycle && !joining && !(&held)) ? held & rd_nonempty : 4'd0;
  assign rd_issue = {4{lockstep_issue}} | discard_issue | hunt_issue | hold_issue;

  // Hunt target
  always_ff @(posedge clk) begin
    if (rst || mode != HUNT) begin
      target_valid <= 1'b0;
      target_bump <= 1'b0;
      target_mfas <= 8'd0;
      passed_mfas <= 8'd0;
    end else begin
      if (!target_valid && (|arriving_marker)) begin
        target_valid <= 1'b1;
        target_bump <= 1'b1;
        target_mfas <= first_mfas;
        passed_mfas <= first_mfas;
      end
      if (target_bump) begin
        target_bump <= 1'b0;
        target_mfas <= target_mfas + 8'd1;
      end
    end
  end

  // The lane of the first marker reads on through its frame and picks up the OMFI on the
  // way, which gives the slot phase of the target long before any lane holds it. Its count
  // also opens and closes the windows for stray markers.
  always_ff @(posedge clk) begin
    if (rst || mode == DISCARD) begin
      omfi_lane <= 2'd0;
    end else if (mode == HUNT && !target_valid && (|arriving_marker)) begin
      omfi_lane <= first_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || mode != HUNT) begin
      omfi_count <= 10'd0;
      stray_window <= 1'b1;
      omfi_valid <= 1'b0;
      omfi_fault <= 1'b0;
      target_ready <= 1'b0;
    end else begin
      if (!target_valid && (|arriving_marker)) begin
        omfi_count <= 10'd1;
      end else if (target_valid && arriving[omfi_lane]) begin
        omfi_count <= omfi_count + 10'd1;
        if (omfi_count == EARLY_WORDS - 10'd1) begin
          stray_window <= 1'b0;
        end
        if (omfi_count == LATE_WORDS - 10'd1) begin
          stray_window <= 1'b1;
        end
        if (omfi_count == OMFI_POSITION) begin
          omfi_valid <= 1'b1;
        end
      end
      omfi_fault <= omfi_valid && (omfi >= 5'd20);
      target_ready <= omfi_valid && (omfi < 5'd20);
    end
  end

  always_ff @(posedge clk) begin
    if (!omfi_valid) begin
      omfi <= 5'(line_byte(rd_data[omfi_lane][127:120]));
    end
    target_phase <= phase_after(omfi);
  end

  // Markers of the first cycle must agree. The first marker's lane must meet the target
  // exactly one frame on, and every other lane's marker in a window must be of the target
  // or of the frame before it. Any other means a wrong target (a bad first marker), which
  // no lane might ever reach.
  always_comb begin
    first_mismatch = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (marker_back[k] && back_first && back_mfas[k] != target_mfas) begin
        first_mismatch = 1'b1;
      end
    end
  end

  assign stray_marker = |(marker_back & back_stray);
  assign next_missed = back_next && !back_target[omfi_lane];

  // Words held past each marker
  always_ff @(posedge clk) begin
    if (rst || mode != HUNT) begin
      held <= 4'd0;
      hold_words <= '0;
    end else begin
      held <= held | found;
      for (int k = 0; k < 4; k++) begin
        if (hold_issue[k]) begin
          hold_words[k] <= hold_words[k] + 6'd1;
        end
      end
    end
  end

  always_comb begin
    hold_over = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (hold_words[k] == HOLD_LIMIT) begin
        hold_over = 1'b1;
      end
    end
  end

  // Lanes that disagree on the multiframe restart the hunt, and so does a hold past the
  // skew. The hold limit acts in the cycle it is reached, because every cycle there is
  // another word in the held lane.
  assign hunt_fault = (mode == HUNT) && (first_mismatch || stray_marker || next_missed || omfi_fault);

  always_ff @(posedge clk) begin
    if (rst) begin
      hunt_fault_seen <= 1'b0;
    end else begin
      hunt_fault_seen <= hunt_fault;
    end
  end

  // The distributor loads its slot walker once the target is known and steps it three
  // times, so its window holds the first three reads of the frame before the lanes settle.
  always_ff @(posedge clk) begin
    if (rst || mode != HUNT) begin
      prime_step <= 3'd0;
    end else if (prime_step != 3'd0 || (target_ready && plan_idle)) begin
      if (prime_step != PRIMED) begin
        prime_step <= prime_step + 3'd1;
      end
    end
  end

  assign plan_load = prime_step == 3'd1;
  assign plan_advance = (prime_step >= 3'd2) && (prime_step <= 3'd4);
  assign plan_phase = (mode == ALIGNED) ? next_phase : target_phase;

  assign start_align = (mode == HUNT) && (&held) && (prime_step == PRIMED) && !hunt_fault_seen;

  // Mode
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= DISCARD;
    end else if (!lanes_ready || error_seen || hunt_fault_seen || (mode == HUNT && hold_over)) begin
      mode <= DISCARD;
    end else if (mode == DISCARD && discard_count == DISCARD_CYCLES) begin
      mode <= HUNT;
    end else if (start_align) begin
      mode <= ALIGNED;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_count <= DISCARD_CYCLES;
    end else if (error_seen || (mode == HUNT && (hold_over || (hunt_fault_seen && (|held))))) begin
      discard_count <= 5'd0;
    end else if (discard_count != DISCARD_CYCLES) begin
      discard_count <= discard_count + 5'd1;
    end
  end

  assign aligned = mode == ALIGNED;

  // Frame position of the next lockstep read
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 10'd0;
      frame_mfas <= 8'd0;
      frame_phase <= 5'd0;
    end else if (start_align) begin
      position <= 10'd0;
      frame_mfas <= target_mfas;
      frame_phase <= target_phase;
    end else if (lockstep_issue) begin
      if (position == LAST_POSITION) begin
        position <= 10'd0;
        frame_mfas <= frame_mfas + 8'd1;
        frame_phase <= next_phase;
      end else begin
        position <= position + 10'd1;
      end
    end
  end

  // OMFI count of the next frame. In ALIGNED the omfi register follows the OMFI lane, so
  // it holds the OMFI of the frame a cycle after its word is delivered, more than 200 reads
  // before the walker and the frame position take the next phase. Two wrong OMFI in a row
  // that count on from each other move the count, so a single bit error moves nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      omfi_check <= 1'b0;
    end else begin
      omfi_check <= out_valid && (out_position == OMFI_POSITION);
    end
  end

  assign omfi_match = omfi_next(omfi) == next_omfi;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_omfi <= 5'd0;
      omfi_miss <= 1'b0;
      omfi_moved <= 5'd0;
    end else if (start_align) begin
      next_omfi <= omfi_next(omfi_next(omfi));
      omfi_miss <= 1'b0;
    end else if (lockstep_issue && position == LAST_POSITION) begin
      next_omfi <= omfi_next(next_omfi);
    end else if (omfi_check) begin
      if (omfi >= 5'd20 || omfi_match) begin
        omfi_miss <= 1'b0;
      end else if (omfi_miss && omfi == omfi_moved) begin
        next_omfi <= omfi_next(omfi);
        omfi_miss <= 1'b0;
      end else begin
        omfi_miss <= 1'b1;
      end
      omfi_moved <= omfi_next(omfi);
    end
  end

  // Phase of the next frame
  always_comb begin
    case (next_omfi)
      5'd0, 5'd5, 5'd10, 5'd15: next_phase = 5'd0;
      5'd1, 5'd6, 5'd11, 5'd16: next_phase = 5'd12;
      5'd2, 5'd7, 5'd12, 5'd17: next_phase = 5'd4;
      5'd3, 5'd8, 5'd13, 5'd18: next_phase = 5'd16;
      default:                  next_phase = 5'd8;
    endcase
  end

  // Lockstep reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_valid <= '0;
      lock_position <= '0;
      lock_phase <= '0;
    end else begin
      lock_valid <= {lock_valid[READ_LATENCY-2:0], lockstep_issue};
      lock_position <= {lock_position[READ_LATENCY-2:0], position};
      lock_phase <= {lock_phase[READ_LATENCY-2:0], frame_phase};
    end
  end

  // A read that lost a lane to a buffer reset is cancelled like a squashed one.
  assign lock_back = lock_valid[READ_LATENCY-1] && (&rd_data_valid);

  // Frame start check
  always_comb begin
    markers_good = &marker;
    for (int k = 0; k < 4; k++) begin
      if (line_byte(rd_data[k][55:48]) != frame_mfas) begin
        markers_good = 1'b0;
      end
    end
  end

  assign frame_start_back = lock_valid[READ_LATENCY-1] && (lock_position[READ_LATENCY-1] == 10'd0);
  assign marker_error = frame_start_back && lock_back && !markers_good && !squash && !error_seen;

  // Reads issued behind a failed frame start are already on their way. We drop them at
  // the output, so the failed frame delivers nothing and the distributor refunds them.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_seen <= 1'b0;
      squash <= 1'b0;
    end else begin
      error_seen <= marker_error;
      if (error_seen) begin
        squash <= 1'b1;
      end else if (start_align) begin
        squash <= 1'b0;
      end
    end
  end

  assign deskew_error_event = error_seen;

  // Output
  assign out_valid = lock_back && !squash && !error_seen;
  assign out_words = rd_data;
  assign out_position = lock_position[READ_LATENCY-1];
  assign out_phase = lock_phase[READ_LATENCY-1];

  // A rewind never frees a word in the same cycle, so the buffer may load its issue
  // pointer straight from the commit pointer.
  always @(posedge clk) begin
    if (!rst) begin
      assert ((rd_rewind & rd_commit) == 4'd0);
    end
  end

endmodule
