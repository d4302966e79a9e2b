// =============================================================================
// retune.v  hop tuning read, epoch table and landing
// =============================================================================

module retune (
    input  wire           clk_bt,
    input  wire           rst_bt,
    input  wire           xhold_bt,
    input  wire           notice_d4,
    input  wire           hop_strobe,
    input  wire [6:0]     hop_channel,
    input  wire           clk_d4,
    input  wire           rst_d4,
    input  wire           xhold_d4,
    input  wire           notice_bt,
    input  wire [1:0]     farrow_tag,
    input  wire           tbl_req,
    input  wire [3:0]     tbl_sel,
    input  wire [6:0]     tbl_index,
    input  wire           tbl_we,
    input  wire [63:0]    tbl_wdata,
    output reg            tbl_ack_retune,
    output wire [63:0]    tbl_rdata_retune,
    output reg            land_valid,
    output reg  [31:0]    land_inc,
    output reg  [1:0]     land_tag,
    output reg  [3:0]     epoch_loaded,
    output reg  [27:0]    epoch_channel,
    output reg  [11:0]    epoch_set,
    output reg  [115:0]   epoch_step,
    output wire [25:0]    hop_status,
    output wire           tune_busy
);

    localparam [28:0] STEP_NOMINAL = 29'd278528000;

    // -------------------------------------------------------------------------
    // Hop capture (clk_bt)
    // -------------------------------------------------------------------------
    wire [1:0]  slot_request;
    wire [13:0] slot_channel;
    wire        drop_toggle;
    reg  [1:0]  slot_ack;

    hop_capture u_capture (
        .clk          (clk_bt),
        .rst          (rst_bt),
        .xhold        (xhold_bt),
        .notice_d4    (notice_d4),
        .hop_strobe   (hop_strobe),
        .hop_channel  (hop_channel),
        .slot_ack     (slot_ack),
        .slot_request (slot_request),
        .slot_channel (slot_channel),
        .drop_toggle  (drop_toggle)
    );

    // -------------------------------------------------------------------------
    // Synchronizers into clk_d4
    // -------------------------------------------------------------------------
    wire [1:0] request_sync;
    wire       drop_sync;
    wire       bt_reset;

    sync_2ff u_sync_request0 (
        .clk (clk_d4),
        .d   (slot_request[0]),
        .q   (request_sync[0])
    );

    sync_2ff u_sync_request1 (
        .clk (clk_d4),
        .d   (slot_request[1]),
        .q   (request_sync[1])
    );

    sync_2ff u_sync_drop (
        .clk (clk_d4),
        .d   (drop_toggle),
        .q   (drop_sync)
    );

    sync_2ff u_sync_bt (
        .clk (clk_d4),
        .d   (notice_bt),
        .q   (bt_reset)
    );

    // -------------------------------------------------------------------------
    // Request selection
    // -------------------------------------------------------------------------
    reg  [1:0]  request_seen;
    reg         serve_slot;
    reg  [1:0]  issue_tag;
    reg         bt_reset_seen;
    reg  [1:0]  pending_seen;
    reg  [1:0]  kept;
    reg  [13:0] kept_channel;
    reg         kept_first;

    wire [1:0] pending       = request_sync ^ request_seen;
    wire [1:0] next_tag      = issue_tag + 2'd1;

    // At the first cycle of a clk_bt reset notice, the requests seen before it
    // are kept on this side with their channels, since the clk_bt side clears
    // its slots after the hold time. A toggle that arrives with the notice is
    // ignored like the later ones.
    wire       keep          = bt_reset & ~bt_reset_seen & ~rst_d4;
    wire [1:0] queue         = kept | (keep ? pending & pending_seen : 2'b00);
    wire       queue_any     = |queue;
    wire       queue_first   = (|kept) ? kept_first : serve_slot;
    wire       queue_slot    = queue[queue_first] ? queue_first : ~queue_first;
    wire [6:0] queue_kept    = queue_slot ? kept_channel[13:7] : kept_channel[6:0];
    wire [6:0] queue_live    = queue_slot ? slot_channel[13:7] : slot_channel[6:0];
    wire [6:0] queue_channel = kept[queue_slot] ? queue_kept : queue_live;

    wire       live_pending  = (serve_slot ? pending[1] : pending[0]) & ~bt_reset;
    wire [6:0] live_channel  = serve_slot ? slot_channel[13:7] : slot_channel[6:0];

    // Kept requests go first, the older of two first. A fourth tag in flight
    // would overwrite the epoch entry farrow still uses.
    wire       issue         = (queue_any | live_pending) & ~rst_d4 & (next_tag != farrow_tag);
    wire       issue_slot    = queue_any ? queue_slot : serve_slot;
    wire [6:0] serve_channel = queue_any ? queue_channel : live_channel;
    wire [1:0] kept_next     = (issue & queue_any) ? queue & ~(2'b01 << queue_slot) : queue;

    always @(posedge clk_d4) begin
        bt_reset_seen <= bt_reset;
        pending_seen  <= pending;
    end

    // While either side is in reset, the detect registers copy the synchronized
    // toggles, so no toggle change is seen when the reset ends.
    always @(posedge clk_d4) begin
        if (rst_d4 | bt_reset) begin
            request_seen <= request_sync;
            serve_slot   <= 1'b0;
        end else if (issue & ~queue_any) begin
            request_seen[serve_slot] <= request_sync[serve_slot];
            serve_slot               <= ~serve_slot;
        end
    end

    always @(posedge clk_d4) begin
        if (rst_d4) begin
            kept <= 2'b00;
        end else begin
            kept       <= kept_next;
            kept_first <= (issue & queue_any) ? ~queue_slot : queue_first;
        end
    end

    always @(posedge clk_d4) begin
        if (keep & ~kept[0])
            kept_channel[6:0] <= slot_channel[6:0];
        if (keep & ~kept[1])
            kept_channel[13:7] <= slot_channel[13:7];
    end

    // The acknowledge toggles are held through the reset hold time and then
    // return to the request value, which frees both slots. Clearing them to
    // zero instead would need the clk_bt side to answer back within the reset.
    // A kept slot stays pending to the clk_bt side until its request is issued.
    always @(posedge clk_d4) begin
        if (rst_d4) begin
            if (~xhold_d4)
                slot_ack <= request_sync;
        end else if (bt_reset) begin
            slot_ack <= request_sync ^ kept_next;
        end else if (issue) begin
            slot_ack[issue_slot] <= request_sync[issue_slot];
        end
    end

    // -------------------------------------------------------------------------
    // Tuning macro and table port (select 0)
    // -------------------------------------------------------------------------
    // A retune read has priority, and a table access waits for the next cycle.
    wire        table_serve = tbl_req & (tbl_sel == 4'd0) & ~tbl_ack_retune & ~issue;
    wire [63:0] tune_word;

    sram_1p_128x64 u_tune (
        .clk   (clk_d4),
        .ce    (issue | table_serve),
        .we    (table_serve & tbl_we),
        .addr  (issue ? serve_channel : tbl_index),
        .wdata (tbl_wdata),
        .rdata (tune_word)
    );

    always @(posedge clk_d4) begin
        if (rst_d4)
            tbl_ack_retune <= 1'b0;
        else
            tbl_ack_retune <= table_serve;
    end

    assign tbl_rdata_retune = tune_word;
    assign tune_busy        = issue;

    // -------------------------------------------------------------------------
    // Read in flight
    // -------------------------------------------------------------------------
    reg       read_valid;
    reg [6:0] read_channel;

    always @(posedge clk_d4) begin
        if (rst_d4) begin
            read_valid <= 1'b0;
            issue_tag  <= 2'd0;
        end else begin
            read_valid <= issue;
            if (issue)
                issue_tag <= next_tag;
        end
    end

    always @(posedge clk_d4) begin
        if (issue)
            read_channel <= serve_channel;
    end

    // -------------------------------------------------------------------------
    // Holding register and landing
    // -------------------------------------------------------------------------
    always @(posedge clk_d4) begin
        if (rst_d4) begin
            land_valid <= 1'b0;
            land_inc   <= 32'd0;
            land_tag   <= 2'd0;
        end else begin
            land_valid <= read_valid;
            if (read_valid) begin
                land_inc <= tune_word[31:0];
                land_tag <= issue_tag;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Epoch table
    // -------------------------------------------------------------------------
    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_epoch
            always @(posedge clk_d4) begin
                if (rst_d4) begin
                    epoch_loaded[t]              <= 1'b0;
                    epoch_channel[7*t+6:7*t]     <= 7'd0;
                    epoch_set[3*t+2:3*t]         <= 3'd0;
                    epoch_step[29*t+28:29*t]     <= STEP_NOMINAL;
                end else if (read_valid & (issue_tag == t)) begin
                    epoch_loaded[t]              <= 1'b1;
                    epoch_channel[7*t+6:7*t]     <= read_channel;
                    epoch_set[3*t+2:3*t]         <= tune_word[34:32];
                    epoch_step[29*t+28:29*t]     <= tune_word[63:35];
                end
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Hop status
    // -------------------------------------------------------------------------
    reg [7:0] land_count;
    reg [7:0] drop_count;
    reg       drop_seen;

    always @(posedge clk_d4) begin
        if (rst_d4)
            land_count <= 8'd0;
        else if (read_valid)
            land_count <= land_count + 8'd1;
    end

    // drop toggle changes are not counted while clk_bt is in reset
    always @(posedge clk_d4) begin
        drop_seen <= drop_sync;
    end

    always @(posedge clk_d4) begin
        if (rst_d4)
            drop_count <= 8'd0;
        else if ((drop_sync ^ drop_seen) & ~bt_reset)
            drop_count <= drop_count + 8'd1;
    end

    // The entry of the last landing's tag holds its channel; entries are only
    // written at a landing.
    wire [6:0] last_channel = epoch_channel[7*land_tag +: 7];
    wire       last_loaded  = epoch_loaded[land_tag];

    assign hop_status = {land_tag, drop_count, land_count, last_loaded, last_channel};

endmodule
