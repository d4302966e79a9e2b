// ===========================================================================
// dec4.v  8-tap polyphase decimator with macro history, clk_d4
// ===========================================================================

module dec4 (
    input  wire               clk,
    input  wire               rst,
    input  wire               u3_valid,
    input  wire signed [17:0] u3_i,
    input  wire signed [17:0] u3_q,
    input  wire        [1:0]  u3_tag,
    output reg                u4_valid,
    output reg  signed [19:0] u4_i,
    output reg  signed [19:0] u4_q,
    output reg         [1:0]  u4_tag
);

    // -----------------------------------------------------------------------
    // Frame
    // -----------------------------------------------------------------------

    // Output j reads pair c = 0..3 in cycle c of its frame, the odd entry
    // j-3+c and the even entry j-c, which share a tap of the symmetric set.
    // u3[2j+1] arrives in cycle 1 and u3[2j+2] in cycle 3. The reset value of
    // count matches the fixed distance from the end of reset to the u3 stream.
    reg [1:0] count;
    reg [4:0] frame;

    always @(posedge clk) begin
        if (rst) begin
            count <= 2'd3;
            frame <= 5'd0;
        end else begin
            count <= count + 2'd1;
            if (count == 2'd3) begin
                frame <= frame + 5'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // History macros
    // -----------------------------------------------------------------------

    wire        write_odd  = u3_valid && (count == 2'd1);
    wire        write_even = u3_valid && (count == 2'd3);
    wire [45:0] write_word = {{5{u3_q[17]}}, u3_q, {5{u3_i[17]}}, u3_i};

    wire [4:0]  read_odd  = frame + {3'd0, count} - 5'd3;
    wire [4:0]  read_even = frame - {3'd0, count};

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
    reg [2:0] fill_even;
    reg [2:0] fill_odd;
    reg       keep_even;
    reg       keep_odd;

    wire [2:0] depth_even = {1'b0, count};
    wire [2:0] depth_odd  = count[1] ? {1'b0, ~count} : {1'b0, 2'd2 - count};

    always @(posedge clk) begin
        if (rst) begin
            fill_even <= 3'd0;
            fill_odd  <= 3'd0;
            keep_even <= 1'b0;
            keep_odd  <= 1'b0;
        end else begin
            if (write_even && !fill_even[2]) begin
                fill_even <= fill_even + 3'd1;
            end
            if (write_odd && !fill_odd[2]) begin
                fill_odd <= fill_odd + 3'd1;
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
            2'd1:    coef = -16'sd750;
            2'd2:    coef = 16'sd14133;
            2'd3:    coef = 16'sd3170;
            default: coef = -16'sd169;
        endcase
    end

    wire signed [17:0] odd_i  = keep_odd  ? $signed(data_odd[17:0])   : 18'sd0;
    wire signed [17:0] odd_q  = keep_odd  ? $signed(data_odd[40:23])  : 18'sd0;
    wire signed [17:0] even_i = keep_even ? $signed(data_even[17:0])  : 18'sd0;
    wire signed [17:0] even_q = keep_even ? $signed(data_even[40:23]) : 18'sd0;

    wire signed [18:0] pair_i = odd_i + even_i;
    wire signed [18:0] pair_q = odd_q + even_q;

    wire signed [34:0] product_i = pair_i * coef;
    wire signed [34:0] product_q = pair_q * coef;

    // The accumulator starts from the rounding constant. The taps' absolute
    // sum keeps the result of any s18 input within s20, so the saturation of
    // the definition never acts.
    reg signed [34:0] acc_i;
    reg signed [34:0] acc_q;
    reg        [1:0]  tag;

    always @(posedge clk) begin
        if (rst) begin
            acc_i    <= 35'sd0;
            acc_q    <= 35'sd0;
            tag      <= 2'd0;
            u4_valid <= 1'b0;
            u4_i     <= 20'sd0;
            u4_q     <= 20'sd0;
            u4_tag   <= 2'd0;
        end else begin
            if (count == 2'd1) begin
                acc_i <= product_i + 35'sd8192;
                acc_q <= product_q + 35'sd8192;
            end else begin
                acc_i <= acc_i + product_i;
                acc_q <= acc_q + product_q;
            end
            if (write_odd) begin
                tag <= u3_tag;
            end
            u4_valid <= (count == 2'd1);
            if (count == 2'd1) begin
                u4_i   <= acc_i[33:14];
                u4_q   <= acc_q[33:14];
                u4_tag <= tag;
            end
        end
    end

endmodule
