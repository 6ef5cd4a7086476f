{
  "top": "bsc_top",
  "files": [
    "rtl/bsc_clock_gate.sv",
    "rtl/bsc_sram_256x64.sv",
    "rtl/bsc_sram_256x128.sv",
    "rtl/bsc_slice_ingress.sv",
    "rtl/bsc_sample_store.sv",
    "rtl/bsc_energy.sv",
    "rtl/bsc_history.sv",
    "rtl/bsc_topk.sv",
    "rtl/bsc_readout.sv",
    "rtl/bsc_bfp.sv",
    "rtl/bsc_section_tx.sv",
    "rtl/bsc_slice.sv",
    "rtl/bsc_reset_pipe.sv",
    "rtl/bsc_lane_pipe.sv",
    "rtl/bsc_control_decode.sv",
    "rtl/bsc_symbol_table.sv",
    "rtl/bsc_egress_merge.sv",
    "rtl/bsc_top.sv"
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
      "tb/bsc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "defines": {
      "CASE_FOLDER": "\"tests/cases\""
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
  "spec": "doc/interface.rst",
  "model": "model/bsc_model.py",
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
