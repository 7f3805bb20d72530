// Weight sets: two working copies of the ring's weights and their commit
//
// A commit from the ring copies both shadow weights into the set that is not
// the newest, once no symbol in flight and no open block uses that set, and then
// makes it the newest. Symbols carry their set tag down the pipeline and read
// their radial weight at e7 and their LLR scale at e18. Neither the sets nor the
// newest index is reset, so a clk reset keeps the weights.
module sdm_weight_sets (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sram_clear,
    input  wire        scan_en,

    input  wire        commit_request,
    input  wire [15:0] shadow_radial_weight,
    input  wire [15:0] shadow_llr_scale,
    output reg         commit_complete,

    input  wire        issue_valid,
    input  wire        issue_set,
    input  wire        retire_valid,
    input  wire        retire_set,
    input  wire [1:0]  stream_active,
    input  wire [1:0]  stream_set,
    output wire        newest,

    input  wire        radial_select,
    output wire [15:0] radial_weight,
    input  wire        scale_select,
    output wire [15:0] llr_scale
);

    reg [15:0] radial_weight0;
    reg [15:0] radial_weight1;
    reg [15:0] llr_scale0;
    reg [15:0] llr_scale1;
    reg        newest_set;
    reg [5:0]  in_flight0;
    reg [5:0]  in_flight1;
    reg        commit_done;

    wire [1:0] set_used;
    wire       target;
    wire       target_used;
    wire       commit;

    // in-flight count per set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight0 <= 6'd0;
            in_flight1 <= 6'd0;
        end else begin
            if (issue_valid && !issue_set && !(retire_valid && !retire_set)) begin
                in_flight0 <= in_flight0 + 6'd1;
            end else if (!(issue_valid && !issue_set) && retire_valid && !retire_set) begin
                in_flight0 <= in_flight0 - 6'd1;
            end
            if (issue_valid && issue_set && !(retire_valid && retire_set)) begin
                in_flight1 <= in_flight1 + 6'd1;
            end else if (!(issue_valid && issue_set) && retire_valid && retire_set) begin
                in_flight1 <= in_flight1 - 6'd1;
            end
        end
    end

    // set in use
    assign set_used[0] = (in_flight0 != 6'd0) |
                         (issue_valid & ~issue_set) |
                         (stream_active[0] & ~stream_set[0]) |
                         (stream_active[1] & ~stream_set[1]);
    assign set_used[1] = (in_flight1 != 6'd0) |
                         (issue_valid & issue_set) |
                         (stream_active[0] & stream_set[0]) |
                         (stream_active[1] & stream_set[1]);

    // While neither set is used we load set 0, which also gives the newest
    // index a known value after the first commit.
    assign target = (set_used == 2'b00) ? 1'b0 : ~newest_set;
    assign target_used = target ? set_used[1] : set_used[0];

    // commit control
    assign commit = commit_request & ~commit_done & ~target_used & ~sram_clear;

    always @(posedge clk) begin
        if (sram_clear) begin
            commit_done <= 1'b0;
            commit_complete <= 1'b0;
        end else begin
            commit_complete <= commit;
            if (commit) begin
                commit_done <= 1'b1;
            end else if (!commit_request) begin
                commit_done <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (commit) begin
            newest_set <= target;
        end
    end

    // Each set takes a clock edge only on its own commit.
    wire set0_clk;
    wire set1_clk;

    sdm_clock_gate u_set0_gate (
        .clk        (clk),
        .enable     (commit & ~target),
        .test_enable(scan_en),
        .gated_clk  (set0_clk)
    );

    always @(posedge set0_clk) begin
        radial_weight0 <= shadow_radial_weight;
        llr_scale0 <= shadow_llr_scale;
    end

    sdm_clock_gate u_set1_gate (
        .clk        (clk),
        .enable     (commit & target),
        .test_enable(scan_en),
        .gated_clk  (set1_clk)
    );

    always @(posedge set1_clk) begin
        radial_weight1 <= shadow_radial_weight;
        llr_scale1 <= shadow_llr_scale;
    end

    assign newest = newest_set;

    // weight reads
    assign radial_weight = radial_select ? radial_weight1 : radial_weight0;
    assign llr_scale = scale_select ? llr_scale1 : llr_scale0;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(retire_valid && !retire_set && in_flight0 == 6'd0));
            assert (!(retire_valid && retire_set && in_flight1 == 6'd0));
        end
    end
`endif

endmodule
