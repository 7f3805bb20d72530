// LLR buffer: two macros side by side and the credit-driven transmitter
//
// Formatted LLR words are written in issue order through the e21 write
// registers. A word is sent when the buffer holds one and a credit is left, and
// it reaches llr_* two edges after the send. The write pointer moves with the
// write registers, so a word is read at the earliest one cycle after its write.
module sdm_llr_buffer #(
    parameter LLR_CREDITS = 24
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sram_clear,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire        in_stream,
    input  wire        in_last,
    input  wire [59:0] in_llr,
    output wire [9:0]  occupancy,

    input  wire        llr_credit,
    output reg         llr_valid,
    output reg         llr_stream,
    output reg         llr_last,
    output reg  [59:0] llr_data,

    output wire [5:0]  credit_count,
    output wire        credit_overflow
);

    // the status word has six bits for the count, so the limit stays below 64
    localparam [5:0] CREDIT_LIMIT = LLR_CREDITS;

    reg [9:0] write_pointer;
    reg [9:0] read_pointer;

    // e21 write registers
    reg        write_enable;
    reg [8:0]  write_address;
    // the macro word's bits 63:62 are unused and written as 0
    reg [61:0] write_data;

    wire write_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
        end else if (in_valid) begin
            write_pointer <= write_pointer + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (sram_clear) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= in_valid;
        end
    end

    sdm_clock_gate u_write_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (write_clk)
    );

    always @(posedge write_clk) begin
        write_address <= write_pointer[8:0];
        write_data <= {in_last, in_stream, in_llr};
    end

    assign occupancy = write_pointer - read_pointer;

    // credits
    reg       credit_input;
    reg [5:0] credits;

    wire send;
    wire credit_saturated;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_input <= 1'b0;
        end else begin
            credit_input <= llr_credit;
        end
    end

    assign send = (occupancy != 10'd0) & (credits != 6'd0);

    // A returned credit that would lift the count past the limit is dropped.
    // One that arrives with a send always fits.
    assign credit_saturated = credit_input & ~send & (credits == CREDIT_LIMIT);
    assign credit_overflow = credit_saturated;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= CREDIT_LIMIT;
        end else if (send && !credit_input) begin
            credits <= credits - 6'd1;
        end else if (!send && credit_input && !credit_saturated) begin
            credits <= credits + 6'd1;
        end
    end

    assign credit_count = credits;

    // transmit read
    reg       read_enable;
    reg [8:0] read_address;
    reg       send_valid;
    reg       read_valid;

    wire read_clk;
    wire output_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 10'd0;
            send_valid <= 1'b0;
            read_valid <= 1'b0;
            llr_valid <= 1'b0;
        end else begin
            if (send) begin
                read_pointer <= read_pointer + 10'd1;
            end
            send_valid <= send;
            read_valid <= send_valid;
            llr_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (sram_clear) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= send;
        end
    end

    sdm_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (send),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always @(posedge read_clk) begin
        read_address <= read_pointer[8:0];
    end

    // macros
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    sdm_sram_2p512x32 u_llrbuf0 (
        .clk          (clk),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data[31:0]),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data[31:0])
    );

    sdm_sram_2p512x32 u_llrbuf1 (
        .clk          (clk),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   ({2'b00, write_data[61:32]}),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data[63:32])
    );

    // output registers
    sdm_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (read_valid),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    // Stream and last are reset with the valid, so the link's control outputs
    // are known from reset on. The LLR data stays unreset.
    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_stream <= 1'b0;
            llr_last <= 1'b0;
        end else begin
            llr_stream <= read_data[60];
            llr_last <= read_data[61];
        end
    end

    always @(posedge output_clk) begin
        llr_data <= read_data[59:0];
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(in_valid && occupancy == 10'd512));
            assert (credits <= CREDIT_LIMIT);
            assert (!(write_enable && read_enable && write_address == read_address));
        end
    end
`endif

endmodule
