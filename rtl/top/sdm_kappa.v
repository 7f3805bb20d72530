// Angular concentration of a symbol: kappa = 4 r2 / D with r2 = I^2 + Q^2
// and D = (2 r2 pv >> 20) + nv. The first stage squares, the second
// multiplies r2 by each byte of pv, and five stages of restoring division
// give the 16 quotient bits (2, 4, 4, 3, 3), the first of them after adding
// the two products into D. A quotient of 65536 or more, or D = 0, gives
// 65535; r2 = 0 gives 0.
module sdm_kappa (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [11:0] in_i,
    input  wire [11:0] in_q,
    input  wire [15:0] in_phase_var,
    input  wire [15:0] in_noise_var,
    output wire        out_valid,
    output wire [15:0] out_kappa
);

    wire gated_clk_1;
    wire gated_clk_2;

    // squared magnitude
    wire signed [11:0] sample_i;
    wire signed [11:0] sample_q;
    wire        [23:0] magnitude_sum;

    reg         valid_1;
    reg  [23:0] magnitude_1;
    reg  [15:0] phase_var_1;
    reg  [15:0] noise_var_1;

    assign sample_i = in_i;
    assign sample_q = in_q;
    assign magnitude_sum = sample_i * sample_i + sample_q * sample_q;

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

    always @(posedge gated_clk_1) begin
        magnitude_1 <= magnitude_sum;
        phase_var_1 <= in_phase_var;
        noise_var_1 <= in_noise_var;
    end

    // divisor products
    // D is r2 pv >> 19 plus nv. With pv split into bytes, that is the high
    // product plus the low product >> 8, all >> 11, and the floor is the same
    // because the low byte of the low product cannot carry past bit 11 of the
    // sum. nv goes into the high product at bit 11.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] low_product;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] high_product;

    reg         valid_2;
    reg  [22:0] low_product_2;
    reg  [31:0] high_product_2;
    reg  [23:0] magnitude_2;
    reg         zero_2;

    assign low_product = magnitude_1 * {8'd0, phase_var_1[7:0]};
    assign high_product = magnitude_1 * {8'd0, phase_var_1[15:8]} + {5'd0, noise_var_1, 11'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    sdm_clock_gate u_clock_gate_2 (
        .clk        (clk),
        .enable     (valid_1),
        .test_enable(scan_en),
        .gated_clk  (gated_clk_2)
    );

    always @(posedge gated_clk_2) begin
        low_product_2 <= low_product[30:8];
        high_product_2 <= high_product;
        magnitude_2 <= magnitude_1;
        zero_2 <= magnitude_1 == 24'd0;
    end

    // divisor
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] divisor_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [20:0] divisor_2;

    assign divisor_sum = high_product_2 + {9'd0, low_product_2};
    assign divisor_2 = divisor_sum[31:11];

    // overflow when the quotient needs more than 16 bits, or D = 0
    wire saturate_2;

    assign saturate_2 = !zero_2 && ({11'd0, magnitude_2[23:14]} >= divisor_2);

    // division, dividend 4 * r2
    wire        valid_3;
    wire [20:0] remainder_3;
    wire [20:0] divisor_3;
    wire [15:0] dividend_3;
    wire [15:0] quotient_3;
    wire        saturate_3;
    wire        zero_3;
    wire        valid_4;
    wire [20:0] remainder_4;
    wire [20:0] divisor_4;
    wire [15:0] dividend_4;
    wire [15:0] quotient_4;
    wire        saturate_4;
    wire        zero_4;
    wire        valid_5;
    wire [20:0] remainder_5;
    wire [20:0] divisor_5;
    wire [15:0] dividend_5;
    wire [15:0] quotient_5;
    wire        saturate_5;
    wire        zero_5;
    wire        valid_6;
    wire [20:0] remainder_6;
    wire [20:0] divisor_6;
    wire [15:0] dividend_6;
    wire [15:0] quotient_6;
    wire        saturate_6;
    wire        zero_6;

    sdm_kappa_divide_stage #(.STEPS(2), .REMAINDER_BITS(12), .DIVIDEND_ZEROS(4)) u_divide0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (valid_2),
        .in_remainder ({11'd0, magnitude_2[23:14]}),
        .in_divisor   (divisor_2),
        .in_dividend  ({magnitude_2[13:0], 2'b00}),
        .in_quotient  (16'd0),
        .in_saturate  (saturate_2),
        .in_zero      (zero_2),
        .out_valid    (valid_3),
        .out_remainder(remainder_3),
        .out_divisor  (divisor_3),
        .out_dividend (dividend_3),
        .out_quotient (quotient_3),
        .out_saturate (saturate_3),
        .out_zero     (zero_3)
    );

    sdm_kappa_divide_stage #(.STEPS(4), .REMAINDER_BITS(16), .DIVIDEND_ZEROS(8)) u_divide1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (valid_3),
        .in_remainder (remainder_3),
        .in_divisor   (divisor_3),
        .in_dividend  (dividend_3),
        .in_quotient  (quotient_3),
        .in_saturate  (saturate_3),
        .in_zero      (zero_3),
        .out_valid    (valid_4),
        .out_remainder(remainder_4),
        .out_divisor  (divisor_4),
        .out_dividend (dividend_4),
        .out_quotient (quotient_4),
        .out_saturate (saturate_4),
        .out_zero     (zero_4)
    );

    sdm_kappa_divide_stage #(.STEPS(4), .DIVIDEND_ZEROS(12)) u_divide2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (valid_4),
        .in_remainder (remainder_4),
        .in_divisor   (divisor_4),
        .in_dividend  (dividend_4),
        .in_quotient  (quotient_4),
        .in_saturate  (saturate_4),
        .in_zero      (zero_4),
        .out_valid    (valid_5),
        .out_remainder(remainder_5),
        .out_divisor  (divisor_5),
        .out_dividend (dividend_5),
        .out_quotient (quotient_5),
        .out_saturate (saturate_5),
        .out_zero     (zero_5)
    );

    sdm_kappa_divide_stage #(.STEPS(3), .DIVIDEND_ZEROS(15)) u_divide3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (valid_5),
        .in_remainder (remainder_5),
        .in_divisor   (divisor_5),
        .in_dividend  (dividend_5),
        .in_quotient  (quotient_5),
        .in_saturate  (saturate_5),
        .in_zero      (zero_5),
        .out_valid    (valid_6),
        .out_remainder(remainder_6),
        .out_divisor  (divisor_6),
        .out_dividend (dividend_6),
        .out_quotient (quotient_6),
        .out_saturate (saturate_6),
        .out_zero     (zero_6)
    );

    // last stage: only the quotient is used
    /* verilator lint_off PINCONNECTEMPTY */
    sdm_kappa_divide_stage #(.STEPS(3)) u_divide4 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (valid_6),
        .in_remainder (remainder_6),
        .in_divisor   (divisor_6),
        .in_dividend  (dividend_6),
        .in_quotient  (quotient_6),
        .in_saturate  (saturate_6),
        .in_zero      (zero_6),
        .out_valid    (out_valid),
        .out_remainder(),
        .out_divisor  (),
        .out_dividend (),
        .out_quotient (out_kappa),
        .out_saturate (),
        .out_zero     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
