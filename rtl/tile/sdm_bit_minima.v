// Per-bit minimum scores of the tile's candidates, over two register levels.
// The first level keeps every score and label and the minimum of each candidate pair. The second
// level picks, for each label bit and value, the pair minimum, one score or 65535 depending on
// which candidates of the pair carry that value, and takes the minimum over the pairs.
`include "sdm_params.vh"

module sdm_bit_minima (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       in_valid,
    input  wire [16*`SDM_CANDS-1:0]   in_score,
    input  wire [12*`SDM_CANDS-1:0]   in_label,
    output reg                        out_valid,
    output reg  [`SDM_MIN_W-1:0]      out_min
);

    localparam CANDS      = `SDM_CANDS;
    localparam PAIRS      = (CANDS + 1) / 2;
    localparam FULL_PAIRS = CANDS / 2;

    // level valids
    reg pair_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            out_valid  <= 1'b0;
        end else begin
            pair_valid <= in_valid;
            out_valid  <= pair_valid;
        end
    end

    // level clocks
    wire pair_clk;
    wire select_clk;

    sdm_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    sdm_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    // level 1: pair minima
    wire [16*FULL_PAIRS-1:0] pair_minimum;

    genvar pair;
    generate
        for (pair = 0; pair < FULL_PAIRS; pair = pair + 1) begin : g_pair_minimum
            wire [15:0] low_score  = in_score[32*pair +: 16];
            wire [15:0] high_score = in_score[32*pair + 16 +: 16];

            assign pair_minimum[16*pair +: 16] = (high_score < low_score) ? high_score : low_score;
        end
    endgenerate

    reg [16*CANDS-1:0]      pair_score;
    reg [12*CANDS-1:0]      pair_label;
    reg [16*FULL_PAIRS-1:0] pair_best;

    always @(posedge pair_clk) begin
        pair_score <= in_score;
        pair_label <= in_label;
        pair_best  <= pair_minimum;
    end

    // level 2: masked selection and minimum over pairs
    wire [`SDM_MIN_W-1:0] bit_minimum;

    genvar bit_index;
    genvar bit_value;
    generate
        for (bit_index = 0; bit_index < `SDM_BITS; bit_index = bit_index + 1) begin : g_bit
            for (bit_value = 0; bit_value < 2; bit_value = bit_value + 1) begin : g_value
                localparam [0:0] VALUE = bit_value;

                wire [16*PAIRS-1:0] pair_choice;
                wire [16*PAIRS-1:0] running_minimum;

                for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
                    wire [15:0] low_score = pair_score[32*pair +: 16];
                    wire        low_match = pair_label[24*pair + bit_index] == VALUE;

                    if (2*pair + 1 < CANDS) begin : g_full
                        wire [15:0] high_score = pair_score[32*pair + 16 +: 16];
                        wire        high_match = pair_label[24*pair + 12 + bit_index] == VALUE;
                        wire [15:0] best_score = pair_best[16*pair +: 16];

                        assign pair_choice[16*pair +: 16] = (low_match && high_match) ? best_score :
                                                            low_match                 ? low_score :
                                                            high_match                ? high_score :
                                                                                        16'hffff;
                    end else begin : g_single
                        assign pair_choice[16*pair +: 16] = low_match ? low_score : 16'hffff;
                    end

                    if (pair == 0) begin : g_first
                        assign running_minimum[15:0] = pair_choice[15:0];
                    end else begin : g_next
                        wire [15:0] choice   = pair_choice[16*pair +: 16];
                        wire [15:0] previous = running_minimum[16*(pair-1) +: 16];

                        assign running_minimum[16*pair +: 16] = (choice < previous) ? choice : previous;
                    end
                end

                assign bit_minimum[(2*bit_index + bit_value)*16 +: 16] = running_minimum[16*(PAIRS-1) +: 16];
            end
        end
    endgenerate

    always @(posedge select_clk) begin
        out_min <= bit_minimum;
    end

endmodule
