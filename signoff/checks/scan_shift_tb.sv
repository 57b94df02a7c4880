// Shift a random pattern through every scan chain of the netlist

`timescale 1ps / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 256;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic rxclk0 = 1'b0;
  logic rxclk1 = 1'b0;
  logic rxclk2 = 1'b0;
  logic rxclk3 = 1'b0;
  logic lane0_rst_n = 1'b1;
  logic lane1_rst_n = 1'b1;
  logic lane2_rst_n = 1'b1;
  logic lane3_rst_n = 1'b1;
  logic [127:0] lane0_data = '0;
  logic [127:0] lane1_data = '0;
  logic [127:0] lane2_data = '0;
  logic [127:0] lane3_data = '0;
  logic lane0_valid = 1'b0;
  logic lane1_valid = 1'b0;
  logic lane2_valid = 1'b0;
  logic lane3_valid = 1'b0;
  logic fec_req = 1'b0;
  logic [479:0] fec_data;
  logic fec_valid;
  logic [31:0] cfg_req_data = '0;
  logic cfg_req_valid = 1'b0;
  logic cfg_req_ready;
  logic [31:0] cfg_rsp_data;
  logic cfg_rsp_valid;
  logic cfg_rsp_ready = 1'b0;

  fuling_frm dut (.*);

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  // sent[chain][k] went in before rising edge k + 1
  logic sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] random_state [CHAINS];

  initial begin
    int shifts;
    int failed_chains;
    string activity_file;
    shifts = longest() + MARGIN;
    foreach (random_state[chain]) begin
      random_state[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // 100 MHz shift clock, which the clock muxes select in scan mode
    for (int shift = 1; shift <= shifts; shift++) begin
      // Switching activity of the last MARGIN shifts, for the shift power.
      // The dump starts once every chain holds random data, so the X states
      // of the load stay out of it.
      if (shift == longest() + 1 && $value$plusargs("shift_activity=%s", activity_file)) begin
        $dumpfile(activity_file);
        $dumpvars(2, dut);
      end
      foreach (LENGTH[chain]) begin
        int length;
        length = LENGTH[chain];
        if (shift - 1 >= length) begin
          logic expected;
          expected = sent[chain][shift - 1 - length] ^ logic'(length % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b",
                       chain, shift - 1, scan_out[chain], expected);
            end
          end
        end
        random_state[chain] = {random_state[chain][30:0],
                               random_state[chain][31] ^ random_state[chain][21] ^
                               random_state[chain][1] ^ random_state[chain][0]};
        scan_in[chain] = random_state[chain][0];
        sent[chain].push_back(scan_in[chain]);
      end
      #5000 scan_clk = 1'b1;
      #5000 scan_clk = 1'b0;
    end

    failed_chains = 0;
    foreach (LENGTH[chain]) begin
      $display("chain %2d: %5d flops, %5d bits compared, %5d wrong",
               chain, LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failed_chains, CHAINS);
    end
    $display("scan shift: all %0d chains shift correctly", CHAINS);
    $finish;
  end

endmodule
