{
  "top": "cfar_angle",
  "files": [
    "rtl/cfar_sizing.sv",
    "rtl/cfar_angle.sv",
    "rtl/angle_cell.sv",
    "rtl/angle_queue.sv",
    "rtl/angle_stats.sv",
    "rtl/angle_window.sv",
    "rtl/cfar_log2.sv",
    "rtl/clock_gate.sv"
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
      "rtl/cfar_top.sv",
      "rtl/top_config.sv",
      "rtl/top_input.sv",
      "rtl/top_lane_port.sv",
      "rtl/top_link_register.sv",
      "rtl/top_record_fifo.sv",
      "rtl/top_reset.sv",
      "rtl/top_sequencer.sv",
      "rtl/top_stats.sv",
      "rtl/record_ram.sv",
      "rtl/reset_sync.sv",
      "rtl/cfar_lane.sv",
      "rtl/lane_banks.sv",
      "rtl/lane_control.sv",
      "rtl/lane_slot.sv",
      "rtl/lane_streams.sv",
      "rtl/cube_bank.sv",
      "rtl/colsum_ram.sv",
      "tb/cfar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/cfar_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cfar_angle/func_1200.sdc"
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
