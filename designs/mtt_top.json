{
  "top": "mtt_top",
  "files": [
    "rtl/mtt_pkg.sv",
    "rtl/mtt_axi_reader.sv",
    "rtl/mtt_clock_gate.sv",
    "rtl/mtt_clock_mux.sv",
    "rtl/mtt_fill_station.sv",
    "rtl/mtt_fill_writer.sv",
    "rtl/mtt_payload_station.sv",
    "rtl/mtt_reg_core_side.sv",
    "rtl/mtt_reg_host_side.sv",
    "rtl/mtt_reg_port.sv",
    "rtl/mtt_reset_sync.sv",
    "rtl/mtt_sensor_if.sv",
    "rtl/mtt_slice.sv",
    "rtl/mtt_slice_fence_select.sv",
    "rtl/mtt_slice_fill.sv",
    "rtl/mtt_slice_output.sv",
    "rtl/mtt_slice_request_buffer.sv",
    "rtl/mtt_slice_search.sv",
    "rtl/mtt_slice_split.sv",
    "rtl/mtt_sram_256x128.sv",
    "rtl/mtt_sram_64x256.sv",
    "rtl/mtt_sync.sv",
    "rtl/mtt_top.sv",
    "rtl/mtt_top_command.sv",
    "rtl/mtt_top_desc_unit.sv",
    "rtl/mtt_top_drain_counters.sv",
    "rtl/mtt_top_ingress.sv",
    "rtl/mtt_top_lookup.sv",
    "rtl/mtt_top_merge.sv",
    "rtl/mtt_top_miss_control.sv",
    "rtl/mtt_top_owner_table.sv",
    "rtl/mtt_top_park_queue.sv",
    "rtl/mtt_top_station.sv",
    "rtl/mtt_walker.sv",
    "rtl/thermal_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtt_tb",
    "files": [
      "tb/mtt_model_pkg.sv",
      "tb/mtt_bench_pkg.sv",
      "tb/mtt_axi_memory.sv",
      "tb/mtt_payload_checker.sv",
      "tb/mtt_reg_driver.sv",
      "tb/mtt_segment_monitor.sv",
      "tb/mtt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multi",
      "+test=miss,fill_retry",
      "+test=invalidate",
      "+test=axi,fill_faults,fill_status",
      "+test=regs",
      "+test=core_reset,reset_ports,therm_reset",
      "+test=sensor_stop,reg_reset",
      "+test=evict",
      "+test=fill_race",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mtt_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "thermal_sensor",
    "mtt_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mtt_top/config.mk",
    "sdc": [
      "constraints/mtt_top_func.sdc"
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
