// =============================================================================
// sync_2ff.v  unit-test stand-in for the two-stage synchronizer
// =============================================================================

module sync_2ff (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
