{
  "top": "fuling_frm",
  "files": [
    "build/eco/src/rtl/frm_clock_mux.sv",
    "build/eco/src/rtl/frm_clock_gate.sv",
    "build/eco/src/rtl/frm_core_reset_sync.sv",
    "build/eco/src/rtl/frm_lane_reset_sync.sv",
    "build/eco/src/rtl/frm_sync.sv",
    "build/eco/src/rtl/frm_gray_sync.sv",
    "build/eco/src/rtl/frm_event_sync.sv",
    "build/eco/src/rtl/frm_lane_receiver.sv",
    "build/eco/src/rtl/frm_lane_buffer.sv",
    "build/eco/src/rtl/frm_deskew.sv",
    "build/eco/src/rtl/frm_reorder.sv",
    "build/eco/src/rtl/frm_slot_walker.sv",
    "build/eco/src/rtl/frm_slot_remover.sv",
    "build/eco/src/rtl/frm_distributor.sv",
    "build/eco/src/rtl/frm_payload_queue.sv",
    "build/eco/src/rtl/frm_assembler.sv",
    "build/eco/src/rtl/frm_frame_buffer.sv",
    "build/eco/src/rtl/frm_gearbox.sv",
    "build/eco/src/rtl/frm_interleaver.sv",
    "build/eco/src/rtl/frm_config_counter.sv",
    "build/eco/src/rtl/frm_config.sv",
    "build/eco/src/rtl/fuling_frm.sv"
  ],
  "inc": [],
  "defines": [
    "FRM_INSTANCES=4",
    "FRM_SCAN_CHAINS=18"
  ],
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
      "build/eco/src/model/frm_model.sv",
      "build/eco/src/tb/frm_lane_source.sv",
      "build/eco/src/tb/frm_cfg_master.sv",
      "build/eco/src/tb/frm_fec_checker.sv",
      "build/eco/src/tb/fuling_frm_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/model/frm_model.sv",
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
