// ===========================================================================
// lms.v  eight-tap complex delayed-LMS blocker canceller
// ===========================================================================

module lms (
    input  wire        clk,
    input  wire        rst,
    input  wire        run,
    input  wire        b_valid,
    input  wire [21:0] b_x_i,
    input  wire [21:0] b_x_q,
    input  wire [22:0] b_d_i,
    input  wire [22:0] b_d_q,
    input  wire [1:0]  b_tag,
    input  wire        b_gate,
    input  wire [5:0]  b_shift,
    input  wire [3:0]  epoch_loaded,
    input  wire [27:0] epoch_channel,
    input  wire        tbl_req,
    input  wire [3:0]  tbl_sel,
    input  wire [6:0]  tbl_index,
    input  wire        tbl_we,
    input  wire [63:0] tbl_wdata,
    output reg         tbl_ack_lms,
    output reg  [63:0] tbl_rdata_lms,
    output reg         v_valid,
    output reg  [22:0] v_i,
    output reg  [22:0] v_q,
    output reg  [1:0]  v_tag,
    output wire        swap_busy
);

    // ------------------------------------------------------------------------
    // Frame sequence
    // ------------------------------------------------------------------------

    // A taken sample opens an eight-cycle frame. Slots 0 to 3 form the weight
    // corrections of the previous sample, slots 4 to 7 the prediction of this one.
    wire       taken = b_valid && run;
    reg        active;
    reg  [2:0] slot;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            slot   <= 3'd0;
        end else if (taken) begin
            active <= 1'b1;
            slot   <= 3'd0;
        end else if (active) begin
            active <= (slot != 3'd7);
            slot   <= slot + 3'd1;
        end
    end

    wire       predict = active && slot[2];
    wire [1:0] pair    = slot[1:0];

    // ------------------------------------------------------------------------
    // Sample registers
    // ------------------------------------------------------------------------

    // d_line holds d[n] to d[n-9] while sample n is in its frame
    reg  [459:0] d_line;
    reg  [21:0]  x_i;
    reg  [21:0]  x_q;
    reg  [1:0]   frame_tag;
    reg  [5:0]   shift_now;
    reg  [5:0]   shift_last;
    reg          pending;
    reg          adapt;
    reg  [1:0]   running_tag;
    wire         swap = b_valid && (b_tag != running_tag);

    always @(posedge clk) begin
        if (rst) begin
            d_line <= 460'd0;
        end else if (taken) begin
            d_line <= {d_line[413:0], b_d_q, b_d_i};
        end
    end

    always @(posedge clk) begin
        if (taken) begin
            x_i        <= b_x_i;
            x_q        <= b_x_q;
            frame_tag  <= b_tag;
            shift_now  <= b_shift;
            shift_last <= shift_now;
        end
    end

    // The correction of the last taken sample is applied only while its tag
    // is still running, so any swap cancels it.
    always @(posedge clk) begin
        if (rst) begin
            pending     <= 1'b0;
            adapt       <= 1'b0;
            running_tag <= 2'd0;
        end else if (b_valid) begin
            running_tag <= b_tag;
            if (run) begin
                pending <= b_gate;
                adapt   <= pending && !swap;
            end else if (swap) begin
                pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Weight swap
    // ------------------------------------------------------------------------

    reg        save_cycle;
    reg        read_cycle;
    reg        fill_cycle;
    reg        save_loaded;
    reg        load_loaded;
    reg  [6:0] save_channel;
    reg  [6:0] load_channel;

    always @(posedge clk) begin
        if (rst) begin
            save_cycle <= 1'b0;
            read_cycle <= 1'b0;
            fill_cycle <= 1'b0;
        end else begin
            save_cycle <= swap;
            read_cycle <= save_cycle;
            fill_cycle <= read_cycle;
        end
    end

    always @(posedge clk) begin
        if (swap) begin
            save_loaded  <= epoch_loaded[running_tag];
            save_channel <= epoch_channel[7 * running_tag +: 7];
            load_loaded  <= epoch_loaded[b_tag];
            load_channel <= epoch_channel[7 * b_tag +: 7];
        end
    end

    assign swap_busy = save_cycle || read_cycle;

    // ------------------------------------------------------------------------
    // Weight macros and table port
    // ------------------------------------------------------------------------

    // Position p of the ring holds one tap, I in [32p+15:32p] and Q above it, so
    // the ring read as 256 bits is the four macro words side by side.
    reg  [255:0] ring;
    wire [255:0] ram_rdata;
    wire         table_start;
    reg  [1:0]   table_macro;

    assign table_start = tbl_req && (tbl_sel >= 4'd1) && (tbl_sel <= 4'd4) && !tbl_ack_lms && !swap_busy;

    always @(*) begin
        case (tbl_sel)
            4'd1:    table_macro = 2'd0;
            4'd2:    table_macro = 2'd1;
            4'd3:    table_macro = 2'd2;
            default: table_macro = 2'd3;
        endcase
    end

    wire [6:0] ram_addr = save_cycle ? save_channel : read_cycle ? load_channel : tbl_index;
    wire       ram_we   = save_cycle || (!read_cycle && tbl_we);

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_weight
            wire ram_ce = save_cycle ? save_loaded : read_cycle ? load_loaded : table_start && (table_macro == macro);

            sram_1p_128x64 u_weight (
                .clk   (clk),
                .ce    (ram_ce),
                .we    (ram_we),
                .addr  (ram_addr),
                .wdata (save_cycle ? ring[64 * macro +: 64] : tbl_wdata),
                .rdata (ram_rdata[64 * macro +: 64])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            tbl_ack_lms <= 1'b0;
        end else begin
            tbl_ack_lms <= table_start;
        end
    end

    always @(*) begin
        tbl_rdata_lms = ram_rdata[64 * table_macro +: 64];
    end

    // ------------------------------------------------------------------------
    // Multiplier lanes
    // ------------------------------------------------------------------------

    // Two complex lanes, one for each tap of a pair. While correcting they form
    // v * conj(d) for the previous sample, while predicting w * d for this one.
    // Each complex product takes three real ones (k1 - k3, k1 + k2).
    wire [85:0] lane_re;
    wire [85:0] lane_im;
    wire [67:0] lane_step;
    wire [63:0] lane_tap;
    reg  [271:0] step_line;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire        [3:0]  entry    = {1'b0, pair, 1'b0} + (predict ? 4'd1 : 4'd2) + lane;
            wire signed [22:0] ref_i    = d_line[46 * entry +: 23];
            wire signed [22:0] ref_q    = d_line[46 * entry + 23 +: 23];
            wire        [31:0] tap      = ring[32 * lane +: 32];
            wire signed [22:0] mul_i    = predict ? {{7{tap[15]}}, tap[15:0]} : v_i;
            wire signed [22:0] mul_q    = predict ? {{7{tap[31]}}, tap[31:16]} : v_q;
            wire signed [23:0] ref_qc   = predict ? {ref_q[22], ref_q} : -{ref_q[22], ref_q};
            wire signed [23:0] mul_sum  = mul_i + mul_q;
            wire signed [24:0] ref_diff = ref_qc - ref_i;
            wire signed [24:0] ref_sum  = ref_i + ref_qc;
            wire signed [47:0] k1       = ref_i * mul_sum;
            wire signed [47:0] k2       = mul_i * ref_diff;
            wire signed [47:0] k3       = mul_q * ref_sum;
            wire signed [47:0] sum_re   = k1 - k3;
            wire signed [47:0] sum_im   = k1 + k2;

            // Correction limited to s17, which saturates the s16 tap the same way
            wire signed [46:0] exact_re = sum_re[46:0];
            wire signed [46:0] exact_im = sum_im[46:0];
            wire signed [46:0] corr_re  = exact_re >>> shift_last;
            wire signed [46:0] corr_im  = exact_im >>> shift_last;
            wire               over_re  = (corr_re[46:16] != {31{corr_re[46]}});
            wire               over_im  = (corr_im[46:16] != {31{corr_im[46]}});
            wire        [16:0] step_re  = over_re ? {corr_re[46], {16{!corr_re[46]}}} : corr_re[16:0];
            wire        [16:0] step_im  = over_im ? {corr_im[46], {16{!corr_im[46]}}} : corr_im[16:0];

            // Tap update from the correction formed four cycles earlier
            wire signed [16:0] late_re  = step_line[204 + 34 * lane +: 17];
            wire signed [16:0] late_im  = step_line[221 + 34 * lane +: 17];
            wire signed [17:0] new_re   = {{2{tap[15]}}, tap[15:0]} + {late_re[16], late_re};
            wire signed [17:0] new_im   = {{2{tap[31]}}, tap[31:16]} + {late_im[16], late_im};
            wire               keep_re  = (new_re[17:15] == 3'b000) || (new_re[17:15] == 3'b111);
            wire               keep_im  = (new_im[17:15] == 3'b000) || (new_im[17:15] == 3'b111);
            wire        [15:0] sat_re   = keep_re ? new_re[15:0] : {new_re[17], {15{!new_re[17]}}};
            wire        [15:0] sat_im   = keep_im ? new_im[15:0] : {new_im[17], {15{!new_im[17]}}};

            assign lane_re[43 * lane +: 43]   = sum_re[42:0];
            assign lane_im[43 * lane +: 43]   = sum_im[42:0];
            assign lane_step[34 * lane +: 34] = {step_im, step_re};
            assign lane_tap[32 * lane +: 32]  = adapt ? {sat_im, sat_re} : tap;
        end
    endgenerate

    always @(posedge clk) begin
        step_line <= {step_line[203:0], lane_step};
    end

    always @(posedge clk) begin
        if (rst) begin
            ring <= 256'd0;
        end else if (fill_cycle) begin
            ring <= load_loaded ? ram_rdata : 256'd0;
        end else if (predict) begin
            ring <= {lane_tap, ring[255:64]};
        end
    end

    // ------------------------------------------------------------------------
    // Prediction and output
    // ------------------------------------------------------------------------

    // The accumulators start at x * 2^14 + 2^13 - 1 and subtract the products,
    // so that bits [42:14] at the end are x - rnd(p, 14).
    reg  [42:0] acc_i;
    reg  [42:0] acc_q;
    wire [42:0] base_i = (slot == 3'd4) ? {{7{x_i[21]}}, x_i, 14'h1fff} : acc_i;
    wire [42:0] base_q = (slot == 3'd4) ? {{7{x_q[21]}}, x_q, 14'h1fff} : acc_q;
    wire [42:0] next_i = base_i - lane_re[42:0] - lane_re[85:43];
    wire [42:0] next_q = base_q - lane_im[42:0] - lane_im[85:43];
    wire        fits_i = (next_i[42:36] == {7{next_i[42]}});
    wire        fits_q = (next_q[42:36] == {7{next_q[42]}});

    always @(posedge clk) begin
        if (predict) begin
            acc_i <= next_i;
            acc_q <= next_q;
        end
    end

    // A sample that is not taken still passes its tag on, one cycle after it
    // arrives, so that chf and farrow follow the hops while idle.
    reg follow;

    always @(posedge clk) begin
        if (rst) begin
            follow  <= 1'b0;
            v_valid <= 1'b0;
            v_i     <= 23'd0;
            v_q     <= 23'd0;
            v_tag   <= 2'd0;
        end else begin
            follow  <= b_valid && !run;
            v_valid <= predict && (slot == 3'd7);
            if (predict && (slot == 3'd7)) begin
                v_i   <= fits_i ? next_i[36:14] : {next_i[42], {22{!next_i[42]}}};
                v_q   <= fits_q ? next_q[36:14] : {next_q[42], {22{!next_q[42]}}};
                v_tag <= frame_tag;
            end else if (follow) begin
                v_tag <= running_tag;
            end
        end
    end

endmodule
