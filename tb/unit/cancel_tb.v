// ===========================================================================
// cancel_tb.v  unit testbench of bkest and lms
// ===========================================================================

`timescale 1ps/1ps

module cancel_tb;

    parameter VECTORS = "cancel";

    // ------------------------------------------------------------------------
    // Clock, reset and vectors
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #1882 clk = ~clk;

    reg [31:0]  config_words [0:5];
    reg [46:0]  samples      [0:4095];
    reg [31:0]  tables       [0:4095];
    reg [102:0] estimates    [0:4095];
    reg [47:0]  expected_v   [0:4095];
    reg [262:0] weights_in   [0:7];
    reg [262:0] weights_out  [0:7];

    initial begin
        $readmemh({VECTORS, "/config.hex"}, config_words);
        $readmemh({VECTORS, "/samples.hex"}, samples);
        $readmemh({VECTORS, "/tables.hex"}, tables);
        $readmemh({VECTORS, "/estimate.hex"}, estimates);
        $readmemh({VECTORS, "/v.hex"}, expected_v);
        $readmemh({VECTORS, "/weights_in.hex"}, weights_in);
        $readmemh({VECTORS, "/weights_out.hex"}, weights_out);
    end

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    reg         u5_valid = 1'b0;
    reg  [21:0] u5_i     = 22'd0;
    reg  [21:0] u5_q     = 22'd0;
    reg  [1:0]  u5_tag   = 2'd0;
    reg         run      = 1'b0;
    reg  [3:0]  epoch_loaded  = 4'd0;
    reg  [27:0] epoch_channel = 28'd0;

    reg         tbl_req   = 1'b0;
    reg  [3:0]  tbl_sel   = 4'd0;
    reg  [6:0]  tbl_index = 7'd0;
    reg         tbl_we    = 1'b0;
    reg  [63:0] tbl_wdata = 64'd0;
    wire        tbl_ack_lms;
    wire [63:0] tbl_rdata_lms;

    wire        b_valid;
    wire [21:0] b_x_i;
    wire [21:0] b_x_q;
    wire [22:0] b_d_i;
    wire [22:0] b_d_q;
    wire [1:0]  b_tag;
    wire        b_gate;
    wire [5:0]  b_shift;
    wire [31:0] bk_power;
    wire [15:0] bk_offset;

    wire        v_valid;
    wire [22:0] v_i;
    wire [22:0] v_q;
    wire [1:0]  v_tag;
    wire        swap_busy;

    bkest u_bkest (
        .clk       (clk),
        .rst       (rst),
        .u5_valid  (u5_valid),
        .u5_i      (u5_i),
        .u5_q      (u5_q),
        .u5_tag    (u5_tag),
        .bk_thresh (config_words[0]),
        .bk_window (config_words[1][16:0]),
        .lms_step  (config_words[2][3:0]),
        .b_valid   (b_valid),
        .b_x_i     (b_x_i),
        .b_x_q     (b_x_q),
        .b_d_i     (b_d_i),
        .b_d_q     (b_d_q),
        .b_tag     (b_tag),
        .b_gate    (b_gate),
        .b_shift   (b_shift),
        .bk_power  (bk_power),
        .bk_offset (bk_offset)
    );

    lms u_lms (
        .clk           (clk),
        .rst           (rst),
        .run           (run),
        .b_valid       (b_valid),
        .b_x_i         (b_x_i),
        .b_x_q         (b_x_q),
        .b_d_i         (b_d_i),
        .b_d_q         (b_d_q),
        .b_tag         (b_tag),
        .b_gate        (b_gate),
        .b_shift       (b_shift),
        .epoch_loaded  (epoch_loaded),
        .epoch_channel (epoch_channel),
        .tbl_req       (tbl_req),
        .tbl_sel       (tbl_sel),
        .tbl_index     (tbl_index),
        .tbl_we        (tbl_we),
        .tbl_wdata     (tbl_wdata),
        .tbl_ack_lms   (tbl_ack_lms),
        .tbl_rdata_lms (tbl_rdata_lms),
        .v_valid       (v_valid),
        .v_i           (v_i),
        .v_q           (v_q),
        .v_tag         (v_tag),
        .swap_busy     (swap_busy)
    );

    // ------------------------------------------------------------------------
    // Table port master
    // ------------------------------------------------------------------------

    reg [63:0] table_word;
    integer    waits = 0;

    task table_access;
        input [3:0]  sel;
        input [6:0]  index;
        input        write;
        input [63:0] data;
        begin
            @(negedge clk);
            tbl_req   = 1'b1;
            tbl_sel   = sel;
            tbl_index = index;
            tbl_we    = write;
            tbl_wdata = data;
            @(posedge clk);
            while (!tbl_ack_lms) begin
                if (swap_busy) begin
                    waits = waits + 1;
                end
                @(posedge clk);
            end
            table_word = tbl_rdata_lms;
            @(negedge clk);
            tbl_req = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer errors    = 0;
    integer b_count   = 0;
    integer v_count   = 0;
    integer u5_time   = 0;
    integer b_time    = 0;
    integer b_latency = -1;
    integer v_latency = -1;
    integer cycle     = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (u5_valid) begin
            u5_time <= cycle;
        end
    end

    // dec5 delivers three zero samples ahead of u5 sample 0, which bkest
    // counts for its offset refresh, so the bench sends them too.
    integer lead = 0;

    always @(posedge clk) begin
        if (!rst && b_valid && lead < 3) begin
            lead = lead + 1;
        end else if (!rst && b_valid) begin
            b_latency = cycle - u5_time;
            b_time    = cycle;
            if (b_gate !== estimates[b_count][102] || b_shift !== estimates[b_count][101:96] ||
                bk_power !== estimates[b_count][95:64] || bk_offset !== estimates[b_count][61:46] ||
                b_d_i !== estimates[b_count][45:23] || b_d_q !== estimates[b_count][22:0] ||
                b_x_i !== samples[b_count][43:22] || b_x_q !== samples[b_count][21:0]) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("bkest sample %0d: gate %b shift %0d power %h offset %h d %h %h, expected %h",
                             b_count, b_gate, b_shift, bk_power, bk_offset, b_d_i, b_d_q, estimates[b_count]);
                end
            end
            b_count = b_count + 1;
        end
    end

    always @(posedge clk) begin
        if (!rst && v_valid) begin
            v_latency = cycle - b_time;
            if ({v_tag, v_i, v_q} !== expected_v[v_count]) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("lms output %0d: %h %h tag %0d, expected %h", v_count, v_i, v_q, v_tag, expected_v[v_count]);
                end
            end
            v_count = v_count + 1;
        end
    end

    // A sample that is not taken passes its tag on within its frame
    integer idle_checks = 0;

    always @(posedge clk) begin
        if (!rst && b_valid && !run) begin
            repeat (4) @(posedge clk);
            idle_checks = idle_checks + 1;
            if (b_count > 0 && v_tag !== samples[b_count - 1][45:44]) begin
                errors = errors + 1;
                $display("idle sample %0d: v_tag %0d, expected %0d", b_count - 1, v_tag, samples[b_count - 1][45:44]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer    n;
    integer    j;
    integer    spare_writes = 0;
    reg        streaming    = 1'b0;
    reg        spare_done   = 1'b0;
    reg [63:0] spare_word;
    reg [3:0]  spare_sel;

    initial begin
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // stored weights of the channels in use
        for (n = 0; n < config_words[5]; n = n + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                table_access(j + 1, weights_in[n][262:256], 1'b1, weights_in[n][64 * j +: 64]);
            end
        end

        streaming = 1'b1;
        repeat (3) begin
            @(negedge clk);
            u5_valid = 1'b1;
            @(negedge clk);
            u5_valid = 1'b0;
            repeat (6) @(negedge clk);
        end
        for (n = 0; n < config_words[3]; n = n + 1) begin
            @(negedge clk);
            u5_valid      = 1'b1;
            run           = samples[n][46];
            u5_tag        = samples[n][45:44];
            u5_i          = samples[n][43:22];
            u5_q          = samples[n][21:0];
            epoch_loaded  = tables[n][31:28];
            epoch_channel = tables[n][27:0];
            @(negedge clk);
            u5_valid = 1'b0;
            repeat (6) @(negedge clk);
        end
        repeat (40) @(negedge clk);
        streaming = 1'b0;
        wait (spare_done);

        // weights saved at the hops
        for (n = 0; n < config_words[5]; n = n + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                table_access(j + 1, weights_out[n][262:256], 1'b0, 64'd0);
                if (table_word !== weights_out[n][64 * j +: 64]) begin
                    errors = errors + 1;
                    $display("channel %0d macro %0d: %h, expected %h", weights_out[n][262:256], j, table_word,
                             weights_out[n][64 * j +: 64]);
                end
            end
        end

        if (b_count != config_words[3] || v_count != config_words[4]) begin
            errors = errors + 1;
            $display("counts: %0d estimates, %0d outputs, expected %0d and %0d", b_count, v_count,
                     config_words[3], config_words[4]);
        end
        $display("latency u5_valid to b_valid %0d, b_valid to v_valid %0d cycles", b_latency, v_latency);
        $display("%0d table accesses beside the stream, %0d cycles held by a swap, %0d idle tag checks",
                 spare_writes, waits, idle_checks);
        if (errors == 0) begin
            $display("PASS cancel_tb: %0d estimates, %0d outputs", b_count, v_count);
        end else begin
            $display("FAIL cancel_tb: %0d errors", errors);
        end
        $finish;
    end

    // Table traffic on a spare channel while samples stream, so that some
    // accesses meet a weight swap
    initial begin
        wait (streaming);
        while (streaming) begin
            spare_word = {$random, $random};
            spare_sel  = 4'd1 + spare_writes % 4;
            table_access(spare_sel, 7'd99, 1'b1, spare_word);
            table_access(spare_sel, 7'd99, 1'b0, 64'd0);
            if (table_word !== spare_word) begin
                errors = errors + 1;
                $display("spare word %0d: %h, expected %h", spare_writes, table_word, spare_word);
            end
            spare_writes = spare_writes + 1;
        end
        spare_done = 1'b1;
    end

endmodule
