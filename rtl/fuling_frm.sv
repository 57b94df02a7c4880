// FlexO-x-DSH frame builder, one 400G slice.
// Four lane receivers lock to their slice markers and fill their lane buffers on their own
// recovered clocks. The core deskews the lanes, reorders them, drops unequipped tributary
// slots and deals the kept blocks to up to four FlexO instances, whose frames the interleaver
// hands to the FEC encoder on request. Configuration arrives as packets on a 32-bit stream.

// The build sets the instance count and the scan chain count. The default build has three
// instances (300G) and 16 chains; the four-instance (400G) build defines FRM_INSTANCES as 4
// and FRM_SCAN_CHAINS as 18 (Fuling-FRM plan, Units and Scan).
`ifndef FRM_INSTANCES
`define FRM_INSTANCES 3
`endif
`ifndef FRM_SCAN_CHAINS
`define FRM_SCAN_CHAINS 16
`endif

module fuling_frm #(
  parameter int INSTANCES   = `FRM_INSTANCES,
  parameter int SCAN_CHAINS = `FRM_SCAN_CHAINS
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // Chains are stitched after placement, so the RTL leaves scan_in open and ties scan_out low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   rxclk0,
  input  logic                   rxclk1,
  input  logic                   rxclk2,
  input  logic                   rxclk3,
  input  logic                   lane0_rst_n,
  input  logic                   lane1_rst_n,
  input  logic                   lane2_rst_n,
  input  logic                   lane3_rst_n,
  input  logic [127:0]           lane0_data,
  input  logic [127:0]           lane1_data,
  input  logic [127:0]           lane2_data,
  input  logic [127:0]           lane3_data,
  input  logic                   lane0_valid,
  input  logic                   lane1_valid,
  input  logic                   lane2_valid,
  input  logic                   lane3_valid,
  input  logic                   fec_req,
  output logic [479:0]           fec_data,
  output logic                   fec_valid,
  input  logic [31:0]            cfg_req_data,
  input  logic                   cfg_req_valid,
  output logic                   cfg_req_ready,
  output logic [31:0]            cfg_rsp_data,
  output logic                   cfg_rsp_valid,
  input  logic                   cfg_rsp_ready
);

  assign scan_out = '0;

  // Clock selection at the pins
  logic       clk;
  logic [3:0] rx_clk;

  frm_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk)
  );

  frm_clock_mux u_rx_clock_mux0 (
    .func_clk (rxclk0),
    .scan_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (rx_clk[0])
  );

  frm_clock_mux u_rx_clock_mux1 (
    .func_clk (rxclk1),
    .scan_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (rx_clk[1])
  );

  frm_clock_mux u_rx_clock_mux2 (
    .func_clk (rxclk2),
    .scan_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (rx_clk[2])
  );

  frm_clock_mux u_rx_clock_mux3 (
    .func_clk (rxclk3),
    .scan_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (rx_clk[3])
  );

  // Resets
  logic       core_rst;
  logic       restart;
  logic       datapath_rst;
  logic [3:0] lane_rst;

  frm_core_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rst      (core_rst)
  );

  frm_lane_reset_sync u_lane_reset_sync0 (
    .clk   (rx_clk[0]),
    .rst_n (lane0_rst_n),
    .rst   (lane_rst[0])
  );

  frm_lane_reset_sync u_lane_reset_sync1 (
    .clk   (rx_clk[1]),
    .rst_n (lane1_rst_n),
    .rst   (lane_rst[1])
  );

  frm_lane_reset_sync u_lane_reset_sync2 (
    .clk   (rx_clk[2]),
    .rst_n (lane2_rst_n),
    .rst   (lane_rst[2])
  );

  frm_lane_reset_sync u_lane_reset_sync3 (
    .clk   (rx_clk[3]),
    .rst_n (lane3_rst_n),
    .rst   (lane_rst[3])
  );

  // A restart resets the datapath as a core reset does, but leaves the configuration
  // registers, the counters and the FEC request pipeline alone.
  assign datapath_rst = core_rst | restart;

  // Lanes
  logic [3:0]           write_enable;
  logic [3:0][127:0]    write_data;
  logic [3:0]           write_full;
  logic [3:0]           write_hold;
  logic [3:0]           lane_locked_rx;
  logic [3:0]           slip_rx;
  logic [3:0]           marker_loss_rx;

  logic [3:0]           read_hold;
  logic [3:0]           read_nonempty;
  logic [3:0]           read_issue;
  logic [3:0]           read_rewind;
  logic [3:0]           read_commit;
  logic [3:0][127:0]    read_data;
  logic [3:0]           read_data_valid;
  logic [3:0]           lane_locked;
  logic [3:0]           status_locked;
  logic [3:0]           slip_event;
  logic [3:0]           marker_loss_event;

  frm_lane_receiver u_receiver0 (
    .clk         (rx_clk[0]),
    .rst         (lane_rst[0]),
    .lane_data   (lane0_data),
    .lane_valid  (lane0_valid),
    .wr_en       (write_enable[0]),
    .wr_data     (write_data[0]),
    .wr_full     (write_full[0]),
    .wr_hold     (write_hold[0]),
    .locked      (lane_locked_rx[0]),
    .slip        (slip_rx[0]),
    .marker_loss (marker_loss_rx[0])
  );

  frm_lane_receiver u_receiver1 (
    .clk         (rx_clk[1]),
    .rst         (lane_rst[1]),
    .lane_data   (lane1_data),
    .lane_valid  (lane1_valid),
    .wr_en       (write_enable[1]),
    .wr_data     (write_data[1]),
    .wr_full     (write_full[1]),
    .wr_hold     (write_hold[1]),
    .locked      (lane_locked_rx[1]),
    .slip        (slip_rx[1]),
    .marker_loss (marker_loss_rx[1])
  );

  frm_lane_receiver u_receiver2 (
    .clk         (rx_clk[2]),
    .rst         (lane_rst[2]),
    .lane_data   (lane2_data),
    .lane_valid  (lane2_valid),
    .wr_en       (write_enable[2]),
    .wr_data     (write_data[2]),
    .wr_full     (write_full[2]),
    .wr_hold     (write_hold[2]),
    .locked      (lane_locked_rx[2]),
    .slip        (slip_rx[2]),
    .marker_loss (marker_loss_rx[2])
  );

  frm_lane_receiver u_receiver3 (
    .clk         (rx_clk[3]),
    .rst         (lane_rst[3]),
    .lane_data   (lane3_data),
    .lane_valid  (lane3_valid),
    .wr_en       (write_enable[3]),
    .wr_data     (write_data[3]),
    .wr_full     (write_full[3]),
    .wr_hold     (write_hold[3]),
    .locked      (lane_locked_rx[3]),
    .slip        (slip_rx[3]),
    .marker_loss (marker_loss_rx[3])
  );

  frm_lane_buffer u_lane_buffer0 (
    .wr_clk               (rx_clk[0]),
    .wr_rst               (lane_rst[0]),
    .wr_en                (write_enable[0]),
    .wr_data              (write_data[0]),
    .wr_full              (write_full[0]),
    .wr_hold              (write_hold[0]),
    .wr_locked            (lane_locked_rx[0]),
    .wr_slip              (slip_rx[0]),
    .wr_marker_loss       (marker_loss_rx[0]),
    .rd_clk               (clk),
    .rd_rst               (datapath_rst),
    .rd_hold              (read_hold[0]),
    .rd_nonempty          (read_nonempty[0]),
    .rd_issue             (read_issue[0]),
    .rd_rewind            (read_rewind[0]),
    .rd_commit            (read_commit[0]),
    .rd_data              (read_data[0]),
    .rd_data_valid        (read_data_valid[0]),
    .rd_locked            (lane_locked[0]),
    .rd_slip_event        (slip_event[0]),
    .rd_marker_loss_event (marker_loss_event[0])
  );

  frm_lane_buffer u_lane_buffer1 (
    .wr_clk               (rx_clk[1]),
    .wr_rst               (lane_rst[1]),
    .wr_en                (write_enable[1]),
    .wr_data              (write_data[1]),
    .wr_full              (write_full[1]),
    .wr_hold              (write_hold[1]),
    .wr_locked            (lane_locked_rx[1]),
    .wr_slip              (slip_rx[1]),
    .wr_marker_loss       (marker_loss_rx[1]),
    .rd_clk               (clk),
    .rd_rst               (datapath_rst),
    .rd_hold              (read_hold[1]),
    .rd_nonempty          (read_nonempty[1]),
    .rd_issue             (read_issue[1]),
    .rd_rewind            (read_rewind[1]),
    .rd_commit            (read_commit[1]),
    .rd_data              (read_data[1]),
    .rd_data_valid        (read_data_valid[1]),
    .rd_locked            (lane_locked[1]),
    .rd_slip_event        (slip_event[1]),
    .rd_marker_loss_event (marker_loss_event[1])
  );

  frm_lane_buffer u_lane_buffer2 (
    .wr_clk               (rx_clk[2]),
    .wr_rst               (lane_rst[2]),
    .wr_en                (write_enable[2]),
    .wr_data              (write_data[2]),
    .wr_full              (write_full[2]),
    .wr_hold              (write_hold[2]),
    .wr_locked            (lane_locked_rx[2]),
    .wr_slip              (slip_rx[2]),
    .wr_marker_loss       (marker_loss_rx[2]),
    .rd_clk               (clk),
    .rd_rst               (datapath_rst),
    .rd_hold              (read_hold[2]),
    .rd_nonempty          (read_nonempty[2]),
    .rd_issue             (read_issue[2]),
    .rd_rewind            (read_rewind[2]),
    .rd_commit            (read_commit[2]),
    .rd_data              (read_data[2]),
    .rd_data_valid        (read_data_valid[2]),
    .rd_locked            (lane_locked[2]),
    .rd_slip_event        (slip_event[2]),
    .rd_marker_loss_event (marker_loss_event[2])
  );

  frm_lane_buffer u_lane_buffer3 (
    .wr_clk               (rx_clk[3]),
    .wr_rst               (lane_rst[3]),
    .wr_en                (write_enable[3]),
    .wr_data              (write_data[3]),
    .wr_full              (write_full[3]),
    .wr_hold              (write_hold[3]),
    .wr_locked            (lane_locked_rx[3]),
    .wr_slip              (slip_rx[3]),
    .wr_marker_loss       (marker_loss_rx[3]),
    .rd_clk               (clk),
    .rd_rst               (datapath_rst),
    .rd_hold              (read_hold[3]),
    .rd_nonempty          (read_nonempty[3]),
    .rd_issue             (read_issue[3]),
    .rd_rewind            (read_rewind[3]),
    .rd_commit            (read_commit[3]),
    .rd_data              (read_data[3]),
    .rd_data_valid        (read_data_valid[3]),
    .rd_locked            (lane_locked[3]),
    .rd_slip_event        (slip_event[3]),
    .rd_marker_loss_event (marker_loss_event[3])
  );

  // Configuration
  logic [2:0]  active_count;
  logic [79:0] slot_map;
  logic [7:0]  lane_map;
  logic        aligned;
  logic        primed;
  logic        deskew_error_event;
  logic        underrun_event;
  logic        config_req_ready;
  logic        config_rsp_valid;

  // A lane in reset reads as unlocked even when its stopped clock leaves the lock flag set
  assign status_locked = lane_locked & ~read_hold;

  frm_config #(
    .INSTANCES   (INSTANCES),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_config (
    .clk                (clk),
    .rst                (core_rst),
    .cfg_req_data       (cfg_req_data),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_ready      (config_req_ready),
    .cfg_rsp_data       (cfg_rsp_data),
    .cfg_rsp_valid      (config_rsp_valid),
    .cfg_rsp_ready      (cfg_rsp_ready),
    .lane_locked        (status_locked),
    .aligned            (aligned),
    .primed             (primed),
    .slip_event         (slip_event),
    .loss_event         (marker_loss_event),
    .deskew_error_event (deskew_error_event),
    .underrun_event     (underrun_event),
    .active_count       (active_count),
    .slot_map           (slot_map),
    .lane_map           (lane_map),
    .restart            (restart)
  );

  // The handshake outputs drop at the edge after which the synchronizer shows a reset,
  // one edge before the registers behind them reset, so no transfer completes in a reset.
  assign cfg_req_ready = config_req_ready & ~core_rst;
  assign cfg_rsp_valid = config_rsp_valid & ~core_rst;

  // Deskew, reorder and slot removal
  logic              deskew_valid;
  logic [3:0][127:0] deskew_words;
  logic [9:0]        deskew_position;
  logic [4:0]        deskew_phase;
  logic              lockstep_issue;
  logic              plan_load;
  logic              plan_advance;
  logic [4:0]        plan_phase;
  logic              credit_ok;
  logic              plan_idle;
  logic [3:0][127:0] logical_words;
  logic              units_valid;
  logic [3:0][127:0] units;
  logic [2:0]        unit_total;

  frm_deskew u_deskew (
    .clk                (clk),
    .rst                (datapath_rst),
    .lane_locked        (lane_locked),
    .rd_hold            (read_hold),
    .rd_nonempty        (read_nonempty),
    .rd_issue           (read_issue),
    .rd_rewind          (read_rewind),
    .rd_commit          (read_commit),
    .rd_data            (read_data),
    .rd_data_valid      (read_data_valid),
    .out_valid          (deskew_valid),
    .out_words          (deskew_words),
    .out_position       (deskew_position),
    .out_phase          (deskew_phase),
    .lockstep_issue     (lockstep_issue),
    .plan_load          (plan_load),
    .plan_advance       (plan_advance),
    .plan_phase         (plan_phase),
    .credit_ok          (credit_ok),
    .plan_idle          (plan_idle),
    .aligned            (aligned),
    .deskew_error_event (deskew_error_event)
  );

  frm_reorder u_reorder (
    .clk       (clk),
    .lane_map  (lane_map),
    .in_words  (deskew_words),
    .out_words (logical_words)
  );

  frm_slot_remover u_slot_remover (
    .clk         (clk),
    .rst         (datapath_rst),
    .slot_map    (slot_map),
    .in_valid    (deskew_valid),
    .in_position (deskew_position),
    .in_phase    (deskew_phase),
    .in_words    (logical_words),
    .out_valid   (units_valid),
    .units       (units),
    .unit_count  (unit_total)
  );

  // Distribution to the instances. The distributor counts credit against the depth of the
  // assemblers' payload queues, so both must be built with the same depth.
  localparam int QUEUE_UNITS = 16;

  logic [INSTANCES-1:0][1:0]        unit_count;
  logic [INSTANCES-1:0][1:0][127:0] unit_data;
  logic [INSTANCES-1:0][1:0]        credit_return;

  frm_distributor #(
    .INSTANCES   (INSTANCES),
    .QUEUE_UNITS (QUEUE_UNITS)
  ) u_distributor (
    .clk            (clk),
    .rst            (datapath_rst),
    .active_count   (active_count),
    .slot_map       (slot_map),
    .lockstep_issue (lockstep_issue),
    .plan_load      (plan_load),
    .plan_advance   (plan_advance),
    .plan_phase     (plan_phase),
    .credit_ok      (credit_ok),
    .plan_idle      (plan_idle),
    .in_valid       (units_valid),
    .in_units       (units),
    .in_count       (unit_total),
    .unit_count     (unit_count),
    .unit_data      (unit_data),
    .credit_return  (credit_return)
  );

  // Instances and FEC output
  frm_interleaver #(
    .INSTANCES   (INSTANCES),
    .QUEUE_UNITS (QUEUE_UNITS)
  ) u_interleaver (
    .clk            (clk),
    .core_rst       (core_rst),
    .rst            (datapath_rst),
    .scan_en        (scan_en),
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

endmodule
