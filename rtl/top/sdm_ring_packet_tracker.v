// Byte position and header of the ring packet passing a node
module sdm_ring_packet_tracker (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       in_valid,
    input  wire [7:0] in_data,
    output wire [3:0] position,
    output wire [1:0] header_node,
    output wire [1:0] header_op,
    output wire [3:0] header_register
);

    localparam [3:0] PAST_END = 4'd12;

    reg [3:0] count;
    reg [7:0] header;

    // position of the next valid byte, parked at 12 past the packet
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            count <= 4'd0;
        end else if (!in_valid) begin
            count <= 4'd0;
        end else if (count != PAST_END) begin
            count <= count + 4'd1;
        end
    end

    // header
    always @(posedge ring_clk) begin
        if (in_valid && count == 4'd0) begin
            header <= in_data;
        end
    end

    assign position = count;
    assign header_node = header[7:6];
    assign header_op = header[5:4];
    assign header_register = header[3:0];

endmodule
