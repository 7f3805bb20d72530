// Four CORDIC vectoring iterations, one pipeline stage
module sdm_cordic_stage #(
    parameter FIRST = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [15:0] in_x,
    input  wire [15:0] in_y,
    input  wire [15:0] in_z,
    output reg         out_valid,
    output reg  [15:0] out_x,
    output reg  [15:0] out_y,
    output reg  [15:0] out_z
);

    localparam STEPS = 4;

    // atan(2^-i) in 1/65536 of a turn
    function [15:0] arctangent;
        input integer iteration;
        begin
            case (iteration)
                0:       arctangent = 16'd8192;
                1:       arctangent = 16'd4836;
                2:       arctangent = 16'd2555;
                3:       arctangent = 16'd1297;
                4:       arctangent = 16'd651;
                5:       arctangent = 16'd326;
                6:       arctangent = 16'd163;
                7:       arctangent = 16'd81;
                8:       arctangent = 16'd41;
                9:       arctangent = 16'd20;
                10:      arctangent = 16'd10;
                11:      arctangent = 16'd5;
                default: arctangent = 16'd0;
            endcase
        end
    endfunction

    wire gated_clk;

    reg signed [15:0] x [0:STEPS];
    reg signed [15:0] y [0:STEPS];
    reg signed [15:0] z [0:STEPS];
    integer step;

    // rotate toward y = 0; x stays positive
    always @* begin
        x[0] = in_x;
        y[0] = in_y;
        z[0] = in_z;
        for (step = 0; step < STEPS; step = step + 1) begin
            if (!y[step][15]) begin
                x[step + 1] = x[step] + (y[step] >>> (FIRST + step));
                y[step + 1] = y[step] - (x[step] >>> (FIRST + step));
                z[step + 1] = z[step] + arctangent(FIRST + step);
            end else begin
                x[step + 1] = x[step] - (y[step] >>> (FIRST + step));
                y[step + 1] = y[step] + (x[step] >>> (FIRST + step));
                z[step + 1] = z[step] - arctangent(FIRST + step);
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
        out_x <= x[STEPS];
        out_y <= y[STEPS];
        out_z <= z[STEPS];
    end

endmodule
