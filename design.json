{
  "top": "pomelo",
  "files": [
    "rtl/pomelo_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/token_ram.sv",
    "rtl/link_ram.sv",
    "rtl/beta_ram.sv",
    "rtl/skid_buffer.sv",
    "rtl/out_buffer.sv",
    "rtl/lane.sv",
    "rtl/lane_hub.sv",
    "rtl/token_xbar.sv",
    "rtl/token_station.sv",
    "rtl/free_list.sv",
    "rtl/link_bank.sv",
    "rtl/cluster.sv",
    "rtl/backward_pipe.sv",
    "rtl/beta_store.sv",
    "rtl/pass_ctrl.sv",
    "rtl/spill.sv",
    "rtl/streamer.sv",
    "rtl/frame_ctrl.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_port.sv",
    "rtl/pomelo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pomelo_tb",
    "files": [
      "tb/pomelo_tb_pkg.sv",
      "tb/cfg_host.sv",
      "tb/axi_memory.sv",
      "tb/pomelo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/sustained",
      "+test=conflicts +case=tests/cases/conflicts",
      "+test=overflow +case=tests/cases/overflow",
      "+test=spill +case=tests/cases/workload +seed=5",
      "+test=stalls +case=tests/cases/conflicts +seed=7",
      "+test=cases +cases=tests/cases/cap,tests/cases/review_r1,tests/cases/review_beams,tests/cases/reuse,tests/cases/compact",
      "+test=cases +cases=tests/cases/review_pass,tests/cases/review_pass,tests/cases/review_pass,tests/cases/compact_queue +ring_size=150528",
      "+test=resets +case=tests/cases/cap",
      "+test=restart +case=tests/cases/cap +seed=3",
      "+test=burst +case=tests/cases/burst",
      "+test=holds +cases=tests/cases/holds,tests/cases/bypass,tests/cases/hold_lanes,tests/cases/hold_release,tests/cases/late_swap,tests/cases/late_queue",
      "+test=errors +case=tests/cases/review_r1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pomelo_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pomelo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
