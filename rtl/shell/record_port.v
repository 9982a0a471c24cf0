// ---------------------------------------------------------------------------
// record_port.v : record stream from the core to host messages
// ---------------------------------------------------------------------------
module record_port (
    // core domain
    input             core_clk,
    input             core_rst,
    input             host_down,
    output reg        core_quiet,
    input      [31:0] up_data,
    input             up_valid,
    input             up_last,
    output            up_ready,

    // host domain
    input             host_clk,
    input             host_rst,
    input             core_down,
    input             core_clear,
    output reg        host_quiet,
    output            record_valid,
    output reg [7:0]  record_byte,
    output            record_last,
    input             record_ready
);

    localparam [7:0] MSG_RECORD = 8'h55;

    // ------------------------------------------------------------------
    // core side, a record becomes visible once it is complete and its
    // length matches the word count in its first word
    // ------------------------------------------------------------------
    reg        down;
    reg        in_record;
    reg        discard;
    reg  [7:0] expected;
    reg  [7:0] count;
    reg        write_valid;
    reg        write_abort;
    wire       write_ready;
    wire       peer_down;

    sync_level #(.RESET_VALUE(1'b1)) host_down_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (host_down),
        .q   (peer_down)
    );

    // input register slice, two words, so the core's record logic and this
    // port meet only at flip-flops
    reg        slice_full;
    reg        spare_full;
    reg [32:0] slice_word;
    reg [32:0] spare_word;
    reg        in_ready;

    wire        in_valid = slice_full;
    wire [31:0] in_data  = slice_word[31:0];
    wire        in_last  = slice_word[32];
    wire        push     = up_valid && up_ready;
    wire        pop      = in_valid && in_ready;

    assign up_ready = !spare_full && !down;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            slice_full <= 1'b0;
            spare_full <= 1'b0;
        end else begin
            if (pop || !slice_full) begin
                slice_full <= spare_full || push;
                slice_word <= spare_full ? spare_word : {up_last, up_data};
                spare_full <= 1'b0;
            end else if (push) begin
                spare_full <= 1'b1;
                spare_word <= {up_last, up_data};
            end
        end
    end

    wire [7:0] length = in_record ? expected : in_data[23:16];
    wire [8:0] index  = in_record ? {1'b0, count} + 1'b1 : 9'd1;
    wire       bad    = (length == 8'd0) || (index > {1'b0, length}) ||
                        (in_last && index != {1'b0, length});

    always @(*) begin
        in_ready    = 1'b0;
        write_valid = 1'b0;
        write_abort = 1'b0;
        // in_ready does not depend on the word, a bad word is taken and the
        // record is rewound
        if (!down) begin
            in_ready = discard || write_ready;
            if (!discard) begin
                write_valid = in_valid && !bad;
                write_abort = in_valid && bad && write_ready;
            end
        end else begin
            // the words of a record cut by the notice are taken back, because
            // the FIFO keeps its contents through the host reset
            write_abort = in_record;
        end
    end

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            down         <= 1'b1;
            in_record    <= 1'b0;
            discard      <= 1'b0;
            expected     <= 8'd0;
            count        <= 8'd0;
            core_quiet   <= 1'b1;
        end else begin
            down         <= peer_down;
            core_quiet   <= down;
            if (down) begin
                // the rest of a cut record is dropped when the host returns
                discard   <= discard || in_record;
                in_record <= 1'b0;
            end else if (pop) begin
                if (discard || bad) begin
                    in_record <= 1'b0;
                    discard   <= !in_last;
                end else begin
                    in_record <= !in_last;
                    expected  <= length;
                    count     <= index[7:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // FIFO, 512 x 33 in one block RAM
    // ------------------------------------------------------------------
    wire        hold;
    wire        stopping;
    wire        read_clear;
    wire        word_valid;
    wire [32:0] word;
    reg         word_ready;

    // Committed records wait through a host reset. The read side is
    // therefore cleared by the core's clear and not by the host reset, and
    // the clear is asserted asynchronously because CLKOUT may be stopped.
    // A record whose message the host reset cut is read again from its
    // first word.
    reset_sync read_clear_sync (
        .clk  (host_clk),
        .arst (core_clear),
        .rst  (read_clear)
    );

    // a word is written in the cycle it is offered, no room ahead is needed
    // verilator lint_off PINCONNECTEMPTY
    gray_fifo #(.WIDTH(33), .ABITS(9), .REPLAY(1)) fifo (
        .write_clk    (core_clk),
        .write_rst    (core_rst),
        .write_flush  (1'b0),
        .write_valid  (write_valid),
        .write_data   ({in_last, in_data}),
        .write_commit (in_last),
        .write_abort  (write_abort),
        .write_ready  (write_ready),
        .write_room   (),
        .read_clk     (host_clk),
        .read_rst     (read_clear),
        .read_flush   (1'b0),
        .read_valid   (word_valid),
        .read_data    (word),
        .read_ready   (word_ready),
        .read_commit  (word[32]),
        .read_rewind  (stopping)
    );
    // verilator lint_on PINCONNECTEMPTY

    // ------------------------------------------------------------------
    // host side, type byte then the words, most significant byte first
    // ------------------------------------------------------------------
    localparam [1:0] IDLE  = 2'd0,
                     BYTES = 2'd1,
                     PAD   = 2'd2;

    reg  [1:0]  state;
    reg  [1:0]  byte_index;
    reg  [7:0]  words_left;
    reg  [31:0] first_bytes;

    // The host domain's own notice stops the stream and rewinds the FIFO,
    // so that no word is taken while its reset is asserted.
    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) down_sync (
        .clk (host_clk),
        .rst (host_rst),
        .d   ({host_down, core_down}),
        .q   ({stopping, hold})
    );

    wire word_last = word[32];
    wire sending   = record_valid && record_ready;

    assign record_valid = !stopping && (((state == IDLE) && word_valid && !hold) ||
                                        ((state == BYTES) && word_valid && !hold) ||
                                        (state == PAD));
    assign record_last  = (byte_index == 2'd0) &&
                          (((state == BYTES) && word_last) ||
                           ((state == PAD) && words_left == 8'd1));

    always @(*) begin
        record_byte = 8'h00;
        word_ready  = 1'b0;
        case (state)
            IDLE: record_byte = MSG_RECORD;
            BYTES: begin
                case (byte_index)
                    2'd3:    record_byte = word[31:24];
                    2'd2:    record_byte = word[23:16];
                    2'd1:    record_byte = word[15:8];
                    default: record_byte = word[7:0];
                endcase
                word_ready = sending && (byte_index == 2'd0);
            end
            default: record_byte = first_bytes[31:24];
        endcase
    end

    // After the core's notice the rest of the first word is still sent as
    // read, because the host frames the message by the count in it, and the
    // core's clear may empty the read side first. The word is kept here and
    // shifted out a byte at a time, so the padding after it is zero.
    always @(posedge host_clk) begin
        if (state == IDLE)
            first_bytes <= word[31:0];
        else if (sending)
            first_bytes <= {first_bytes[23:0], 8'h00};
    end

    always @(posedge host_clk or posedge host_rst) begin
        if (host_rst) begin
            state        <= IDLE;
            byte_index   <= 2'd3;
            words_left   <= 8'd0;
            host_quiet   <= 1'b1;
        end else begin
            host_quiet   <= hold;
            case (state)
                IDLE: begin
                    byte_index <= 2'd3;
                    if (sending) begin
                        words_left <= word[23:16];
                        state      <= BYTES;
                    end
                end

                BYTES: begin
                    if (hold) begin
                        state <= PAD;
                    end else if (sending) begin
                        byte_index <= byte_index - 1'b1;
                        if (byte_index == 2'd0) begin
                            words_left <= words_left - 1'b1;
                            if (word_last)
                                state <= IDLE;
                        end
                    end
                end

                default: begin
                    if (sending) begin
                        byte_index <= byte_index - 1'b1;
                        if (byte_index == 2'd0) begin
                            words_left <= words_left - 1'b1;
                            if (words_left == 8'd1)
                                state <= IDLE;
                        end
                    end
                end
            endcase
        end
    end

endmodule
