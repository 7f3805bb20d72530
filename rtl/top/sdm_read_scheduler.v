// Read scheduler: picks the stream to issue and the weight set of its block
//
// Streams with a released head block take turns, and a symbol is issued only
// while the LLR buffer has room for it and for every symbol still in flight, so
// the pipeline never has to stop. Empty head blocks are popped without an issue.
// A stream takes the newest weight set at its block's first symbol and keeps it
// until the block's last symbol has been issued.
module sdm_read_scheduler (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [1:0] head_issuable,
    input  wire [1:0] head_empty,
    input  wire [1:0] head_last,
    input  wire [9:0] llr_occupancy,
    input  wire       retire_valid,
    input  wire       newest,

    output wire       issue_valid,
    output wire       issue_stream,
    output wire       issue_set,
    output wire [1:0] skip,
    output wire       slot_free,
    output wire [1:0] stream_active,
    output wire [1:0] stream_set
);

    localparam LLR_DEPTH = 11'd512;

    reg       last_stream;
    reg [5:0] in_flight;
    reg [1:0] active;
    reg [1:0] current_set;

    wire        both_ready;
    wire [10:0] llr_committed;
    wire        room;
    wire        chosen_active;
    wire        chosen_set;
    wire        chosen_last;

    // round robin
    assign both_ready = head_issuable[0] & head_issuable[1];
    assign issue_stream = both_ready ? ~last_stream : head_issuable[1];

    // LLR room
    assign llr_committed = {1'b0, llr_occupancy} + {5'd0, in_flight};
    assign room = llr_committed < LLR_DEPTH;

    assign issue_valid = (head_issuable[0] | head_issuable[1]) & room;
    assign slot_free = ~issue_valid;
    assign skip = head_empty;

    // weight set of the block
    assign chosen_active = issue_stream ? active[1] : active[0];
    assign chosen_set = issue_stream ? current_set[1] : current_set[0];
    assign chosen_last = issue_stream ? head_last[1] : head_last[0];
    assign issue_set = chosen_active ? chosen_set : newest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_stream <= 1'b0;
            active <= 2'b00;
        end else if (issue_valid) begin
            last_stream <= issue_stream;
            active[issue_stream] <= ~chosen_last;
        end
    end

    always @(posedge clk) begin
        if (issue_valid) begin
            current_set[issue_stream] <= issue_set;
        end
    end

    assign stream_active = active;
    assign stream_set = current_set;

    // in-flight count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 6'd0;
        end else if (issue_valid && !retire_valid) begin
            in_flight <= in_flight + 6'd1;
        end else if (!issue_valid && retire_valid) begin
            in_flight <= in_flight - 6'd1;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(retire_valid && in_flight == 6'd0));
        end
    end
`endif

endmodule
