// Ring node 2 posts sector table writes (register 0) and reads (register 1).
// A start loads the macro and sector from bytes 2 and 3 and the word from bytes
// 4 to 11 into registers that the clk side uses while the request is up. When
// a read is acknowledged we copy its word into a ring register for the collect,
// unless a collect that answered not done is passing, which keeps the previous
// word to its last byte.
module sdm_ring_table_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        in_valid,
    input  wire [7:0]  in_data,
    output reg         out_valid,
    output reg  [7:0]  out_data,
    input  wire        clk,
    input  wire        rst_n,
    output wire        table_request,
    output reg         table_write,
    output reg  [3:0]  table_macro,
    output reg  [8:0]  table_sector,
    output reg  [63:0] table_write_data,
    input  wire        table_complete,
    input  wire [63:0] table_read_data
);

    localparam [1:0] NODE = 2'd2;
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
    reg        collect_hold;
    reg        copy_pending;
    reg [63:0] read_word;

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
    wire known_register = header_register == 4'd0 || header_register == 4'd1;
    wire any_start = addressed && header_op == OP_START && known_register;
    wire any_collect = addressed && header_op == OP_COLLECT && known_register;
    wire read_collect = any_collect && header_register == 4'd1;
    wire hit = any_start || any_collect;

    // byte slots
    wire status_slot = in_valid && position == 4'd1;
    wire value_slot = in_valid && position >= 4'd4 && position <= 4'd11;
    wire last_slot = in_valid && position == 4'd11;
    wire [2:0] value_index = position[2:0] - 3'd4;

    // status byte
    wire done_bit = any_collect && done;
    wire busy_bit = any_start && ring_busy;
    wire [7:0] status = {5'd0, hit, busy_bit, done_bit};

    // A start is decided at the status byte. Only this node's own start can
    // make its handshake busy, so an idle handshake stays idle to byte 11 and
    // the access registers are free to load as the bytes pass.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            accepted <= 1'b0;
        end else if (status_slot) begin
            accepted <= any_start && !ring_busy;
        end
    end

    // access registers
    always @(posedge ring_clk) begin
        if (status_slot && any_start && !ring_busy) begin
            table_write <= header_register == 4'd0;
        end
        if (in_valid && accepted && position == 4'd2) begin
            table_sector[7:0] <= in_data;
        end
        if (in_valid && accepted && position == 4'd3) begin
            table_sector[8] <= in_data[0];
            table_macro <= in_data[7:4];
        end
    end

    // One enable per data byte, so that each byte lane is a constant part of the word.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            always @(posedge ring_clk) begin
                if (value_slot && accepted && value_index == lane) begin
                    table_write_data[8*lane +: 8] <= in_data;
                end
            end
        end
    endgenerate

    wire start = last_slot && accepted;

    sdm_handshake u_handshake (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .start       (start),
        .ring_busy   (ring_busy),
        .ring_done   (ring_done),
        .clk         (clk),
        .rst_n       (rst_n),
        .clk_request (table_request),
        .clk_complete(table_complete)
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

    // A collect that answered not done returns the previous word whole, so
    // while its bytes pass we hold the copy back, and a completion in that
    // time is copied at the first edge after the packet. The done flag keeps
    // its own timing. The clk side holds the read word from its completion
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
        if ((ring_done || copy_pending) && !copy_held && !table_write) begin
            read_word <= table_read_data;
        end
    end

    // read value
    wire [63:0] value = read_collect ? read_word : 64'd0;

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
        end else if (value_slot && any_collect) begin
            out_data <= value[{value_index, 3'b000} +: 8];
        end else begin
            out_data <= in_data;
        end
    end

endmodule
