{
  "top": "urbanax_eq",
  "files": [
    "rtl/top/urbanax_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/branch_metric.sv",
    "rtl/partition/branch_scheduler.sv",
    "rtl/partition/burst_receiver.sv",
    "rtl/partition/burst_sram.sv",
    "rtl/partition/channel_estimator.sv",
    "rtl/partition/complex_multiplier.sv",
    "rtl/partition/covariance_estimator.sv",
    "rtl/partition/decision_sram.sv",
    "rtl/partition/divider.sv",
    "rtl/partition/dot_multiplier.sv",
    "rtl/partition/eq_partition.sv",
    "rtl/partition/metric_bank.sv",
    "rtl/partition/multiplier_tree.sv",
    "rtl/partition/partition_control.sv",
    "rtl/partition/result_sender.sv",
    "rtl/partition/traceback.sv",
    "rtl/partition/trellis.sv",
    "rtl/partition/whitener.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/dfe_ingest.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/ring_sram.sv",
    "rtl/top/sample_fifo.sv",
    "rtl/top/softbit_collector.sv",
    "rtl/top/urbanax_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "dfe_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urbanax_eq_tb",
    "files": [
      "tb/models/AO22x2_ASAP7_75t_R.sv",
      "tb/models/DFFASRHQNx1_ASAP7_75t_R.sv",
      "tb/models/DFFHQNx1_ASAP7_75t_R.sv",
      "tb/models/ICGx2_ASAP7_75t_R.sv",
      "tb/models/INVx2_ASAP7_75t_R.sv",
      "tb/urbanax_eq_tb_pkg.sv",
      "tb/urbanax_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bursts",
      "tests/cases/corners",
      "tests/cases/interferer"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_dfe",
      "+test=reset_lite",
      "+test=reset_all +seed=3",
      "+test=reset_sweep",
      "+test=axi",
      "+test=backpressure",
      "+test=overrun",
      "+test=framing",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/equalizer.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "eq_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/urbanax_eq/config.mk",
    "sdc": [
      "constraints/urbanax_eq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_timeslot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
