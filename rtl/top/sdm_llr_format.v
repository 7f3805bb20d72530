// LLRs from the merged per-bit minima. The first stage forms the metric
// difference of every bit and its products with the low and the high byte of
// the scale. The second stage adds the two products, rounds to nearest with
// ties away from zero, saturates to +/-15 and undoes the octant fold (swap the
// I and Q halves, then negate the two sign bits).
module sdm_llr_format (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [383:0] in_min,
    input  wire [15:0]  in_scale,
    input  wire [2:0]   in_fold,
    output reg          out_valid,
    output reg  [59:0]  out_llr
);

    localparam BITS = 12;

    wire gated_clk_1;
    wire gated_clk_2;

    // difference times each scale byte
    // The rounding offset rides in the low product: 16'h8000 for a positive
    // difference and 16'h7fff for a negative one, so that ties go away from
    // zero. The sign of the difference stands in for that of the product,
    // which differs only where the scale is 0, and a zero product rounds to 0
    // with either offset. Dropping the low byte of the low product never
    // changes the rounded result, so only its bits 24:8 are kept.
    wire signed [8:0] scale_low;
    wire signed [8:0] scale_high;

    assign scale_low = {1'b0, in_scale[7:0]};
    assign scale_high = {1'b0, in_scale[15:8]};

    reg signed [16:0] metric_one;
    reg signed [16:0] metric_zero;
    reg signed [16:0] difference;
    reg signed [24:0] offset;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [24:0] low_product;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [16:0] low_upper [0:BITS-1];
    reg signed [24:0] high_product [0:BITS-1];
    integer product_index;

    always @* begin
        for (product_index = 0; product_index < BITS; product_index = product_index + 1) begin
            metric_one = {1'b0, in_min[(2*product_index+1)*16 +: 16]};
            metric_zero = {1'b0, in_min[(2*product_index)*16 +: 16]};
            difference = metric_one - metric_zero;
            offset = difference[16] ? 25'sh007fff : 25'sh008000;
            low_product = difference * scale_low + offset;
            low_upper[product_index] = low_product[24:8];
            high_product[product_index] = difference * scale_high;
        end
    end

    reg               valid_1;
    reg signed [16:0] low_upper_1 [0:BITS-1];
    reg signed [24:0] high_product_1 [0:BITS-1];
    reg        [2:0]  fold_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
        end
    end

    sdm_clock_gate u_clock_gate_1 (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (gated_clk_1)
    );

    integer register_index;

    always @(posedge gated_clk_1) begin
        for (register_index = 0; register_index < BITS; register_index = register_index + 1) begin
            low_upper_1[register_index] <= low_upper[register_index];
            high_product_1[register_index] <= high_product[register_index];
        end
        fold_1 <= in_fold;
    end

    // sum, round and saturate
    // The sum is (product + offset) >> 8 and always fits in 25 bits, so its
    // bits 24:8 are the rounded LLR before saturation.
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [24:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [16:0] quotient;
    reg        [4:0]  llr [0:BITS-1];
    integer round_index;

    always @* begin
        for (round_index = 0; round_index < BITS; round_index = round_index + 1) begin
            sum = high_product_1[round_index] + {{8{low_upper_1[round_index][16]}}, low_upper_1[round_index]};
            quotient = sum[24:8];
            if (quotient > 17'sd15) begin
                llr[round_index] = 5'd15;
            end else if (quotient < -17'sd15) begin
                llr[round_index] = 5'b10001;
            end else begin
                llr[round_index] = quotient[4:0];
            end
        end
    end

    // unfold: swap halves, then negate the sign bits
    wire       swap;
    wire       sign_q;
    wire       sign_i;
    reg [59:0] unfolded;
    integer unfold_index;

    assign swap = fold_1[2];
    assign sign_q = fold_1[1];
    assign sign_i = fold_1[0];

    always @* begin
        for (unfold_index = 0; unfold_index < BITS; unfold_index = unfold_index + 1) begin
            unfolded[5*unfold_index +: 5] = swap ? llr[(unfold_index + 6) % BITS] : llr[unfold_index];
        end
        if (sign_i) begin
            unfolded[59:55] = 5'd0 - unfolded[59:55];
        end
        if (sign_q) begin
            unfolded[29:25] = 5'd0 - unfolded[29:25];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid_1;
        end
    end

    sdm_clock_gate u_clock_gate_2 (
        .clk        (clk),
        .enable     (valid_1),
        .test_enable(scan_en),
        .gated_clk  (gated_clk_2)
    );

    always @(posedge gated_clk_2) begin
        out_llr <= unfolded;
    end

endmodule
