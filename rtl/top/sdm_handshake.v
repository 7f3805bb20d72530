// A start on the ring side raises the request, and the clk side acknowledges it
// through its own synchronizer once the access is complete. We drop the request
// when the synchronized acknowledge arrives, and the clk side drops the
// acknowledge once the request has gone. A reset of either side clears only
// that side, and the handshake still settles back to idle.
module sdm_handshake (
    input  wire ring_clk,
    input  wire ring_rst_n,
    input  wire start,
    output wire ring_busy,
    output wire ring_done,
    input  wire clk,
    input  wire rst_n,
    output wire clk_request,
    input  wire clk_complete
);

    reg  request;
    reg  acknowledge;
    wire request_sync;
    wire acknowledge_sync;

    // ring side
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end else if (start && !ring_busy) begin
            request <= 1'b1;
        end
    end

    sdm_sync u_acknowledge_sync (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .d    (acknowledge),
        .q    (acknowledge_sync)
    );

    assign ring_busy = request | acknowledge_sync;

    // Done is taken while the request is still up, so an acknowledge left over
    // from before a ring reset can never report a completion.
    assign ring_done = request & acknowledge_sync;

    // clk side
    sdm_sync u_request_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (request),
        .q    (request_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end else if (clk_complete) begin
            acknowledge <= 1'b1;
        end
    end

    assign clk_request = request_sync & ~acknowledge;

endmodule
