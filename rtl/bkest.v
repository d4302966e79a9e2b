// ===========================================================================
// bkest.v  blocker power and frequency offset estimator
// ===========================================================================

module bkest (
    input  wire        clk,
    input  wire        rst,
    input  wire        u5_valid,
    input  wire [21:0] u5_i,
    input  wire [21:0] u5_q,
    input  wire [1:0]  u5_tag,
    input  wire [31:0] bk_thresh,
    input  wire [16:0] bk_window,
    input  wire [3:0]  lms_step,
    output reg         b_valid,
    output reg  [21:0] b_x_i,
    output reg  [21:0] b_x_q,
    output reg  [22:0] b_d_i,
    output reg  [22:0] b_d_q,
    output reg  [1:0]  b_tag,
    output reg         b_gate,
    output reg  [5:0]  b_shift,
    output wire [31:0] bk_power,
    output wire [15:0] bk_offset
);

    // ------------------------------------------------------------------------
    // Sample sequence
    // ------------------------------------------------------------------------

    // step[k] is high k + 1 cycles after u5_valid. dec5 delivers three zero
    // samples ahead of u5 sample 0 after a reset, so the count starts at 1 to
    // give sample 0 the count 0, and no offset is formed before sample 3.
    reg [3:0] step;
    reg [1:0] count;
    reg       primed;
    reg       refresh;

    always @(posedge clk) begin
        if (rst) begin
            step    <= 4'd0;
            count   <= 2'd1;
            primed  <= 1'b0;
            refresh <= 1'b0;
        end else begin
            step <= {step[2:0], u5_valid};
            if (u5_valid) begin
                count   <= count + 2'd1;
                primed  <= primed || (count == 2'd0);
                refresh <= primed && (count == 2'd3);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference difference
    // ------------------------------------------------------------------------

    reg signed [14:0] dq_last_i;
    reg signed [14:0] dq_last_q;

    always @(posedge clk) begin
        if (rst) begin
            b_x_i <= 22'd0;
            b_x_q <= 22'd0;
            b_d_i <= 23'd0;
            b_d_q <= 23'd0;
            b_tag <= 2'd0;
        end else if (u5_valid) begin
            b_x_i <= u5_i;
            b_x_q <= u5_q;
            b_d_i <= {u5_i[21], u5_i} - {b_x_i[21], b_x_i};
            b_d_q <= {u5_q[21], u5_q} - {b_x_q[21], b_x_q};
            b_tag <= u5_tag;
        end
    end

    always @(posedge clk) begin
        if (u5_valid) begin
            dq_last_i <= b_d_i[22:8];
            dq_last_q <= b_d_q[22:8];
        end
    end

    // ------------------------------------------------------------------------
    // Power and correlation averages
    // ------------------------------------------------------------------------

    // One multiplier pair serves e, r_i and r_q in the three cycles after the
    // sample. All three stay inside s31 because dq is s15, so the limit of e at
    // 2^32 - 1 never applies and P never reaches bit 30.
    wire signed [14:0] dq_i       = b_d_i[22:8];
    wire signed [14:0] dq_q       = b_d_q[22:8];
    wire signed [14:0] factor_a   = step[2] ? dq_q : dq_i;
    wire signed [14:0] factor_b   = step[0] ? dq_i : dq_last_i;
    wire signed [14:0] factor_c   = step[2] ? dq_i : dq_q;
    wire signed [14:0] factor_d   = step[0] ? dq_q : dq_last_q;
    wire signed [29:0] product_ab = factor_a * factor_b;
    wire signed [29:0] product_cd = factor_c * factor_d;
    wire signed [30:0] term       = step[2] ? product_ab - product_cd : product_ab + product_cd;

    reg  [29:0] power;
    reg  [30:0] corr_i;
    reg  [30:0] corr_q;

    wire signed [30:0] average = step[0] ? {1'b0, power} : step[1] ? corr_i : corr_q;
    wire signed [31:0] error   = term - average;
    wire signed [31:0] updated = average + (error >>> 6);

    always @(posedge clk) begin
        if (rst) begin
            power  <= 30'd0;
            corr_i <= 31'd0;
            corr_q <= 31'd0;
        end else begin
            if (step[0]) begin
                power <= updated[29:0];
            end
            if (step[1]) begin
                corr_i <= updated[30:0];
            end
            if (step[2]) begin
                corr_q <= updated[30:0];
            end
        end
    end

    assign bk_power = {2'b00, power};

    // ------------------------------------------------------------------------
    // Offset CORDIC
    // ------------------------------------------------------------------------

    reg  [15:0] offset;
    reg  [15:0] angle;
    reg  [23:0] vec_x;
    reg  [23:0] vec_y;
    reg  [3:0]  iteration;
    reg         rotating;
    reg  [15:0] atan_step;

    always @(*) begin
        case (iteration)
            4'd0:    atan_step = 16'd8192;
            4'd1:    atan_step = 16'd4836;
            4'd2:    atan_step = 16'd2555;
            4'd3:    atan_step = 16'd1297;
            4'd4:    atan_step = 16'd651;
            4'd5:    atan_step = 16'd326;
            4'd6:    atan_step = 16'd163;
            4'd7:    atan_step = 16'd81;
            4'd8:    atan_step = 16'd41;
            4'd9:    atan_step = 16'd20;
            4'd10:   atan_step = 16'd10;
            4'd11:   atan_step = 16'd5;
            4'd12:   atan_step = 16'd3;
            default: atan_step = 16'd1;
        endcase
    end

    wire signed [22:0] start_x = corr_i[30:8];
    wire signed [22:0] start_y = corr_q[30:8];
    wire signed [23:0] shift_x = $signed(vec_x) >>> iteration;
    wire signed [23:0] shift_y = $signed(vec_y) >>> iteration;
    wire               below   = vec_y[23];

    always @(posedge clk) begin
        if (rst) begin
            angle     <= 16'd0;
            iteration <= 4'd0;
            rotating  <= 1'b0;
        end else if (step[3] && refresh) begin
            iteration <= 4'd0;
            rotating  <= 1'b1;
            if (start_x[22]) begin
                vec_x <= -{start_x[22], start_x};
                vec_y <= -{start_y[22], start_y};
                angle <= 16'h8000;
            end else begin
                vec_x <= {start_x[22], start_x};
                vec_y <= {start_y[22], start_y};
                angle <= 16'd0;
            end
        end else if (rotating) begin
            iteration <= iteration + 4'd1;
            rotating  <= (iteration != 4'd13);
            if (below) begin
                vec_x <= vec_x - shift_y;
                vec_y <= vec_y + shift_x;
                angle <= angle - atan_step;
            end else begin
                vec_x <= vec_x + shift_y;
                vec_y <= vec_y - shift_x;
                angle <= angle + atan_step;
            end
        end
    end

    // The angle from sample n takes over at sample n + 4, the next refresh
    always @(posedge clk) begin
        if (rst) begin
            offset <= 16'd0;
        end else if (step[0] && refresh) begin
            offset <= angle;
        end
    end

    assign bk_offset = offset;

    // ------------------------------------------------------------------------
    // Gate and step shift
    // ------------------------------------------------------------------------

    reg     [4:0]  power_log;
    integer        bit_index;

    always @(*) begin
        power_log = 5'd0;
        for (bit_index = 1; bit_index < 30; bit_index = bit_index + 1) begin
            if (power[bit_index]) begin
                power_log = bit_index[4:0];
            end
        end
    end

    wire [16:0] offset_size = offset[15] ? 17'd0 - {offset[15], offset} : {1'b0, offset};

    // The shift stays below 47, so its limit at 63 never applies
    always @(posedge clk) begin
        if (rst) begin
            b_valid <= 1'b0;
            b_gate  <= 1'b0;
            b_shift <= 6'd0;
        end else begin
            b_valid <= step[1];
            if (step[1]) begin
                b_gate  <= ({2'b00, power} >= bk_thresh) && (offset_size <= bk_window);
                b_shift <= {1'b0, power_log} + {2'b00, lms_step} + 6'd2;
            end
        end
    end

endmodule
