// =============================================================================
// axi_regs_tb.sv  unit testbench of axi_regs
// =============================================================================

`timescale 1ps/1ps

module axi_regs_tb #(
    parameter CF_MACS = 5
);

    localparam integer LAST = 4 + CF_MACS;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------
    reg clk_cfg = 1'b0;
    reg clk_d4  = 1'b0;

    initial begin
        #1;
        forever #941 clk_cfg = ~clk_cfg;
    end

    always #1883 clk_d4 = ~clk_d4;

    reg rst_cfg   = 1'b1;
    reg xhold_cfg = 1'b1;
    reg rst_d4    = 1'b1;
    reg xhold_d4  = 1'b1;

    reg cfg_reset_request = 1'b1;
    reg d4_reset_request  = 1'b1;
    integer cfg_reset_age = 0;
    integer d4_reset_age  = 0;

    // reset generator model: level in, hold pulse counted from the assertion
    always @(posedge clk_cfg) begin
        rst_cfg <= cfg_reset_request;
        if (rst_cfg)
            cfg_reset_age <= cfg_reset_age + 1;
        else
            cfg_reset_age <= 0;
        xhold_cfg <= cfg_reset_request & (~rst_cfg | (cfg_reset_age < 15));
    end

    always @(posedge clk_d4) begin
        rst_d4 <= d4_reset_request;
        if (rst_d4)
            d4_reset_age <= d4_reset_age + 1;
        else
            d4_reset_age <= 0;
        xhold_d4 <= d4_reset_request & (~rst_d4 | (d4_reset_age < 7));
    end

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------
    reg         axi_awvalid = 1'b0;
    wire        axi_awready;
    reg  [11:0] axi_awaddr  = 12'd0;
    reg         axi_wvalid  = 1'b0;
    wire        axi_wready;
    reg  [31:0] axi_wdata   = 32'd0;
    reg  [3:0]  axi_wstrb   = 4'hf;
    wire        axi_bvalid;
    reg         axi_bready  = 1'b0;
    wire [1:0]  axi_bresp;
    reg         axi_arvalid = 1'b0;
    wire        axi_arready;
    reg  [11:0] axi_araddr  = 12'd0;
    wire        axi_rvalid;
    reg         axi_rready  = 1'b0;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;

    reg  [25:0] hop_status    = 26'h2a5_1234;
    reg  [31:0] land_stamp    = 32'h1357_9bdf;
    reg  [31:0] invalid_count = 32'd0;
    reg  [31:0] bk_power      = 32'hdead_beef;
    reg  [15:0] bk_offset     = 16'h8123;
    reg  [31:0] drop_count    = 32'h0000_0042;

    wire        run;
    wire [31:0] bk_thresh;
    wire [16:0] bk_window;
    wire [3:0]  lms_step;
    wire        tbl_req;
    wire [3:0]  tbl_sel;
    wire [6:0]  tbl_index;
    wire        tbl_we;
    wire [63:0] tbl_wdata;
    reg         tbl_ack_retune = 1'b0;
    reg  [63:0] tbl_rdata_retune = 64'd0;
    reg         tbl_ack_lms = 1'b0;
    reg  [63:0] tbl_rdata_lms = 64'd0;
    reg         tbl_ack_chf = 1'b0;
    reg  [63:0] tbl_rdata_chf = 64'd0;

    axi_regs #(
        .CF_MACS (CF_MACS)
    ) dut (
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awaddr       (axi_awaddr),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bresp        (axi_bresp),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_araddr       (axi_araddr),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .clk_cfg          (clk_cfg),
        .rst_cfg_n        (~cfg_reset_request),
        .rst_cfg          (rst_cfg),
        .xhold_cfg        (xhold_cfg),
        .notice_d4        (rst_d4),
        .clk_d4           (clk_d4),
        .rst_d4           (rst_d4),
        .xhold_d4         (xhold_d4),
        .notice_cfg       (rst_cfg),
        .hop_status       (hop_status),
        .land_stamp       (land_stamp),
        .invalid_count    (invalid_count),
        .bk_power         (bk_power),
        .bk_offset        (bk_offset),
        .drop_count       (drop_count),
        .run              (run),
        .bk_thresh        (bk_thresh),
        .bk_window        (bk_window),
        .lms_step         (lms_step),
        .tbl_req          (tbl_req),
        .tbl_sel          (tbl_sel),
        .tbl_index        (tbl_index),
        .tbl_we           (tbl_we),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack_retune   (tbl_ack_retune),
        .tbl_rdata_retune (tbl_rdata_retune),
        .tbl_ack_lms      (tbl_ack_lms),
        .tbl_rdata_lms    (tbl_rdata_lms),
        .tbl_ack_chf      (tbl_ack_chf),
        .tbl_rdata_chf    (tbl_rdata_chf)
    );

    integer errors = 0;

    task automatic fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, what);
        end
    endtask

    task automatic fatal(input [8*80-1:0] what);
        begin
            $display("ERROR %0t: %0s", $time, what);
            $display("UNIT FAIL axi_regs: bus stuck");
            $finish;
        end
    endtask

    // -------------------------------------------------------------------------
    // Table slaves: 128 words of select 0 to 4, 64 of the coefficient selects
    // -------------------------------------------------------------------------
    reg [63:0] table_mem [0:15][0:127];
    integer    slave_delay    = 0;
    integer    table_accesses = 0;

    always @(posedge clk_d4) begin
        invalid_count <= invalid_count + 1;
    end

    initial begin : slaves
        integer wait_cycles;
        forever begin
            @(negedge clk_d4);
            tbl_ack_retune = 1'b0;
            tbl_ack_lms    = 1'b0;
            tbl_ack_chf    = 1'b0;
            if (tbl_req && !rst_d4) begin
                if (tbl_sel > LAST)
                    fail("table request with a select above the last slice");
                if (tbl_sel >= 5 && (tbl_index > 63 || run))
                    fail("coefficient request that must be refused");
                wait_cycles = slave_delay;
                while (wait_cycles > 0 && tbl_req && !rst_d4) begin
                    @(negedge clk_d4);
                    wait_cycles = wait_cycles - 1;
                end
                if (tbl_req && !rst_d4) begin
                    table_accesses = table_accesses + 1;
                    if (tbl_we)
                        table_mem[tbl_sel][tbl_index] = (tbl_sel >= 5) ? {43'd0, tbl_wdata[20:0]} : tbl_wdata;
                    // unused upper bits of a coefficient word read back as junk
                    if (tbl_sel == 0) begin
                        tbl_rdata_retune = table_mem[0][tbl_index];
                        tbl_ack_retune   = 1'b1;
                    end else if (tbl_sel <= 4) begin
                        tbl_rdata_lms = table_mem[tbl_sel][tbl_index];
                        tbl_ack_lms   = 1'b1;
                    end else begin
                        tbl_rdata_chf = table_mem[tbl_sel][tbl_index] | 64'hffff_ffff_ffe0_0000;
                        tbl_ack_chf   = 1'b1;
                    end
                    @(negedge clk_d4);
                    tbl_ack_retune = 1'b0;
                    tbl_ack_lms    = 1'b0;
                    tbl_ack_chf    = 1'b0;
                    if (tbl_req)
                        begin
                            @(negedge clk_d4);
                            if (tbl_req)
                                fail("table request held after its acknowledge");
                        end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Protocol monitor
    // -------------------------------------------------------------------------
    integer outstanding = 0;
    integer cfg_reset_cycles = 0;

    // sampled just before each rising edge
    always @(negedge clk_cfg) begin
        #900;
        if (rst_cfg || cfg_reset_request) begin
            cfg_reset_cycles = cfg_reset_cycles + 1;
            outstanding = 0;
        end else begin
            cfg_reset_cycles = 0;
        end
        if ((cfg_reset_request || cfg_reset_cycles > 0) && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
            fail("ready or valid high in the clk_cfg reset");
        if (axi_awready !== axi_wready)
            fail("awready and wready differ");
        if (axi_awready && !(axi_awvalid && axi_wvalid))
            fail("awready without both valids");
        if (axi_arready && !axi_arvalid)
            fail("arready without arvalid");
        if ((axi_awready || axi_arready) && outstanding != 0)
            fail("second transaction accepted before the response");
        if (axi_awready && axi_arready)
            fail("write and read accepted together");
        if ((axi_bvalid || axi_rvalid) && outstanding == 0 && !rst_cfg)
            fail("response without a transaction");
        if (axi_awready || axi_arready)
            outstanding = outstanding + 1;
        if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready))
            outstanding = outstanding - 1;
    end

    // -------------------------------------------------------------------------
    // Bus tasks
    // -------------------------------------------------------------------------
    reg random_ready = 1'b0;

    task automatic bus_write(input [11:0] addr, input [31:0] data, input [3:0] strb,
                             output [1:0] resp);
        integer n;
        begin
            @(negedge clk_cfg);
            axi_awvalid = 1'b1;
            axi_awaddr  = addr;
            if (random_ready && ($urandom % 2)) begin
                repeat ($urandom % 3 + 1) begin
                    @(negedge clk_cfg);
                    if (axi_awready)
                        fail("awready before wvalid");
                end
            end
            axi_wvalid = 1'b1;
            axi_wdata  = data;
            axi_wstrb  = strb;
            n = 0;
            @(posedge clk_cfg);
            while (!axi_awready) begin
                n = n + 1;
                if (n > 100) begin
                    fatal("write never accepted");
                end
                @(posedge clk_cfg);
            end
            @(negedge clk_cfg);
            axi_awvalid = 1'b0;
            axi_wvalid  = 1'b0;
            axi_awaddr  = 12'hx;
            axi_wdata   = 32'hx;
            if (random_ready)
                repeat ($urandom % 3) @(negedge clk_cfg);
            axi_bready = 1'b1;
            n = 0;
            @(posedge clk_cfg);
            while (!axi_bvalid) begin
                n = n + 1;
                if (n > 400) begin
                    fatal("write response missing");
                end
                @(posedge clk_cfg);
            end
            resp = axi_bresp;
            @(negedge clk_cfg);
            axi_bready = 1'b0;
        end
    endtask

    task automatic bus_read(input [11:0] addr, output [31:0] data, output [1:0] resp);
        integer n;
        begin
            @(negedge clk_cfg);
            axi_arvalid = 1'b1;
            axi_araddr  = addr;
            n = 0;
            @(posedge clk_cfg);
            while (!axi_arready) begin
                n = n + 1;
                if (n > 100) begin
                    fatal("read never accepted");
                end
                @(posedge clk_cfg);
            end
            @(negedge clk_cfg);
            axi_arvalid = 1'b0;
            axi_araddr  = 12'hx;
            if (random_ready)
                repeat ($urandom % 3) @(negedge clk_cfg);
            axi_rready = 1'b1;
            n = 0;
            @(posedge clk_cfg);
            while (!axi_rvalid) begin
                n = n + 1;
                if (n > 400) begin
                    fatal("read response missing");
                end
                @(posedge clk_cfg);
            end
            data = axi_rdata;
            resp = axi_rresp;
            if (resp != 2'b00 && data != 32'd0)
                fail("refused read returned data");
            @(negedge clk_cfg);
            axi_rready = 1'b0;
        end
    endtask

    reg [1:0]  resp;
    reg [31:0] data;

    task automatic expect_write(input [11:0] addr, input [31:0] value, input [3:0] strb,
                                input [1:0] code, input [8*40-1:0] what);
        begin
            bus_write(addr, value, strb, resp);
            if (resp !== code) begin
                fail(what);
                $display("  write 0x%03h: response %b, expected %b", addr, resp, code);
            end
        end
    endtask

    task automatic expect_read(input [11:0] addr, input [31:0] value, input [1:0] code,
                               input [8*40-1:0] what);
        begin
            bus_read(addr, data, resp);
            if (resp !== code || data !== value) begin
                fail(what);
                $display("  read 0x%03h: %h response %b, expected %h %b", addr, data, resp, value, code);
            end
        end
    endtask

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    task automatic check_reset_values;
        begin
            expect_read(12'h010, 32'h0,               OKAY, "CTRL reset value");
            expect_read(12'h014, {6'd0, hop_status},  OKAY, "HOP_STATUS");
            expect_read(12'h018, land_stamp,          OKAY, "LAND_STAMP");
            expect_read(12'h020, bk_power,            OKAY, "BK_POWER");
            expect_read(12'h024, {16'd0, bk_offset},  OKAY, "BK_OFFSET");
            expect_read(12'h028, 32'h0000_1000,       OKAY, "BK_THRESH reset value");
            expect_read(12'h02c, 32'h0000_8000,       OKAY, "BK_WINDOW reset value");
            expect_read(12'h030, 32'h6,               OKAY, "LMS_STEP reset value");
            expect_read(12'h034, drop_count,          OKAY, "FIFO_DROPS");
            expect_read(12'h040, 32'h0,               OKAY, "TBL_SEL reset value");
            expect_read(12'h044, 32'h0,               OKAY, "TBL_INDEX reset value");
            expect_read(12'h048, 32'h0,               OKAY, "TBL_DATA0 reset value");
            expect_read(12'h04c, 32'h0,               OKAY, "TBL_DATA1 reset value");
            expect_read(12'h050, 32'h0,               OKAY, "TBL_CMD reads zero");
            if (run !== 1'b0 || bk_thresh !== 32'h1000 || bk_window !== 17'h8000 || lms_step !== 4'd6)
                fail("configuration outputs not at reset values");
        end
    endtask

    // one table command through the window
    task automatic table_command(input [3:0] sel, input [6:0] index, input [63:0] word,
                                 input write, input [1:0] code);
        integer accesses_before;
        begin
            expect_write(12'h040, {28'd0, sel},   4'hf, OKAY, "TBL_SEL write");
            expect_write(12'h044, {25'd0, index}, 4'hf, OKAY, "TBL_INDEX write");
            if (write) begin
                expect_write(12'h048, word[31:0],  4'hf, OKAY, "TBL_DATA0 write");
                expect_write(12'h04c, word[63:32], 4'hf, OKAY, "TBL_DATA1 write");
            end
            accesses_before = table_accesses;
            expect_write(12'h050, write ? 32'd2 : 32'd1, 4'hf, code, "TBL_CMD response");
            if (code == OKAY && table_accesses != accesses_before + 1)
                fail("table command did not reach the slave once");
            if (code != OKAY && table_accesses != accesses_before)
                fail("refused table command reached a slave");
        end
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------
    integer    k;
    integer    n;
    integer    t0;
    integer    accesses_before;
    reg [63:0] word;
    reg        toggle_before;

    initial begin
        for (k = 0; k <= LAST; k = k + 1)
            for (n = 0; n < 128; n = n + 1)
                table_mem[k][n] = {$urandom, $urandom} & ((k >= 5) ? 64'h1f_ffff : {64{1'b1}});

        repeat (40) @(negedge clk_cfg);
        d4_reset_request  = 1'b0;
        cfg_reset_request = 1'b0;
        repeat (30) @(negedge clk_cfg);

        // identity and status
        expect_read(12'h000, 32'h4254_5258, OKAY, "ID");
        expect_read(12'h003, 32'h4254_5258, OKAY, "ID with address bits 1:0 set");
        expect_read(12'h004, 32'h0,         OKAY, "STATUS idle");
        check_reset_values;

        // read-write registers, unused bits zero
        expect_write(12'h010, 32'hffff_ffff, 4'hf, OKAY, "CTRL write");
        expect_read (12'h010, 32'h1,         OKAY, "CTRL read-back");
        if (run !== 1'b1)
            fail("run output not set");
        expect_write(12'h012, 32'h0,         4'hf, OKAY, "CTRL write, address bits 1:0 set");
        expect_read (12'h010, 32'h0,         OKAY, "CTRL cleared");
        expect_write(12'h028, 32'h89ab_cdef, 4'hf, OKAY, "BK_THRESH write");
        expect_read (12'h028, 32'h89ab_cdef, OKAY, "BK_THRESH read-back");
        expect_write(12'h02c, 32'hffff_ffff, 4'hf, OKAY, "BK_WINDOW write");
        expect_read (12'h02c, 32'h0001_ffff, OKAY, "BK_WINDOW read-back");
        expect_write(12'h030, 32'hffff_fff9, 4'hf, OKAY, "LMS_STEP write");
        expect_read (12'h030, 32'h9,         OKAY, "LMS_STEP read-back");
        expect_write(12'h040, 32'hffff_ffff, 4'hf, OKAY, "TBL_SEL write");
        expect_read (12'h040, 32'hf,         OKAY, "TBL_SEL read-back");
        expect_write(12'h044, 32'hffff_ffff, 4'hf, OKAY, "TBL_INDEX write");
        expect_read (12'h044, 32'h7f,        OKAY, "TBL_INDEX read-back");
        expect_write(12'h048, 32'h1234_5678, 4'hf, OKAY, "TBL_DATA0 write");
        expect_read (12'h048, 32'h1234_5678, OKAY, "TBL_DATA0 read-back");
        expect_write(12'h04c, 32'h9abc_def0, 4'hf, OKAY, "TBL_DATA1 write");
        expect_read (12'h04c, 32'h9abc_def0, OKAY, "TBL_DATA1 read-back");
        if (bk_thresh !== 32'h89ab_cdef || bk_window !== 17'h1ffff || lms_step !== 4'h9)
            fail("configuration outputs do not follow the registers");

        // status inputs are sampled when the read is taken
        hop_status = 26'h3ff_ffff;
        bk_offset  = 16'h7fff;
        expect_read(12'h014, 32'h03ff_ffff, OKAY, "HOP_STATUS full width");
        expect_read(12'h024, 32'h0000_7fff, OKAY, "BK_OFFSET zero-extended");
        t0 = invalid_count;
        bus_read(12'h01c, data, resp);
        if (resp !== OKAY || data < t0 || data > invalid_count)
            fail("INVALID_COUNT not sampled during the access");

        // write strobes other than 1111
        for (k = 0; k < 15; k = k + 1)
            expect_write(12'h028, 32'h0, k[3:0], SLVERR, "partial strobes refused");
        expect_read(12'h028, 32'h89ab_cdef, OKAY, "partial strobes changed nothing");
        expect_write(12'h000, 32'h0, 4'h0, SLVERR, "ID with partial strobes");

        // read-only registers
        expect_write(12'h000, 32'h0, 4'hf, SLVERR, "ID write refused");
        expect_write(12'h004, 32'h3, 4'hf, SLVERR, "STATUS write refused");
        expect_write(12'h014, 32'h0, 4'hf, SLVERR, "HOP_STATUS write refused");
        expect_write(12'h018, 32'h0, 4'hf, SLVERR, "LAND_STAMP write refused");
        expect_write(12'h01c, 32'h0, 4'hf, SLVERR, "INVALID_COUNT write refused");
        expect_write(12'h020, 32'h0, 4'hf, SLVERR, "BK_POWER write refused");
        expect_write(12'h024, 32'h0, 4'hf, SLVERR, "BK_OFFSET write refused");
        expect_write(12'h034, 32'h0, 4'hf, SLVERR, "FIFO_DROPS write refused");
        expect_read (12'h000, 32'h4254_5258, OKAY, "ID unchanged");

        // addresses outside the map
        expect_read (12'h008, 32'h0, DECERR, "0x008 read");
        expect_read (12'h00c, 32'h0, DECERR, "0x00C read");
        expect_read (12'h038, 32'h0, DECERR, "0x038 read");
        expect_read (12'h03c, 32'h0, DECERR, "0x03C read");
        expect_read (12'h054, 32'h0, DECERR, "0x054 read");
        expect_read (12'h080, 32'h0, DECERR, "0x080 read");
        expect_read (12'h410, 32'h0, DECERR, "0x410 read");
        expect_read (12'hffc, 32'h0, DECERR, "0xFFC read");
        expect_write(12'h008, 32'h0, 4'hf, DECERR, "0x008 write");
        expect_write(12'h054, 32'h0, 4'hf, DECERR, "0x054 write");
        expect_write(12'h810, 32'h0, 4'hf, DECERR, "0x810 write");
        expect_write(12'hffc, 32'h0, 4'h1, DECERR, "0xFFC write, partial strobes");
        expect_read (12'h010, 32'h0, OKAY, "CTRL untouched by an aliased write");

        // table window, every select
        for (k = 0; k <= LAST; k = k + 1) begin
            slave_delay = k % 4;
            n = (k >= 5) ? (k * 7) % 64 : (k * 29) % 128;
            word = {$urandom, $urandom};
            table_command(k[3:0], n[6:0], word, 1'b1, OKAY);
            if (table_mem[k][n] !== ((k >= 5) ? {43'd0, word[20:0]} : word))
                fail("table write did not land");
            table_command(k[3:0], (n[6:0] + 7'd1) & ((k >= 5) ? 7'h3f : 7'h7f), 64'd0, 1'b0, OKAY);
            word = table_mem[k][(n + 1) & ((k >= 5) ? 63 : 127)];
            expect_read(12'h048, word[31:0],  OKAY, "TBL_DATA0 after a table read");
            expect_read(12'h04c, word[63:32], OKAY, "TBL_DATA1 after a table read");
        end
        slave_delay = 0;
        table_command(4'd4, 7'd127, 64'd0, 1'b0, OKAY);
        table_command(LAST, 7'd63,  64'd0, 1'b0, OKAY);

        // refused table commands
        table_command(LAST + 1, 7'd0,  64'd0, 1'b0, SLVERR);
        table_command(4'd15, 7'd0,  64'd0, 1'b1, SLVERR);
        table_command(4'd5,  7'd64, 64'd0, 1'b0, SLVERR);
        table_command(LAST,  7'd127, 64'd0, 1'b1, SLVERR);
        expect_write(12'h040, 32'd3, 4'hf, OKAY, "TBL_SEL write");
        accesses_before = table_accesses;
        expect_write(12'h050, 32'd0,     4'hf, SLVERR, "TBL_CMD 0 refused");
        expect_write(12'h050, 32'd3,     4'hf, SLVERR, "TBL_CMD 3 refused");
        expect_write(12'h050, 32'h101,   4'hf, SLVERR, "TBL_CMD 0x101 refused");
        expect_write(12'h050, 32'd1,     4'h7, SLVERR, "TBL_CMD with partial strobes refused");
        if (table_accesses != accesses_before)
            fail("refused TBL_CMD reached a slave");
        expect_write(12'h010, 32'd1, 4'hf, OKAY, "RUN set");
        table_command(4'd5, 7'd1, 64'd0, 1'b0, SLVERR);
        table_command(4'd7, 7'd2, 64'h5, 1'b1, SLVERR);
        table_command(4'd0, 7'd3, 64'h7, 1'b1, OKAY);
        table_command(4'd2, 7'd4, 64'd0, 1'b0, OKAY);
        expect_write(12'h010, 32'd0, 4'hf, OKAY, "RUN cleared");
        table_command(4'd7, 7'd2, 64'h5, 1'b1, OKAY);

        // write and read offered together: the write goes first
        @(negedge clk_cfg);
        axi_awvalid = 1'b1;
        axi_wvalid  = 1'b1;
        axi_awaddr  = 12'h028;
        axi_wdata   = 32'h0bad_cafe;
        axi_wstrb   = 4'hf;
        axi_arvalid = 1'b1;
        axi_araddr  = 12'h028;
        @(posedge clk_cfg);
        while (!axi_awready) begin
            if (axi_arready)
                fail("read taken before the write offered with it");
            @(posedge clk_cfg);
        end
        @(negedge clk_cfg);
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b1;
        axi_rready  = 1'b1;
        @(posedge clk_cfg);
        while (!axi_arready)
            @(posedge clk_cfg);
        @(negedge clk_cfg);
        axi_arvalid = 1'b0;
        @(posedge clk_cfg);
        while (!axi_rvalid)
            @(posedge clk_cfg);
        if (axi_rdata !== 32'h0bad_cafe)
            fail("read offered with a write did not see the write");
        @(negedge clk_cfg);
        axi_bready = 1'b0;
        axi_rready = 1'b0;

        // responses held until taken, with random ready delays
        random_ready = 1'b1;
        for (k = 0; k < 30; k = k + 1) begin
            expect_write(12'h028, k, 4'hf, OKAY, "write with random delays");
            expect_read (12'h028, k, OKAY, "read with random delays");
        end
        random_ready = 1'b0;

        // clk_d4 reset: CORE_RESET within three cycles, SLVERR at once
        @(negedge clk_d4);
        d4_reset_request = 1'b1;
        @(posedge rst_d4);
        repeat (3) @(posedge clk_cfg);
        #1;
        if (dut.core_reset !== 1'b1)
            fail("CORE_RESET not set three cycles after the core reset");
        @(negedge clk_cfg);
        expect_read(12'h004, 32'h1, OKAY, "STATUS.CORE_RESET in the core reset");
        toggle_before = dut.request;
        for (k = 0; k < 21; k = k + 1) begin
            if (k != 2 && k != 3 && k != 14 && k != 15) begin
                if (k < 2)
                    expect_read(k * 4, k ? 32'h1 : 32'h4254_5258, OKAY, "ID and STATUS answer in the core reset");
                else
                    expect_read(k * 4, 32'h0, SLVERR, "core register read in the core reset");
            end
        end
        expect_write(12'h010, 32'h1, 4'hf, SLVERR, "core register write in the core reset");
        expect_write(12'h050, 32'h1, 4'hf, SLVERR, "TBL_CMD in the core reset");
        if (dut.request !== toggle_before)
            fail("request raised during the core reset");
        t0 = $time;
        @(negedge clk_d4);
        d4_reset_request = 1'b0;
        @(negedge rst_d4);
        repeat (3) @(posedge clk_cfg);
        #1;
        if (dut.core_reset !== 1'b0)
            fail("CORE_RESET still set three cycles after the core reset");
        @(negedge clk_cfg);
        expect_read(12'h004, 32'h0, OKAY, "STATUS.CORE_RESET cleared");
        check_reset_values;

        // clk_d4 reset while an access waits: SLVERR as soon as it is seen
        slave_delay = 1000;
        expect_write(12'h040, 32'd1, 4'hf, OKAY, "TBL_SEL write");
        fork
            expect_write(12'h050, 32'd1, 4'hf, SLVERR, "waiting access ended by the core reset");
            begin
                repeat (20) @(negedge clk_d4);
                d4_reset_request = 1'b1;
                @(posedge rst_d4);
                t0 = $time;
                @(posedge axi_bvalid);
                if ($time - t0 > 4 * 1882)
                    fail("SLVERR came later than the notice synchronizer");
            end
        join
        expect_read(12'h004, 32'h3, OKAY, "STATUS.BUSY while the ended access is still held");
        repeat (12) @(negedge clk_d4);
        expect_read(12'h004, 32'h1, OKAY, "STATUS.BUSY clear once the core has returned the acknowledge");
        repeat (10) @(negedge clk_d4);
        d4_reset_request = 1'b0;
        slave_delay = 0;
        repeat (20) @(negedge clk_cfg);
        check_reset_values;

        // clk_cfg reset in flight: no response, then a clean restart
        for (n = 0; n < 4; n = n + 1) begin
            slave_delay = 40;
            expect_write(12'h040, 32'd2, 4'hf, OKAY, "TBL_SEL write");
            fork
                begin
                    @(negedge clk_cfg);
                    axi_awvalid = 1'b1;
                    axi_wvalid  = 1'b1;
                    axi_awaddr  = 12'h050;
                    axi_wdata   = 32'd1;
                    axi_bready  = 1'b1;
                    @(posedge clk_cfg);
                    while (!axi_awready && !cfg_reset_request)
                        @(posedge clk_cfg);
                    @(negedge clk_cfg);
                    axi_awvalid = 1'b0;
                    axi_wvalid  = 1'b0;
                end
                begin
                    repeat (n * 5 + 1) @(negedge clk_cfg);
                    cfg_reset_request = 1'b1;
                    repeat (40) @(negedge clk_cfg);
                    cfg_reset_request = 1'b0;
                end
            join
            // offer a read so that it is waiting in the first cycle after the reset
            axi_bready  = 1'b0;
            axi_arvalid = 1'b1;
            axi_araddr  = 12'h000;
            @(negedge rst_cfg);
            @(posedge clk_cfg);
            #1;
            if (!axi_arready)
                fail("offer in the first cycle after the clk_cfg reset not taken in the next");
            @(posedge clk_cfg);
            @(negedge clk_cfg);
            axi_arvalid = 1'b0;
            axi_rready  = 1'b1;
            @(posedge clk_cfg);
            while (!axi_rvalid)
                @(posedge clk_cfg);
            if (axi_rdata !== 32'h4254_5258)
                fail("first read after the clk_cfg reset wrong");
            @(negedge clk_cfg);
            axi_rready = 1'b0;
            slave_delay = 0;
            repeat (100) @(negedge clk_d4);
            expect_read(12'h004, 32'h0, OKAY, "STATUS idle after the clk_cfg reset");
            for (k = 0; k < 3; k = k + 1) begin
                expect_write(12'h028, 32'h100 + k, 4'hf, OKAY, "write after the clk_cfg reset");
                expect_read (12'h028, 32'h100 + k, OKAY, "read after the clk_cfg reset");
            end
        end

        // clk_cfg reset while idle after an odd and an even number of accesses
        for (n = 0; n < 4; n = n + 1) begin
            for (k = 0; k <= n; k = k + 1)
                expect_read(12'h030, 32'h6, OKAY, "LMS_STEP before a clk_cfg reset");
            @(negedge clk_cfg);
            cfg_reset_request = 1'b1;
            repeat (36) @(negedge clk_cfg);
            cfg_reset_request = 1'b0;
            repeat (2) @(negedge clk_cfg);
            expect_read (12'h030, 32'h6, OKAY, "read after an idle clk_cfg reset");
            expect_write(12'h028, 32'h200 + n, 4'hf, OKAY, "write after an idle clk_cfg reset");
            expect_read (12'h028, 32'h200 + n, OKAY, "read-back after an idle clk_cfg reset");
        end

        if (errors == 0)
            $display("UNIT PASS axi_regs");
        else
            $display("UNIT FAIL axi_regs: %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("UNIT FAIL axi_regs: watchdog");
        $finish;
    end

endmodule
