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

    reg  [7:0]  next_byte;
    reg         next_en;
    reg         next_er;
    wire [31:0] crc_next;
    wire [31:8] fcs = ~crc[31:8];

    wire        word_eof  = word[17];
    wire        word_odd  = word[16];
    wire        last_byte = word_eof && (high || word_odd);
    wire        padded    = (data_count >= MIN_DATA - 1'b1);

    // The CRC follows the output register a cycle behind, which keeps the
    // block RAM output out of the CRC path. The first FCS byte is taken from
    // the CRC that is just absorbing the last data byte.
    crc32_byte fcs_unit (
        .crc  (crc),
        .data (tx_byte),
        .next (crc_next)
    );

    wire [7:0]  fcs_first = ~crc_next[7:0];

    assign idle = (state == IDLE) || (state == GAP);

    // ------------------------------------------------------------------
    // byte select
    // ------------------------------------------------------------------
    always @(*) begin
        next_byte  = 8'h00;
        next_en    = 1'b0;
        next_er    = 1'b0;
        // The word is released a cycle after its only byte when odd, so that
        // the block RAM output does not reach its own read enable.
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
            PAD: begin
                next_en = 1'b1;
            end
            FCS: begin
                next_en = 1'b1;
                case (count[1:0])
                    2'd0:    next_byte = fcs_first;
                    2'd1:    next_byte = fcs[15:8];
                    2'd2:    next_byte = fcs[23:16];
                    default: next_byte = fcs[31:24];
                endcase
            end
            ABORT: begin
                next_en = 1'b1;
                next_er = 1'b1;
            end
            default: ;
        endcase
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
            tx_byte    <= 8'h00;
            tx_en      <= 1'b0;
            tx_er      <= 1'b0;
            crc_enable <= 1'b0;
            drop_word  <= 1'b0;
        end else begin
            drop_word  <= (state == DATA) && !high && word_valid && word_eof && word_odd;
            tx_byte    <= next_byte;
            tx_en      <= next_en;
            tx_er      <= next_er;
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
