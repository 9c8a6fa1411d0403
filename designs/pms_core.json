{
  "top": "pms_core",
  "files": [
    "rtl/pms_pkg.sv",
    "rtl/pms_clock_gate.sv",
    "rtl/pms_core.sv",
    "rtl/pms_core_status.sv",
    "rtl/pms_engine.sv",
    "rtl/pms_fifo.sv",
    "rtl/pms_framing_port.sv",
    "rtl/pms_ingress.sv",
    "rtl/pms_page_builder.sv",
    "rtl/pms_sram_256x64.sv",
    "rtl/pms_superframe.sv",
    "rtl/pms_xbar_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7076,
      "target_ns": 0.7076
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pms_tb",
    "files": [
      "rtl/pms_aligner.sv",
      "rtl/pms_apb_bridge.sv",
      "rtl/pms_bank.sv",
      "rtl/pms_bank_channel.sv",
      "rtl/pms_bank_desc.sv",
      "rtl/pms_bank_sequencer.sv",
      "rtl/pms_bank_target.sv",
      "rtl/pms_lane.sv",
      "rtl/pms_lane_fetch.sv",
      "rtl/pms_regfile.sv",
      "rtl/pms_reset_dist.sv",
      "rtl/pms_sram_256x128.sv",
      "rtl/pms_strobe_dist.sv",
      "rtl/pms_sync.sv",
      "rtl/pms_top.sv",
      "rtl/pms_word_queue.sv",
      "rtl/pms_xbar_slice.sv",
      "tb/pms_tb_pkg.sv",
      "tb/pms_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=pilots",
      "+test=commands",
      "+test=resets",
      "+test=apb",
      "+test=registers_and_commands"
    ],
    "instance": "dut.u_core",
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pms_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pms_core_func.sdc"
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
