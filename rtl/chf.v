// ===========================================================================
// chf.v  channel filter of CF_MACS eight-tap macro slices
// ===========================================================================

module chf #(
    parameter CF_MACS = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        run,
    input  wire        v_valid,
    input  wire [22:0] v_i,
    input  wire [22:0] v_q,
    input  wire [1:0]  v_tag,
    input  wire [11:0] epoch_set,
    input  wire        tbl_req,
    input  wire [3:0]  tbl_sel,
    input  wire [6:0]  tbl_index,
    input  wire        tbl_we,
    input  wire [63:0] tbl_wdata,
    output reg         tbl_ack_chf,
    output wire [63:0] tbl_rdata_chf,
    output reg         w_valid,
    output reg  [17:0] w_i,
    output reg  [17:0] w_q,
    output wire [1:0]  w_tag
);

    // ------------------------------------------------------------------------
    // Frame sequence
    // ------------------------------------------------------------------------

    // Every slice reads taps 7 down to 0 in cycles 1 to 8 after v_valid, and
    // the data follows one cycle later.
    reg        reading;
    reg  [2:0] slot;
    wire [2:0] tap = ~slot;

    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            slot    <= 3'd0;
        end else if (v_valid) begin
            reading <= 1'b1;
            slot    <= 3'd0;
        end else if (reading) begin
            reading <= (slot != 3'd7);
            slot    <= slot + 3'd1;
        end
    end

    reg       adding;
    reg       first_word;
    reg       last_word;
    reg       finish;
    reg       keep_head;
    reg       keep_tail;
    reg [4:0] newest;
    reg [3:0] filled;
    reg [2:0] frame_set;

    // Slice 0 writes the new sample at v_valid, the other slices take the
    // sample leaving their neighbour two cycles later, so in frame n slice 0
    // holds n + 1 written entries and the others n.
    always @(posedge clk) begin
        if (rst) begin
            newest <= 5'd0;
            filled <= 4'd0;
        end else if (v_valid) begin
            newest <= newest + 5'd1;
            if (filled != 4'd9) begin
                filled <= filled + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (v_valid) begin
            frame_set <= epoch_set[3 * v_tag +: 3];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            adding     <= 1'b0;
            first_word <= 1'b0;
            last_word  <= 1'b0;
            finish     <= 1'b0;
            keep_head  <= 1'b0;
            keep_tail  <= 1'b0;
        end else begin
            adding     <= reading;
            first_word <= reading && (slot == 3'd0);
            last_word  <= reading && (slot == 3'd7);
            finish     <= last_word;
            keep_head  <= ({1'b0, tap} < filled);
            keep_tail  <= ({1'b0, tap} + 4'd1 < filled);
        end
    end

    // ------------------------------------------------------------------------
    // Table port
    // ------------------------------------------------------------------------

    wire       table_start;
    wire [3:0] table_slice = tbl_sel - 4'd5;

    assign table_start = tbl_req && (tbl_sel >= 4'd5) && (tbl_sel < 4'd5 + CF_MACS) && !reading && !tbl_ack_chf;

    always @(posedge clk) begin
        if (rst) begin
            tbl_ack_chf <= 1'b0;
        end else begin
            tbl_ack_chf <= table_start;
        end
    end

    wire [5:0] coef_addr = reading ? {frame_set, tap} : tbl_index[5:0];

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    wire [46 * CF_MACS - 1:0] tap_words;
    wire [21 * CF_MACS - 1:0] coef_words;
    wire [44 * CF_MACS - 1:0] parts_i;
    wire [44 * CF_MACS - 1:0] parts_q;

    genvar k;
    generate
        for (k = 0; k < CF_MACS; k = k + 1) begin : g_slice
            wire [45:0] feed;
            wire        feed_wen;
            wire        keep;

            if (k == 0) begin : g_head
                assign feed     = {v_q, v_i};
                assign feed_wen = v_valid;
                assign keep     = keep_head;
            end else begin : g_tail
                assign feed     = tap_words[46 * (k - 1) +: 46];
                assign feed_wen = first_word;
                assign keep     = keep_tail;
            end

            chf_slice u_slice (
                .clk        (clk),
                .hist_wen   (feed_wen),
                .hist_waddr (newest + 5'd1),
                .hist_wdata (feed),
                .hist_ren   (reading),
                .hist_raddr (newest - {2'b00, tap}),
                .coef_ce    (reading || (table_start && (table_slice == k))),
                .coef_we    (table_start && tbl_we),
                .coef_addr  (coef_addr),
                .coef_wdata (tbl_wdata[20:0]),
                .coef_rdata (coef_words[21 * k +: 21]),
                .tap_keep   (keep),
                .tap_first  (first_word),
                .tap_add    (adding),
                .tap_word   (tap_words[46 * k +: 46]),
                .part_i     (parts_i[44 * k +: 44]),
                .part_q     (parts_q[44 * k +: 44])
            );
        end
    endgenerate

    assign tbl_rdata_chf = {43'd0, coef_words[21 * table_slice +: 21]};

    // ------------------------------------------------------------------------
    // Sum and output
    // ------------------------------------------------------------------------

    reg     [47:0] total_i;
    reg     [47:0] total_q;
    integer        part;

    always @(*) begin
        total_i = 48'd32768;
        total_q = 48'd32768;
        for (part = 0; part < CF_MACS; part = part + 1) begin
            total_i = total_i + {{4{parts_i[44 * part + 43]}}, parts_i[44 * part +: 44]};
            total_q = total_q + {{4{parts_q[44 * part + 43]}}, parts_q[44 * part +: 44]};
        end
    end

    wire fits_i = (total_i[47:33] == {15{total_i[47]}});
    wire fits_q = (total_q[47:33] == {15{total_q[47]}});

    always @(posedge clk) begin
        if (rst) begin
            w_valid <= 1'b0;
            w_i     <= 18'd0;
            w_q     <= 18'd0;
        end else begin
            w_valid <= finish;
            if (finish) begin
                w_i <= fits_i ? total_i[33:16] : {total_i[47], {17{!total_i[47]}}};
                w_q <= fits_q ? total_q[33:16] : {total_q[47], {17{!total_q[47]}}};
            end
        end
    end

    // The tag runs level-wise beside the data, so that a hop passed on while
    // no sample is taken reaches farrow in order.
    reg [21:0] tag_line;

    always @(posedge clk) begin
        if (rst) begin
            tag_line <= 22'd0;
        end else begin
            tag_line <= {tag_line[19:0], v_tag};
        end
    end

    assign w_tag = tag_line[21:20];

endmodule
