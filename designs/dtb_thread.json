{
  "top": "dtb_thread",
  "files": [
    "rtl/dtb_pkg.sv",
    "rtl/dtb_clock_gate.sv",
    "rtl/dtb_sram_64x64.sv",
    "rtl/dtb_sram_array.sv",
    "rtl/dtb_row_state.sv",
    "rtl/dtb_replay_seq.sv",
    "rtl/dtb_replay_align.sv",
    "rtl/dtb_thread.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dtb_tb",
    "instance": "dut.u_thread_0",
    "files": [
      "rtl/dtb_sync.sv",
      "rtl/dtb_reset_sync.sv",
      "rtl/dtb_reset_ctrl.sv",
      "rtl/dtb_decode_in.sv",
      "rtl/dtb_stall.sv",
      "rtl/dtb_flush_dist.sv",
      "rtl/dtb_replay_arb.sv",
      "rtl/dtb_replay_return.sv",
      "rtl/dtb_return_stage.sv",
      "rtl/dtb_ahb_regs.sv",
      "rtl/dtb_config_cdc.sv",
      "rtl/dtb_counters.sv",
      "rtl/dtb_top.sv",
      "tb/dtb_ref_model.sv",
      "tb/dtb_bench.sv",
      "tb/dtb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=flush_cases",
      "+test=replay_cases",
      "+test=flush_latency",
      "+test=link_rules",
      "+test=config",
      "+test=core_reset",
      "+test=fab_reset +scan_shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dtb_ref_model.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "sim/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/dtb_thread.tcl",
    "sdc": [
      "constraints/dtb_thread.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
