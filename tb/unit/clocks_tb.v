// ===========================================================================
// clocks_tb.v  reset sequence, crossing holds and divided clock edges
// ===========================================================================

`timescale 1ps/1ps

module clocks_tb;

    // -----------------------------------------------------------------------
    // Clocks and design
    // -----------------------------------------------------------------------

    reg clk_adc   = 1'b0;
    reg clk_cfg   = 1'b0;
    reg clk_bt    = 1'b0;
    reg rst_adc_n = 1'b0;
    reg rst_cfg_n = 1'b0;
    reg rst_bt_n  = 1'b0;
    reg test_mode = 1'b0;

    always #470 clk_adc = !clk_adc;

    initial begin
        #300;
        forever #941 clk_cfg = !clk_cfg;
    end

    initial begin
        #1100;
        forever #3906 clk_bt = !clk_bt;
    end

    wire       clk_d2;
    wire       clk_d4;
    wire       rst_adc;
    wire       rst_d2;
    wire       rst_d4;
    wire       rst_cfg;
    wire       rst_bt;
    wire       phase_clear;
    wire       xhold_d4;
    wire       xhold_bt;
    wire       xhold_cfg;
    wire       notice_d4;
    wire       notice_bt;
    wire       notice_cfg;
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
        .test_mode   (test_mode),
        .rst_adc     (rst_adc),
        .rst_d2      (rst_d2),
        .rst_d4      (rst_d4),
        .rst_cfg     (rst_cfg),
        .rst_bt      (rst_bt),
        .phase_clear (phase_clear),
        .xhold_d4    (xhold_d4),
        .xhold_bt    (xhold_bt),
        .xhold_cfg   (xhold_cfg),
        .notice_d4   (notice_d4),
        .notice_bt   (notice_bt),
        .notice_cfg  (notice_cfg)
    );

    clkgen u_clkgen (
        .clk_adc     (clk_adc),
        .phase_clear (phase_clear),
        .test_mode   (test_mode),
        .clk_d2      (clk_d2),
        .clk_d4      (clk_d4),
        .phase       (phase)
    );

    // -----------------------------------------------------------------------
    // Bookkeeping
    // -----------------------------------------------------------------------

    integer errors = 0;
    integer checks = 0;

    task expect_true;
        input        condition;
        input [8*40-1:0] what;
        begin
            checks = checks + 1;
            if (condition !== 1'b1) begin
                errors = errors + 1;
                if (errors <= 30) begin
                    $display("FAILED at %0t: %0s", $time, what);
                end
            end
        end
    endtask

    // clk_adc edges since rst_adc_n was released, E1 first
    integer edge_number = -1000;

    always @(posedge clk_adc) begin
        edge_number = edge_number + 1;
    end

    // -----------------------------------------------------------------------
    // Divided clock edges
    // -----------------------------------------------------------------------

    // Rising edge times and clk_adc edge counts. Checked just after the
    // following clk_adc falling edge, once the gate outputs have settled.
    integer adc_rises = 0;
    time    adc_rise  = 0;
    time    d2_rise   = 0;
    time    d4_rise   = 0;
    time    d2_seen   = 0;
    time    d4_seen   = 0;
    integer d2_count  = -1;
    integer d4_count  = -1;
    integer d2_last   = -1;
    integer d4_last   = -1;
    integer d2_edges  = 0;
    integer d4_edges  = 0;
    reg     edge_check = 1'b0;
    reg     steady     = 1'b0;

    always @(posedge clk_adc) begin
        adc_rises = adc_rises + 1;
        adc_rise  = $time;
    end

    always @(posedge clk_d2) begin
        d2_rise  = $time;
        d2_count = adc_rises;
    end

    always @(posedge clk_d4) begin
        d4_rise  = $time;
        d4_count = adc_rises;
    end

    always @(negedge clk_adc) begin
        #1;
        if (edge_check) begin
            expect_true(clk_d2 === 1'b0 && clk_d4 === 1'b0, "divided clocks low with clk_adc");
            if (d2_rise != d2_seen) begin
                d2_edges = d2_edges + 1;
                expect_true(d2_rise == adc_rise, "clk_d2 edge on a clk_adc edge");
                if (d2_last >= 0) begin
                    if (test_mode) begin
                        expect_true(d2_count - d2_last == 1, "clk_d2 every clk_adc edge in shift");
                    end else if (steady) begin
                        expect_true(d2_count - d2_last == 2, "clk_d2 period 2");
                    end else begin
                        expect_true(d2_count - d2_last >= 2, "clk_d2 period never short");
                    end
                end
                d2_last = d2_count;
                d2_seen = d2_rise;
            end
            if (d4_rise != d4_seen) begin
                d4_edges = d4_edges + 1;
                expect_true(d4_rise == adc_rise, "clk_d4 edge on a clk_adc edge");
                expect_true(d4_rise == d2_rise, "clk_d4 edge on a clk_d2 edge");
                if (d4_last >= 0) begin
                    if (test_mode) begin
                        expect_true(d4_count - d4_last == 1, "clk_d4 every clk_adc edge in shift");
                    end else if (steady) begin
                        expect_true(d4_count - d4_last == 4, "clk_d4 period 4");
                    end else begin
                        expect_true(d4_count - d4_last >= 4, "clk_d4 period never short");
                    end
                end
                d4_last = d4_count;
                d4_seen = d4_rise;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Reset sequence of the clk_adc group
    // -----------------------------------------------------------------------

    // Values after each edge E, checked at the following falling edge
    reg sequence_check = 1'b0;

    always @(negedge clk_adc) begin
        if (sequence_check && edge_number >= 1 && edge_number <= 80) begin
            expect_true(u_rstgen.u_sync_adc.stage1 === 1'b1, "E1 first synchronizer stage set");
            expect_true(u_rstgen.u_sync_adc.rst_sync_n === (edge_number >= 2), "E2 synchronizer output set");
            if (edge_number >= 2 && edge_number <= 65) begin
                expect_true(u_rstgen.adc_count == edge_number - 2, "release counter counts from E2");
            end
            expect_true((u_rstgen.adc_count == 63) === (edge_number >= 65), "E65 release counter at 63");
            expect_true(phase_clear === (edge_number == 3), "phase_clear while the counter is 1");
            if (edge_number >= 4) begin
                expect_true(phase == (edge_number - 4) % 4, "E4 phase counter cleared");
            end
            if (edge_number >= 5) begin
                expect_true((d4_rise == adc_rise) === (edge_number % 4 == 0), "E8 clk_d4 every fourth edge");
            end
            expect_true(rst_adc === (edge_number <= 66), "E67 clk_adc reset inactive after");
            expect_true(rst_d2 === (edge_number <= 67), "E68 clk_d2 reset inactive after");
            expect_true(rst_d4 === (edge_number <= 71), "E72 clk_d4 reset inactive after");
        end
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    // A hang fails the test
    initial begin
        #20_000_000;
        $display("clocks_tb FAIL: time-out");
        $finish;
    end

    integer cycle;
    integer run;
    integer held;
    integer d4_high;
    integer bt_high;
    integer cfg_high;

    // Release all three resets between clk_adc edges and check the group
    task release_adc;
        input integer delay;
        begin
            @(negedge clk_adc);
            #(delay);
            rst_adc_n      = 1'b1;
            edge_number    = 0;
            sequence_check = 1'b1;
            wait (edge_number == 81);
            sequence_check = 1'b0;
        end
    endtask

    initial begin
        // Power-up reset, counter unknown until the first clear
        repeat (10) @(negedge clk_adc);
        rst_cfg_n = 1'b1;
        rst_bt_n  = 1'b1;
        release_adc(0);
        d2_seen    = d2_rise;
        d4_seen    = d4_rise;
        edge_check = 1'b1;
        steady     = 1'b1;
        repeat (40) @(negedge clk_adc);

        // Reset assertion reaches every domain through two flops, and the
        // crossing hold pulses last 8 clk_d4, 4 clk_bt and 16 clk_cfg cycles
        for (run = 0; run < 6; run = run + 1) begin
            wait (rst_bt === 1'b0 && rst_cfg === 1'b0);
            repeat (run) @(negedge clk_adc);
            #(150 * run);
            steady    = 1'b0;
            rst_adc_n = 1'b0;
            rst_cfg_n = 1'b0;
            rst_bt_n  = 1'b0;
            d4_high   = 0;
            bt_high   = 0;
            cfg_high  = 0;
            held      = d4_edges;
            fork
                begin
                    @(posedge clk_adc);
                    #1;
                    expect_true(u_rstgen.adc_count == 0, "counter cleared asynchronously");
                    expect_true(rst_adc === 1'b0, "clk_adc reset not yet asserted");
                    @(posedge clk_adc);
                    #1;
                    expect_true(rst_adc === 1'b1, "clk_adc reset asserted at the second edge");

                    // minimum pulse of four clk_adc cycles
                    repeat (2) @(posedge clk_adc);
                    @(negedge clk_adc);
                    rst_adc_n = 1'b1;
                end
                begin
                    wait (rst_d4 === 1'b1);
                    @(negedge clk_d4);
                    while (xhold_d4 === 1'b1 && rst_d4 === 1'b1) begin
                        d4_high = d4_high + 1;
                        @(negedge clk_d4);
                    end
                    expect_true(d4_high == 8, "xhold_d4 for 8 clk_d4 cycles");
                    expect_true(rst_d4 === 1'b1, "clk_d4 reset outlasts its hold");
                end
                begin
                    repeat (5) @(negedge clk_bt);
                    rst_bt_n = 1'b1;
                end
                begin
                    wait (rst_bt === 1'b1);
                    @(negedge clk_bt);
                    while (xhold_bt === 1'b1 && rst_bt === 1'b1) begin
                        bt_high = bt_high + 1;
                        @(negedge clk_bt);
                    end
                    expect_true(bt_high == 4, "xhold_bt for 4 clk_bt cycles");
                    expect_true(rst_bt === 1'b1, "clk_bt reset outlasts its hold");
                end
                begin
                    repeat (5) @(negedge clk_cfg);
                    rst_cfg_n = 1'b1;
                end
                begin
                    wait (rst_cfg === 1'b1);
                    @(negedge clk_cfg);
                    while (xhold_cfg === 1'b1 && rst_cfg === 1'b1) begin
                        cfg_high = cfg_high + 1;
                        @(negedge clk_cfg);
                    end
                    expect_true(cfg_high == 16, "xhold_cfg for 16 clk_cfg cycles");
                    expect_true(rst_cfg === 1'b1, "clk_cfg reset outlasts its hold");
                end
            join

            expect_true(notice_d4 === rst_d4 && notice_bt === rst_bt && notice_cfg === rst_cfg, "notices follow resets");

            // clk_bt released after 16 and clk_cfg after 32 counted cycles
            wait (rst_bt === 1'b0);
            expect_true(u_rstgen.bt_count == 16, "clk_bt release count 16");
            wait (rst_cfg === 1'b0);
            expect_true(u_rstgen.cfg_count == 32, "clk_cfg release count 32");
            wait (rst_d4 === 1'b0);
            expect_true(d4_edges - held >= 16, "clk_d4 runs through the reset");
            steady = 1'b1;
            repeat (20) @(negedge clk_adc);
        end

        // Full sequence again from a running counter
        steady    = 1'b0;
        rst_adc_n = 1'b0;
        repeat (5) @(negedge clk_adc);
        release_adc(333);
        steady = 1'b1;
        repeat (20) @(negedge clk_adc);

        // Scan shift: gates open and synchronizer outputs held inactive
        test_mode = 1'b1;
        d2_last   = -1;
        d4_last   = -1;
        rst_adc_n = 1'b0;
        rst_cfg_n = 1'b0;
        rst_bt_n  = 1'b0;
        #1;
        expect_true(u_rstgen.u_sync_adc.rst_sync_n === 1'b1, "clk_adc synchronizer held in shift");
        expect_true(u_rstgen.u_sync_cfg.rst_sync_n === 1'b1, "clk_cfg synchronizer held in shift");
        expect_true(u_rstgen.u_sync_bt.rst_sync_n === 1'b1, "clk_bt synchronizer held in shift");
        held = d4_edges;
        repeat (40) @(negedge clk_adc);
        expect_true(d4_edges - held >= 39, "clk_d4 follows clk_adc in shift");
        expect_true(rst_adc === 1'b0 && rst_d4 === 1'b0, "no reset from the synchronizers in shift");
        test_mode = 1'b0;
        d2_last   = -1;
        d4_last   = -1;
        steady    = 1'b0;
        rst_adc_n = 1'b1;
        rst_cfg_n = 1'b1;
        rst_bt_n  = 1'b1;
        repeat (40) @(negedge clk_adc);

        $display("clocks_tb: %0d checks, %0d errors, %0d clk_d2 and %0d clk_d4 edges", checks, errors, d2_edges, d4_edges);
        if (errors == 0 && checks > 0) begin
            $display("clocks_tb PASS");
        end else begin
            $display("clocks_tb FAIL");
        end
        $finish;
    end

endmodule
