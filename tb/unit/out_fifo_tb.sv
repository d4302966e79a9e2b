// =============================================================================
// out_fifo_tb.sv  unit testbench of out_fifo
// =============================================================================

`timescale 1ps/1ps

module out_fifo_tb;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------
    localparam integer D4_PS = 3764;
    localparam integer BT_PS = 7814;

    reg clk_d4 = 1'b0;
    reg clk_bt = 1'b0;

    always #(D4_PS / 2) clk_d4 = ~clk_d4;

    initial begin
        #1300;
        forever #(BT_PS / 2) clk_bt = ~clk_bt;
    end

    reg rst_d4   = 1'b1;
    reg xhold_d4 = 1'b1;
    reg rst_bt   = 1'b1;
    reg xhold_bt = 1'b1;

    reg d4_reset_request = 1'b1;
    reg bt_reset_request = 1'b1;
    integer d4_reset_age = 0;
    integer bt_reset_age = 0;

    // reset generator model: level in, hold pulse counted from the assertion
    always @(posedge clk_d4) begin
        rst_d4 <= d4_reset_request;
        if (rst_d4)
            d4_reset_age <= d4_reset_age + 1;
        else
            d4_reset_age <= 0;
        xhold_d4 <= d4_reset_request & (~rst_d4 | (d4_reset_age < 7));
    end

    always @(posedge clk_bt) begin
        rst_bt <= bt_reset_request;
        if (rst_bt)
            bt_reset_age <= bt_reset_age + 1;
        else
            bt_reset_age <= 0;
        xhold_bt <= bt_reset_request & (~rst_bt | (bt_reset_age < 3));
    end

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------
    reg         y_valid = 1'b0;
    reg  [31:0] y_word  = 32'd0;
    wire        mdm_valid;
    wire [15:0] mdm_i;
    wire [15:0] mdm_q;
    wire [31:0] drop_count;

    out_fifo dut (
        .clk_d4     (clk_d4),
        .rst_d4     (rst_d4),
        .xhold_d4   (xhold_d4),
        .clk_bt     (clk_bt),
        .rst_bt     (rst_bt),
        .xhold_bt   (xhold_bt),
        .notice_d4  (rst_d4),
        .notice_bt  (rst_bt),
        .y_valid    (y_valid),
        .y_word     (y_word),
        .mdm_valid  (mdm_valid),
        .mdm_i      (mdm_i),
        .mdm_q      (mdm_q),
        .drop_count (drop_count)
    );

    // -------------------------------------------------------------------------
    // Writer: sequence numbers, a given rate or bursts
    // -------------------------------------------------------------------------
    integer errors = 0;

    task automatic fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, what);
        end
    endtask

    reg  [31:0] sequence_next = 32'd1;
    integer     rate          = 0;
    integer     burst_left    = 0;

    always @(negedge clk_d4) begin
        y_valid = 1'b0;
        if (!rst_d4 && (burst_left > 0 || ($urandom % 100) < rate)) begin
            y_valid = 1'b1;
            y_word  = sequence_next;
            sequence_next = sequence_next + 1;
            if (burst_left > 0)
                burst_left = burst_left - 1;
        end
    end

    // -------------------------------------------------------------------------
    // Reader checks
    // -------------------------------------------------------------------------
    reg  [31:0] last_word     = 32'd0;
    reg  [31:0] barrier       = 32'd0;
    reg         strict        = 1'b1;
    integer     received      = 0;
    integer     core_age      = 0;
    reg         modem_reset   = 1'b0;
    reg         valid_before  = 1'b0;

    always @(negedge clk_bt) begin
        if (rst_d4)
            core_age = core_age + 1;
        else
            core_age = 0;
        if (mdm_valid) begin
            if (valid_before)
                fail("mdm_valid in two successive cycles");
            if (modem_reset)
                fail("mdm_valid during the clk_bt reset");
            if (core_age > 4)
                fail("word sent while the write side is in reset");
            if ({mdm_i, mdm_q} <= last_word)
                fail("word repeated or out of order");
            if ({mdm_i, mdm_q} < barrier)
                fail("stale word from before a reset");
            if (strict && {mdm_i, mdm_q} != last_word + 1)
                fail("word lost without a reset or a drop");
            last_word = {mdm_i, mdm_q};
            received  = received + 1;
        end
        modem_reset  = rst_bt;
        valid_before = mdm_valid;
    end

    // -------------------------------------------------------------------------
    // Helpers
    // -------------------------------------------------------------------------
    task automatic drain;
        begin
            rate = 0;
            wait (burst_left == 0);
            repeat (40) @(negedge clk_bt);
        end
    endtask

    // Pulses of the shortest internal reset (17 clk_d4, 20 clk_bt cycles); no
    // word written before the end of a pulse may leave after it.
    task automatic reset_core(input integer cycles);
        begin
            @(negedge clk_d4);
            d4_reset_request = 1'b1;
            repeat (cycles) @(negedge clk_d4);
            barrier = sequence_next;
            d4_reset_request = 1'b0;
            @(posedge clk_d4);
        end
    endtask

    task automatic reset_modem(input integer cycles);
        begin
            @(negedge clk_bt);
            bt_reset_request = 1'b1;
            repeat (cycles) @(negedge clk_bt);
            barrier = sequence_next;
            bt_reset_request = 1'b0;
            @(posedge clk_bt);
        end
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------
    integer k;
    integer n;
    integer written_before;
    integer received_before;
    integer drops_before;
    integer cycles;

    initial begin
        repeat (30) @(negedge clk_bt);
        bt_reset_request = 1'b0;
        d4_reset_request = 1'b0;
        repeat (10) @(negedge clk_bt);
        if (mdm_valid !== 1'b0 || drop_count !== 32'd0)
            fail("outputs not clear after reset");

        // nominal traffic: every word arrives in order
        rate = 6;
        repeat (3000) @(negedge clk_d4);
        drain;
        if (received != sequence_next - 1)
            fail("nominal traffic lost words");
        if (drop_count != 0)
            fail("drops at the nominal rate");

        // bursts overfill the FIFO: words kept plus words dropped is all
        strict = 1'b0;
        for (k = 0; k < 20; k = k + 1) begin
            written_before  = sequence_next - 1;
            received_before = received;
            drops_before    = drop_count;
            burst_left = 8 + k;
            drain;
            if ((received - received_before) + (drop_count - drops_before) != sequence_next - 1 - written_before)
                fail("burst: received plus dropped differs from written");
            if (k >= 4 && drop_count == drops_before)
                fail("burst past the depth dropped nothing");
        end

        // each reset alone in mid-traffic, at swept phases
        for (k = 0; k < 120; k = k + 1) begin
            rate = 20 + (k % 4) * 20;
            repeat (20 + (k % 7)) @(negedge clk_d4);
            if (k % 2 == 0)
                reset_core(17 + (k % 5));
            else
                reset_modem(20 + (k % 3));
            repeat (30) @(negedge clk_bt);
            if (k % 2 == 0 && drop_count > 32'd200)
                fail("drop count not cleared by the core reset");
        end

        // traffic is whole again after the resets
        drain;
        strict = 1'b1;
        received_before = received;
        written_before  = sequence_next - 1;
        last_word       = sequence_next - 1;
        rate = 6;
        repeat (2000) @(negedge clk_d4);
        drain;
        if (received - received_before != sequence_next - 1 - written_before)
            fail("traffic after the resets lost words");

        // a reset with the FIFO full, both sides
        for (n = 0; n < 2; n = n + 1) begin
            strict = 1'b0;
            burst_left = 30;
            repeat (6) @(negedge clk_d4);
            if (n == 0)
                reset_core(17);
            else
                reset_modem(20);
            drain;
            strict = 1'b1;
            received_before = received;
            written_before  = sequence_next - 1;
            last_word       = sequence_next - 1;
            rate = 10;
            repeat (500) @(negedge clk_d4);
            drain;
            if (received - received_before != sequence_next - 1 - written_before)
                fail("traffic after a full-FIFO reset lost words");
        end

        $display("out_fifo_tb: %0d words received, %0d written", received, sequence_next - 1);
        if (errors == 0)
            $display("UNIT PASS out_fifo");
        else
            $display("UNIT FAIL out_fifo: %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("UNIT FAIL out_fifo: watchdog");
        $finish;
    end

endmodule
