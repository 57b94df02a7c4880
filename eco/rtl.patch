--- a/rtl/frm_config.sv
+++ b/rtl/frm_config.sv
@@ -64,7 +64,7 @@
   localparam logic [9:0] ADDR_COUNTER_CLEAR = 10'h01D;
 
   // Constant and reset values
-  localparam logic [31:0] ID_VALUE         = 32'h4652_4D01;
+  localparam logic [31:0] ID_VALUE         = 32'h4652_4D02;
   localparam logic [31:0] INFO_VALUE       = {16'd0, 8'(SCAN_CHAINS), 5'd0, 3'(INSTANCES)};
   localparam logic [1:0]  MODULATION_RESET = (INSTANCES == 4) ? 2'd2 : 2'd1;
   localparam logic [31:0] SLOT_MAP0_RESET  = 32'hFFFF_FFFF;
@@ -294,6 +294,25 @@
     end
   end
 
+  // Configuration error flag
+  // It is set from the status field of the first response word on the port, a
+  // cycle after respond, because the metal revision builds it from spare cells
+  // on nets that the base layers already have. No request can read it earlier.
+  logic config_error;
+  logic config_error_set;
+  logic config_error_clear;
+
+  assign config_error_set = !response_last && cfg_rsp_data[17:16] != 2'd0;
+  assign config_error_clear = sticky_write && write_data[12];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      config_error <= 1'b0;
+    end else begin
+      config_error <= (config_error && !config_error_clear) || config_error_set;
+    end
+  end
+
   // Counters
   logic [15:0] slip_count [4];
   logic [15:0] loss_count [4];
@@ -369,7 +388,7 @@
       end
       ADDR_STICKY: begin
         read_only = 1'b0;
-        read_value = {20'd0, sticky[9:2], 2'd0, sticky[1:0]};
+        read_value = {19'd0, config_error, sticky[9:2], 2'd0, sticky[1:0]};
       end
       ADDR_SLIP_COUNT0, ADDR_SLIP_COUNT1, ADDR_SLIP_COUNT2, ADDR_SLIP_COUNT3: begin
         read_value = {16'd0, slip_count[word_address[1:0]]};
