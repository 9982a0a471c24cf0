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

    // record stream
    output wire [31:0]          up_data,
    output wire                 up_valid,
    output wire                 up_last,
    input  wire                 up_ready,

    // counter increments
    output reg  [3:0]           alert_inc,
    output reg                  lost_inc
);

    // request vector padded to a power of two, so the rotation wraps freely
    localparam SOURCES = LANES + 4;
    localparam SEL_W   = $clog2(SOURCES);
    localparam SLOTS   = 1 << SEL_W;
    localparam LANE_W  = (LANES > 1) ? $clog2(LANES) : 1;

    localparam [1:0] S_PICK = 2'd0;
    localparam [1:0] S_W0   = 2'd1;
    localparam [1:0] S_W1   = 2'd2;
    localparam [1:0] S_W2   = 2'd3;

    reg  [1:0]  state;
    reg  [SEL_W-1:0] last;

    // latched record
    reg         is_alert;
    reg  [1:0]  port;
    reg  [15:0] frame_no;
    reg  [8:0]  rule;
    reg  [10:0] pos;
    reg         drop;
    reg  [31:0] stamp;
    reg  [2:0]  code;

    // ------------------------------------------------------------------
    // round-robin over lanes, then event sources
    // ------------------------------------------------------------------
    wire [SLOTS-1:0] request = {{(SLOTS - SOURCES){1'b0}}, ev_valid, al_valid};

    reg  [SEL_W-1:0] pick;
    reg              found;
    reg  [SEL_W-1:0] index;
    integer          i;

    always @(*) begin
        pick  = last;
        found = 1'b0;
        for (i = 1; i <= SLOTS; i = i + 1) begin
            index = last + i[SEL_W-1:0];
            if (!found && request[index]) begin
                found = 1'b1;
                pick  = index;
            end
        end
    end

    // The choice is registered. A source never drops its request before
    // it is taken, and a record takes at least three cycles, so the choice
    // is fresh when the collector returns to the pick state.
    reg              chosen_ok;
    reg  [SEL_W-1:0] chosen;

    wire take = (state == S_PICK) && chosen_ok;

    always @(posedge clk) begin
        if (rst)
            chosen_ok <= 1'b0;
        else
            chosen_ok <= found && !take;
        chosen <= pick;
    end

    wire pick_alert = (chosen < LANES[SEL_W-1:0]);
    wire [LANE_W-1:0] lane     = chosen[LANE_W-1:0];
    wire [1:0]        ev_index = chosen[1:0] - LANES[1:0];

    always @(*) begin
        al_ready = {LANES{1'b0}};
        ev_ready = 4'd0;
        if (take) begin
            if (pick_alert)
                al_ready[lane] = 1'b1;
            else
                ev_ready[ev_index] = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // FIFO room decides between writing and losing the record
    // ------------------------------------------------------------------
    wire [9:0] level;
    wire       room = pick_alert ? (level <= 10'd509) : (level <= 10'd510);

    reg        put;
    reg [32:0] put_data;

    assign look_frame_no = frame_no;

    wire late = look_late[port];

    always @(*) begin
        put      = 1'b0;
        put_data = 33'd0;
        case (state)
            S_W0: begin
                put = 1'b1;
                if (is_alert)
                    put_data = {1'b0, 8'h41, 8'd3, port, drop, late, 3'd0, rule};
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
            last       <= SOURCES[SEL_W-1:0] - 1'b1;
            is_alert   <= 1'b0;
            port       <= 2'd0;
            frame_no   <= 16'd0;
            rule       <= 9'd0;
            pos        <= 11'd0;
            drop       <= 1'b0;
            stamp      <= 32'd0;
            code       <= 3'd0;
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
                        last     <= chosen;
                        is_alert <= pick_alert;
                        if (pick_alert) begin
                            port     <= al_port[2*lane +: 2];
                            frame_no <= al_frame_no[16*lane +: 16];
                            rule     <= al_rule[9*lane +: 9];
                            pos      <= al_pos[11*lane +: 11];
                            drop     <= (INLINE != 0) && al_drop[lane];
                            stamp    <= al_ts[32*lane +: 32];
                            mark_valid[al_port[2*lane +: 2]] <= 1'b1;
                            alert_inc[al_port[2*lane +: 2]]  <= 1'b1;
                        end else begin
                            port     <= ev_index;
                            frame_no <= ev_data[19*ev_index +: 16];
                            code     <= ev_data[19*ev_index + 16 +: 3];
                        end
                        if (room)
                            state <= S_W0;
                        else
                            lost_inc <= 1'b1;
                    end
                end
                S_W0:    state <= S_W1;
                S_W1:    state <= is_alert ? S_W2 : S_PICK;
                default: state <= S_PICK;
            endcase
        end
    end

    always @(posedge clk) begin
        if (take && pick_alert)
            mark_frame_no <= al_frame_no[16*lane +: 16];
    end

    // ------------------------------------------------------------------
    // record FIFO
    // ------------------------------------------------------------------
    wire [32:0] out_data;

    alert_fifo fifo (
        .clk       (clk),
        .rst       (rst),
        .put       (put),
        .put_data  (put_data),
        .level     (level),
        .out_data  (out_data),
        .out_valid (up_valid),
        .out_ready (up_ready)
    );

    assign up_data = out_data[31:0];
    assign up_last = out_data[32];

endmodule
