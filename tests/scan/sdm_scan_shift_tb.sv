// Scan shift check: a pseudo-random stream through every chain of a stitched netlist
`timescale 1ns / 1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module sdm_scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam real SHIFT_HALF = 10.0;
    localparam int MARGIN = 64;
    localparam int REPORT_LIMIT = 5;

    logic              clk = 1'b0;
    logic              rst_n = 1'b1;
    logic              scan_en = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(SHIFT_HALF) clk = ~clk;

`ifdef SCAN_TOP
    // Both clocks shift at 20 ns, in phase, because no chain mixes them.
    wire ring_clk = clk;

    sdm_top u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .sym_valid     (1'b0),
        .sym_stream    (1'b0),
        .sym_last      (1'b0),
        .sym_i         (12'd0),
        .sym_q         (12'd0),
        .est_valid     (1'b0),
        .est_stream    (1'b0),
        .est_phase_var (16'd0),
        .est_noise_var (16'd0),
        .llr_valid     (),
        .llr_stream    (),
        .llr_last      (),
        .llr_data      (),
        .llr_credit    (1'b0),
        .ring_clk      (ring_clk),
        .ring_rst_n    (rst_n),
        .ring_in_valid (1'b0),
        .ring_in_data  (8'd0),
        .ring_out_valid(),
        .ring_out_data (),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    sdm_tile u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .bc_valid        (1'b0),
        .bc_radius       (12'd0),
        .bc_angle        (12'd0),
        .bc_kappa        (16'd0),
        .bc_radial_weight(16'd0),
        .cand            (144'd0),
        .min_valid       (),
        .min_metric      ()
    );
`endif

    // chain description
    int length [CHAINS];
    int source [CHAINS];
    int inverted [CHAINS];
    int longest;

    // stimulus per scan_in and the streams seen on scan_out
    bit   stream [CHAINS][];
    logic seen [CHAINS][];
    int   shifts;

    function automatic bit [31:0] xorshift(bit [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    task automatic read_chains();
        int count;
        if (!$value$plusargs("chain_count=%d", count))
            $fatal(1, "SCAN no +chain_count given");
        if (count != CHAINS)
            $fatal(1, "SCAN the netlist has %0d chains, the bench was built for %0d", count, CHAINS);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]))
                $fatal(1, "SCAN no length for chain %0d", chain);
            if (!$value$plusargs($sformatf("chain%0d_input=%%d", chain), source[chain]))
                $fatal(1, "SCAN no scan_in for chain %0d", chain);
            if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain]))
                $fatal(1, "SCAN no inversion for chain %0d", chain);
            if (length[chain] < 1 || source[chain] < 0 || source[chain] >= CHAINS)
                $fatal(1, "SCAN chain %0d: length %0d from scan_in[%0d] is not usable",
                       chain, length[chain], source[chain]);
            if (length[chain] > longest)
                longest = length[chain];
        end
    endtask

    initial begin
        bit [31:0] state [CHAINS];
        int errors;

        read_chains();

        // Every pattern bit must come out of the longest chain, so we shift the pattern and then the
        // longest length again.
        shifts = longest + MARGIN + longest;
        for (int chain = 0; chain < CHAINS; chain++) begin
            stream[chain] = new[shifts];
            seen[chain] = new[shifts];
            state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
            for (int shift = 0; shift < shifts; shift++) begin
                state[chain] = xorshift(state[chain]);
                stream[chain][shift] = state[chain][31];
            end
        end
        $display("SCAN %0d chains, longest %0d, %0d shifts at %0.0f ns", CHAINS, longest, shifts,
                 2 * SHIFT_HALF);

        // shift, input at the falling edge
        for (int shift = 0; shift < shifts; shift++) begin
            for (int port = 0; port < CHAINS; port++)
                scan_in[port] = stream[port][shift];
            @(posedge clk);
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++)
                seen[chain][shift] = scan_out[chain];
        end

        // After shift s the last flop of a chain of length n holds input bit s - n + 1.
        errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int compared;
            wrong = 0;
            compared = 0;
            for (int shift = length[chain] - 1; shift < shifts; shift++) begin
                logic expected;
                expected = stream[source[chain]][shift - length[chain] + 1] ^ inverted[chain][0];
                compared++;
                if (seen[chain][shift] !== expected) begin
                    wrong++;
                    if (wrong <= REPORT_LIMIT)
                        $error("SCAN chain %0d mismatch at shift %0d: scan_out[%0d] = %b, expected %b",
                               chain, shift, chain, seen[chain][shift], expected);
                end
            end
            if (wrong > 0)
                $error("SCAN chain %0d: %0d of %0d bits wrong (length %0d from scan_in[%0d])",
                       chain, wrong, compared, length[chain], source[chain]);
            else
                $display("SCAN chain %0d: %0d bits intact through %0d flops from scan_in[%0d]",
                         chain, compared, length[chain], source[chain]);
            errors += wrong;
        end

        if (errors > 0) begin
            $display("SCAN FAIL");
            $fatal(1, "SCAN %0d bits wrong", errors);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
