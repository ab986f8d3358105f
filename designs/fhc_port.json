{
  "top": "fhc_port",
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
    "rtl/fhc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhc_tb",
    "files": [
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
      "rtl/fhc_top.sv",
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
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fhc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhc_port/config.mk",
    "sdc": [
      "constraints/fhc_port/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
