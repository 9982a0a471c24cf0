// ---------------------------------------------------------------------------
// release_tx.v : store reader and 16-bit transmit serializer
// ---------------------------------------------------------------------------
module release_tx (
    input  wire        clk,
    input  wire        rst,

    // frame from the release queue
    input  wire        emit_valid,
    output wire        emit_ready,
    input  wire [9:0]  emit_start,
    input  wire [10:0] emit_len,
    output reg         emit_done,
    output reg         emit_sent,

    // store port A
    output wire        ra_req,
    output wire [9:0]  ra_addr,
    input  wire        ra_gnt,
    input  wire [63:0] ra_data,
    input  wire        ra_dv,

    // transmit stream
    output wire [15:0] tx_data,
    output wire        tx_valid,
    output wire        tx_sof,
    output wire        tx_eof,
    output wire        tx_odd,
    input  wire        tx_ready,
    input  wire        tx_down
);

    localparam [1:0] S_IDLE  = 2'd0;
    localparam [1:0] S_SEND  = 2'd1;
    localparam [1:0] S_DRAIN = 2'd2;

    reg  [1:0]  state;
    reg  [9:0]  addr;
    reg  [7:0]  words_left;
    reg  [9:0]  beats_left;
    reg         odd;
    reg         first;
    reg  [1:0]  beat;
    reg  [1:0]  inflight;

    // two-word buffer
    reg  [63:0] buffer0;
    reg  [63:0] buffer1;
    reg  [1:0]  held;

    assign emit_ready = (state == S_IDLE);

    // ------------------------------------------------------------------
    // store reads, at most two words ahead
    // ------------------------------------------------------------------
    assign ra_req  = (state == S_SEND) && (words_left != 8'd0) && ((held + inflight) < 2'd2);
    assign ra_addr = addr;

    wire take = ra_req && ra_gnt;

    // ------------------------------------------------------------------
    // serializer
    // ------------------------------------------------------------------
    wire last_beat = (beats_left == 10'd1);

    assign tx_valid = (state == S_SEND) && (held != 2'd0) && !tx_down;
    assign tx_data  = buffer0[16*beat +: 16];
    assign tx_sof   = first;
    assign tx_eof   = last_beat;
    assign tx_odd   = last_beat && odd;

    wire beat_out = tx_valid && tx_ready;
    wire pop_if   = tx_valid && (beat == 2'd3 || last_beat);
    wire pop      = pop_if && tx_ready;

    always @(posedge clk) begin
        if (rst) begin
            state      <= S_IDLE;
            addr       <= 10'd0;
            words_left <= 8'd0;
            beats_left <= 10'd0;
            odd        <= 1'b0;
            first      <= 1'b0;
            beat       <= 2'd0;
            inflight   <= 2'd0;
            held       <= 2'd0;
            emit_done  <= 1'b0;
            emit_sent  <= 1'b0;
        end else begin
            emit_done <= 1'b0;
            emit_sent <= 1'b0;

            if (take)
                addr <= addr + 10'd1;

            inflight <= inflight + {1'b0, take} - {1'b0, ra_dv};

            case (state)
                S_IDLE: begin
                    if (emit_valid) begin
                        state      <= S_SEND;
                        addr       <= emit_start;
                        words_left <= emit_len[10:3] + {7'd0, emit_len[2:0] != 3'd0};
                        beats_left <= emit_len[10:1] + {9'd0, emit_len[0]};
                        odd        <= emit_len[0];
                        first      <= 1'b1;
                        beat       <= 2'd0;
                    end
                end

                S_SEND: begin
                    if (take)
                        words_left <= words_left - 8'd1;
                    if (beat_out) begin
                        first      <= 1'b0;
                        beats_left <= beats_left - 10'd1;
                        beat       <= pop ? 2'd0 : beat + 2'd1;
                    end
                    if (beat_out && last_beat) begin
                        state     <= S_IDLE;
                        emit_done <= 1'b1;
                        emit_sent <= 1'b1;
                    end else if (tx_down) begin
                        state <= S_DRAIN;
                    end
                end

                S_DRAIN: begin
                    if (inflight == 2'd0 && !ra_dv) begin
                        state     <= S_IDLE;
                        emit_done <= 1'b1;
                    end
                end

                default: state <= S_IDLE;
            endcase

            // buffer count
            if (state == S_SEND && !(tx_down && !beat_out))
                held <= held + {1'b0, ra_dv} - {1'b0, pop};
            else
                held <= 2'd0;
        end
    end

    // buffer data
    // Both next values of each buffer are formed ahead of tx_ready, which the
    // shell answers from tx_valid, so that the answer meets only the last mux.
    wire [63:0] popped0 = (held == 2'd2) ? buffer1 : ra_data;
    wire [63:0] kept0   = (ra_dv && held == 2'd0) ? ra_data : buffer0;
    wire [63:0] popped1 = (held == 2'd2) ? ra_data : buffer1;
    wire [63:0] kept1   = (ra_dv && held != 2'd0) ? ra_data : buffer1;

    always @(posedge clk) begin
        buffer0 <= pop ? popped0 : kept0;
        buffer1 <= pop ? popped1 : kept1;
    end

endmodule
