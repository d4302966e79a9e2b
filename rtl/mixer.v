// ===========================================================================
// mixer.v  phase accumulator with landing, pipelined CORDIC rotator
// ===========================================================================

module mixer (
    input  wire               clk,
    input  wire               rst,
    input  wire        [1:0]  phase,
    input  wire signed [11:0] s_i,
    input  wire signed [11:0] s_q,
    input  wire        [31:0] sample_count,
    input  wire               land_valid,
    input  wire        [31:0] land_inc,
    input  wire        [1:0]  land_tag,
    output reg  signed [11:0] m_i,
    output reg  signed [11:0] m_q,
    output reg         [1:0]  m_tag,
    output reg         [31:0] land_stamp
);

    // atan(2^-i) in units of 2^-20 turn, stage i in bits [20i+19:20i]
    localparam [279:0] ANGLES = {
        20'd20,    20'd41,    20'd81,    20'd163,   20'd326,
        20'd652,   20'd1304,  20'd2607,  20'd5213,  20'd10417,
        20'd20753, 20'd40884, 20'd77376, 20'd131072
    };

    // -----------------------------------------------------------------------
    // Phase accumulator
    // -----------------------------------------------------------------------

    // The accumulator holds the rotation angle -phi directly. A landing takes
    // the first clk_adc edge after the clk_d4 edge that raised land_valid.
    wire landing = land_valid && (phase == 2'd0);

    reg [31:0] increment;
    reg [31:0] angle;
    reg [1:0]  tag;
    reg        landed;

    // The 32-bit step is a carry-select subtraction in 8-bit blocks, so that
    // it fits one clk_adc cycle: a plain ripple was mapped at about 1,060 ps.
    wire [8:0]  block0      = {1'b0, angle[7:0]} - {1'b0, increment[7:0]};
    wire [8:0]  block1_free = {1'b0, angle[15:8]} - {1'b0, increment[15:8]};
    wire [8:0]  block1_lent = {1'b0, angle[15:8]} - {1'b0, increment[15:8]} - 9'd1;
    wire [8:0]  block2_free = {1'b0, angle[23:16]} - {1'b0, increment[23:16]};
    wire [8:0]  block2_lent = {1'b0, angle[23:16]} - {1'b0, increment[23:16]} - 9'd1;
    wire [7:0]  block3_free = angle[31:24] - increment[31:24];
    wire [7:0]  block3_lent = angle[31:24] - increment[31:24] - 8'd1;
    wire [8:0]  block1      = block0[8] ? block1_lent : block1_free;
    wire [8:0]  block2      = block1[8] ? block2_lent : block2_free;
    wire [7:0]  block3      = block2[8] ? block3_lent : block3_free;
    wire [31:0] angle_next  = {block3, block2[7:0], block1[7:0], block0[7:0]};

    always @(posedge clk) begin
        if (rst) begin
            increment  <= 32'd0;
            angle      <= 32'd0;
            tag        <= 2'd0;
            landed     <= 1'b0;
            land_stamp <= 32'd0;
        end else begin
            if (landing) begin
                increment <= land_inc;
                angle     <= 32'd0;
                tag       <= land_tag;
            end else begin
                angle     <= angle_next;
            end
            landed <= landing;
            if (landed) begin
                land_stamp <= sample_count;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Quadrant and stage 0
    // -----------------------------------------------------------------------

    // The residual angle after the quadrant turn is never negative, so stage
    // 0 always turns by +A[0] and is merged with the quadrant step.
    wire signed [15:0] sum4  = (s_i + s_q) <<< 2;
    wire signed [15:0] diff4 = (s_i - s_q) <<< 2;

    reg signed [15:0] x_first;
    reg signed [15:0] y_first;

    always @(*) begin
        case (angle[31:30])
            2'd0: begin
                x_first = diff4;
                y_first = sum4;
            end
            2'd1: begin
                x_first = -sum4;
                y_first = diff4;
            end
            2'd2: begin
                x_first = -diff4;
                y_first = -sum4;
            end
            default: begin
                x_first = sum4;
                y_first = -diff4;
            end
        endcase
    end

    wire signed [19:0] z_first = $signed({2'b00, angle[29:12]}) - $signed(ANGLES[19:0]);

    // -----------------------------------------------------------------------
    // Rotation stages 1 to 13
    // -----------------------------------------------------------------------

    wire signed [15:0] x_chain   [1:14];
    wire signed [15:0] y_chain   [1:14];
    wire signed [19:0] z_chain   [1:14];
    wire        [1:0]  tag_chain [1:14];

    reg signed [15:0] x_stage0;
    reg signed [15:0] y_stage0;
    reg signed [19:0] z_stage0;
    reg        [1:0]  tag_stage0;

    always @(posedge clk) begin
        if (rst) begin
            x_stage0   <= 16'sd0;
            y_stage0   <= 16'sd0;
            z_stage0   <= 20'sd0;
            tag_stage0 <= 2'd0;
        end else begin
            x_stage0   <= x_first;
            y_stage0   <= y_first;
            z_stage0   <= z_first;
            tag_stage0 <= tag;
        end
    end

    assign x_chain[1]   = x_stage0;
    assign y_chain[1]   = y_stage0;
    assign z_chain[1]   = z_stage0;
    assign tag_chain[1] = tag_stage0;

    genvar i;
    generate
        for (i = 1; i < 14; i = i + 1) begin : g_rotate
            reg signed [15:0] x;
            reg signed [15:0] y;
            reg signed [19:0] z;
            reg        [1:0]  stage_tag;

            wire signed [19:0] step = $signed(ANGLES[20*i +: 20]);

            always @(posedge clk) begin
                if (rst) begin
                    x         <= 16'sd0;
                    y         <= 16'sd0;
                    z         <= 20'sd0;
                    stage_tag <= 2'd0;
                end else begin
                    if (z_chain[i][19]) begin
                        x <= x_chain[i] + (y_chain[i] >>> i);
                        y <= y_chain[i] - (x_chain[i] >>> i);
                        z <= z_chain[i] + step;
                    end else begin
                        x <= x_chain[i] - (y_chain[i] >>> i);
                        y <= y_chain[i] + (x_chain[i] >>> i);
                        z <= z_chain[i] - step;
                    end
                    stage_tag <= tag_chain[i];
                end
            end

            assign x_chain[i+1]   = x;
            assign y_chain[i+1]   = y;
            assign z_chain[i+1]   = z;
            assign tag_chain[i+1] = stage_tag;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Output rounding
    // -----------------------------------------------------------------------

    function signed [11:0] round_sat;
        input signed [15:0] value;
        reg   signed [16:0] rounded;
        reg   signed [13:0] scaled;
        begin
            rounded = value + 17'sd4;
            scaled  = rounded[16:3];
            if (scaled > 14'sd2047) begin
                round_sat = 12'sd2047;
            end else if (scaled < -14'sd2048) begin
                round_sat = -12'sd2048;
            end else begin
                round_sat = scaled[11:0];
            end
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            m_i   <= 12'sd0;
            m_q   <= 12'sd0;
            m_tag <= 2'd0;
        end else begin
            m_i   <= round_sat(x_chain[14]);
            m_q   <= round_sat(y_chain[14]);
            m_tag <= tag_chain[14];
        end
    end

endmodule
