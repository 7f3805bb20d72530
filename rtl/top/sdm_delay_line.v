// Valid-gated delay line for sideband bits
module sdm_delay_line #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data
);

    // stage k holds the bits k + 1 cycles after the input
    wire [DEPTH:0]   chain_valid;
    wire [WIDTH-1:0] chain_data [0:DEPTH];

    assign chain_valid[0] = in_valid;
    assign chain_data[0] = in_data;

    genvar stage;
    generate
        for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_stage
            reg             valid;
            reg [WIDTH-1:0] data;
            wire            gated_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= chain_valid[stage];
                end
            end

            sdm_clock_gate u_clock_gate (
                .clk        (clk),
                .enable     (chain_valid[stage]),
                .test_enable(scan_en),
                .gated_clk  (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= chain_data[stage];
            end

            assign chain_valid[stage+1] = valid;
            assign chain_data[stage+1] = data;
        end
    endgenerate

    assign out_valid = chain_valid[DEPTH];
    assign out_data = chain_data[DEPTH];

endmodule
