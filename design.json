{
  "top": "fuling_frm",
  "files": [
    "rtl/frm_clock_mux.sv",
    "rtl/frm_clock_gate.sv",
    "rtl/frm_core_reset_sync.sv",
    "rtl/frm_lane_reset_sync.sv",
    "rtl/frm_sync.sv",
    "rtl/frm_gray_sync.sv",
    "rtl/frm_event_sync.sv",
    "rtl/frm_lane_receiver.sv",
    "rtl/frm_lane_buffer.sv",
    "rtl/frm_deskew.sv",
    "rtl/frm_reorder.sv",
    "rtl/frm_slot_walker.sv",
    "rtl/frm_slot_remover.sv",
    "rtl/frm_distributor.sv",
    "rtl/frm_payload_queue.sv",
    "rtl/frm_assembler.sv",
    "rtl/frm_frame_buffer.sv",
    "rtl/frm_gearbox.sv",
    "rtl/frm_interleaver.sv",
    "rtl/frm_config_counter.sv",
    "rtl/frm_config.sv",
    "rtl/fuling_frm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.914,
      "target_ns": 0.914
    },
    {
      "port": "rxclk0",
      "period_ns": 1.2159,
      "target_ns": 1.2159
    },
    {
      "port": "rxclk1",
      "period_ns": 1.2159,
      "target_ns": 1.2159
    },
    {
      "port": "rxclk2",
      "period_ns": 1.2159,
      "target_ns": 1.2159
    },
    {
      "port": "rxclk3",
      "period_ns": 1.2159,
      "target_ns": 1.2159
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fuling_frm_tb",
    "files": [
      "model/frm_model.sv",
      "tb/frm_lane_source.sv",
      "tb/frm_cfg_master.sv",
      "tb/frm_fec_checker.sv",
      "tb/fuling_frm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=floor",
      "+test=200g",
      "+test=300g",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=changes",
      "+test=config",
      "+test=marker_loss",
      "+test=slip",
      "+test=meeting"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frm_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fuling_frm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_accepted_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
