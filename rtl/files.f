+incdir+rtl
rtl/lib/sdm_clock_gate.v
rtl/lib/sdm_sync.v
rtl/lib/sdm_reset_sync.v
rtl/lib/sdm_sram_2p512x32.v
rtl/lib/sdm_sram_1p512x64.v
rtl/tile/sdm_onecos_rom.v
rtl/tile/sdm_candidate_scorer.v
rtl/tile/sdm_bit_minima.v
rtl/tile/sdm_tile.v
rtl/top/sdm_delay_line.v
rtl/top/sdm_symbol_store.v
rtl/top/sdm_read_scheduler.v
rtl/top/sdm_octant_fold.v
rtl/top/sdm_cordic_stage.v
rtl/top/sdm_cordic.v
rtl/top/sdm_sector_address.v
rtl/top/sdm_kappa_divide_stage.v
rtl/top/sdm_kappa.v
rtl/top/sdm_weight_sets.v
rtl/top/sdm_sector_table.v
rtl/top/sdm_min_merge.v
rtl/top/sdm_llr_format.v
rtl/top/sdm_llr_buffer.v
rtl/top/sdm_status.v
rtl/top/sdm_handshake.v
rtl/top/sdm_ring_packet_tracker.v
rtl/top/sdm_ring_control_node.v
rtl/top/sdm_ring_weight_node.v
rtl/top/sdm_ring_table_node.v
rtl/top/sdm_top.v
