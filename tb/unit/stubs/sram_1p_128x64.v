// =============================================================================
// sram_1p_128x64.v  unit-test stand-in for the tuning macro wrapper
// =============================================================================

module sram_1p_128x64 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [6:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    reg [63:0] word [0:127];

    always @(posedge clk) begin
        if (ce & we)
            word[addr] <= wdata;
        if (ce & ~we)
            rdata <= word[addr];
    end

endmodule
