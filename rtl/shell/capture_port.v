// ---------------------------------------------------------------------------
// capture_port.v : capture crossings and host capture messages
// ---------------------------------------------------------------------------
module capture_port (
    // core domain
    input             core_clk,
    input             core_rst,
    input             hram_down,
    input             hram_clear,
    output reg        core_quiet,
    input      [63:0] cap_data,
    input             cap_valid,
    input             cap_last,
    output            cap_ready,
    output            frame_taken,
    output            frame_refused,

    // hram domain
    input             hram_clk,
    input             hram_rst,
    input             core_down,
    input             core_clear,
    input             host_down,
    input             host_clear,
    output reg        hram_core_quiet,
    output reg        hram_host_quiet,
    output            stop_capture,
    output            stop_drain,
    output            frame_valid,
    output     [63:0] frame_data,
    output            frame_last,
    input             frame_ready,
    input             drain_valid,
    input      [15:0] drain_data,
    input             drain_commit,
    output            drain_ready,

    // host domain
    input             host_clk,
    input             host_rst,
    output reg        host_quiet,
    output            capture_valid,
    output reg [7:0]  capture_byte,
    output            capture_last,
    input             capture_ready,
    output            message_sent
);

    localparam [7:0] MSG_CAPTURE = 8'h43;

    // ------------------------------------------------------------------
    // core side, frames whole into the crossing or refused
    // ------------------------------------------------------------------
    // While the hram domain is down no word is taken. A frame cut by the
    // notice is rewound in the crossing, and its remaining words are taken
    // and dropped once the domain is back, so the next frame starts whole.
    wire peer_down;
    wire peer_clear;
    reg  down;
    reg  in_frame;
    reg  discarding;
    wire write_ready;

    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) hram_down_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   ({hram_clear, hram_down}),
        .q   ({peer_clear, peer_down})
    );

    wire accept = cap_valid && cap_ready;
    wire start  = accept && !in_frame && !discarding;
    wire cut    = down && in_frame;
    wire keep   = cap_valid && !down && !discarding;

    assign cap_ready     = !down && (discarding || write_ready);
    assign frame_taken   = start;
    assign frame_refused = cut;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            down       <= 1'b1;
            in_frame   <= 1'b0;
            discarding <= 1'b0;
            core_quiet <= 1'b1;
        end else begin
            down       <= peer_down;
            core_quiet <= down;
            if (cut) begin
                in_frame   <= 1'b0;
                discarding <= 1'b1;
            end else if (accept) begin
                if (discarding)
                    discarding <= !cap_last;
                else
                    in_frame <= !cap_last;
            end
        end
    end

    // ------------------------------------------------------------------
    // capture crossing, 512 x 65 in two block RAMs
    // ------------------------------------------------------------------
    wire core_flush_seen;
    wire core_down_seen;

    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) core_down_sync (
        .clk (hram_clk),
        .rst (hram_rst),
        .d   ({core_clear, core_down}),
        .q   ({core_flush_seen, core_down_seen})
    );

    // verilator lint_off PINCONNECTEMPTY
    gray_fifo #(.WIDTH(65), .ABITS(9)) frames (
        .write_clk    (core_clk),
        .write_rst    (core_rst),
        .write_flush  (peer_clear),
        .write_valid  (keep),
        .write_data   ({cap_last, cap_data}),
        .write_commit (cap_last),
        .write_abort  (cut),
        .write_ready  (write_ready),
        .write_room   (),
        .read_clk     (hram_clk),
        .read_rst     (hram_rst),
        .read_flush   (core_flush_seen),
        .read_valid   (frame_valid),
        .read_data    ({frame_last, frame_data}),
        .read_ready   (frame_ready),
        .read_commit  (1'b1),
        .read_rewind  (1'b0)
    );
    // verilator lint_on PINCONNECTEMPTY

    // ------------------------------------------------------------------
    // hram side acknowledges
    // ------------------------------------------------------------------
    wire host_flush_seen;
    wire host_down_seen;

    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) host_down_sync (
        .clk (hram_clk),
        .rst (hram_rst),
        .d   ({host_clear, host_down}),
        .q   ({host_flush_seen, host_down_seen})
    );

    assign stop_capture = core_down_seen;
    assign stop_drain   = host_down_seen;

    always @(posedge hram_clk or posedge hram_rst) begin
        if (hram_rst) begin
            hram_core_quiet <= 1'b1;
            hram_host_quiet <= 1'b1;
        end else begin
            hram_core_quiet <= core_down_seen;
            hram_host_quiet <= host_down_seen;
        end
    end

    // ------------------------------------------------------------------
    // drain crossing, 1,024 x 16 in one block RAM, one record per commit
    // ------------------------------------------------------------------
    wire        hold;
    wire        hold_clear;
    wire        word_valid;
    wire [15:0] word;
    reg         word_ready;

    // verilator lint_off PINCONNECTEMPTY
    gray_fifo #(.WIDTH(16), .ABITS(10)) records (
        .write_clk    (hram_clk),
        .write_rst    (hram_rst),
        .write_flush  (host_flush_seen),
        .write_valid  (drain_valid),
        .write_data   (drain_data),
        .write_commit (drain_commit),
        .write_abort  (1'b0),
        .write_ready  (drain_ready),
        .write_room   (),
        .read_clk     (host_clk),
        .read_rst     (host_rst),
        .read_flush   (hold_clear),
        .read_valid   (word_valid),
        .read_data    (word),
        .read_ready   (word_ready),
        .read_commit  (1'b1),
        .read_rewind  (1'b0)
    );
    // verilator lint_on PINCONNECTEMPTY

    // ------------------------------------------------------------------
    // host side, type byte, header most significant byte first, then the
    // frame bytes in order
    // ------------------------------------------------------------------
    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) hram_down_host_sync (
        .clk (host_clk),
        .rst (host_rst),
        .d   ({hram_clear, hram_down}),
        .q   ({hold_clear, hold})
    );

    localparam [1:0] COLLECT = 2'd0,
                     TYPE    = 2'd1,
                     HEADER  = 2'd2,
                     BODY    = 2'd3;

    reg  [1:0]  state;
    reg  [1:0]  header_words;
    reg  [63:0] header;
    reg  [2:0]  header_byte;
    reg  [10:0] body_left;
    reg         body_high;
    reg         lost;

    // Once its header has been read, a message is sent whole. A notice
    // seen after that point is kept until the message ends, because its
    // clear may empty the read side and fall again while the type and
    // header bytes are still waiting for the bridge. The body is then
    // sent as zero bytes from the notice on.
    wire padding = lost || hold;
    wire sending = capture_valid && capture_ready;
    wire [10:0] body_bytes = {header[58:51] + {7'd0, header[50:48] != 3'd0}, 3'b000};

    assign capture_valid = (state == TYPE) || (state == HEADER) ||
                           (state == BODY && (word_valid || padding));
    assign capture_last  = (state == BODY && body_left == 11'd1);
    assign message_sent  = sending && state == BODY && body_left == 11'd1 && !padding;

    always @(*) begin
        capture_byte = 8'h00;
        word_ready   = 1'b0;
        case (state)
            COLLECT: word_ready = word_valid && !hold;
            TYPE:    capture_byte = MSG_CAPTURE;
            HEADER:  capture_byte = header[8*header_byte +: 8];
            default: begin
                capture_byte = padding ? 8'h00 : body_high ? word[15:8] : word[7:0];
                word_ready   = sending && body_high && !padding;
            end
        endcase
    end

    always @(posedge host_clk or posedge host_rst) begin
        if (host_rst) begin
            state        <= COLLECT;
            header_words <= 2'd0;
            header       <= 64'h0;
            header_byte  <= 3'd7;
            body_left    <= 11'd0;
            body_high    <= 1'b0;
            lost         <= 1'b0;
            host_quiet   <= 1'b1;
        end else begin
            host_quiet <= hold;
            lost       <= (state != COLLECT) && padding;
            case (state)
                // a record is committed whole, so its header is read at once
                COLLECT: begin
                    if (hold) begin
                        header_words <= 2'd0;
                    end else if (word_valid) begin
                        header       <= {word, header[63:16]};
                        header_words <= header_words + 1'b1;
                        if (header_words == 2'd3)
                            state <= TYPE;
                    end
                end

                TYPE: begin
                    header_byte <= 3'd7;
                    body_high   <= 1'b0;
                    if (sending)
                        state <= HEADER;
                end

                HEADER: begin
                    if (sending) begin
                        header_byte <= header_byte - 1'b1;
                        if (header_byte == 3'd0) begin
                            body_left <= body_bytes;
                            state     <= BODY;
                        end
                    end
                end

                default: begin
                    if (sending) begin
                        body_high <= !body_high;
                        body_left <= body_left - 1'b1;
                        if (body_left == 11'd1)
                            state <= COLLECT;
                    end
                end
            endcase
        end
    end

endmodule
