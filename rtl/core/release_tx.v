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
    localparam [1:0] S_LAST  = 2'd3;

    reg  [1:0]  state;
    reg  [9:0]  addr;
    reg  [7:0]  words_left;
    reg  [9:0]  beats_left;
    reg         odd;
    reg         first;
    reg  [1:0]  beat;
    reg  [1:0]  inflight;
    reg         down;

    // two-word buffer
    reg  [63:0] buffer0;
    reg  [63:0] buffer1;
    reg  [1:0]  held;

    // output stage, one beat each: {sof, eof, odd, data}
    reg         out_valid;
    reg  [18:0] out_beat;
    reg         skid_valid;
    reg  [18:0] skid_beat;

    assign emit_ready = (state == S_IDLE);

    // ------------------------------------------------------------------
    // store reads, at most two words ahead
    // ------------------------------------------------------------------
    assign ra_req  = (state == S_SEND) && !down && (words_left != 8'd0) &&
                     ((held + inflight) < 2'd2);
    assign ra_addr = addr;

    wire granted = ra_req && ra_gnt;

    // ------------------------------------------------------------------
    // serializer
    // ------------------------------------------------------------------
    // Beats move on the registered room of the output stage and never on
    // tx_ready, because the shell forms tx_ready from tx_valid and the
    // round trip crosses the device.
    wire last_beat = (beats_left == 10'd1);
    wire room      = !skid_valid;
    wire push      = (state == S_SEND) && !down && (held != 2'd0) && room;
    wire pop       = push && (beat == 2'd3 || last_beat);

    wire [18:0] next_beat = {first, last_beat, last_beat && odd, buffer0[16*beat +: 16]};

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
            down       <= 1'b1;
        end else begin
            down <= tx_down;

            if (granted)
                addr <= addr + 10'd1;

            inflight <= inflight + {1'b0, granted} - {1'b0, ra_dv};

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
                    if (granted)
                        words_left <= words_left - 8'd1;
                    if (push) begin
                        first      <= 1'b0;
                        beats_left <= beats_left - 10'd1;
                        beat       <= pop ? 2'd0 : beat + 2'd1;
                    end
                    if (down)
                        state <= S_DRAIN;
                    else if (push && last_beat)
                        state <= S_LAST;
                end

                // last beat in the output stage, done when the port takes it
                S_LAST: begin
                    if (emit_done)
                        state <= S_IDLE;
                    else if (down)
                        state <= S_DRAIN;
                end

                S_DRAIN: begin
                    if (inflight == 2'd0 && !ra_dv)
                        state <= S_IDLE;
                end

                default: state <= S_IDLE;
            endcase

            // buffer count
            if (state == S_SEND && !down)
                held <= held + {1'b0, ra_dv} - {1'b0, pop};
            else
                held <= 2'd0;
        end
    end

    // buffer data
    always @(posedge clk) begin
        if (pop)
            buffer0 <= (held == 2'd2) ? buffer1 : ra_data;
        else if (ra_dv && held == 2'd0)
            buffer0 <= ra_data;

        if (ra_dv && (pop ? (held == 2'd2) : (held != 2'd0)))
            buffer1 <= ra_data;
    end

    // ------------------------------------------------------------------
    // output stage
    // ------------------------------------------------------------------
    // Only these registers and emit_done and emit_sent follow tx_ready. A
    // beat held here when tx_down rises is discarded, so that the port
    // never sees the rest of a frame it has flushed.
    wire sent     = out_valid && !tx_down && tx_ready;
    wire out_load = !out_valid || sent;

    always @(posedge clk) begin
        if (rst || tx_down) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_load)
                out_valid <= skid_valid || push;
            skid_valid <= skid_valid ? !out_load : (push && !out_load);
        end

        if (out_load)
            out_beat <= skid_valid ? skid_beat : next_beat;
        if (rst)
            out_beat[18:16] <= 3'd0;
        if (!skid_valid)
            skid_beat <= next_beat;
    end

    // tx_valid is not gated by tx_down, which comes from a register of the
    // shell that can sit far away. The port answers no tx_ready while down,
    // and the stage is cleared a cycle later.
    assign tx_valid = out_valid;
    assign tx_sof   = out_beat[18];
    assign tx_eof   = out_beat[17];
    assign tx_odd   = out_beat[16];
    assign tx_data  = out_beat[15:0];

    // ------------------------------------------------------------------
    // completion
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            emit_done <= 1'b0;
            emit_sent <= 1'b0;
        end else begin
            emit_sent <= sent && tx_eof;
            emit_done <= (sent && tx_eof) ||
                         (state == S_DRAIN && inflight == 2'd0 && !ra_dv);
        end
    end

endmodule
