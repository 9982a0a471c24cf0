// ---------------------------------------------------------------------------
// rx_port.v : receive port, MAC to core-domain stream
// ---------------------------------------------------------------------------
module rx_port (
    // rx domain
    input         rx_clk,
    input         rx_rst,
    input  [3:0]  phy_rxd,
    input         phy_rx_ctl,
    input         core_down,
    input         core_clear,
    output reg    rx_quiet,
    output        count_overflow,
    output        count_runt,
    output        count_oversize,
    output        count_bad_fcs,

    // core domain
    input         core_clk,
    input         core_rst,
    input         rx_side_down,
    input         rx_side_clear,
    output reg    core_quiet,
    output [15:0] rx_data,
    output        rx_valid,
    output        rx_sof,
    output        rx_eof,
    output        rx_odd,
    output        rx_err,
    input         rx_ready,
    output        rx_down
);

    // ------------------------------------------------------------------
    // rx domain
    // ------------------------------------------------------------------
    wire [7:0]  rx_byte;
    wire        rx_dv;
    wire        rx_er;
    wire        hold;
    wire        hold_clear;
    wire        word_valid;
    wire [17:0] word;
    wire        word_ready;
    reg         staged_valid;
    reg  [17:0] staged_word;

    rgmii_rx_io io (
        .rxc     (rx_clk),
        .rxd     (phy_rxd),
        .rx_ctl  (phy_rx_ctl),
        .rx_byte (rx_byte),
        .rx_dv   (rx_dv),
        .rx_er   (rx_er)
    );

    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) core_down_sync (
        .clk (rx_clk),
        .rst (rx_rst),
        .d   ({core_clear, core_down}),
        .q   ({hold_clear, hold})
    );

    mac_rx mac (
        .clk            (rx_clk),
        .rst            (rx_rst),
        .hold           (hold),
        .rx_byte        (rx_byte),
        .rx_dv          (rx_dv),
        .rx_er          (rx_er),
        .word_valid     (word_valid),
        .word           (word),
        .word_ready     (word_ready),
        .count_overflow (count_overflow),
        .count_runt     (count_runt),
        .count_oversize (count_oversize),
        .count_bad_fcs  (count_bad_fcs)
    );

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst)
            rx_quiet <= 1'b1;
        else
            rx_quiet <= hold;
    end

    // The MAC word is registered before the FIFO, so that the FIFO write
    // decision depends on flip-flops only. write_room keeps a place free
    // for the word held here.
    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst)
            staged_valid <= 1'b0;
        else
            staged_valid <= word_valid && word_ready;
    end

    always @(posedge rx_clk) begin
        staged_word <= word;
    end

    // ------------------------------------------------------------------
    // FIFO, 1K x 18 in one block RAM
    // ------------------------------------------------------------------
    wire        fifo_valid;
    wire [17:0] fifo_word;
    wire        fifo_ready;
    wire        peer_clear;

    // every staged word fits, so write_ready is not needed here
    // verilator lint_off PINCONNECTEMPTY
    gray_fifo #(.WIDTH(18), .ABITS(10)) fifo (
        .write_clk    (rx_clk),
        .write_rst    (rx_rst),
        .write_flush  (hold_clear),
        .write_valid  (staged_valid),
        .write_data   (staged_word),
        .write_commit (1'b1),
        .write_abort  (1'b0),
        .write_ready  (),
        .write_room   (word_ready),
        .read_clk     (core_clk),
        .read_rst     (core_rst),
        .read_flush   (peer_clear),
        .read_valid   (fifo_valid),
        .read_data    (fifo_word),
        .read_ready   (fifo_ready),
        .read_commit  (1'b1),
        .read_rewind  (1'b0)
    );
    // verilator lint_on PINCONNECTEMPTY

    // ------------------------------------------------------------------
    // core domain, the stream is driven from registers
    // ------------------------------------------------------------------
    localparam [1:0] RUN  = 2'd0,
                     CUT  = 2'd1,
                     DOWN = 2'd2;

    reg  [1:0]  state;
    reg         in_frame;
    reg         out_valid;
    reg  [17:0] out_word;
    wire        peer_down;

    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) rx_down_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   ({rx_side_clear, rx_side_down}),
        .q   ({peer_clear, peer_down})
    );

    wire running = (state == RUN) && !peer_down;
    wire cut     = (state == CUT);
    wire taken   = rx_valid && rx_ready;

    assign fifo_ready = running && (!out_valid || rx_ready);
    assign rx_valid   = (running && out_valid) || cut;
    assign rx_data    = cut ? 16'h0000 : out_word[15:0];
    assign rx_sof     = !in_frame;
    assign rx_eof     = cut || (out_word[17:16] != 2'b00);
    assign rx_odd     = !cut && (out_word[17:16] == 2'b10);
    assign rx_err     = cut || (out_word[17:16] == 2'b11);
    assign rx_down    = (state == DOWN);

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            state      <= DOWN;
            in_frame   <= 1'b0;
            out_valid  <= 1'b0;
            out_word   <= 18'h0;
            core_quiet <= 1'b1;
        end else begin
            core_quiet <= (state == DOWN);
            if (taken)
                in_frame <= !rx_eof;
            if (fifo_valid && fifo_ready) begin
                out_valid <= 1'b1;
                out_word  <= fifo_word;
            end else if (taken || !running) begin
                // a word offered but not taken is withdrawn when the port goes down
                out_valid <= 1'b0;
            end
            case (state)
                RUN: begin
                    if (peer_down)
                        state <= in_frame ? CUT : DOWN;
                end
                CUT: begin
                    if (rx_ready)
                        state <= DOWN;
                end
                default: begin
                    in_frame <= 1'b0;
                    if (!peer_down)
                        state <= RUN;
                end
            endcase
        end
    end

endmodule
