// Unit testbench of the back end (frm_interleaver with its assemblers, frame buffers and gearboxes)
// We drive the distributor side against credit, request symbols with the encoder's patterns,
// rebuild every active instance's frame stream from fec_data and check it word by word.
// Each answer is checked against the request seven edges earlier and against the filler rule.

`timescale 1ps/1ps

module backend_tb;

  parameter int INSTANCES   = 4;
  parameter int QUEUE_UNITS = 12;

  localparam int PERIOD_PS = 914;
  localparam int LATENCY = 7;
  localparam int SETTLE_EDGES = 20;
  localparam int MAX_EDGES = 8000;
  localparam logic [127:0] MARKER = 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0;

  logic                             clk = 1'b0;
  logic                             core_rst_n = 1'b0;
  logic [1:0]                       reset_sync = 2'b00;
  logic                             core_rst;
  logic                             restart = 1'b0;
  logic                             rst;
  logic [2:0]                       active_count;
  logic [INSTANCES-1:0][1:0]        unit_count;
  logic [INSTANCES-1:0][1:0][127:0] unit_data;
  logic [INSTANCES-1:0][1:0]        credit_return;
  logic                             fec_req;
  logic [479:0]                     fec_data;
  logic                             fec_valid;
  logic                             primed;
  logic                             underrun_event;

  frm_interleaver #(
    .INSTANCES   (INSTANCES),
    .QUEUE_UNITS (QUEUE_UNITS)
  ) dut (
    .clk            (clk),
    .core_rst       (core_rst),
    .rst            (rst),
    .scan_en        (1'b0),
    .active_count   (active_count),
    .unit_count     (unit_count),
    .unit_data      (unit_data),
    .credit_return  (credit_return),
    .fec_req        (fec_req),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .primed         (primed),
    .underrun_event (underrun_event)
  );

  always #(PERIOD_PS / 2) clk = ~clk;

  // Core reset synchronizer as at the top
  always @(posedge clk) begin
    reset_sync <= {reset_sync[0], core_rst_n};
  end

  assign core_rst = !reset_sync[1];
  assign rst = core_rst || restart;

  // Run settings
  int    mode;
  int    next_mode;
  string load;
  string pattern;
  int    restart_edge;
  int    core_reset_edge;
  int    overdrive_edge;
  int    edges;
  int    min_frames;
  int    seed;

  // History per edge, indexed by edge number since time zero
  bit    request_at [MAX_EDGES];
  bit    rst_at [MAX_EDGES];
  bit    core_rst_at [MAX_EDGES];
  int    mode_at [MAX_EDGES];
  bit    request_history [$];

  // Distributor model and frame parser, one per instance
  int             credit [4];
  int             queue_level [4];
  int             pushed [4];
  logic [127:0]   expected [4][$];
  logic [1023:0]  stream [4];
  int             stream_bits [4];
  int             position [4];
  int             frame_count [4];
  logic [247:0]   pad_flags [4];
  int             pad_count [4];
  int             frames_checked [4];
  int             payload_checked [4];
  int             pad_total [4];
  longint         sequence_number [4];

  int             errors;
  int             answer_mode;
  int             edge_index;
  int             release_edge;
  int             first_data_request;
  int             data_answers;
  int             filler_answers;
  logic [31:0]    random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int count_for(int modulation_gbps);
    return modulation_gbps / 100;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR edge %0d: %s", edge_index, message);
    end
  endtask

  // Encoder request patterns
  function automatic bit legal(int modulation_gbps, bit candidate);
    int window;
    int taken;
    window = (modulation_gbps == 400) ? 1 : (modulation_gbps == 300) ? 4 : 2;
    taken = int'(candidate);
    for (int k = 0; k < window - 1 && k < request_history.size(); k++) begin
      taken += request_history[request_history.size() - 1 - k];
    end
    return (modulation_gbps == 300) ? (taken <= 3) : (taken <= 1);
  endfunction

  function automatic bit next_request(int modulation_gbps);
    bit wanted;
    if (pattern == "random") begin
      wanted = (random_word() % 8) < 6;
    end else begin
      wanted = 1'b1;
    end
    if (overdrive_edge > 0 && edge_index + 1 >= overdrive_edge) begin
      return 1'b1;
    end
    return wanted && legal(modulation_gbps, 1'b1);
  endfunction

  function automatic int units_to_send(int available_credit);
    int wanted;
    if (load == "full") begin
      wanted = 2;
    end else if (load == "none") begin
      wanted = 0;
    end else if (load == "sparse") begin
      wanted = (random_word() % 4 == 0) ? 1 : 0;
    end else begin
      wanted = random_word() % 3;
    end
    return (wanted < available_credit) ? wanted : available_credit;
  endfunction

  // Frame checks
  task automatic reset_instances();
    for (int i = 0; i < 4; i++) begin
      credit[i] = QUEUE_UNITS;
      queue_level[i] = 0;
      pushed[i] = 0;
      expected[i].delete();
      stream[i] = '0;
      stream_bits[i] = 0;
      position[i] = 0;
      frame_count[i] = 0;
      pad_flags[i] = '0;
      pad_count[i] = 0;
    end
  endtask

  task automatic check_word(int i, logic [255:0] word);
    logic [127:0] unit;
    int           unit_index;
    if (position[i] == 0) begin
      if (word[127:0] != MARKER) begin
        fail($sformatf("instance %0d header marker %h", i, word[127:0]));
      end
      if (word[135:128] != 8'(frame_count[i])) begin
        fail($sformatf("instance %0d frame count %0d, expected %0d", i, word[135:128], frame_count[i] % 256));
      end
      if (word[137:136] != 2'(i)) begin
        fail($sformatf("instance %0d header instance number %0d", i, word[137:136]));
      end
      if (word[139:138] != 2'(count_for(answer_mode) - 2)) begin
        fail($sformatf("instance %0d header modulation %0d", i, word[139:138]));
      end
      if (word[255:140] != '0) begin
        fail($sformatf("instance %0d header reserved bits set", i));
      end
    end else if (position[i] <= 124) begin
      for (int half = 0; half < 2; half++) begin
        unit = word[128*half +: 128];
        unit_index = 2 * (position[i] - 1) + half;
        if (unit == '0) begin
          pad_flags[i][unit_index] = 1'b1;
          pad_count[i]++;
        end else if (half == 1 && word[127:0] == '0) begin
          fail($sformatf("instance %0d unit %0d: payload above a pad unit", i, unit_index));
        end else if (expected[i].size() == 0) begin
          fail($sformatf("instance %0d unit %0d: payload that was never sent", i, unit_index));
        end else begin
          if (unit != expected[i][0]) begin
            fail($sformatf("instance %0d unit %0d: %h, expected %h", i, unit_index, unit, expected[i][0]));
          end
          void'(expected[i].pop_front());
          payload_checked[i]++;
        end
      end
    end else begin
      if (word[247:0] != pad_flags[i]) begin
        fail($sformatf("instance %0d frame %0d pad flags differ", i, frame_count[i]));
      end
      if (word[255:248] != 8'(pad_count[i])) begin
        fail($sformatf("instance %0d frame %0d pad count %0d, expected %0d", i, frame_count[i], word[255:248], pad_count[i]));
      end
      if (load == "full" && pad_count[i] != 0) begin
        fail($sformatf("instance %0d frame %0d carries %0d pad units with payload queued", i, frame_count[i], pad_count[i]));
      end
      if (load == "none" && pad_count[i] != 248) begin
        fail($sformatf("instance %0d frame %0d carries payload without input", i, frame_count[i]));
      end
      pad_total[i] += pad_count[i];
      frames_checked[i]++;
      frame_count[i]++;
      pad_flags[i] = '0;
      pad_count[i] = 0;
    end
    position[i] = (position[i] == 125) ? 0 : position[i] + 1;
  endtask

  task automatic parse_answer(logic [479:0] symbols);
    int           x;
    int           take_bits;
    logic [239:0] take;
    x = count_for(answer_mode);
    take_bits = 480 / x;
    for (int i = 0; i < x; i++) begin
      take = '0;
      for (int b = 0; b < 48 / x; b++) begin
        take[10*b +: 10] = symbols[10*(b*x + i) +: 10];
      end
      stream[i] = stream[i] | (1024'(take) << stream_bits[i]);
      stream_bits[i] += take_bits;
      if (stream_bits[i] >= 256) begin
        check_word(i, stream[i][255:0]);
        stream[i] = stream[i] >> 256;
        stream_bits[i] -= 256;
      end
    end
  endtask

  // A word takes two units whenever two are queued, so a single unit leaves only alone
  task automatic check_queue(int i);
    int returned;
    returned = int'(credit_return[i]);
    if (returned == 1 && queue_level[i] != 1) begin
      fail($sformatf("instance %0d word took one unit of %0d queued", i, queue_level[i]));
    end
    if (returned > queue_level[i]) begin
      fail($sformatf("instance %0d returned %0d credits with %0d units queued", i, returned, queue_level[i]));
    end
    queue_level[i] += pushed[i] - returned;
    credit[i] += returned;
  endtask

  // Answer expected at the edge just passed
  task automatic check_outputs();
    int request_edge;
    bit answer;
    bit data;
    request_edge = edge_index - LATENCY;
    answer = request_edge >= 0 && request_at[request_edge] && !core_rst;
    for (int e = request_edge; answer && e <= edge_index; e++) begin
      answer = !core_rst_at[e];
    end
    data = answer && request_edge - SETTLE_EDGES >= 0;
    for (int e = request_edge - SETTLE_EDGES; data && e <= edge_index; e++) begin
      data = !rst_at[e];
    end

    if (fec_valid !== answer) begin
      fail($sformatf("fec_valid %b, expected %b for the request sampled at edge %0d", fec_valid, answer, request_edge));
    end
    if (!fec_valid && fec_data !== '0 && !(core_rst && !core_rst_at[edge_index])) begin
      fail("fec_data not zero without an answer");
    end
    if (underrun_event !== 1'b0) begin
      fail("underrun");
    end
    if (fec_valid && !data) begin
      filler_answers++;
      if (fec_data !== '0) begin
        fail($sformatf("answer to edge %0d is not filler", request_edge));
      end
    end
    if (fec_valid && data) begin
      data_answers++;
      if (first_data_request < 0) begin
        first_data_request = request_edge - release_edge + 1;
        if (first_data_request < SETTLE_EDGES + 3) begin
          fail($sformatf("data for the request at edge %0d after release", first_data_request));
        end
        if (request_at[release_edge + SETTLE_EDGES + 2] && first_data_request != SETTLE_EDGES + 3) begin
          fail($sformatf("first data for the request at edge %0d after release, expected %0d", first_data_request, SETTLE_EDGES + 3));
        end
      end
      answer_mode = mode_at[request_edge];
      parse_answer(fec_data);
    end
  endtask

  // Stimulus for the coming edge
  task automatic drive_inputs();
    int x;
    int units;
    int next_edge;
    next_edge = edge_index + 1;

    if (core_reset_edge > 0 && next_edge == core_reset_edge) begin
      core_rst_n = 1'b0;
    end
    if (core_reset_edge > 0 && next_edge == core_reset_edge + 5) begin
      core_rst_n = 1'b1;
    end
    if (next_edge == 6) begin
      core_rst_n = 1'b1;
    end

    restart = restart_edge > 0 && next_edge >= restart_edge && next_edge < restart_edge + 4;
    if (restart_edge > 0 && next_edge == restart_edge) begin
      mode = next_mode;
    end
    active_count = 3'(count_for(mode));
    mode_at[next_edge] = mode;

    rst_at[next_edge] = core_rst || restart;
    core_rst_at[next_edge] = core_rst;

    // The encoder keeps to the stricter ceiling around a change of modulation
    if (restart_edge > 0 && next_edge >= restart_edge - 20 && next_edge < restart_edge + 40) begin
      fec_req = next_request((mode < next_mode) ? mode : next_mode);
    end else begin
      fec_req = next_request(mode);
    end
    request_at[next_edge] = fec_req;
    request_history.push_back(fec_req);
    if (request_history.size() > 4) begin
      void'(request_history.pop_front());
    end

    x = count_for(mode);
    unit_count = '0;
    unit_data = '0;
    for (int i = 0; i < INSTANCES; i++) begin
      pushed[i] = 0;
      if (!rst_at[next_edge] && i < x) begin
        units = units_to_send(credit[i]);
        unit_count[i] = 2'(units);
        for (int u = 0; u < units; u++) begin
          sequence_number[i]++;
          unit_data[i][u] = {random_word(), random_word(), random_word(), 8'(8'hA0 + i), 24'(sequence_number[i])};
          expected[i].push_back(unit_data[i][u]);
        end
        credit[i] -= units;
        pushed[i] = units;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("mode=%d", mode)) mode = 400;
    if (!$value$plusargs("next_mode=%d", next_mode)) next_mode = mode;
    if (!$value$plusargs("load=%s", load)) load = "random";
    if (!$value$plusargs("pattern=%s", pattern)) pattern = "ceiling";
    if (!$value$plusargs("restart_edge=%d", restart_edge)) restart_edge = 0;
    if (!$value$plusargs("core_reset_edge=%d", core_reset_edge)) core_reset_edge = 0;
    if (!$value$plusargs("overdrive_edge=%d", overdrive_edge)) overdrive_edge = 0;
    if (!$value$plusargs("edges=%d", edges)) edges = 4000;
    if (!$value$plusargs("min_frames=%d", min_frames)) min_frames = 8;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'(seed) ^ 32'h9E37_79B9;
    errors = 0;
    release_edge = 6;
    first_data_request = -1;
    data_answers = 0;
    filler_answers = 0;
    fec_req = 1'b0;
    active_count = 3'(count_for(mode));
    unit_count = '0;
    unit_data = '0;
    for (int i = 0; i < 4; i++) begin
      frames_checked[i] = 0;
      payload_checked[i] = 0;
      pad_total[i] = 0;
      sequence_number[i] = 0;
    end
    reset_instances();
    if (count_for(mode) > INSTANCES || count_for(next_mode) > INSTANCES) begin
      $display("BENCH FAIL: %0dG needs more than %0d instances", (mode > next_mode) ? mode : next_mode, INSTANCES);
      $finish;
    end
    $display("backend_tb: INSTANCES=%0d mode=%0d next_mode=%0d load=%s pattern=%s restart_edge=%0d core_reset_edge=%0d overdrive_edge=%0d",
             INSTANCES, mode, next_mode, load, pattern, restart_edge, core_reset_edge, overdrive_edge);

    // Edge 0 is the first rising edge, edge 6 the first to sample core_rst_n high
    edge_index = -1;
    drive_inputs();
    for (int n = 0; n < edges; n++) begin
      @(negedge clk);
      edge_index = n;
      if (edge_index >= 2) begin
        check_outputs();
      end
      for (int i = 0; i < INSTANCES; i++) begin
        check_queue(i);
      end
      if (rst_at[edge_index]) begin
        reset_instances();
      end
      if (core_reset_edge > 0 && edge_index == core_reset_edge + 4) begin
        release_edge = edge_index + 1;
        first_data_request = -1;
      end
      drive_inputs();
    end

    // Summary
    if (first_data_request < 0) begin
      fail("no data answer since the last reset");
    end
    for (int i = 0; i < count_for(mode); i++) begin
      $display("instance %0d: %0d frames, %0d payload units, %0d pad units", i, frames_checked[i], payload_checked[i], pad_total[i]);
      if (frames_checked[i] < min_frames) begin
        fail($sformatf("instance %0d checked only %0d frames", i, frames_checked[i]));
      end
      if (load != "none" && payload_checked[i] == 0) begin
        fail($sformatf("instance %0d carried no payload", i));
      end
    end
    $display("answers: %0d data, %0d filler", data_answers, filler_answers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
