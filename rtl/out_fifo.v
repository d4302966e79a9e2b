// =============================================================================
// out_fifo.v  clk_d4 to clk_bt output FIFO, 8 x 32
// =============================================================================

module out_fifo (
    input  wire        clk_d4,
    input  wire        rst_d4,
    input  wire        xhold_d4,
    input  wire        clk_bt,
    input  wire        rst_bt,
    input  wire        xhold_bt,
    input  wire        notice_d4,
    input  wire        notice_bt,
    input  wire        y_valid,
    input  wire [31:0] y_word,
    output reg         mdm_valid,
    output reg  [15:0] mdm_i,
    output reg  [15:0] mdm_q,
    output reg  [31:0] drop_count
);

    reg  [3:0]  write_gray;
    reg  [3:0]  read_gray;
    reg  [31:0] entry [0:7];

    wire [3:0]  write_gray_sync;
    wire [3:0]  read_gray_sync;
    wire        bt_reset;
    wire        core_reset;

    // -------------------------------------------------------------------------
    // Synchronizers
    // -------------------------------------------------------------------------
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_sync
            sync_2ff u_sync_read (
                .clk (clk_d4),
                .d   (read_gray[b]),
                .q   (read_gray_sync[b])
            );

            sync_2ff u_sync_write (
                .clk (clk_bt),
                .d   (write_gray[b]),
                .q   (write_gray_sync[b])
            );
        end
    endgenerate

    sync_2ff u_sync_bt (
        .clk (clk_d4),
        .d   (notice_bt),
        .q   (bt_reset)
    );

    sync_2ff u_sync_core (
        .clk (clk_bt),
        .d   (notice_d4),
        .q   (core_reset)
    );

    // -------------------------------------------------------------------------
    // Write side (clk_d4)
    // -------------------------------------------------------------------------
    wire [3:0] write_bin;
    wire [3:0] write_next;
    wire       full;
    wire       push;

    assign write_bin[3]  = write_gray[3];
    assign write_bin[2]  = write_bin[3] ^ write_gray[2];
    assign write_bin[1]  = write_bin[2] ^ write_gray[1];
    assign write_bin[0]  = write_bin[1] ^ write_gray[0];
    assign write_next    = write_bin + 4'd1;
    assign full          = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
    assign push          = y_valid & ~full & ~rst_d4 & ~bt_reset;

    // While the read side is in reset the write pointer follows the read
    // pointer, which empties the FIFO and drops every output.
    always @(posedge clk_d4) begin
        if (rst_d4) begin
            if (~xhold_d4)
                write_gray <= 4'd0;
        end else if (bt_reset) begin
            write_gray <= read_gray_sync;
        end else if (push) begin
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
        end
    end

    always @(posedge clk_d4) begin
        if (push)
            entry[write_bin[2:0]] <= y_word;
    end

    always @(posedge clk_d4) begin
        if (rst_d4)
            drop_count <= 32'd0;
        else if (y_valid & full & ~bt_reset)
            drop_count <= drop_count + 32'd1;
    end

    // -------------------------------------------------------------------------
    // Read side (clk_bt)
    // -------------------------------------------------------------------------
    wire [3:0] read_bin;
    wire [3:0] read_next;
    wire       pop;

    assign read_bin[3] = read_gray[3];
    assign read_bin[2] = read_bin[3] ^ read_gray[2];
    assign read_bin[1] = read_bin[2] ^ read_gray[1];
    assign read_bin[0] = read_bin[1] ^ read_gray[0];
    assign read_next   = read_bin + 4'd1;

    // Words leave at most every second cycle, so consecutive mdm_valid pulses
    // have a low cycle between them.
    assign pop = (write_gray_sync != read_gray) & ~mdm_valid & ~rst_bt & ~core_reset;

    // While the write side is in reset the read pointer follows the write
    // pointer, so nothing written before the reset is sent after it.
    always @(posedge clk_bt) begin
        if (rst_bt) begin
            if (~xhold_bt)
                read_gray <= 4'd0;
        end else if (core_reset) begin
            read_gray <= write_gray_sync;
        end else if (pop) begin
            read_gray <= read_next ^ {1'b0, read_next[3:1]};
        end
    end

    // modem registers
    always @(posedge clk_bt) begin
        if (rst_bt) begin
            mdm_valid <= 1'b0;
            mdm_i     <= 16'd0;
            mdm_q     <= 16'd0;
        end else begin
            mdm_valid <= pop;
            if (pop) begin
                mdm_i <= entry[read_bin[2:0]][31:16];
                mdm_q <= entry[read_bin[2:0]][15:0];
            end
        end
    end

endmodule
