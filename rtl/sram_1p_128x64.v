// ===========================================================================
// sram_1p_128x64.v  single-port 128x64 macro wrapper
// ===========================================================================

module sram_1p_128x64 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [6:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    fakeram7_128x64 u_ram (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
