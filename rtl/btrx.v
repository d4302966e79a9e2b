// =============================================================================
// btrx.v  Bluetooth EDR channel-extraction receiver, top level
// =============================================================================

module btrx #(
    parameter CF_MACS = `ifdef BTRX_CF_MACS `BTRX_CF_MACS `else 4 `endif
) (
    input  wire        clk_adc,
    input  wire        rst_adc_n,
    input  wire [11:0] adc_i,
    input  wire [11:0] adc_q,
    input  wire        adc_valid,
    input  wire        clk_bt,
    input  wire        rst_bt_n,
    input  wire        hop_strobe,
    input  wire [6:0]  hop_channel,
    output wire        mdm_valid,
    output wire [15:0] mdm_i,
    output wire [15:0] mdm_q,
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,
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
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // The flow stitches the chains after placement.
    assign scan_out = 8'd0;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------
    wire       clk_d2;
    wire       clk_d4;
    wire [1:0] phase;
    wire       phase_clear;
    wire       rst_adc;
    wire       rst_d2;
    wire       rst_d4;
    wire       rst_cfg;
    wire       rst_bt;
    wire       xhold_d4;
    wire       xhold_bt;
    wire       xhold_cfg;
    wire       notice_d4;
    wire       notice_bt;
    wire       notice_cfg;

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

    // -------------------------------------------------------------------------
    // Front end (clk_adc, clk_d2)
    // -------------------------------------------------------------------------
    wire [11:0]  s_i;
    wire [11:0]  s_q;
    wire [31:0]  sample_count;
    wire [31:0]  invalid_count;
    wire         land_valid;
    wire [31:0]  land_inc;
    wire [1:0]   land_tag;
    wire [11:0]  m_i;
    wire [11:0]  m_q;
    wire [1:0]   m_tag;
    wire [31:0]  land_stamp;
    wire [11:0]  p2_i0;
    wire [11:0]  p2_q0;
    wire [11:0]  p2_i1;
    wire [11:0]  p2_q1;
    wire [1:0]   p2_tag;
    wire [13:0]  u1_i;
    wire [13:0]  u1_q;
    wire [1:0]   u1_tag;
    wire [13:0]  p4_i0;
    wire [13:0]  p4_q0;
    wire [13:0]  p4_i1;
    wire [13:0]  p4_q1;
    wire [1:0]   p4_tag;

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

    // -------------------------------------------------------------------------
    // Decimation (clk_d4)
    // -------------------------------------------------------------------------
    wire [15:0]  u2_i;
    wire [15:0]  u2_q;
    wire [1:0]   u2_tag;
    wire         u3_valid;
    wire [17:0]  u3_i;
    wire [17:0]  u3_q;
    wire [1:0]   u3_tag;
    wire         u4_valid;
    wire [19:0]  u4_i;
    wire [19:0]  u4_q;
    wire [1:0]   u4_tag;
    wire         u5_valid;
    wire [21:0]  u5_i;
    wire [21:0]  u5_q;
    wire [1:0]   u5_tag;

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

    // -------------------------------------------------------------------------
    // Cancellation, channel filter and resampler (clk_d4)
    // -------------------------------------------------------------------------
    wire         run;
    wire [31:0]  bk_thresh;
    wire [16:0]  bk_window;
    wire [3:0]   lms_step;
    wire         b_valid;
    wire [21:0]  b_x_i;
    wire [21:0]  b_x_q;
    wire [22:0]  b_d_i;
    wire [22:0]  b_d_q;
    wire [1:0]   b_tag;
    wire         b_gate;
    wire [5:0]   b_shift;
    wire [31:0]  bk_power;
    wire [15:0]  bk_offset;
    wire         v_valid;
    wire [22:0]  v_i;
    wire [22:0]  v_q;
    wire [1:0]   v_tag;
    wire         swap_busy;
    wire         w_valid;
    wire [17:0]  w_i;
    wire [17:0]  w_q;
    wire [1:0]   w_tag;
    wire         y_valid;
    wire [31:0]  y_word;
    wire [1:0]   running_tag;

    wire [3:0]   epoch_loaded;
    wire [27:0]  epoch_channel;
    wire [11:0]  epoch_set;
    wire [115:0] epoch_step;

    wire         tbl_req;
    wire [3:0]   tbl_sel;
    wire [6:0]   tbl_index;
    wire         tbl_we;
    wire [63:0]  tbl_wdata;
    wire         tbl_ack_retune;
    wire [63:0]  tbl_rdata_retune;
    wire         tbl_ack_lms;
    wire [63:0]  tbl_rdata_lms;
    wire         tbl_ack_chf;
    wire [63:0]  tbl_rdata_chf;

    bkest u_bkest (
        .clk       (clk_d4),
        .rst       (rst_d4),
        .u5_valid  (u5_valid),
        .u5_i      (u5_i),
        .u5_q      (u5_q),
        .u5_tag    (u5_tag),
        .bk_thresh (bk_thresh),
        .bk_window (bk_window),
        .lms_step  (lms_step),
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
        .clk           (clk_d4),
        .rst           (rst_d4),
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

    chf #(
        .CF_MACS (CF_MACS)
    ) u_chf (
        .clk           (clk_d4),
        .rst           (rst_d4),
        .run           (run),
        .v_valid       (v_valid),
        .v_i           (v_i),
        .v_q           (v_q),
        .v_tag         (v_tag),
        .epoch_set     (epoch_set),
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

    farrow u_farrow (
        .clk         (clk_d4),
        .rst         (rst_d4),
        .run         (run),
        .w_valid     (w_valid),
        .w_i         (w_i),
        .w_q         (w_q),
        .w_tag       (w_tag),
        .epoch_step  (epoch_step),
        .y_valid     (y_valid),
        .y_word      (y_word),
        .running_tag (running_tag)
    );

    // -------------------------------------------------------------------------
    // Crossings: output FIFO, retune, registers
    // -------------------------------------------------------------------------
    wire [31:0]  drop_count;
    wire [25:0]  hop_status;
    wire         tune_busy;

    out_fifo u_out_fifo (
        .clk_d4     (clk_d4),
        .rst_d4     (rst_d4),
        .xhold_d4   (xhold_d4),
        .clk_bt     (clk_bt),
        .rst_bt     (rst_bt),
        .xhold_bt   (xhold_bt),
        .notice_d4  (notice_d4),
        .notice_bt  (notice_bt),
        .y_valid    (y_valid),
        .y_word     (y_word),
        .mdm_valid  (mdm_valid),
        .mdm_i      (mdm_i),
        .mdm_q      (mdm_q),
        .drop_count (drop_count)
    );

    retune u_retune (
        .clk_bt           (clk_bt),
        .rst_bt           (rst_bt),
        .xhold_bt         (xhold_bt),
        .notice_d4        (notice_d4),
        .hop_strobe       (hop_strobe),
        .hop_channel      (hop_channel),
        .clk_d4           (clk_d4),
        .rst_d4           (rst_d4),
        .xhold_d4         (xhold_d4),
        .notice_bt        (notice_bt),
        .farrow_tag       (running_tag),
        .tbl_req          (tbl_req),
        .tbl_sel          (tbl_sel),
        .tbl_index        (tbl_index),
        .tbl_we           (tbl_we),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack_retune   (tbl_ack_retune),
        .tbl_rdata_retune (tbl_rdata_retune),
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

    axi_regs #(
        .CF_MACS (CF_MACS)
    ) u_axi_regs (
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
        .rst_cfg_n        (rst_cfg_n),
        .rst_cfg          (rst_cfg),
        .xhold_cfg        (xhold_cfg),
        .notice_d4        (notice_d4),
        .clk_d4           (clk_d4),
        .rst_d4           (rst_d4),
        .xhold_d4         (xhold_d4),
        .notice_cfg       (notice_cfg),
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
