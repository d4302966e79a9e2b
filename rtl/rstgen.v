// ===========================================================================
// rstgen.v  reset synchronizers, release counters and crossing holds
// ===========================================================================

module rstgen (
    input  wire clk_adc,
    input  wire clk_d2,
    input  wire clk_d4,
    input  wire clk_cfg,
    input  wire clk_bt,
    input  wire rst_adc_n,
    input  wire rst_cfg_n,
    input  wire rst_bt_n,
    input  wire test_mode,
    output reg  rst_adc,
    output reg  rst_d2,
    output reg  rst_d4,
    output reg  rst_cfg,
    output reg  rst_bt,
    output wire phase_clear,
    output wire xhold_d4,
    output wire xhold_bt,
    output wire xhold_cfg,
    output wire notice_d4,
    output wire notice_bt,
    output wire notice_cfg
);

    // -----------------------------------------------------------------------
    // clk_adc group
    // -----------------------------------------------------------------------

    wire      adc_sync_n;
    reg [5:0] adc_count;

    sync_reset u_sync_adc (
        .clk        (clk_adc),
        .rst_n      (rst_adc_n),
        .test_mode  (test_mode),
        .rst_sync_n (adc_sync_n)
    );

    // Release counter
    always @(posedge clk_adc or negedge adc_sync_n) begin
        if (!adc_sync_n) begin
            adc_count <= 6'd0;
        end else if (adc_count != 6'd63) begin
            adc_count <= adc_count + 6'd1;
        end
    end

    wire adc_busy = (adc_count != 6'd63);

    assign phase_clear = (adc_count == 6'd1);

    // The busy state is cleared asynchronously, so each domain takes it
    // through two flops and reset assertion is timed like its release.
    reg adc_pending;
    reg d2_pending;
    reg d4_pending;

    always @(posedge clk_adc) begin
        adc_pending <= adc_busy;
        rst_adc     <= adc_pending;
    end

    always @(posedge clk_d2) begin
        d2_pending <= adc_busy;
        rst_d2     <= d2_pending;
    end

    always @(posedge clk_d4) begin
        d4_pending <= adc_busy;
        rst_d4     <= d4_pending;
    end

    // -----------------------------------------------------------------------
    // clk_cfg domain
    // -----------------------------------------------------------------------

    wire      cfg_sync_n;
    reg [5:0] cfg_count;
    reg       cfg_pending;

    sync_reset u_sync_cfg (
        .clk        (clk_cfg),
        .rst_n      (rst_cfg_n),
        .test_mode  (test_mode),
        .rst_sync_n (cfg_sync_n)
    );

    always @(posedge clk_cfg or negedge cfg_sync_n) begin
        if (!cfg_sync_n) begin
            cfg_count <= 6'd0;
        end else if (!cfg_count[5]) begin
            cfg_count <= cfg_count + 6'd1;
        end
    end

    always @(posedge clk_cfg) begin
        cfg_pending <= !cfg_count[5];
        rst_cfg     <= cfg_pending;
    end

    // -----------------------------------------------------------------------
    // clk_bt domain
    // -----------------------------------------------------------------------

    wire      bt_sync_n;
    reg [4:0] bt_count;
    reg       bt_pending;

    sync_reset u_sync_bt (
        .clk        (clk_bt),
        .rst_n      (rst_bt_n),
        .test_mode  (test_mode),
        .rst_sync_n (bt_sync_n)
    );

    always @(posedge clk_bt or negedge bt_sync_n) begin
        if (!bt_sync_n) begin
            bt_count <= 5'd0;
        end else if (!bt_count[4]) begin
            bt_count <= bt_count + 5'd1;
        end
    end

    always @(posedge clk_bt) begin
        bt_pending <= !bt_count[4];
        rst_bt     <= bt_pending;
    end

    // -----------------------------------------------------------------------
    // Crossing source holds
    // -----------------------------------------------------------------------

    // Ones shift in while the domain is in reset. A shift register rather
    // than a counter settles from an unknown start in four-state simulation.
    reg [7:0]  d4_hold;
    reg [3:0]  bt_hold;
    reg [15:0] cfg_hold;

    always @(posedge clk_d4) begin
        if (rst_d4) begin
            d4_hold <= {d4_hold[6:0], 1'b1};
        end else begin
            d4_hold <= 8'd0;
        end
    end

    always @(posedge clk_bt) begin
        if (rst_bt) begin
            bt_hold <= {bt_hold[2:0], 1'b1};
        end else begin
            bt_hold <= 4'd0;
        end
    end

    always @(posedge clk_cfg) begin
        if (rst_cfg) begin
            cfg_hold <= {cfg_hold[14:0], 1'b1};
        end else begin
            cfg_hold <= 16'd0;
        end
    end

    assign xhold_d4  = !d4_hold[7];
    assign xhold_bt  = !bt_hold[3];
    assign xhold_cfg = !cfg_hold[15];

    // Reset notices
    assign notice_d4  = rst_d4;
    assign notice_bt  = rst_bt;
    assign notice_cfg = rst_cfg;

endmodule
