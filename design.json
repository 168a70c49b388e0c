{
  "top": "mmse_slot",
  "files": [
    "rtl/mmse_clock_gate.v",
    "rtl/mmse_sync.v",
    "rtl/mmse_reset_sync.v",
    "rtl/mmse_sram_bank.v",
    "rtl/mmse_recip.v",
    "rtl/mmse_scalar.v",
    "rtl/mmse_lane.v",
    "rtl/mmse_reduce.v",
    "rtl/mmse_vrf.v",
    "rtl/mmse_seq.v",
    "rtl/mmse_stream_in.v",
    "rtl/mmse_bank_ctrl.v",
    "rtl/mmse_stream_out.v",
    "rtl/mmse_event_count.v",
    "rtl/mmse_count_clear.v",
    "rtl/mmse_apb_regs.v",
    "rtl/mmse_slot.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mmse_slot_tb",
    "files": ["tb/mmse_slot_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=counts",
      "+test=frames +then=backlog",
      "+test=starvation +then=idle",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=apb",
      "+test=reset_alone +seed=3",
      "+test=reset_alone +seed=4",
      "+test=reset_length +seed=5 +then=reset_order",
      "+test=reset_length +seed=6",
      "+test=reset_counts +then=idle_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mmse_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_problem", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
