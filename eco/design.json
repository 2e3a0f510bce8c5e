{
  "top": "avs3_syntax_decoder",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/reset_synchronizer.sv",
    "build/eco/src/rtl/context_bank.sv",
    "build/eco/src/rtl/line_buffer_bank.sv",
    "build/eco/src/rtl/bitstream_frontend.sv",
    "build/eco/src/rtl/arithmetic_decoder.sv",
    "build/eco/src/rtl/context_modeler.sv",
    "build/eco/src/rtl/partition_walker.sv",
    "build/eco/src/rtl/syntax_sequencer.sv",
    "build/eco/src/rtl/header_fifo.sv",
    "build/eco/src/rtl/ahb_register_slave.sv",
    "build/eco/src/rtl/avs3_syntax_decoder.sv"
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
      "build/eco/src/tb/avs3_tb_pkg.sv",
      "build/eco/src/tb/ahb_master.sv",
      "build/eco/src/tb/bitstream_source.sv",
      "build/eco/src/tb/coefficient_decoder_model.sv",
      "build/eco/src/tb/header_consumer.sv",
      "build/eco/src/tb/avs3_syntax_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=flags +cases=build/eco/src/tests/cases/",
      "+test=repeat +cases=build/eco/src/tests/cases/",
      "+test=edge +cases=build/eco/src/tests/cases/",
      "+test=small +cases=build/eco/src/tests/cases/",
      "+test=lower_edge +cases=build/eco/src/tests/cases/",
      "+test=errors +cases=build/eco/src/tests/cases/",
      "+test=coef_stall +cases=build/eco/src/tests/cases/",
      "+test=registers +cases=build/eco/src/tests/cases/",
      "+test=core_reset +cases=build/eco/src/tests/cases/",
      "+test=ahb_reset +cases=build/eco/src/tests/cases/",
      "+test=crossing +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/avs3_model.py",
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
