// ---------------------------------------------------------------------------
// lane_skip.v : DFA verifier lane, hit records and skip decisions
// ---------------------------------------------------------------------------

module lane_skip (
    input  wire        clk,
    input  wire        rst,

    // Job
    input  wire        start,
    input  wire [1:0]  job_port,
    // A port keeps the records of 64 frames
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] job_frame_no,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [5:0]  job_group,
    input  wire [5:0]  job_longest,
    input  wire [10:0] job_depth,
    input  wire        job_noskip,
    input  wire [10:0] payload_off,
    input  wire [10:0] payload_len,

    // Frame end and the distance to the newest frame end of the port
    input  wire        ended,
    input  wire [10:0] end_len,
    input  wire        ends_valid,
    input  wire [15:0] ends_past,

    // Hit records of the port, two a read
    output reg  [9:0]  hq_addr,
    output reg  [1:0]  hq_port,
    input  wire        hq_take,
    input  wire [35:0] hq_data,

    // Decisions for the retired count
    input  wire        query,
    input  wire [11:0] count,
    output reg         done,
    output reg         skip,
    output reg  [11:0] target,
    output reg  [11:0] check_from
);

    localparam [11:0] NEVER = 12'hFFF;

    // A stretch shorter than this is walked, because a skip costs the lane
    // about as many cycles to restart its fetch
    localparam [11:0] SKIP_MIN = 12'd32;
    localparam [5:0]  ALL_GROUPS = 6'd63;

    reg  [5:0]  group;
    reg  [5:0]  reach;
    reg  [10:0] depth;
    reg         starting;
    reg  [2:0]  pair;
    reg  [1:0]  age;
    reg         records_done;
    reg         overflow;
    reg  [10:0] overflow_pos;
    reg         unsafe;

    // Payload length once the frame has ended
    reg  [11:0] length;
    reg         length_known;
    wire [11:0] frame_left = (end_len > payload_off) ? {1'b0, end_len - payload_off} : 12'd0;

    always @(posedge clk) begin
        length       <= (frame_left < {1'b0, payload_len}) ? frame_left : {1'b0, payload_len};
        length_known <= ended & ~start;
    end

    // -----------------------------------------------------------------------
    // Record reads
    // -----------------------------------------------------------------------

    // Hit positions of the group, oldest first
    reg  [10:0] hit [0:3];
    reg  [2:0]  hits;

    // The data of a read belongs to the address held three cycles before it,
    // so the address must have been stable that long. The records are
    // sorted into registers first and taken in the next cycle, which is
    // still five cycles before the lane's next turn.
    wire [5:0]  group0 = hq_data[16:11];
    wire [5:0]  group1 = hq_data[34:29];
    reg         arrived;
    reg         marker0;
    reg         marker1;
    reg         ours0;
    reg         ours1;
    reg         mark_over;
    reg  [10:0] pos0;
    reg  [10:0] pos1;
    reg  [10:0] over_pos;

    always @(posedge clk) begin
        arrived   <= hq_take & (age == 2'd3) & ~start;
        marker0   <= hq_data[17];
        marker1   <= hq_data[35];
        ours0     <= ~hq_data[17] & ((group0 == group) | (group0 == ALL_GROUPS));
        ours1     <= ~hq_data[17] & ~hq_data[35] & ((group1 == group) | (group1 == ALL_GROUPS));
        mark_over <= hq_data[17] ? (hq_data[10:0] != 11'h7FF) :
                     (hq_data[35] & (hq_data[28:18] != 11'h7FF));
        over_pos  <= hq_data[17] ? hq_data[10:0] : hq_data[28:18];
        pos0      <= hq_data[10:0];
        pos1      <= hq_data[28:18];
    end

    // Records are used only after the frame end, when every record of the
    // frame is written
    wire        take = arrived & length_known & ~records_done & ~unsafe & (hits <= 3'd2);
    wire        popping;
    // A push never finds four entries, so two bits index the free entry
    wire [1:0]  back    = hits[1:0] - {1'b0, popping};

    // A port keeps the records of its last 64 frames. A job more than 48
    // frame ends behind its port stops using them before they can be
    // overwritten, and walks every byte from then on.
    reg         noskip;
    reg         behind;

    always @(posedge clk) begin
        if (start) begin
            noskip <= job_noskip;
            behind <= 1'b0;
        end else if (ends_valid & ~ends_past[15] & (ends_past >= 16'd48))
            behind <= 1'b1;
    end

    always @(*)
        unsafe = noskip | behind;

    integer k;
    always @(posedge clk) begin
        if (start) begin
            group        <= job_group;
            reach        <= (job_longest == 6'd0) ? 6'd0 : job_longest - 6'd1;
            depth        <= job_depth;
            hq_port      <= job_port;
            hq_addr      <= {1'b0, job_frame_no[5:0], 3'd0};
            pair         <= 3'd0;
            age          <= 2'd0;
            records_done <= 1'b0;
            overflow     <= 1'b0;
            hits         <= 3'd0;
        end else begin
            if (age != 2'd3)
                age <= age + 2'd1;
            if (take) begin
                pair    <= pair + 3'd1;
                hq_addr <= {hq_addr[9:3], pair + 3'd1};
                age     <= 2'd0;
                if ((marker0 | marker1) | (pair == 3'd7))
                    records_done <= 1'b1;
                if (mark_over) begin
                    overflow     <= 1'b1;
                    overflow_pos <= over_pos;
                end
            end

            // Queue: a pop shifts, pushes fill behind
            for (k = 0; k < 4; k = k + 1) begin
                if (popping)
                    hit[k] <= (k < 3) ? hit[k + 1] : hit[k];
            end
            if (take & ours0 & ours1) begin
                hit[back]        <= pos0;
                hit[back + 2'd1] <= pos1;
            end else if (take & ours0)
                hit[back] <= pos0;
            else if (take & ours1)
                hit[back] <= pos1;
            hits <= hits - {2'd0, popping} + {2'd0, take & ours0} + {2'd0, take & ours1};
        end
    end

    // -----------------------------------------------------------------------
    // Decisions
    // -----------------------------------------------------------------------

    // The walk must cover L - 1 bytes before and up to each hit of the group,
    // everything from L - 1 bytes before an overflow mark, and the last L - 1
    // bytes of the payload. rest is where the cover runs to the end.
    reg  [11:0] rest;
    wire [11:0] length_less = (length > {6'd0, reach}) ? length - {6'd0, reach} : 12'd0;
    wire [11:0] overflow_less = ({1'b0, overflow_pos} > {6'd0, reach}) ?
                                {1'b0, overflow_pos} - {6'd0, reach} : 12'd0;

    // rest follows the length and the records two cycles late, so a decision
    // waits until no record has been taken in the cycle before
    reg         rest_ok;

    always @(posedge clk) begin
        rest    <= (overflow & (overflow_less < length_less)) ? overflow_less : length_less;
        rest_ok <= length_known & ~take & ~start;
    end

    // The descriptor's length bounds the payload, so no skip can start within
    // SKIP_MIN bytes of its tail. Such a decision needs neither the frame end
    // nor the records, and a payload that is short for its depth needs none.
    wire [11:0] bound     = ({1'b0, payload_len} > {6'd0, reach}) ?
                            {1'b0, payload_len} - {6'd0, reach} : 12'd0;
    wire        near_tail = (count + SKIP_MIN > bound);
    wire        short     = ({1'b0, depth} + SKIP_MIN > bound);

    localparam D_IDLE = 2'd0, D_SCAN = 2'd1, D_PICK = 2'd2, D_DONE = 2'd3;
    reg  [1:0]  decide;
    reg  [11:0] window;
    reg  [11:0] window_end;
    wire [11:0] head      = {1'b0, hit[0]};
    wire        head_live = (hits != 3'd0);
    wire [11:0] head_less = (head > {6'd0, reach}) ? head - {6'd0, reach} : 12'd0;
    wire        passed    = head_live & (head < count);

    assign popping = (decide == D_SCAN) & passed;

    always @(posedge clk) begin
        done     <= 1'b0;
        starting <= start;
        if (rst | start) begin
            decide     <= D_IDLE;
            check_from <= NEVER;
        end else begin
            if (starting)
                check_from <= (noskip | short) ? NEVER : {1'b0, depth};
            case (decide)
                D_IDLE:
                    if (query)
                        decide <= D_SCAN;
                // Hits before the count are dropped one a cycle. The first hit
                // at or after it, or the end of the records, decides.
                D_SCAN:
                    if (unsafe | near_tail) begin
                        window     <= 12'd0;
                        window_end <= NEVER;
                        decide     <= D_PICK;
                    end else if (rest_ok & ~passed & (head_live | records_done)) begin
                        window     <= (head_live & (head_less < rest)) ? head_less : rest;
                        window_end <= head_live ? head + 12'd1 : NEVER;
                        decide     <= D_PICK;
                    end
                D_PICK: begin
                    done       <= 1'b1;
                    skip       <= (count + SKIP_MIN <= window);
                    target     <= window;
                    check_from <= (((count < window) ? window : count) < rest) ? window_end :
                                  NEVER;
                    decide     <= D_DONE;
                end
                default:
                    decide <= D_IDLE;
            endcase
        end
    end

endmodule
