{
  "top": "lzd_transposer",
  "files": [
    "rtl/transposer/lzd_tp_out.sv",
    "rtl/transposer/lzd_tp_rotate.sv",
    "rtl/transposer/lzd_tp_sched.sv",
    "rtl/transposer/lzd_tp_unshuffle.sv",
    "rtl/transposer/lzd_transposer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "spec": "doc/interface.rst",
  "model": "model/lzd_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "lzd_tile_tb",
    "files": [
      "rtl/common/lzd_bank_ram.sv",
      "rtl/common/lzd_clock_gate.sv",
      "rtl/common/lzd_hist_ram.sv",
      "rtl/common/lzd_sync.sv",
      "rtl/lane/lzd_lane.sv",
      "rtl/lane/lzd_lane_copy.sv",
      "rtl/lane/lzd_lane_err.sv",
      "rtl/lane/lzd_lane_history.sv",
      "rtl/lane/lzd_lane_infifo.sv",
      "rtl/lane/lzd_lane_parser.sv",
      "rtl/lane/lzd_lane_wport.sv",
      "rtl/top/lzd_bank_pair.sv",
      "rtl/top/lzd_phase.sv",
      "rtl/top/lzd_read_net.sv",
      "rtl/top/lzd_reset_sync.sv",
      "rtl/top/lzd_ring_node.sv",
      "rtl/top/lzd_slot_ctrl.sv",
      "rtl/top/lzd_tile.sv",
      "rtl/top/lzd_write_net.sv",
      "tb/lzd_tb_pkg.sv",
      "tb/lzd_tb_source.sv",
      "tb/lzd_tb_sink.sv",
      "tb/lzd_tb_ring.sv",
      "tb/lzd_tb_reset_watch.sv",
      "tb/lzd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_transposer",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=malformed",
      "+test=replicate",
      "+test=random",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=order",
      "+test=sideband"
    ]
  },
  "macros": [],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lzd_transposer.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  }
}
