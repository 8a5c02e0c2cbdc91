{
  "top": "dceg",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_sp_64x28.v",
    "rtl/sram_1r1w_64x64.v",
    "rtl/dceg_root_in.v",
    "rtl/dceg_array.v",
    "rtl/dceg_lane.v",
    "rtl/dceg_read_tap.v",
    "rtl/dceg_seq.v",
    "rtl/dceg_out.v",
    "rtl/dceg_mem_access.v",
    "rtl/dceg_irq.v",
    "rtl/dceg_axi.v",
    "rtl/dceg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dceg_tb",
    "files": [
      "tb/dceg_model.sv",
      "tb/dceg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=stall +seed=4",
      "+test=axi +seed=5",
      "+test=core_reset +seed=6",
      "+test=axi_reset +seed=7",
      "+test=phase +seed=8",
      "+test=control +seed=9",
      "+test=directed +seed=10",
      "+test=interrupt +seed=11",
      "+test=w1c +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dceg_model.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_step",
    "claimed": 56
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
