// ===========================================================================
// clkgen.v  phase counter and divide-by-2 and divide-by-4 clock gates
// ===========================================================================

module clkgen (
    input  wire       clk_adc,
    input  wire       phase_clear,
    input  wire       test_mode,
    output wire       clk_d2,
    output wire       clk_d4,
    output reg  [1:0] phase
);

    // Phase counter, never held by reset so the divided clocks run in reset.
    // enable_d4 is a registered copy of phase == 3, so the gate enable comes
    // straight from a flop.
    reg enable_d4;

    always @(posedge clk_adc) begin
        if (phase_clear) begin
            phase     <= 2'd0;
            enable_d4 <= 1'b0;
        end else begin
            phase     <= phase + 2'd1;
            enable_d4 <= (phase == 2'd2);
        end
    end

    // Root gates
    clock_gate u_gate_d2 (
        .clk         (clk_adc),
        .enable      (phase[0]),
        .test_enable (test_mode),
        .clk_gated   (clk_d2)
    );

    clock_gate u_gate_d4 (
        .clk         (clk_adc),
        .enable      (enable_d4),
        .test_enable (test_mode),
        .clk_gated   (clk_d4)
    );

endmodule
