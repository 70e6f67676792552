{
  "top": "vxu",
  "files": [
    "rtl/vxu_pkg.sv",
    "rtl/vxu.sv",
    "rtl/vxu_ahb.sv",
    "rtl/vxu_cdc_handshake.sv",
    "rtl/vxu_clock_gate.sv",
    "rtl/vxu_core_regs.sv",
    "rtl/vxu_issue.sv",
    "rtl/vxu_lane.sv",
    "rtl/vxu_lane_alu.sv",
    "rtl/vxu_lane_bypass.sv",
    "rtl/vxu_lane_enable.sv",
    "rtl/vxu_lane_mac.sv",
    "rtl/vxu_lane_mask.sv",
    "rtl/vxu_lane_regfile.sv",
    "rtl/vxu_load_ctrl.sv",
    "rtl/vxu_network.sv",
    "rtl/vxu_pred.sv",
    "rtl/vxu_reset_sync.sv",
    "rtl/vxu_skid.sv",
    "rtl/vxu_status.sv",
    "rtl/vxu_sync.sv",
    "rtl/vxu_sync_free.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vxu_tb",
    "files": [
      "model/vxu_model_pkg.sv",
      "tb/vxu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=predicate",
      "+test=forward",
      "+test=loads",
      "+test=lanes",
      "+test=compact",
      "+test=core_reset,core_pulse,status_pulse,status_fall",
      "+test=fabric_reset,fabric_pulse,fabric_transfer_pulse",
      "+test=ahb,lane_pulse,read_pulse",
      "+test=random +seed=1",
      "+test=random +seed=2 +gaps=0 +junk=5 +delay=10",
      "+test=backpressure +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vxu_model_pkg.sv",
  "macros": [
    "vxu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vxu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_int8_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
