// ===========================================================================
// icg_model.v  LVT clock gate mapped onto the kit's RVT model
// ===========================================================================

// The kit ships Verilog models of the RVT cells only. The LVT cell has the
// same function, so simulation maps it onto the RVT model.
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    ICGx2_ASAP7_75t_R u_cell (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );
endmodule
