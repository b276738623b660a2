{
  "top": "canceller",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/ring_node.sv",
    "rtl/config_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/ring_interface.sv",
    "rtl/product_sum.sv",
    "rtl/dot_product.sv",
    "rtl/rounding_divider.sv",
    "rtl/rotation_unit.sv",
    "rtl/angle_unit.sv",
    "rtl/solver.sv",
    "rtl/sample_control.sv",
    "rtl/delay_line.sv",
    "rtl/nco.sv",
    "rtl/basis_generator.sv",
    "rtl/mac_lane.sv",
    "rtl/coefficient_file.sv",
    "rtl/filter.sv",
    "rtl/downlink_port.sv",
    "rtl/capture.sv",
    "rtl/canceller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "canceller_tb",
    "files": [
      "tb/canceller_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=ring_writes,jitter",
      "+test=resets,test_mode_reset",
      "+test=silent",
      "+test=short_block,odd_block",
      "+test=forget_ends",
      "+test=restart,restart_in_flight",
      "+test=tx_gap",
      "+test=ring_reset_mid_packet",
      "+test=drops",
      "+test=first_burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/canceller.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/canceller_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_interval_cycles",
    "claimed": 18
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
