{
  "top": "inkster_pdv",
  "files": [
    "rtl/pdv_sync.sv",
    "rtl/pdv_reset_sync.sv",
    "rtl/pdv_clock_gate.sv",
    "rtl/pdv_scan_clock_gate.sv",
    "rtl/pdv_clock_mux.sv",
    "rtl/pdv_clock_controller.sv",
    "rtl/pdv_sram_512x32.sv",
    "rtl/pdv_crc_step.sv",
    "rtl/pdv_time_copy.sv",
    "rtl/pdv_parser.sv",
    "rtl/pdv_delay.sv",
    "rtl/pdv_buffer.sv",
    "rtl/pdv_rewriter.sv",
    "rtl/pdv_direction.sv",
    "rtl/pdv_tod.sv",
    "rtl/pdv_timebase.sv",
    "rtl/pdv_tod_bridge.sv",
    "rtl/pdv_bus_bridge.sv",
    "rtl/pdv_regs.sv",
    "rtl/inkster_pdv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "ts_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "axi_clk",
      "period_ns": 25.6,
      "target_ns": 25.6
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inkster_pdv_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "model/pdv_model_pkg.sv",
      "tb/pdv_frame_pkg.sv",
      "tb/inkster_pdv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=delay",
      "+test=buffer",
      "+test=registers",
      "+test=tod",
      "+test=ts_stop",
      "+test=reset_core",
      "+test=reset_domains",
      "+test=reset_min +verilator+rand+reset+2 +seed=7",
      "+test=scan",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pdv_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings",
    "sdc": [
      "constraints/func.sdc"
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
