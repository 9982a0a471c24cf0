// ---------------------------------------------------------------------------
// mac_rx.v : RGMII receive MAC, FCS check and word packing
// ---------------------------------------------------------------------------
module mac_rx (
    input             clk,
    input             rst,
    input             hold,
    input      [7:0]  rx_byte,
    input             rx_dv,
    input             rx_er,
    output reg        word_valid,
    output reg [17:0] word,
    input             word_ready,
    output reg        count_overflow,
    output reg        count_runt,
    output reg        count_oversize,
    output reg        count_bad_fcs
);

    localparam [2:0] IDLE     = 3'd0,
                     PREAMBLE = 3'd1,
                     DATA     = 3'd2,
                     END_ODD  = 3'd3,
                     DROP     = 3'd4;

    // word tags in bits 17:16
    localparam [1:0] TAG_MIDDLE = 2'b00,
                     TAG_EVEN   = 2'b01,
                     TAG_ODD    = 2'b10,
                     TAG_ERROR  = 2'b11;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [10:0] MIN_BYTES   = 11'd64;
    localparam [10:0] MAX_BYTES   = 11'd1522;

    reg  [2:0]  state;
    reg  [31:0] fcs_delay;
    reg  [10:0] byte_count;
    reg  [31:0] crc;
    reg         half_valid;
    reg  [7:0]  half_byte;
    reg         pending_valid;
    reg  [15:0] pending_word;
    reg         phy_error;
    reg         overflow;
    reg         oversize;
    reg         terminator_pending;
    reg         crc_good;
    reg         long_enough;
    reg         data_out;
    reg         below_max;

    wire [31:0] crc_next;

    crc32_byte fcs (
        .crc  (crc),
        .data (rx_byte),
        .next (crc_next)
    );

    wire       sfd          = rx_dv && (rx_byte == 8'hD5);
    wire       preamble     = rx_dv && (rx_byte == 8'h55);
    wire [7:0] out_byte     = fcs_delay[7:0];
    wire       keep_data    = !overflow && !oversize && below_max;
    wire       word_done    = data_out && keep_data && half_valid;
    wire       frame_bad    = overflow || oversize || phy_error || !long_enough || !crc_good;
    wire       push_ok      = word_valid && word_ready;

    // ------------------------------------------------------------------
    // write request
    // ------------------------------------------------------------------
    always @(*) begin
        word_valid = 1'b0;
        word       = {TAG_ERROR, 16'h0000};
        if (!hold) begin
            case (state)
                DATA: begin
                    if (rx_dv) begin
                        word_valid = word_done && pending_valid;
                        word       = {TAG_MIDDLE, pending_word};
                    end else if (frame_bad) begin
                        word_valid = 1'b1;
                    end else begin
                        word_valid = 1'b1;
                        word       = {half_valid ? TAG_MIDDLE : TAG_EVEN, pending_word};
                    end
                end
                END_ODD: begin
                    word_valid = 1'b1;
                    word       = {TAG_ODD, 8'h00, half_byte};
                end
                default: begin
                    word_valid = terminator_pending;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // frame state
    // ------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state              <= IDLE;
            fcs_delay          <= 32'h0;
            byte_count         <= 11'd0;
            data_out           <= 1'b0;
            below_max          <= 1'b1;
            crc                <= 32'hFFFFFFFF;
            half_valid         <= 1'b0;
            half_byte          <= 8'h00;
            pending_valid      <= 1'b0;
            pending_word       <= 16'h0000;
            phy_error          <= 1'b0;
            overflow           <= 1'b0;
            oversize           <= 1'b0;
            terminator_pending <= 1'b0;
            crc_good           <= 1'b0;
            long_enough        <= 1'b0;
            count_overflow     <= 1'b0;
            count_runt         <= 1'b0;
            count_oversize     <= 1'b0;
            count_bad_fcs      <= 1'b0;
        end else begin
            count_overflow <= 1'b0;
            count_runt     <= 1'b0;
            count_oversize <= 1'b0;
            count_bad_fcs  <= 1'b0;

            if (hold) begin
                // core side is down, arriving frames are dropped
                terminator_pending <= 1'b0;
                if (state == DATA || state == END_ODD ||
                    ((state == IDLE || state == PREAMBLE) && sfd))
                    count_overflow <= 1'b1;
                state <= rx_dv ? DROP : IDLE;
            end else begin
                if (state != DATA && state != END_ODD && push_ok)
                    terminator_pending <= 1'b0;

                case (state)
                    IDLE, PREAMBLE: begin
                        if (sfd) begin
                            if (terminator_pending) begin
                                count_overflow <= 1'b1;
                                state          <= DROP;
                            end else begin
                                state         <= DATA;
                                byte_count    <= 11'd0;
                                data_out      <= 1'b0;
                                below_max     <= 1'b1;
                                crc           <= 32'hFFFFFFFF;
                                half_valid    <= 1'b0;
                                pending_valid <= 1'b0;
                                phy_error     <= 1'b0;
                                overflow      <= 1'b0;
                                oversize      <= 1'b0;
                                crc_good      <= 1'b0;
                                long_enough   <= 1'b0;
                            end
                        end else if (preamble) begin
                            state <= PREAMBLE;
                        end else if (rx_dv) begin
                            state <= DROP;
                        end else begin
                            state <= IDLE;
                        end
                    end

                    DATA: begin
                        if (rx_dv) begin
                            fcs_delay   <= {rx_byte, fcs_delay[31:8]};
                            crc         <= crc_next;
                            crc_good    <= (crc_next == CRC_RESIDUE);
                            long_enough <= (byte_count >= MIN_BYTES - 1'b1);
                            if (byte_count != 11'h7FF)
                                byte_count <= byte_count + 1'b1;
                            // the count compares are registered with the count
                            data_out  <= (byte_count >= 11'd3);
                            below_max <= (byte_count < MAX_BYTES - 1'b1);
                            if (rx_er)
                                phy_error <= 1'b1;
                            if (!below_max)
                                oversize <= 1'b1;
                            if (word_valid && !word_ready)
                                overflow <= 1'b1;
                            if (data_out && keep_data) begin
                                if (!half_valid) begin
                                    half_byte  <= out_byte;
                                    half_valid <= 1'b1;
                                end else begin
                                    half_valid    <= 1'b0;
                                    pending_word  <= {out_byte, half_byte};
                                    pending_valid <= 1'b1;
                                end
                            end
                        end else begin
                            // frame end, one status event per frame
                            if (frame_bad || !word_ready) begin
                                if (overflow || !word_ready)
                                    count_overflow <= 1'b1;
                                else if (oversize)
                                    count_oversize <= 1'b1;
                                else if (!long_enough)
                                    count_runt <= 1'b1;
                                else
                                    count_bad_fcs <= 1'b1;
                                terminator_pending <= !word_ready;
                                state <= IDLE;
                            end else begin
                                state <= half_valid ? END_ODD : IDLE;
                            end
                        end
                    end

                    END_ODD: begin
                        if (!word_ready) begin
                            count_overflow     <= 1'b1;
                            terminator_pending <= 1'b1;
                        end
                        if (preamble)
                            state <= PREAMBLE;
                        else
                            state <= rx_dv ? DROP : IDLE;
                    end

                    default: begin
                        if (!rx_dv)
                            state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
