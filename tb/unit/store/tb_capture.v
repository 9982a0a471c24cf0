// ---------------------------------------------------------------------------
// tb_capture.v : sensor image, alerted frames of four ports captured
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module capture_port #(
    parameter PORT = 0,
    parameter NF   = 60
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] now,
    input  wire        run,

    output wire        emit_valid,
    input  wire        emit_ready,
    output wire [9:0]  emit_start,
    output wire [10:0] emit_len,
    output wire [15:0] emit_frame_no,
    output wire [31:0] emit_ts,
    input  wire        emit_done,

    input  wire        ra_req,
    input  wire [9:0]  ra_addr,
    output wire        ra_gnt,
    output wire [71:0] ra_data,
    output wire        ra_dv,

    output reg         finished
);

    // port 3 fills its store with frames that never end long before their
    // deadline, so an early abandonment shows
    localparam DEADLINE = (PORT == 3) ? 6000 : 400;

    reg         fs_we = 1'b0;
    reg  [9:0]  fs_waddr = 10'd0;
    reg  [71:0] fs_wdata = 72'd0;
    reg         fd_take = 1'b0;
    reg  [9:0]  fd_start = 10'd0;
    reg         fd_inspect = 1'b0;
    reg         fe_valid = 1'b0;
    reg  [15:0] fe_frame_no = 16'd0;
    reg  [10:0] fe_len = 11'd0;
    reg         fe_err = 1'b0;
    reg  [31:0] fe_ts = 32'd0;
    reg         dj_valid = 1'b0;
    reg  [15:0] dj_frame_no = 16'd0;
    reg         res_valid = 1'b0;
    wire        res_ready;
    reg  [15:0] res_frame_no = 16'd0;
    reg         mark_valid = 1'b0;
    reg  [15:0] mark_frame_no = 16'd0;
    reg         arrive = 1'b0;
    integer     abandoned = 0;

    wire [10:0] fs_room;
    wire [9:0]  fs_wptr;
    wire [9:0]  fs_tail;
    wire        fs_held;
    wire        fs_full;
    wire [7:0]  rd_gnt;
    wire [71:0] rd_data;
    wire [7:0]  rd_dv;

    frame_store store (
        .clk (clk), .rst (rst),
        .fs_we (fs_we), .fs_waddr (fs_waddr), .fs_wdata (fs_wdata),
        .fs_room (fs_room), .fs_wptr (fs_wptr),
        .fs_tail (fs_tail), .fs_held (fs_held), .fs_full (fs_full),
        .ra_req (ra_req), .ra_addr (ra_addr), .ra_gnt (ra_gnt),
        .ra_data (ra_data), .ra_dv (ra_dv),
        .rd_req (8'd0), .rd_addr (80'd0), .rd_gnt (rd_gnt),
        .rd_data (rd_data), .rd_dv (rd_dv)
    );

    wire        ab_req;
    wire        ab_done;
    wire [15:0] ab_frame_no;
    reg         ab_gnt = 1'b0;
    wire        ev_valid;
    wire [18:0] ev_data;
    wire        ev_lost;
    wire [9:0]  count_inc;
    wire        backlog;
    wire        look_late;

    release_queue #(.INLINE (0)) queue (
        .clk (clk), .rst (rst), .now (now), .deadline (DEADLINE[31:0]),
        .fail_closed (1'b0), .events_on (1'b0),
        .fd_take (fd_take), .fd_frame_no (16'd0), .fd_start (fd_start),
        .fd_inspect (fd_inspect),
        .fe_valid (fe_valid), .fe_frame_no (fe_frame_no), .fe_len (fe_len),
        .fe_err (fe_err), .fe_ts (fe_ts), .rx_first (1'b0), .rx_down (1'b0),
        .dj_valid (dj_valid), .dj_frame_no (dj_frame_no), .dj_njobs (2'd1),
        .dj_blocked (1'b0), .dj_uninspected (1'b0),
        .res_valid (res_valid), .res_ready (res_ready), .res_frame_no (res_frame_no),
        .res_drop (1'b0),
        .mark_valid (mark_valid), .mark_frame_no (mark_frame_no),
        .look_frame_no (16'd0), .look_late (look_late),
        .fs_wptr (fs_wptr), .arrive (arrive), .desc_full (1'b0), .fin_hold (1'b0),
        .fs_tail (fs_tail), .fs_held (fs_held), .fs_full (fs_full), .backlog (backlog),
        .ab_req (ab_req), .ab_gnt (ab_gnt), .ab_done (ab_done), .ab_frame_no (ab_frame_no),
        .out_down (1'b0),
        .emit_valid (emit_valid), .emit_ready (emit_ready), .emit_start (emit_start),
        .emit_len (emit_len), .emit_frame_no (emit_frame_no), .emit_ts (emit_ts),
        .emit_done (emit_done), .emit_sent (1'b0),
        .ev_valid (ev_valid), .ev_data (ev_data), .ev_ready (1'b1), .ev_lost (ev_lost),
        .count_inc (count_inc)
    );

    // ------------------------------------------------------------------
    // scenario
    // ------------------------------------------------------------------
    integer len     [0:NF-1];
    integer inspect [0:NF-1];
    integer err     [0:NF-1];
    integer alerted [0:NF-1];
    integer delay   [0:NF-1];
    integer fe_time [0:NF-1];
    integer ts      [0:NF-1];
    integer f;

    function [7:0] pattern;
        input integer fr;
        input integer k;
        begin
            pattern = (k == 0) ? fr[7:0] : (k == 1) ? PORT : ((fr * 3 + k * 5 + PORT) & 8'hFF);
        end
    endfunction

    initial begin
        for (f = 0; f < NF; f = f + 1) begin
            len[f]     = 60 + ({$random} % 1459);
            inspect[f] = (f % 6) != 1;
            err[f]     = (f % 13) == 7;
            alerted[f] = inspect[f] && ((f % 3) == 0 || (f % 7) == 2);
            delay[f]   = ((f % 8) == 3 && PORT != 3) ? DEADLINE + 150 : 10 + {$random} % 200;
            // jobs that never end on port 3: late, then abandoned for room
            if (PORT == 3 && f >= 20 && f < 32)
                delay[f] = 1000000;
            if (PORT == 3 && f >= 20 && f < 32) begin
                alerted[f] = 0;
                err[f]     = 0;
                inspect[f] = 1;
            end
            fe_time[f] = -1;
        end
    end

    // ------------------------------------------------------------------
    // front end
    // ------------------------------------------------------------------
    reg [9:0] wptr_tb = 10'd0;
    integer w;
    integer k;

    initial begin
        finished = 1'b0;
        wait (run);
        for (f = 0; f < NF; f = f + 1) begin
            arrive <= 1'b1;
            @(posedge clk);
            while (fs_room < 11'd192) @(posedge clk);
            arrive <= 1'b0;
            for (w = 0; w < (len[f] + 7) / 8; w = w + 1) begin
                fs_we    <= 1'b1;
                fs_waddr <= wptr_tb;
                for (k = 0; k < 8; k = k + 1)
                    fs_wdata[8*k +: 8] <= (8*w + k < len[f]) ? pattern(f, 8*w + k) : 8'd0;
                fd_take    <= (w == 0);
                fd_start   <= wptr_tb;
                fd_inspect <= inspect[f][0];
                wptr_tb = wptr_tb + 10'd1;
                @(posedge clk);
                fs_we   <= 1'b0;
                fd_take <= 1'b0;
                repeat (3) @(posedge clk);
            end
            fe_valid    <= 1'b1;
            fe_frame_no <= f[15:0];
            fe_len      <= len[f][10:0];
            fe_err      <= err[f][0];
            fe_ts       <= now;
            ts[f]        = now;
            fe_time[f]   = now;
            dj_valid    <= inspect[f][0];
            dj_frame_no <= f[15:0];
            @(posedge clk);
            fe_valid <= 1'b0;
            dj_valid <= 1'b0;
            repeat (4 + {$random} % 40) @(posedge clk);
        end
        while (fs_room != 11'd1024) @(posedge clk);
        repeat (20) @(posedge clk);
        finished = 1'b1;
    end

    // Abandonment only of late frames, only under pressure. The grant is
    // registered, and ab_done follows the free by a cycle, so the
    // conditions are those of three cycles before ab_done.
    reg [2:0]  arrive_h = 3'd0;
    reg [10:0] room_h [0:2];
    reg [31:0] now_h  [0:2];

    always @(posedge clk) begin
        ab_gnt <= !rst && ab_req;
        if (ab_done) begin
            abandoned = abandoned + 1;
            if (!(PORT == 3 && ab_frame_no >= 20 && ab_frame_no < 32) ||
                now_h[2] - fe_time[ab_frame_no] < DEADLINE || !arrive_h[2] || room_h[2] >= 11'd192) begin
                $display("FAIL %0t: port %0d abandoned frame %0d (room %0d)", $time, PORT,
                         ab_frame_no, room_h[2]);
                finished = 1'b0;
                tb_capture.errors = tb_capture.errors + 1;
            end
        end
        arrive_h  = {arrive_h[1:0], arrive};
        room_h[2] = room_h[1]; room_h[1] = room_h[0]; room_h[0] = fs_room;
        now_h[2]  = now_h[1];  now_h[1]  = now_h[0];  now_h[0]  = now;
    end

    // ------------------------------------------------------------------
    // lane: alert mark one cycle ahead of the result
    // ------------------------------------------------------------------
    integer g;
    integer low = 0;
    integer res_queue [0:15];
    integer res_wr = 0;
    integer res_rd = 0;

    always @(posedge clk) begin
        mark_valid <= 1'b0;
        if (res_valid && res_ready)
            res_rd = res_rd + 1;
        for (g = low; g < NF && g < low + 20; g = g + 1) begin
            if (inspect[g] && fe_time[g] >= 0) begin
                if (now == fe_time[g] + delay[g] - 1 && alerted[g]) begin
                    mark_valid    <= 1'b1;
                    mark_frame_no <= g[15:0];
                end
                if (now == fe_time[g] + delay[g]) begin
                    res_queue[res_wr % 16] = g;
                    res_wr = res_wr + 1;
                end
            end
        end
        res_valid    <= (res_wr != res_rd);
        res_frame_no <= res_queue[res_rd % 16];
        while (low < NF && fe_time[low] >= 0 &&
               (!inspect[low] || delay[low] >= 1000000 || now > fe_time[low] + delay[low]))
            low = low + 1;
    end

    // no descriptor reaches a full release queue
    always @(posedge clk)
        if (!rst && fd_take && queue.full)
            $display("FAIL %0t: descriptor taken into a full release queue", $time);

endmodule

module tb_capture;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg [31:0] now = 32'd0;
    always @(posedge clk) now <= rst ? 32'd0 : now + 32'd1;

    integer errors = 0;
    reg run = 1'b0;

    wire [3:0]   emit_valid;
    wire [3:0]   emit_ready;
    wire [39:0]  emit_start;
    wire [43:0]  emit_len;
    wire [63:0]  emit_frame_no;
    wire [127:0] emit_ts;
    wire [3:0]   emit_done;
    wire [3:0]   ra_req;
    wire [39:0]  ra_addr;
    wire [3:0]   ra_gnt;
    wire [287:0] ra_data;
    wire [3:0]   ra_dv;
    wire [3:0]   finished;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            capture_port #(.PORT (p)) model (
                .clk (clk), .rst (rst), .now (now), .run (run),
                .emit_valid (emit_valid[p]), .emit_ready (emit_ready[p]),
                .emit_start (emit_start[10*p +: 10]), .emit_len (emit_len[11*p +: 11]),
                .emit_frame_no (emit_frame_no[16*p +: 16]), .emit_ts (emit_ts[32*p +: 32]),
                .emit_done (emit_done[p]),
                .ra_req (ra_req[p]), .ra_addr (ra_addr[10*p +: 10]), .ra_gnt (ra_gnt[p]),
                .ra_data (ra_data[72*p +: 72]), .ra_dv (ra_dv[p]),
                .finished (finished[p])
            );
        end
    endgenerate

    wire [63:0] cap_data;
    wire        cap_valid;
    wire        cap_last;
    reg         cap_ready = 1'b1;

    capture_writer dut (
        .clk (clk), .rst (rst),
        .emit_valid (emit_valid), .emit_ready (emit_ready), .emit_start (emit_start),
        .emit_len (emit_len), .emit_frame_no (emit_frame_no), .emit_ts (emit_ts),
        .emit_done (emit_done),
        .ra_req (ra_req), .ra_addr (ra_addr), .ra_gnt (ra_gnt), .ra_data (ra_data),
        .ra_dv (ra_dv),
        .cap_data (cap_data), .cap_valid (cap_valid), .cap_last (cap_last), .cap_ready (cap_ready)
    );

    always @(posedge clk) cap_ready <= ($random & 3) != 0;

    // ------------------------------------------------------------------
    // checker
    // ------------------------------------------------------------------
    integer next_frame [0:3];
    integer captured = 0;
    integer word = -1;
    integer cport;
    integer cframe;
    integer clen;
    integer k;
    integer i;

    initial for (i = 0; i < 4; i = i + 1) next_frame[i] = 0;

    function integer expected_from;
        input integer pp;
        input integer from;
        integer ff;
        begin
            ff = from;
            case (pp)
                0: while (ff < 60 && !(port[0].model.alerted[ff] && !port[0].model.err[ff])) ff = ff + 1;
                1: while (ff < 60 && !(port[1].model.alerted[ff] && !port[1].model.err[ff])) ff = ff + 1;
                2: while (ff < 60 && !(port[2].model.alerted[ff] && !port[2].model.err[ff])) ff = ff + 1;
                default: while (ff < 60 && !(port[3].model.alerted[ff] && !port[3].model.err[ff])) ff = ff + 1;
            endcase
            expected_from = ff;
        end
    endfunction

    function [7:0] pattern;
        input integer pp;
        input integer fr;
        input integer kk;
        begin
            pattern = (kk == 0) ? fr[7:0] : (kk == 1) ? pp : ((fr * 3 + kk * 5 + pp) & 8'hFF);
        end
    endfunction

    always @(posedge clk) begin
        if (cap_valid && cap_ready) begin
            if (word < 0) begin
                cport  = cap_data[63:62];
                clen   = cap_data[58:48];
                cframe = cap_data[47:32];
                word   = 0;
                if (cframe != expected_from(cport, next_frame[cport])) begin
                    $display("FAIL %0t: port %0d captured frame %0d, expected %0d", $time,
                             cport, cframe, expected_from(cport, next_frame[cport]));
                    errors = errors + 1;
                end
                next_frame[cport] = cframe + 1;
                if (cap_last) begin
                    $display("FAIL %0t: last on a header", $time);
                    errors = errors + 1;
                end
            end else begin
                for (k = 0; k < 8; k = k + 1)
                    if (8 * word + k < clen && cap_data[8*k +: 8] !== pattern(cport, cframe, 8 * word + k)) begin
                        $display("FAIL %0t: port %0d frame %0d byte %0d is %h", $time, cport, cframe,
                                 8 * word + k, cap_data[8*k +: 8]);
                        errors = errors + 1;
                    end
                word = word + 1;
                if (cap_last != (word == (clen + 7) / 8)) begin
                    $display("FAIL %0t: last flag %b at word %0d of %0d bytes", $time, cap_last, word, clen);
                    errors = errors + 1;
                end
                if (cap_last) begin
                    word = -1;
                    captured = captured + 1;
                end
            end
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        run <= 1'b1;
        wait (finished == 4'hF);
        repeat (100) @(posedge clk);
        for (i = 0; i < 4; i = i + 1)
            if (expected_from(i, next_frame[i]) != 60) begin
                $display("FAIL: port %0d frame %0d never captured", i, expected_from(i, next_frame[i]));
                errors = errors + 1;
            end
        if (port[3].model.abandoned != 12) begin
            $display("FAIL: %0d frames abandoned on port 3, expected 12", port[3].model.abandoned);
            errors = errors + 1;
        end
        $display("captured %0d frames, abandoned %0d", captured, port[3].model.abandoned);
        if (errors == 0)
            $display("PASS tb_capture");
        else
            $display("FAIL tb_capture: %0d errors", errors);
        $finish;
    end

    initial begin
        #1500000;
        $display("FAIL tb_capture: time-out");
        $finish;
    end

endmodule
