{
  "top": "bpd_partition",
  "files": [
    "rtl/bpd_sync.v",
    "rtl/bpd_clock_gate.v",
    "rtl/bpd_sram_2p_128x64.v",
    "rtl/bpd_sram_1p_256x32.v",
    "rtl/bpd_mix_fold.v",
    "rtl/bpd_strength.v",
    "rtl/bpd_rotate.v",
    "rtl/bpd_lane.v",
    "rtl/bpd_partials.v",
    "rtl/bpd_write_queue.v",
    "rtl/bpd_var_update.v",
    "rtl/bpd_decoder.v",
    "rtl/bpd_loader.v",
    "rtl/bpd_relay.v",
    "rtl/bpd_candidates.v",
    "rtl/bpd_regs.v",
    "rtl/bpd_partition.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpd_partition_tb",
    "files": [
      "tb/bpd_access_pkg.sv",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/bpd_partition_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=typical",
      "+test=idle",
      "+test=basic",
      "+test=backpressure",
      "+test=registers",
      "+test=relay",
      "+test=wake",
      "+test=reset",
      "+test=skip",
      "+test=skip_burst",
      "+test=fold_burst"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bpd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpd_partition/setup.tcl",
    "sdc": [
      "constraints/bpd_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}