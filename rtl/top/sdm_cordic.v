// CORDIC vectoring of the folded symbol, twelve iterations in three stages
// of four. out_x still carries the CORDIC gain, which the sector stage takes
// out. The residual y of the last stage is not used.
module sdm_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [11:0] in_x,
    input  wire [11:0] in_y,
    output wire        out_valid,
    output wire [15:0] out_x,
    output wire [15:0] out_z
);

    wire        valid_1;
    wire [15:0] x_1;
    wire [15:0] y_1;
    wire [15:0] z_1;
    wire        valid_2;
    wire [15:0] x_2;
    wire [15:0] y_2;
    wire [15:0] z_2;

    // iterations 0-3 from x, y scaled by 4
    sdm_cordic_stage #(.FIRST(0)) u_stage0 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (in_valid),
        .in_x     ({2'b00, in_x, 2'b00}),
        .in_y     ({2'b00, in_y, 2'b00}),
        .in_z     (16'd0),
        .out_valid(valid_1),
        .out_x    (x_1),
        .out_y    (y_1),
        .out_z    (z_1)
    );

    // iterations 4-7
    sdm_cordic_stage #(.FIRST(4)) u_stage1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (valid_1),
        .in_x     (x_1),
        .in_y     (y_1),
        .in_z     (z_1),
        .out_valid(valid_2),
        .out_x    (x_2),
        .out_y    (y_2),
        .out_z    (z_2)
    );

    // iterations 8-11
    /* verilator lint_off PINCONNECTEMPTY */
    sdm_cordic_stage #(.FIRST(8)) u_stage2 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (valid_2),
        .in_x     (x_2),
        .in_y     (y_2),
        .in_z     (z_2),
        .out_valid(out_valid),
        .out_x    (out_x),
        .out_y    (),
        .out_z    (out_z)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
