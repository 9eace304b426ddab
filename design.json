{
  "top": "csi_engine",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/axi_slave.sv",
    "rtl/csr_bank.sv",
    "rtl/clock_bridge.sv",
    "rtl/stream_ingest.sv",
    "rtl/report_sequencer.sv",
    "rtl/broadcast_tree.sv",
    "rtl/beam_lane.sv",
    "rtl/beam_select.sv",
    "rtl/coef_collect.sv",
    "rtl/coef_quantizer.sv",
    "rtl/report_packer.sv",
    "rtl/csi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "axi_clk",
      "period_ns": 1.356336,
      "target_ns": 1.356336
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csi_engine_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/csi_reference.sv",
      "tb/csi_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=corners",
      "+test=streams",
      "+test=start_rules",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
