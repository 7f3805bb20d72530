// Ring node 1 holds the shadow radial_weight and llr_scale, which a write only
// changes once the whole packet has passed. A start on register 2 posts a
// commit, and the clk side copies both shadows while the request is up. We
// refuse writes and a second commit with busy until the handshake is idle.
module sdm_ring_weight_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        in_valid,
    input  wire [7:0]  in_data,
    output reg         out_valid,
    output reg  [7:0]  out_data,
    input  wire        clk,
    input  wire        rst_n,
    output wire        commit_request,
    output reg  [15:0] shadow_radial_weight,
    output reg  [15:0] shadow_llr_scale,
    input  wire        commit_complete
);

    localparam [1:0] NODE = 2'd1;
    localparam [1:0] OP_READ = 2'd0;
    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_START = 2'd2;
    localparam [1:0] OP_COLLECT = 2'd3;

    wire [3:0] position;
    wire [1:0] header_node;
    wire [1:0] header_op;
    wire [3:0] header_register;
    wire       ring_busy;
    wire       ring_done;

    reg        accepted;
    reg        done;
    reg [15:0] write_data;

    sdm_ring_packet_tracker u_tracker (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .position       (position),
        .header_node    (header_node),
        .header_op      (header_op),
        .header_register(header_register)
    );

    // operation decode
    wire addressed = header_node == NODE;
    wire radial_read = addressed && header_op == OP_READ && header_register == 4'd0;
    wire radial_write = addressed && header_op == OP_WRITE && header_register == 4'd0;
    wire scale_read = addressed && header_op == OP_READ && header_register == 4'd1;
    wire scale_write = addressed && header_op == OP_WRITE && header_register == 4'd1;
    wire commit_start = addressed && header_op == OP_START && header_register == 4'd2;
    wire commit_collect = addressed && header_op == OP_COLLECT && header_register == 4'd2;
    wire any_read = radial_read || scale_read;
    wire any_write = radial_write || scale_write;
    wire hit = any_read || any_write || commit_start || commit_collect;

    // byte slots
    wire status_slot = in_valid && position == 4'd1;
    wire value_slot = in_valid && position >= 4'd4 && position <= 4'd11;
    wire last_slot = in_valid && position == 4'd11;
    wire [2:0] value_index = position[2:0] - 3'd4;

    // status byte
    wire refused = (any_write || commit_start) && ring_busy;
    wire done_bit = any_read || (any_write && !ring_busy) || (commit_collect && done);
    wire [7:0] status = {5'd0, hit, refused, done_bit};

    // Writes and starts are decided at the status byte and carried out after
    // byte 11, so a short packet changes nothing.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            accepted <= 1'b0;
        end else if (status_slot) begin
            accepted <= (any_write || commit_start) && !ring_busy;
        end
    end

    // write data bytes
    always @(posedge ring_clk) begin
        if (in_valid && position == 4'd4 && any_write) begin
            write_data[7:0] <= in_data;
        end
        if (in_valid && position == 4'd5 && any_write) begin
            write_data[15:8] <= in_data;
        end
    end

    // Shadows keep their values through a ring reset.
    always @(posedge ring_clk) begin
        if (last_slot && accepted && radial_write) begin
            shadow_radial_weight <= write_data;
        end
        if (last_slot && accepted && scale_write) begin
            shadow_llr_scale <= write_data;
        end
    end

    wire start = last_slot && accepted && commit_start;

    sdm_handshake u_handshake (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .start       (start),
        .ring_busy   (ring_busy),
        .ring_done   (ring_done),
        .clk         (clk),
        .rst_n       (rst_n),
        .clk_request (commit_request),
        .clk_complete(commit_complete)
    );

    // done flag
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            done <= 1'b0;
        end else if (start) begin
            done <= 1'b0;
        end else if (ring_done) begin
            done <= 1'b1;
        end
    end

    // read value
    wire [15:0] register_value = radial_read ? shadow_radial_weight : (scale_read ? shadow_llr_scale : 16'd0);
    wire [63:0] value = {48'd0, register_value};

    // ring output stage
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge ring_clk) begin
        if (status_slot && addressed) begin
            out_data <= status;
        end else if (value_slot && (any_read || commit_collect)) begin
            out_data <= value[{value_index, 3'b000} +: 8];
        end else begin
            out_data <= in_data;
        end
    end

endmodule
