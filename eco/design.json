{
  "top": "monoceros_gc",
  "files": [
    "build/eco/src/rtl/monoceros_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/revision_cells.sv",
    "build/eco/src/rtl/gated_register.sv",
    "build/eco/src/rtl/sram_1024x64.sv",
    "build/eco/src/rtl/cubic_weights.sv",
    "build/eco/src/rtl/tap_decode.sv",
    "build/eco/src/rtl/line_store.sv",
    "build/eco/src/rtl/coord_interp.sv",
    "build/eco/src/rtl/tap_fetch.sv",
    "build/eco/src/rtl/tap_network.sv",
    "build/eco/src/rtl/resampler.sv",
    "build/eco/src/rtl/pix_out.sv",
    "build/eco/src/rtl/geometry_multiplier.sv",
    "build/eco/src/rtl/geometry.sv",
    "build/eco/src/rtl/dem_store.sv",
    "build/eco/src/rtl/att_filter.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/mbist_ctrl.sv",
    "build/eco/src/rtl/mbist_collar.sv",
    "build/eco/src/rtl/monoceros_gc.sv"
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
      "build/eco/src/tb/tb_pkg.sv",
      "build/eco/src/tb/tb_source.sv",
      "build/eco/src/tb/tb_register_master.sv",
      "build/eco/src/tb/tb_control.sv",
      "build/eco/src/tb/tb_output_checker.sv",
      "build/eco/src/tb/tb_port_checks.sv",
      "build/eco/src/tb/tb_memory_test.sv",
      "build/eco/src/tb/monoceros_gc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/block.py",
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
