{
  "top": "monoceros_gc",
  "files": [
    "rtl/monoceros_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_cells.sv",
    "rtl/gated_register.sv",
    "rtl/sram_1024x64.sv",
    "rtl/cubic_weights.sv",
    "rtl/tap_decode.sv",
    "rtl/line_store.sv",
    "rtl/coord_interp.sv",
    "rtl/tap_fetch.sv",
    "rtl/tap_network.sv",
    "rtl/resampler.sv",
    "rtl/pix_out.sv",
    "rtl/geometry_multiplier.sv",
    "rtl/geometry.sv",
    "rtl/dem_store.sv",
    "rtl/att_filter.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_collar.sv",
    "rtl/monoceros_gc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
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
    "top": "monoceros_gc_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_source.sv",
      "tb/tb_register_master.sv",
      "tb/tb_control.sv",
      "tb/tb_output_checker.sv",
      "tb/tb_port_checks.sv",
      "tb/tb_memory_test.sv",
      "tb/monoceros_gc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5 +seed=5",
      "+test=edges",
      "+test=tiles",
      "+test=attitude",
      "+test=flat",
      "+test=phases",
      "+test=j_line_end"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/monoceros_gc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
