// Sector table: nine single-port macros, their control register and captures
//
// The pipeline reads all nine macros at the sector address of each symbol, and
// the capture registers beside the macros hand the candidates to the tiles. A
// ring access waits for a scheduler slot without an issue and then travels as a
// token down to e6, where it takes the table cycle that slot left empty. Every
// register that drives a macro enable, and all token state, has no asynchronous
// reset and is cleared through sram_clear, so a clk reset never cuts into a
// table write. The ring's macro, sector and write flag are copied into clk
// registers when the access is launched, and only the copies are used after.
// The write word is copied at e6 into one register for each row of macros
// (two rows at each end and the shared macro), each placed at the data pins
// of its row, so that no macro's data pins are driven from across the die and
// no write word crosses a row. All copies load on the same enable, so a table
// write lands whole.
module sdm_sector_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sram_clear,
    input  wire         scan_en,

    input  wire         slot_free,
    input  wire         lookup_valid,
    input  wire [8:0]   lookup_sector,

    input  wire         table_request,
    input  wire         table_write,
    input  wire [3:0]   table_macro,
    input  wire [8:0]   table_sector,
    input  wire [63:0]  table_write_data,
    output reg          table_complete,
    output reg  [63:0]  table_read_data,

    output wire [143:0] cand0,
    output wire [143:0] cand1,
    output wire [143:0] cand2,
    output wire [143:0] cand3
);

    // ring token from the free slot to e5
    reg       access_busy;
    reg [6:0] token;
    reg       ring_e6;
    reg       ring_e7;
    reg       ring_e8;

    wire launch;
    wire ring_here;
    wire access_in_flight;

    assign launch = table_request & ~access_busy & slot_free & ~sram_clear;
    assign ring_here = token[6];
    assign access_in_flight = (|token) | ring_e6 | ring_e7 | ring_e8 | table_complete;

    // A new request is taken only after the previous access has left the
    // pipeline. A ring reset withdraws the request but not a launched access,
    // which still completes, and the handshake acknowledges any request it
    // sees then. With clk at its rated period and ring_clk at 25 MHz or
    // slower, the next start's request comes at least 14 ring cycles after
    // the release, long after the access has left. With clk stopped across
    // the ring reset, or ring_clk near 5 ns, the completion can acknowledge
    // the next request, which the integration notes' clock rule excludes.
    always @(posedge clk) begin
        if (sram_clear) begin
            access_busy <= 1'b0;
            token <= 7'd0;
            ring_e6 <= 1'b0;
            ring_e7 <= 1'b0;
            ring_e8 <= 1'b0;
            table_complete <= 1'b0;
        end else begin
            token <= {token[5:0], launch};
            ring_e6 <= ring_here;
            ring_e7 <= ring_e6;
            ring_e8 <= ring_e7;
            table_complete <= ring_e8;
            if (launch) begin
                access_busy <= 1'b1;
            end else if (!table_request && !access_in_flight) begin
                access_busy <= 1'b0;
            end
        end
    end

    // ring access copied at launch
    // The ring fields come from ring_clk registers that hold still while the
    // request is high. Loading them here under the synchronized request ends
    // the crossing in a register, so no ring_clk path reaches the macro
    // controls or the result multiplexer.
    reg [8:0] ring_select;
    reg [8:0] ring_sector;
    reg       ring_write;

    wire [8:0] select_next;
    wire       launch_clk;

    assign select_next = (table_macro < 4'd9) ? (9'd1 << table_macro) : 9'd0;

    sdm_clock_gate u_launch_gate (
        .clk        (clk),
        .enable     (launch),
        .test_enable(scan_en),
        .gated_clk  (launch_clk)
    );

    always @(posedge launch_clk) begin
        ring_select <= select_next;
        ring_sector <= table_sector;
        ring_write <= table_write;
    end

    // e6 control register
    reg [8:0]  macro_enable;
    reg [8:0]  macro_write;
    reg [8:0]  macro_address [0:8];

    wire [8:0] enable_next;
    wire [8:0] write_next;
    wire [8:0] address_next;
    wire       address_clk;

    assign enable_next = lookup_valid ? 9'h1ff : (ring_here ? ring_select : 9'd0);
    assign write_next = (ring_here & ring_write) ? ring_select : 9'd0;
    assign address_next = ring_here ? ring_sector : lookup_sector;

    always @(posedge clk) begin
        if (sram_clear) begin
            macro_enable <= 9'd0;
            macro_write <= 9'd0;
        end else begin
            macro_enable <= enable_next;
            macro_write <= write_next;
        end
    end

    sdm_clock_gate u_address_gate (
        .clk        (clk),
        .enable     (lookup_valid | ring_here),
        .test_enable(scan_en),
        .gated_clk  (address_clk)
    );

    integer macro;

    always @(posedge address_clk) begin
        for (macro = 0; macro < 9; macro = macro + 1) begin
            macro_address[macro] <= address_next;
        end
    end

    // write word, one copy for each row of macros: 0 west north (macros 0
    // and 1), 1 west south (2, 3), 2 shared (4), 3 east north (5, 6), 4 east
    // south (7, 8)
    wire [319:0] row_write_data;

    genvar row;
    generate
        for (row = 0; row < 5; row = row + 1) begin : g_write_copy
            reg [63:0] word;
            wire       data_clk;

            sdm_clock_gate u_data_gate (
                .clk        (clk),
                .enable     (ring_here & ring_write),
                .test_enable(scan_en),
                .gated_clk  (data_clk)
            );

            always @(posedge data_clk) begin
                word <= table_write_data;
            end

            assign row_write_data[64*row +: 64] = word;
        end
    endgenerate

    // macros
    wire [63:0] read_data0;
    wire [63:0] read_data1;
    wire [63:0] read_data2;
    wire [63:0] read_data3;
    wire [63:0] read_data4;
    wire [63:0] read_data5;
    wire [63:0] read_data6;
    wire [63:0] read_data7;
    wire [63:0] read_data8;

    sdm_sram_1p512x64 u_sectab0 (
        .clk         (clk),
        .enable      (macro_enable[0]),
        .write_enable(macro_write[0]),
        .address     (macro_address[0]),
        .write_data  (row_write_data[63:0]),
        .read_data   (read_data0)
    );

    sdm_sram_1p512x64 u_sectab1 (
        .clk         (clk),
        .enable      (macro_enable[1]),
        .write_enable(macro_write[1]),
        .address     (macro_address[1]),
        .write_data  (row_write_data[63:0]),
        .read_data   (read_data1)
    );

    sdm_sram_1p512x64 u_sectab2 (
        .clk         (clk),
        .enable      (macro_enable[2]),
        .write_enable(macro_write[2]),
        .address     (macro_address[2]),
        .write_data  (row_write_data[127:64]),
        .read_data   (read_data2)
    );

    sdm_sram_1p512x64 u_sectab3 (
        .clk         (clk),
        .enable      (macro_enable[3]),
        .write_enable(macro_write[3]),
        .address     (macro_address[3]),
        .write_data  (row_write_data[127:64]),
        .read_data   (read_data3)
    );

    sdm_sram_1p512x64 u_sectab4 (
        .clk         (clk),
        .enable      (macro_enable[4]),
        .write_enable(macro_write[4]),
        .address     (macro_address[4]),
        .write_data  (row_write_data[191:128]),
        .read_data   (read_data4)
    );

    sdm_sram_1p512x64 u_sectab5 (
        .clk         (clk),
        .enable      (macro_enable[5]),
        .write_enable(macro_write[5]),
        .address     (macro_address[5]),
        .write_data  (row_write_data[255:192]),
        .read_data   (read_data5)
    );

    sdm_sram_1p512x64 u_sectab6 (
        .clk         (clk),
        .enable      (macro_enable[6]),
        .write_enable(macro_write[6]),
        .address     (macro_address[6]),
        .write_data  (row_write_data[255:192]),
        .read_data   (read_data6)
    );

    sdm_sram_1p512x64 u_sectab7 (
        .clk         (clk),
        .enable      (macro_enable[7]),
        .write_enable(macro_write[7]),
        .address     (macro_address[7]),
        .write_data  (row_write_data[319:256]),
        .read_data   (read_data7)
    );

    sdm_sram_1p512x64 u_sectab8 (
        .clk         (clk),
        .enable      (macro_enable[8]),
        .write_enable(macro_write[8]),
        .address     (macro_address[8]),
        .write_data  (row_write_data[319:256]),
        .read_data   (read_data8)
    );

    // e8 capture registers beside the macros
    reg [8:0] macro_read;

    wire [575:0] read_data;
    wire [575:0] capture;

    assign read_data = {read_data8, read_data7, read_data6, read_data5, read_data4,
                        read_data3, read_data2, read_data1, read_data0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_read <= 9'd0;
        end else begin
            macro_read <= macro_enable & ~macro_write;
        end
    end

    genvar index;
    generate
        for (index = 0; index < 9; index = index + 1) begin : g_capture
            reg [63:0] word;
            wire       capture_clk;

            sdm_clock_gate u_capture_gate (
                .clk        (clk),
                .enable     (macro_read[index]),
                .test_enable(scan_en),
                .gated_clk  (capture_clk)
            );

            always @(posedge capture_clk) begin
                word <= read_data[64*index +: 64];
            end

            assign capture[64*index +: 64] = word;
        end
    endgenerate

    // ring read result
    // The capture words are selected at their own row of macros first, so
    // that each row sends one 64-bit word towards the result register, not
    // one for each of its macros. The row words are kept as nets, so that
    // synthesis cannot merge the selection across rows and the gates stay
    // beside the captures that feed them.
    (* keep *) wire [63:0] row_read0;
    (* keep *) wire [63:0] row_read1;
    (* keep *) wire [63:0] row_read3;
    (* keep *) wire [63:0] row_read4;

    wire [63:0] selected_capture;
    wire        result_clk;

    assign row_read0 = (capture[63:0]    & {64{ring_select[0]}}) | (capture[127:64]  & {64{ring_select[1]}});
    assign row_read1 = (capture[191:128] & {64{ring_select[2]}}) | (capture[255:192] & {64{ring_select[3]}});
    assign row_read3 = (capture[383:320] & {64{ring_select[5]}}) | (capture[447:384] & {64{ring_select[6]}});
    assign row_read4 = (capture[511:448] & {64{ring_select[7]}}) | (capture[575:512] & {64{ring_select[8]}});

    // Each end then joins its two rows, so that one word crosses the die from
    // the east end.
    (* keep *) wire [63:0] end_read_west;
    (* keep *) wire [63:0] end_read_east;

    assign end_read_west = row_read0 | row_read1;
    assign end_read_east = row_read3 | row_read4;

    assign selected_capture = end_read_west | (capture[319:256] & {64{ring_select[4]}}) | end_read_east;

    sdm_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (ring_e8 & ~ring_write),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    always @(posedge result_clk) begin
        table_read_data <= selected_capture;
    end

    // Each tile takes its two end macros and a quarter of the middle one.
    assign cand0 = {capture[271:256], capture[127:64], capture[63:0]};
    assign cand1 = {capture[287:272], capture[255:192], capture[191:128]};
    assign cand2 = {capture[303:288], capture[447:384], capture[383:320]};
    assign cand3 = {capture[319:304], capture[575:512], capture[511:448]};

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!sram_clear) begin
            assert (!(lookup_valid && ring_here));
        end
    end
`endif

endmodule
