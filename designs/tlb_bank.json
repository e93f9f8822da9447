{
  "top": "tlb_bank",
  "files": [
    "rtl/sibuyan_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/tlb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sibuyan_tlb_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/sram_256x32.sv",
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/table_caches.sv",
      "rtl/apb_regs.sv",
      "rtl/snoop_decoder.sv",
      "rtl/walk_tracker.sv",
      "rtl/inval_sequencer.sv",
      "rtl/request_issue.sv",
      "rtl/response_merge.sv",
      "rtl/sibuyan_tlb.sv",
      "tb/tlb_reference.sv",
      "tb/sibuyan_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=throughput",
      "+test=nest_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=races",
      "+test=walks",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tlb_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/tlb_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Microwatt MMU radix walk source"
    ]
  }
}
