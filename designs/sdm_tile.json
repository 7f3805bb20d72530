{
  "top": "sdm_tile",
  "files": [
    "rtl/lib/sdm_clock_gate.v",
    "rtl/lib/sdm_reset_sync.v",
    "rtl/tile/sdm_onecos_rom.v",
    "rtl/tile/sdm_candidate_scorer.v",
    "rtl/tile/sdm_bit_minima.v",
    "rtl/tile/sdm_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sdm_top_tb",
    "files": [
      "rtl/lib/sdm_sync.v",
      "rtl/lib/sdm_sram_2p512x32.v",
      "rtl/lib/sdm_sram_1p512x64.v",
      "rtl/top/sdm_delay_line.v",
      "rtl/top/sdm_symbol_store.v",
      "rtl/top/sdm_read_scheduler.v",
      "rtl/top/sdm_octant_fold.v",
      "rtl/top/sdm_cordic_stage.v",
      "rtl/top/sdm_cordic.v",
      "rtl/top/sdm_sector_address.v",
      "rtl/top/sdm_kappa_divide_stage.v",
      "rtl/top/sdm_kappa.v",
      "rtl/top/sdm_weight_sets.v",
      "rtl/top/sdm_sector_table.v",
      "rtl/top/sdm_min_merge.v",
      "rtl/top/sdm_llr_format.v",
      "rtl/top/sdm_llr_buffer.v",
      "rtl/top/sdm_status.v",
      "rtl/top/sdm_handshake.v",
      "rtl/top/sdm_ring_packet_tracker.v",
      "rtl/top/sdm_ring_control_node.v",
      "rtl/top/sdm_ring_weight_node.v",
      "rtl/top/sdm_ring_table_node.v",
      "rtl/top/sdm_top.v",
      "tb/sdm_reference_pkg.sv",
      "tb/sdm_top_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=table_ring",
      "+test=weights",
      "+test=errors",
      "+test=octants",
      "+test=restart",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0"
  },
  "spec": "doc/plan.rst",
  "model": "model/sdm_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sdm_tile/config.mk",
    "sdc": [
      "flow/constraints/sdm_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
