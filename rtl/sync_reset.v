// ===========================================================================
// sync_reset.v  reset synchronizer, asynchronous assert, synchronous release
// ===========================================================================

module sync_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Held released in scan shift, because these flops are outside the chains
    assign rst_sync_n = stage2 | test_mode;

endmodule
