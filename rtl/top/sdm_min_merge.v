// Fieldwise minimum of two per-bit metric vectors
module sdm_min_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [383:0] in_a,
    input  wire [383:0] in_b,
    output reg          out_valid,
    output reg  [383:0] out_min
);

    localparam FIELDS = 24;

    wire gated_clk;

    reg [383:0] minimum;
    integer field;

    always @* begin
        for (field = 0; field < FIELDS; field = field + 1) begin
            if (in_b[field*16 +: 16] < in_a[field*16 +: 16]) begin
                minimum[field*16 +: 16] = in_b[field*16 +: 16];
            end else begin
                minimum[field*16 +: 16] = in_a[field*16 +: 16];
            end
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

    always @(posedge gated_clk) begin
        out_min <= minimum;
    end

endmodule
