{
  "top": "oau_intake",
  "files": [
    "rtl/oau_pkg.sv",
    "rtl/oau_bist.sv",
    "rtl/oau_clock_gate.sv",
    "rtl/oau_compact.sv",
    "rtl/oau_counter_cam.sv",
    "rtl/oau_event_counter.sv",
    "rtl/oau_fill_ctrl.sv",
    "rtl/oau_intake.sv",
    "rtl/oau_intake_regs.sv",
    "rtl/oau_lane_count.sv",
    "rtl/oau_lru.sv",
    "rtl/oau_record_path.sv",
    "rtl/oau_record_table.sv",
    "rtl/oau_rf128x64.sv",
    "rtl/oau_ring_stop.sv",
    "rtl/oau_rotate.sv",
    "rtl/oau_rsp_queue.sv",
    "rtl/oau_rsv_pipe.sv",
    "rtl/oau_sync.sv",
    "rtl/oau_ticket_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "core_reset_ring_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_reset_core_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "oau_tb",
    "files": [
      "rtl/oau_pkg.sv",
      "rtl/oau.sv",
      "rtl/oau_bist_seq.sv",
      "rtl/oau_bitmap.sv",
      "rtl/oau_desc_queue.sv",
      "rtl/oau_find_first.sv",
      "rtl/oau_l2w_port.sv",
      "rtl/oau_reg_stage.sv",
      "rtl/oau_release.sv",
      "rtl/oau_release_lane.sv",
      "rtl/oau_reset_sync.sv",
      "rtl/oau_reset_tree.sv",
      "rtl/oau_sequencer.sv",
      "rtl/oau_skid.sv",
      "rtl/oau_slice.sv",
      "rtl/oau_slice_read.sv",
      "rtl/oau_slice_regs.sv",
      "rtl/oau_slice_write.sv",
      "rtl/oau_top_regs.sv",
      "tb/oau_tb_pkg.sv",
      "tb/oau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reservations",
      "+test=records",
      "+test=bad_records",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=bist_fault +rf_fault0=*u_slice0.*u_bank2_col1.u_macro:77:12:write:0 +rf_fault1=*u_intake.*u_ticket_queue.u_macro_0.u_macro:3:62:read:1 +expect_fail_slice0=0200 +expect_fail_intake=1",
      "+test=directed",
      "+test=registers",
      "+test=flush"
    ],
    "instance": "dut.u_intake"
  },
  "spec": "doc/interface.rst",
  "model": "model/oau_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oau_intake.cfg.tcl",
    "sdc": [
      "constraints/oau_intake_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
