// Octant fold of a received symbol into 0 <= y <= x
module sdm_octant_fold (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [11:0] in_i,
    input  wire [11:0] in_q,
    output reg         out_valid,
    output reg  [11:0] out_x,
    output reg  [11:0] out_y,
    output reg  [2:0]  out_fold
);

    wire gated_clk;

    wire        sign_i;
    wire        sign_q;
    wire [11:0] magnitude_i;
    wire [11:0] magnitude_q;
    wire        swap;

    // magnitudes, unsigned so that -2048 gives 2048
    assign sign_i = in_i[11];
    assign sign_q = in_q[11];
    assign magnitude_i = sign_i ? 12'd0 - in_i : in_i;
    assign magnitude_q = sign_q ? 12'd0 - in_q : in_q;

    // diagonal stays unswapped
    assign swap = magnitude_q > magnitude_i;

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
        out_x <= swap ? magnitude_q : magnitude_i;
        out_y <= swap ? magnitude_i : magnitude_q;
        out_fold <= {swap, sign_q, sign_i};
    end

endmodule
