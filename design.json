{
  "top": "biu",
  "files": [
    "rtl/biu_pkg.sv",
    "rtl/biu_rsqrt_table.sv",
    "rtl/biu_sync.sv",
    "rtl/biu_clock_gate.sv",
    "rtl/biu_sram_sp.sv",
    "rtl/biu_regfile.sv",
    "rtl/biu_step_ctrl.sv",
    "rtl/biu_pos_intake.sv",
    "rtl/biu_topo_streamer.sv",
    "rtl/biu_csa_tree.sv",
    "rtl/biu_mult.sv",
    "rtl/biu_booth_encode.sv",
    "rtl/biu_booth_mult.sv",
    "rtl/biu_round_shift.sv",
    "rtl/biu_rsqrt.sv",
    "rtl/biu_bond_lane.sv",
    "rtl/biu_pair_intake.sv",
    "rtl/biu_scatter_xbar.sv",
    "rtl/biu_acc_bank.sv",
    "rtl/biu_force_drain.sv",
    "rtl/biu_halo_ring.sv",
    "rtl/biu_ahb_slave.sv",
    "rtl/biu_config_cdc.sv",
    "rtl/biu_config.sv",
    "rtl/biu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "biu_tb",
    "files": [
      "tb/biu_tb_pkg.sv",
      "tb/biu_tb_ring.sv",
      "tb/biu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=streams +seed=1",
      "+test=review +seed=2",
      "+test=ahb +seed=3",
      "+test=resets +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=reset_random +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8",
      "+test=edges +seed=9",
      "+test=reset_short +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/biu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/biu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
