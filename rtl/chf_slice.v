// ===========================================================================
// chf_slice.v  eight-tap channel-filter slice with its two macros
// ===========================================================================

module chf_slice (
    input  wire        clk,
    input  wire        hist_wen,
    input  wire [4:0]  hist_waddr,
    input  wire [45:0] hist_wdata,
    input  wire        hist_ren,
    input  wire [4:0]  hist_raddr,
    input  wire        coef_ce,
    input  wire        coef_we,
    input  wire [5:0]  coef_addr,
    input  wire [20:0] coef_wdata,
    output wire [20:0] coef_rdata,
    input  wire        tap_keep,
    input  wire        tap_first,
    input  wire        tap_add,
    output wire [45:0] tap_word,
    output reg  [43:0] part_i,
    output reg  [43:0] part_q
);

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    wire [45:0] hist_rdata;

    sram_2p_32x46 u_hist (
        .clk   (clk),
        .wen   (hist_wen),
        .waddr (hist_waddr),
        .wdata (hist_wdata),
        .ren   (hist_ren),
        .raddr (hist_raddr),
        .rdata (hist_rdata)
    );

    sram_1p_64x21 u_coef (
        .clk   (clk),
        .ce    (coef_ce),
        .we    (coef_we),
        .addr  (coef_addr),
        .wdata (coef_wdata),
        .rdata (coef_rdata)
    );

    // ------------------------------------------------------------------------
    // Multiply and accumulate
    // ------------------------------------------------------------------------

    // History words not written since reset are dropped here
    assign tap_word = tap_keep ? hist_rdata : 46'd0;

    wire signed [17:0] coef      = coef_rdata[17:0];
    wire signed [22:0] sample_i  = tap_word[22:0];
    wire signed [22:0] sample_q  = tap_word[45:23];
    wire signed [40:0] product_i = coef * sample_i;
    wire signed [40:0] product_q = coef * sample_q;

    always @(posedge clk) begin
        if (tap_add) begin
            if (tap_first) begin
                part_i <= {{3{product_i[40]}}, product_i};
                part_q <= {{3{product_q[40]}}, product_q};
            end else begin
                part_i <= part_i + {{3{product_i[40]}}, product_i};
                part_q <= part_q + {{3{product_q[40]}}, product_q};
            end
        end
    end

endmodule
