// ---------------------------------------------------------------------------
// alert_collector.v : lane alerts and frame events to host records
// ---------------------------------------------------------------------------
module alert_collector #(
    parameter INLINE = 1,
    parameter LANES  = 8
) (
    input  wire                 clk,
    input  wire                 rst,

    // lane alerts
    input  wire [LANES-1:0]     al_valid,
    output reg  [LANES-1:0]     al_ready,
    input  wire [LANES*2-1:0]   al_port,
    input  wire [LANES*16-1:0]  al_frame_no,
    input  wire [LANES*9-1:0]   al_rule,
    input  wire [LANES*11-1:0]  al_pos,
    input  wire [LANES-1:0]     al_drop,
    input  wire [LANES*32-1:0]  al_ts,

    // frame events of the four release queues
    input  wire [3:0]           ev_valid,
    output reg  [3:0]           ev_ready,
    input  wire [75:0]          ev_data,

    // late bit lookup and alerted mark
    output wire [15:0]          look_frame_no,
    input  wire [3:0]           look_late,
    output reg  [3:0]           mark_valid,
    output reg  [15:0]          mark_frame_no,

    // abandoned frames of the release queues
    input  wire                 ab_valid,
    input  wire [1:0]           ab_port,
    input  wire [15:0]          ab_frame_no,
    input  wire [3:0]           horizon_seen,
    input  wire [63:0]          horizon_last,

    // record stream
    output wire [31:0]          up_data,
    output wire                 up_valid,
    output wire                 up_last,
    input  wire                 up_ready,

    // counter increments
    output reg  [3:0]           alert_inc,
    output reg                  lost_inc
);

    localparam SOURCES = LANES + 4;

    localparam [1:0] S_PICK = 2'd0;
    localparam [1:0] S_W0   = 2'd1;
    localparam [1:0] S_W1   = 2'd2;
    localparam [1:0] S_W2   = 2'd3;

    reg  [1:0]  state;

    // latched record
    reg         is_alert;
    reg  [1:0]  port;
    reg  [15:0] frame_no;
    reg  [8:0]  rule;
    reg  [10:0] pos;
    reg         drop;
    reg  [31:0] stamp;
    reg  [2:0]  code;
    reg         fits;

    // ------------------------------------------------------------------
    // Round robin over lanes, then event sources, one-hot. The sources
    // after the last one taken form the upper pool, so the choice is the
    // lowest request of that pool or else the lowest of all.
    // ------------------------------------------------------------------
    wire [SOURCES-1:0] request = {ev_valid, al_valid};

    reg  [SOURCES-1:0] above;
    wire [SOURCES-1:0] upper = request & above;
    wire [SOURCES-1:0] pool  = (upper != {SOURCES{1'b0}}) ? upper : request;
    wire               found = (request != {SOURCES{1'b0}});

    reg  [SOURCES-1:0] prefix;
    integer            i;

    always @(*) begin
        prefix[0] = 1'b0;
        for (i = 1; i < SOURCES; i = i + 1)
            prefix[i] = prefix[i-1] | pool[i-1];
    end

    // The choice is registered. A source never drops its request before
    // it is taken, and no take follows another within two cycles, so the
    // choice is fresh when the collector returns to the pick state.
    reg                chosen_ok;
    reg  [SOURCES-1:0] chosen;
    reg  [SOURCES-1:0] chosen_above;

    wire take = (state == S_PICK) && chosen_ok;

    always @(posedge clk) begin
        if (rst) begin
            chosen_ok <= 1'b0;
            above     <= {SOURCES{1'b0}};
        end else begin
            chosen_ok <= found && !take;
            if (take)
                above <= chosen_above;
        end
        chosen       <= pool & ~prefix;
        chosen_above <= prefix;
    end

    wire [LANES-1:0] chosen_lane  = chosen[LANES-1:0];
    wire [3:0]       chosen_event = chosen[LANES +: 4];
    wire             pick_alert   = (chosen_lane != {LANES{1'b0}});
    wire [1:0]       ev_index     = {chosen_event[3] | chosen_event[2],
                                     chosen_event[3] | chosen_event[1]};

    // chosen record, an AND-OR of the one-hot choice
    reg  [70:0] alert_in;
    reg  [18:0] event_in;
    integer     k;

    always @(*) begin
        alert_in = 71'd0;
        for (k = 0; k < LANES; k = k + 1)
            alert_in = alert_in | ({al_port[2*k +: 2], al_frame_no[16*k +: 16], al_rule[9*k +: 9],
                                    al_pos[11*k +: 11], al_drop[k], al_ts[32*k +: 32]} &
                                   {71{chosen_lane[k]}});
        event_in = 19'd0;
        for (k = 0; k < 4; k = k + 1)
            event_in = event_in | (ev_data[19*k +: 19] & {19{chosen_event[k]}});
    end

    always @(*) begin
        al_ready = take ? chosen_lane : {LANES{1'b0}};
        ev_ready = take ? chosen_event : 4'd0;
    end

    // ------------------------------------------------------------------
    // FIFO room decides between writing and losing the record
    // ------------------------------------------------------------------
    // Words held, counted from the put and not from the FIFO's level, so
    // that a word in the stage register below counts as written and the
    // test starts at a register.
    reg  [9:0] held;
    wire       room = pick_alert ? (held <= 10'd509) : (held <= 10'd510);

    reg        put;
    reg [32:0] put_data;

    assign look_frame_no = frame_no;

    // ------------------------------------------------------------------
    // Records of abandoned frames, dropped in S_W0
    // ------------------------------------------------------------------
    // The horizon moves two cycles after a grant and ab_valid stands in for
    // the cycle between, so a take in the grant cycle or later is caught
    // here. The queue voids a grant while the mark of an earlier take is in
    // flight.
    wire [15:0] horizon_port = horizon_last[16*port +: 16];
    wire [15:0] horizon_gap  = horizon_port - frame_no;
    wire [15:0] granted_gap  = ab_frame_no - frame_no;
    wire        behind       = (horizon_seen[port] && horizon_gap < 16'h8000) ||
                               (ab_valid && ab_port == port && granted_gap < 16'h8000);
    wire        keep         = !is_alert || !behind;

    always @(*) begin
        put      = 1'b0;
        put_data = 33'd0;
        case (state)
            S_W0: begin
                put = fits && keep;
                if (is_alert)
                    put_data = {1'b0, 8'h41, 8'd3, port, drop, 1'b0, 3'd0, rule};
                else
                    put_data = {1'b0, 8'h46, 8'd2, port, 10'd0, 1'b0, code};
            end
            S_W1: begin
                put      = 1'b1;
                put_data = is_alert ? {1'b0, frame_no, 5'd0, pos} : {1'b1, frame_no, 16'd0};
            end
            S_W2: begin
                put      = 1'b1;
                put_data = {1'b1, stamp};
            end
            default: ;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state      <= S_PICK;
            is_alert   <= 1'b0;
            port       <= 2'd0;
            frame_no   <= 16'd0;
            rule       <= 9'd0;
            pos        <= 11'd0;
            drop       <= 1'b0;
            stamp      <= 32'd0;
            code       <= 3'd0;
            fits       <= 1'b0;
            mark_valid <= 4'd0;
            alert_inc  <= 4'd0;
            lost_inc   <= 1'b0;
        end else begin
            mark_valid <= 4'd0;
            alert_inc  <= 4'd0;
            lost_inc   <= 1'b0;

            case (state)
                S_PICK: begin
                    if (take) begin
                        is_alert <= pick_alert;
                        if (pick_alert) begin
                            port     <= alert_in[70:69];
                            frame_no <= alert_in[68:53];
                            rule     <= alert_in[52:44];
                            pos      <= alert_in[43:33];
                            drop     <= (INLINE != 0) && alert_in[32];
                            stamp    <= alert_in[31:0];
                            mark_valid[alert_in[70:69]] <= 1'b1;
                        end else begin
                            port     <= ev_index;
                            frame_no <= event_in[15:0];
                            code     <= event_in[18:16];
                        end
                        // An alert without room still passes S_W0, where it
                        // is counted unless its frame was abandoned.
                        fits <= room;
                        if (room || pick_alert)
                            state <= S_W0;
                        else
                            lost_inc <= 1'b1;
                    end
                end
                S_W0: begin
                    alert_inc[port] <= is_alert && keep;
                    lost_inc        <= !fits && keep;
                    state           <= (fits && keep) ? S_W1 : S_PICK;
                end
                S_W1:    state <= is_alert ? S_W2 : S_PICK;
                default: state <= S_PICK;
            endcase
        end
    end

    always @(posedge clk) begin
        if (take && pick_alert)
            mark_frame_no <= alert_in[68:53];
    end

    // ------------------------------------------------------------------
    // Every word passes a stage register on its way to the FIFO. The
    // queues register the late bit of the frame looked up in S_W0, so it
    // is set in word 0 as that word leaves the stage in S_W1.
    // ------------------------------------------------------------------
    reg        stage_put;
    reg [32:0] stage_data;
    reg        stage_first;

    always @(posedge clk) begin
        if (rst) begin
            stage_put <= 1'b0;
            held      <= 10'd0;
        end else begin
            stage_put <= put;
            held      <= held + {9'd0, put} - {9'd0, up_valid && up_ready};
        end
        stage_data  <= put_data;
        stage_first <= (state == S_W0) && is_alert;
    end

    wire        late      = stage_first && look_late[port];
    wire [32:0] fifo_data = {stage_data[32:13], stage_data[12] | late, stage_data[11:0]};

    // ------------------------------------------------------------------
    // record FIFO
    // ------------------------------------------------------------------
    wire [32:0] out_data;

    alert_fifo fifo (
        .clk       (clk),
        .rst       (rst),
        .put       (stage_put),
        .put_data  (fifo_data),
        .out_data  (out_data),
        .out_valid (up_valid),
        .out_ready (up_ready)
    );

    assign up_data = out_data[31:0];
    assign up_last = out_data[32];

endmodule
