{
  "top": "bpd_cluster",
  "files": [
    "build/ports/src/rtl/bpd_sync.v",
    "build/ports/src/rtl/bpd_clock_gate.v",
    "build/ports/src/rtl/bpd_sram_2p_128x64.v",
    "build/ports/src/rtl/bpd_sram_1p_256x32.v",
    "build/ports/src/rtl/bpd_mix_fold.v",
    "build/ports/src/rtl/bpd_strength.v",
    "build/ports/src/rtl/bpd_rotate.v",
    "build/ports/src/rtl/bpd_lane.v",
    "build/ports/src/rtl/bpd_partials.v",
    "build/ports/src/rtl/bpd_write_queue.v",
    "build/ports/src/rtl/bpd_var_update.v",
    "build/ports/src/rtl/bpd_decoder.v",
    "build/ports/src/rtl/bpd_loader.v",
    "build/ports/src/rtl/bpd_relay.v",
    "build/ports/src/rtl/bpd_candidates.v",
    "build/ports/src/rtl/bpd_regs.v",
    "build/ports/src/rtl/bpd_partition.v",
    "build/ports/src/rtl/bpd_skid_buffer.v",
    "build/ports/src/rtl/bpd_token_fifo.v",
    "build/ports/src/rtl/bpd_event_counter.v",
    "build/ports/src/rtl/bpd_syn_intake.v",
    "build/ports/src/rtl/bpd_syn_tap.v",
    "build/ports/src/rtl/bpd_cor_stage.v",
    "build/ports/src/rtl/bpd_merger.v",
    "build/ports/src/rtl/bpd_ring_node.v",
    "build/ports/src/rtl/bpd_ring_bridge.v",
    "build/ports/src/rtl/bpd_reg_stage.v",
    "build/ports/src/rtl/bpd_reg_ctrl.v",
    "build/ports/src/rtl/bpd_root_gate.v",
    "build/ports/src/rtl/bpd_reset_ctrl.v",
    "build/ports/src/rtl/bpd_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bpd_cluster_tb",
    "files": [
      "build/ports/src/tb/models/fakeregfile_128x64.v",
      "build/ports/src/tb/models/fakeram7_256x32.v",
      "build/ports/src/tb/models/ICGx1_ASAP7_75t_R.v",
      "build/ports/src/tb/bpd_cluster_tb.sv"
    ],
    "inc": [
      "build/ports/src/tb"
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
      "+test=framing",
      "+test=resets",
      "+test=skip"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bpd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "bpd_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpd_cluster/setup.tcl",
    "sdc": [
      "constraints/bpd_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
