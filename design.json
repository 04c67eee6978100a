{
  "top": "outrigger",
  "files": [
    "rtl/common/ldpc_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_sync_async.sv",
    "rtl/common/iso_clamp.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1p_256x128.sv",
    "rtl/common/sram_2p_128x64.sv",
    "rtl/engine/rotator.sv",
    "rtl/engine/scorer.sv",
    "rtl/engine/shift_rom.sv",
    "rtl/engine/syndrome.sv",
    "rtl/engine/col_store.sv",
    "rtl/engine/eng_mbist.sv",
    "rtl/engine/eng_ctrl.sv",
    "rtl/engine/ldpc_engine.sv",
    "rtl/top/power_seq.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/march_seq.sv",
    "rtl/top/march_log.sv",
    "rtl/top/top_mbist.sv",
    "rtl/top/axis_ingress.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/config_regs.sv",
    "rtl/top/egress.sv",
    "rtl/top/engine_edge.sv",
    "rtl/top/outrigger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "outrigger_tb",
    "files": [
      "tb/outrigger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config,undecoded,sticky",
      "+test=framing,ingress",
      "+test=backpressure",
      "+test=limit,mixed,queued,reconfig,drain,bist_busy,firm,cancel,window",
      "+test=reset",
      "+test=power,power_bist",
      "+test=bist",
      "+test=jtag,tap_reset",
      "+test=bist_fault,log_read +stuck_addr=179 +stuck_bit=101 +stuck_value=0",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "ldpc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/outrigger_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
