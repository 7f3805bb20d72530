// Ring node 0 answers the identity read within the packet. A start on register
// 1 or 2 posts a snapshot or a clear of the clk status word through our
// handshake. A later collect returns the done bit and, for register 1, the
// snapshot we copied when the acknowledge came back; a collect that answered
// not done keeps the previous snapshot to its last byte.
`include "sdm_params.vh"

module sdm_ring_control_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        in_valid,
    input  wire [7:0]  in_data,
    output reg         out_valid,
    output reg  [7:0]  out_data,
    input  wire        clk,
    input  wire        rst_n,
    output wire        status_request,
    output reg         status_clear,
    input  wire        status_complete,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] status_word
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam [1:0] NODE = 2'd0;
    localparam [1:0] OP_READ = 2'd0;
    localparam [1:0] OP_START = 2'd2;
    localparam [1:0] OP_COLLECT = 2'd3;
    localparam [63:0] IDENTITY = {32'd0, 8'h01, 8'd`SDM_CANDS, 16'h5D4D};

    wire [3:0] position;
    wire [1:0] header_node;
    wire [1:0] header_op;
    wire [3:0] header_register;
    wire       ring_busy;
    wire       ring_done;

    reg        accepted;
    reg        done;
    reg        collect_hold;
    reg        copy_pending;
    // the status word's defined bits (20:0 and 37:32); the others read 0
    reg [20:0] snapshot_flags;
    reg [5:0]  snapshot_credit;
    wire [63:0] snapshot = {26'd0, snapshot_credit, 11'd0, snapshot_flags};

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
    wire identity_read = addressed && header_op == OP_READ && header_register == 4'd0;
    wire snapshot_start = addressed && header_op == OP_START && header_register == 4'd1;
    wire clear_start = addressed && header_op == OP_START && header_register == 4'd2;
    wire snapshot_collect = addressed && header_op == OP_COLLECT && header_register == 4'd1;
    wire clear_collect = addressed && header_op == OP_COLLECT && header_register == 4'd2;
    wire any_start = snapshot_start || clear_start;
    wire any_collect = snapshot_collect || clear_collect;
    wire hit = identity_read || any_start || any_collect;

    // byte slots
    wire status_slot = in_valid && position == 4'd1;
    wire value_slot = in_valid && position >= 4'd4 && position <= 4'd11;
    wire last_slot = in_valid && position == 4'd11;
    wire [2:0] value_index = position[2:0] - 3'd4;

    // status byte
    wire done_bit = identity_read || (any_collect && done);
    wire busy_bit = any_start && ring_busy;
    wire [7:0] status = {5'd0, hit, busy_bit, done_bit};

    // A start is decided at the status byte. Only this node's own start can
    // make its handshake busy, so an idle handshake stays idle to byte 11.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            accepted <= 1'b0;
        end else if (status_slot) begin
            accepted <= any_start && !ring_busy;
        end
    end

    always @(posedge ring_clk) begin
        if (status_slot && any_start && !ring_busy) begin
            status_clear <= clear_start;
        end
    end

    wire start = last_slot && accepted;

    sdm_handshake u_handshake (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .start       (start),
        .ring_busy   (ring_busy),
        .ring_done   (ring_done),
        .clk         (clk),
        .rst_n       (rst_n),
        .clk_request (status_request),
        .clk_complete(status_complete)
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

    // A collect that answered not done returns the previous snapshot whole,
    // so while its bytes pass we hold the copy back, and a completion in that
    // time is copied at the first edge after the packet. The done flag keeps
    // its own timing. The clk side holds the status word from its completion
    // until the next request, which no start can raise before the collect
    // has passed, so the word is stable when we copy it.
    wire collect_not_done = status_slot && any_collect && !done;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            collect_hold <= 1'b0;
        end else if (collect_not_done) begin
            collect_hold <= 1'b1;
        end else if (!in_valid || last_slot) begin
            collect_hold <= 1'b0;
        end
    end

    wire copy_held = collect_hold || collect_not_done;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            copy_pending <= 1'b0;
        end else begin
            copy_pending <= (ring_done || copy_pending) && copy_held;
        end
    end

    always @(posedge ring_clk) begin
        if ((ring_done || copy_pending) && !copy_held && !status_clear) begin
            snapshot_flags <= status_word[20:0];
            snapshot_credit <= status_word[37:32];
        end
    end

    // read value
    wire [63:0] value = identity_read ? IDENTITY : (snapshot_collect ? snapshot : 64'd0);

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
        end else if (value_slot && (identity_read || any_collect)) begin
            out_data <= value[{value_index, 3'b000} +: 8];
        end else begin
            out_data <= in_data;
        end
    end

endmodule
