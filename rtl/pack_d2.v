// ===========================================================================
// pack_d2.v  sample pair register from clk_adc into clk_d2
// ===========================================================================

module pack_d2 (
    input  wire               clk,
    input  wire               rst,
    input  wire        [1:0]  phase,
    input  wire signed [11:0] m_i,
    input  wire signed [11:0] m_q,
    input  wire        [1:0]  m_tag,
    output reg  signed [11:0] p2_i0,
    output reg  signed [11:0] p2_q0,
    output reg  signed [11:0] p2_i1,
    output reg  signed [11:0] p2_q1,
    output reg         [1:0]  p2_tag
);

    // With the mixer's 15-cycle latency an even sample sits in m during an
    // odd phase. The odd sample is taken at the edge before a clk_d2 edge,
    // and the even one two cycles earlier still holds at that clk_d2 edge.
    always @(posedge clk) begin
        if (rst) begin
            p2_i0  <= 12'sd0;
            p2_q0  <= 12'sd0;
            p2_i1  <= 12'sd0;
            p2_q1  <= 12'sd0;
            p2_tag <= 2'd0;
        end else if (phase[0]) begin
            p2_i0  <= m_i;
            p2_q0  <= m_q;
        end else begin
            p2_i1  <= m_i;
            p2_q1  <= m_q;
            p2_tag <= m_tag;
        end
    end

endmodule
