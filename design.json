{
  "top": "shiraz_awg",
  "files": [
    "rtl/shiraz_pkg.sv",
    "rtl/shiraz_awg.sv",
    "rtl/shiraz_axi_port.sv",
    "rtl/shiraz_clock_enables.sv",
    "rtl/shiraz_clock_gate.sv",
    "rtl/shiraz_cmd_queue.sv",
    "rtl/shiraz_coef_store.sv",
    "rtl/shiraz_desc_table.sv",
    "rtl/shiraz_engine.sv",
    "rtl/shiraz_gain.sv",
    "rtl/shiraz_interp.sv",
    "rtl/shiraz_mix.sv",
    "rtl/shiraz_regs.sv",
    "rtl/shiraz_reset_sync.sv",
    "rtl/shiraz_rf_64x64.sv",
    "rtl/shiraz_sequencer.sv",
    "rtl/shiraz_shape_store.sv",
    "rtl/shiraz_sram_128x64.sv",
    "rtl/shiraz_sram_256x64.sv",
    "rtl/shiraz_sync.sv",
    "rtl/shiraz_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_axi",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_cmd",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cmd_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shiraz_awg_tb",
    "files": [
      "tb/shiraz_awg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=regs",
      "+test=load",
      "+test=single",
      "+test=back_to_back",
      "+test=workload",
      "+test=idle",
      "+test=errors",
      "+test=timebase",
      "+test=conflicts",
      "+test=resets",
      "+test=wake",
      "+test=long"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/shiraz_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/shiraz_awg_func.sdc"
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