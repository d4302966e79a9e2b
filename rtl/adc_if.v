// ===========================================================================
// adc_if.v  converter input registers and sample counters
// ===========================================================================

module adc_if (
    input  wire               clk,
    input  wire               rst,
    input  wire signed [11:0] adc_i,
    input  wire signed [11:0] adc_q,
    input  wire               adc_valid,
    output reg  signed [11:0] s_i,
    output reg  signed [11:0] s_q,
    output reg         [31:0] sample_count,
    output reg         [31:0] invalid_count
);

    // sample_count is the index of the sample held in s_i and s_q. It resets
    // to all ones, so the first sample after reset is sample 0.
    // The invalid count adds the registered flag, so that the port's 425 ps
    // budget is not spent in series with a 32-bit carry chain.
    reg invalid;

    always @(posedge clk) begin
        if (rst) begin
            s_i           <= 12'sd0;
            s_q           <= 12'sd0;
            invalid       <= 1'b0;
            sample_count  <= 32'hffff_ffff;
            invalid_count <= 32'd0;
        end else begin
            s_i           <= adc_valid ? adc_i : 12'sd0;
            s_q           <= adc_valid ? adc_q : 12'sd0;
            invalid       <= !adc_valid;
            sample_count  <= sample_count + 32'd1;
            invalid_count <= invalid_count + {31'd0, invalid};
        end
    end

endmodule
