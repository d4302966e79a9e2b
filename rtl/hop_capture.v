// =============================================================================
// hop_capture.v  hop request slots in clk_bt
// =============================================================================

module hop_capture (
    input  wire        clk,
    input  wire        rst,
    input  wire        xhold,
    input  wire        notice_d4,
    input  wire        hop_strobe,
    input  wire [6:0]  hop_channel,
    input  wire [1:0]  slot_ack,
    output reg  [1:0]  slot_request,
    output reg  [13:0] slot_channel,
    output reg         drop_toggle
);

    // -------------------------------------------------------------------------
    // Synchronizers
    // -------------------------------------------------------------------------
    wire [1:0] ack_sync;
    wire       core_reset;

    sync_2ff u_sync_ack0 (
        .clk (clk),
        .d   (slot_ack[0]),
        .q   (ack_sync[0])
    );

    sync_2ff u_sync_ack1 (
        .clk (clk),
        .d   (slot_ack[1]),
        .q   (ack_sync[1])
    );

    sync_2ff u_sync_core (
        .clk (clk),
        .d   (notice_d4),
        .q   (core_reset)
    );

    // -------------------------------------------------------------------------
    // Strobe decision
    // -------------------------------------------------------------------------
    // Software may never have written the tuning word and weights of a
    // channel above 78 (interface, section 3), so such a strobe is refused
    // like one that finds the next slot pending. It takes no slot and
    // toggles drop_toggle, so HOP_STATUS[23:16] counts it.
    reg        next_slot;
    wire [1:0] pending   = slot_request ^ ack_sync;
    wire       next_busy = next_slot ? pending[1] : pending[0];
    wire       refuse    = hop_channel > 7'd78;
    wire       take      = hop_strobe & ~rst & ~core_reset;
    wire       accept    = take & ~next_busy & ~refuse;
    wire       drop      = take & (next_busy | refuse);
    wire       clear     = rst & ~xhold;

    // The clk_d4 side restarts at slot 0, so both ends realign while the core
    // is in reset; strobes are ignored meanwhile.
    always @(posedge clk) begin
        if (rst | core_reset)
            next_slot <= 1'b0;
        else if (accept)
            next_slot <= ~next_slot;
    end

    // -------------------------------------------------------------------------
    // Slots
    // -------------------------------------------------------------------------
    // Toggles and channels are held through the reset hold time, so the clk_d4
    // side has seen the reset notice before they clear.
    always @(posedge clk) begin
        if (clear) begin
            slot_request <= 2'b00;
            slot_channel <= 14'd0;
        end else if (accept & ~next_slot) begin
            slot_request[0]   <= ~slot_request[0];
            slot_channel[6:0] <= hop_channel;
        end else if (accept & next_slot) begin
            slot_request[1]    <= ~slot_request[1];
            slot_channel[13:7] <= hop_channel;
        end
    end

    // dropped or refused strobe
    always @(posedge clk) begin
        if (clear)
            drop_toggle <= 1'b0;
        else if (drop)
            drop_toggle <= ~drop_toggle;
    end

endmodule
