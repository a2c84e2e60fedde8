{
  "top": "eq_partition",
  "files": [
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
    "rtl/partition/whitener.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eq_clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    }
  ],
  "reset": {
    "port": "eq_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "urbanax_eq_tb",
    "files": [
      "rtl/top/urbanax_pkg.sv",
      "rtl/top/axi_regs.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/dfe_ingest.sv",
      "rtl/top/dispatcher.sv",
      "rtl/top/ring_sram.sv",
      "rtl/top/sample_fifo.sv",
      "rtl/top/softbit_collector.sv",
      "rtl/top/urbanax_eq.sv",
      "tb/urbanax_eq_tb_pkg.sv",
      "tb/urbanax_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bursts",
      "tests/cases/corners"
    ],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/equalizer.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_partition/config.mk",
    "sdc": [
      "constraints/eq_partition.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
