// Status word of the clk domain: sticky bits, stray counts and snapshots
//
// Events from the symbol store and the LLR buffer set sticky bits and count
// stray estimates. A request from the control node either takes a snapshot into
// status_word or, with status_clear, clears the sticky bits and counts. The
// snapshot stays put until the next request.
module sdm_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [1:0]  stray_estimate,
    input  wire [1:0]  symbol_overflow,
    input  wire [1:0]  list_overflow,
    input  wire        credit_overflow,
    input  wire [5:0]  credit_count,

    input  wire        status_request,
    input  wire        status_clear,
    output reg         status_complete,
    output wire [63:0] status_word
);

    reg [7:0] stray_count0;
    reg [7:0] stray_count1;
    reg       credit_overflow_seen;
    reg [1:0] symbol_overflow_seen;
    reg [1:0] list_overflow_seen;
    reg       request_done;

    wire        start;
    wire        clear;

    assign start = status_request & ~request_done;
    assign clear = start & status_clear;

    // request control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_done <= 1'b0;
            status_complete <= 1'b0;
        end else begin
            status_complete <= start;
            if (start) begin
                request_done <= 1'b1;
            end else if (!status_request) begin
                request_done <= 1'b0;
            end
        end
    end

    // A clear wins over an event in the same cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_overflow_seen <= 1'b0;
            symbol_overflow_seen <= 2'b00;
            list_overflow_seen <= 2'b00;
        end else if (clear) begin
            credit_overflow_seen <= 1'b0;
            symbol_overflow_seen <= 2'b00;
            list_overflow_seen <= 2'b00;
        end else begin
            credit_overflow_seen <= credit_overflow_seen | credit_overflow;
            symbol_overflow_seen <= symbol_overflow_seen | symbol_overflow;
            list_overflow_seen <= list_overflow_seen | list_overflow;
        end
    end

    // The stray counts take a clock only on a stray estimate or a clear.
    wire count0_clk;
    wire count1_clk;

    sdm_clock_gate u_count0_gate (
        .clk        (clk),
        .enable     (clear | stray_estimate[0]),
        .test_enable(scan_en),
        .gated_clk  (count0_clk)
    );

    always @(posedge count0_clk or negedge rst_n) begin
        if (!rst_n) begin
            stray_count0 <= 8'd0;
        end else if (clear) begin
            stray_count0 <= 8'd0;
        end else if (stray_count0 != 8'hff) begin
            stray_count0 <= stray_count0 + 8'd1;
        end
    end

    sdm_clock_gate u_count1_gate (
        .clk        (clk),
        .enable     (clear | stray_estimate[1]),
        .test_enable(scan_en),
        .gated_clk  (count1_clk)
    );

    always @(posedge count1_clk or negedge rst_n) begin
        if (!rst_n) begin
            stray_count1 <= 8'd0;
        end else if (clear) begin
            stray_count1 <= 8'd0;
        end else if (stray_count1 != 8'hff) begin
            stray_count1 <= stray_count1 + 8'd1;
        end
    end

    // snapshot: only the word's defined bits are held, the others read 0
    wire snapshot_clk;
    reg [20:0] status_flags;
    reg [5:0]  status_credit;

    sdm_clock_gate u_snapshot_gate (
        .clk        (clk),
        .enable     (start & ~status_clear),
        .test_enable(scan_en),
        .gated_clk  (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        status_flags <= {list_overflow_seen, symbol_overflow_seen, credit_overflow_seen,
                         stray_count1, stray_count0};
        status_credit <= credit_count;
    end

    assign status_word = {26'd0, status_credit, 11'd0, status_flags};

endmodule
