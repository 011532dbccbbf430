{
  "top": "eufaula_doa",
  "files": [
    "build/eco2/source/rtl/doa_pkg.sv",
    "build/eco2/source/rtl/doa_clock_gate.sv",
    "build/eco2/source/rtl/doa_ram_256x32.sv",
    "build/eco2/source/rtl/doa_ram_256x64.sv",
    "build/eco2/source/rtl/doa_regfile_128x64.sv",
    "build/eco2/source/rtl/doa_carry_save_tree.sv",
    "build/eco2/source/rtl/doa_prefix_adder.sv",
    "build/eco2/source/rtl/doa_lane.sv",
    "build/eco2/source/rtl/doa_lag_accumulator.sv",
    "build/eco2/source/rtl/doa_lag_gather.sv",
    "build/eco2/source/rtl/doa_ingest.sv",
    "build/eco2/source/rtl/doa_covariance.sv",
    "build/eco2/source/rtl/doa_matrix_build.sv",
    "build/eco2/source/rtl/doa_cordic.sv",
    "build/eco2/source/rtl/doa_jacobi.sv",
    "build/eco2/source/rtl/doa_source_select.sv",
    "build/eco2/source/rtl/doa_scan.sv",
    "build/eco2/source/rtl/doa_result.sv",
    "build/eco2/source/rtl/doa_control.sv",
    "build/eco2/source/rtl/eufaula_doa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eufaula_doa_tb",
    "files": [
      "build/eco2/source/tb/eufaula_doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=config +delays=0:15000:end-300:1000:end-950:5000:1425:end-1600:end-100",
      "+test=config +seed=2",
      "+test=malformed +seed=3",
      "+test=extremes",
      "+test=sources",
      "+test=lag31",
      "+test=reset_entry",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/doa_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/eufaula_doa.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_detection_at_3_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
