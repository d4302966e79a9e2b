// ===========================================================================
// sram_2p_32x46.v  two-port 32x46 register-file macro wrapper
// ===========================================================================

module sram_2p_32x46 (
    input  wire        clk,
    input  wire        wen,
    input  wire [4:0]  waddr,
    input  wire [45:0] wdata,
    input  wire        ren,
    input  wire [4:0]  raddr,
    output wire [45:0] rdata
);

    fakeregfile_32x46 u_ram (
        .rdata_out (rdata),
        .raddr_in  (raddr),
        .ren_in    (ren),
        .wdata_in  (wdata),
        .waddr_in  (waddr),
        .wen_in    (wen),
        .wmask_in  ({46{1'b1}}),
        .rclk      (clk),
        .wclk      (clk)
    );

endmodule
