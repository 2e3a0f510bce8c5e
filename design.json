{
  "top": "avs3_syntax_decoder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/context_bank.sv",
    "rtl/line_buffer_bank.sv",
    "rtl/bitstream_frontend.sv",
    "rtl/arithmetic_decoder.sv",
    "rtl/context_modeler.sv",
    "rtl/partition_walker.sv",
    "rtl/syntax_sequencer.sv",
    "rtl/header_fifo.sv",
    "rtl/ahb_register_slave.sv",
    "rtl/avs3_syntax_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "avs3_syntax_decoder_tb",
    "files": [
      "tb/avs3_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/bitstream_source.sv",
      "tb/coefficient_decoder_model.sv",
      "tb/header_consumer.sv",
      "tb/avs3_syntax_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tools",
      "+test=registers",
      "+test=sequence_write",
      "+test=refused",
      "+test=errors",
      "+test=coef_stall",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=crossing",
      "+test=lower_edge",
      "+test=syntax"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/avs3_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lcu_cycles_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
