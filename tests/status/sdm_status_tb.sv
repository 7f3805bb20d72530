// Status unit check: one snapshot or clear per request, and no event lost
//
// The control node holds status_request high from its synchronized request
// until the acknowledge of status_complete has come back through the ring
// clock's synchronizers, which is several clk edges at the specified clocks.
// Over that time the unit must act once: status_complete for one edge, one
// snapshot, one clear. An event that comes after the clear, while the request
// is still high, must be counted and reported by the next request.
`timescale 1ns / 1ps

module sdm_status_tb;

    localparam real CLK_HALF = 4.255;
    localparam int HOLD = 8;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [1:0]  stray_estimate = '0;
    logic [1:0]  symbol_overflow = '0;
    logic [1:0]  list_overflow = '0;
    logic        credit_overflow = 1'b0;
    logic [5:0]  credit_count = 6'd24;
    logic        status_request = 1'b0;
    logic        status_clear = 1'b0;
    wire         status_complete;
    wire [63:0]  status_word;

    int errors = 0;
    int completes = 0;

    always #(CLK_HALF) clk = ~clk;

    sdm_status dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .stray_estimate (stray_estimate),
        .symbol_overflow(symbol_overflow),
        .list_overflow  (list_overflow),
        .credit_overflow(credit_overflow),
        .credit_count   (credit_count),
        .status_request (status_request),
        .status_clear   (status_clear),
        .status_complete(status_complete),
        .status_word    (status_word)
    );

    always @(posedge clk) begin
        if (status_complete === 1'b1) begin
            completes++;
        end
    end

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            errors++;
            $display("STATUS %s", what);
        end
    endtask

    // One stray estimate on stream 0, for one edge.
    task automatic stray;
        @(negedge clk) stray_estimate = 2'b01;
        @(negedge clk) stray_estimate = 2'b00;
    endtask

    // A request held for HOLD edges, with an optional stray estimate after `at` edges of it.
    task automatic request(input bit clear, input int at);
        int completes_before;
        completes_before = completes;
        @(negedge clk) begin
            status_request = 1'b1;
            status_clear = clear;
        end
        for (int edge_index = 0; edge_index < HOLD; edge_index++) begin
            if (edge_index == at) begin
                stray_estimate = 2'b01;
            end
            @(negedge clk) stray_estimate = 2'b00;
        end
        status_request = 1'b0;
        status_clear = 1'b0;
        repeat (3) @(negedge clk);
        check(completes - completes_before == 1, $sformatf("request (clear %0d) completed %0d times, not once", clear,
                                                 completes - completes_before));
    endtask

    initial begin
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // two strays, then a snapshot: the word counts both
        stray();
        stray();
        request(1'b0, -1);
        check(status_word[7:0] == 8'd2, $sformatf("snapshot counts %0d strays, not 2", status_word[7:0]));

        // a clear with a stray three edges into the request: the stray comes after the clear
        request(1'b1, 3);
        // the next snapshot must report it
        request(1'b0, -1);
        check(status_word[7:0] == 8'd1,
              $sformatf("a stray during a clear request was lost: the next snapshot counts %0d, not 1",
                        status_word[7:0]));

        // a snapshot is taken once: a stray during the request shows in the next one only
        request(1'b0, 3);
        check(status_word[7:0] == 8'd1,
              $sformatf("a snapshot taken during its request counts %0d strays, not 1", status_word[7:0]));
        request(1'b0, -1);
        check(status_word[7:0] == 8'd2, $sformatf("the next snapshot counts %0d strays, not 2", status_word[7:0]));

        if (errors == 0) begin
            $display("STATUS PASS");
        end else begin
            $display("STATUS FAIL");
            $error("%0d status checks failed", errors);
        end
        $finish;
    end

endmodule
