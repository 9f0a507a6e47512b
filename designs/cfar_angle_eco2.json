{
  "top": "cfar_angle",
  "files": [
    "build/eco2/rtl/cfar_sizing.sv",
    "build/eco2/rtl/cfar_angle.sv",
    "build/eco2/rtl/angle_cell.sv",
    "build/eco2/rtl/angle_queue.sv",
    "build/eco2/rtl/angle_stats.sv",
    "build/eco2/rtl/angle_window.sv",
    "build/eco2/rtl/cfar_log2.sv",
    "build/eco2/rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfar_tb",
    "files": [
      "build/eco2/rtl/cfar_top.sv",
      "build/eco2/rtl/top_config.sv",
      "build/eco2/rtl/top_input.sv",
      "build/eco2/rtl/top_lane_port.sv",
      "build/eco2/rtl/top_link_register.sv",
      "build/eco2/rtl/top_record_fifo.sv",
      "build/eco2/rtl/top_reset.sv",
      "build/eco2/rtl/top_sequencer.sv",
      "build/eco2/rtl/top_stats.sv",
      "build/eco2/rtl/record_ram.sv",
      "build/eco2/rtl/reset_sync.sv",
      "build/eco2/rtl/cfar_lane.sv",
      "build/eco2/rtl/lane_banks.sv",
      "build/eco2/rtl/lane_control.sv",
      "build/eco2/rtl/lane_slot.sv",
      "build/eco2/rtl/lane_streams.sv",
      "build/eco2/rtl/cube_bank.sv",
      "build/eco2/rtl/colsum_ram.sv",
      "build/eco2/tb/cfar_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=targets",
      "+test=windows",
      "+test=dense +seed=1",
      "+test=stall",
      "+test=bubbles +seed=2",
      "+test=bubbles +seed=3",
      "+test=framing",
      "+test=misframe",
      "+test=reset",
      "+test=mixed +seed=4",
      "+test=workload",
      "+test=equality"
    ],
    "instance": "dut.u_angle"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/model/cfar_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cfar_angle/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
