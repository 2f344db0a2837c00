{
  "top": "grebe_ccu",
  "files": [
    "rtl/ccu_pkg.sv",
    "rtl/ccu_sram_2p.sv",
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_sync.sv",
    "rtl/ccu_ring_node.sv",
    "rtl/ccu_slice_queue.sv",
    "rtl/ccu_slice_regs.sv",
    "rtl/ccu_notice_picker.sv",
    "rtl/ccu_divider.sv",
    "rtl/ccu_rate.sv",
    "rtl/ccu_window_bank.sv",
    "rtl/ccu_window.sv",
    "rtl/ccu_slice.sv",
    "rtl/ccu_sched_regs.sv",
    "rtl/ccu_sched_queue.sv",
    "rtl/ccu_insert_lane.sv",
    "rtl/ccu_drain_groups.sv",
    "rtl/ccu_calendar.sv",
    "rtl/ccu_dest_table.sv",
    "rtl/ccu_vc_pick.sv",
    "rtl/ccu_inject.sv",
    "rtl/ccu_sched.sv",
    "rtl/ccu_top_regs.sv",
    "rtl/ccu_ingress_queue.sv",
    "rtl/ccu_ingress.sv",
    "rtl/grebe_ccu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.205,
      "target_ns": 1.205
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grebe_ccu_tb",
    "files": [
      "tb/ccu_ref_pkg.sv",
      "tb/ccu_ring_pkg.sv",
      "tb/grebe_ccu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,light_load",
      "+test=core_reset,full_rate",
      "+test=ring_reset,reset_entry",
      "+test=one_slice",
      "+test=collisions",
      "+test=window",
      "+test=credits,token_loop",
      "+test=ring,status",
      "+test=slot_cycles",
      "+test=records",
      "+test=bursts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ccu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "ccu_slice",
    "ccu_sched"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/grebe_ccu.sdc"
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