{
  "top": "mtt_slice",
  "files": [
    "rtl/mtt_pkg.sv",
    "rtl/mtt_sram_256x128.sv",
    "rtl/mtt_sram_64x256.sv",
    "rtl/mtt_clock_gate.sv",
    "rtl/mtt_slice_fence_select.sv",
    "rtl/mtt_slice_request_buffer.sv",
    "rtl/mtt_slice_search.sv",
    "rtl/mtt_slice_split.sv",
    "rtl/mtt_slice_output.sv",
    "rtl/mtt_slice_fill.sv",
    "rtl/mtt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mtt_tb",
    "files": [
      "rtl/mtt_sram_256x128.sv",
      "rtl/mtt_clock_mux.sv",
      "rtl/mtt_reset_sync.sv",
      "rtl/thermal_sensor.sv",
      "rtl/mtt_top.sv",
      "tb/mtt_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mtt_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mtt_slice/config.mk",
    "sdc": [
      "constraints/mtt_slice_func.sdc"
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
