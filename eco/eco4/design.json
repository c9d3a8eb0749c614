{
  "top": "vrs_sampler",
  "files": [
    "build/rel16/src/rtl/vrs_bank_group.sv",
    "build/rel16/src/rtl/vrs_batch_ctrl.sv",
    "build/rel16/src/rtl/vrs_batch_fifo.sv",
    "build/rel16/src/rtl/vrs_brick_rx.sv",
    "build/rel16/src/rtl/vrs_clock_gate.sv",
    "build/rel16/src/rtl/vrs_core_regs.sv",
    "build/rel16/src/rtl/vrs_fabric_port.sv",
    "build/rel16/src/rtl/vrs_gather_addr.sv",
    "build/rel16/src/rtl/vrs_interp_z.sv",
    "build/rel16/src/rtl/vrs_lane.sv",
    "build/rel16/src/rtl/vrs_lane_arbiter.sv",
    "build/rel16/src/rtl/vrs_lerp.sv",
    "build/rel16/src/rtl/vrs_macro_clock_gate.sv",
    "build/rel16/src/rtl/vrs_march.sv",
    "build/rel16/src/rtl/vrs_occupancy.sv",
    "build/rel16/src/rtl/vrs_ram_bank.sv",
    "build/rel16/src/rtl/vrs_ray_queue.sv",
    "build/rel16/src/rtl/vrs_ray_rx.sv",
    "build/rel16/src/rtl/vrs_ray_setup.sv",
    "build/rel16/src/rtl/vrs_recip.sv",
    "build/rel16/src/rtl/vrs_regfile.sv",
    "build/rel16/src/rtl/vrs_reset_sync.sv",
    "build/rel16/src/rtl/vrs_sample_path.sv",
    "build/rel16/src/rtl/vrs_sample_tx.sv",
    "build/rel16/src/rtl/vrs_sampler.sv",
    "build/rel16/src/rtl/vrs_sync2.sv",
    "build/rel16/src/rtl/vrs_term_queue.sv",
    "build/rel16/src/rtl/vrs_word_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrs_tb",
    "files": [
      "sim/AO22x1_ASAP7_75t_L.sv",
      "sim/ICGx1_ASAP7_75t_L.sv",
      "sim/ICGx5_ASAP7_75t_L.sv",
      "sim/INVx1_ASAP7_75t_L.sv",
      "sim/fakeram7_256x32.sv",
      "sim/fakeregfile_128x64.sv",
      "build/rel16/src/tb/vrs_tb.sv",
      "build/rel16/src/tb/vrs_tb_ahb_master.sv",
      "build/rel16/src/tb/vrs_tb_link_sender.sv",
      "build/rel16/src/tb/vrs_tb_sample_checker.sv"
    ],
    "inc": [],
    "data": [
      "build/rel16/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=backpressure",
      "+test=edges",
      "+test=batches",
      "+test=errors",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_access",
      "+test=levels"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/rel16/src/doc/spec.rst",
  "model": "build/rel16/src/model/vrs_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1_5.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
