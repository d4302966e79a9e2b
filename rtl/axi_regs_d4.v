// =============================================================================
// axi_regs_d4.v  clk_d4 register file and table port master
// =============================================================================

module axi_regs_d4 #(
    parameter CF_MACS = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        xhold,
    input  wire        notice_cfg,
    input  wire        request,
    input  wire        req_write,
    input  wire [4:0]  req_index,
    input  wire [31:0] req_wdata,
    output reg         ack,
    output reg         ack_error,
    output reg  [31:0] ack_rdata,
    input  wire [25:0] hop_status,
    input  wire [31:0] land_stamp,
    input  wire [31:0] invalid_count,
    input  wire [31:0] bk_power,
    input  wire [15:0] bk_offset,
    input  wire [31:0] drop_count,
    output reg         run,
    output reg  [31:0] bk_thresh,
    output reg  [16:0] bk_window,
    output reg  [3:0]  lms_step,
    output reg         tbl_req,
    output reg  [3:0]  tbl_sel,
    output reg  [6:0]  tbl_index,
    output reg         tbl_we,
    output wire [63:0] tbl_wdata,
    input  wire        tbl_ack_retune,
    input  wire [63:0] tbl_rdata_retune,
    input  wire        tbl_ack_lms,
    input  wire [63:0] tbl_rdata_lms,
    input  wire        tbl_ack_chf,
    input  wire [63:0] tbl_rdata_chf
);

    // word offsets
    localparam [4:0] CTRL          = 5'd4;
    localparam [4:0] HOP_STATUS    = 5'd5;
    localparam [4:0] LAND_STAMP    = 5'd6;
    localparam [4:0] INVALID_COUNT = 5'd7;
    localparam [4:0] BK_POWER      = 5'd8;
    localparam [4:0] BK_OFFSET     = 5'd9;
    localparam [4:0] BK_THRESH     = 5'd10;
    localparam [4:0] BK_WINDOW     = 5'd11;
    localparam [4:0] LMS_STEP      = 5'd12;
    localparam [4:0] FIFO_DROPS    = 5'd13;
    localparam [4:0] TBL_SEL       = 5'd16;
    localparam [4:0] TBL_INDEX     = 5'd17;
    localparam [4:0] TBL_DATA0     = 5'd18;
    localparam [4:0] TBL_DATA1     = 5'd19;
    localparam [4:0] TBL_CMD       = 5'd20;

    // table selects
    localparam [3:0] SEL_COEF      = 4'd5;
    localparam [3:0] SEL_LAST      = 4'd4 + CF_MACS;

    // -------------------------------------------------------------------------
    // Synchronizers
    // -------------------------------------------------------------------------
    wire request_sync;
    wire cfg_reset;

    sync_2ff u_sync_request (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    sync_2ff u_sync_cfg (
        .clk (clk),
        .d   (notice_cfg),
        .q   (cfg_reset)
    );

    // -------------------------------------------------------------------------
    // Status capture
    // -------------------------------------------------------------------------
    // clk_adc to clk_d4 transfer, kept register to register
    reg [31:0] stamp_capture;
    reg [31:0] invalid_capture;

    always @(posedge clk) begin
        stamp_capture   <= land_stamp;
        invalid_capture <= invalid_count;
    end

    // -------------------------------------------------------------------------
    // Request decode
    // -------------------------------------------------------------------------
    reg         request_seen;
    reg  [31:0] tbl_data0;
    reg  [31:0] tbl_data1;
    reg  [31:0] read_value;

    wire        fresh       = (request_sync ^ request_seen) & ~rst & ~cfg_reset & ~tbl_req;
    wire        do_write    = fresh & req_write;
    wire        do_read     = fresh & ~req_write;
    wire        coef_table  = (tbl_sel >= SEL_COEF) & (tbl_sel <= SEL_LAST);
    wire        cmd_read    = req_wdata == 32'd1;
    wire        cmd_write   = req_wdata == 32'd2;
    wire        cmd_refused = ~(cmd_read | cmd_write) | (tbl_sel > SEL_LAST) | (coef_table & (tbl_index[6] | run));
    wire        is_cmd      = req_index == TBL_CMD;
    wire        start_table = do_write & is_cmd & ~cmd_refused;
    wire        tbl_done    = tbl_ack_retune | tbl_ack_lms | tbl_ack_chf;

    always @(*) begin
        case (req_index)
            CTRL:          read_value = {31'd0, run};
            HOP_STATUS:    read_value = {6'd0, hop_status};
            LAND_STAMP:    read_value = stamp_capture;
            INVALID_COUNT: read_value = invalid_capture;
            BK_POWER:      read_value = bk_power;
            BK_OFFSET:     read_value = {16'd0, bk_offset};
            BK_THRESH:     read_value = bk_thresh;
            BK_WINDOW:     read_value = {15'd0, bk_window};
            LMS_STEP:      read_value = {28'd0, lms_step};
            FIFO_DROPS:    read_value = drop_count;
            TBL_SEL:       read_value = {28'd0, tbl_sel};
            TBL_INDEX:     read_value = {25'd0, tbl_index};
            TBL_DATA0:     read_value = tbl_data0;
            TBL_DATA1:     read_value = tbl_data1;
            default:       read_value = 32'd0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Handshake
    // -------------------------------------------------------------------------
    // The detect register follows the synchronized toggle except during a
    // table access, so a request seen in a clk_cfg reset is finished and all
    // others are skipped.
    always @(posedge clk) begin
        if (rst | ~tbl_req)
            request_seen <= request_sync;
    end

    // The acknowledge follows the request in the same way, held through the
    // reset hold time, so a reset of either side leaves the pair equal.
    always @(posedge clk) begin
        if (rst) begin
            if (~xhold)
                ack <= request_sync;
        end else if (tbl_req) begin
            if (tbl_done)
                ack <= request_seen;
        end else if (~start_table) begin
            ack <= request_sync;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            if (~xhold) begin
                ack_error <= 1'b0;
                ack_rdata <= 32'd0;
            end
        end else if (tbl_req & tbl_done) begin
            ack_error <= 1'b0;
        end else if (do_read) begin
            ack_error <= 1'b0;
            ack_rdata <= read_value;
        end else if (do_write) begin
            ack_error <= is_cmd & cmd_refused;
        end
    end

    // -------------------------------------------------------------------------
    // Configuration registers
    // -------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            run       <= 1'b0;
            bk_thresh <= 32'h0000_1000;
            bk_window <= 17'h0_8000;
            lms_step  <= 4'd6;
            tbl_sel   <= 4'd0;
            tbl_index <= 7'd0;
        end else if (do_write) begin
            if (req_index == CTRL)
                run <= req_wdata[0];
            if (req_index == BK_THRESH)
                bk_thresh <= req_wdata;
            if (req_index == BK_WINDOW)
                bk_window <= req_wdata[16:0];
            if (req_index == LMS_STEP)
                lms_step <= req_wdata[3:0];
            if (req_index == TBL_SEL)
                tbl_sel <= req_wdata[3:0];
            if (req_index == TBL_INDEX)
                tbl_index <= req_wdata[6:0];
        end
    end

    // -------------------------------------------------------------------------
    // Table window
    // -------------------------------------------------------------------------
    reg [63:0] table_word;

    always @(*) begin
        if (tbl_sel == 4'd0)
            table_word = tbl_rdata_retune;
        else if (tbl_sel <= 4'd4)
            table_word = tbl_rdata_lms;
        else
            table_word = {43'd0, tbl_rdata_chf[20:0]};
    end

    always @(posedge clk) begin
        if (rst) begin
            tbl_data0 <= 32'd0;
            tbl_data1 <= 32'd0;
        end else if (tbl_req & tbl_done & ~tbl_we) begin
            tbl_data0 <= table_word[31:0];
            tbl_data1 <= table_word[63:32];
        end else if (do_write) begin
            if (req_index == TBL_DATA0)
                tbl_data0 <= req_wdata;
            if (req_index == TBL_DATA1)
                tbl_data1 <= req_wdata;
        end
    end

    // The slave address, select and data come straight from the window
    // registers, which no request changes while the access is in progress.
    always @(posedge clk) begin
        if (rst) begin
            tbl_req <= 1'b0;
            tbl_we  <= 1'b0;
        end else if (start_table) begin
            tbl_req <= 1'b1;
            tbl_we  <= cmd_write;
        end else if (tbl_done) begin
            tbl_req <= 1'b0;
        end
    end

    assign tbl_wdata = {tbl_data1, tbl_data0};

endmodule
