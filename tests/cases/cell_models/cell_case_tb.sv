`timescale 1ns/1ps
// Testbench of the cell model case. One process drives the clock and the reset, and checks
// each DFFHQNx1 against the Liberty function of the kit (ff (IQN, IQNN), clocked_on "CLK",
// next_state "!D", QN = IQN): after each rising edge QN must be the complement of the D
// that the cell saw 1 ns before that edge. Four edges in reset, release before edge 5.
module cell_case_tb;
  localparam int RESET_EDGES = 4;
  localparam int EDGES = 9;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  wire meta_qn, rst_d, rst_qn;

  cell_case_reset_sync dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .meta_qn(meta_qn),
    .rst_d(rst_d),
    .rst_qn(rst_qn)
  );

  logic meta_d_before, rst_d_before, meta_qn_before, rst_qn_before;
  logic meta_expected, rst_expected;
  int mismatches = 0;
  int rise_edge = 0;
  real rise_time = 0.0;
  string phase;

  initial begin
    for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
      // 10 ns a cycle: reset input, then sample, then the edge, then the check
      #3 core_rst_n = (edge_index > RESET_EDGES);
      #1 meta_d_before = core_rst_n;
      rst_d_before = rst_d;
      meta_qn_before = meta_qn;
      rst_qn_before = rst_qn;
      meta_expected = !meta_d_before;
      rst_expected = !rst_d_before;
      #1 core_clk = 1'b1;
      #4;
      phase = edge_index > RESET_EDGES ? "release" : "reset";
      $display("CELL CASE edge %0d (%s edge %0d) t=%0.3f: u_meta D=%b QN %b->%b | u_rst D=%b QN %b->%b (Liberty: %b)",
               edge_index, phase,
               edge_index > RESET_EDGES ? edge_index - RESET_EDGES : edge_index, $realtime - 4.0,
               meta_d_before, meta_qn_before, meta_qn, rst_d_before, rst_qn_before, rst_qn, rst_expected);
      // An unknown D (a four-state start) gives no expectation
      if ((meta_expected === 1'b0 || meta_expected === 1'b1) && meta_qn !== meta_expected) begin
        mismatches++;
        $display("CELL CASE MISMATCH edge %0d: u_meta.QN = %b, Liberty gives %b", edge_index, meta_qn, meta_expected);
      end
      if ((rst_expected === 1'b0 || rst_expected === 1'b1) && rst_qn !== rst_expected) begin
        mismatches++;
        $display("CELL CASE MISMATCH edge %0d: u_rst.QN = %b, Liberty gives %b (D before the edge %b, u_meta.QN after it %b)",
                 edge_index, rst_qn, rst_expected, rst_d_before, meta_qn);
      end
      if (edge_index > RESET_EDGES && rise_edge == 0 && rst_qn === 1'b1) begin
        rise_edge = edge_index - RESET_EDGES;
        rise_time = $realtime - 4.0;
      end
      #1 core_clk = 1'b0;
    end
    $display("CELL CASE RESULT mismatches=%0d rst_qn_rise_release_edge=%0d rise_time_ns=%0.3f", mismatches, rise_edge,
             rise_time);
    $finish;
  end
endmodule
