// ---------------------------------------------------------------------------
// mac_tx.v : RGMII transmit MAC, padding, FCS and gap
// ---------------------------------------------------------------------------
module mac_tx (
    input            clk,
    input            rst,
    input            hold,
    input            backlog,
    input            word_valid,
    input     [17:0] word,
    output reg       word_ready,
    output reg [7:0] tx_byte,
    output reg       tx_en,
    output reg       tx_er,
    output           idle
);

    localparam [2:0] IDLE     = 3'd0,
                     PREAMBLE = 3'd1,
                     DATA     = 3'd2,
                     PAD      = 3'd3,
                     FCS      = 3'd4,
                     GAP      = 3'd5,
                     ABORT    = 3'd6;

    localparam [5:0] MIN_DATA = 6'd60;

    reg  [2:0]  state;
    reg  [3:0]  count;
    reg  [5:0]  data_count;
    reg         high;
    reg  [31:0] crc;
    reg  [3:0]  gap_end;
    reg         crc_enable;
    reg         drop_word;

    reg  [7:0]  frame_byte;
    reg         frame_en;
    reg         frame_er;
    reg         fcs_slot;
    reg  [1:0]  fcs_index;

    reg  [7:0]  next_byte;
    reg         next_en;
    reg         next_er;
    wire [31:0] crc_next;
    wire [31:0] fcs = ~crc;

    wire        word_eof  = word[17];
    wire        word_odd  = word[16];
    wire        last_byte = word_eof && (high || word_odd);
    wire        padded    = (data_count >= MIN_DATA - 1'b1);

    // The CRC follows the frame byte register a cycle behind, which keeps
    // the FIFO output out of the CRC path. The FCS state only leaves room
    // for the four FCS bytes, and the output register fills them in from
    // the finished CRC.
    crc32_byte fcs_unit (
        .crc  (crc),
        .data (frame_byte),
        .next (crc_next)
    );

    assign idle = (state == IDLE) || (state == GAP);

    // ------------------------------------------------------------------
    // byte select
    // ------------------------------------------------------------------
    always @(*) begin
        next_byte  = 8'h00;
        next_en    = 1'b0;
        next_er    = 1'b0;
        // An odd last word is released a cycle after its only byte, so
        // that the word does not reach its own read strobe.
        word_ready = drop_word;
        case (state)
            PREAMBLE: begin
                next_en   = 1'b1;
                next_byte = (count == 4'd7) ? 8'hD5 : 8'h55;
            end
            DATA: begin
                next_en    = 1'b1;
                next_byte  = high ? word[15:8] : word[7:0];
                word_ready = high;
            end
            PAD, FCS: begin
                next_en = 1'b1;
            end
            ABORT: begin
                next_en = 1'b1;
                next_er = 1'b1;
            end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------
    // output register
    // ------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tx_byte <= 8'h00;
            tx_en   <= 1'b0;
            tx_er   <= 1'b0;
        end else begin
            tx_en <= frame_en;
            tx_er <= frame_er;
            if (fcs_slot) begin
                case (fcs_index)
                    2'd0:    tx_byte <= fcs[7:0];
                    2'd1:    tx_byte <= fcs[15:8];
                    2'd2:    tx_byte <= fcs[23:16];
                    default: tx_byte <= fcs[31:24];
                endcase
            end else begin
                tx_byte <= frame_byte;
            end
        end
    end

    // ------------------------------------------------------------------
    // frame sequence
    // ------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state      <= IDLE;
            count      <= 4'd0;
            data_count <= 6'd0;
            high       <= 1'b0;
            crc        <= 32'hFFFFFFFF;
            gap_end    <= 4'd10;
            frame_byte <= 8'h00;
            frame_en   <= 1'b0;
            frame_er   <= 1'b0;
            fcs_slot   <= 1'b0;
            fcs_index  <= 2'd0;
            crc_enable <= 1'b0;
            drop_word  <= 1'b0;
        end else begin
            drop_word  <= (state == DATA) && !high && word_valid && word_eof && word_odd;
            frame_byte <= next_byte;
            frame_en   <= next_en;
            frame_er   <= next_er;
            fcs_slot   <= (state == FCS);
            fcs_index  <= count[1:0];
            crc_enable <= (state == DATA) || (state == PAD);
            if (crc_enable)
                crc <= crc_next;

            if (hold && !idle && state != ABORT) begin
                state <= ABORT;
            end else begin
                case (state)
                    IDLE: begin
                        count <= 4'd0;
                        if (word_valid && !hold)
                            state <= PREAMBLE;
                    end

                    PREAMBLE: begin
                        count      <= count + 1'b1;
                        high       <= 1'b0;
                        data_count <= 6'd0;
                        if (count == 4'd7)
                            crc <= 32'hFFFFFFFF;
                        if (count == 4'd7)
                            state <= DATA;
                    end

                    DATA: begin
                        if (!word_valid) begin
                            // underrun cannot happen with a committed frame
                            state <= ABORT;
                        end else begin
                            high <= ~high;
                            if (!padded)
                                data_count <= data_count + 1'b1;
                            if (last_byte) begin
                                count <= 4'd0;
                                state <= padded ? FCS : PAD;
                            end
                        end
                    end

                    PAD: begin
                        data_count <= data_count + 1'b1;
                        if (padded)
                            state <= FCS;
                    end

                    FCS: begin
                        count <= count + 1'b1;
                        if (count == 4'd3) begin
                            count   <= 4'd0;
                            gap_end <= backlog ? 4'd9 : 4'd10;
                            state   <= GAP;
                        end
                    end

                    ABORT: begin
                        count   <= 4'd0;
                        gap_end <= 4'd10;
                        state   <= GAP;
                    end

                    default: begin
                        // GAP plus the IDLE cycle give 12, or 11 with backlog
                        count <= count + 1'b1;
                        if (count == gap_end)
                            state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
