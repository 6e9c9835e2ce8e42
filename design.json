{
  "top": "tvu",
  "files": [
    "rtl/tvu_sync.v",
    "rtl/tvu_reset_sync.v",
    "rtl/tvu_clock_gate.v",
    "rtl/tvu_sram.v",
    "rtl/tvu_bank.v",
    "rtl/tvu_mul18.v",
    "rtl/tvu_lane.v",
    "rtl/tvu_tree.v",
    "rtl/tvu_recip.v",
    "rtl/tvu_solver.v",
    "rtl/tvu_seq.v",
    "rtl/tvu_out.v",
    "rtl/tvu_obs_in.v",
    "rtl/tvu_pose_in.v",
    "rtl/tvu_apb.v",
    "rtl/tvu_cfg_sync.v",
    "rtl/tvu.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tvu_tb",
    "files": ["tb/tvu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +timing",
      "+test=splits +timing",
      "+test=cases +cases=limits,tags,segments_split2,segments_split0 +timing",
      "+test=backpressure,admission +case=splits3 +seed=2",
      "+test=core_reset +case=splits1 +second_case=small +seed=3",
      "+test=apb_reset +case=splits3 +seed=4",
      "+test=resets +case=small +seed=5",
      "+test=registers,apb_setup_in_reset +seed=6",
      "+test=random +case=small +seed=7",
      "+test=random +case=tags +seed=8",
      "+test=random +case=reuse +seed=9",
      "+test=pose_reset +case=pose_reset +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tvu_model.py",
  "macros": ["fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/tvu_func.sdc"]},
  "goal": {"figure": "bench_track_interval_cycles", "claimed": 72},
  "lineage": {"kind": "own", "documents": []}
}
