// =============================================================================
// sync_2ff_random.v  synchronizer with random one-cycle capture delay
// =============================================================================

// Stands in for sync_2ff in the unit benches. A changing input bit is taken
// one edge late at random, never two, as a metastable first stage may
// resolve, so that crossings see every order of toggle, pointer and notice.
module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;
    reg [WIDTH-1:0] late;
    reg [WIDTH-1:0] held = {WIDTH{1'b0}};

    always @(posedge clk) begin
        late   = $urandom & ~held & (d ^ stage1);
        held   <= late;
        stage1 <= (d & ~late) | (stage1 & late);
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
