{
  "top": "spgemm_pe",
  "files": [
    "build/eco/tree/rtl/clock_gate.sv",
    "build/eco/tree/rtl/sram_sp_256x64.sv",
    "build/eco/tree/rtl/bf16_mul.sv",
    "build/eco/tree/rtl/fp32_add.sv",
    "build/eco/tree/rtl/merge_leaf.sv",
    "build/eco/tree/rtl/merge_node.sv",
    "build/eco/tree/rtl/combine_level.sv",
    "build/eco/tree/rtl/queue.sv",
    "build/eco/tree/rtl/lane.sv",
    "build/eco/tree/rtl/a_fetch.sv",
    "build/eco/tree/rtl/b_unpack.sv",
    "build/eco/tree/rtl/c_write.sv",
    "build/eco/tree/rtl/spgemm_pe.sv"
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
      "build/eco/tree/rtl/synchronizer.sv",
      "build/eco/tree/rtl/sram_1r1w_128x64.sv",
      "build/eco/tree/rtl/ahb_regs.sv",
      "build/eco/tree/rtl/cfg_sync.sv",
      "build/eco/tree/rtl/link_pipe.sv",
      "build/eco/tree/rtl/row_dispatch.sv",
      "build/eco/tree/rtl/xbar_req.sv",
      "build/eco/tree/rtl/xbar_ret.sv",
      "build/eco/tree/rtl/rob.sv",
      "build/eco/tree/rtl/b_fetch.sv",
      "build/eco/tree/rtl/chan_if.sv",
      "build/eco/tree/rtl/spgemm_tile.sv",
      "build/eco/tree/tb/axi_memory.sv",
      "build/eco/tree/tb/spgemm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_pe0",
    "plusargs": [
      "+test=workload +cases=build/eco/tree/tests/cases",
      "+test=order +cases=build/eco/tree/tests/cases",
      "+test=long +cases=build/eco/tree/tests/cases",
      "+test=empty +cases=build/eco/tree/tests/cases",
      "+test=special +cases=build/eco/tree/tests/cases",
      "+test=fill +cases=build/eco/tree/tests/cases",
      "+test=core_reset +cases=build/eco/tree/tests/cases",
            "+test=latency +cases=build/eco/tree/tests/cases",
      "+test=random +cases=build/eco/tree/tests/cases",
      "+test=slots +cases=build/eco/tree/tests/cases",
      "+test=eco +cases=build/eco/tree/tests/cases",
      "+test=eco_rate +cases=build/eco/tree/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tree/model/spgemm_model.py",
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
