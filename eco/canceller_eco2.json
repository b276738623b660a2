{
  "top": "canceller",
  "files": [
    "build/eco2/rtl/sync_cell.sv",
    "build/eco2/rtl/reset_sync.sv",
    "build/eco2/rtl/clock_gate.sv",
    "build/eco2/rtl/sram_256x32.sv",
    "build/eco2/rtl/sram_256x128.sv",
    "build/eco2/rtl/sram_256x64.sv",
    "build/eco2/rtl/regfile_64x64.sv",
    "build/eco2/rtl/ring_node.sv",
    "build/eco2/rtl/config_crossing.sv",
    "build/eco2/rtl/status_crossing.sv",
    "build/eco2/rtl/ring_interface.sv",
    "build/eco2/rtl/product_sum.sv",
    "build/eco2/rtl/dot_product.sv",
    "build/eco2/rtl/rounding_divider.sv",
    "build/eco2/rtl/rotation_unit.sv",
    "build/eco2/rtl/angle_unit.sv",
    "build/eco2/rtl/solver.sv",
    "build/eco2/rtl/sample_control.sv",
    "build/eco2/rtl/delay_line.sv",
    "build/eco2/rtl/nco.sv",
    "build/eco2/rtl/basis_generator.sv",
    "build/eco2/rtl/mac_lane.sv",
    "build/eco2/rtl/coefficient_file.sv",
    "build/eco2/rtl/filter.sv",
    "build/eco2/rtl/downlink_port.sv",
    "build/eco2/rtl/capture.sv",
    "build/eco2/rtl/canceller.sv"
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
      "build/eco2/tb/canceller_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tests/cases"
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
  "model": "build/eco2/model/canceller.py",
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
