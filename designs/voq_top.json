{
  "top": "voq_top",
  "files": [
    "rtl/common/voq_clamp.sv",
    "rtl/common/voq_clock_gate.sv",
    "rtl/common/voq_ram64x256.sv",
    "rtl/common/voq_reset_sync.sv",
    "rtl/common/voq_rf128x64.sv",
    "rtl/common/voq_rf64x64.sv",
    "rtl/common/voq_sync.sv",
    "rtl/slice/voq_slice_alloc.sv",
    "rtl/slice/voq_slice_bist.sv",
    "rtl/slice/voq_slice_encode.sv",
    "rtl/slice/voq_slice_enqueue.sv",
    "rtl/slice/voq_slice_first_one.sv",
    "rtl/slice/voq_slice_flow_bits.sv",
    "rtl/slice/voq_slice_grant_loop.sv",
    "rtl/slice/voq_slice_grant_read.sv",
    "rtl/slice/voq_slice_grant_write.sv",
    "rtl/slice/voq_slice_registers.sv",
    "rtl/slice/voq_slice_requests.sv",
    "rtl/slice/voq_slice_vtime.sv",
    "rtl/slice/voq_slice.sv",
    "rtl/top/voq_top_arbiter.sv",
    "rtl/top/voq_top_axi.sv",
    "rtl/top/voq_top_bridge.sv",
    "rtl/top/voq_top_clocking.sv",
    "rtl/top/voq_top_credits.sv",
    "rtl/top/voq_top_isolation.sv",
    "rtl/top/voq_top_registers.sv",
    "rtl/top/voq_top_reset_tree.sv",
    "rtl/top/voq_top_requests.sv",
    "rtl/top/voq_top_sch_rx.sv",
    "rtl/top/voq_top_sch_tx.sv",
    "rtl/top/voq_top_sequencer.sv",
    "rtl/top/voq_top_stage.sv",
    "rtl/top/voq_top_copy.sv",
    "rtl/top/voq_top_ingress.sv",
    "rtl/top/voq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voq_top_tb",
    "files": [
      "tb/voq_top_ref.sv",
      "tb/voq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=contention,top_grant_window,top_deep_threshold",
      "+test=registers,reads",
      "+test=credit_reset,core_reset",
      "+test=ctrl_reset,test_mode,ctrl_reset_write",
      "+test=power_down,refused",
      "+test=power_up,top_debt",
      "+test=supply_loss,top_supply_loss_lane_in_flight",
      "+test=back_to_back,all_pairs",
      "+test=in_flight,top_bist_race",
      "+test=marker_ctrl_reset,marker_core_resets",
      "+test=top_debt_bound"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/voq_top_ref.sv",
  "macros": [
    "voq_slice",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/voq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}