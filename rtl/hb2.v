// ===========================================================================
// hb2.v  second half-band decimator, clk_d4
// ===========================================================================

module hb2 (
    input  wire               clk,
    input  wire               rst,
    input  wire signed [13:0] p4_i0,
    input  wire signed [13:0] p4_q0,
    input  wire signed [13:0] p4_i1,
    input  wire signed [13:0] p4_q1,
    input  wire        [1:0]  p4_tag,
    output reg  signed [15:0] u2_i,
    output reg  signed [15:0] u2_q,
    output reg         [1:0]  u2_tag
);

    // -----------------------------------------------------------------------
    // Input register and history
    // -----------------------------------------------------------------------

    // Newest sample in the low bits. even holds u1[2j] to u1[2j-4], odd holds
    // u1[2j+1] to u1[2j-9].
    reg [41:0] even_i;
    reg [41:0] even_q;
    reg [83:0] odd_i;
    reg [83:0] odd_q;
    reg [1:0]  tag;

    always @(posedge clk) begin
        if (rst) begin
            even_i <= 42'd0;
            even_q <= 42'd0;
            odd_i  <= 84'd0;
            odd_q  <= 84'd0;
            tag    <= 2'd0;
        end else begin
            even_i <= {even_i[27:0], p4_i0};
            even_q <= {even_q[27:0], p4_q0};
            odd_i  <= {odd_i[69:0], p4_i1};
            odd_q  <= {odd_q[69:0], p4_q1};
            tag    <= p4_tag;
        end
    end

    // -----------------------------------------------------------------------
    // Filter
    // -----------------------------------------------------------------------

    // The taps' absolute sum is 612, so the rounded result of any s14 input
    // stays within s16 and the saturation of the definition never acts.
    function signed [15:0] halfband;
        input [41:0] even;
        input [83:0] odd;
        reg   signed [14:0] outer;
        reg   signed [14:0] middle;
        reg   signed [14:0] inner;
        reg   signed [23:0] sum;
        begin
            outer    = $signed(odd[13:0])  + $signed(odd[83:70]);
            middle   = $signed(odd[27:14]) + $signed(odd[69:56]);
            inner    = $signed(odd[41:28]) + $signed(odd[55:42]);
            sum      = 3 * outer - 25 * middle + 150 * inner + ($signed(even[41:28]) <<< 8) + 128;
            halfband = sum[23:8];
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            u2_i   <= 16'sd0;
            u2_q   <= 16'sd0;
            u2_tag <= 2'd0;
        end else begin
            u2_i   <= halfband(even_i, odd_i);
            u2_q   <= halfband(even_q, odd_q);
            u2_tag <= tag;
        end
    end

endmodule
