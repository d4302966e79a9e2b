// ===========================================================================
// hb1.v  first half-band decimator, clk_d2
// ===========================================================================

module hb1 (
    input  wire               clk,
    input  wire               rst,
    input  wire signed [11:0] p2_i0,
    input  wire signed [11:0] p2_q0,
    input  wire signed [11:0] p2_i1,
    input  wire signed [11:0] p2_q1,
    input  wire        [1:0]  p2_tag,
    output wire signed [13:0] u1_i,
    output wire signed [13:0] u1_q,
    output wire        [1:0]  u1_tag
);

    // -----------------------------------------------------------------------
    // Input register and history
    // -----------------------------------------------------------------------

    // Newest sample in the low bits. even holds m[2j] to m[2j-4], odd holds
    // m[2j+1] to m[2j-9].
    reg [35:0] even_i;
    reg [35:0] even_q;
    reg [71:0] odd_i;
    reg [71:0] odd_q;
    reg [1:0]  tag;

    always @(posedge clk) begin
        if (rst) begin
            even_i <= 36'd0;
            even_q <= 36'd0;
            odd_i  <= 72'd0;
            odd_q  <= 72'd0;
            tag    <= 2'd0;
        end else begin
            even_i <= {even_i[23:0], p2_i0};
            even_q <= {even_q[23:0], p2_q0};
            odd_i  <= {odd_i[59:0], p2_i1};
            odd_q  <= {odd_q[59:0], p2_q1};
            tag    <= p2_tag;
        end
    end

    // -----------------------------------------------------------------------
    // Filter
    // -----------------------------------------------------------------------

    // The taps' absolute sum is 612, so the rounded result of any s12 input
    // stays within s14 and the saturation of the definition never acts.
    function signed [13:0] halfband;
        input [35:0] even;
        input [71:0] odd;
        reg   signed [12:0] outer;
        reg   signed [12:0] middle;
        reg   signed [12:0] inner;
        reg   signed [21:0] sum;
        begin
            outer    = $signed(odd[11:0])  + $signed(odd[71:60]);
            middle   = $signed(odd[23:12]) + $signed(odd[59:48]);
            inner    = $signed(odd[35:24]) + $signed(odd[47:36]);
            sum      = 3 * outer - 25 * middle + 150 * inner + ($signed(even[35:24]) <<< 8) + 128;
            halfband = sum[21:8];
        end
    endfunction

    // Left unregistered. pack_d4 registers it, which also puts the odd output
    // of each pair ahead of a clk_d4 edge.
    assign u1_i   = halfband(even_i, odd_i);
    assign u1_q   = halfband(even_q, odd_q);
    assign u1_tag = tag;

endmodule
