// Latency probe: symbol buffer read to LLR buffer write, counted in clk edges
`timescale 1ns / 1ps

module sdm_latency_tb;

    localparam real CLK_HALF = 4.255;
    localparam real RING_HALF = 20.0;
    localparam int BLOCK_LENGTH = 16;
    localparam int SECTOR = 112;
    localparam int SPEC_BOUND = 27;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;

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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (17'd0),
        .scan_out      (scan_out)
    );

    int failures = 0;

    // ring packets
    typedef logic [7:0] packet_t [0:11];

    packet_t response;
    int      response_bytes = 0;
    event    response_done;

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (response_bytes < 12) response[response_bytes] = ring_out_data;
            response_bytes++;
        end else if (response_bytes != 0) begin
            if (response_bytes != 12) begin
                $error("LATENCY ring returned a packet of %0d bytes", response_bytes);
                failures++;
            end
            response_bytes = 0;
            -> response_done;
        end
    end

    task automatic ring_transfer(input logic [7:0] header, input logic [15:0] address,
                                 input logic [63:0] data, output logic [7:0] status,
                                 output logic [63:0] value);
        packet_t packet;
        packet[0] = header;
        packet[1] = 8'h00;
        packet[2] = address[7:0];
        packet[3] = address[15:8];
        for (int index = 0; index < 8; index++) packet[4 + index] = data[8 * index +: 8];

        fork
            @(response_done);
            begin
                for (int index = 0; index < 12; index++) begin
                    @(negedge ring_clk);
                    ring_in_valid = 1'b1;
                    ring_in_data = packet[index];
                end
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
                ring_in_data = '0;
            end
        join
        @(negedge ring_clk);

        status = response[1];
        for (int index = 0; index < 8; index++) value[8 * index +: 8] = response[4 + index];
    endtask

    // write, start or read: the node must recognize it and must not be busy
    task automatic ring_access(input string name, input logic [7:0] header, input logic [15:0] address,
                               input logic [63:0] data, output logic [63:0] value);
        logic [7:0] status;
        ring_transfer(header, address, data, status, value);
        if (status[2] !== 1'b1 || status[1] !== 1'b0) begin
            $error("LATENCY ring %s refused: status %b", name, status);
            failures++;
        end
    endtask

    // collect until done
    task automatic ring_wait_done(input string name, input logic [7:0] header, output logic [63:0] value);
        logic [7:0] status;
        for (int attempt = 0; attempt < 20; attempt++) begin
            ring_transfer(header, 16'h0000, 64'd0, status, value);
            if (status[2] === 1'b1 && status[0] === 1'b1) return;
        end
        $error("LATENCY ring %s never done", name);
        failures++;
    endtask

    // sector image: candidate k = 4t + c sits in tile t's bus at c
    logic [63:0] sector_word [0:8];

    function automatic logic [35:0] candidate(input int k);
        logic [11:0] radius = 12'(900 + 16 * k);
        logic [11:0] angle = 12'(8 * k);
        logic [11:0] label = 12'(k * 273);
        return {label, angle, radius};
    endfunction

    task automatic build_sector();
        int macro_a [0:3] = '{0, 2, 5, 7};
        int macro_b [0:3] = '{1, 3, 6, 8};
        logic [143:0] bus;
        sector_word[4] = '0;
        for (int tile = 0; tile < 4; tile++) begin
            bus = {candidate(4 * tile + 3), candidate(4 * tile + 2), candidate(4 * tile + 1), candidate(4 * tile)};
            sector_word[macro_a[tile]] = bus[63:0];
            sector_word[macro_b[tile]] = bus[127:64];
            sector_word[4][16 * tile +: 16] = bus[143:128];
        end
    endtask

    // probe: reads at u_symbuf0 port B, writes at u_llrbuf0 port A
    wire probe_read = u_dut.u_symbol_store.u_symbuf0.read_enable;
    wire probe_write = u_dut.u_llr_buffer.u_llrbuf0.write_enable;

    bit probing = 1'b0;
    int edge_count = 0;
    int read_edges [$];
    int latencies [$];

    always @(posedge clk) begin
        edge_count++;
        if (probing) begin
            if ($isunknown({probe_read, probe_write})) begin
                $error("LATENCY unknown buffer enable at edge %0d: read %b write %b", edge_count, probe_read, probe_write);
                failures++;
            end
            if (probe_read === 1'b1) read_edges.push_back(edge_count);
            if (probe_write === 1'b1) begin
                if (read_edges.size() == 0) begin
                    $error("LATENCY LLR write at edge %0d without a symbol read", edge_count);
                    failures++;
                end else begin
                    latencies.push_back(edge_count - read_edges.pop_front());
                end
            end
        end
    end

    // output side: one credit back for every word
    int words = 0;

    always @(posedge clk) begin
        llr_credit <= llr_valid === 1'b1;
        if (probing && llr_valid === 1'b1) begin
            words++;
            if ($isunknown({llr_stream, llr_last, llr_data})) begin
                $error("LATENCY word %0d has unknown bits: stream %b last %b data %h", words, llr_stream, llr_last, llr_data);
                failures++;
            end
            if (llr_last !== (words == BLOCK_LENGTH) || llr_stream !== 1'b0) begin
                $error("LATENCY word %0d: stream %b last %b", words, llr_stream, llr_last);
                failures++;
            end
        end
    end

    task automatic send_symbol(input logic last, input int i, input int q);
        @(negedge clk);
        sym_valid = 1'b1;
        sym_stream = 1'b0;
        sym_last = last;
        sym_i = 12'(i);
        sym_q = 12'(q);
    endtask

    initial begin
        int bound = SPEC_BOUND;
        logic [63:0] value;

        $timeformat(-9, 2, " ns", 0);
        if ($value$plusargs("bad_bound=%d", bound)) begin
            $display("LATENCY bound tightened to %0d cycles", bound);
        end

        fork
            begin
                #(2ms);
                $error("LATENCY time-out");
                $fatal(1, "LATENCY FAIL");
            end
        join_none

        // reset
        repeat (12) @(posedge clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        probing = 1'b1;
        repeat (4) @(posedge ring_clk);

        // weights and commit
        ring_access("radial_weight write", 8'h50, 16'h0000, 64'h0100, value);
        ring_access("llr_scale write", 8'h51, 16'h0000, 64'h2000, value);
        ring_access("commit start", 8'h62, 16'h0000, 64'd0, value);
        ring_wait_done("commit", 8'h72, value);

        // one sector, written and read back
        build_sector();
        for (int macro = 0; macro < 9; macro++) begin
            logic [15:0] address = {4'(macro), 3'd0, 9'(SECTOR)};
            ring_access("table write start", 8'hA0, address, sector_word[macro], value);
            ring_wait_done("table write", 8'hB0, value);
            ring_access("table read start", 8'hA1, address, 64'd0, value);
            ring_wait_done("table read", 8'hB1, value);
            if (value !== sector_word[macro]) begin
                $error("LATENCY macro %0d sector %0d reads %h, wrote %h", macro, SECTOR, value, sector_word[macro]);
                failures++;
            end
        end

        // The first sym_last after reset only aligns the stream, then one block
        // of symbols that all fall into the loaded sector.
        send_symbol(1'b1, 1000, 0);
        for (int index = 0; index < BLOCK_LENGTH; index++) begin
            send_symbol(index == BLOCK_LENGTH - 1, 960 + 4 * index, index);
        end
        @(negedge clk);
        sym_valid = 1'b0;
        sym_last = 1'b0;
        est_valid = 1'b1;
        est_stream = 1'b0;
        est_phase_var = 16'h0100;
        est_noise_var = 16'h0040;
        @(negedge clk);
        est_valid = 1'b0;

        wait (words == BLOCK_LENGTH);
        repeat (40) @(posedge clk);
        probing = 1'b0;

        // results
        if (latencies.size() != BLOCK_LENGTH || read_edges.size() != 0 || words != BLOCK_LENGTH) begin
            $error("LATENCY %0d symbols measured, %0d reads without a write, %0d words sent, %0d expected",
                   latencies.size(), read_edges.size(), words, BLOCK_LENGTH);
            failures++;
        end
        if (latencies.size() != 0) begin
            foreach (latencies[index]) begin
                if (latencies[index] != latencies[0]) begin
                    $error("LATENCY symbol %0d took %0d cycles, symbol 0 took %0d", index, latencies[index], latencies[0]);
                    failures++;
                end
            end
            $display("LATENCY symbols %0d words %0d", latencies.size(), words);
            $display("LATENCY cycles %0d", latencies[0]);
            if (latencies[0] > bound) begin
                $error("LATENCY %0d cycles exceeds the bound of %0d", latencies[0], bound);
                failures++;
            end
        end

        if (failures == 0) $display("LATENCY PASS");
        else $error("LATENCY FAIL");
        $finish;
    end

endmodule
