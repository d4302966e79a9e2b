// =============================================================================
// retune_tb.sv  unit testbench of retune
// =============================================================================

`timescale 1ps/1ps

module retune_tb;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------
    localparam integer D4_PS = 3765;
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
    reg          hop_strobe  = 1'b0;
    reg  [6:0]   hop_channel = 7'd0;
    reg  [1:0]   farrow_tag  = 2'd0;
    reg          tbl_req     = 1'b0;
    reg  [3:0]   tbl_sel     = 4'd0;
    reg  [6:0]   tbl_index   = 7'd0;
    reg          tbl_we      = 1'b0;
    reg  [63:0]  tbl_wdata   = 64'd0;
    wire         tbl_ack;
    wire [63:0]  tbl_rdata;
    wire         land_valid;
    wire [31:0]  land_inc;
    wire [1:0]   land_tag;
    wire [3:0]   epoch_loaded;
    wire [27:0]  epoch_channel;
    wire [11:0]  epoch_set;
    wire [115:0] epoch_step;
    wire [25:0]  hop_status;
    wire         tune_busy;

    retune dut (
        .clk_bt           (clk_bt),
        .rst_bt           (rst_bt),
        .xhold_bt         (xhold_bt),
        .notice_d4        (rst_d4),
        .hop_strobe       (hop_strobe),
        .hop_channel      (hop_channel),
        .clk_d4           (clk_d4),
        .rst_d4           (rst_d4),
        .xhold_d4         (xhold_d4),
        .notice_bt        (rst_bt),
        .farrow_tag       (farrow_tag),
        .tbl_req          (tbl_req),
        .tbl_sel          (tbl_sel),
        .tbl_index        (tbl_index),
        .tbl_we           (tbl_we),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack_retune   (tbl_ack),
        .tbl_rdata_retune (tbl_rdata),
        .land_valid       (land_valid),
        .land_inc         (land_inc),
        .land_tag         (land_tag),
        .epoch_loaded     (epoch_loaded),
        .epoch_channel    (epoch_channel),
        .epoch_set        (epoch_set),
        .epoch_step       (epoch_step),
        .hop_status       (hop_status),
        .tune_busy        (tune_busy)
    );

    // -------------------------------------------------------------------------
    // Scoreboard
    // -------------------------------------------------------------------------
    integer errors = 0;

    task automatic fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, what);
        end
    endtask

    function automatic [63:0] tune_word(input [6:0] channel);
        tune_word = {29'd278528000 + {22'd0, channel}, channel[2:0], 32'hA5000000 | {25'd0, channel}};
    endfunction

    function automatic [31:0] tune_inc(input [6:0] channel);
        reg [63:0] word;
        begin
            word     = tune_word(channel);
            tune_inc = word[31:0];
        end
    endfunction

    // d4 edge times
    realtime d4_edge [0:200000];
    integer  d4_count = 0;

    always @(posedge clk_d4) begin
        d4_edge[d4_count] = $realtime;
        d4_count = d4_count + 1;
    end

    // strobes taken, in order
    integer  take_d1 [0:1023];
    reg [6:0] take_channel [0:1023];
    integer  take_count = 0;
    integer  land_count = 0;
    integer  land_edge_last = -10;
    integer  expect_landings = 1;
    reg      check_latency = 1'b1;
    integer  expected_edge;
    integer  late_edges = 0;

    // with the random synchronizer a toggle may be taken one edge late
    initial begin
        if ($test$plusargs("late_sync"))
            late_edges = 1;
    end

    // landing monitor, sampled away from the edges
    reg land_valid_seen = 1'b0;
    always @(negedge clk_d4) begin
        if (land_valid) begin
            if (!expect_landings)
                fail("landing without a strobe");
            else if (land_count >= take_count)
                fail("more landings than strobes taken");
            else begin
                if (land_inc !== tune_inc(take_channel[land_count]))
                    fail("land_inc is not the tuning word of the channel");
                expected_edge = take_d1[land_count] + 3;
                if (land_edge_last + 1 > expected_edge)
                    expected_edge = land_edge_last + 1;
                if (check_latency && ((d4_count - 1) < expected_edge || (d4_count - 1) > expected_edge + late_edges))
                    fail("landing not at D4 or one cycle after the previous one");
                if ((d4_count - 1) < take_d1[land_count] + 3)
                    fail("landing before D4");
                land_edge_last = d4_count - 1;
                land_count = land_count + 1;
            end
        end
    end

    // hop capture toggles and tuning reads
    integer   request_toggles = 0;
    integer   drop_toggles    = 0;
    integer   tune_reads      = 0;
    reg [1:0] request_last    = 2'b00;
    reg       drop_last       = 1'b0;

    always @(negedge clk_bt) begin
        request_toggles = request_toggles + (dut.slot_request[0] ^ request_last[0])
                                          + (dut.slot_request[1] ^ request_last[1]);
        drop_toggles    = drop_toggles + (dut.drop_toggle ^ drop_last);
        request_last    = dut.slot_request;
        drop_last       = dut.drop_toggle;
    end

    // tune_busy is combinational, so it is sampled at the clk_d4 edge that
    // takes the read rather than at the falling edge.
    reg [6:0] read_address [0:1023];

    always @(posedge clk_d4) begin
        if (tune_busy) begin
            read_address[tune_reads % 1024] = dut.u_tune.addr;
            tune_reads = tune_reads + 1;
        end
    end

    // strobes in consecutive clk_bt cycles, each recorded at the edge that
    // takes it
    reg [6:0] burst_channel [0:3];
    reg       burst_taken   [0:3];

    task automatic burst(input integer length);
        integer b;
        begin
            @(negedge clk_bt);
            for (b = 0; b < length; b = b + 1) begin
                hop_strobe  = 1'b1;
                hop_channel = burst_channel[b];
                @(posedge clk_bt);
                if (burst_taken[b]) begin
                    take_d1[take_count]      = d4_count;
                    take_channel[take_count] = burst_channel[b];
                    take_count = take_count + 1;
                end
                @(negedge clk_bt);
            end
            hop_strobe  = 1'b0;
            hop_channel = 7'bx;
        end
    endtask

    task automatic strobe(input [6:0] channel, input taken);
        begin
            burst_channel[0] = channel;
            burst_taken[0]   = taken;
            burst(1);
        end
    endtask

    // -------------------------------------------------------------------------
    // Table port master
    // -------------------------------------------------------------------------
    reg table_busy = 1'b0;

    task automatic table_access(input write, input [6:0] index, input [63:0] data,
                                output [63:0] result, output integer wait_cycles);
        begin
            wait (!table_busy);
            table_busy = 1'b1;
            @(negedge clk_d4);
            tbl_req   = 1'b1;
            tbl_sel   = 4'd0;
            tbl_index = index;
            tbl_we    = write;
            tbl_wdata = data;
            wait_cycles = 0;
            @(negedge clk_d4);
            while (!tbl_ack) begin
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > 8)
                    fail("table access never acknowledged");
                @(negedge clk_d4);
            end
            result  = tbl_rdata;
            tbl_req = 1'b0;
            @(negedge clk_d4);
            if (tbl_ack)
                fail("table acknowledge longer than one cycle");
            table_busy = 1'b0;
        end
    endtask

    // a table request for another select is never answered here
    task automatic foreign_select;
        integer n;
        begin
            wait (!table_busy);
            table_busy = 1'b1;
            @(negedge clk_d4);
            tbl_req = 1'b1;
            tbl_sel = 4'd1;
            for (n = 0; n < 6; n = n + 1) begin
                @(negedge clk_d4);
                if (tbl_ack)
                    fail("retune answered select 1");
            end
            tbl_req = 1'b0;
            tbl_sel = 4'd0;
            table_busy = 1'b0;
        end
    endtask

    // background reads against the known tuning table
    reg reader_on = 1'b0;
    integer reads_done = 0;
    integer reads_waited = 0;
    initial begin : reader
        reg [63:0] word;
        integer w;
        reg [6:0] index;
        forever begin
            wait (reader_on);
            index = $urandom % 128;
            table_access(1'b0, index, 64'd0, word, w);
            if (word !== tune_word(index))
                fail("table read returned the wrong word");
            reads_done = reads_done + 1;
            if (w > 0)
                reads_waited = reads_waited + 1;
            if (w > 1)
                fail("table read waited more than one cycle per retune");
            repeat ($urandom % 3) @(negedge clk_d4);
        end
    end

    // -------------------------------------------------------------------------
    // Reset helpers
    // -------------------------------------------------------------------------
    task automatic pulse_d4_reset(input integer cycles);
        begin
            @(negedge clk_d4);
            d4_reset_request = 1'b1;
            repeat (cycles) @(negedge clk_d4);
            d4_reset_request = 1'b0;
        end
    endtask

    task automatic pulse_bt_reset(input integer cycles);
        begin
            @(negedge clk_bt);
            bt_reset_request = 1'b1;
            repeat (cycles) @(negedge clk_bt);
            bt_reset_request = 1'b0;
        end
    endtask

    task automatic settle;
        begin
            repeat (60) @(negedge clk_d4);
        end
    endtask

    // every strobe taken has landed, then one more hop lands on time
    task automatic check_clean(input [6:0] channel);
        begin
            settle;
            if (land_count != take_count)
                fail("landings and strobes taken differ");
            strobe(channel, 1'b1);
            settle;
            if (land_count != take_count)
                fail("hop after reset did not land");
            if (hop_status[6:0] != channel || !hop_status[7])
                fail("HOP_STATUS channel or LOADED wrong after reset");
        end
    endtask

    // counts before a case with refused strobes
    integer    requests_mark;
    integer    reads_mark;
    integer    drops_mark;
    reg [7:0]  drop_count_mark;
    reg [17:0] landing_mark;

    task automatic mark;
        begin
            requests_mark   = request_toggles;
            reads_mark      = tune_reads;
            drops_mark      = drop_toggles;
            drop_count_mark = hop_status[23:16];
            landing_mark    = {hop_status[25:24], hop_status[15:0]};
        end
    endtask

    // after the marked strobes: each taken one toggled a slot request and read
    // the tuning word, each refused or dropped one changed the drop toggle once
    task automatic check_counts(input integer taken, input integer refused);
        begin
            settle;
            if (request_toggles != requests_mark + taken)
                fail("slot request toggles differ from strobes taken");
            if (tune_reads != reads_mark + taken)
                fail("tuning reads differ from strobes taken");
            if (drop_toggles != drops_mark + refused)
                fail("drop toggle changes differ from strobes refused or dropped");
            if (hop_status[23:16] != drop_count_mark + refused[7:0])
                fail("HOP_STATUS drop count wrong after refused strobes");
            if (land_count != take_count)
                fail("landings and strobes taken differ");
        end
    endtask

    // -------------------------------------------------------------------------
    // Requests kept across a clk_bt reset
    // -------------------------------------------------------------------------
    reg [6:0] kept_order [0:2];

    // the next strobe goes into the given slot
    task automatic align_slot(input slot);
        begin
            if (dut.u_capture.next_slot !== slot) begin
                strobe(7'd45, 1'b1);
                settle;
                farrow_tag = land_tag;
            end
        end
    endtask

    // one or two requests held by farrow's tag
    task automatic hold_requests(input integer waiting, input [6:0] base);
        begin
            farrow_tag = land_tag + 2'd1;
            strobe(base, 1'b1);
            if (waiting == 2)
                strobe(base + 7'd1, 1'b1);
            repeat (8) @(negedge clk_bt);
        end
    endtask

    // Farrow leaves its tag, one step at a time or at once, and the waiting
    // reads must follow in kept_order.
    task automatic release_waiting(input integer count, input stepwise);
        integer   r;
        integer   reads_then;
        integer   lands_then;
        reg [1:0] tag_then;
        begin
            reads_then = tune_reads;
            lands_then = land_count;
            tag_then   = land_tag;
            if (stepwise) begin
                for (r = 0; r < count; r = r + 1) begin
                    @(negedge clk_d4);
                    farrow_tag = farrow_tag + 2'd1;
                    repeat (8) @(negedge clk_d4);
                    if (tune_reads != reads_then + r + 1)
                        fail("kept: not one tuning read per tag that farrow leaves");
                    if (land_count != lands_then + r + 1 || hop_status[6:0] != kept_order[r])
                        fail("kept: landing or HOP_STATUS channel wrong after one step");
                    if (hop_status[25:24] != tag_then + r[1:0] + 2'd1)
                        fail("kept: HOP_STATUS tag wrong after one step");
                end
            end else begin
                @(negedge clk_d4);
                farrow_tag = land_tag;
                settle;
                if (tune_reads != reads_then + count)
                    fail("kept: tuning reads differ from requests waiting");
                if (land_count != lands_then + count || hop_status[6:0] != kept_order[count - 1])
                    fail("kept: landings or last HOP_STATUS channel wrong after release");
            end
            for (r = 0; r < count; r = r + 1)
                if (read_address[(reads_then + r) % 1024] != kept_order[r])
                    fail("kept: tuning read address out of order");
        end
    endtask

    // One or two requests wait across a clk_bt reset, starting in either slot.
    // After the reset the clk_bt side starts again at slot 0, so a strobe is
    // dropped there if slot 0 is kept, and otherwise taken there while the
    // next one is dropped into kept slot 1.
    task automatic kept_case(input integer waiting, input first_slot, input [6:0] base);
        reg [1:0]  kept_slots;
        reg [13:0] channels_then;
        integer    reads_then;
        integer    later;
        integer    s;
        begin
            settle;
            farrow_tag = land_tag;
            align_slot(first_slot);
            check_latency = 1'b0;
            kept_slots = waiting == 2 ? 2'b11 : (first_slot ? 2'b10 : 2'b01);
            later      = kept_slots[0] ? 0 : 1;

            // requests wait for farrow, clk_bt reset meanwhile
            reads_then = tune_reads;
            hold_requests(waiting, base);
            pulse_bt_reset(6);
            repeat (6) @(negedge clk_bt);
            if (tune_reads != reads_then)
                fail("kept: request issued while farrow holds its tag");

            // strobes after the reset
            mark;
            channels_then = dut.slot_channel;
            strobe(base + 7'd2, later == 1);
            strobe(base + 7'd3, 1'b0);
            repeat (8) @(negedge clk_bt);
            if (request_toggles != requests_mark + later)
                fail("kept: slot request toggles differ after the reset");
            if (drop_toggles != drops_mark + 2 - later)
                fail("kept: strobe into a kept slot not dropped");
            if (hop_status[23:16] != drop_count_mark + 8'd2 - later[7:0])
                fail("kept: HOP_STATUS drop count wrong after the reset");
            for (s = 0; s < 2; s = s + 1)
                if (kept_slots[s] && dut.slot_channel[7*s +: 7] != channels_then[7*s +: 7])
                    fail("kept: dropped strobe changed a kept slot's channel");
            if (tune_reads != reads_then)
                fail("kept: request issued while farrow holds its tag");

            // kept requests first, the older first, then the later one
            kept_order[0] = base;
            kept_order[1] = waiting == 2 ? base + 7'd1 : base + 7'd2;
            kept_order[2] = base + 7'd2;
            release_waiting(waiting + later, first_slot == 1'b0);

            // kept slots free again
            check_latency = 1'b1;
            farrow_tag = land_tag;
            mark;
            strobe(base + 7'd4, 1'b1);
            settle;
            farrow_tag = land_tag;
            strobe(base + 7'd5, 1'b1);
            check_counts(2, 0);
            farrow_tag = land_tag;
            if (hop_status[6:0] != base + 7'd5)
                fail("kept: hop into a freed slot did not land");
            if (land_count != take_count) begin
                fail("kept: landings and strobes taken differ");
                take_count = land_count;
            end
        end
    endtask

    // rst_d4 ends kept requests, from within the clk_bt reset or after it
    task automatic kept_core_reset(input integer waiting, input during, input [6:0] base);
        integer reads_then;
        begin
            settle;
            farrow_tag = land_tag;
            reads_then = tune_reads;
            hold_requests(waiting, base);
            if (during) begin
                fork
                    pulse_bt_reset(6);
                    begin
                        repeat (3) @(negedge clk_bt);
                        expect_landings = 0;
                        pulse_d4_reset(18);
                    end
                join
            end else begin
                pulse_bt_reset(6);
                repeat (6) @(negedge clk_bt);
                expect_landings = 0;
                pulse_d4_reset(18);
            end

            // farrow allows every tag from here
            farrow_tag = 2'd0;
            repeat (30) @(negedge clk_bt);
            if (tune_reads != reads_then)
                fail("kept: request issued after the core reset");
            if (hop_status !== 26'd0)
                fail("kept: HOP_STATUS not cleared by the core reset");
            take_count = land_count;
            expect_landings = 1;

            // both slots free
            mark;
            burst_channel[0] = base + 7'd2;
            burst_channel[1] = base + 7'd3;
            burst_taken[0]   = 1'b1;
            burst_taken[1]   = 1'b1;
            burst(2);
            check_counts(2, 0);
            farrow_tag = land_tag;
            if (hop_status[6:0] != base + 7'd3)
                fail("kept: hop after the core reset did not land");
        end
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------
    integer    k;
    integer    n;
    integer    hops;
    integer    offset;
    integer    w;
    integer    landings_before;
    reg [63:0] word;
    reg [7:0]  drops_before;

    initial begin
        // power-on reset, both sides
        repeat (30) @(negedge clk_bt);
        bt_reset_request = 1'b0;
        d4_reset_request = 1'b0;
        settle;

        // reset state
        if (hop_status !== 26'd0)
            fail("HOP_STATUS not zero after reset");
        if (epoch_loaded !== 4'd0 || epoch_set !== 12'd0 || epoch_channel !== 28'd0)
            fail("epoch table not clear after reset");
        for (k = 0; k < 4; k = k + 1)
            if (epoch_step[29*k +: 29] !== 29'd278528000)
                fail("epoch step not nominal after reset");
        if (land_tag !== 2'd0 || land_valid !== 1'b0)
            fail("landing registers not clear after reset");

        // tuning table through the table port
        for (k = 0; k < 128; k = k + 1)
            table_access(1'b1, k[6:0], tune_word(k[6:0]), word, w);
        for (k = 0; k < 128; k = k + 7) begin
            table_access(1'b0, k[6:0], 64'd0, word, w);
            if (word !== tune_word(k[6:0]))
                fail("table read-back wrong");
        end
        foreign_select;

        // single hops at drifting phases, with table reads in the background
        reader_on = 1'b1;
        for (k = 0; k < 40; k = k + 1) begin
            strobe(k[6:0] + 7'd3, 1'b1);
            repeat (6 + (k % 5)) @(negedge clk_bt);
            farrow_tag = land_tag;
            if (land_count != take_count)
                fail("single hop did not land");
            if (hop_status[6:0] != k[6:0] + 7'd3 || hop_status[7] != 1'b1)
                fail("HOP_STATUS channel or LOADED wrong");
            if (hop_status[15:8] != land_count[7:0])
                fail("HOP_STATUS landing count wrong");
            if (hop_status[25:24] != land_count[1:0])
                fail("HOP_STATUS tag wrong");
            n = land_tag;
            word = tune_word(k[6:0] + 7'd3);
            if (!epoch_loaded[n] || epoch_channel[7*n +: 7] != k[6:0] + 7'd3
                || epoch_set[3*n +: 3] != word[34:32]
                || epoch_step[29*n +: 29] != word[63:35])
                fail("epoch entry wrong");
        end
        reader_on = 1'b0;
        if (reads_waited == 0)
            $display("note: no table read met a retune read");

        // two strobes back to back, third dropped
        for (k = 0; k < 6; k = k + 1) begin
            drops_before = hop_status[23:16];
            burst_channel[0] = 7'd10 + k[6:0];
            burst_channel[1] = 7'd20 + k[6:0];
            burst_channel[2] = 7'd30 + k[6:0];
            burst_taken[0]   = 1'b1;
            burst_taken[1]   = 1'b1;
            burst_taken[2]   = 1'b0;
            burst(3);
            settle;
            farrow_tag = land_tag;
            if (hop_status[23:16] != drops_before + 8'd1)
                fail("third strobe not counted as dropped");
            if (land_count != take_count)
                fail("back-to-back hops did not land");
            if (hop_status[6:0] != 7'd20 + k[6:0])
                fail("last landing channel wrong after back-to-back");
        end

        // channels 79 and 127 refused with both slots free, and the next
        // strobe taken into the next slot in turn
        for (k = 0; k < 2; k = k + 1) begin
            mark;
            strobe(k == 0 ? 7'd79 : 7'd127, 1'b0);
            check_counts(0, 1);
            if ({hop_status[25:24], hop_status[15:0]} != landing_mark)
                fail("refused strobe changed the last landing");
            strobe(7'd78 - k[6:0], 1'b1);
            check_counts(1, 1);
            farrow_tag = land_tag;
            if (hop_status[6:0] != 7'd78 - k[6:0])
                fail("hop after a refused strobe did not land");
        end

        // a refused strobe between two taken ones, starting in either slot
        for (k = 0; k < 4; k = k + 1) begin
            if (k % 2 == 1) begin
                strobe(7'd4 + k[6:0], 1'b1);
                settle;
                farrow_tag = land_tag;
            end
            mark;
            burst_channel[0] = 7'd12 + k[6:0];
            burst_channel[1] = 7'd79 + 7'd16 * k[6:0];
            burst_channel[2] = 7'd24 + k[6:0];
            burst_taken[0]   = 1'b1;
            burst_taken[1]   = 1'b0;
            burst_taken[2]   = 1'b1;
            burst(3);
            check_counts(2, 1);
            farrow_tag = land_tag;
            if (hop_status[6:0] != 7'd24 + k[6:0])
                fail("last landing channel wrong after a refused strobe between two");
        end

        // a refused strobe with both slots pending is counted once
        for (k = 0; k < 2; k = k + 1) begin
            mark;
            burst_channel[0] = 7'd33 + k[6:0];
            burst_channel[1] = 7'd66 + k[6:0];
            burst_channel[2] = k == 0 ? 7'd79 : 7'd127;
            burst_taken[0]   = 1'b1;
            burst_taken[1]   = 1'b1;
            burst_taken[2]   = 1'b0;
            burst(3);
            check_counts(2, 1);
            farrow_tag = land_tag;
            if (hop_status[6:0] != 7'd66 + k[6:0])
                fail("last landing channel wrong after a refused strobe with both slots pending");
        end

        // three tags in flight: the fourth waits, the fifth queues behind it
        farrow_tag = land_tag;
        landings_before = land_count;
        for (k = 0; k < 3; k = k + 1) begin
            strobe(7'd40 + k[6:0], 1'b1);
            repeat (8) @(negedge clk_bt);
        end
        if (land_count != landings_before + 3)
            fail("three hops in flight did not land");
        check_latency = 1'b0;
        drops_before = hop_status[23:16];
        burst_channel[0] = 7'd50;
        burst_channel[1] = 7'd51;
        burst_channel[2] = 7'd52;
        burst_taken[0]   = 1'b1;
        burst_taken[1]   = 1'b1;
        burst_taken[2]   = 1'b0;
        burst(3);
        settle;
        if (land_count != landings_before + 3)
            fail("fourth tag landed while its epoch entry was in use");
        if (hop_status[23:16] != drops_before + 8'd1)
            fail("strobe with both slots waiting not dropped");
        @(negedge clk_d4);
        farrow_tag = land_tag - 2'd1;
        @(negedge clk_d4);
        @(negedge clk_d4);
        if (land_count != landings_before + 3)
            fail("waiting read issued too early");
        @(negedge clk_d4);
        if (land_count != landings_before + 4)
            fail("waiting read did not land three cycles after the block cleared");
        @(negedge clk_d4);
        if (land_count != landings_before + 5)
            fail("queued read did not land one cycle later");
        check_latency = 1'b1;
        settle;
        farrow_tag = land_tag;

        // each reset alone after an odd and an even number of hops
        for (hops = 1; hops <= 4; hops = hops + 1) begin
            for (k = 0; k < hops; k = k + 1) begin
                strobe(7'd60 + k[6:0], 1'b1);
                repeat (10) @(negedge clk_bt);
                farrow_tag = land_tag;
            end
            settle;
            expect_landings = 0;
            pulse_bt_reset(6);
            repeat (30) @(negedge clk_bt);
            expect_landings = 1;
            check_clean(7'd70 + hops[6:0]);
            farrow_tag = land_tag;

            for (k = 0; k < hops; k = k + 1) begin
                strobe(7'd60 + k[6:0], 1'b1);
                repeat (10) @(negedge clk_bt);
                farrow_tag = land_tag;
            end
            settle;
            expect_landings = 0;
            pulse_d4_reset(18);
            farrow_tag = 2'd0;
            repeat (30) @(negedge clk_bt);
            if (hop_status !== 26'd0)
                fail("HOP_STATUS not cleared by the core reset");
            if (epoch_loaded !== 4'd0)
                fail("a channel is loaded after the core reset");
            expect_landings = 1;
            check_clean(7'd20 + hops[6:0]);
            farrow_tag = land_tag;
        end

        // one or two requests kept across a clk_bt reset, from either slot
        for (k = 0; k < 4; k = k + 1)
            kept_case(1 + k / 2, k % 2, 7'd20 + 7'd10 * k[6:0]);

        // core reset while requests are kept
        for (k = 0; k < 4; k = k + 1)
            kept_core_reset(1 + k / 2, k % 2, 7'd61 + 7'd4 * k[6:0]);
        settle;
        farrow_tag = land_tag;

        // strobes near the reset assertion, phase swept; a strobe may land only
        // before the reset reaches the clk_d4 side
        check_latency = 1'b0;
        for (offset = -4; offset <= 4; offset = offset + 1) begin
            for (n = 0; n < 2; n = n + 1) begin
                fork
                    begin
                        if (offset < 0)
                            repeat (-offset) @(negedge clk_bt);
                        strobe(7'd55, 1'b1);
                    end
                    begin
                        if (offset > 0)
                            repeat (offset) @(negedge clk_bt);
                        if (n == 0) begin
                            pulse_d4_reset(18);
                            expect_landings = 0;
                        end else begin
                            @(negedge clk_bt);
                            bt_reset_request = 1'b1;
                            repeat (4) @(negedge clk_bt);
                            expect_landings = 0;
                            repeat (2) @(negedge clk_bt);
                            bt_reset_request = 1'b0;
                        end
                    end
                join
                repeat (80) @(negedge clk_bt);
                if (land_count < take_count)
                    take_count = land_count;
                expect_landings = 1;
                farrow_tag = land_tag;
                check_clean(7'd30 + offset[6:0]);
                farrow_tag = land_tag;
            end
        end

        // strobes while the core is in reset are ignored, a refused channel too
        mark;
        fork
            pulse_d4_reset(40);
            begin
                repeat (8) @(negedge clk_bt);
                strobe(7'd5, 1'b0);
                strobe(7'd6, 1'b0);
                strobe(7'd7, 1'b0);
                strobe(7'd127, 1'b0);
            end
        join
        if (request_toggles != requests_mark || drop_toggles != drops_mark)
            fail("strobes during the core reset changed a capture toggle");
        farrow_tag = 2'd0;
        expect_landings = 0;
        repeat (40) @(negedge clk_bt);
        expect_landings = 1;
        if (hop_status !== 26'd0)
            fail("strobes during the core reset changed HOP_STATUS");
        check_latency = 1'b1;
        check_clean(7'd8);

        // strobes in the first two clk_bt cycles after the core reset ends are
        // still inside the notice and are ignored
        for (k = 0; k < 2; k = k + 1) begin
            pulse_d4_reset(18);
            farrow_tag = 2'd0;
            @(posedge clk_d4);
            repeat (k) @(posedge clk_bt);
            strobe(7'd9, 1'b0);
            expect_landings = 0;
            repeat (40) @(negedge clk_bt);
            expect_landings = 1;
            check_clean(7'd11);
        end

        $display("retune_tb: %0d hops landed, %0d table reads (%0d waited)", land_count, reads_done, reads_waited);
        if (errors == 0)
            $display("UNIT PASS retune");
        else
            $display("UNIT FAIL retune: %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("UNIT FAIL retune: watchdog");
        $finish;
    end

endmodule
