// Four-state reset check of sdm_top: no control output is X or Z once reset has acted
`timescale 1ns / 1ps

module sdm_xcheck_tb;

    localparam real CLK_HALF = 4.255;
    localparam real RING_HALF = 20.0;
    localparam int RESET_CYCLES = 12;
    localparam int IDLE_CYCLES = 100;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n;
    logic        ring_rst_n;

    logic        sym_valid = 1'b0;
    logic        sym_stream = 1'b0;
    logic        sym_last = 1'b0;
    logic [11:0] sym_i = '0;
    logic [11:0] sym_q = '0;
    logic        est_valid = 1'b0;
    logic        est_stream = 1'b0;
    logic [15:0] est_phase_var = '0;
    logic [15:0] est_noise_var = '0;
    logic        llr_credit = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [16:0] scan_in = '0;

    wire         llr_valid;
    wire         llr_stream;
    wire         llr_last;
    wire [59:0]  llr_data;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [16:0]  scan_out;

    always #(CLK_HALF) clk = ~clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    sdm_top u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .sym_valid     (sym_valid),
        .sym_stream    (sym_stream),
        .sym_last      (sym_last),
        .sym_i         (sym_i),
        .sym_q         (sym_q),
        .est_valid     (est_valid),
        .est_stream    (est_stream),
        .est_phase_var (est_phase_var),
        .est_noise_var (est_noise_var),
        .llr_valid     (llr_valid),
        .llr_stream    (llr_stream),
        .llr_last      (llr_last),
        .llr_data      (llr_data),
        .llr_credit    (llr_credit),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Only the control outputs are checked. llr_data and ring_out_data come
    // from data registers without reset and are meaningful only while their
    // valid is high, so X there is expected after reset.
    bit checking = 1'b0;
    int samples = 0;
    int failures = 0;
    int unknown_count [string];

    task automatic check_one(input string name, input logic [7:0] value, input string edge_name);
        if ($isunknown(value)) begin
            if (!unknown_count.exists(name)) begin
                unknown_count[name] = 0;
                $error("XCHECK %s unknown at %t (%s edge): %b", name, $realtime, edge_name, value);
            end
            unknown_count[name]++;
            failures++;
        end
    endtask

    task automatic check_controls(input string edge_name);
        check_one("llr_valid", {7'd0, llr_valid}, edge_name);
        check_one("llr_stream", {7'd0, llr_stream}, edge_name);
        check_one("llr_last", {7'd0, llr_last}, edge_name);
        check_one("ring_out_valid", {7'd0, ring_out_valid}, edge_name);
        check_one("scan_out", scan_out, edge_name);
        samples++;
    endtask

    always @(negedge clk) begin
        if (checking) check_controls("clk");
    end

    always @(negedge ring_clk) begin
        if (checking) check_controls("ring_clk");
    end

    // ring bytes seen at the output
    int ring_bytes = 0;

    always @(posedge ring_clk) begin
        if (checking && ring_out_valid === 1'b1) ring_bytes++;
    end

    // identity read: twelve zero bytes address node 0, register 0, read
    task automatic ring_identity_read();
        for (int index = 0; index < 12; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = 8'h00;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    // reset with both clocks running, from the all-X start
    initial begin
        $timeformat(-9, 2, " ns", 0);
        rst_n = 1'bx;
        ring_rst_n = 1'bx;
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;

        repeat (4) @(posedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk);
        repeat (2) @(posedge ring_clk);

        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        if ($test$plusargs("bad_input")) begin
            // An X on sym_valid alone is absorbed by the store's if statements,
            // which take the else branch, so the ring valid carries the X out.
            repeat (8) @(negedge clk);
            sym_valid = 1'bx;
            ring_in_valid = 1'bx;
            $display("XCHECK bad input: sym_valid and ring_in_valid driven to X at %t", $realtime);
        end

        fork
            repeat (IDLE_CYCLES) @(posedge clk);
            begin
                repeat (3) @(posedge ring_clk);
                if (!$test$plusargs("bad_input")) ring_identity_read();
            end
        join

        repeat (8) @(posedge ring_clk);
        checking = 1'b0;

        if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
            $error("XCHECK mode inputs not held at 0");
            failures++;
        end
        if (!$test$plusargs("bad_input") && ring_bytes != 12) begin
            $error("XCHECK ring returned %0d bytes of a 12-byte packet", ring_bytes);
            failures++;
        end
        if (samples == 0) begin
            $error("XCHECK no samples taken");
            failures++;
        end

        foreach (unknown_count[name]) begin
            $display("XCHECK %s unknown in %0d of %0d samples", name, unknown_count[name], samples);
        end
        $display("XCHECK samples %0d failures %0d ring bytes %0d", samples, failures, ring_bytes);
        if (failures == 0) $display("XCHECK PASS");
        else $error("XCHECK FAIL");
        $finish;
    end

endmodule
