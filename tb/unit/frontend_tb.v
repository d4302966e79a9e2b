// ===========================================================================
// frontend_tb.v  adc_if to dec5 against the reference model streams
// ===========================================================================

`timescale 1ps/1ps

module frontend_tb;

    // -----------------------------------------------------------------------
    // Stream timing
    // -----------------------------------------------------------------------

    // clk_adc edge (E number) after which index 0 of each stream is held,
    // and the edges per index
    localparam integer SAMPLES   = 5120;
    localparam integer S_FIRST   = 68;
    localparam integer M_FIRST   = 83;
    localparam integer U1_FIRST  = 86;
    localparam integer U2_FIRST  = 96;
    localparam integer U3_FIRST  = 104;
    localparam integer U4_FIRST  = 132;
    localparam integer U5_FIRST  = 176;
    localparam integer LANDINGS  = 5;
    localparam integer LAST_EDGE = U5_FIRST + SAMPLES + 40;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------

    reg clk_adc   = 1'b0;
    reg clk_cfg   = 1'b0;
    reg clk_bt    = 1'b0;
    reg rst_adc_n = 1'b0;
    reg rst_cfg_n = 1'b0;
    reg rst_bt_n  = 1'b0;

    always #470 clk_adc = !clk_adc;

    initial begin
        #300;
        forever #941 clk_cfg = !clk_cfg;
    end

    initial begin
        #1100;
        forever #3906 clk_bt = !clk_bt;
    end

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    reg               land_valid = 1'b0;
    reg        [31:0] land_inc   = 32'd0;
    reg        [1:0]  land_tag   = 2'd0;
    reg signed [11:0] adc_i      = 12'sd0;
    reg signed [11:0] adc_q      = 12'sd0;
    reg               adc_valid  = 1'b0;

    wire clk_d2;
    wire clk_d4;
    wire rst_adc;
    wire rst_d2;
    wire rst_d4;
    wire rst_cfg;
    wire rst_bt;
    wire phase_clear;
    wire [1:0] phase;

    rstgen u_rstgen (
        .clk_adc     (clk_adc),
        .clk_d2      (clk_d2),
        .clk_d4      (clk_d4),
        .clk_cfg     (clk_cfg),
        .clk_bt      (clk_bt),
        .rst_adc_n   (rst_adc_n),
        .rst_cfg_n   (rst_cfg_n),
        .rst_bt_n    (rst_bt_n),
        .test_mode   (1'b0),
        .rst_adc     (rst_adc),
        .rst_d2      (rst_d2),
        .rst_d4      (rst_d4),
        .rst_cfg     (rst_cfg),
        .rst_bt      (rst_bt),
        .phase_clear (phase_clear),
        .xhold_d4    (),
        .xhold_bt    (),
        .xhold_cfg   (),
        .notice_d4   (),
        .notice_bt   (),
        .notice_cfg  ()
    );

    clkgen u_clkgen (
        .clk_adc     (clk_adc),
        .phase_clear (phase_clear),
        .test_mode   (1'b0),
        .clk_d2      (clk_d2),
        .clk_d4      (clk_d4),
        .phase       (phase)
    );

    wire signed [11:0] s_i;
    wire signed [11:0] s_q;
    wire        [31:0] sample_count;
    wire        [31:0] invalid_count;

    adc_if u_adc_if (
        .clk           (clk_adc),
        .rst           (rst_adc),
        .adc_i         (adc_i),
        .adc_q         (adc_q),
        .adc_valid     (adc_valid),
        .s_i           (s_i),
        .s_q           (s_q),
        .sample_count  (sample_count),
        .invalid_count (invalid_count)
    );

    wire signed [11:0] m_i;
    wire signed [11:0] m_q;
    wire        [1:0]  m_tag;
    wire        [31:0] land_stamp;

    mixer u_mixer (
        .clk          (clk_adc),
        .rst          (rst_adc),
        .phase        (phase),
        .s_i          (s_i),
        .s_q          (s_q),
        .sample_count (sample_count),
        .land_valid   (land_valid),
        .land_inc     (land_inc),
        .land_tag     (land_tag),
        .m_i          (m_i),
        .m_q          (m_q),
        .m_tag        (m_tag),
        .land_stamp   (land_stamp)
    );

    wire signed [11:0] p2_i0;
    wire signed [11:0] p2_q0;
    wire signed [11:0] p2_i1;
    wire signed [11:0] p2_q1;
    wire        [1:0]  p2_tag;

    pack_d2 u_pack_d2 (
        .clk    (clk_adc),
        .rst    (rst_adc),
        .phase  (phase),
        .m_i    (m_i),
        .m_q    (m_q),
        .m_tag  (m_tag),
        .p2_i0  (p2_i0),
        .p2_q0  (p2_q0),
        .p2_i1  (p2_i1),
        .p2_q1  (p2_q1),
        .p2_tag (p2_tag)
    );

    wire signed [13:0] u1_i;
    wire signed [13:0] u1_q;
    wire        [1:0]  u1_tag;

    hb1 u_hb1 (
        .clk    (clk_d2),
        .rst    (rst_d2),
        .p2_i0  (p2_i0),
        .p2_q0  (p2_q0),
        .p2_i1  (p2_i1),
        .p2_q1  (p2_q1),
        .p2_tag (p2_tag),
        .u1_i   (u1_i),
        .u1_q   (u1_q),
        .u1_tag (u1_tag)
    );

    wire signed [13:0] p4_i0;
    wire signed [13:0] p4_q0;
    wire signed [13:0] p4_i1;
    wire signed [13:0] p4_q1;
    wire        [1:0]  p4_tag;

    pack_d4 u_pack_d4 (
        .clk    (clk_d2),
        .rst    (rst_d2),
        .phase  (phase),
        .u1_i   (u1_i),
        .u1_q   (u1_q),
        .u1_tag (u1_tag),
        .p4_i0  (p4_i0),
        .p4_q0  (p4_q0),
        .p4_i1  (p4_i1),
        .p4_q1  (p4_q1),
        .p4_tag (p4_tag)
    );

    wire signed [15:0] u2_i;
    wire signed [15:0] u2_q;
    wire        [1:0]  u2_tag;

    hb2 u_hb2 (
        .clk    (clk_d4),
        .rst    (rst_d4),
        .p4_i0  (p4_i0),
        .p4_q0  (p4_q0),
        .p4_i1  (p4_i1),
        .p4_q1  (p4_q1),
        .p4_tag (p4_tag),
        .u2_i   (u2_i),
        .u2_q   (u2_q),
        .u2_tag (u2_tag)
    );

    wire               u3_valid;
    wire signed [17:0] u3_i;
    wire signed [17:0] u3_q;
    wire        [1:0]  u3_tag;

    hb3 u_hb3 (
        .clk      (clk_d4),
        .rst      (rst_d4),
        .u2_i     (u2_i),
        .u2_q     (u2_q),
        .u2_tag   (u2_tag),
        .u3_valid (u3_valid),
        .u3_i     (u3_i),
        .u3_q     (u3_q),
        .u3_tag   (u3_tag)
    );

    wire               u4_valid;
    wire signed [19:0] u4_i;
    wire signed [19:0] u4_q;
    wire        [1:0]  u4_tag;

    dec4 u_dec4 (
        .clk      (clk_d4),
        .rst      (rst_d4),
        .u3_valid (u3_valid),
        .u3_i     (u3_i),
        .u3_q     (u3_q),
        .u3_tag   (u3_tag),
        .u4_valid (u4_valid),
        .u4_i     (u4_i),
        .u4_q     (u4_q),
        .u4_tag   (u4_tag)
    );

    wire               u5_valid;
    wire signed [21:0] u5_i;
    wire signed [21:0] u5_q;
    wire        [1:0]  u5_tag;

    dec5 u_dec5 (
        .clk      (clk_d4),
        .rst      (rst_d4),
        .u4_valid (u4_valid),
        .u4_i     (u4_i),
        .u4_q     (u4_q),
        .u4_tag   (u4_tag),
        .u5_valid (u5_valid),
        .u5_i     (u5_i),
        .u5_q     (u5_q),
        .u5_tag   (u5_tag)
    );

    // -----------------------------------------------------------------------
    // Vectors
    // -----------------------------------------------------------------------

    reg [24:0] adc_word [0:SAMPLES-1];
    reg [65:0] land_word [0:LANDINGS-1];
    reg [25:0] m_word  [0:SAMPLES-1];
    reg [29:0] u1_word [0:SAMPLES/2-1];
    reg [33:0] u2_word [0:SAMPLES/4-1];
    reg [37:0] u3_word [0:SAMPLES/8-1];
    reg [41:0] u4_word [0:SAMPLES/16-1];
    reg [45:0] u5_word [0:SAMPLES/32-1];

    reg [1023:0] vectors;
    reg [1023:0] path;

    task load_run;
        input integer run;
        begin
            $sformat(path, "%0s/run%0d_adc.hex", vectors, run);
            $readmemh(path, adc_word);
            $sformat(path, "%0s/run%0d_land.hex", vectors, run);
            $readmemh(path, land_word);
            $sformat(path, "%0s/run%0d_m.hex", vectors, run);
            $readmemh(path, m_word);
            $sformat(path, "%0s/run%0d_u1.hex", vectors, run);
            $readmemh(path, u1_word);
            $sformat(path, "%0s/run%0d_u2.hex", vectors, run);
            $readmemh(path, u2_word);
            $sformat(path, "%0s/run%0d_u3.hex", vectors, run);
            $readmemh(path, u3_word);
            $sformat(path, "%0s/run%0d_u4.hex", vectors, run);
            $readmemh(path, u4_word);
            $sformat(path, "%0s/run%0d_u5.hex", vectors, run);
            $readmemh(path, u5_word);
        end
    endtask

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------

    // edge counts clk_adc rising edges since rst_adc_n was released (E1 first)
    integer edge_number = -1000;
    integer errors      = 0;
    integer checks      = 0;
    integer k;
    integer n;
    integer invalid_total;
    integer stamp_expected;
    integer seed = 7;

    always @(posedge clk_adc) begin
        edge_number = edge_number + 1;
    end

    // Inputs change at the falling edge, for the next rising edge E+1
    always @(negedge clk_adc) begin
        n = edge_number + 1 - S_FIRST;
        if (n >= 0 && n < SAMPLES) begin
            adc_valid <= adc_word[n][24];
            adc_i     <= adc_word[n][23:12];
            adc_q     <= adc_word[n][11:0];
        end else if (n < 0) begin
            adc_valid <= $random(seed);
            adc_i     <= $random(seed);
            adc_q     <= $random(seed);
        end else begin
            adc_valid <= 1'b1;
            adc_i     <= 12'sd0;
            adc_q     <= 12'sd0;
        end

        land_valid <= 1'b0;
        land_inc   <= $random(seed);
        land_tag   <= $random(seed);
        for (k = 0; k < LANDINGS; k = k + 1) begin
            if (edge_number >= land_word[k][65:34] + 67 && edge_number <= land_word[k][65:34] + 70) begin
                land_valid <= 1'b1;
                land_inc   <= land_word[k][33:2];
                land_tag   <= land_word[k][1:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    task compare;
        input [8*4-1:0] name;
        input integer   index;
        input [63:0]    got;
        input [63:0]    expected;
        begin
            checks = checks + 1;
            if (got !== expected) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("MISMATCH %0s[%0d] at E%0d: got %h expected %h", name, index, edge_number, got, expected);
                end
            end
        end
    endtask

    function integer floor_div;
        input integer value;
        input integer divisor;
        begin
            if (value >= 0) begin
                floor_div = value / divisor;
            end else begin
                floor_div = -((-value + divisor - 1) / divisor);
            end
        end
    endfunction

    reg checking = 1'b0;
    integer index;
    integer landing;
    integer j;
    integer offset;

    // Registers hold the value taken at the edge E until the edge E+1
    always @(negedge clk_adc) begin
        if (checking && edge_number <= LAST_EDGE) begin
            // converter interface
            index = edge_number - S_FIRST;
            if (index >= 0 && index < SAMPLES) begin
                compare("s", index, {s_i, s_q}, {adc_word[index][24] ? adc_word[index][23:0] : 24'd0});
                compare("cnt", index, sample_count, index);
                // the count adds the registered flag, one edge after the sample
                compare("inv", index, invalid_count, invalid_total);
                if (!adc_word[index][24]) begin
                    invalid_total = invalid_total + 1;
                end
                stamp_expected = 0;
                for (landing = 0; landing < LANDINGS; landing = landing + 1) begin
                    if (edge_number >= land_word[landing][65:34] + S_FIRST + 1) begin
                        stamp_expected = land_word[landing][65:34];
                    end
                end
                compare("stmp", index, land_stamp, stamp_expected);
            end

        end

        // Streams, from the first clk_d4 edge out of reset
        if (checking && edge_number >= 76 && edge_number <= LAST_EDGE) begin
            // mixer
            j = edge_number - M_FIRST;
            if (j < 0) begin
                compare("m", j, {m_i, m_q, m_tag}, 26'd0);
            end else if (j < SAMPLES) begin
                compare("m", j, {m_i, m_q, m_tag}, m_word[j]);
            end

            // hb1, combinational output of the clk_d2 register
            j = floor_div(edge_number - U1_FIRST, 2);
            if (j < 0) begin
                compare("u1", j, {u1_i, u1_q, u1_tag}, 30'd0);
            end else if (j < SAMPLES / 2) begin
                compare("u1", j, {u1_i, u1_q, u1_tag}, u1_word[j]);
            end

            // hb2
            j = floor_div(edge_number - U2_FIRST, 4);
            if (j < 0) begin
                compare("u2", j, {u2_i, u2_q, u2_tag}, 34'd0);
            end else if (j < SAMPLES / 4) begin
                compare("u2", j, {u2_i, u2_q, u2_tag}, u2_word[j]);
            end

            // hb3, dec4 and dec5 with their strobes
            j = floor_div(edge_number - U3_FIRST, 8);
            offset = edge_number - U3_FIRST - 8 * j;
            compare("v3", j, u3_valid, offset < 4);
            if (j < 0) begin
                compare("u3", j, {u3_i, u3_q, u3_tag}, 38'd0);
            end else if (j < SAMPLES / 8) begin
                compare("u3", j, {u3_i, u3_q, u3_tag}, u3_word[j]);
            end

            j = floor_div(edge_number - U4_FIRST, 16);
            offset = edge_number - U4_FIRST - 16 * j;
            compare("v4", j, u4_valid, offset < 4);
            if (j < 0) begin
                compare("u4", j, {u4_i, u4_q, u4_tag}, 42'd0);
            end else if (j < SAMPLES / 16) begin
                compare("u4", j, {u4_i, u4_q, u4_tag}, u4_word[j]);
            end

            j = floor_div(edge_number - U5_FIRST, 32);
            offset = edge_number - U5_FIRST - 32 * j;
            compare("v5", j, u5_valid, offset < 4);
            if (j < 0) begin
                compare("u5", j, {u5_i, u5_q, u5_tag}, 46'd0);
            end else if (j < SAMPLES / 32) begin
                compare("u5", j, {u5_i, u5_q, u5_tag}, u5_word[j]);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    // A hang fails the test
    initial begin
        #40_000_000;
        $display("frontend_tb FAIL: time-out");
        $finish;
    end

    integer run;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("FAIL: no +vectors= folder given");
            $finish;
        end

        for (run = 0; run < 2; run = run + 1) begin
            load_run(run);
            if (^adc_word[SAMPLES-1] === 1'bx || ^u5_word[SAMPLES/32-1] === 1'bx) begin
                $display("FAIL: vectors of run %0d missing", run);
                $finish;
            end

            // Reset of at least four cycles, released between clk_adc edges.
            // The second run starts from a design that has been running, so
            // stale history words sit in the decimator macros.
            @(negedge clk_adc);
            checking  = 1'b0;
            rst_adc_n = 1'b0;
            rst_cfg_n = 1'b0;
            rst_bt_n  = 1'b0;
            repeat (6 + 7 * run) @(negedge clk_adc);
            #(117 * run);
            rst_adc_n = 1'b1;
            rst_cfg_n = 1'b1;
            rst_bt_n  = 1'b1;
            edge_number   = 0;
            invalid_total = 0;
            checking      = 1'b1;
            wait (edge_number == LAST_EDGE + 1);
        end

        $display("frontend_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 0) begin
            $display("frontend_tb PASS");
        end else begin
            $display("frontend_tb FAIL");
        end
        $finish;
    end

endmodule
