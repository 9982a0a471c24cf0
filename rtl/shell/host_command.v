// ---------------------------------------------------------------------------
// host_command.v : host message parser, access engine and replies
// ---------------------------------------------------------------------------
module host_command (
    input             clk,
    input             rst,

    input             in_valid,
    input      [7:0]  in_byte,
    output            in_ready,

    output            out_valid,
    output     [7:0]  out_byte,
    input             out_ready,

    input             record_valid,
    input      [7:0]  record_byte,
    input             record_last,
    output            record_ready,

    input             capture_valid,
    input      [7:0]  capture_byte,
    input             capture_last,
    output            capture_ready,

    output reg [15:0] address,
    output reg [31:0] write_data,
    output            local_write,
    input      [31:0] local_data,

    output            remote_start,
    output            remote_write,
    input             remote_done,
    input             remote_failed,
    input      [31:0] remote_data,

    output            bad_type,
    output            failed
);

    localparam [7:0] MSG_WRITE = 8'h57,
                     MSG_READ  = 8'h52,
                     MSG_BURST = 8'h42,
                     MSG_DATA  = 8'h72;

    localparam [2:0] TYPE   = 3'd0,
                     FIELDS = 3'd1,
                     BURST  = 3'd2,
                     ACCESS = 3'd3,
                     WAIT   = 3'd4,
                     REPLY  = 3'd5;

    reg  [2:0]  state;
    reg  [7:0]  kind;
    reg  [2:0]  needed;
    reg  [39:0] field;
    reg  [15:0] remaining;
    reg  [31:0] read_data;

    reg  [55:0] reply;
    reg  [2:0]  reply_count;

    wire take       = in_valid && in_ready;
    wire is_local   = (address[15:8] == 8'h00);
    wire is_read    = (kind == MSG_READ);

    assign in_ready     = (state == TYPE) || (state == FIELDS) || (state == BURST);
    assign bad_type     = take && (state == TYPE) &&
                          (in_byte != MSG_WRITE) && (in_byte != MSG_READ) && (in_byte != MSG_BURST);
    assign local_write  = (state == ACCESS) && is_local && !is_read;
    assign remote_start = (state == ACCESS) && !is_local;
    assign remote_write = !is_read;
    assign failed       = (state == WAIT) && remote_done && remote_failed;

    // ------------------------------------------------------------------
    // parser and access sequence
    // ------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= TYPE;
            kind         <= 8'h00;
            needed       <= 3'd0;
            field        <= 40'h0;
            remaining    <= 16'h0000;
            address      <= 16'h0000;
            write_data   <= 32'h0;
            read_data    <= 32'h0;
        end else begin
            case (state)
                TYPE: begin
                    if (take) begin
                        kind <= in_byte;
                        case (in_byte)
                            MSG_WRITE: begin needed <= 3'd6; state <= FIELDS; end
                            MSG_READ:  begin needed <= 3'd2; state <= FIELDS; end
                            MSG_BURST: begin needed <= 3'd4; state <= FIELDS; end
                            default:   ;
                        endcase
                    end
                end

                FIELDS: begin
                    if (take) begin
                        field  <= {field[31:0], in_byte};
                        needed <= needed - 1'b1;
                        if (needed == 3'd1) begin
                            case (kind)
                                MSG_WRITE: begin
                                    address    <= field[39:24];
                                    write_data <= {field[23:0], in_byte};
                                    state      <= ACCESS;
                                end
                                MSG_READ: begin
                                    address <= {field[7:0], in_byte};
                                    state   <= ACCESS;
                                end
                                default: begin
                                    address   <= field[23:8];
                                    remaining <= {field[7:0], in_byte};
                                    needed    <= 3'd4;
                                    state     <= ({field[7:0], in_byte} == 16'h0000) ? TYPE : BURST;
                                end
                            endcase
                        end
                    end
                end

                BURST: begin
                    if (take) begin
                        write_data <= {write_data[23:0], in_byte};
                        needed     <= needed - 1'b1;
                        if (needed == 3'd1) begin
                            remaining <= remaining - 1'b1;
                            state     <= ACCESS;
                        end
                    end
                end

                ACCESS: begin
                    if (is_local) begin
                        read_data <= local_data;
                        state     <= is_read ? REPLY : TYPE;
                    end else begin
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (remote_done) begin
                        read_data <= remote_data;
                        if (is_read)
                            state <= REPLY;
                        else if (kind == MSG_BURST && remaining != 16'h0000)
                            state <= BURST;
                        else
                            state <= TYPE;
                    end
                end

                default: begin
                    if (reply_count == 3'd0)
                        state <= TYPE;
                end
            endcase

            if (state == ACCESS && is_local && kind == MSG_BURST && remaining != 16'h0000) begin
                state  <= BURST;
                needed <= 3'd4;
            end
            if (state == WAIT && remote_done && kind == MSG_BURST)
                needed <= 3'd4;
        end
    end

    // ------------------------------------------------------------------
    // read reply, type, address and data
    // ------------------------------------------------------------------
    wire reply_load = (state == REPLY) && (reply_count == 3'd0);
    wire reply_take;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reply       <= 56'h0;
            reply_count <= 3'd0;
        end else if (reply_load) begin
            reply       <= {MSG_DATA, address, read_data};
            reply_count <= 3'd7;
        end else if (reply_take) begin
            reply       <= {reply[47:0], 8'h00};
            reply_count <= reply_count - 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // message arbiter, a message is never interleaved with another
    // ------------------------------------------------------------------
    // Replies, records and captured frames take turns in that order when
    // more than one waits.
    localparam [1:0] FREE     = 2'd0,
                     REPLIES  = 2'd1,
                     RECORDS  = 2'd2,
                     CAPTURES = 2'd3;

    reg [1:0] owner;
    reg [1:0] last_source;

    wire reply_valid = (reply_count != 3'd0) && !reply_load;
    wire reply_last  = (reply_count == 3'd1);

    reg  [1:0] pick;

    always @(*) begin
        pick = FREE;
        case (last_source)
            REPLIES:  pick = record_valid ? RECORDS : capture_valid ? CAPTURES :
                             reply_valid ? REPLIES : FREE;
            RECORDS:  pick = capture_valid ? CAPTURES : reply_valid ? REPLIES :
                             record_valid ? RECORDS : FREE;
            default:  pick = reply_valid ? REPLIES : record_valid ? RECORDS :
                             capture_valid ? CAPTURES : FREE;
        endcase
    end

    wire [1:0] source      = (owner == FREE) ? pick : owner;
    wire       use_reply   = (source == REPLIES);
    wire       use_record  = (source == RECORDS);
    wire       use_capture = (source == CAPTURES);
    wire       source_last = use_reply ? reply_last : use_record ? record_last : capture_last;

    assign out_valid     = (use_reply && reply_valid) || (use_record && record_valid) ||
                           (use_capture && capture_valid);
    assign out_byte      = use_reply ? reply[55:48] : use_record ? record_byte : capture_byte;
    assign reply_take    = use_reply && reply_valid && out_ready;
    assign record_ready  = use_record && out_ready;
    assign capture_ready = use_capture && out_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            owner       <= FREE;
            last_source <= CAPTURES;
        end else if (out_valid && out_ready) begin
            owner       <= source_last ? FREE : source;
            last_source <= source;
        end
    end

endmodule
