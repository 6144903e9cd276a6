{
  "top": "bianca_disp",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/ctx_bank.v",
    "rtl/common/park_bank.v",
    "rtl/common/reset_sync.v",
    "rtl/common/table_bank.v",
    "rtl/shard/bank_sched.v",
    "rtl/shard/chain_table.v",
    "rtl/shard/ctx_update.v",
    "rtl/shard/flow_shard.v",
    "rtl/shard/fwd_select.v",
    "rtl/shard/issue_ctrl.v",
    "rtl/shard/lk_in.v",
    "rtl/shard/park_store.v",
    "rtl/shard/rs_out.v",
    "rtl/shard/shard_scrub.v",
    "rtl/shard/shard_stats.v",
    "rtl/shard/wb_merge.v",
    "rtl/top/bianca_disp.v",
    "rtl/top/cfg_ctrl.v",
    "rtl/top/crc32_key.v",
    "rtl/top/dispatch_lane.v",
    "rtl/top/engine_credit.v",
    "rtl/top/ing_port.v",
    "rtl/top/prog_table.v",
    "rtl/top/result_collect.v",
    "rtl/top/stats.v",
    "rtl/top/steer.v",
    "rtl/top/wb_route.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc_vectors.hex",
      "tests/cases/update_vectors.hex",
      "tests/cases/merge_vectors.hex"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=chains,lane_share,lane_turn",
      "+test=race",
      "+test=full",
      "+test=reset_table,reset_mid,reset_edge",
      "+test=config",
      "+test=backpressure",
      "+test=tailcall,engine_share,lone_result",
      "+test=occupancy",
      "+test=e1",
      "+test=throughput"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bianca_disp_model.py",
  "macros": [
    "flow_shard",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bianca_disp.mk",
    "sdc": [
      "constraints/bianca_disp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
