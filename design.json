{
  "top": "zenith_ical",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/mem_sp256x32.sv",
    "rtl/lib/mem_tp128x64.sv",
    "rtl/lib/mem_tp64x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/zenith_chip_counter.sv",
    "rtl/zenith_clocks.sv",
    "rtl/zenith_config.sv",
    "rtl/zenith_dac_phase.sv",
    "rtl/zenith_despread.sv",
    "rtl/zenith_despread_engine.sv",
    "rtl/zenith_despread_sched.sv",
    "rtl/zenith_despread_writer.sv",
    "rtl/zenith_fold.sv",
    "rtl/zenith_fold_ctrl.sv",
    "rtl/zenith_ical.sv",
    "rtl/zenith_lane.sv",
    "rtl/zenith_ring_node.sv",
    "rtl/zenith_tracker.sv",
    "rtl/zenith_tracker_ctrl.sv",
    "rtl/zenith_tracker_div.sv",
    "rtl/zenith_tracker_init.sv",
    "rtl/zenith_tracker_mul.sv",
    "rtl/zenith_tx_slot_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.677966,
      "target_ns": 0.677966
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zenith_ical_tb",
    "files": [
      "model/zenith_model_pkg.sv",
      "tb/bench_random.sv",
      "tb/ring_bfm.sv",
      "tb/dac_plant.sv",
      "tb/zenith_ical_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lanes +seed=2",
      "+test=ring +seed=3",
      "+test=reset_tx +seed=4",
      "+test=reset_ring,ring_lost +seed=5",
      "+test=reset_min +seed=6",
      "+test=reset_commit +seed=7",
      "+test=dr5 +seed=8",
      "+test=dr6 +seed=9",
      "+test=dr9 +seed=10",
      "+test=lag_search,window_lag +seed=11",
      "+test=restart +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/zenith_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}