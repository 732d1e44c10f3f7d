{
  "top": "nnd",
  "files": [
    "rtl/nnd_reset_sync.sv",
    "rtl/nnd_clock_gate.sv",
    "rtl/nnd_sram_256x128.sv",
    "rtl/nnd_sram_64x256.sv",
    "rtl/nnd_window.sv",
    "rtl/nnd_layer1.sv",
    "rtl/nnd_layer2.sv",
    "rtl/nnd_datapath.sv",
    "rtl/nnd_capture_assembly.sv",
    "rtl/nnd_capture.sv",
    "rtl/nnd_sample_read.sv",
    "rtl/nnd_ext_buffer.sv",
    "rtl/nnd_weights.sv",
    "rtl/nnd_sequencer.sv",
    "rtl/nnd_regs.sv",
    "rtl/nnd_axi_slave.sv",
    "rtl/nnd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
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
    "top": "nnd_tb",
    "files": [
      "models/nnd_memory_trace.sv",
      "tb/nnd_tb_model.sv",
      "tb/nnd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_waiting",
      "+test=collisions",
      "+test=crossing",
      "+test=fifo",
      "+test=counters",
      "+test=limit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nnd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nnd_func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_llr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
