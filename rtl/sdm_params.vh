// Global sizes of TAJUMULCO-SDM
`ifndef SDM_PARAMS_VH
`define SDM_PARAMS_VH

// candidates scored by each tile; the sector table image is laid out for 4
`define SDM_CANDS 4

`define SDM_TILES 4
`define SDM_BITS 12
`define SDM_METRIC_W 16
`define SDM_MIN_W 384
`define SDM_LLR_W 60

// scan chains of the top: 16 on clk, each through one tile chain, and 1 on ring_clk
`define SDM_TOP_SCAN_CHAINS 17

`endif
