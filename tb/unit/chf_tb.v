// ===========================================================================
// chf_tb.v  unit testbench of the channel filter
// ===========================================================================

`timescale 1ps/1ps

module chf_tb;

    parameter VECTORS = "chf";
    parameter SLICES  = 4;

    // ------------------------------------------------------------------------
    // Clock, reset and vectors
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #1882 clk = ~clk;

    reg [31:0] config_words [0:2];
    reg [20:0] coefs        [0:64 * SLICES - 1];
    reg [47:0] samples      [0:1023];
    reg [35:0] expected_w   [0:1023];

    initial begin
        $readmemh({VECTORS, "/config.hex"}, config_words);
        $readmemh({VECTORS, "/coefs.hex"}, coefs);
        $readmemh({VECTORS, "/samples.hex"}, samples);
        $readmemh({VECTORS, "/w.hex"}, expected_w);
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------

    reg         v_valid   = 1'b0;
    reg  [22:0] v_i       = 23'd0;
    reg  [22:0] v_q       = 23'd0;
    reg  [1:0]  v_tag     = 2'd0;
    reg         tbl_req   = 1'b0;
    reg  [3:0]  tbl_sel   = 4'd0;
    reg  [6:0]  tbl_index = 7'd0;
    reg         tbl_we    = 1'b0;
    reg  [63:0] tbl_wdata = 64'd0;
    wire        tbl_ack_chf;
    wire [63:0] tbl_rdata_chf;
    wire        w_valid;
    wire [17:0] w_i;
    wire [17:0] w_q;
    wire [1:0]  w_tag;

    chf #(
        .CF_MACS (SLICES)
    ) u_chf (
        .clk           (clk),
        .rst           (rst),
        .run           (1'b1),
        .v_valid       (v_valid),
        .v_i           (v_i),
        .v_q           (v_q),
        .v_tag         (v_tag),
        .epoch_set     (config_words[2][11:0]),
        .tbl_req       (tbl_req),
        .tbl_sel       (tbl_sel),
        .tbl_index     (tbl_index),
        .tbl_we        (tbl_we),
        .tbl_wdata     (tbl_wdata),
        .tbl_ack_chf   (tbl_ack_chf),
        .tbl_rdata_chf (tbl_rdata_chf),
        .w_valid       (w_valid),
        .w_i           (w_i),
        .w_q           (w_q),
        .w_tag         (w_tag)
    );

    // ------------------------------------------------------------------------
    // Table port master
    // ------------------------------------------------------------------------

    reg [63:0] table_word;
    integer    table_wait;

    task table_access;
        input [3:0]  sel;
        input [6:0]  index;
        input        write;
        input [63:0] data;
        begin
            @(negedge clk);
            tbl_req    = 1'b1;
            tbl_sel    = sel;
            tbl_index  = index;
            tbl_we     = write;
            tbl_wdata  = data;
            table_wait = 0;
            @(posedge clk);
            while (!tbl_ack_chf) begin
                table_wait = table_wait + 1;
                @(posedge clk);
            end
            table_word = tbl_rdata_chf;
            @(negedge clk);
            tbl_req = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer errors  = 0;
    integer w_count = 0;
    integer cycle   = 0;
    integer v_time  = 0;
    integer latency = -1;
    integer sent    = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (v_valid) begin
            v_time <= cycle;
        end
    end

    always @(posedge clk) begin
        if (!rst && w_valid) begin
            latency = cycle - v_time;
            if ({w_i, w_q} !== expected_w[w_count] || w_tag !== samples[w_count][47:46]) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("chf output %0d: %h %h tag %0d, expected %h tag %0d", w_count, w_i, w_q, w_tag,
                             expected_w[w_count], samples[w_count][47:46]);
                end
            end
            w_count = w_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task send;
        input integer index;
        begin
            @(negedge clk);
            v_valid = 1'b1;
            v_tag   = samples[index][47:46];
            v_i     = samples[index][45:23];
            v_q     = samples[index][22:0];
            @(negedge clk);
            v_valid = 1'b0;
            sent    = sent + 1;
            repeat (6) @(negedge clk);
        end
    endtask

    integer n;
    integer slice;
    integer late_wait = -1;

    initial begin
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // coefficient tables, written and read back
        for (slice = 0; slice < SLICES; slice = slice + 1) begin
            for (n = 0; n < 64; n = n + 1) begin
                table_access(5 + slice, n, 1'b1, {$random, 11'd0, coefs[64 * slice + n]});
            end
        end
        for (slice = 0; slice < SLICES; slice = slice + 1) begin
            for (n = 0; n < 64; n = n + 7) begin
                table_access(5 + slice, n, 1'b0, 64'd0);
                if (table_word !== {43'd0, coefs[64 * slice + n]}) begin
                    errors = errors + 1;
                    $display("coefficient %0d of slice %0d: %h, expected %h", n, slice, table_word, coefs[64 * slice + n]);
                end
            end
        end

        // first run, with a gap in which a waiting table read is served
        for (n = 0; n < config_words[1]; n = n + 1) begin
            if (n == 300) begin
                repeat (16) @(negedge clk);
            end
            send(n);
        end
        repeat (30) @(negedge clk);

        // second run after a reset, which must empty the history but keeps
        // the coefficients
        if (w_count != config_words[1]) begin
            errors = errors + 1;
            $display("first run: %0d outputs, expected %0d", w_count, config_words[1]);
        end
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        for (n = config_words[1]; n < config_words[0]; n = n + 1) begin
            send(n);
        end
        repeat (30) @(negedge clk);

        if (w_count != config_words[0] || late_wait < 1) begin
            errors = errors + 1;
            $display("%0d outputs, expected %0d, table read waited %0d cycles", w_count, config_words[0], late_wait);
        end
        $display("latency v_valid to w_valid %0d cycles, table read behind the stream waited %0d cycles",
                 latency, late_wait);
        if (errors == 0) begin
            $display("PASS chf_tb: %0d outputs", w_count);
        end else begin
            $display("FAIL chf_tb: %0d errors", errors);
        end
        $finish;
    end

    // A table read raised while frames run waits for the gap before sample 300
    initial begin
        wait (sent == 290);
        table_access(4'd7, 7'd42, 1'b0, 64'd0);
        late_wait = table_wait;
        if (table_word !== {43'd0, coefs[64 * 2 + 42]}) begin
            errors = errors + 1;
            $display("late table read: %h, expected %h", table_word, coefs[64 * 2 + 42]);
        end
    end

endmodule
