// Ring nodes 0 and 2: what a collect returns while a posted access completes
`timescale 1ns / 1ps

module sdm_ring_collect_tb;

    localparam real CLK_HALF = 4.0;
    localparam int SETTINGS = 5;
    localparam int TRIALS_PER_SETTING = 80;
    localparam int MAX_DELAY = 20;
    localparam int MAX_STARTS = 8;
    localparam int MAX_COLLECTS = 40;
    localparam int REPLY_WAIT = 100;
    localparam logic [63:0] STATUS_MASK = 64'h0000_003F_001F_FFFF;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = 8'h00;

    wire         link_valid;
    wire [7:0]   link_data;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;

    // clk side, index 0 for node 0 and 1 for node 2
    wire  [1:0]  request;
    logic [1:0]  complete = 2'b00;
    logic [63:0] result [2];
    wire         status_clear;
    wire         table_write;
    wire  [3:0]  table_macro;
    wire  [8:0]  table_sector;
    wire  [63:0] table_write_data;

    real ring_half = 20.0;
    real ring_shift = 0.0;

    always #(CLK_HALF) clk = ~clk;

    // A pause before the next rising edge moves the ring's phase against clk.
    /* verilator lint_off ZERODLY */
    always begin
        if (ring_shift > 0.0) begin
            #(ring_shift);
            ring_shift = 0.0;
        end
        #(ring_half) ring_clk = 1'b1;
        #(ring_half) ring_clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */

    sdm_ring_control_node u_control (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (ring_in_valid),
        .in_data        (ring_in_data),
        .out_valid      (link_valid),
        .out_data       (link_data),
        .clk            (clk),
        .rst_n          (rst_n),
        .status_request (request[0]),
        .status_clear   (status_clear),
        .status_complete(complete[0]),
        .status_word    (result[0])
    );

    sdm_ring_table_node u_table (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .in_valid        (link_valid),
        .in_data         (link_data),
        .out_valid       (ring_out_valid),
        .out_data        (ring_out_data),
        .clk             (clk),
        .rst_n           (rst_n),
        .table_request   (request[1]),
        .table_write     (table_write),
        .table_macro     (table_macro),
        .table_sector    (table_sector),
        .table_write_data(table_write_data),
        .table_complete  (complete[1]),
        .table_read_data (result[1])
    );

    // trial under way
    int          errors = 0;
    int          trial_number = 0;
    int          trial_side = 0;
    bit          trial_read = 1'b0;
    int          trial_gap = 0;
    bit          trial_accepted = 1'b0;
    bit          trial_known = 1'b0;
    logic [63:0] trial_previous = '0;
    logic [3:0]  trial_macro = '0;
    logic [8:0]  trial_sector = '0;
    logic [63:0] trial_data = '0;
    int          trial_completions = 0;
    bit          trial_in_collect = 1'b0;

    // clk side record
    int          completion_delay [2] = '{1, 1};
    int          completions [2] = '{0, 0};
    logic [63:0] completed_word [2];
    realtime     completed_at [2];

    // per node results and counts
    logic [63:0] last_result [2];
    bit          result_known [2] = '{1'b0, 1'b0};
    int          trials [2] = '{0, 0};
    int          reads [2] = '{0, 0};
    int          first_not_done [2] = '{0, 0};
    int          done_in_collect [2] = '{0, 0};
    int          refused [2] = '{0, 0};

    logic [95:0] replies [$];
    logic [95:0] reply_bytes = '0;
    int          reply_count = 0;

    function automatic string kind_name(input int side, input bit read);
        if (side == 0) begin
            return read ? "snapshot" : "clear";
        end
        return read ? "table read" : "table write";
    endfunction

    function automatic void fail(input string what);
        errors++;
        $display("RING ERROR node %0d trial %0d %s gap %0d delay %0d ring %.1f ns: %s", 2 * trial_side, trial_number,
                 kind_name(trial_side, trial_read), trial_gap, completion_delay[trial_side], 2.0 * ring_half, what);
    endfunction

    // The clk side: the posted access arrives as the request, we complete it after the trial's
    // delay and hold the new word until the next request. Between a request and its completion
    // the word is junk, which no node may copy.
    task automatic check_access(input int side);
        if (side == 0) begin
            if (status_clear !== !trial_read) begin
                fail($sformatf("the clk side saw status_clear %b", status_clear));
            end
            return;
        end
        if (table_write !== !trial_read || table_macro !== trial_macro || table_sector !== trial_sector) begin
            fail($sformatf("the clk side saw write %b macro %0d sector %0d, not write %b macro %0d sector %0d",
                           table_write, table_macro, table_sector, !trial_read, trial_macro, trial_sector));
        end
        if (!trial_read && table_write_data !== trial_data) begin
            fail($sformatf("the clk side saw write data %h, not %h", table_write_data, trial_data));
        end
    endtask

    task automatic serve(input int side);
        logic [63:0] word;
        @(posedge clk);
        if (request[side] !== 1'b1) begin
            return;
        end
        check_access(side);
        result[side] <= {$urandom, $urandom};
        repeat (completion_delay[side] - 1) @(posedge clk);
        word = {$urandom, $urandom};
        complete[side] <= 1'b1;
        result[side] <= word;
        @(posedge clk);
        complete[side] <= 1'b0;
        completed_word[side] = word;
        completed_at[side] = $realtime;
        completions[side]++;
        while (request[side] === 1'b1) begin
            @(posedge clk);
        end
    endtask

    always serve(0);
    always serve(1);

    // ring output, one reply per packet
    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (reply_count < 12) begin
                reply_bytes[8 * reply_count +: 8] = ring_out_data;
            end
            reply_count++;
        end else if (reply_count > 0) begin
            if (reply_count != 12) begin
                fail($sformatf("a reply of %0d bytes", reply_count));
            end
            replies.push_back(reply_bytes);
            reply_count = 0;
        end
    end

    // Called at a falling ring_clk edge, and returns at one with ring_in_valid low. The times
    // are the rising edges at which node 0 takes bytes 1 and 11.
    task automatic send(input logic [95:0] packet, output realtime status_at, output realtime last_at);
        status_at = 0.0;
        last_at = 0.0;
        for (int b = 0; b < 12; b++) begin
            ring_in_valid = 1'b1;
            ring_in_data = packet[8 * b +: 8];
            @(posedge ring_clk);
            if (b == 1) begin
                status_at = $realtime;
            end
            if (b == 11) begin
                last_at = $realtime;
            end
            @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
    endtask

    task automatic take_reply(output logic [95:0] reply);
        int waited = 0;
        while (replies.size() == 0 && waited < REPLY_WAIT) begin
            @(negedge ring_clk);
            waited++;
        end
        if (replies.size() == 0) begin
            fail("no reply");
            reply = 'x;
        end else begin
            reply = replies.pop_front();
        end
    endtask

    task automatic check_echo(input string what, input logic [95:0] sent, input logic [95:0] reply);
        if (reply[7:0] !== sent[7:0] || reply[31:16] !== sent[31:16]) begin
            fail($sformatf("%s came back with header %h address %h, sent %h %h", what, reply[7:0], reply[31:16],
                           sent[7:0], sent[31:16]));
        end
    endtask

    // A collect is judged by its own status byte: 0x04 carries the result from before the
    // start, 0x05 the new one. Collects of a clear or a table write carry zero data.
    task automatic judge_collect(input int index, input logic [95:0] sent, input logic [95:0] reply,
                                 input realtime status_at, input realtime last_at, output bit done);
        logic [7:0]  status;
        logic [63:0] mask;
        logic [63:0] expected;
        logic [63:0] seen;
        bit          compare;
        string       which;

        check_echo($sformatf("collect %0d", index), sent, reply);
        status = reply[15:8];
        seen = reply[95:32];
        mask = trial_side == 0 && trial_read ? STATUS_MASK : '1;
        compare = 1'b1;
        done = 1'b0;
        expected = '0;
        which = "zero";

        if (status === 8'h04) begin
            if (!trial_accepted) begin
                fail($sformatf("collect %0d answered not done after a refused start", index));
            end
            if (trial_read) begin
                expected = trial_previous;
                compare = trial_known;
                which = "previous";
            end
            if (trial_read && trial_accepted && completions[trial_side] != trial_completions &&
                completed_at[trial_side] >= status_at && completed_at[trial_side] <= last_at) begin
                trial_in_collect = 1'b1;
            end
        end else if (status === 8'h05) begin
            done = 1'b1;
            if (trial_accepted && completions[trial_side] == trial_completions) begin
                fail($sformatf("collect %0d answered done before the clk side completed", index));
            end
            if (trial_read) begin
                expected = trial_accepted ? completed_word[trial_side] : trial_previous;
                compare = trial_accepted || trial_known;
                which = trial_accepted ? "new" : "previous";
            end
        end else begin
            fail($sformatf("collect %0d answered status %h", index, status));
            compare = 1'b0;
        end

        if (compare && (seen & mask) !== (expected & mask)) begin
            fail($sformatf("collect %0d status %h, expected %h (%s), seen %h", index, status, expected & mask, which,
                           seen & mask));
        end
    endtask

    task automatic run_trial(input int side, input bit read, input int gap);
        logic [3:0]  register;
        logic [15:0] address;
        logic [95:0] start_packet;
        logic [95:0] collect_packet;
        logic [95:0] reply;
        realtime     status_at;
        realtime     last_at;
        realtime     offset;
        bit          done;
        int          collects;

        trial_number++;
        trial_side = side;
        trial_read = read;
        trial_gap = gap;
        trial_accepted = 1'b0;
        trial_known = result_known[side];
        trial_previous = last_result[side];
        trial_macro = 4'($urandom_range(0, 8));
        trial_sector = 9'($urandom);
        trial_data = {$urandom, $urandom};
        trial_in_collect = 1'b0;
        completion_delay[side] = $urandom_range(1, MAX_DELAY);
        trials[side]++;
        if (read) begin
            reads[side]++;
        end

        // node 2 takes each byte one ring cycle after node 0
        offset = side == 0 ? 0.0 : 2.0 * ring_half;
        if (side == 0) begin
            register = read ? 4'd1 : 4'd2;
            address = 16'($urandom);
        end else begin
            register = read ? 4'd1 : 4'd0;
            address = {trial_macro, 3'($urandom), trial_sector};
        end
        start_packet = {trial_data, address, 8'h00, 2'(2 * side), 2'd2, register};
        collect_packet = {$urandom, $urandom, 16'($urandom), 8'h00, 2'(2 * side), 2'd3, register};

        for (int attempt = 0; attempt < MAX_STARTS && !trial_accepted; attempt++) begin
            trial_completions = completions[side];
            send(start_packet, status_at, last_at);
            repeat (gap) @(negedge ring_clk);
            send(collect_packet, status_at, last_at);

            take_reply(reply);
            check_echo("start", start_packet, reply);
            if (reply[95:32] !== start_packet[95:32]) begin
                fail($sformatf("start came back with data %h, sent %h", reply[95:32], start_packet[95:32]));
            end
            if (reply[15:8] === 8'h04) begin
                trial_accepted = 1'b1;
            end else if (reply[15:8] === 8'h06) begin
                refused[side]++;
            end else begin
                fail($sformatf("start answered status %h", reply[15:8]));
            end

            collects = 1;
            take_reply(reply);
            judge_collect(collects, collect_packet, reply, status_at + offset, last_at + offset, done);
            if (trial_accepted && read && !done) begin
                first_not_done[side]++;
            end
            while (!done && collects < MAX_COLLECTS) begin
                repeat ($urandom_range(1, 4)) @(negedge ring_clk);
                send(collect_packet, status_at, last_at);
                collects++;
                take_reply(reply);
                judge_collect(collects, collect_packet, reply, status_at + offset, last_at + offset, done);
            end
            if (!done) begin
                fail($sformatf("no done after %0d collects", collects));
            end
            repeat ($urandom_range(1, 10)) @(negedge ring_clk);
        end

        if (!trial_accepted) begin
            fail($sformatf("start refused %0d times", MAX_STARTS));
        end else if (read) begin
            last_result[side] = completed_word[side];
            result_known[side] = 1'b1;
        end
        if (trial_in_collect) begin
            done_in_collect[side]++;
        end
    endtask

    // Periods and phase pauses of the ring clock against clk at 8.0 ns. At 20 and 40 ns the
    // phase stays put, so we visit 40 ns twice with different pauses; 33 and 47 ns sweep it.
    function automatic real setting_period(input int setting);
        case (setting)
            0: return 40.0;
            1: return 20.0;
            2: return 33.0;
            3: return 47.0;
            default: return 40.0;
        endcase
    endfunction

    function automatic real setting_shift(input int setting);
        case (setting)
            0: return 0.0;
            1: return 1.3;
            2: return 2.9;
            3: return 5.1;
            default: return 3.7;
        endcase
    endfunction

    initial begin
        #20_000_000;
        fail("time-out");
        $display("RING FAIL");
        $error("the ring bench did not finish");
        $finish;
    end

    initial begin
        bit read;

        // reset, and valid low for a few ring cycles after it
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);

        for (int setting = 0; setting < SETTINGS; setting++) begin
            ring_half = setting_period(setting) / 2.0;
            ring_shift = setting_shift(setting);
            repeat (4) @(negedge ring_clk);
            for (int t = 0; t < TRIALS_PER_SETTING; t++) begin
                read = $urandom_range(0, 3) != 0;
                run_trial($urandom_range(0, 1), read, $urandom_range(1, 6));
            end
        end

        // the window must have been hit at both nodes
        for (int side = 0; side < 2; side++) begin
            $display("RING node %0d: %0d trials, %0d reads, not done at the first collect %0d, %s %0d, %s %0d",
                     2 * side, trials[side], reads[side], first_not_done[side], "completed during a collect",
                     done_in_collect[side], "starts refused", refused[side]);
            if (first_not_done[side] == 0 || done_in_collect[side] == 0) begin
                errors++;
                $display("RING ERROR node %0d: the bench missed the window of a collect before done", 2 * side);
            end
        end

        if (errors == 0) begin
            $display("RING PASS");
        end else begin
            $display("RING FAIL");
            $error("%0d ring checks failed", errors);
        end
        $finish;
    end

endmodule
