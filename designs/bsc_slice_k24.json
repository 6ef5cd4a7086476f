{
  "top": "bsc_slice_k24",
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
    "build/k24/src/rtl/bsc_slice_k24.sv"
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
    "top": "bsc_slice_tb",
    "files": [
      "build/k24/src/tb/bsc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/k24/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=extremes",
      "+test=history",
      "+test=reset +seed=3",
      "+test=minreset +seed=4 +verilator+rand+reset+2",
      "+test=fair",
      "+test=ties",
      "+test=late"
    ],
    "defines": {
      "CASE_FOLDER": "\"build/k24/src/tests/cases\""
    }
  },
  "spec": "build/k24/src/doc/interface.rst",
  "model": "build/k24/src/model/bsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsc_slice_k24/setup.tcl",
    "sdc": [
      "constraints/bsc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
