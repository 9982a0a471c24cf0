// ---------------------------------------------------------------------------
// lane_frame_end.v : frame-end table shared by the lanes
// ---------------------------------------------------------------------------

module lane_frame_end (
    input  wire                 clk,
    input  wire                 rst,

    // Frame ends of the four ports
    input  wire [3:0]           fe_valid,
    input  wire [63:0]          fe_frame_no,
    input  wire [43:0]          fe_len,
    input  wire [3:0]           fe_err,

    // Frames ended per port, written to the table
    output reg  [63:0]          fe_count,

    // Lookups
    input  wire [7:0]           fq_req,
    input  wire [15:0]          fq_port,
    input  wire [127:0]         fq_frame,
    output reg  [7:0]           fq_ack,
    output wire [10:0]          fq_len,
    output wire                 fq_err,
    // The frame had not ended when its entry was read (the answer is void)
    output wire                 fq_open
);

    // -----------------------------------------------------------------------
    // Frame ends wait here for the single write port
    // -----------------------------------------------------------------------

    // Each port keeps its next count beside the waiting entry, so the count
    // of the port written needs no adder and no port select.
    reg  [3:0]  pending;
    reg  [15:0] pending_frame [0:3];
    reg  [15:0] pending_count [0:3];
    reg  [10:0] pending_len [0:3];
    reg  [3:0]  pending_err;
    reg  [3:0]  after;

    // Round robin from the port after the last one written
    wire [3:0]  upper   = pending & after;
    wire [3:0]  pool    = (upper != 4'd0) ? upper : pending;
    wire [3:0]  below   = {pool[2:0] | {pool[1:0], 1'b0} | {pool[0], 2'b00}, 1'b0};
    wire [3:0]  writer  = pool & ~below;

    // The write is registered, and the count moves with it, so that a lane
    // that sees the count always finds the entry written.
    reg         write;
    reg  [3:0]  write_port;
    reg  [9:0]  write_addr;
    reg  [17:0] write_data;
    reg  [15:0] write_count;

    // Entry of the port picked
    reg  [15:0] write_frame;
    reg  [15:0] write_next;
    reg  [10:0] write_len;
    reg         write_err;

    integer w;
    always @(*) begin
        write_frame = 16'd0;
        write_next  = 16'd0;
        write_len   = 11'd0;
        write_err   = 1'b0;
        for (w = 0; w < 4; w = w + 1) begin
            if (writer[w]) begin
                write_frame = write_frame | pending_frame[w];
                write_next  = write_next | pending_count[w];
                write_len   = write_len | pending_len[w];
                write_err   = write_err | pending_err[w];
            end
        end
    end

    integer p;
    always @(posedge clk) begin
        if (rst) begin
            pending  <= 4'd0;
            after    <= 4'd0;
            write    <= 1'b0;
            fe_count <= 64'd0;
        end else begin
            write      <= (pending != 4'd0);
            write_port <= writer;
            if (pending != 4'd0)
                after <= below;
            for (p = 0; p < 4; p = p + 1) begin
                if (writer[p])
                    pending[p] <= 1'b0;
                if (fe_valid[p]) begin
                    pending[p]       <= 1'b1;
                    pending_frame[p] <= fe_frame_no[16*p +: 16];
                    pending_count[p] <= fe_frame_no[16*p +: 16] + 16'd1;
                    pending_len[p]   <= fe_len[11*p +: 11];
                    pending_err[p]   <= fe_err[p];
                end
                if (write & write_port[p])
                    fe_count[16*p +: 16] <= write_count;
            end
        end
        write_addr  <= {writer[3] | writer[2], writer[3] | writer[1], write_frame[7:0]};
        write_data  <= {write_frame[13:8], write_err, write_len};
        write_count <= write_next;
    end

    // -----------------------------------------------------------------------
    // Table: {port, frame[7:0]} -> {frame[13:8], err, len}
    // -----------------------------------------------------------------------

    // Lookups go through three registered stages: the round-robin pick, the
    // address of the lane picked, and the read. A lane is not picked again
    // until its acknowledge, which comes with the answer.
    reg  [7:0]  picked;
    reg  [7:0]  open;
    reg  [7:0]  above;
    reg         ask;
    reg  [7:0]  asked;
    reg  [9:0]  ask_addr;
    reg  [5:0]  ask_tag;
    reg         reading;
    reg  [7:0]  reader;
    reg  [5:0]  read_tag;
    wire [17:0] entry;

    // Port B only writes
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] unused_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // x - 1 clears the lowest set bit of x and sets every bit below it
    wire [7:0]  waiting      = fq_req & ~open;
    wire [7:0]  top          = waiting & above;
    wire [7:0]  top_less     = top - 8'd1;
    wire [7:0]  waiting_less = waiting - 8'd1;
    wire        use_top      = (top != 8'd0);
    wire [7:0]  pick         = use_top ? (top & ~top_less) : (waiting & ~waiting_less);
    reg  [9:0]  pick_addr;
    reg  [5:0]  pick_tag;
    reg  [15:0] pick_frame;

    integer l;
    always @(*) begin
        pick_addr  = 10'd0;
        pick_tag   = 6'd0;
        pick_frame = 16'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (picked[l]) begin
                pick_addr  = pick_addr | {fq_port[2*l +: 2], fq_frame[16*l +: 8]};
                pick_tag   = pick_tag | fq_frame[16*l + 8 +: 6];
                pick_frame = pick_frame | fq_frame[16*l +: 16];
            end
        end
    end

    // Frames ended on the picked port, less the frame asked for. The count
    // moves with the table write, so a frame below the count at the ask has
    // its entry written before the read; a frame at or above it has not
    // ended, and its answer is void. A lane may therefore ask before it knows
    // that the frame has ended.
    wire [15:0] pick_count = fe_count[16*pick_addr[9:8] +: 16];
    reg  [15:0] ask_gap;
    reg         read_open;

    lane_ram #(.ADDR_BITS(10), .DATA_BITS(18)) table_ram (
        .clk     (clk),
        .a_en    (ask),
        .a_addr  (ask_addr),
        .a_q     (entry),
        .b_en    (write),
        .b_we    (write),
        .b_addr  (write_addr),
        .b_wdata (write_data),
        .b_q     (unused_q)
    );

    always @(posedge clk) begin
        if (rst) begin
            picked  <= 8'd0;
            open    <= 8'd0;
            above   <= 8'd0;
            ask     <= 1'b0;
            reading <= 1'b0;
            fq_ack  <= 8'd0;
        end else begin
            picked  <= pick;
            if (waiting != 8'd0)
                above <= use_top ? ~(top ^ top_less) : ~(waiting ^ waiting_less);
            open    <= (open | pick) & ~fq_ack;
            ask     <= (picked != 8'd0);
            asked   <= picked;
            reading <= ask;
            reader  <= asked;
            fq_ack  <= reading ? reader : 8'd0;
        end
        ask_addr  <= pick_addr;
        ask_tag   <= pick_tag;
        ask_gap   <= pick_count - pick_frame;
        read_tag  <= ask_tag;
        read_open <= (ask_gap == 16'd0) | ask_gap[15];
    end

    // A tag mismatch means the entry was reused, so the frame counts as cut
    reg [11:0] answer;
    reg        answer_stale;
    reg        answer_open;
    always @(posedge clk) begin
        if (reading) begin
            answer       <= entry[11:0];
            answer_stale <= (entry[17:12] != read_tag);
            answer_open  <= read_open;
        end
    end

    assign fq_open = answer_open;

    assign fq_len = answer[10:0];
    assign fq_err = answer[11] | answer_stale;

endmodule
