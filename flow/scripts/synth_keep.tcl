# Units kept in synthesis

# Keep each unit and wrapper as a module of its own, so that its cells can be
# counted. Their submodules are flattened into them, which lets constants and
# logic be optimized across the submodules. Slang names each module after its
# instance, so the names are matched with a wildcard.
foreach unit {
  biu_pos_intake biu_topo_streamer biu_bond_lane biu_pair_intake biu_scatter_xbar
  biu_acc_bank biu_force_drain biu_halo_ring biu_ahb_slave biu_config_cdc biu_config
  biu_step_ctrl biu_sram_sp biu_regfile biu_clock_gate biu_sync
} {
  setattr -mod -set keep_hierarchy 1 $unit$*
}
