// ---------------------------------------------------------------------------
// tb_alert_abandon.v : alert records of abandoned frames
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_alert_abandon;

    localparam LANES = 8;

    localparam [1:0]  PORT  = 2'd2;
    localparam [15:0] FRAME = 16'h1234;

    localparam TARGET_LANE  = 2;
    localparam TRAILER_LANE = 6;
    localparam [8:0] TARGET_RULE  = 9'h0A1;
    localparam [8:0] TRAILER_RULE = 9'h1B6;

    // kinds of target record
    localparam SAME        = 0;
    localparam OLDER       = 1;
    localparam FAR_OLDER   = 2;
    localparam NEWER       = 3;
    localparam FAR_NEWER   = 4;
    localparam OTHER_PORT  = 5;
    localparam OTHER_OLDER = 6;
    localparam CONTROL     = 7;
    localparam KINDS       = 8;

    // expected outcome of a target record
    localparam PASSES  = 0;
    localparam DROPPED = 1;
    localparam EITHER  = 2;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg [31:0] ticks = 0;
    always @(posedge clk) ticks <= ticks + 1;

    integer errors = 0;

    reg  [LANES-1:0]    al_valid = {LANES{1'b0}};
    wire [LANES-1:0]    al_ready;
    reg  [LANES*2-1:0]  al_port = 0;
    reg  [LANES*16-1:0] al_frame_no = 0;
    reg  [LANES*9-1:0]  al_rule = 0;
    reg  [LANES*11-1:0] al_pos = 0;
    reg  [LANES-1:0]    al_drop = 0;
    reg  [LANES*32-1:0] al_ts = 0;
    reg  [3:0]          ev_valid = 4'd0;
    wire [3:0]          ev_ready;
    reg  [75:0]         ev_data = 76'd0;
    wire [15:0]         look_frame_no;
    wire [3:0]          mark_valid;
    wire [15:0]         mark_frame_no;
    wire [31:0]         up_data;
    wire                up_valid;
    wire                up_last;
    wire [3:0]          alert_inc;
    wire                lost_inc;

    reg                 ab_valid = 1'b0;
    reg  [1:0]          ab_port = PORT;
    reg  [15:0]         ab_frame_no = FRAME;
    wire [3:0]          horizon_seen;
    wire [63:0]         horizon_last;

    abandon_horizon horizon (
        .clk (clk), .rst (rst),
        .ab_valid (ab_valid), .ab_port (ab_port), .ab_frame_no (ab_frame_no),
        .fe_valid (4'd0), .fe_frame_no (64'd0),
        .ab_seen (horizon_seen), .ab_last (horizon_last)
    );

    alert_collector #(.INLINE (1), .LANES (LANES)) dut (
        .clk (clk), .rst (rst),
        .al_valid (al_valid), .al_ready (al_ready), .al_port (al_port),
        .al_frame_no (al_frame_no), .al_rule (al_rule), .al_pos (al_pos),
        .al_drop (al_drop), .al_ts (al_ts),
        .ev_valid (ev_valid), .ev_ready (ev_ready), .ev_data (ev_data),
        .look_frame_no (look_frame_no), .look_late (4'd0),
        .mark_valid (mark_valid), .mark_frame_no (mark_frame_no),
        .ab_valid (ab_valid), .ab_port (ab_port), .ab_frame_no (ab_frame_no),
        .horizon_seen (horizon_seen), .horizon_last (horizon_last),
        .up_data (up_data), .up_valid (up_valid), .up_last (up_last), .up_ready (1'b1),
        .alert_inc (alert_inc), .lost_inc (lost_inc)
    );

    // ------------------------------------------------------------------
    // sources, each offered in one planned cycle (ticks) and held until taken
    // ------------------------------------------------------------------
    integer abandon_at = -1;
    integer target_at  = -1;
    integer trailer_at = -1;
    integer event_at   = -1;

    integer target_taken  = -1;
    integer trailer_taken = -1;
    integer event_taken   = -1;

    always @(posedge clk) begin
        if (al_valid[TARGET_LANE] && al_ready[TARGET_LANE])
            target_taken = ticks;
        if (al_valid[TRAILER_LANE] && al_ready[TRAILER_LANE])
            trailer_taken = ticks;
        if (ev_valid[PORT] && ev_ready[PORT])
            event_taken = ticks;

        if (rst) begin
            al_valid <= {LANES{1'b0}};
            ev_valid <= 4'd0;
            ab_valid <= 1'b0;
        end else begin
            al_valid[TARGET_LANE]  <= (al_valid[TARGET_LANE] && !al_ready[TARGET_LANE]) ||
                                      (target_at >= 0 && ticks + 1 == target_at);
            al_valid[TRAILER_LANE] <= (al_valid[TRAILER_LANE] && !al_ready[TRAILER_LANE]) ||
                                      (trailer_at >= 0 && ticks + 1 == trailer_at);
            ev_valid[PORT]         <= (ev_valid[PORT] && !ev_ready[PORT]) ||
                                      (event_at >= 0 && ticks + 1 == event_at);
            ab_valid               <= abandon_at >= 0 && ticks + 1 == abandon_at;
        end
    end

    // ------------------------------------------------------------------
    // record monitor
    // ------------------------------------------------------------------
    integer    words = 0;
    reg [31:0] w0;
    reg [31:0] w1;
    integer    target_seen  = 0;
    integer    trailer_seen = 0;
    integer    event_seen   = 0;
    integer    other_seen   = 0;
    integer    lost_seen    = 0;
    integer    received [0:3];
    integer    counted  [0:3];
    integer    p;

    reg [1:0]  target_port;
    reg [15:0] target_frame;
    reg [1:0]  trailer_port;
    reg [15:0] trailer_frame;

    task clear_monitor;
        begin
            target_seen  = 0;
            trailer_seen = 0;
            event_seen   = 0;
            other_seen   = 0;
            lost_seen    = 0;
            words        = 0;
            for (p = 0; p < 4; p = p + 1) begin
                received[p] = 0;
                counted[p]  = 0;
            end
        end
    endtask

    initial clear_monitor;

    always @(posedge clk) begin
        if (lost_inc) lost_seen = lost_seen + 1;
        for (p = 0; p < 4; p = p + 1)
            if (alert_inc[p]) counted[p] = counted[p] + 1;

        if (up_valid) begin
            if (words == 0) w0 = up_data;
            if (words == 1) w1 = up_data;
            words = words + 1;
            if (up_last) begin
                if (words != w0[23:16] || (w0[31:24] != 8'h41 && w0[31:24] != 8'h46)) begin
                    $display("FAIL %0t: record of %0d words, header %h", $time, words, w0);
                    errors = errors + 1;
                end else if (w0[31:24] == 8'h41) begin
                    received[w0[15:14]] = received[w0[15:14]] + 1;
                    if (w0[8:0] == TARGET_RULE && w0[15:14] == target_port && w1[31:16] == target_frame)
                        target_seen = target_seen + 1;
                    else if (w0[8:0] == TRAILER_RULE && w0[15:14] == trailer_port &&
                             w1[31:16] == trailer_frame)
                        trailer_seen = trailer_seen + 1;
                    else
                        other_seen = other_seen + 1;
                end else begin
                    if (w0[15:14] == PORT && w0[2:0] == 3'd1 && w1[31:16] == FRAME)
                        event_seen = event_seen + 1;
                    else
                        other_seen = other_seen + 1;
                end
                words = 0;
            end
        end
    end

    // ------------------------------------------------------------------
    // one trial: abandonment of frame FRAME of port PORT, ab_valid in cycle
    // A, and a target record offered so that the collector takes it near
    // cycle A + offset. The abandonment event of the frame and a record of
    // another port follow, and both must always reach the host.
    // ------------------------------------------------------------------
    reg [7:0] outcome [0:KINDS-1][0:15];

    task next_cycle;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    task trial;
        input integer kind;
        input integer slot;
        input integer offset;
        integer start;
        integer nominal;
        integer taken;
        integer expected;
        begin
            rst <= 1'b1;
            abandon_at = -1;
            target_at  = -1;
            trailer_at = -1;
            event_at   = -1;
            repeat (3) next_cycle;

            case (kind)
                OLDER:       begin target_port = PORT;         target_frame = FRAME - 16'd1;     end
                FAR_OLDER:   begin target_port = PORT;         target_frame = FRAME - 16'h0100;  end
                NEWER:       begin target_port = PORT;         target_frame = FRAME + 16'd1;     end
                FAR_NEWER:   begin target_port = PORT;         target_frame = FRAME + 16'h0100;  end
                OTHER_PORT:  begin target_port = PORT + 2'd1;  target_frame = FRAME;             end
                OTHER_OLDER: begin target_port = PORT + 2'd3;  target_frame = FRAME - 16'd1;     end
                default:     begin target_port = PORT;         target_frame = FRAME;             end
            endcase
            trailer_port  = PORT + 2'd1;
            trailer_frame = FRAME + 16'h0777;

            al_port[2*TARGET_LANE +: 2]       <= target_port;
            al_frame_no[16*TARGET_LANE +: 16] <= target_frame;
            al_rule[9*TARGET_LANE +: 9]       <= TARGET_RULE;
            al_pos[11*TARGET_LANE +: 11]      <= 11'd40;
            al_ts[32*TARGET_LANE +: 32]       <= 32'h0000_1000;
            al_port[2*TRAILER_LANE +: 2]       <= trailer_port;
            al_frame_no[16*TRAILER_LANE +: 16] <= trailer_frame;
            al_rule[9*TRAILER_LANE +: 9]       <= TRAILER_RULE;
            al_pos[11*TRAILER_LANE +: 11]      <= 11'd80;
            al_ts[32*TRAILER_LANE +: 32]       <= 32'h0000_2000;
            ev_data[19*PORT +: 19]             <= {3'd1, FRAME};
            target_taken  = -1;
            trailer_taken = -1;
            event_taken   = -1;
            next_cycle;
            rst <= 1'b0;
            next_cycle;
            clear_monitor;

            // An idle collector takes a record in the cycle after it is offered.
            start      = ticks;
            nominal    = start + 12;
            abandon_at = (kind == CONTROL) ? -1 : nominal;
            target_at  = nominal + offset - 1;
            event_at   = start + 64;
            trailer_at = start + 72;
            while (ticks < start + 110)
                next_cycle;

            // A take of the frame from the grant on (ab_valid in the next
            // cycle) must be dropped, because the queue voids only the grants
            // that meet a mark. Older frames are left free for one cycle more,
            // so that the collector may register the horizon once.
            taken = target_taken - nominal;
            expected = PASSES;
            if (kind == SAME && taken >= -1)
                expected = DROPPED;
            else if (kind == SAME)
                expected = EITHER;
            else if ((kind == OLDER || kind == FAR_OLDER) && taken >= 2)
                expected = DROPPED;
            else if (kind == OLDER || kind == FAR_OLDER)
                expected = EITHER;

            outcome[kind][slot] = (target_seen == 1) ? "p" : (target_seen == 0) ? "d" : "?";

            if (target_taken < 0 || trailer_taken < 0 || event_taken < 0) begin
                $display("FAIL: kind %0d offset %0d: a source was never taken (%0d %0d %0d)",
                         kind, offset, target_taken, trailer_taken, event_taken);
                errors = errors + 1;
            end
            if (expected == DROPPED && target_seen != 0) begin
                $display("FAIL: record of port %0d frame %h taken %0d cycles from ab_valid of port %0d frame %h reached the host",
                         target_port, target_frame, taken, PORT, FRAME);
                errors = errors + 1;
            end
            if (expected == PASSES && target_seen != 1) begin
                $display("FAIL: record of port %0d frame %h taken %0d cycles from ab_valid of port %0d frame %h%0s reached the host %0d times",
                         target_port, target_frame, taken, PORT, FRAME,
                         (kind == CONTROL) ? " (not sent)" : "", target_seen);
                errors = errors + 1;
            end
            if (expected == EITHER && target_seen > 1) begin
                $display("FAIL: record of port %0d frame %h reached the host %0d times",
                         target_port, target_frame, target_seen);
                errors = errors + 1;
            end
            if (trailer_seen != 1 || event_seen != 1 || other_seen != 0) begin
                $display("FAIL: kind %0d offset %0d: %0d records of the next alert, %0d abandonment events, %0d unknown records",
                         kind, offset, trailer_seen, event_seen, other_seen);
                errors = errors + 1;
            end
            for (p = 0; p < 4; p = p + 1)
                if (counted[p] != received[p]) begin
                    $display("FAIL: kind %0d offset %0d: port %0d counted %0d alerts, %0d reached the host",
                             kind, offset, p, counted[p], received[p]);
                    errors = errors + 1;
                end
            // the FIFO never fills here, so no record is lost
            if (lost_seen != 0) begin
                $display("FAIL: kind %0d offset %0d: %0d records counted lost", kind, offset, lost_seen);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // offsets -6 to +6 around ab_valid, then +40 against the horizon alone
    // ------------------------------------------------------------------
    integer kind;
    integer slot;
    reg [8*14-1:0] name;

    initial begin
        for (kind = 0; kind < KINDS; kind = kind + 1) begin
            for (slot = 0; slot < 14; slot = slot + 1)
                trial(kind, slot, (slot < 13) ? slot - 6 : 40);
        end

        $display("target record passed (p) or dropped (d), by its take relative to ab_valid");
        $display("                 -6 -5 -4 -3 -2 -1 +0 +1 +2 +3 +4 +5 +6 +40");
        for (kind = 0; kind < KINDS; kind = kind + 1) begin
            case (kind)
                SAME:        name = "same frame";
                OLDER:       name = "frame - 1";
                FAR_OLDER:   name = "frame - 256";
                NEWER:       name = "frame + 1";
                FAR_NEWER:   name = "frame + 256";
                OTHER_PORT:  name = "next port";
                OTHER_OLDER: name = "previous port";
                default:     name = "no abandonment";
            endcase
            $write("%14s:", name);
            for (slot = 0; slot < 14; slot = slot + 1)
                $write("  %s", outcome[kind][slot]);
            $write("\n");
        end

        if (errors == 0)
            $display("PASS tb_alert_abandon");
        else
            $display("FAIL tb_alert_abandon: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL tb_alert_abandon: time-out");
        $finish;
    end

endmodule
