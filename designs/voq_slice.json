{
  "top": "voq_slice",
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
    "rtl/slice/voq_slice.sv"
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
    "sync": true
  },
  "bench": {
    "top": "voq_slice_tb",
    "files": [
      "tb/voq_slice_ref.sv",
      "tb/voq_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back,increment_run,grant_side_wait",
      "+test=last_cell",
      "+test=banks",
      "+test=wrap",
      "+test=registers",
      "+test=reset",
      "+test=bist,bist_race",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bist_fault +stuck_macro=u_cal2.u_macro +stuck_row=3 +stuck_bit=5 +stuck_value=1 +bist_index=17"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/voq_slice_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/voq_slice_func.sdc"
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