{
  "top": "dir_slice",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/bank/dir_bank_correct.sv",
    "rtl/bank/dir_bank_defer_record.sv",
    "rtl/bank/dir_bank_forward.sv",
    "rtl/bank/dir_bank_index_pool.sv",
    "rtl/bank/dir_bank_issue.sv",
    "rtl/bank/dir_bank_output_queue.sv",
    "rtl/bank/dir_bank_read.sv",
    "rtl/bank/dir_bank_request_queue.sv",
    "rtl/bank/dir_bank_storage.sv",
    "rtl/bank/dir_bank_update.sv",
    "rtl/bank/dir_bank_way_match.sv",
    "rtl/bank/dir_bank_way_select.sv",
    "rtl/bank/dir_bank_window.sv",
    "rtl/bank/dir_bank_write.sv",
    "rtl/dir_bank.sv",
    "rtl/dir_clock_gate.sv",
    "rtl/dir_engine.sv",
    "rtl/dir_reset_sync.sv",
    "rtl/dir_secded_dec.sv",
    "rtl/dir_secded_enc.sv",
    "rtl/dir_slice.sv",
    "rtl/dir_sram_128x64.sv",
    "rtl/dir_sync2.sv",
    "rtl/engine/dir_engine_arbiter.sv",
    "rtl/engine/dir_engine_command.sv",
    "rtl/engine/dir_engine_credit.sv",
    "rtl/engine/dir_engine_entry.sv",
    "rtl/engine/dir_engine_first_one.sv",
    "rtl/engine/dir_engine_grant.sv",
    "rtl/engine/dir_engine_line_check.sv",
    "rtl/engine/dir_engine_local.sv",
    "rtl/engine/dir_engine_match.sv",
    "rtl/engine/dir_engine_occupancy.sv",
    "rtl/engine/dir_engine_read.sv",
    "rtl/engine/dir_engine_remote.sv",
    "rtl/engine/dir_engine_response.sv",
    "rtl/engine/dir_engine_table.sv",
    "rtl/engine/dir_engine_unexpected.sv",
    "rtl/top/dir_arrival_queue.sv",
    "rtl/top/dir_csr.sv",
    "rtl/top/dir_event_counter.sv",
    "rtl/top/dir_ingress_buffer.sv",
    "rtl/top/dir_ingress_port.sv",
    "rtl/top/dir_lf_egress.sv",
    "rtl/top/dir_pass_queue.sv",
    "rtl/top/dir_reg_core.sv",
    "rtl/top/dir_reg_port.sv",
    "rtl/top/dir_replay_router.sv",
    "rtl/top/dir_request_crossbar.sv",
    "rtl/top/dir_reset_tree.sv",
    "rtl/top/dir_response_merge.sv",
    "rtl/top/dir_rl_egress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "model/dir_ref_pkg.sv",
      "tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_checking.list",
      "tests/cases/back_inv_before_data.case",
      "tests/cases/deferred_snoop_record.case",
      "tests/cases/forward_depth.case",
      "tests/cases/deferred_victim.case",
      "tests/cases/engine_review.list",
      "tests/cases/last_inv_ack.case",
      "tests/cases/second_snoop.case",
      "tests/cases/snoop_reserve.case",
      "tests/cases/victim_occupancy.case",
      "tests/cases/victim_idle_bank.case",
      "tests/cases/link_burst.case",
      "tests/cases/victim_burst.case",
      "tests/cases/late_merge.case",
      "tests/cases/every_entry.case",
      "tests/cases/replay_credit.case",
      "tests/cases/merged_snoop_ack.case"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=peak +seed=3",
      "+test=same_set",
      "+test=evict",
      "+test=snoop +cases=tests/cases/engine_review.list",
      "+test=errors,inject_clear,drop_credit",
      "+test=registers,counters",
      "+test=reset +seed=5 +verilator+rand+reset+2",
      "+test=ordering +cases=tests/cases/model_checking.list",
      "+test=deadlock",
      "+test=reset_crossing +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dir_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "dir_bank",
    "dir_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_slice/config.mk",
    "sdc": [
      "constraints/dir_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
