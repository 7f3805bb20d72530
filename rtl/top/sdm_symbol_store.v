// Symbol store: per-stream symbol buffers, block lists and the read port
//
// Each stream writes its symbols into its own two-port buffer and records every
// finished block in an eight-entry list, where the block's estimate is filled in
// when it arrives. The scheduler issues from a head block once its estimate is
// there, and the symbol leaves through the capture register beside the macro.
// Writes pass one more register before the macro, so a block's last word is
// written at least one cycle before the block can be read.
module sdm_symbol_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sram_clear,
    input  wire        scan_en,
    input  wire        input_enable,

    input  wire        sym_valid,
    input  wire        sym_stream,
    input  wire        sym_last,
    input  wire [11:0] sym_i,
    input  wire [11:0] sym_q,
    input  wire        est_valid,
    input  wire        est_stream,
    input  wire [15:0] est_phase_var,
    input  wire [15:0] est_noise_var,

    output wire [1:0]  head_issuable,
    output wire [1:0]  head_empty,
    output wire [1:0]  head_last,
    input  wire        issue_valid,
    input  wire        issue_stream,
    input  wire        issue_set,
    input  wire [1:0]  skip,

    output reg         out_valid,
    output reg         out_stream,
    output reg         out_set,
    output wire        out_last,
    output wire [11:0] out_i,
    output wire [11:0] out_q,
    output reg  [15:0] out_phase_var,
    output reg  [15:0] out_noise_var,

    output wire [1:0]  stray_estimate,
    output wire [1:0]  symbol_overflow,
    output wire [1:0]  list_overflow
);

    // input registers
    reg        symbol_valid;
    reg        symbol_stream;
    reg        symbol_last;
    reg [11:0] symbol_i;
    reg [11:0] symbol_q;
    reg        estimate_valid;
    reg        estimate_stream;
    reg [15:0] estimate_phase_var;
    reg [15:0] estimate_noise_var;

    wire symbol_clk;
    wire estimate_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_valid <= 1'b0;
            estimate_valid <= 1'b0;
        end else begin
            symbol_valid <= sym_valid & input_enable;
            estimate_valid <= est_valid & input_enable;
        end
    end

    sdm_clock_gate u_symbol_gate (
        .clk        (clk),
        .enable     (sym_valid & input_enable),
        .test_enable(scan_en),
        .gated_clk  (symbol_clk)
    );

    always @(posedge symbol_clk) begin
        symbol_stream <= sym_stream;
        symbol_last <= sym_last;
        symbol_i <= sym_i;
        symbol_q <= sym_q;
    end

    sdm_clock_gate u_estimate_gate (
        .clk        (clk),
        .enable     (est_valid & input_enable),
        .test_enable(scan_en),
        .gated_clk  (estimate_clk)
    );

    always @(posedge estimate_clk) begin
        estimate_stream <= est_stream;
        estimate_phase_var <= est_phase_var;
        estimate_noise_var <= est_noise_var;
    end

    // issue register, shared by both streams
    reg       issued_valid;
    reg       issued_stream;
    reg       issued_set;
    reg [2:0] issued_entry;

    wire issue_clk;

    // per-stream buses
    wire [1:0]  buffer_write_enable;
    wire [17:0] buffer_write_address;
    wire [63:0] buffer_write_data;
    wire [1:0]  buffer_read_enable;
    wire [17:0] buffer_read_address;
    // the top seven bits of every buffer word are zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] buffer_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]  head_entry;
    wire [31:0] issued_phase_var;
    wire [31:0] issued_noise_var;

    genvar stream;
    generate
        for (stream = 0; stream < 2; stream = stream + 1) begin : g_stream
            reg       aligned;
            reg       block_open;
            reg       discarding;
            reg       discard_recorded;
            reg [9:0] write_pointer;
            reg [9:0] block_start;
            reg [9:0] read_pointer;
            reg [3:0] push_pointer;
            reg [3:0] estimate_pointer;
            reg [3:0] pop_pointer;

            reg [9:0]  entry_end [0:7];
            reg [15:0] entry_phase_var [0:7];
            reg [15:0] entry_noise_var [0:7];

            reg       write_enable;
            reg [8:0] write_address;
            // the macro word's bits 31:25 are unused and written as 0
            reg [24:0] write_data;
            reg       read_enable;
            reg [8:0] read_address;

            wire [9:0] occupancy;
            wire       buffer_full;
            wire       list_full;
            wire       symbol_here;
            wire       estimate_here;
            wire       take;
            wire       drop_list;
            wire       drop_full;
            wire       write;
            wire       push;
            wire [9:0] push_end;
            wire       stray;
            wire       head_valid;
            wire [9:0] head_end;
            wire [9:0] read_next;
            wire       issue_here;
            wire       pop;
            wire       write_clk;
            wire       address_clk;

            // write side
            assign occupancy = write_pointer - read_pointer;
            assign buffer_full = occupancy[9];
            assign list_full = (push_pointer[2:0] == pop_pointer[2:0]) &
                               (push_pointer[3] != pop_pointer[3]);

            assign symbol_here = symbol_valid & (symbol_stream == stream);
            assign take = symbol_here & aligned & ~discarding;
            assign drop_list = take & ~block_open & list_full;
            assign drop_full = take & ~drop_list & buffer_full;
            assign write = take & ~drop_list & ~drop_full;

            // A discard for a full buffer still closes its block with an empty
            // entry, so the block's estimate is consumed in order.
            assign push = symbol_here & aligned & symbol_last &
                          (write | drop_full | (discarding & discard_recorded));
            assign push_end = write ? write_pointer + 10'd1 : block_start;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    aligned <= 1'b0;
                    block_open <= 1'b0;
                    discarding <= 1'b0;
                    discard_recorded <= 1'b0;
                    write_pointer <= 10'd0;
                    block_start <= 10'd0;
                end else if (symbol_here) begin
                    if (!aligned) begin
                        aligned <= symbol_last;
                    end else if (discarding) begin
                        if (symbol_last) begin
                            discarding <= 1'b0;
                            block_open <= 1'b0;
                        end
                    end else if (drop_list) begin
                        discarding <= ~symbol_last;
                        discard_recorded <= 1'b0;
                        block_open <= ~symbol_last;
                    end else if (drop_full) begin
                        write_pointer <= block_start;
                        discarding <= ~symbol_last;
                        discard_recorded <= 1'b1;
                        block_open <= ~symbol_last;
                    end else begin
                        write_pointer <= write_pointer + 10'd1;
                        block_open <= ~symbol_last;
                        if (symbol_last) begin
                            block_start <= write_pointer + 10'd1;
                        end
                    end
                end
            end

            // buffer write registers
            always @(posedge clk) begin
                if (sram_clear) begin
                    write_enable <= 1'b0;
                end else begin
                    write_enable <= write;
                end
            end

            sdm_clock_gate u_write_gate (
                .clk        (clk),
                .enable     (write),
                .test_enable(scan_en),
                .gated_clk  (write_clk)
            );

            always @(posedge write_clk) begin
                write_address <= write_pointer[8:0];
                write_data <= {symbol_last, symbol_q, symbol_i};
            end

            // block list
            assign estimate_here = estimate_valid & (estimate_stream == stream);
            assign stray = estimate_here & (estimate_pointer == push_pointer) & ~push;

            // The entries take a clock edge only when one of them is written:
            // the ends on a block's push, the variances on an estimate's
            // arrival. Both writes are rare against the clock.
            wire end_clk;
            wire estimate_entry_clk;

            sdm_clock_gate u_end_gate (
                .clk        (clk),
                .enable     (push),
                .test_enable(scan_en),
                .gated_clk  (end_clk)
            );

            always @(posedge end_clk) begin
                entry_end[push_pointer[2:0]] <= push_end;
            end

            sdm_clock_gate u_entry_estimate_gate (
                .clk        (clk),
                .enable     (estimate_here & ~stray),
                .test_enable(scan_en),
                .gated_clk  (estimate_entry_clk)
            );

            always @(posedge estimate_entry_clk) begin
                entry_phase_var[estimate_pointer[2:0]] <= estimate_phase_var;
                entry_noise_var[estimate_pointer[2:0]] <= estimate_noise_var;
            end

            // the list pointers move on the same writes
            always @(posedge end_clk or negedge rst_n) begin
                if (!rst_n) begin
                    push_pointer <= 4'd0;
                end else begin
                    push_pointer <= push_pointer + 4'd1;
                end
            end

            always @(posedge estimate_entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    estimate_pointer <= 4'd0;
                end else begin
                    estimate_pointer <= estimate_pointer + 4'd1;
                end
            end

            // read side
            assign head_valid = pop_pointer != estimate_pointer;
            assign head_end = entry_end[pop_pointer[2:0]];
            assign read_next = read_pointer + 10'd1;
            assign head_issuable[stream] = head_valid & (read_pointer != head_end);
            assign head_empty[stream] = head_valid & (read_pointer == head_end);
            assign head_last[stream] = read_next == head_end;
            assign head_entry[3*stream +: 3] = pop_pointer[2:0];

            assign issue_here = issue_valid & (issue_stream == stream);
            assign pop = skip[stream] | (issue_here & head_last[stream]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_pointer <= 10'd0;
                    pop_pointer <= 4'd0;
                end else begin
                    if (issue_here) begin
                        read_pointer <= read_next;
                    end
                    if (pop) begin
                        pop_pointer <= pop_pointer + 4'd1;
                    end
                end
            end

            // buffer read registers
            always @(posedge clk) begin
                if (sram_clear) begin
                    read_enable <= 1'b0;
                end else begin
                    read_enable <= issue_here;
                end
            end

            sdm_clock_gate u_address_gate (
                .clk        (clk),
                .enable     (issue_here),
                .test_enable(scan_en),
                .gated_clk  (address_clk)
            );

            always @(posedge address_clk) begin
                read_address <= read_pointer[8:0];
            end

            // The entry is read at e0 through the index kept at issue. It cannot be
            // refilled before then, because a push reaches it only after its pop.
            assign issued_phase_var[16*stream +: 16] = entry_phase_var[issued_entry];
            assign issued_noise_var[16*stream +: 16] = entry_noise_var[issued_entry];

            assign buffer_write_enable[stream] = write_enable;
            assign buffer_write_address[9*stream +: 9] = write_address;
            assign buffer_write_data[32*stream +: 32] = {7'd0, write_data};
            assign buffer_read_enable[stream] = read_enable;
            assign buffer_read_address[9*stream +: 9] = read_address;

            assign stray_estimate[stream] = stray;
            assign symbol_overflow[stream] = drop_full;
            assign list_overflow[stream] = drop_list;

`ifndef SYNTHESIS
            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!issue_here || head_issuable[stream]);
                    assert (!skip[stream] || head_empty[stream]);
                    assert (occupancy <= 10'd512);
                    assert (!(write_enable && read_enable && write_address == read_address));
                end
            end
`endif
        end
    endgenerate

    // symbol buffers
    sdm_sram_2p512x32 u_symbuf0 (
        .clk          (clk),
        .write_enable (buffer_write_enable[0]),
        .write_address(buffer_write_address[8:0]),
        .write_data   (buffer_write_data[31:0]),
        .read_enable  (buffer_read_enable[0]),
        .read_address (buffer_read_address[8:0]),
        .read_data    (buffer_read_data[31:0])
    );

    sdm_sram_2p512x32 u_symbuf1 (
        .clk          (clk),
        .write_enable (buffer_write_enable[1]),
        .write_address(buffer_write_address[17:9]),
        .write_data   (buffer_write_data[63:32]),
        .read_enable  (buffer_read_enable[1]),
        .read_address (buffer_read_address[17:9]),
        .read_data    (buffer_read_data[63:32])
    );

    // issue register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
        end else begin
            issued_valid <= issue_valid;
        end
    end

    sdm_clock_gate u_issue_gate (
        .clk        (clk),
        .enable     (issue_valid),
        .test_enable(scan_en),
        .gated_clk  (issue_clk)
    );

    always @(posedge issue_clk) begin
        issued_stream <= issue_stream;
        issued_set <= issue_set;
        issued_entry <= issue_stream ? head_entry[5:3] : head_entry[2:0];
    end

    // e0 sideband beside the buffer read
    reg        read_valid;
    reg        read_stream;
    reg        read_set;
    reg [15:0] read_phase_var;
    reg [15:0] read_noise_var;

    wire read_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issued_valid;
        end
    end

    sdm_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (issued_valid),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always @(posedge read_clk) begin
        read_stream <= issued_stream;
        read_set <= issued_set;
        read_phase_var <= issued_stream ? issued_phase_var[31:16] : issued_phase_var[15:0];
        read_noise_var <= issued_stream ? issued_noise_var[31:16] : issued_noise_var[15:0];
    end

    // e1 capture registers beside each macro
    reg [24:0] capture0;
    reg [24:0] capture1;

    wire capture0_clk;
    wire capture1_clk;
    wire sideband_clk;

    sdm_clock_gate u_capture0_gate (
        .clk        (clk),
        .enable     (read_valid & ~read_stream),
        .test_enable(scan_en),
        .gated_clk  (capture0_clk)
    );

    always @(posedge capture0_clk) begin
        capture0 <= buffer_read_data[24:0];
    end

    sdm_clock_gate u_capture1_gate (
        .clk        (clk),
        .enable     (read_valid & read_stream),
        .test_enable(scan_en),
        .gated_clk  (capture1_clk)
    );

    always @(posedge capture1_clk) begin
        capture1 <= buffer_read_data[56:32];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= read_valid;
        end
    end

    sdm_clock_gate u_sideband_gate (
        .clk        (clk),
        .enable     (read_valid),
        .test_enable(scan_en),
        .gated_clk  (sideband_clk)
    );

    always @(posedge sideband_clk) begin
        out_stream <= read_stream;
        out_set <= read_set;
        out_phase_var <= read_phase_var;
        out_noise_var <= read_noise_var;
    end

    assign out_i = out_stream ? capture1[11:0] : capture0[11:0];
    assign out_q = out_stream ? capture1[23:12] : capture0[23:12];
    assign out_last = out_stream ? capture1[24] : capture0[24];

endmodule
