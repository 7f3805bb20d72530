// Scores one stored candidate against the symbol's polar point.
// Four stages: clamped differences, square and 1 - cos lookup, weight products, saturated sum.
// Kappa and the radial weight are shared by every candidate of the tile, so the caller
// registers them once and presents them in step with the lookup stage (two edges after in_valid).
module sdm_candidate_scorer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [11:0] in_radius,
    input  wire [11:0] in_angle,
    input  wire [35:0] in_candidate,
    input  wire [15:0] in_kappa,
    input  wire [15:0] in_radial_weight,
    output reg         out_valid,
    output reg  [15:0] out_score,
    output reg  [11:0] out_label
);

    // candidate fields
    wire [11:0] candidate_radius = in_candidate[11:0];
    wire [11:0] candidate_angle  = in_candidate[23:12];
    wire [11:0] candidate_label  = in_candidate[35:24];

    // stage valids
    reg difference_valid;
    reg lookup_valid;
    reg product_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
            lookup_valid     <= 1'b0;
            product_valid    <= 1'b0;
            out_valid        <= 1'b0;
        end else begin
            difference_valid <= in_valid;
            lookup_valid     <= difference_valid;
            product_valid    <= lookup_valid;
            out_valid        <= product_valid;
        end
    end

    // stage clocks
    wire difference_clk;
    wire lookup_clk;
    wire product_clk;
    wire score_clk;

    sdm_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    sdm_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (difference_valid),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    sdm_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    sdm_clock_gate u_score_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (score_clk)
    );

    // radius difference, magnitude clamped to 255
    wire [12:0] radius_difference = {1'b0, in_radius} - {1'b0, candidate_radius};
    wire [11:0] radius_negated    = 12'd0 - radius_difference[11:0];
    wire [11:0] radius_magnitude  = radius_difference[12] ? radius_negated : radius_difference[11:0];
    wire [7:0]  radius_clamped    = (|radius_magnitude[11:8]) ? 8'd255 : radius_magnitude[7:0];

    // The angle difference wraps modulo one turn; -2048 gives magnitude 2048 and is clamped.
    wire [11:0] angle_difference = in_angle - candidate_angle;
    wire [11:0] angle_negated    = 12'd0 - angle_difference;
    wire [11:0] angle_magnitude  = angle_difference[11] ? angle_negated : angle_difference;
    wire [7:0]  angle_clamped    = (|angle_magnitude[11:8]) ? 8'd255 : angle_magnitude[7:0];

    reg [7:0]  difference_radius;
    reg [7:0]  difference_angle;
    reg [11:0] difference_label;

    always @(posedge difference_clk) begin
        difference_radius <= radius_clamped;
        difference_angle  <= angle_clamped;
        difference_label  <= candidate_label;
    end

    // square and 1 - cos
    wire [15:0] radius_square = difference_radius * difference_radius;
    wire [15:0] angle_onecos;

    sdm_onecos_rom u_onecos_rom (
        .index (difference_angle),
        .value (angle_onecos)
    );

    reg [15:0] lookup_square;
    reg [15:0] lookup_onecos;
    reg [11:0] lookup_label;

    always @(posedge lookup_clk) begin
        lookup_square <= radius_square;
        lookup_onecos <= angle_onecos;
        lookup_label  <= difference_label;
    end

    // weight products
    wire [31:0] radial_product  = lookup_square * in_radial_weight;
    wire [31:0] angular_product = in_kappa * lookup_onecos;

    reg [23:0] product_radial;
    reg [15:0] product_angular;
    reg [11:0] product_label;

    always @(posedge product_clk) begin
        product_radial  <= radial_product[31:8];
        product_angular <= angular_product[31:16];
        product_label   <= lookup_label;
    end

    // saturated sum
    wire [15:0] radial_term  = (|product_radial[23:16]) ? 16'hffff : product_radial[15:0];
    wire [16:0] score_sum    = {1'b0, radial_term} + {1'b0, product_angular};
    wire [15:0] score_result = score_sum[16] ? 16'hffff : score_sum[15:0];

    always @(posedge score_clk) begin
        out_score <= score_result;
        out_label <= product_label;
    end

endmodule
