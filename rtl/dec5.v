// ===========================================================================
// dec5.v  16-tap polyphase decimator with macro history, clk_d4
// ===========================================================================

module dec5 (
    input  wire               clk,
    input  wire               rst,
    input  wire               u4_valid,
    input  wire signed [19:0] u4_i,
    input  wire signed [19:0] u4_q,
    input  wire        [1:0]  u4_tag,
    output reg                u5_valid,
    output reg  signed [21:0] u5_i,
    output reg  signed [21:0] u5_q,
    output reg         [1:0]  u5_tag
);

    // -----------------------------------------------------------------------
    // Frame
    // -----------------------------------------------------------------------

    // Output j reads pair c = 0..7 in cycle c of its frame, the odd entry
    // j-7+c and the even entry j-c, which share a tap of the symmetric set.
    // u4[2j+1] arrives in cycle 3 and u4[2j+2] in cycle 7. The reset value of
    // count matches the fixed distance from the end of reset to the u4 stream.
    reg [2:0] count;
    reg [4:0] frame;

    always @(posedge clk) begin
        if (rst) begin
            count <= 3'd0;
            frame <= 5'd0;
        end else begin
            count <= count + 3'd1;
            if (count == 3'd7) begin
                frame <= frame + 5'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // History macros
    // -----------------------------------------------------------------------

    wire        write_odd  = u4_valid && (count == 3'd3);
    wire        write_even = u4_valid && (count == 3'd7);
    wire [45:0] write_word = {{3{u4_q[19]}}, u4_q, {3{u4_i[19]}}, u4_i};

    wire [4:0]  read_odd  = frame + {2'd0, count} - 5'd7;
    wire [4:0]  read_even = frame - {2'd0, count};

    wire [45:0] data_odd;
    wire [45:0] data_even;

    sram_2p_32x46 u_hist_even (
        .clk   (clk),
        .wen   (write_even),
        .waddr (frame + 5'd1),
        .wdata (write_word),
        .ren   (1'b1),
        .raddr (read_even),
        .rdata (data_even)
    );

    sram_2p_32x46 u_hist_odd (
        .clk   (clk),
        .wen   (write_odd),
        .waddr (frame),
        .wdata (write_word),
        .ren   (1'b1),
        .raddr (read_odd),
        .rdata (data_odd)
    );

    // -----------------------------------------------------------------------
    // Fill count
    // -----------------------------------------------------------------------

    // Entries not written since reset read as zero. A read is kept when its
    // depth, counted back from the newest entry written, is below the number
    // of entries written so far.
    reg [3:0] fill_even;
    reg [3:0] fill_odd;
    reg       keep_even;
    reg       keep_odd;

    wire [3:0] depth_even = {1'b0, count};
    wire [3:0] depth_odd  = count[2] ? {1'b0, ~count} : {1'b0, 3'd6 - count};

    always @(posedge clk) begin
        if (rst) begin
            fill_even <= 4'd0;
            fill_odd  <= 4'd0;
            keep_even <= 1'b0;
            keep_odd  <= 1'b0;
        end else begin
            if (write_even && !fill_even[3]) begin
                fill_even <= fill_even + 4'd1;
            end
            if (write_odd && !fill_odd[3]) begin
                fill_odd <= fill_odd + 4'd1;
            end
            keep_even <= (depth_even < fill_even);
            keep_odd  <= (depth_odd < fill_odd);
        end
    end

    // -----------------------------------------------------------------------
    // Multiply and accumulate
    // -----------------------------------------------------------------------

    // Read data of pair c arrives in cycle c+1 of the frame
    reg signed [15:0] coef;

    always @(*) begin
        case (count)
            3'd1:    coef = -16'sd136;
            3'd2:    coef = 16'sd654;
            3'd3:    coef = -16'sd2280;
            3'd4:    coef = 16'sd14656;
            3'd5:    coef = 16'sd4501;
            3'd6:    coef = -16'sd1244;
            3'd7:    coef = 16'sd312;
            default: coef = -16'sd79;
        endcase
    end

    wire signed [19:0] odd_i  = keep_odd  ? $signed(data_odd[19:0])   : 20'sd0;
    wire signed [19:0] odd_q  = keep_odd  ? $signed(data_odd[42:23])  : 20'sd0;
    wire signed [19:0] even_i = keep_even ? $signed(data_even[19:0])  : 20'sd0;
    wire signed [19:0] even_q = keep_even ? $signed(data_even[42:23]) : 20'sd0;

    wire signed [20:0] pair_i = odd_i + even_i;
    wire signed [20:0] pair_q = odd_q + even_q;

    wire signed [36:0] product_i = pair_i * coef;
    wire signed [36:0] product_q = pair_q * coef;

    // The accumulator starts from the rounding constant. The taps' absolute
    // sum keeps the result of any s20 input within s22, so the saturation of
    // the definition never acts.
    reg signed [36:0] acc_i;
    reg signed [36:0] acc_q;
    reg        [1:0]  tag;

    always @(posedge clk) begin
        if (rst) begin
            acc_i    <= 37'sd0;
            acc_q    <= 37'sd0;
            tag      <= 2'd0;
            u5_valid <= 1'b0;
            u5_i     <= 22'sd0;
            u5_q     <= 22'sd0;
            u5_tag   <= 2'd0;
        end else begin
            if (count == 3'd1) begin
                acc_i <= product_i + 37'sd8192;
                acc_q <= product_q + 37'sd8192;
            end else begin
                acc_i <= acc_i + product_i;
                acc_q <= acc_q + product_q;
            end
            if (write_odd) begin
                tag <= u4_tag;
            end
            u5_valid <= (count == 3'd1);
            if (count == 3'd1) begin
                u5_i   <= acc_i[35:14];
                u5_q   <= acc_q[35:14];
                u5_tag <= tag;
            end
        end
    end

endmodule
