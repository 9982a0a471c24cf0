// ---------------------------------------------------------------------------
// tx_port.v : transmit port, core stream to RGMII
// ---------------------------------------------------------------------------
module tx_port (
    // core domain
    input         core_clk,
    input         core_rst,
    input         tx_side_down,
    input         tx_side_clear,
    output reg    core_quiet,
    input  [15:0] tx_data,
    input         tx_valid,
    input         tx_sof,
    input         tx_eof,
    input         tx_odd,
    output reg    tx_ready,
    input         tx_backlog,
    output        tx_down,

    // tx domain
    input         tx_clk,
    input         tx_rst,
    input         core_down,
    input         core_clear,
    input         own_down,
    output reg    tx_quiet,
    output        phy_txc,
    output [3:0]  phy_txd,
    output        phy_tx_ctl
);

    // longest frame without FCS, 1,518 bytes
    localparam [9:0] MAX_WORDS = 10'd759;

    // ------------------------------------------------------------------
    // core domain writer
    // ------------------------------------------------------------------
    reg        down;
    reg        in_frame;
    reg  [9:0] word_count;
    reg        write_valid;
    reg        write_abort;
    wire       write_ready;
    wire       peer_down;
    wire       peer_clear;

    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) tx_down_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   ({tx_side_clear, tx_side_down}),
        .q   ({peer_clear, peer_down})
    );

    wire restart  = in_frame && tx_sof;
    wire too_long = in_frame && (word_count == MAX_WORDS);
    wire drop     = !in_frame && !tx_sof;

    always @(*) begin
        tx_ready    = 1'b0;
        write_valid = 1'b0;
        write_abort = 1'b0;
        if (!down) begin
            if (tx_valid && (restart || too_long)) begin
                // an unfinished frame is given up
                write_abort = 1'b1;
                tx_ready    = !tx_sof;
            end else if (drop) begin
                tx_ready = 1'b1;
            end else begin
                write_valid = tx_valid;
                tx_ready    = write_ready;
            end
        end
    end

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            down       <= 1'b1;
            in_frame   <= 1'b0;
            word_count <= 10'd0;
            core_quiet <= 1'b1;
        end else begin
            down       <= peer_down;
            core_quiet <= down;
            if (down) begin
                in_frame   <= 1'b0;
                word_count <= 10'd0;
            end else if (tx_valid && restart) begin
                in_frame   <= 1'b0;
                word_count <= 10'd0;
            end else if (tx_valid && tx_ready) begin
                if (too_long) begin
                    in_frame   <= 1'b0;
                    word_count <= 10'd0;
                end else if (drop) begin
                    word_count <= 10'd0;
                end else if (tx_eof) begin
                    in_frame   <= 1'b0;
                    word_count <= 10'd0;
                end else begin
                    in_frame   <= 1'b1;
                    word_count <= word_count + 1'b1;
                end
            end
        end
    end

    assign tx_down = down;

    // ------------------------------------------------------------------
    // store-and-forward FIFO, a frame is visible once its last word is in
    // ------------------------------------------------------------------
    // Both ports of the block RAM run on the core clock, because its
    // clock-to-output delay leaves too little of a 125 MHz cycle for a
    // route across the device. The words cross to the tx domain in a
    // register FIFO next to the MAC.
    wire        hold;
    wire        hold_clear;
    wire        stopping;
    wire        stored_valid;
    wire [17:0] stored_word;
    wire        stored_ready;
    wire        fifo_valid;
    wire [17:0] fifo_word;
    wire        fifo_ready;

    // a word is written in the cycle it is offered, no room ahead is needed
    // verilator lint_off PINCONNECTEMPTY
    gray_fifo #(.WIDTH(18), .ABITS(10)) fifo (
        .write_clk    (core_clk),
        .write_rst    (core_rst),
        .write_flush  (peer_clear),
        .write_valid  (write_valid),
        .write_data   ({tx_eof, tx_odd && tx_eof, tx_data}),
        .write_commit (tx_eof),
        .write_abort  (write_abort),
        .write_ready  (write_ready),
        .write_room   (),
        .read_clk     (core_clk),
        .read_rst     (core_rst),
        .read_flush   (peer_clear),
        .read_valid   (stored_valid),
        .read_data    (stored_word),
        .read_ready   (stored_ready),
        .read_commit  (1'b1),
        .read_rewind  (1'b0)
    );
    // verilator lint_on PINCONNECTEMPTY

    word_crossing #(.WIDTH(18), .ABITS(3)) crossing (
        .write_clk   (core_clk),
        .write_rst   (core_rst),
        .write_flush (peer_clear),
        .write_valid (stored_valid),
        .write_data  (stored_word),
        .write_ready (stored_ready),
        .read_clk    (tx_clk),
        .read_rst    (tx_rst),
        .read_flush  (hold_clear),
        .read_valid  (fifo_valid),
        .read_data   (fifo_word),
        .read_ready  (fifo_ready)
    );

    // ------------------------------------------------------------------
    // tx domain
    // ------------------------------------------------------------------
    wire       backlog;
    wire [7:0] tx_byte;
    wire       tx_en;
    wire       tx_er;
    wire       mac_idle;

    sync_level #(.WIDTH(3), .RESET_VALUE(3'b111)) core_down_sync (
        .clk (tx_clk),
        .rst (tx_rst),
        .d   ({own_down, core_clear, core_down}),
        .q   ({stopping, hold_clear, hold})
    );

    sync_level backlog_sync (
        .clk (tx_clk),
        .rst (tx_rst),
        .d   (tx_backlog),
        .q   (backlog)
    );

    mac_tx mac (
        .clk        (tx_clk),
        .rst        (tx_rst),
        // a frame is also ended with TX_ER ahead of a reset of this domain
        .hold       (hold || stopping),
        .backlog    (backlog),
        .word_valid (fifo_valid),
        .word       (fifo_word),
        .word_ready (fifo_ready),
        .tx_byte    (tx_byte),
        .tx_en      (tx_en),
        .tx_er      (tx_er),
        .idle       (mac_idle)
    );

    always @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst)
            tx_quiet <= 1'b1;
        else
            tx_quiet <= hold && mac_idle;
    end

    rgmii_tx_io io (
        .clk     (tx_clk),
        .tx_byte (tx_byte),
        .tx_en   (tx_en),
        .tx_er   (tx_er),
        .txc     (phy_txc),
        .txd     (phy_txd),
        .tx_ctl  (phy_tx_ctl)
    );

endmodule
