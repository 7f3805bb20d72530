// CORDIC gain correction, binary angle and sector table address.
// The radius is x * 9949 / 65536 rounded (9949 = 65536 / (4 * K)), the angle
// is z rounded to 12 bits. next_sector is combinational from the inputs so
// that the table can register it in its own address register at the same
// edge as radius and angle are registered here.
module sdm_sector_address (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [15:0] in_x,
    input  wire [15:0] in_z,
    output reg         out_valid,
    output reg  [11:0] out_radius,
    output reg  [11:0] out_angle,
    output wire [8:0]  next_sector
);

    localparam [13:0] GAIN = 14'd9949;

    wire gated_clk;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0] rounded;
    wire [11:0] radius;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] angle_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] angle;
    wire [4:0]  radius_bin;
    wire [3:0]  angle_bin;

    // gain correction, rounded, clamped to 12 bits
    assign scaled = in_x * GAIN + 30'd32768;
    assign rounded = scaled[29:16];
    assign radius = (rounded[13:12] != 2'b00) ? 12'd4095 : rounded[11:0];

    // 12-bit angle, modulo one turn
    assign angle_sum = in_z + 16'd8;
    assign angle = angle_sum[15:4];

    // a slightly negative angle wraps to the top and goes to bin 0
    assign radius_bin = radius[11:7];
    assign angle_bin = angle[11] ? 4'd0 : (angle[10:9] != 2'b00) ? 4'd15 : angle[8:5];
    assign next_sector = {radius_bin, angle_bin};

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
        out_radius <= radius;
        out_angle <= angle;
    end

endmodule
