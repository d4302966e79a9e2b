// ===========================================================================
// fakeram7_128x64.v  behavioural model of the 128x64 single-port macro
// ===========================================================================

module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input  wire [6:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:127];

    // Read returns the word held before a write to the same address
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
