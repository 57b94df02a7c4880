--- a/model/frm_model.sv
+++ b/model/frm_model.sv
@@ -40,7 +40,11 @@
   localparam logic [11:0] REG_LOSS_COUNT0 = 12'h060;
   localparam logic [11:0] REG_DESKEW_ERRORS = 12'h070;
   localparam logic [11:0] REG_COUNTER_CLEAR = 12'h074;
-  localparam logic [31:0] ID_VALUE = 32'h4652_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4652_4D02;
+
+  // STICKY fields of the metal revision
+  localparam logic [31:0] STICKY_CONFIG_ERROR = 32'h0000_1000;
+  localparam logic [31:0] STICKY_FIELDS = 32'h0000_1FF3;
 
   // Response status
   localparam logic [7:0] STATUS_OK = 8'd0;
--- a/tb/frm_cfg_master.sv
+++ b/tb/frm_cfg_master.sv
@@ -302,6 +302,88 @@
       fail($sformatf("second response %h %h", response[0], response[1]));
   endtask
 
+  // Requests offered back to back
+  // Each command waits with valid high while the previous response is out, so it moves at
+  // the first edge that the design allows. Response stalls follow stall_rate.
+  task automatic back_to_back(input logic [1:0] opcodes [$], input logic [11:0] addresses [$],
+                              input logic [31:0] values [$], output logic [7:0] statuses [$],
+                              output logic [31:0] data [$]);
+    logic [31:0] headers [$];
+    logic [31:0] words [$];
+    int word_request [$];
+    bit word_header [$];
+    logic [31:0] response [$];
+    int sent = 0;
+    int waited = 0;
+    int request;
+    bit moved;
+    bit taken;
+
+    foreach (opcodes[n]) begin
+      headers.push_back({opcodes[n], 6'(tag_counter % 64), 12'd0, addresses[n]});
+      tag_counter++;
+      words.push_back(headers[n]);
+      word_request.push_back(n);
+      word_header.push_back(1);
+      if (opcodes[n] == 2'd1) begin
+        words.push_back(values[n]);
+        word_request.push_back(n);
+        word_header.push_back(0);
+      end
+    end
+    statuses.delete();
+    data.delete();
+
+    @(negedge core_clk);
+    busy = 1;
+    cfg_req_valid = 1'b1;
+    cfg_req_data = words[0];
+    while (response.size() < 2 * headers.size()) begin
+      moved = cfg_req_valid && cfg_req_ready === 1'b1;
+      cfg_rsp_ready = !stall();
+      taken = cfg_rsp_ready && cfg_rsp_valid === 1'b1;
+      if (taken)
+        response.push_back(cfg_rsp_data);
+      request = moved ? word_request[sent] : 0;
+      if (moved && word_header[sent] && response.size() < 2 * request)
+        fail($sformatf("command %h moved with %0d response words of the earlier requests out", words[sent],
+                       2 * request - response.size()));
+      waited++;
+      if (waited > 400 * headers.size()) begin
+        fail($sformatf("back-to-back requests: %0d of %0d words sent, %0d responses", sent, words.size(),
+                       response.size()));
+        break;
+      end
+      @(negedge core_clk);
+      if (moved) begin
+        last_request_edge = edge_count;
+        if (!word_header[sent] && headers[request][11:2] == REG_RESTART[11:2] && words[sent][0]) begin
+          restart_writes++;
+          restart_write_edge = edge_count;
+        end
+        sent++;
+        cfg_req_valid = sent < words.size();
+        if (sent < words.size())
+          cfg_req_data = words[sent];
+      end
+    end
+    cfg_req_valid = 1'b0;
+    cfg_rsp_ready = 1'b1;
+    busy = 0;
+
+    foreach (headers[n]) begin
+      if (2 * n + 1 >= response.size())
+        break;
+      statuses.push_back(response[2 * n][23:16]);
+      data.push_back(response[2 * n + 1]);
+      if (response[2 * n][31:30] != headers[n][31:30] || response[2 * n][29:24] != headers[n][29:24] ||
+          response[2 * n][15:12] != 4'd0 || response[2 * n][11:0] != headers[n][11:0])
+        fail($sformatf("response header %h to back-to-back request %h", response[2 * n], headers[n]));
+      if (statuses[n] != STATUS_OK && data[n] != 32'd0)
+        fail($sformatf("error response to back-to-back request %h carries data %h", headers[n], data[n]));
+    end
+  endtask
+
   // Core reset asserted in the cycle that offers a write
   // Words may move up to edge A + 1. The master then drops the cut-off write, as after any
   // core reset, and holds a fresh read through the reset; it must move at edge 4 after release.
--- a/tb/frm_bench_runs.svh
+++ b/tb/frm_bench_runs.svh
@@ -19,6 +19,50 @@
     u_cfg.expect_read(REG_STICKY, sticky, sticky_mask, "STICKY");
   endtask
 
+  // Configuration error flag
+  task automatic expect_config_error(bit expected, string when);
+    logic [31:0] data;
+    u_cfg.read(REG_STICKY, data);
+    if (data[12] !== expected)
+      fail($sformatf("STICKY[12] is %b %s, expected %b (STICKY %h)", data[12], when, expected, data));
+  endtask
+
+  task automatic expect_sticky_write(logic [31:0] value, logic [31:0] expected, string when);
+    logic [31:0] after;
+    u_cfg.write(REG_STICKY, value, after);
+    if ((after & STICKY_FIELDS) !== expected)
+      fail($sformatf("STICKY[12] check %s: write of %h to STICKY returns %h, expected %h (mask %h)", when, value,
+                     after, expected, STICKY_FIELDS));
+  endtask
+
+  // One error request between two clears of STICKY[12]
+  task automatic config_error_trial(logic [1:0] opcode, logic [11:0] address, logic [31:0] value,
+                                    logic [7:0] status, string name);
+    expect_sticky_write(STICKY_CONFIG_ERROR, 32'd0, $sformatf("before the %s", name));
+    u_cfg.expect_status(opcode, address, value, status, name);
+    u_cfg.expect_read(REG_STICKY, STICKY_CONFIG_ERROR, 32'hFFFF_FFFF, $sformatf("STICKY[12] after the %s", name));
+  endtask
+
+  // Requests offered back to back, with their statuses and the words that matter
+  task automatic expect_back_to_back(logic [1:0] opcodes [$], logic [11:0] addresses [$], logic [31:0] values [$],
+                                     logic [7:0] expected_statuses [$], logic [31:0] expected_data [$],
+                                     logic [31:0] data_masks [$], string name);
+    logic [7:0] statuses [$];
+    logic [31:0] data [$];
+    u_cfg.back_to_back(opcodes, addresses, values, statuses, data);
+    if (statuses.size() != opcodes.size()) begin
+      fail($sformatf("%s: %0d of %0d back-to-back requests answered", name, statuses.size(), opcodes.size()));
+      return;
+    end
+    foreach (statuses[n]) begin
+      if (statuses[n] !== expected_statuses[n])
+        fail($sformatf("%s, request %0d: status %0d, expected %0d", name, n, statuses[n], expected_statuses[n]));
+      if ((data[n] & data_masks[n]) !== (expected_data[n] & data_masks[n]))
+        fail($sformatf("%s, request %0d: word 1 %h, expected %h (mask %h)", name, n, data[n], expected_data[n],
+                       data_masks[n]));
+    end
+  endtask
+
   task automatic expect_clean(int modulation, longint units);
     expect_running(modulation);
     expect_faults(no_faults, no_faults, 0, 0, 32'hFFFF_FFFF);
@@ -207,8 +251,11 @@
     enter(modulation, default_slot_map(instances_built), 8'hE4, ceiling_rate(modulation));
     wait_aligned(6000, "after start");
     wait_core(1500);
+    u_cfg.expect_status(2'd1, REG_STATUS, 32'hFFFF_FFFF, STATUS_READ_ONLY, "write of STATUS");
+    expect_config_error(1, "before the core reset");
     u_cfg.reset_during_write(REG_SLOT_MAP0, 32'h0000_0001, 12);
     u_cfg.expect_read(REG_SLOT_MAP0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SLOT_MAP0 after core reset");
+    expect_config_error(0, "after the core reset");
     wait_aligned(6000, "after the core reset");
     wait_core(1500);
     expect_clean(modulation, 3000);
@@ -344,6 +391,7 @@
     enter(modulation, default_slot_map(instances_built), 8'hE4, ceiling_rate(modulation));
     wait_aligned(6000, "after start");
     wait_core(1000);
+    u_cfg.expect_status(2'd1, 12'h0FC, 32'd1, STATUS_UNKNOWN_ADDRESS, "write of 0x0FC");
 
     // Between restarts the write pointers move by 1,912 words less the handshake, about
     // 20 short of a multiple of 128, so six restarts meet the pointers at spread phases.
@@ -354,6 +402,8 @@
       marker += 2 * FRAME_WORDS;
     end
     wait_core(500);
+    u_cfg.expect_read(REG_STICKY, STICKY_CONFIG_ERROR, 32'hFFFF_FFFF, "STICKY[12] after six restarts");
+    write_check(REG_STICKY, STICKY_CONFIG_ERROR, 32'd0, "STICKY");
     expect_clean(modulation, 3000);
 
     change(MOD_200G, burst_slot_map(10), 8'h4E, 460, 0);
@@ -406,7 +456,22 @@
     u_cfg.expect_status(2'd1, REG_LOSS_COUNT0 + 12'hC, 32'h1, STATUS_READ_ONLY, "write of LOSS_COUNT_3");
     u_cfg.expect_status(2'd1, REG_DESKEW_ERRORS, 32'h1, STATUS_READ_ONLY, "write of DESKEW_ERRORS");
     u_cfg.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
-    expect_faults(no_faults, no_faults, 0, 0, 32'hFFFF_FFFF);
+    expect_faults(no_faults, no_faults, 0, STICKY_CONFIG_ERROR, 32'hFFFF_FFFF);
+
+    // STICKY[12] from each kind of error
+    config_error_trial(2'd0, 12'h0FC, 32'd0, STATUS_UNKNOWN_ADDRESS, "read of 0x0FC");
+    config_error_trial(2'd1, 12'h048, 32'd5, STATUS_UNKNOWN_ADDRESS, "write of 0x048");
+    config_error_trial(2'd1, 12'hFFC, STICKY_CONFIG_ERROR, STATUS_UNKNOWN_ADDRESS, "write of 0xFFC");
+    config_error_trial(2'd2, REG_ID, 32'd0, STATUS_RESERVED_OPCODE, "opcode 2");
+    config_error_trial(2'd3, REG_STICKY, 32'd0, STATUS_RESERVED_OPCODE, "opcode 3 to STICKY");
+    config_error_trial(2'd1, REG_ID, 32'd0, STATUS_READ_ONLY, "write of ID");
+    config_error_trial(2'd1, REG_STATUS, 32'hFFFF_FFFF, STATUS_READ_ONLY, "write of STATUS");
+    config_error_trial(2'd1, REG_DESKEW_ERRORS, STICKY_CONFIG_ERROR, STATUS_READ_ONLY, "write of DESKEW_ERRORS");
+
+    // A write of 0 to bit 12 leaves it, a write of 1 clears it
+    expect_sticky_write(32'hFFFF_EFFF, STICKY_CONFIG_ERROR, "with bit 12 at 0");
+    expect_sticky_write(STICKY_CONFIG_ERROR, 32'd0, "with bit 12 at 1");
+    u_cfg.expect_read(REG_STICKY, 32'd0, 32'hFFFF_FFFF, "STICKY[12] after its clear");
 
     // Unsupported modulation codes leave CONTROL as it is
     write_check(REG_CONTROL, 32'd3, modulation, "CONTROL");
@@ -429,6 +494,9 @@
     write_check(REG_SLOT_MAP2, 32'hFFFF_A5A5, 32'h0000_A5A5, "SLOT_MAP2");
     write_check(REG_SLOT_MAP2, {16'd0, slot_map[79:64]}, {16'd0, slot_map[79:64]}, "SLOT_MAP2");
     write_check(REG_RESTART, 32'h0, 32'h0, "RESTART");
+    write_check(REG_COUNTER_CLEAR, 32'h0, 32'h0, "COUNTER_CLEAR");
+    write_check(REG_STICKY, 32'hFFFF_EFFF, 32'h0, "STICKY");
+    u_cfg.expect_read(REG_STICKY, 32'd0, 32'hFFFF_FFFF, "STICKY[12] after requests with status 0");
     write_check(REG_STICKY, 32'hFFFF_FFFF, 32'h0, "STICKY");
 
     // Command offered early, and response stalls
@@ -438,6 +506,40 @@
       u_cfg.expect_read(REG_LANE_MAP, 32'hE4, 32'hFFFF_FFFF, "LANE_MAP under response stalls");
     u_cfg.stall_rate = 0;
 
+    // STICKY[12] with requests back to back
+    expect_back_to_back('{2'd0, 2'd1, 2'd0}, '{REG_ID, REG_CONTROL, REG_STICKY}, '{0, modulation, 0},
+                        '{STATUS_OK, STATUS_OK, STATUS_OK}, '{ID_VALUE, modulation, 0},
+                        '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF}, "STICKY[12] after a read and a write");
+    expect_back_to_back('{2'd0, 2'd0}, '{12'h0FC, REG_STICKY}, '{0, 0}, '{STATUS_UNKNOWN_ADDRESS, STATUS_OK},
+                        '{0, STICKY_CONFIG_ERROR}, '{32'hFFFF_FFFF, 32'hFFFF_FFFF},
+                        "STICKY[12] read at once after a read of 0x0FC");
+    expect_back_to_back('{2'd1, 2'd0}, '{REG_STICKY, REG_STICKY}, '{STICKY_CONFIG_ERROR, 0}, '{STATUS_OK, STATUS_OK},
+                        '{0, 0}, '{32'hFFFF_FFFF, 32'hFFFF_FFFF}, "STICKY[12] cleared and read at once");
+    expect_back_to_back('{2'd2, 2'd1, 2'd3, 2'd0}, '{REG_STICKY, REG_INFO, REG_CONTROL, REG_STICKY},
+                        '{0, 0, 0, 0}, '{STATUS_RESERVED_OPCODE, STATUS_READ_ONLY, STATUS_RESERVED_OPCODE, STATUS_OK},
+                        '{0, 0, 0, STICKY_CONFIG_ERROR}, '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF},
+                        "STICKY[12] read at once after three errors");
+    expect_back_to_back('{2'd1, 2'd1, 2'd0}, '{REG_STICKY, REG_SLIP_COUNT0, REG_STICKY}, '{32'hFFFF_EFFF, 1, 0},
+                        '{STATUS_OK, STATUS_READ_ONLY, STATUS_OK}, '{STICKY_CONFIG_ERROR, 0, STICKY_CONFIG_ERROR},
+                        '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF},
+                        "STICKY[12] kept by a write of 0 and set again");
+    expect_back_to_back('{2'd0, 2'd1, 2'd1, 2'd0}, '{12'h0FC, REG_STICKY, REG_STICKY, REG_STICKY},
+                        '{0, STICKY_CONFIG_ERROR, 32'hFFFF_EFFF, 0},
+                        '{STATUS_UNKNOWN_ADDRESS, STATUS_OK, STATUS_OK, STATUS_OK}, '{0, 0, 0, 0},
+                        '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF},
+                        "STICKY[12] cleared at once after an error");
+    u_cfg.stall_rate = 600;
+    expect_back_to_back('{2'd1, 2'd1, 2'd0}, '{REG_INFO, REG_STICKY, REG_STICKY}, '{0, STICKY_CONFIG_ERROR, 0},
+                        '{STATUS_READ_ONLY, STATUS_OK, STATUS_OK}, '{0, 0, 0},
+                        '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF}, "STICKY[12] under response stalls");
+    expect_back_to_back('{2'd3, 2'd0, 2'd1}, '{REG_ID, REG_STICKY, REG_STICKY}, '{0, 0, STICKY_CONFIG_ERROR},
+                        '{STATUS_RESERVED_OPCODE, STATUS_OK, STATUS_OK}, '{0, STICKY_CONFIG_ERROR, 0},
+                        '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF}, "STICKY[12] under response stalls");
+    u_cfg.stall_rate = 0;
+
+    // STICKY[12] is set here and must survive the two restarts and the clears of bit 0 below
+    u_cfg.expect_status(2'd1, REG_INFO, 32'd0, STATUS_READ_ONLY, "write of INFO");
+
     // A sticky bit set in the cycle that clears it stays set
     wait_payload(6000);
     change(MOD_200G, burst_slot_map(10), 8'hE4, 500, 0);
@@ -453,6 +555,8 @@
       wait_core(trial % 3);
       u_cfg.write(REG_STICKY, 32'h1, after);
       set_seen |= after[0];
+      if (after[12] !== 1'b1)
+        fail($sformatf("STICKY[12] is 0 after a write of 1 to bit 0 alone: STICKY %h", after));
     end
     if (!set_seen)
       fail("STICKY writes of 1 during underruns never returned the underrun bit set");
@@ -463,6 +567,10 @@
     u_cfg.write(REG_RESTART, 32'd1, after);
     wait_stream_start(100);
     wait_core(50);
+    expect_config_error(1, "after two restarts");
+    u_cfg.write(REG_STICKY, STICKY_CONFIG_ERROR, after);
+    if (after[12] !== 1'b0)
+      fail($sformatf("STICKY[12] not cleared by a write of 1 after the restarts: STICKY %h", after));
     write_check(REG_STICKY, 32'h1, 32'h0, "STICKY");
     u_cfg.expect_read(REG_STICKY, 32'd0, 32'hFFFF_FFFF, "STICKY after clear");
 
@@ -527,6 +635,13 @@
     if (data < 2)
       fail($sformatf("%0d deskew errors for two rounds of missing markers", data));
 
+    // STICKY[12] beside the fault flags, each cleared alone
+    u_cfg.expect_status(2'd1, REG_LOSS_COUNT0, 32'h1, STATUS_READ_ONLY, "write of LOSS_COUNT_0");
+    u_cfg.expect_read(REG_STICKY, 32'h0000_1F02, STICKY_FIELDS, "STICKY[12] with the fault flags");
+    expect_sticky_write(STICKY_CONFIG_ERROR, 32'h0000_0F02, "clearing bit 12 alone");
+    u_cfg.expect_status(2'd2, REG_LOSS_COUNT0, 32'h0, STATUS_RESERVED_OPCODE, "opcode 2");
+    expect_sticky_write(32'h0000_0FF3, STICKY_CONFIG_ERROR, "clearing the fault flags alone");
+
     // Clear stickies and counters once the events have stopped
     write_check(REG_STICKY, 32'hFFFF_FFFF, 32'h0, "STICKY");
     write_check(REG_COUNTER_CLEAR, 32'h1, 32'h0, "COUNTER_CLEAR");
