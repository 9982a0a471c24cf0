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
    output wire                 fq_err
);

    // -----------------------------------------------------------------------
    // Frame ends wait here for the single write port
    // -----------------------------------------------------------------------

    reg  [3:0]  pending;
    reg  [15:0] pending_frame [0:3];
    reg  [10:0] pending_len [0:3];
    reg  [3:0]  pending_err;
    reg  [1:0]  turn;

    wire [1:0]  writer = pending[turn] ? turn :
                         pending[turn + 2'd1] ? turn + 2'd1 :
                         pending[turn + 2'd2] ? turn + 2'd2 : turn + 2'd3;
    wire        write  = |pending;

    integer p;
    always @(posedge clk) begin
        if (rst) begin
            pending  <= 4'd0;
            fe_count <= 64'd0;
            turn     <= 2'd0;
        end else begin
            if (write) begin
                pending[writer]            <= 1'b0;
                fe_count[16*writer +: 16]  <= pending_frame[writer] + 16'd1;
                turn                       <= writer + 2'd1;
            end
            for (p = 0; p < 4; p = p + 1) begin
                if (fe_valid[p]) begin
                    pending[p]       <= 1'b1;
                    pending_frame[p] <= fe_frame_no[16*p +: 16];
                    pending_len[p]   <= fe_len[11*p +: 11];
                    pending_err[p]   <= fe_err[p];
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Table: {port, frame[7:0]} -> {frame[13:8], err, len}
    // -----------------------------------------------------------------------

    reg  [2:0]  grant;
    reg         reading;
    reg  [5:0]  read_tag;
    wire [17:0] entry;

    // Port B only writes
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] unused_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // Round robin from the lane after the last one served
    reg  [2:0]  pick;
    reg         pick_valid;
    reg  [2:0]  candidate;
    integer l;
    always @(*) begin
        pick       = 3'd0;
        pick_valid = 1'b0;
        for (l = 7; l >= 0; l = l - 1) begin
            candidate = grant + 3'd1 + l[2:0];
            if (fq_req[candidate]) begin
                pick       = candidate;
                pick_valid = 1'b1;
            end
        end
    end

    wire        ask        = pick_valid & ~reading & ~(|fq_ack);
    wire [13:0] ask_frame  = fq_frame[16*pick +: 14];
    wire [1:0]  ask_port   = fq_port[2*pick +: 2];

    lane_ram #(.ADDR_BITS(10), .DATA_BITS(18)) table_ram (
        .clk     (clk),
        .a_en    (ask),
        .a_addr  ({ask_port, ask_frame[7:0]}),
        .a_q     (entry),
        .b_en    (write),
        .b_we    (write),
        .b_addr  ({writer, pending_frame[writer][7:0]}),
        .b_wdata ({pending_frame[writer][13:8], pending_err[writer], pending_len[writer]}),
        .b_q     (unused_q)
    );

    always @(posedge clk) begin
        if (rst) begin
            grant   <= 3'd0;
            reading <= 1'b0;
            fq_ack  <= 8'd0;
        end else begin
            reading <= ask;
            fq_ack  <= 8'd0;
            if (ask) begin
                grant    <= pick;
                read_tag <= ask_frame[13:8];
            end
            if (reading)
                fq_ack[grant] <= 1'b1;
        end
    end

    // A tag mismatch means the entry was reused, so the frame counts as cut
    reg [11:0] answer;
    reg        answer_stale;
    always @(posedge clk) begin
        if (reading) begin
            answer       <= entry[11:0];
            answer_stale <= (entry[17:12] != read_tag);
        end
    end

    assign fq_len = answer[10:0];
    assign fq_err = answer[11] | answer_stale;

endmodule
