// Reset synchronizer: asserts at once, releases after two edges
module sdm_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan controls the reset directly
    assign rst_n_out = test_mode ? rst_n : stage2;

endmodule
