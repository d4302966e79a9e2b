// ===========================================================================
// pack_d4.v  sample pair register from clk_d2 into clk_d4
// ===========================================================================

module pack_d4 (
    input  wire               clk,
    input  wire               rst,
    input  wire        [1:0]  phase,
    input  wire signed [13:0] u1_i,
    input  wire signed [13:0] u1_q,
    input  wire        [1:0]  u1_tag,
    output reg  signed [13:0] p4_i0,
    output reg  signed [13:0] p4_q0,
    output reg  signed [13:0] p4_i1,
    output reg  signed [13:0] p4_q1,
    output reg         [1:0]  p4_tag
);

    // At a clk_d2 edge phase still shows the ending clk_adc cycle, 3 before a
    // clk_d4 edge and 1 otherwise. The even sample is taken at the clk_d4
    // edge and the odd one at the clk_d2 edge between.
    always @(posedge clk) begin
        if (rst) begin
            p4_i0  <= 14'sd0;
            p4_q0  <= 14'sd0;
            p4_i1  <= 14'sd0;
            p4_q1  <= 14'sd0;
            p4_tag <= 2'd0;
        end else if (phase[1]) begin
            p4_i0  <= u1_i;
            p4_q0  <= u1_q;
        end else begin
            p4_i1  <= u1_i;
            p4_q1  <= u1_q;
            p4_tag <= u1_tag;
        end
    end

endmodule
