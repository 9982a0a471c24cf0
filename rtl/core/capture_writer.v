// ---------------------------------------------------------------------------
// capture_writer.v : alerted frames of four ports to the capture DMA
// ---------------------------------------------------------------------------
module capture_writer (
    input  wire         clk,
    input  wire         rst,

    // frames from the four release queues
    input  wire [3:0]   emit_valid,
    output wire [3:0]   emit_ready,
    input  wire [39:0]  emit_start,
    input  wire [43:0]  emit_len,
    input  wire [63:0]  emit_frame_no,
    input  wire [127:0] emit_ts,
    output reg  [3:0]   emit_done,

    // store port A of each port
    output wire [3:0]   ra_req,
    output wire [39:0]  ra_addr,
    input  wire [3:0]   ra_gnt,
    input  wire [287:0] ra_data,
    input  wire [3:0]   ra_dv,

    // capture stream
    output wire [63:0]  cap_data,
    output wire         cap_valid,
    output wire         cap_last,
    input  wire         cap_ready
);

    localparam [1:0] S_IDLE   = 2'd0;
    localparam [1:0] S_HEADER = 2'd1;
    localparam [1:0] S_DATA   = 2'd2;

    reg  [1:0]  state;
    reg  [1:0]  port;
    reg  [1:0]  last_port;
    reg  [9:0]  addr;
    reg  [7:0]  words_left;
    reg  [7:0]  out_left;
    reg  [63:0] header;
    reg  [1:0]  inflight;
    reg  [63:0] buffer0;
    reg  [63:0] buffer1;
    reg  [1:0]  held;

    // ------------------------------------------------------------------
    // round-robin choice at frame boundaries
    // ------------------------------------------------------------------
    reg  [1:0] pick;
    reg        found;
    reg  [1:0] index;
    integer    i;

    always @(*) begin
        pick  = last_port;
        found = 1'b0;
        for (i = 1; i <= 4; i = i + 1) begin
            index = last_port + i[1:0];
            if (!found && emit_valid[index]) begin
                found = 1'b1;
                pick  = index;
            end
        end
    end

    // The choice is registered. A queue holds emit_valid until it is
    // accepted, so the choice still stands in the next cycle.
    reg        chosen_ok;
    reg  [1:0] chosen;

    wire accept = (state == S_IDLE) && chosen_ok;

    always @(posedge clk) begin
        if (rst)
            chosen_ok <= 1'b0;
        else
            chosen_ok <= found && !accept;
        chosen <= pick;
    end

    assign emit_ready = accept ? (4'd1 << chosen) : 4'd0;

    // ------------------------------------------------------------------
    // store reads of the chosen port
    // ------------------------------------------------------------------
    wire want = (state != S_IDLE) && (words_left != 8'd0) && ((held + inflight) < 2'd2);

    assign ra_req  = want ? (4'd1 << port) : 4'd0;
    assign ra_addr = {4{addr}};

    wire        take = want && ra_gnt[port];
    wire        dv   = ra_dv[port];
    wire [63:0] word = ra_data[72*port +: 64];

    // ------------------------------------------------------------------
    // output: header word, then the frame words
    // ------------------------------------------------------------------
    assign cap_valid = (state == S_HEADER) || (state == S_DATA && held != 2'd0);
    assign cap_data  = (state == S_HEADER) ? header : buffer0;
    assign cap_last  = (state == S_DATA) && (out_left == 8'd1);

    wire out = cap_valid && cap_ready;
    wire pop = out && (state == S_DATA);

    wire [10:0] len = emit_len[11*chosen +: 11];

    always @(posedge clk) begin
        if (rst) begin
            state      <= S_IDLE;
            port       <= 2'd0;
            last_port  <= 2'd3;
            addr       <= 10'd0;
            words_left <= 8'd0;
            out_left   <= 8'd0;
            header     <= 64'd0;
            inflight   <= 2'd0;
            held       <= 2'd0;
            emit_done  <= 4'd0;
        end else begin
            emit_done <= 4'd0;

            if (take) begin
                addr       <= addr + 10'd1;
                words_left <= words_left - 8'd1;
            end
            inflight <= inflight + {1'b0, take} - {1'b0, dv};
            held     <= held + {1'b0, dv} - {1'b0, pop};

            case (state)
                S_IDLE: begin
                    if (accept) begin
                        state      <= S_HEADER;
                        port       <= chosen;
                        last_port  <= chosen;
                        addr       <= emit_start[10*chosen +: 10];
                        words_left <= len[10:3] + {7'd0, len[2:0] != 3'd0};
                        out_left   <= len[10:3] + {7'd0, len[2:0] != 3'd0};
                        header     <= {chosen, 3'd0, len, emit_frame_no[16*chosen +: 16],
                                       emit_ts[32*chosen +: 32]};
                    end
                end

                S_HEADER: begin
                    if (out)
                        state <= S_DATA;
                end

                S_DATA: begin
                    if (pop) begin
                        out_left <= out_left - 8'd1;
                        if (out_left == 8'd1) begin
                            state           <= S_IDLE;
                            emit_done[port] <= 1'b1;
                        end
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            buffer0 <= (held == 2'd2) ? buffer1 : word;
            if (held == 2'd2)
                buffer1 <= word;
        end else if (dv) begin
            if (held == 2'd0)
                buffer0 <= word;
            else
                buffer1 <= word;
        end
    end

endmodule
