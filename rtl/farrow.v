// ===========================================================================
// farrow.v  cubic Farrow resampler to the modem rate
// ===========================================================================

module farrow (
    input  wire         clk,
    input  wire         rst,
    input  wire         run,
    input  wire         w_valid,
    input  wire [17:0]  w_i,
    input  wire [17:0]  w_q,
    input  wire [1:0]   w_tag,
    input  wire [115:0] epoch_step,
    output reg          y_valid,
    output reg  [31:0]  y_word,
    output reg  [1:0]   running_tag
);

    localparam [28:0] ONE = 29'h4000000;

    // ------------------------------------------------------------------------
    // Position
    // ------------------------------------------------------------------------

    // The step is read from the epoch table of the running tag, which retune
    // never rewrites while farrow uses it.
    reg  [28:0] position;
    wire        hop     = (w_tag != running_tag);
    wire [28:0] start   = hop ? 29'd0 : position;
    wire [28:0] step    = epoch_step[29 * w_tag +: 29];
    wire        produce = w_valid && (start[28:26] == 3'd0);

    always @(posedge clk) begin
        if (rst) begin
            running_tag <= 2'd0;
            position    <= 29'd0;
        end else begin
            running_tag <= w_tag;
            if (produce) begin
                position <= start + step - ONE;
            end else if (w_valid) begin
                position <= start - ONE;
            end else begin
                position <= start;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    reg [71:0] window_i;
    reg [71:0] window_q;
    reg [11:0] mu;

    always @(posedge clk) begin
        if (rst) begin
            window_i <= 72'd0;
            window_q <= 72'd0;
        end else if (w_valid) begin
            window_i <= {w_i, window_i[71:18]};
            window_q <= {w_q, window_q[71:18]};
        end
    end

    always @(posedge clk) begin
        if (produce) begin
            mu <= start[25:14];
        end
    end

    // ------------------------------------------------------------------------
    // Cubic
    // ------------------------------------------------------------------------

    // Six steps on one multiplier, I then Q: t2, t1, y2 for each
    reg  [5:0] turn;

    always @(posedge clk) begin
        if (rst) begin
            turn <= 6'd0;
        end else begin
            turn <= {turn[4:0], produce};
        end
    end

    wire               quad   = |turn[5:3];
    wire        [71:0] window = quad ? window_q : window_i;
    wire signed [22:0] a      = {{5{window[17]}}, window[17:0]};
    wire signed [22:0] b      = {{5{window[35]}}, window[35:18]};
    wire signed [22:0] c      = {{5{window[53]}}, window[53:36]};
    wire signed [22:0] e      = {{5{window[71]}}, window[71:54]};

    wire signed [22:0] t3    = e - a + 23'sd3 * (b - c);
    wire signed [22:0] base2 = 23'sd2 * a - 23'sd5 * b + 23'sd4 * c - e;
    wire signed [22:0] base1 = c - a;
    wire signed [22:0] base0 = 23'sd2 * b;

    reg  signed [22:0] acc;
    wire               first  = turn[0] || turn[3];
    wire               second = turn[1] || turn[4];
    wire signed [22:0] factor = first ? t3 : acc;
    wire signed [22:0] base   = first ? base2 : second ? base1 : base0;
    wire signed [35:0] scaled = factor * $signed({1'b0, mu});
    wire signed [35:0] drop   = scaled >>> 12;
    wire signed [24:0] term   = base + $signed(drop[24:0]);
    wire signed [24:0] round  = term + 25'sd4;
    wire               fits   = (round[24:18] == {7{round[24]}});
    wire        [15:0] sample = fits ? round[18:3] : {round[24], {15{!round[24]}}};

    always @(posedge clk) begin
        if (first || second) begin
            acc <= term[22:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            y_valid <= 1'b0;
            y_word  <= 32'd0;
        end else begin
            y_valid <= turn[5];
            if (turn[2]) begin
                y_word[31:16] <= sample;
            end
            if (turn[5]) begin
                y_word[15:0] <= sample;
            end
        end
    end

endmodule
