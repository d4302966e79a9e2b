// ===========================================================================
// sram_1p_64x21.v  single-port 64x21 macro wrapper
// ===========================================================================

module sram_1p_64x21 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [5:0]  addr,
    input  wire [20:0] wdata,
    output wire [20:0] rdata
);

    fakeram7_64x21 u_ram (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
