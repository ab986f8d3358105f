{
  "top": "fhc_top",
  "files": [
    "rtl/fhc_pkg.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/port_rx.sv",
    "rtl/port_fifo.sv",
    "rtl/port_weights.sv",
    "rtl/port_proj.sv",
    "rtl/port_tap.sv",
    "rtl/port_ctrl.sv",
    "rtl/fhc_port.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_2c_128x64.sv",
    "rtl/jacobi_cordic_step.sv",
    "rtl/jacobi_gain.sv",
    "rtl/jacobi_angle.sv",
    "rtl/jacobi_pairs.sv",
    "rtl/jacobi_rotate.sv",
    "rtl/jacobi_sort.sv",
    "rtl/top_jacobi.sv",
    "rtl/top_seq.sv",
    "rtl/top_sum.sv",
    "rtl/top_bfp.sv",
    "rtl/top_cov.sv",
    "rtl/top_cfg.sv",
    "rtl/fhc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fe0_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "fe1_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "fe2_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "fe3_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "fe4_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "fe5_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "fe6_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "fe7_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhc_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/fhc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=idle",
      "+test=reset_port",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=backpressure",
      "+test=backlog",
      "+test=late_port",
      "+test=regs",
      "+test=cov"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fhc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fhc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhc_top/config.mk",
    "sdc": [
      "constraints/fhc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
