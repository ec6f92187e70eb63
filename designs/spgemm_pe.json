{
  "top": "spgemm_pe",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/bf16_mul.sv",
    "rtl/fp32_add.sv",
    "rtl/merge_leaf.sv",
    "rtl/merge_node.sv",
    "rtl/combine_level.sv",
    "rtl/queue.sv",
    "rtl/lane.sv",
    "rtl/a_fetch.sv",
    "rtl/b_unpack.sv",
    "rtl/c_write.sv",
    "rtl/spgemm_pe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spgemm_tile_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/sram_1r1w_128x64.sv",
      "rtl/ahb_regs.sv",
      "rtl/cfg_sync.sv",
      "rtl/link_pipe.sv",
      "rtl/row_dispatch.sv",
      "rtl/xbar_req.sv",
      "rtl/xbar_ret.sv",
      "rtl/rob.sv",
      "rtl/b_fetch.sv",
      "rtl/chan_if.sv",
      "rtl/spgemm_tile.sv",
      "tb/axi_memory.sv",
      "tb/spgemm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_pe0",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=long",
      "+test=empty",
      "+test=special",
      "+test=fill",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=regs",
      "+test=latency",
      "+test=random",
      "+test=slots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spgemm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/spgemm_pe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
