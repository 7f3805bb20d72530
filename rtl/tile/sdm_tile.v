// Hardened scoring tile: scores the sector's CANDS candidates of this tile against one symbol per cycle.
// Pin registers (e9) feed one scorer per candidate (e10 to e13), the per-bit minima take two
// levels (e14, e15) and the output register (e16) drives min_valid and min_metric, so min_valid
// follows bc_valid by exactly seven clock edges. The tile synchronizes its own reset.
`include "sdm_params.vh"

module sdm_tile (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      test_mode,
    input  wire [3:0]                scan_in,
    output wire [3:0]                scan_out,
    input  wire                      bc_valid,
    input  wire [11:0]               bc_radius,
    input  wire [11:0]               bc_angle,
    input  wire [15:0]               bc_kappa,
    input  wire [15:0]               bc_radial_weight,
    input  wire [36*`SDM_CANDS-1:0]  cand,
    output reg                       min_valid,
    output reg  [`SDM_MIN_W-1:0]     min_metric
);

    localparam CANDS = `SDM_CANDS;

    // Scan chains are stitched during implementation.
    assign scan_out = 4'b0000;

    // reset
    wire reset_n;

    sdm_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reset_n)
    );

    // shared valids
    reg  input_valid;
    reg  difference_valid;
    wire score_valid;
    wire minima_valid;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            input_valid      <= 1'b0;
            difference_valid <= 1'b0;
            min_valid        <= 1'b0;
        end else begin
            input_valid      <= bc_valid;
            difference_valid <= input_valid;
            min_valid        <= minima_valid;
        end
    end

    // stage clocks
    wire input_clk;
    wire difference_clk;
    wire lookup_clk;
    wire output_clk;
    wire input_weight_clk;
    wire difference_weight_clk;
    wire lookup_weight_clk;

    sdm_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (bc_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    sdm_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (input_valid),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    sdm_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (difference_valid),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    sdm_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (minima_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // pin registers
    reg [11:0]         input_radius;
    reg [11:0]         input_angle;
    reg [15:0]         input_kappa;
    reg [15:0]         input_radial_weight;
    reg [36*CANDS-1:0] input_candidates;

    always @(posedge input_clk) begin
        input_radius     <= bc_radius;
        input_angle      <= bc_angle;
        input_kappa      <= bc_kappa;
        input_candidates <= cand;
    end

    always @(posedge input_weight_clk) begin
        input_radial_weight <= bc_radial_weight;
    end

    // Kappa and the radial weight are delayed once for all scorers, which use them at the product stage.
    reg [15:0] difference_kappa;
    reg [15:0] difference_radial_weight;
    reg [15:0] lookup_kappa;
    reg [15:0] lookup_radial_weight;

    always @(posedge difference_clk) begin
        difference_kappa <= input_kappa;
    end

    always @(posedge difference_weight_clk) begin
        difference_radial_weight <= input_radial_weight;
    end

    always @(posedge lookup_clk) begin
        lookup_kappa <= difference_kappa;
    end

    always @(posedge lookup_weight_clk) begin
        lookup_radial_weight <= difference_radial_weight;
    end

    // The radial weight changes only when the top commits a new weight set, so each of its stages
    // takes a clock edge only on a valid cycle whose new value differs from the one it holds.
    sdm_clock_gate u_input_weight_gate (
        .clk         (clk),
        .enable      (bc_valid && bc_radial_weight != input_radial_weight),
        .test_enable (scan_en),
        .gated_clk   (input_weight_clk)
    );

    sdm_clock_gate u_difference_weight_gate (
        .clk         (clk),
        .enable      (input_valid && input_radial_weight != difference_radial_weight),
        .test_enable (scan_en),
        .gated_clk   (difference_weight_clk)
    );

    sdm_clock_gate u_lookup_weight_gate (
        .clk         (clk),
        .enable      (difference_valid && difference_radial_weight != lookup_radial_weight),
        .test_enable (scan_en),
        .gated_clk   (lookup_weight_clk)
    );

    // candidate scorers
    wire [CANDS-1:0]    scorer_valid;
    wire [16*CANDS-1:0] scores;
    wire [12*CANDS-1:0] labels;

    genvar candidate;
    generate
        for (candidate = 0; candidate < CANDS; candidate = candidate + 1) begin : g_scorer
            sdm_candidate_scorer u_scorer (
                .clk              (clk),
                .rst_n            (reset_n),
                .scan_en          (scan_en),
                .in_valid         (input_valid),
                .in_radius        (input_radius),
                .in_angle         (input_angle),
                .in_candidate     (input_candidates[36*candidate +: 36]),
                .in_kappa         (lookup_kappa),
                .in_radial_weight (lookup_radial_weight),
                .out_valid        (scorer_valid[candidate]),
                .out_score        (scores[16*candidate +: 16]),
                .out_label        (labels[12*candidate +: 12])
            );
        end
    endgenerate

    // All scorers run in lockstep, so the first one's valid stands for all.
    assign score_valid = scorer_valid[0];

    // per-bit minima
    wire [`SDM_MIN_W-1:0] minima;

    sdm_bit_minima u_bit_minima (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .in_valid  (score_valid),
        .in_score  (scores),
        .in_label  (labels),
        .out_valid (minima_valid),
        .out_min   (minima)
    );

    // output register
    always @(posedge output_clk) begin
        min_metric <= minima;
    end

endmodule
