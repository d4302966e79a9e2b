// ===========================================================================
// hb3.v  third half-band decimator, one output per two clk_d4 cycles
// ===========================================================================

module hb3 (
    input  wire               clk,
    input  wire               rst,
    input  wire signed [15:0] u2_i,
    input  wire signed [15:0] u2_q,
    input  wire        [1:0]  u2_tag,
    output reg                u3_valid,
    output reg  signed [17:0] u3_i,
    output reg  signed [17:0] u3_q,
    output reg         [1:0]  u3_tag
);

    // -----------------------------------------------------------------------
    // Output phase and history
    // -----------------------------------------------------------------------

    // odd is set while u2 holds an odd-indexed sample. Its reset value
    // matches the fixed distance from the end of reset to the u2 stream.
    reg         odd;
    reg [159:0] delay_i;
    reg [159:0] delay_q;

    always @(posedge clk) begin
        if (rst) begin
            odd     <= 1'b0;
            delay_i <= 160'd0;
            delay_q <= 160'd0;
        end else begin
            odd     <= !odd;
            delay_i <= {delay_i[143:0], u2_i};
            delay_q <= {delay_q[143:0], u2_q};
        end
    end

    // -----------------------------------------------------------------------
    // Filter
    // -----------------------------------------------------------------------

    // Tap k of the definition is u2 delayed by k cycles, the newest being the
    // input itself. The rounded result of any s16 input stays within s18.
    function signed [17:0] halfband;
        input [15:0]  newest;
        input [159:0] delay;
        reg   signed [16:0] outer;
        reg   signed [16:0] middle;
        reg   signed [16:0] inner;
        reg   signed [25:0] sum;
        begin
            outer    = $signed(newest)         + $signed(delay[159:144]);
            middle   = $signed(delay[31:16])   + $signed(delay[127:112]);
            inner    = $signed(delay[63:48])   + $signed(delay[95:80]);
            sum      = 3 * outer - 25 * middle + 150 * inner + ($signed(delay[79:64]) <<< 8) + 128;
            halfband = sum[25:8];
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            u3_valid <= 1'b0;
            u3_i     <= 18'sd0;
            u3_q     <= 18'sd0;
            u3_tag   <= 2'd0;
        end else begin
            u3_valid <= odd;
            if (odd) begin
                u3_i   <= halfband(u2_i, delay_i);
                u3_q   <= halfband(u2_q, delay_q);
                u3_tag <= u2_tag;
            end
        end
    end

endmodule
