{
  "top": "bsc_top",
  "files": [
    "build/bsc_eco/src/rtl/bsc_clock_gate.sv",
    "build/bsc_eco/src/rtl/bsc_sram_256x64.sv",
    "build/bsc_eco/src/rtl/bsc_sram_256x128.sv",
    "build/bsc_eco/src/rtl/bsc_slice_ingress.sv",
    "build/bsc_eco/src/rtl/bsc_sample_store.sv",
    "build/bsc_eco/src/rtl/bsc_energy.sv",
    "build/bsc_eco/src/rtl/bsc_history.sv",
    "build/bsc_eco/src/rtl/bsc_topk.sv",
    "build/bsc_eco/src/rtl/bsc_readout.sv",
    "build/bsc_eco/src/rtl/bsc_bfp.sv",
    "build/bsc_eco/src/rtl/bsc_section_tx.sv",
    "build/bsc_eco/src/rtl/bsc_slice.sv",
    "build/bsc_eco/src/rtl/bsc_reset_pipe.sv",
    "build/bsc_eco/src/rtl/bsc_lane_pipe.sv",
    "build/bsc_eco/src/rtl/bsc_control_decode.sv",
    "build/bsc_eco/src/rtl/bsc_symbol_table.sv",
    "build/bsc_eco/src/rtl/bsc_egress_merge.sv",
    "build/bsc_eco/src/rtl/bsc_top.sv"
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
      "build/bsc_eco/src/tb/bsc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bsc_eco/src/tests/cases"
    ],
    "defines": {
      "CASE_FOLDER": "\"build/bsc_eco/src/tests/cases\""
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
  "spec": "build/bsc_eco/src/doc/interface.rst",
  "model": "build/bsc_eco/src/model/bsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "bsc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsc_top/setup.tcl",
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
