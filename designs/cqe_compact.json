{
  "top": "cqe",
  "files": [
    "build/eco1/rtl/cqe_pkg.sv",
    "build/eco1/rtl/cqe_sync.sv",
    "build/eco1/rtl/cqe_clock_gate.sv",
    "build/eco1/rtl/cqe_sram_256x64.sv",
    "build/eco1/rtl/cqe_sram_256x32.sv",
    "build/eco1/rtl/cqe_sram_128x64.sv",
    "build/eco1/rtl/cqe_reset.sv",
    "build/eco1/rtl/cqe_inbound_fifo.sv",
    "build/eco1/rtl/cqe_outbound_fifo.sv",
    "build/eco1/rtl/cqe_fabric_port.sv",
    "build/eco1/rtl/cqe_decoder.sv",
    "build/eco1/rtl/cqe_streamer.sv",
    "build/eco1/rtl/cqe_m31_mul.sv",
    "build/eco1/rtl/cqe_lane_window.sv",
    "build/eco1/rtl/cqe_lane_accumulator.sv",
    "build/eco1/rtl/cqe_lane.sv",
    "build/eco1/rtl/cqe_gather.sv",
    "build/eco1/rtl/cqe_witness.sv",
    "build/eco1/rtl/cqe_combine_add.sv",
    "build/eco1/rtl/cqe_combine_row_fifo.sv",
    "build/eco1/rtl/cqe_combine_point.sv",
    "build/eco1/rtl/cqe_combine.sv",
    "build/eco1/rtl/cqe_out_arbiter.sv",
    "build/eco1/rtl/cqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
      "build/eco1/tb/cqe_tb_pkg.sv",
      "build/eco1/tb/cqe_tb.sv"
    ],
    "inc": [
      "build/eco1/tb"
    ],
    "data": [
      "build/eco1/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_rows",
      "+test=model",
      "+test=order",
      "+test=window",
      "+test=core_reset,first_status",
      "+test=link_reset,discard_zero",
      "+test=both_resets,merged_resets",
      "+test=malformed,malformed_point,status_codes",
      "+test=limits,status_after_point",
      "+test=next_pass,status_behind_result",
      "+test=held_results,retry_after_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/model/cqe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/compact.mk",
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
