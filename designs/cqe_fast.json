{
  "top": "cqe",
  "files": [
    "rtl/cqe_pkg.sv",
    "rtl/cqe_sync.sv",
    "rtl/cqe_clock_gate.sv",
    "rtl/cqe_sram_256x64.sv",
    "rtl/cqe_sram_256x32.sv",
    "rtl/cqe_sram_128x64.sv",
    "rtl/cqe_reset.sv",
    "rtl/cqe_inbound_fifo.sv",
    "rtl/cqe_outbound_fifo.sv",
    "rtl/cqe_fabric_port.sv",
    "rtl/cqe_decoder.sv",
    "rtl/cqe_streamer.sv",
    "rtl/cqe_m31_mul.sv",
    "rtl/cqe_lane_window.sv",
    "rtl/cqe_lane_accumulator.sv",
    "rtl/cqe_lane.sv",
    "rtl/cqe_gather.sv",
    "rtl/cqe_witness.sv",
    "rtl/cqe_combine_add.sv",
    "rtl/cqe_combine_row_fifo.sv",
    "rtl/cqe_combine_point.sv",
    "rtl/cqe_combine.sv",
    "rtl/cqe_out_arbiter.sv",
    "rtl/cqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fab_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqe_tb",
    "files": [
      "tb/cqe_tb_pkg.sv",
      "tb/cqe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_rows",
      "+test=model",
      "+test=order",
      "+test=window",
      "+test=core_reset",
      "+test=link_reset",
      "+test=both_resets",
      "+test=malformed",
      "+test=limits",
      "+test=next_pass",
      "+test=held_results"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cqe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nz_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
