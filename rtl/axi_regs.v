// =============================================================================
// axi_regs.v  AXI4-Lite slave and register crossing
// =============================================================================

module axi_regs #(
    parameter CF_MACS = 4
) (
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [11:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [11:0] axi_araddr,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,
    input  wire        rst_cfg,
    input  wire        xhold_cfg,
    input  wire        notice_d4,
    input  wire        clk_d4,
    input  wire        rst_d4,
    input  wire        xhold_d4,
    input  wire        notice_cfg,
    input  wire [25:0] hop_status,
    input  wire [31:0] land_stamp,
    input  wire [31:0] invalid_count,
    input  wire [31:0] bk_power,
    input  wire [15:0] bk_offset,
    input  wire [31:0] drop_count,
    output wire        run,
    output wire [31:0] bk_thresh,
    output wire [16:0] bk_window,
    output wire [3:0]  lms_step,
    output wire        tbl_req,
    output wire [3:0]  tbl_sel,
    output wire [6:0]  tbl_index,
    output wire        tbl_we,
    output wire [63:0] tbl_wdata,
    input  wire        tbl_ack_retune,
    input  wire [63:0] tbl_rdata_retune,
    input  wire        tbl_ack_lms,
    input  wire [63:0] tbl_rdata_lms,
    input  wire        tbl_ack_chf,
    input  wire [63:0] tbl_rdata_chf
);

    localparam [31:0] ID_VALUE = 32'h4254_5258;

    localparam [1:0]  OKAY     = 2'b00;
    localparam [1:0]  SLVERR   = 2'b10;
    localparam [1:0]  DECERR   = 2'b11;

    // -------------------------------------------------------------------------
    // Crossing registers
    // -------------------------------------------------------------------------
    reg         request;
    reg         req_write;
    reg  [4:0]  req_index;
    reg  [31:0] req_wdata;
    wire        ack;
    wire        ack_error;
    wire [31:0] ack_rdata;
    wire        ack_sync;
    wire        core_reset;

    sync_2ff u_sync_ack (
        .clk (clk_cfg),
        .d   (ack),
        .q   (ack_sync)
    );

    sync_2ff u_sync_core (
        .clk (clk_cfg),
        .d   (notice_d4),
        .q   (core_reset)
    );

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------
    reg         waiting;
    reg         bvalid;
    reg         rvalid;
    reg  [1:0]  resp;
    reg         mapped;
    reg         core_reg;
    reg         read_only;

    reg         write_ready;
    reg         read_ready;

    wire        idle        = ~waiting & ~bvalid & ~rvalid & ~rst_cfg;
    wire        write_offer = axi_awvalid & axi_wvalid;
    wire        write_take  = write_ready & write_offer;
    wire        read_take   = read_ready & axi_arvalid;
    wire        take        = write_take | read_take;
    wire [9:0]  word        = write_ready ? axi_awaddr[11:2] : axi_araddr[11:2];
    wire        busy        = request ^ ack_sync;
    wire [31:0] status      = {30'd0, busy, core_reset};

    always @(*) begin
        mapped    = 1'b1;
        core_reg  = 1'b1;
        read_only = 1'b0;
        case (word)
            10'd0: begin
                core_reg  = 1'b0;
                read_only = 1'b1;
            end
            10'd1: begin
                core_reg  = 1'b0;
                read_only = 1'b1;
            end
            10'd4,
            10'd10,
            10'd11,
            10'd12,
            10'd16,
            10'd17,
            10'd18,
            10'd19,
            10'd20: begin
                read_only = 1'b0;
            end
            10'd5,
            10'd6,
            10'd7,
            10'd8,
            10'd9,
            10'd13: begin
                read_only = 1'b1;
            end
            default: begin
                mapped = 1'b0;
            end
        endcase
    end

    // Decode errors go first, then the write checks, then the core state.
    wire refuse_decode = ~mapped;
    wire refuse_write  = write_take & ((axi_wstrb != 4'hf) | read_only);
    wire refuse_core   = core_reg & core_reset;
    wire raise         = take & mapped & ~refuse_write & core_reg & ~core_reset;
    wire answer_now    = take & ~raise;
    wire answer_late   = waiting & (core_reset | (ack_sync == request));

    // The port reset also gates the handshake outputs, so that they are low
    // from its assertion on and not only once rst_cfg has passed its flops.
    // An access the gate hides is abandoned by rst_cfg two cycles later.
    assign axi_awready = write_ready & rst_cfg_n;
    assign axi_wready  = write_ready & rst_cfg_n;
    assign axi_arready = read_ready & rst_cfg_n;
    assign axi_bvalid  = bvalid & rst_cfg_n;
    assign axi_rvalid  = rvalid & rst_cfg_n;
    assign axi_bresp   = resp;
    assign axi_rresp   = resp;

    // -------------------------------------------------------------------------
    // Transaction state
    // -------------------------------------------------------------------------
    // The readies rise in the cycle after the offer, so that no path runs
    // from a valid input to a ready output within the 850 ps port budgets.
    always @(posedge clk_cfg) begin
        if (rst_cfg) begin
            write_ready <= 1'b0;
            read_ready  <= 1'b0;
        end else begin
            write_ready <= idle & write_offer & ~write_ready & ~read_ready;
            read_ready  <= idle & axi_arvalid & ~write_offer & ~write_ready & ~read_ready;
        end
    end

    always @(posedge clk_cfg) begin
        if (rst_cfg)
            waiting <= 1'b0;
        else if (raise)
            waiting <= 1'b1;
        else if (answer_late)
            waiting <= 1'b0;
    end

    always @(posedge clk_cfg) begin
        if (rst_cfg)
            bvalid <= 1'b0;
        else if ((answer_now & write_take) | (answer_late & req_write))
            bvalid <= 1'b1;
        else if (axi_bready)
            bvalid <= 1'b0;
    end

    always @(posedge clk_cfg) begin
        if (rst_cfg)
            rvalid <= 1'b0;
        else if ((answer_now & read_take) | (answer_late & ~req_write))
            rvalid <= 1'b1;
        else if (axi_rready)
            rvalid <= 1'b0;
    end

    // response code and read data
    always @(posedge clk_cfg) begin
        if (rst_cfg) begin
            resp      <= OKAY;
            axi_rdata <= 32'd0;
        end else if (answer_now) begin
            if (refuse_decode)
                resp <= DECERR;
            else if (refuse_write | refuse_core)
                resp <= SLVERR;
            else
                resp <= OKAY;
            if (read_take & mapped & ~core_reg)
                axi_rdata <= word[0] ? status : ID_VALUE;
            else
                axi_rdata <= 32'd0;
        end else if (answer_late) begin
            if (core_reset | ack_error) begin
                resp      <= SLVERR;
                axi_rdata <= 32'd0;
            end else begin
                resp      <= OKAY;
                axi_rdata <= ack_rdata;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Request to clk_d4
    // -------------------------------------------------------------------------
    // Held through the reset hold time so that the clk_d4 side is already
    // skipping the toggle when it clears.
    always @(posedge clk_cfg) begin
        if (rst_cfg) begin
            if (~xhold_cfg) begin
                request   <= 1'b0;
                req_write <= 1'b0;
                req_index <= 5'd0;
                req_wdata <= 32'd0;
            end
        end else if (raise) begin
            request   <= ~request;
            req_write <= write_take;
            req_index <= word[4:0];
            req_wdata <= axi_wdata;
        end
    end

    // -------------------------------------------------------------------------
    // clk_d4 register file
    // -------------------------------------------------------------------------
    axi_regs_d4 #(
        .CF_MACS (CF_MACS)
    ) u_file (
        .clk              (clk_d4),
        .rst              (rst_d4),
        .xhold            (xhold_d4),
        .notice_cfg       (notice_cfg),
        .request          (request),
        .req_write        (req_write),
        .req_index        (req_index),
        .req_wdata        (req_wdata),
        .ack              (ack),
        .ack_error        (ack_error),
        .ack_rdata        (ack_rdata),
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

endmodule
