// Restoring division steps for the kappa quotient, one pipeline stage
module sdm_kappa_divide_stage #(
    parameter STEPS = 4,
    // low bits of out_remainder that can be nonzero, and low bits of
    // out_dividend that are always zero, from the stage's place in the divider;
    // only the others are registers
    parameter REMAINDER_BITS = 21,
    parameter DIVIDEND_ZEROS = STEPS
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [20:0] in_remainder,
    input  wire [20:0] in_divisor,
    input  wire [15:0] in_dividend,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] in_quotient,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        in_saturate,
    input  wire        in_zero,
    output reg         out_valid,
    output wire [20:0] out_remainder,
    output reg  [20:0] out_divisor,
    output wire [15:0] out_dividend,
    output reg  [15:0] out_quotient,
    output reg         out_saturate,
    output reg         out_zero
);

    wire gated_clk;

    /* verilator lint_off UNUSEDSIGNAL */
    reg [20:0]      remainder;
    reg [15:0]      dividend;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [STEPS-1:0] bits;
    reg [21:0]      shifted;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [22:0]      difference;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [STEPS-1:0] new_bits;
    integer step;

    // shift in the next dividend bit, subtract where it fits
    always @* begin
        remainder = in_remainder;
        dividend = in_dividend;
        bits = {STEPS{1'b0}};
        for (step = STEPS - 1; step >= 0; step = step - 1) begin
            shifted = {remainder, dividend[15]};
            dividend = {dividend[14:0], 1'b0};
            difference = {1'b0, shifted} - {2'b00, in_divisor};
            bits[step] = !difference[22];
            remainder = difference[22] ? shifted[20:0] : difference[20:0];
        end
    end

    // overflow and zero override the computed bits
    always @* begin
        if (in_saturate) begin
            new_bits = {STEPS{1'b1}};
        end else if (in_zero) begin
            new_bits = {STEPS{1'b0}};
        end else begin
            new_bits = bits;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    sdm_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    reg [REMAINDER_BITS-1:0] held_remainder;
    reg [15:DIVIDEND_ZEROS]  held_dividend;

    always @(posedge gated_clk) begin
        held_remainder <= remainder[REMAINDER_BITS-1:0];
        out_divisor <= in_divisor;
        held_dividend <= dividend[15:DIVIDEND_ZEROS];
        out_quotient <= {in_quotient[15-STEPS:0], new_bits};
        out_saturate <= in_saturate;
        out_zero <= in_zero;
    end

    assign out_remainder[REMAINDER_BITS-1:0] = held_remainder;
    assign out_dividend[15:DIVIDEND_ZEROS] = held_dividend;
    assign out_dividend[DIVIDEND_ZEROS-1:0] = {DIVIDEND_ZEROS{1'b0}};

    generate
        if (REMAINDER_BITS < 21) begin : g_remainder_zero
            assign out_remainder[20:REMAINDER_BITS] = {(21 - REMAINDER_BITS){1'b0}};
        end
    endgenerate

endmodule
