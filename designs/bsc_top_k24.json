{
  "top": "bsc_top_k24",
  "files": [
    "build/k24/src/rtl/bsc_clock_gate.sv",
    "build/k24/src/rtl/bsc_sram_256x64.sv",
    "build/k24/src/rtl/bsc_sram_256x128.sv",
    "build/k24/src/rtl/bsc_slice_ingress.sv",
    "build/k24/src/rtl/bsc_sample_store.sv",
    "build/k24/src/rtl/bsc_energy.sv",
    "build/k24/src/rtl/bsc_history.sv",
    "build/k24/src/rtl/bsc_topk.sv",
    "build/k24/src/rtl/bsc_readout.sv",
    "build/k24/src/rtl/bsc_bfp.sv",
    "build/k24/src/rtl/bsc_section_tx.sv",
    "build/k24/src/rtl/bsc_slice_k24.sv",
    "build/k24/src/rtl/bsc_reset_pipe.sv",
    "build/k24/src/rtl/bsc_lane_pipe.sv",
    "build/k24/src/rtl/bsc_control_decode.sv",
    "build/k24/src/rtl/bsc_symbol_table.sv",
    "build/k24/src/rtl/bsc_egress_merge.sv",
    "build/k24/src/rtl/bsc_top_k24.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bsc_top_tb",
    "files": [
      "build/k24/src/tb/bsc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/k24/src/tests/cases"
    ],
    "defines": {
      "CASE_FOLDER": "\"build/k24/src/tests/cases\""
    },
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=lane0_stall +seed=2",
      "+test=stalls +seed=3",
      "+test=config",
      "+test=reset +seed=4",
      "+test=reset +seed=5",
      "+test=minreset +seed=6 +verilator+rand+reset+2",
      "+test=table +seed=7",
      "+test=patterns +seed=8",
      "+test=range",
      "+test=range_reset +seed=9"
    ]
  },
  "spec": "build/k24/src/doc/interface.rst",
  "model": "build/k24/src/model/bsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "bsc_slice_k24"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsc_top_k24/setup.tcl",
    "sdc": [
      "constraints/bsc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
