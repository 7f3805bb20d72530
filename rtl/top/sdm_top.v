// Soft demapper top level: symbol store, front end, sector table, four tiles,
// merges, LLR formatting, LLR buffer and the configuration ring
//
// A symbol issued by the read scheduler is sampled by its buffer at e0 and its
// LLR word is written into the LLR buffer at e22, with no stall in between. The
// stream, last, set and fold bits travel beside the data in valid-gated delay
// lines. The tiles take the top's synchronized reset and synchronize it again,
// so the symbol and estimate inputs open two cycles after the top's own logic.
`include "sdm_params.vh"

module sdm_top #(
    parameter LLR_CREDITS = 24
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sym_valid,
    input  wire        sym_stream,
    input  wire        sym_last,
    input  wire [11:0] sym_i,
    input  wire [11:0] sym_q,

    input  wire        est_valid,
    input  wire        est_stream,
    input  wire [15:0] est_phase_var,
    input  wire [15:0] est_noise_var,

    output wire        llr_valid,
    output wire        llr_stream,
    output wire        llr_last,
    output wire [59:0] llr_data,
    input  wire        llr_credit,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`SDM_TOP_SCAN_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [`SDM_TOP_SCAN_CHAINS-1:0] scan_out
);

    // resets
    /* verilator lint_off SYNCASYNCNET */
    wire reset_n;
    /* verilator lint_on SYNCASYNCNET */
    wire ring_reset_n;

    sdm_reset_sync u_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .rst_n_out(reset_n)
    );

    sdm_reset_sync u_ring_reset_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ring_reset_n)
    );

    // The macro controls are cleared synchronously from this copy, which
    // follows the reset on assertion too, so no enable falls inside a macro's
    // hold window.
    reg sram_clear_stage;
    reg sram_clear;

    always @(posedge clk) begin
        sram_clear_stage <= ~reset_n;
        sram_clear <= sram_clear_stage;
    end

    // Each tile's reset comes from a register of its own, placed beside the
    // tile's pin: it clears with reset_n and releases one edge after it, so
    // the long wire across the die ends in a top register and the tile's
    // port path starts close by. In test mode the port controls it directly,
    // as it does reset_n.
    reg  [3:0] tile_reset_stage;
    wire [3:0] tile_reset_n;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tile_reset_stage <= 4'd0;
        end else begin
            tile_reset_stage <= 4'hf;
        end
    end

    assign tile_reset_n = test_mode ? {4{reset_n}} : tile_reset_stage;

    // Symbols and estimates are taken only once reset_n is two edges old; the
    // first symbol reaches the tiles at e8, long after they leave reset.
    reg input_stage;
    reg input_enable;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            input_stage <= 1'b0;
            input_enable <= 1'b0;
        end else begin
            input_stage <= 1'b1;
            input_enable <= input_stage;
        end
    end

    // symbol store and read scheduler
    wire [1:0]  head_issuable;
    wire [1:0]  head_empty;
    wire [1:0]  head_last;
    wire        issue_valid;
    wire        issue_stream;
    wire        issue_set;
    wire [1:0]  skip;
    wire        slot_free;
    wire [1:0]  stream_active;
    wire [1:0]  stream_set;
    wire [9:0]  llr_occupancy;
    wire        newest;

    wire        store_valid;
    wire        store_stream;
    wire        store_set;
    wire        store_last;
    wire [11:0] store_i;
    wire [11:0] store_q;
    wire [15:0] store_phase_var;
    wire [15:0] store_noise_var;

    wire [1:0]  stray_estimate;
    wire [1:0]  symbol_overflow;
    wire [1:0]  list_overflow;

    wire        retire_valid;
    wire        retire_set;

    sdm_symbol_store u_symbol_store (
        .clk            (clk),
        .rst_n          (reset_n),
        .sram_clear     (sram_clear),
        .scan_en        (scan_en),
        .input_enable   (input_enable),
        .sym_valid      (sym_valid),
        .sym_stream     (sym_stream),
        .sym_last       (sym_last),
        .sym_i          (sym_i),
        .sym_q          (sym_q),
        .est_valid      (est_valid),
        .est_stream     (est_stream),
        .est_phase_var  (est_phase_var),
        .est_noise_var  (est_noise_var),
        .head_issuable  (head_issuable),
        .head_empty     (head_empty),
        .head_last      (head_last),
        .issue_valid    (issue_valid),
        .issue_stream   (issue_stream),
        .issue_set      (issue_set),
        .skip           (skip),
        .out_valid      (store_valid),
        .out_stream     (store_stream),
        .out_set        (store_set),
        .out_last       (store_last),
        .out_i          (store_i),
        .out_q          (store_q),
        .out_phase_var  (store_phase_var),
        .out_noise_var  (store_noise_var),
        .stray_estimate (stray_estimate),
        .symbol_overflow(symbol_overflow),
        .list_overflow  (list_overflow)
    );

    sdm_read_scheduler u_read_scheduler (
        .clk          (clk),
        .rst_n        (reset_n),
        .head_issuable(head_issuable),
        .head_empty   (head_empty),
        .head_last    (head_last),
        .llr_occupancy(llr_occupancy),
        .retire_valid (retire_valid),
        .newest       (newest),
        .issue_valid  (issue_valid),
        .issue_stream (issue_stream),
        .issue_set    (issue_set),
        .skip         (skip),
        .slot_free    (slot_free),
        .stream_active(stream_active),
        .stream_set   (stream_set)
    );

    // fold, CORDIC, sector address and kappa
    wire        fold_valid;
    wire [11:0] fold_x;
    wire [11:0] fold_y;
    wire [2:0]  fold_code;
    wire        cordic_valid;
    wire [15:0] cordic_x;
    wire [15:0] cordic_z;
    wire        sector_valid;
    wire [11:0] sector_radius;
    wire [11:0] sector_angle;
    wire [8:0]  next_sector;
    wire        kappa_valid;
    wire [15:0] kappa;

    sdm_octant_fold u_octant_fold (
        .clk      (clk),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .in_valid (store_valid),
        .in_i     (store_i),
        .in_q     (store_q),
        .out_valid(fold_valid),
        .out_x    (fold_x),
        .out_y    (fold_y),
        .out_fold (fold_code)
    );

    sdm_cordic u_cordic (
        .clk      (clk),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .in_valid (fold_valid),
        .in_x     (fold_x),
        .in_y     (fold_y),
        .out_valid(cordic_valid),
        .out_x    (cordic_x),
        .out_z    (cordic_z)
    );

    sdm_sector_address u_sector_address (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .in_valid   (cordic_valid),
        .in_x       (cordic_x),
        .in_z       (cordic_z),
        .out_valid  (sector_valid),
        .out_radius (sector_radius),
        .out_angle  (sector_angle),
        .next_sector(next_sector)
    );

    sdm_kappa u_kappa (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .in_valid     (store_valid),
        .in_i         (store_i),
        .in_q         (store_q),
        .in_phase_var (store_phase_var),
        .in_noise_var (store_noise_var),
        .out_valid    (kappa_valid),
        .out_kappa    (kappa)
    );

    // sideband of stream, set and last from e1, fold code from e2
    wire       side_e2_valid;
    wire [2:0] side_e2;
    wire       side_e7_valid;
    wire [5:0] side_e7;
    wire       side_e18_valid;
    wire [5:0] side_e18;
    wire       side_e20_valid;
    wire [2:0] side_e20;

    sdm_delay_line #(
        .WIDTH(3),
        .DEPTH(1)
    ) u_side_e2 (
        .clk      (clk),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .in_valid (store_valid),
        .in_data  ({store_last, store_set, store_stream}),
        .out_valid(side_e2_valid),
        .out_data (side_e2)
    );

    sdm_delay_line #(
        .WIDTH(6),
        .DEPTH(5)
    ) u_side_e7 (
        .clk      (clk),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .in_valid (side_e2_valid),
        .in_data  ({fold_code, side_e2}),
        .out_valid(side_e7_valid),
        .out_data (side_e7)
    );

    sdm_delay_line #(
        .WIDTH(6),
        .DEPTH(11)
    ) u_side_e18 (
        .clk      (clk),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .in_valid (side_e7_valid),
        .in_data  (side_e7),
        .out_valid(side_e18_valid),
        .out_data (side_e18)
    );

    sdm_delay_line #(
        .WIDTH(3),
        .DEPTH(2)
    ) u_side_e20 (
        .clk      (clk),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .in_valid (side_e18_valid),
        .in_data  (side_e18[2:0]),
        .out_valid(side_e20_valid),
        .out_data (side_e20)
    );

    // weight sets
    wire        commit_request;
    wire [15:0] shadow_radial_weight;
    wire [15:0] shadow_llr_scale;
    wire        commit_complete;
    wire [15:0] radial_weight;
    wire [15:0] llr_scale;

    sdm_weight_sets u_weight_sets (
        .clk                 (clk),
        .rst_n               (reset_n),
        .sram_clear          (sram_clear),
        .scan_en             (scan_en),
        .commit_request      (commit_request),
        .shadow_radial_weight(shadow_radial_weight),
        .shadow_llr_scale    (shadow_llr_scale),
        .commit_complete     (commit_complete),
        .issue_valid         (issue_valid),
        .issue_set           (issue_set),
        .retire_valid        (retire_valid),
        .retire_set          (retire_set),
        .stream_active       (stream_active),
        .stream_set          (stream_set),
        .newest              (newest),
        .radial_select       (side_e7[1]),
        .radial_weight       (radial_weight),
        .scale_select        (side_e18[1]),
        .llr_scale           (llr_scale)
    );

    // sector table
    wire         table_request;
    wire         table_write;
    wire [3:0]   table_macro;
    wire [8:0]   table_sector;
    wire [63:0]  table_write_data;
    wire         table_complete;
    wire [63:0]  table_read_data;
    wire [143:0] cand0;
    wire [143:0] cand1;
    wire [143:0] cand2;
    wire [143:0] cand3;

    sdm_sector_table u_sector_table (
        .clk             (clk),
        .rst_n           (reset_n),
        .sram_clear      (sram_clear),
        .scan_en         (scan_en),
        .slot_free       (slot_free),
        .lookup_valid    (cordic_valid),
        .lookup_sector   (next_sector),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_macro     (table_macro),
        .table_sector    (table_sector),
        .table_write_data(table_write_data),
        .table_complete  (table_complete),
        .table_read_data (table_read_data),
        .cand0           (cand0),
        .cand1           (cand1),
        .cand2           (cand2),
        .cand3           (cand3)
    );

    // bc bundle, radius and angle at e7 and the radial weight at e8
    reg        bundle_e7_valid;
    reg [11:0] bundle_e7_radius;
    reg [11:0] bundle_e7_angle;
    reg        bc_valid;
    reg [11:0] bc_radius;
    reg [11:0] bc_angle;
    reg [15:0] bc_radial_weight;

    wire bundle_e7_clk;
    wire bundle_e8_clk;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bundle_e7_valid <= 1'b0;
            bc_valid <= 1'b0;
        end else begin
            bundle_e7_valid <= sector_valid;
            bc_valid <= bundle_e7_valid;
        end
    end

    sdm_clock_gate u_bundle_e7_gate (
        .clk        (clk),
        .enable     (sector_valid),
        .test_enable(scan_en),
        .gated_clk  (bundle_e7_clk)
    );

    always @(posedge bundle_e7_clk) begin
        bundle_e7_radius <= sector_radius;
        bundle_e7_angle <= sector_angle;
    end

    sdm_clock_gate u_bundle_e8_gate (
        .clk        (clk),
        .enable     (bundle_e7_valid),
        .test_enable(scan_en),
        .gated_clk  (bundle_e8_clk)
    );

    always @(posedge bundle_e8_clk) begin
        bc_radius <= bundle_e7_radius;
        bc_angle <= bundle_e7_angle;
        bc_radial_weight <= radial_weight;
    end

    // tiles
    wire         tile0_valid;
    wire         tile1_valid;
    wire         tile2_valid;
    wire         tile3_valid;
    wire [383:0] tile0_metric;
    wire [383:0] tile1_metric;
    wire [383:0] tile2_metric;
    wire [383:0] tile3_metric;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  tile_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    sdm_tile u_tile0 (
        .clk             (clk),
        .rst_n           (tile_reset_n[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (4'd0),
        .scan_out        (tile_scan_out[3:0]),
        .bc_valid        (bc_valid),
        .bc_radius       (bc_radius),
        .bc_angle        (bc_angle),
        .bc_kappa        (kappa),
        .bc_radial_weight(bc_radial_weight),
        .cand            (cand0),
        .min_valid       (tile0_valid),
        .min_metric      (tile0_metric)
    );

    sdm_tile u_tile1 (
        .clk             (clk),
        .rst_n           (tile_reset_n[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (4'd0),
        .scan_out        (tile_scan_out[7:4]),
        .bc_valid        (bc_valid),
        .bc_radius       (bc_radius),
        .bc_angle        (bc_angle),
        .bc_kappa        (kappa),
        .bc_radial_weight(bc_radial_weight),
        .cand            (cand1),
        .min_valid       (tile1_valid),
        .min_metric      (tile1_metric)
    );

    sdm_tile u_tile2 (
        .clk             (clk),
        .rst_n           (tile_reset_n[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (4'd0),
        .scan_out        (tile_scan_out[11:8]),
        .bc_valid        (bc_valid),
        .bc_radius       (bc_radius),
        .bc_angle        (bc_angle),
        .bc_kappa        (kappa),
        .bc_radial_weight(bc_radial_weight),
        .cand            (cand2),
        .min_valid       (tile2_valid),
        .min_metric      (tile2_metric)
    );

    sdm_tile u_tile3 (
        .clk             (clk),
        .rst_n           (tile_reset_n[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (4'd0),
        .scan_out        (tile_scan_out[15:12]),
        .bc_valid        (bc_valid),
        .bc_radius       (bc_radius),
        .bc_angle        (bc_angle),
        .bc_kappa        (kappa),
        .bc_radial_weight(bc_radial_weight),
        .cand            (cand3),
        .min_valid       (tile3_valid),
        .min_metric      (tile3_metric)
    );

    // side merges and the final merge
    wire         west_valid;
    wire [383:0] west_metric;
    wire         east_valid;
    wire [383:0] east_metric;
    wire         final_valid;
    wire [383:0] final_metric;

    sdm_min_merge u_merge_west (
        .clk      (clk),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .in_valid (tile0_valid),
        .in_a     (tile0_metric),
        .in_b     (tile1_metric),
        .out_valid(west_valid),
        .out_min  (west_metric)
    );

    sdm_min_merge u_merge_east (
        .clk      (clk),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .in_valid (tile2_valid),
        .in_a     (tile2_metric),
        .in_b     (tile3_metric),
        .out_valid(east_valid),
        .out_min  (east_metric)
    );

    sdm_min_merge u_merge_final (
        .clk      (clk),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .in_valid (west_valid),
        .in_a     (west_metric),
        .in_b     (east_metric),
        .out_valid(final_valid),
        .out_min  (final_metric)
    );

    // LLR format and buffer
    wire        format_valid;
    wire [59:0] format_llr;
    wire        credit_overflow;
    wire [5:0]  credit_count;

    sdm_llr_format u_llr_format (
        .clk      (clk),
        .rst_n    (reset_n),
        .scan_en  (scan_en),
        .in_valid (final_valid),
        .in_min   (final_metric),
        .in_scale (llr_scale),
        .in_fold  (side_e18[5:3]),
        .out_valid(format_valid),
        .out_llr  (format_llr)
    );

    assign retire_valid = format_valid;
    assign retire_set = side_e20[1];

    sdm_llr_buffer #(
        .LLR_CREDITS(LLR_CREDITS)
    ) u_llr_buffer (
        .clk            (clk),
        .rst_n          (reset_n),
        .sram_clear     (sram_clear),
        .scan_en        (scan_en),
        .in_valid       (format_valid),
        .in_stream      (side_e20[0]),
        .in_last        (side_e20[2]),
        .in_llr         (format_llr),
        .occupancy      (llr_occupancy),
        .llr_credit     (llr_credit),
        .llr_valid      (llr_valid),
        .llr_stream     (llr_stream),
        .llr_last       (llr_last),
        .llr_data       (llr_data),
        .credit_count   (credit_count),
        .credit_overflow(credit_overflow)
    );

    // status
    wire        status_request;
    wire        status_clear;
    wire        status_complete;
    wire [63:0] status_word;

    sdm_status u_status (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .stray_estimate (stray_estimate),
        .symbol_overflow(symbol_overflow),
        .list_overflow  (list_overflow),
        .credit_overflow(credit_overflow),
        .credit_count   (credit_count),
        .status_request (status_request),
        .status_clear   (status_clear),
        .status_complete(status_complete),
        .status_word    (status_word)
    );

    // ring nodes
    wire       ring_control_valid;
    wire [7:0] ring_control_data;
    wire       ring_weight_valid;
    wire [7:0] ring_weight_data;

    sdm_ring_control_node u_ring_control (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .in_valid       (ring_in_valid),
        .in_data        (ring_in_data),
        .out_valid      (ring_control_valid),
        .out_data       (ring_control_data),
        .clk            (clk),
        .rst_n          (reset_n),
        .status_request (status_request),
        .status_clear   (status_clear),
        .status_complete(status_complete),
        .status_word    (status_word)
    );

    sdm_ring_weight_node u_ring_weight (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_reset_n),
        .in_valid            (ring_control_valid),
        .in_data             (ring_control_data),
        .out_valid           (ring_weight_valid),
        .out_data            (ring_weight_data),
        .clk                 (clk),
        .rst_n               (reset_n),
        .commit_request      (commit_request),
        .shadow_radial_weight(shadow_radial_weight),
        .shadow_llr_scale    (shadow_llr_scale),
        .commit_complete     (commit_complete)
    );

    sdm_ring_table_node u_ring_table (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_reset_n),
        .in_valid        (ring_weight_valid),
        .in_data         (ring_weight_data),
        .out_valid       (ring_out_valid),
        .out_data        (ring_out_data),
        .clk             (clk),
        .rst_n           (reset_n),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_macro     (table_macro),
        .table_sector    (table_sector),
        .table_write_data(table_write_data),
        .table_complete  (table_complete),
        .table_read_data (table_read_data)
    );

    // scan chains are stitched after synthesis
    assign scan_out = {`SDM_TOP_SCAN_CHAINS{1'b0}};

`ifndef SYNTHESIS
    // every stage must agree with the sideband's own valid chain
    always @(posedge clk) begin
        if (reset_n) begin
            assert (side_e2_valid == fold_valid);
            assert (bc_valid == kappa_valid);
            assert (bundle_e7_valid == side_e7_valid);
            assert (tile0_valid == tile1_valid && tile2_valid == tile3_valid);
            assert (west_valid == east_valid);
            assert (side_e18_valid == final_valid);
            assert (side_e20_valid == format_valid);
        end
    end
`endif

endmodule
