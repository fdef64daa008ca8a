{
  "top": "fei_tile",
  "files": [
    "rtl/fei_crc_pkg.sv",
    "rtl/fei_clock_gate.sv",
    "rtl/fei_counters.sv",
    "rtl/fei_crc.sv",
    "rtl/fei_crc_correct.sv",
    "rtl/fei_crc_lane.sv",
    "rtl/fei_crc_step.sv",
    "rtl/fei_datapath.sv",
    "rtl/fei_decoder.sv",
    "rtl/fei_dp_apply.sv",
    "rtl/fei_dp_classify.sv",
    "rtl/fei_dp_place.sv",
    "rtl/fei_dp_stage.sv",
    "rtl/fei_merge.sv",
    "rtl/fei_port_ctrl.sv",
    "rtl/fei_regs.sv",
    "rtl/fei_ring_node.sv",
    "rtl/fei_sched_client.sv",
    "rtl/fei_slot.sv",
    "rtl/fei_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "fei_tb",
    "files": [
      "rtl/fei_arbiter.sv",
      "rtl/fei_reset_sync.sv",
      "rtl/fei_ring_fifo.sv",
      "rtl/fei_ring_head.sv",
      "rtl/fei_sched_ram.sv",
      "rtl/fei_sync.sv",
      "rtl/fei_top.sv",
      "tb/models/fakeram_256x64.v",
      "tb/fei_tb_pkg.sv",
      "tb/fei_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=positions",
      "+test=actions",
      "+test=schedule",
      "+test=ring",
      "+test=enable",
      "+test=resets",
      "+test=input",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fei_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fei_tile.func.sdc"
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