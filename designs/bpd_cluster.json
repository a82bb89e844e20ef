{
  "top": "bpd_cluster",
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
    "rtl/bpd_partition.v",
    "rtl/bpd_skid_buffer.v",
    "rtl/bpd_token_fifo.v",
    "rtl/bpd_event_counter.v",
    "rtl/bpd_syn_intake.v",
    "rtl/bpd_syn_tap.v",
    "rtl/bpd_cor_stage.v",
    "rtl/bpd_merger.v",
    "rtl/bpd_ring_node.v",
    "rtl/bpd_ring_bridge.v",
    "rtl/bpd_reg_stage.v",
    "rtl/bpd_reg_ctrl.v",
    "rtl/bpd_root_gate.v",
    "rtl/bpd_reset_ctrl.v",
    "rtl/bpd_cluster.v"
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
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/bpd_cluster_tb.sv"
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