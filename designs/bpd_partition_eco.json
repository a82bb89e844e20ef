{
  "top": "bpd_partition",
  "files": [
    "build/eco/src/rtl/bpd_sync.v",
    "build/eco/src/rtl/bpd_clock_gate.v",
    "build/eco/src/rtl/bpd_sram_2p_128x64.v",
    "build/eco/src/rtl/bpd_sram_1p_256x32.v",
    "build/eco/src/rtl/bpd_mix_fold.v",
    "build/eco/src/rtl/bpd_strength.v",
    "build/eco/src/rtl/bpd_rotate.v",
    "build/eco/src/rtl/bpd_lane.v",
    "build/eco/src/rtl/bpd_partials.v",
    "build/eco/src/rtl/bpd_write_queue.v",
    "build/eco/src/rtl/bpd_var_update.v",
    "build/eco/src/rtl/bpd_decoder.v",
    "build/eco/src/rtl/bpd_loader.v",
    "build/eco/src/rtl/bpd_relay.v",
    "build/eco/src/rtl/bpd_candidates.v",
    "build/eco/src/rtl/bpd_regs.v",
    "build/eco/src/rtl/bpd_partition.v"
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
      "build/eco/src/tb/bpd_access_pkg.sv",
      "build/eco/src/tb/models/fakeregfile_128x64.v",
      "build/eco/src/tb/models/fakeram7_256x32.v",
      "build/eco/src/tb/models/ICGx1_ASAP7_75t_R.v",
      "build/eco/src/tb/bpd_partition_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
