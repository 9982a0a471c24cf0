// ---------------------------------------------------------------------------
// tb_release.v : release order, deadline, abandonment and backlog
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_release;

    localparam NF       = 400;
    localparam DEADLINE = 600;
    localparam NEVER    = -1;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg [31:0] now = 32'd0;
    always @(posedge clk) now <= rst ? 32'd0 : now + 32'd1;

    integer errors = 0;

    // ------------------------------------------------------------------
    // stimulus signals
    // ------------------------------------------------------------------
    reg         fs_we = 1'b0;
    reg  [9:0]  fs_waddr = 10'd0;
    reg  [71:0] fs_wdata = 72'd0;
    reg         fd_take = 1'b0;
    reg  [15:0] fd_frame_no = 16'd0;
    reg  [9:0]  fd_start = 10'd0;
    reg         fd_inspect = 1'b0;
    reg         fe_valid = 1'b0;
    reg  [15:0] fe_frame_no = 16'd0;
    reg  [10:0] fe_len = 11'd0;
    reg         fe_err = 1'b0;
    reg  [31:0] fe_ts = 32'd0;
    reg         rx_first = 1'b0;
    reg         rx_down = 1'b0;
    reg         dj_valid = 1'b0;
    reg  [15:0] dj_frame_no = 16'd0;
    reg  [1:0]  dj_njobs = 2'd0;
    reg         dj_blocked = 1'b0;
    reg         dj_uninspected = 1'b0;
    reg  [7:0]  res_valid = 8'd0;
    reg  [15:0] res_port = 16'd0;
    reg  [127:0] res_frame_no = 128'd0;
    reg  [7:0]  res_drop = 8'd0;
    reg         arrive = 1'b0;
    reg         desc_full = 1'b0;
    reg         fail_closed = 1'b0;
    reg         tx_ready = 1'b1;
    reg         tx_down = 1'b0;
    reg         gnt_random = 1'b0;
    reg         race_mode = 1'b0;
    reg         hold_results = 1'b0;
    reg         fast = 1'b0;
    reg         ready_random = 1'b0;
    reg         gnt_timed = 1'b0;
    reg         mark_valid = 1'b0;
    reg  [15:0] mark_frame_no = 16'd0;

    // ------------------------------------------------------------------
    // DUT: one store, one release queue, one transmitter
    // ------------------------------------------------------------------
    wire [10:0] fs_room;
    wire [9:0]  fs_wptr;
    wire [9:0]  fs_tail;
    wire        fs_held;
    wire        fs_full;
    wire        ra_req;
    wire [9:0]  ra_addr;
    wire        ra_gnt;
    wire [71:0] ra_data;
    wire        ra_dv;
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

    wire [3:0]  m_valid;
    wire [15:0] m_frame_no;
    wire        m_drop;
    wire        m_overflow;
    wire        m_ready;
    wire [3:0]  m_held;
    // A lane's result on its way, as variant_core registers it from the
    // lanes' fin flags and the merge
    reg         lane_fin = 1'b0;
    reg         fin_hold = 1'b0;

    always @(posedge clk)
        fin_hold <= lane_fin | m_held[0];

    release_results merge (
        .clk (clk), .rst (rst),
        .res_valid (res_valid), .res_port (res_port),
        .res_frame_no (res_frame_no), .res_drop (res_drop),
        .out_valid (m_valid), .out_ready ({3'd0, m_ready}), .out_frame_no (m_frame_no),
        .out_drop (m_drop), .held (m_held),
        .overflow (m_overflow)
    );

    // the grant is registered, as the four-port arbiter gives it, and is
    // withheld at random while gnt_random is set
    wire        ab_req;
    wire        ab_done;
    wire [15:0] ab_frame_no;
    reg         ab_gnt_random = 1'b1;
    reg         ab_gnt = 1'b0;
    reg  [15:0] oldest_no = 16'd0;
    wire        emit_valid;
    wire        emit_ready;
    wire [9:0]  emit_start;
    wire [10:0] emit_len;
    wire [15:0] emit_frame_no;
    wire [31:0] emit_ts;
    wire        emit_done;
    wire        emit_sent;
    wire        ev_valid;
    wire [18:0] ev_data;
    wire        ev_lost;
    wire        ev_ready;
    wire [9:0]  count_inc;
    wire        backlog;
    wire        look_late;

    release_queue #(.INLINE (1)) queue (
        .clk (clk), .rst (rst), .now (now), .deadline (DEADLINE[31:0]),
        .fail_closed (fail_closed), .events_on (1'b1),
        .fd_take (fd_take), .fd_frame_no (fd_frame_no), .fd_start (fd_start),
        .fd_inspect (fd_inspect),
        .fe_valid (fe_valid), .fe_frame_no (fe_frame_no), .fe_len (fe_len),
        .fe_err (fe_err), .fe_ts (fe_ts), .rx_first (rx_first), .rx_down (rx_down),
        .dj_valid (dj_valid), .dj_frame_no (dj_frame_no), .dj_njobs (dj_njobs),
        .dj_blocked (dj_blocked), .dj_uninspected (dj_uninspected),
        .res_valid (m_valid[0]), .res_ready (m_ready), .res_frame_no (m_frame_no),
        .res_drop (m_drop),
        .mark_valid (mark_valid), .mark_frame_no (mark_frame_no),
        .look_frame_no (oldest_no), .look_late (look_late),
        .fs_wptr (fs_wptr), .arrive (arrive), .desc_full (desc_full),
        .fin_hold (fin_hold),
        .fs_tail (fs_tail), .fs_held (fs_held), .fs_full (fs_full), .backlog (backlog),
        .ab_req (ab_req), .ab_gnt (ab_gnt), .ab_done (ab_done), .ab_frame_no (ab_frame_no),
        .out_down (tx_down),
        .emit_valid (emit_valid), .emit_ready (emit_ready), .emit_start (emit_start),
        .emit_len (emit_len), .emit_frame_no (emit_frame_no), .emit_ts (emit_ts),
        .emit_done (emit_done), .emit_sent (emit_sent),
        .ev_valid (ev_valid), .ev_data (ev_data), .ev_ready (ev_ready), .ev_lost (ev_lost),
        .count_inc (count_inc)
    );

    wire [15:0] tx_data;
    wire        tx_valid;
    wire        tx_sof;
    wire        tx_eof;
    wire        tx_odd;
    reg         tx_ready_q = 1'b1;

    // the shell answers no tx_ready while its port is down
    wire        port_ready = tx_ready_q && !tx_down;

    release_tx transmit (
        .clk (clk), .rst (rst),
        .emit_valid (emit_valid), .emit_ready (emit_ready), .emit_start (emit_start),
        .emit_len (emit_len), .emit_done (emit_done), .emit_sent (emit_sent),
        .ra_req (ra_req), .ra_addr (ra_addr), .ra_gnt (ra_gnt),
        .ra_data (ra_data[63:0]), .ra_dv (ra_dv),
        .tx_data (tx_data), .tx_valid (tx_valid), .tx_sof (tx_sof), .tx_eof (tx_eof),
        .tx_odd (tx_odd), .tx_ready (port_ready), .tx_down (tx_down)
    );

    // the event reader stops for 2,000 cycles in every 4,000, so events
    // wait in the queue's pending registers and some are lost
    reg [31:0] ticks = 0;
    reg        drain = 1'b0;
    always @(posedge clk) ticks <= ticks + 1;
    assign ev_ready = drain || (ticks % 4000) < 2000;

    // random streams
    // Every process draws from its own xorshift stream, so that the order in
    // which a simulator runs the processes of one time step cannot change the
    // draws, and both simulators see the same scenario.
    function [31:0] shuffle;
        input [31:0] seed;
        reg   [31:0] x;
        begin
            x       = seed ^ (seed << 13);
            x       = x ^ (x >> 17);
            shuffle = x ^ (x << 5);
        end
    endfunction

    reg [31:0] grant_seed = 32'd7;
    reg [31:0] race_seed  = 32'd11;
    reg [31:0] scene_seed = 32'd13;

    // grant_at and mark_at name the cycle (ticks) of a timed grant and mark
    integer grant_at = -1;
    integer mark_at  = -1;

    // phase 11: grants in cycles open_from to open_upto - 1, the lane flag in
    // cycles fin_from to fin_upto - 1 (open-ended at -1), and inject_count
    // results of inject_frame on lanes 5 to 7 in cycle inject_at
    integer open_from    = -1;
    integer open_upto    = -1;
    integer fin_from     = -1;
    integer fin_upto     = -1;
    integer inject_at    = -1;
    integer inject_count = 0;
    integer inject_frame = 0;

    always @(posedge clk) begin
        grant_seed     = shuffle(grant_seed);
        ab_gnt_random <= race_mode ? (grant_seed[1:0] == 2'd0) : (grant_seed[1:0] != 2'd0);
        ab_gnt        <= !rst && ab_req && (!gnt_random || ab_gnt_random) &&
                         (!gnt_timed || ticks + 1 == grant_at ||
                          (open_from >= 0 && ticks + 1 >= open_from && ticks + 1 < open_upto));
        mark_valid    <= !rst && mark_at >= 0 && ticks + 1 == mark_at;
        lane_fin      <= !rst && fin_from >= 0 && ticks + 1 >= fin_from &&
                         (fin_upto < 0 || ticks + 1 < fin_upto);
        tx_ready_q    <= tx_ready && (!ready_random || grant_seed[17:16] != 2'd0);
    end

    // ------------------------------------------------------------------
    // scenario per frame
    // ------------------------------------------------------------------
    integer len      [0:NF-1];
    integer inspect  [0:NF-1];
    integer err      [0:NF-1];
    integer njobs    [0:NF-1];
    integer blocked  [0:NF-1];
    integer uninsp   [0:NF-1];
    integer drop     [0:NF-1];
    integer delay0   [0:NF-1];
    integer delay1   [0:NF-1];
    integer send_dj  [0:NF-1];
    integer closed   [0:NF-1];

    // observed and derived
    integer fe_time  [0:NF-1];
    integer due0     [0:NF-1];
    integer due1     [0:NF-1];
    integer sent0    [0:NF-1];
    integer sent1    [0:NF-1];
    integer late     [0:NF-1];
    integer expect_tx[0:NF-1];
    integer abandoned[0:NF-1];
    integer res_taken[0:NF-1];
    integer walk_at  [0:NF-1];
    integer race     [0:NF-1];
    integer late_ev  [0:NF-1];
    integer ab_ev    [0:NF-1];
    integer block_ev [0:NF-1];
    integer marked_at[0:NF-1];

    integer frames = 0;
    integer i;

    function [7:0] pattern;
        input integer f;
        input integer k;
        begin
            if (k == 0)
                pattern = f[7:0];
            else if (k == 1)
                pattern = f[15:8];
            else
                pattern = (f * 5 + k * 3) & 8'hFF;
        end
    endfunction

    // ------------------------------------------------------------------
    // front end model: two bytes a cycle, room check before each frame
    // ------------------------------------------------------------------
    reg [9:0]  wptr_tb = 10'd0;
    reg [15:0] frame_at [0:1023];

    // The stimulus acts 1 ns after the rising edge, away from every process
    // that samples on the edge. Verilator 5.046 applies a non-blocking
    // assignment made after @(posedge clk) in an initial block at once, so
    // stimulus on the edge would reach the DUT a cycle earlier than in Icarus.
    task next_cycle;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    always @(*) oldest_no = frame_at[fs_tail];

    task send_frame;
        input integer f;
        integer w;
        integer k;
        integer words;
        reg [9:0] start;
        begin
            arrive <= 1'b1;
            next_cycle;
            while (fs_room < 11'd192)
                next_cycle;
            arrive   <= 1'b0;
            rx_first <= 1'b1;
            start     = wptr_tb;
            frame_at[start] = f[15:0];
            words     = (len[f] + 7) / 8;
            for (w = 0; w < words; w = w + 1) begin
                fs_we    <= 1'b1;
                fs_waddr <= wptr_tb;
                for (k = 0; k < 8; k = k + 1)
                    fs_wdata[8*k +: 8] <= (8*w + k < len[f]) ? pattern(f, 8*w + k) : 8'd0;
                fs_wdata[71:64] <= 8'd0;
                wptr_tb = wptr_tb + 10'd1;
                if (w == 0) begin
                    fd_take     <= 1'b1;
                    fd_frame_no <= f[15:0];
                    fd_start    <= start;
                    fd_inspect  <= inspect[f][0];
                end
                next_cycle;
                rx_first <= 1'b0;
                fd_take  <= 1'b0;
                if (!fast) begin
                    fs_we <= 1'b0;
                    repeat (3) next_cycle;
                end
            end
            fs_we       <= 1'b0;
            fe_valid    <= 1'b1;
            fe_frame_no <= f[15:0];
            fe_len      <= len[f][10:0];
            fe_err      <= err[f][0];
            fe_ts       <= now;
            fe_time[f]   = now;
            if (delay0[f] != NEVER) due0[f] = now + delay0[f];
            if (delay1[f] != NEVER) due1[f] = now + delay1[f];
            next_cycle;
            fe_valid <= 1'b0;
            repeat (6) next_cycle;
        end
    endtask

    // ------------------------------------------------------------------
    // dispatcher model: job count three cycles after the descriptor
    // ------------------------------------------------------------------
    reg [15:0] dj_queue [0:15];
    integer    dj_wr = 0;
    integer    dj_rd = 0;
    integer    dj_wait = 0;

    always @(posedge clk) begin
        dj_valid <= 1'b0;
        if (fd_take && send_dj[fd_frame_no] != 0) begin
            dj_queue[dj_wr % 16] = fd_frame_no;
            dj_wr = dj_wr + 1;
        end
        if (dj_rd != dj_wr) begin
            dj_wait = dj_wait + 1;
            if (dj_wait >= 3) begin
                dj_wait         = 0;
                dj_valid       <= 1'b1;
                dj_frame_no    <= dj_queue[dj_rd % 16];
                dj_njobs       <= njobs[dj_queue[dj_rd % 16]][1:0];
                dj_blocked     <= blocked[dj_queue[dj_rd % 16]][0];
                dj_uninspected <= uninsp[dj_queue[dj_rd % 16]][0];
                dj_rd           = dj_rd + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // lane model: results of frame f on lane f mod 8
    // ------------------------------------------------------------------
    integer low = 0;
    integer f_scan;
    integer k_inject;
    reg [7:0] busy;

    always @(posedge clk) begin
        res_valid <= 8'd0;
        busy = 8'd0;
        for (f_scan = low; f_scan < frames && f_scan < low + 80; f_scan = f_scan + 1) begin
            if (hold_results) begin
                busy = 8'hFF;
            end else if (due0[f_scan] >= 0 && sent0[f_scan] == 0 && due0[f_scan] <= now &&
                !busy[f_scan % 8]) begin
                busy[f_scan % 8]            = 1'b1;
                sent0[f_scan]               = now;
                res_valid[f_scan % 8]      <= 1'b1;
                res_frame_no[16*(f_scan % 8) +: 16] <= f_scan[15:0];
                res_drop[f_scan % 8]       <= drop[f_scan][0];
            end else if (due1[f_scan] >= 0 && sent1[f_scan] == 0 && due1[f_scan] <= now &&
                         !busy[f_scan % 8]) begin
                busy[f_scan % 8]            = 1'b1;
                sent1[f_scan]               = now;
                res_valid[f_scan % 8]      <= 1'b1;
                res_frame_no[16*(f_scan % 8) +: 16] <= f_scan[15:0];
                res_drop[f_scan % 8]       <= 1'b0;
            end
        end
        while (low < frames && fe_time[low] >= 0 && (sent0[low] != 0 || due0[low] < 0) &&
               (sent1[low] != 0 || due1[low] < 0))
            low = low + 1;

        // timed results
        if (inject_at >= 0 && ticks + 1 == inject_at) begin
            for (k_inject = 0; k_inject < inject_count; k_inject = k_inject + 1) begin
                if (busy[5 + k_inject]) begin
                    $display("FAIL %0t: timed result meets a scheduled one on lane %0d", $time,
                             5 + k_inject);
                    errors = errors + 1;
                end
                res_valid[5 + k_inject]               <= 1'b1;
                res_frame_no[16*(5 + k_inject) +: 16] <= inject_frame[15:0];
                res_drop[5 + k_inject]                <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // race phase: the result of the oldest frame is released while its
    // abandonment is requested, so that the walk and the grant meet
    // ------------------------------------------------------------------
    integer requested [0:NF-1];
    integer n_walk_won = 0;
    integer n_race_ab  = 0;

    always @(posedge clk) begin
        if (race_mode && ab_req && race[oldest_no] != 0) begin
            requested[oldest_no] = 1;
            race_seed = shuffle(race_seed);
            // The result is due one cycle ahead at the earliest, because the
            // lane model reads due0 in this time step as well.
            if (due0[oldest_no] < 0 && race_seed[7:0] % 3 != 0) begin
                due0[oldest_no]   = now + 1 + race_seed[31:16] % 6;
                delay0[oldest_no] = 0;
                if (low > oldest_no)
                    low = oldest_no;
            end
        end
    end

    // ------------------------------------------------------------------
    // transmit monitor
    // ------------------------------------------------------------------
    integer tx_expect = 0;
    integer tx_bytes  = 0;
    integer tx_frame  = -1;
    integer tx_count  = 0;
    reg     tx_in     = 1'b0;
    reg [7:0] b0;
    reg [7:0] b1;

    task next_expected;
        begin
            while (tx_expect < frames && expect_tx[tx_expect] == 0)
                tx_expect = tx_expect + 1;
        end
    endtask

    // phase 7 cuts frames with tx_down, and the rest of a cut frame must never follow
    integer n_cut = 0;

    always @(posedge clk) begin
        if (tx_down && tx_in) begin
            expect_tx[tx_frame] = 0;
            tx_in     = 1'b0;
            tx_expect = tx_frame + 1;
            n_cut     = n_cut + 1;
        end
        if (tx_valid && port_ready && !tx_sof && !tx_in) begin
            $display("FAIL %0t: word outside a frame, after frame %0d", $time, tx_frame);
            errors = errors + 1;
        end else if (tx_valid && port_ready) begin
            if (tx_sof) begin
                if (tx_in) begin
                    $display("FAIL %0t: sof inside frame %0d", $time, tx_frame);
                    errors = errors + 1;
                end
                tx_in    = 1'b1;
                tx_bytes = 0;
                tx_frame = {tx_data[15:8], tx_data[7:0]};
                next_expected;
                if (tx_frame != tx_expect) begin
                    $display("FAIL %0t: released frame %0d, expected %0d", $time, tx_frame, tx_expect);
                    errors = errors + 1;
                end
            end
            if (tx_odd && !tx_eof) begin
                $display("FAIL %0t: tx_odd without tx_eof in frame %0d", $time, tx_frame);
                errors = errors + 1;
            end
            b0 = tx_data[7:0];
            b1 = tx_data[15:8];
            if (b0 !== pattern(tx_frame, tx_bytes)) begin
                $display("FAIL %0t: frame %0d byte %0d is %h", $time, tx_frame, tx_bytes, b0);
                errors = errors + 1;
            end
            if (!(tx_eof && tx_odd) && b1 !== pattern(tx_frame, tx_bytes + 1)) begin
                $display("FAIL %0t: frame %0d byte %0d is %h", $time, tx_frame, tx_bytes + 1, b1);
                errors = errors + 1;
            end
            tx_bytes = tx_bytes + ((tx_eof && tx_odd) ? 1 : 2);
            if (tx_eof) begin
                if (tx_bytes != len[tx_frame]) begin
                    $display("FAIL %0t: frame %0d released with %0d bytes, stored %0d",
                             $time, tx_frame, tx_bytes, len[tx_frame]);
                    errors = errors + 1;
                end
                tx_in     = 1'b0;
                tx_count  = tx_count + 1;
                tx_expect = tx_frame + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // transmit handshake
    // ------------------------------------------------------------------
    // The shell forms tx_ready from tx_valid and tx_sof in the same cycle.
    // tx_ready is inverted for 1 ns in every cycle, and no output may follow.
    reg [31:0] probe;
    reg        probe_ready;

    always @(negedge clk) begin
        if (!rst) begin
            probe       = {tx_valid, tx_sof, tx_eof, tx_odd, tx_data, ra_req, ra_addr, emit_ready};
            probe_ready = tx_ready_q;
            tx_ready_q  = !probe_ready;
            #1;
            if ({tx_valid, tx_sof, tx_eof, tx_odd, tx_data, ra_req, ra_addr, emit_ready} !== probe) begin
                $display("FAIL %0t: transmit outputs follow tx_ready", $time);
                errors = errors + 1;
            end
            tx_ready_q  = probe_ready;
        end
    end

    // a word offered and not taken stays offered, unchanged, until tx_down
    reg        offer_held = 1'b0;
    reg [18:0] offer_word;

    always @(posedge clk) begin
        if (offer_held && !tx_down && !(tx_valid && {tx_sof, tx_eof, tx_odd, tx_data} === offer_word)) begin
            $display("FAIL %0t: offered word withdrawn or changed in frame %0d", $time, tx_frame);
            errors = errors + 1;
        end
        offer_held = tx_valid && !port_ready && !tx_down;
        offer_word = {tx_sof, tx_eof, tx_odd, tx_data};
    end

    // tx_down for cut_length cycles once a word of the frame waits at the port
    integer cut_length = 0;
    integer cut_left   = 0;
    reg     cut_armed  = 1'b0;

    always @(posedge clk) begin
        if (cut_left > 0) begin
            cut_left = cut_left - 1;
            if (cut_left == 0)
                tx_down <= 1'b0;
        end else if (cut_armed && tx_in && tx_bytes >= 100 && tx_valid && !port_ready) begin
            tx_down  <= 1'b1;
            cut_armed = 1'b0;
            cut_left  = cut_length;
        end
    end

    // gap and latency with the port always ready
    integer emit_at  = -1;
    integer eof_at   = -1;
    integer eof_now  = 0;
    integer gap_min  = 1000000;
    integer gap_max  = 0;
    integer lat_min  = 1000000;
    integer lat_max  = 0;
    reg     measure  = 1'b0;

    always @(posedge clk) begin
        if (emit_valid && emit_ready)
            emit_at = measure ? ticks : -1;
        if (measure && tx_valid && port_ready && tx_sof && emit_at >= 0) begin
            if (ticks - emit_at < lat_min) lat_min = ticks - emit_at;
            if (ticks - emit_at > lat_max) lat_max = ticks - emit_at;
            // only frames whose end was in before the previous frame left
            if (eof_at >= 0 && fe_time[{tx_data[15:8], tx_data[7:0]}] < eof_now) begin
                if (ticks - eof_at < gap_min) gap_min = ticks - eof_at;
                if (ticks - eof_at > gap_max) gap_max = ticks - eof_at;
            end
        end
        if (tx_valid && port_ready && tx_eof) begin
            eof_at  = ticks;
            eof_now = now;
        end
        if (measure && tx_in && !tx_valid) begin
            $display("FAIL %0t: no word offered inside frame %0d", $time, tx_frame);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------
    // abandonment, events and counters
    // ------------------------------------------------------------------
    integer count [0:9];
    integer n_ab = 0;
    integer n_dropped = 0;
    integer last_ab = -1;
    integer fd_at = -1;
    reg [2:0]  held_h = 3'd0;
    reg [2:0]  arrive_h = 3'd0;
    reg [2:0]  late_h = 3'd0;
    reg [2:0]  gnt_h = 3'd0;
    reg [3:0]  desc_h = 4'd0;
    reg [10:0] room_h [0:3];
    reg [15:0] oldest_h [0:2];
    reg [15:0] decided_h [0:2];
    integer n_ev = 0;
    integer n_ev_lost = 0;
    integer n_ev_expected = 0;
    integer n_ab_queue = 0;
    integer grant_cycle;

    // Results of the port on their way to the status word. The merge's held
    // output and fin_hold are both registers, so a grant in cycle g is void
    // when the lane flag stood in g-2, a result was in the merge in g-3,
    // waited at the queue's input in g-1 or was taken there in g-2.
    integer    in_merge = 0;
    integer    k_res;
    reg [2:0]  fin_h = 3'd0;
    reg [3:0]  merge_h = 4'd0;
    reg [1:0]  input_h = 2'd0;
    reg [2:0]  taken_h = 3'd0;
    reg        result_near;
    reg        grant_void = 1'b0;

    initial for (i = 0; i < 10; i = i + 1) count[i] = 0;

    always @(posedge clk) begin
        for (i = 0; i < 10; i = i + 1)
            if (count_inc[i]) count[i] = count[i] + 1;

        result_near = fin_h[2] || merge_h[3] || input_h[1] || taken_h[2];
        if (gnt_h[0])
            grant_void = result_near;

        // The grant of cycle t answers the request registered in t-1, which
        // holds the conditions of t-2. The freed frame shows on ab_done in
        // t+1, so its conditions are those of three cycles earlier.
        if (ab_done) begin
            n_ab = n_ab + 1;
            abandoned[ab_frame_no] = 1;
            if (!held_h[2] || oldest_h[2] != ab_frame_no) begin
                $display("FAIL %0t: frame %0d abandoned, oldest at the request was %0d",
                         $time, ab_frame_no, oldest_h[2]);
                errors = errors + 1;
            end
            // the room and descriptor queue test is registered, one cycle earlier
            if (!arrive_h[2] || (room_h[3] >= 11'd192 && !desc_h[3])) begin
                $display("FAIL %0t: frame %0d abandoned without need (room %0d, queue full %0d)",
                         $time, ab_frame_no, room_h[3], desc_h[3]);
                errors = errors + 1;
            end
            if (room_h[3] >= 11'd192)
                n_ab_queue = n_ab_queue + 1;
            // look_late is registered, so the lookup of t-2 shows in t-1
            if (!late_h[1] || !late[ab_frame_no]) begin
                $display("FAIL %0t: frame %0d abandoned but not late", $time, ab_frame_no);
                errors = errors + 1;
            end
            if ($signed(decided_h[2] - ab_frame_no) <= 0) begin
                $display("FAIL %0t: frame %0d abandoned before its policy decision",
                         $time, ab_frame_no);
                errors = errors + 1;
            end
            if (!gnt_h[0]) begin
                $display("FAIL %0t: frame %0d abandoned without a grant", $time, ab_frame_no);
                errors = errors + 1;
            end
            // a result taken in cycle r shows as walked from r+3 when no
            // descriptor holds the update engine meanwhile
            if (walk_at[ab_frame_no] >= 0 && ticks - 1 > walk_at[ab_frame_no] + 2 &&
                fd_at < walk_at[ab_frame_no]) begin
                $display("FAIL %0t: frame %0d abandoned %0d cycles after its last result",
                         $time, ab_frame_no, ticks - 1 - walk_at[ab_frame_no]);
                errors = errors + 1;
            end
            if ($signed({1'b0, ab_frame_no}) <= last_ab) begin
                $display("FAIL %0t: abandonment out of order (%0d after %0d)",
                         $time, ab_frame_no, last_ab);
                errors = errors + 1;
            end
            // a grant in the cycle of an alert mark of the frame, or after it, is void
            grant_cycle = ticks - 1;
            if (marked_at[ab_frame_no] >= 0 && marked_at[ab_frame_no] <= grant_cycle) begin
                $display("FAIL %0t: frame %0d abandoned with its alert mark %0d cycles from the grant",
                         $time, ab_frame_no, marked_at[ab_frame_no] - grant_cycle);
                errors = errors + 1;
            end
            if (result_near) begin
                $display("FAIL %0t: frame %0d abandoned with a result of its port on its way (flag %0d, merge %0d, input %0d, engine %0d)",
                         $time, ab_frame_no, fin_h[2], merge_h[3], input_h[1], taken_h[2]);
                errors = errors + 1;
            end
            last_ab = ab_frame_no;
        end
        if (mark_valid)
            marked_at[mark_frame_no] = ticks;
        if (gnt_h[0] && !ab_done)
            n_dropped = n_dropped + 1;

        if (count_inc[7] != ab_done) begin
            $display("FAIL %0t: abandoned count %0d against ab_done %0d", $time,
                     count_inc[7], ab_done);
            errors = errors + 1;
        end

        // result bookkeeping for the race check
        if (m_valid[0] && m_ready) begin
            res_taken[m_frame_no] = res_taken[m_frame_no] + 1;
            if (res_taken[m_frame_no] == njobs[m_frame_no])
                walk_at[m_frame_no] = ticks;
        end
        if (fd_take)
            fd_at = ticks;

        // histories, newest first
        held_h    = {held_h[1:0], fs_held};
        arrive_h  = {arrive_h[1:0], arrive};
        late_h    = {late_h[1:0], look_late};
        gnt_h     = {gnt_h[1:0], ab_gnt};
        desc_h    = {desc_h[2:0], desc_full};
        room_h[3] = room_h[2];
        room_h[2] = room_h[1];     room_h[1] = room_h[0];     room_h[0] = fs_room;
        oldest_h[2] = oldest_h[1]; oldest_h[1] = oldest_h[0]; oldest_h[0] = oldest_no;
        decided_h[2] = decided_h[1]; decided_h[1] = decided_h[0]; decided_h[0] = emit_frame_no;
        fin_h   = {fin_h[1:0], lane_fin};
        merge_h = {merge_h[2:0], in_merge != 0};
        input_h = {input_h[0], m_valid[0]};
        taken_h = {taken_h[1:0], m_valid[0] && m_ready};
        for (k_res = 0; k_res < 8; k_res = k_res + 1)
            if (res_valid[k_res])
                in_merge = in_merge + 1;
        if (m_valid[0] && m_ready)
            in_merge = in_merge - 1;

        if (ev_valid && ev_ready) begin
            n_ev = n_ev + 1;
            case (ev_data[18:16])
                3'd1: ab_ev[ev_data[15:0]]    = ab_ev[ev_data[15:0]] + 1;
                3'd2: late_ev[ev_data[15:0]]  = late_ev[ev_data[15:0]] + 1;
                3'd3: block_ev[ev_data[15:0]] = block_ev[ev_data[15:0]] + 1;
                default: begin
                    $display("FAIL %0t: unexpected event %0d", $time, ev_data[18:16]);
                    errors = errors + 1;
                end
            endcase
        end
        if (ev_lost)
            n_ev_lost = n_ev_lost + 1;
        if (m_overflow) begin
            $display("FAIL %0t: result lost", $time);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------
    // expected verdicts, known once the results are scheduled
    // ------------------------------------------------------------------
    task expect_frames;
        input integer from;
        input integer upto;
        integer f;
        integer complete;
        begin
            for (f = from; f < upto; f = f + 1) begin
                late[f] = 0;
                if (err[f] == 0 && inspect[f] != 0 && njobs[f] != 0) begin
                    complete = (delay0[f] == NEVER) ? 1000000 : delay0[f];
                    if (njobs[f] == 2)
                        complete = (delay1[f] == NEVER || complete == 1000000) ? 1000000
                                 : (delay1[f] > complete ? delay1[f] : complete);
                    late[f] = (complete > DEADLINE) ? 1 : 0;
                end
                if (err[f] != 0)
                    expect_tx[f] = 0;
                else if (late[f] != 0)
                    expect_tx[f] = (closed[f] == 0) ? 1 : 0;
                else if (inspect[f] != 0 && (blocked[f] != 0 || drop[f] != 0))
                    expect_tx[f] = 0;
                else
                    expect_tx[f] = 1;
            end
        end
    endtask

    task define_frame;
        input integer f;
        input integer l;
        input integer insp;
        input integer e;
        input integer jobs;
        input integer blk;
        input integer dr;
        input integer d0;
        input integer d1;
        integer jobs_used;
        begin
            jobs_used  = (insp != 0 && blk == 0) ? jobs : 0;
            len[f]     = l;
            inspect[f] = insp;
            err[f]     = e;
            njobs[f]   = jobs_used;
            blocked[f] = (insp != 0) ? blk : 0;
            uninsp[f]  = (insp != 0 && jobs_used == 0 && blk == 0) ? 1 : 0;
            drop[f]    = (jobs_used != 0) ? dr : 0;
            delay0[f]  = (jobs_used >= 1) ? d0 : NEVER;
            delay1[f]  = (jobs_used == 2) ? d1 : NEVER;
            send_dj[f] = (insp != 0 || (f % 3) != 0) ? 1 : 0;
            closed[f]  = fail_closed;
        end
    endtask

    task wait_idle;
        input integer cycles;
        integer n;
        begin
            n = 0;
            while ((fs_room != 11'd1024 || tx_in) && n < cycles) begin
                next_cycle;
                n = n + 1;
            end
            if (n >= cycles) begin
                $display("FAIL %0t: store not empty (room %0d) after %0d cycles",
                         $time, fs_room, cycles);
                errors = errors + 1;
            end
            repeat (10) next_cycle;
        end
    endtask

    task check_count;
        input integer index;
        input integer expected;
        input [80*8-1:0] name;
        begin
            if (count[index] != expected) begin
                $display("FAIL: counter %0s is %0d, expected %0d", name, count[index], expected);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // phases
    // ------------------------------------------------------------------
    integer f;
    integer first;
    integer n_late;
    integer n_drop;
    integer n_block;
    integer n_uninsp;
    integer n_err;
    integer n_tx;
    integer r;
    integer n_req;
    integer n_room_low;
    integer waited;
    integer quiet;
    integer size;
    integer wait0;
    integer wait1;
    integer offset;
    integer granted;
    integer n_fin_kept;
    integer n_res_kept;
    integer n_held_grants;
    integer n_kept_grants;

    task pick;
        input  integer range;
        output integer value;
        begin
            scene_seed = shuffle(scene_seed);
            value      = scene_seed % range;
        end
    endtask

    task wait_request;
        input integer phase;
        input integer frame;
        integer n;
        begin
            n = 0;
            while (!(ab_req && oldest_no == frame) && n < 200) begin
                next_cycle;
                n = n + 1;
            end
            if (n >= 200) begin
                $display("FAIL: phase %0d frame %0d never requested", phase, frame);
                errors = errors + 1;
            end
        end
    endtask

    task count_grants;
        input  integer until;
        output integer n;
        begin
            n = 0;
            while (ticks < until) begin
                next_cycle;
                if (ab_gnt) n = n + 1;
            end
        end
    endtask

    initial begin
        for (i = 0; i < NF; i = i + 1) begin
            due0[i] = -1; due1[i] = -1; sent0[i] = 0; sent1[i] = 0; fe_time[i] = -1;
            abandoned[i] = 0; late_ev[i] = 0; ab_ev[i] = 0; block_ev[i] = 0;
            res_taken[i] = 0; walk_at[i] = -1; race[i] = 0; requested[i] = 0;
            expect_tx[i] = 0; send_dj[i] = 0; late[i] = 0; marked_at[i] = -1;
        end
        repeat (5) next_cycle;
        rst <= 1'b0;
        repeat (5) next_cycle;

        // phase 1: mixed verdicts, fail-open, late frames in between
        fail_closed  = 1'b0;
        ready_random = 1'b1;
        first = frames;
        for (f = first; f < first + 120; f = f + 1) begin
            pick(1459, size);
            pick(((f % 9) == 4) ? 300 : 400, wait0);
            pick(300, wait1);
            define_frame(f, 60 + size, (f % 7) != 3, (f % 23) == 5,
                         (f % 5 == 0) ? 2 : ((f % 11 == 4) ? 0 : 1),
                         (f % 17) == 9, (f % 13) == 2,
                         ((f % 9) == 4) ? DEADLINE + 200 + wait0 : 20 + wait0,
                         ((f % 10) == 5) ? DEADLINE + 100 : 30 + wait1);
        end
        expect_frames(first, first + 120);
        frames = first + 120;
        for (f = first; f < frames; f = f + 1)
            send_frame(f);
        wait_idle(40000);
        $display("phase 1 (mixed, fail-open): %0d frames, %0d released", frames - first, tx_count);

        // phase 2: fail-closed with late frames
        fail_closed = 1'b1;
        first = frames;
        for (f = first; f < first + 40; f = f + 1) begin
            pick(600, size);
            define_frame(f, 64 + size, 1, 0, 1, 0, 0, ((f % 4) == 1) ? DEADLINE + 150 : 40, 0);
        end
        expect_frames(first, first + 40);
        frames = first + 40;
        for (f = first; f < frames; f = f + 1)
            send_frame(f);
        wait_idle(40000);
        $display("phase 2 (fail-closed): %0d frames, %0d released in all", frames - first, tx_count);

        // phase 3: frames whose jobs never end fill the store and are abandoned
        fail_closed = 1'b0;
        gnt_random  = 1'b1;
        first = frames;
        for (f = first; f < first + 40; f = f + 1)
            define_frame(f, 1000, 1, 0, 1, 0, 0,
                         (f >= first + 5 && f < first + 25) ? NEVER : 50, 0);
        expect_frames(first, first + 40);
        frames = first + 40;
        for (f = first; f < frames; f = f + 1)
            send_frame(f);
        wait_idle(40000);
        for (f = first; f < frames; f = f + 1) begin
            if ((abandoned[f] != 0) != (f >= first + 5 && f < first + 25)) begin
                $display("FAIL: frame %0d abandoned %0d", f, abandoned[f]);
                errors = errors + 1;
            end
        end
        // results of abandoned frames that come late are ignored
        for (f = first + 5; f < first + 10; f = f + 1) begin
            due0[f] = now;
            delay0[f] = 0;
        end
        low = first + 5;
        repeat (50) next_cycle;
        $display("phase 3 (abandonment): %0d frames abandoned", n_ab);

        // phase 3b: results of late frames meet their abandonment, and
        // faulty frames whose jobs run long must stay
        race_mode = 1'b1;
        first = frames;
        for (f = first; f < first + 40; f = f + 1) begin
            if ((f - first) % 8 == 5) begin
                define_frame(f, 1000, 1, 1, 1, 0, 0, 5000, 0);
            end else begin
                define_frame(f, 1000, 1, 0, 1, 0, 0, NEVER, 0);
                race[f] = 1;
            end
        end
        expect_frames(first, first + 40);
        frames = first + 40;
        for (f = first; f < frames; f = f + 1)
            send_frame(f);
        repeat (DEADLINE + 100) next_cycle;
        race_mode = 1'b0;
        for (f = first; f < frames; f = f + 1) begin
            if (due0[f] < 0) begin
                due0[f]   = now;
                delay0[f] = 0;
            end
        end
        low = first;
        wait_idle(40000);
        for (f = first; f < frames; f = f + 1) begin
            if (requested[f] != 0 && abandoned[f] == 0)
                n_walk_won = n_walk_won + 1;
            if (requested[f] != 0 && abandoned[f] != 0)
                n_race_ab = n_race_ab + 1;
        end
        gnt_random = 1'b0;
        $display("phase 3b (walk against grant): %0d walked first, %0d abandoned, %0d grants dropped",
                 n_walk_won, n_race_ab, n_dropped);
        if (n_walk_won == 0 || n_race_ab == 0 || n_dropped == 0) begin
            $display("FAIL: the walk and the grant did not meet both ways");
            errors = errors + 1;
        end

        // phase 4: backlog while the transmitter is stopped
        ready_random = 1'b0;
        tx_ready     = 1'b0;
        first = frames;
        for (f = first; f < first + 4; f = f + 1)
            define_frame(f, 1518, 0, 0, 0, 0, 0, 0, 0);
        expect_frames(first, first + 4);
        frames = first + 4;
        send_frame(first);
        send_frame(first + 1);
        repeat (20) next_cycle;
        if (backlog) begin
            $display("FAIL: backlog with two full frames queued");
            errors = errors + 1;
        end
        send_frame(first + 2);
        repeat (20) next_cycle;
        if (!backlog) begin
            $display("FAIL: no backlog with three full frames queued");
            errors = errors + 1;
        end
        send_frame(first + 3);
        tx_ready = 1'b1;
        wait_idle(20000);
        if (backlog) begin
            $display("FAIL: backlog after the queue drained");
            errors = errors + 1;
        end
        $display("phase 4 (backlog): checked");

        // phase 5: transmit side down flushes frames for the port
        tx_down = 1'b1;
        first = frames;
        for (f = first; f < first + 6; f = f + 1)
            define_frame(f, 200 + 100 * (f - first), 0, 0, 0, 0, 0, 0, 0);
        expect_frames(first, first + 6);
        for (f = first; f < first + 3; f = f + 1)
            expect_tx[f] = 0;
        frames = first + 6;
        for (f = first; f < first + 3; f = f + 1)
            send_frame(f);
        wait_idle(20000);
        tx_down = 1'b0;
        for (f = first + 3; f < frames; f = f + 1)
            send_frame(f);
        wait_idle(20000);
        $display("phase 5 (tx_down flush): checked");

        // phase 6: results held back, then two per lane in a burst
        fast         = 1'b1;
        hold_results = 1'b1;
        first = frames;
        for (f = first; f < first + 16; f = f + 1)
            define_frame(f, 64, 1, 0, 1, 0, (f % 5) == 1, 10, 0);
        expect_frames(first, first + 16);
        frames = first + 16;
        for (f = first; f < frames; f = f + 1)
            send_frame(f);
        repeat (20) next_cycle;
        hold_results = 1'b0;
        wait_idle(20000);
        fast = 1'b0;
        $display("phase 6 (result burst): checked");

        // phase 7: tx_down in mid-frame while a word waits at the port
        ready_random = 1'b1;
        first = frames;
        for (f = first; f < first + 24; f = f + 1) begin
            pick(1200, size);
            define_frame(f, 300 + size, 0, 0, 0, 0, 0, 0, 0);
        end
        expect_frames(first, first + 24);
        frames = first + 24;
        r = n_cut;
        for (f = first; f < frames; f = f + 1) begin
            cut_length = (f - first) % 4 == 3 ? 7 : (f - first) % 4;
            cut_armed  = (cut_length != 0);
            send_frame(f);
            wait_idle(20000);
            cut_armed  = 1'b0;
        end
        if (n_cut - r != 18) begin
            $display("FAIL: %0d frames cut by tx_down, expected 18", n_cut - r);
            errors = errors + 1;
        end
        $display("phase 7 (tx_down in mid-frame): %0d frames cut", n_cut - r);

        // phase 8: stored frames sent back to back with the port always ready
        ready_random = 1'b0;
        tx_ready     = 1'b0;
        first = frames;
        for (f = first; f < first + 6; f = f + 1) begin
            pick(1400, size);
            define_frame(f, 61 + size, 0, 0, 0, 0, 0, 0, 0);
        end
        expect_frames(first, first + 6);
        frames = first + 6;
        for (f = first; f < frames; f = f + 1)
            send_frame(f);
        repeat (20) next_cycle;
        measure  = 1'b1;
        tx_ready = 1'b1;
        wait_idle(20000);
        measure = 1'b0;
        $display("phase 8 (back to back): gap %0d to %0d cycles, emit to first word %0d to %0d cycles",
                 gap_min, gap_max, lat_min, lat_max);
        if (gap_min > gap_max || gap_max > 9 || lat_max > 5) begin
            $display("FAIL: frames back to back more than 9 cycles apart or first word after 5 cycles");
            errors = errors + 1;
        end

        // phase 9: late frames decided by policy in a store with room are
        // abandoned only while the descriptor queue is full and a frame waits
        first = frames;
        for (f = first; f < first + 12; f = f + 1)
            define_frame(f, 100, 1, 0, 1, 0, 0, NEVER, 0);
        expect_frames(first, first + 12);
        frames = first + 12;
        for (f = first; f < frames; f = f + 1)
            send_frame(f);
        repeat (DEADLINE + 100) next_cycle;
        r = n_ab;
        n_req = 0;
        n_room_low = 0;

        // first word waiting, queue not full
        arrive <= 1'b1;
        repeat (200) begin
            next_cycle;
            if (ab_req) n_req = n_req + 1;
            if (fs_room < 11'd192) n_room_low = n_room_low + 1;
        end

        // queue full, no first word waiting
        arrive    <= 1'b0;
        desc_full <= 1'b1;
        repeat (200) begin
            next_cycle;
            if (ab_req) n_req = n_req + 1;
            if (fs_room < 11'd192) n_room_low = n_room_low + 1;
        end
        if (n_req != 0 || n_ab != r || n_room_low != 0) begin
            $display("FAIL: %0d requests and %0d frames abandoned without a full queue and a waiting word (room low %0d cycles)",
                     n_req, n_ab - r, n_room_low);
            errors = errors + 1;
        end

        // both
        r = n_ab_queue;
        arrive <= 1'b1;
        waited = 0;
        while (n_ab_queue - r < 12 && waited < 400) begin
            next_cycle;
            waited = waited + 1;
        end
        arrive    <= 1'b0;
        desc_full <= 1'b0;
        wait_idle(20000);
        for (f = first; f < frames; f = f + 1) begin
            if (abandoned[f] == 0) begin
                $display("FAIL: frame %0d not abandoned behind a full descriptor queue", f);
                errors = errors + 1;
            end
        end
        if (n_ab_queue - r != 12) begin
            $display("FAIL: %0d frames abandoned for a full descriptor queue, expected 12",
                     n_ab_queue - r);
            errors = errors + 1;
        end
        $display("phase 9 (descriptor queue full): %0d frames abandoned in %0d cycles",
                 n_ab_queue - r, waited);

        // phase 10: an alert mark of the oldest frame offered from 4 cycles
        // before its grant to 3 cycles after. A grant is void while the mark
        // is on its way to the status word, so only marks after the grant
        // leave the frame abandoned.
        first = frames;
        for (f = first; f < first + 8; f = f + 1)
            define_frame(f, 100, 1, 0, 1, 0, 0, NEVER, 0);
        expect_frames(first, first + 8);
        frames = first + 8;
        for (f = first; f < frames; f = f + 1)
            send_frame(f);
        repeat (DEADLINE + 100) next_cycle;
        r = n_ab;
        gnt_timed  = 1'b1;
        arrive    <= 1'b1;
        desc_full <= 1'b1;
        for (f = first; f < frames; f = f + 1) begin
            offset = f - first - 4;

            // request for this frame
            wait_request(10, f);

            // one grant and one mark, both timed
            grant_at      = ticks + 6;
            mark_at       = grant_at + offset;
            mark_frame_no = f[15:0];
            granted       = 0;
            while (ticks < grant_at + 8) begin
                next_cycle;
                if (ab_gnt) granted = granted + 1;
            end
            if (granted != 1) begin
                $display("FAIL: phase 10 frame %0d had %0d grants, expected 1", f, granted);
                errors = errors + 1;
            end
            if ((abandoned[f] != 0) != (offset > 0)) begin
                $display("FAIL: frame %0d with its alert mark %0d cycles from the grant was%0s abandoned",
                         f, offset, (abandoned[f] != 0) ? "" : " not");
                errors = errors + 1;
            end
            $display("phase 10 frame %0d: mark %0d cycles from the grant, %0s", f, offset,
                     (abandoned[f] != 0) ? "abandoned" : "kept");

            // a kept frame waits for its walk
            if (abandoned[f] == 0) begin
                due0[f]   = now;
                delay0[f] = 0;
                if (low > f)
                    low = f;
                waited = 0;
                while (oldest_no == f && waited < 200) begin
                    next_cycle;
                    waited = waited + 1;
                end
                if (waited >= 200) begin
                    $display("FAIL: phase 10 frame %0d not freed after its walk", f);
                    errors = errors + 1;
                end
            end
        end
        arrive    <= 1'b0;
        desc_full <= 1'b0;
        gnt_timed  = 1'b0;
        mark_at    = -1;
        wait_idle(20000);
        $display("phase 10 (alert mark against grant): %0d of 8 frames abandoned", n_ab - r);

        // phase 11: results on their way against the grant. The lane flag
        // rises from 4 cycles before a timed grant to 1 cycle after it, and a
        // frame it keeps waits for the flag to fall. Results of an abandoned
        // frame pass the merge from 9 cycles before the grant to the grant.
        // Frames with two jobs have one result in, before, at or just after
        // their request.
        first = frames;
        for (f = first; f < first + 16; f = f + 1)
            define_frame(f, 100, 1, 0, 1, 0, 0, NEVER, 0);
        define_frame(first + 16, 100, 1, 0, 2, 0, 0, 20, NEVER);
        define_frame(first + 17, 100, 1, 0, 2, 0, 0, NEVER, DEADLINE + 50);
        for (f = first + 18; f < first + 22; f = f + 1)
            define_frame(f, 100, 1, 0, 2, 0, 0, NEVER, NEVER);
        expect_frames(first, first + 22);
        frames = first + 22;
        for (f = first; f < frames; f = f + 1)
            send_frame(f);
        repeat (DEADLINE + 100) next_cycle;
        r             = n_ab;
        n_fin_kept    = 0;
        n_res_kept    = 0;
        n_held_grants = 0;
        n_kept_grants = 0;
        gnt_timed     = 1'b1;
        arrive       <= 1'b1;
        desc_full    <= 1'b1;

        // lane flag
        for (f = first; f < first + 6; f = f + 1) begin
            offset = f - first - 4;
            wait_request(11, f);
            grant_at = ticks + 6;
            fin_from = grant_at + offset;
            fin_upto = -1;
            count_grants(grant_at + 8, granted);
            if (granted != 1) begin
                $display("FAIL: phase 11 frame %0d had %0d grants, expected 1", f, granted);
                errors = errors + 1;
            end
            if ((abandoned[f] != 0) != (offset >= -1)) begin
                $display("FAIL: phase 11 frame %0d with the lane flag %0d cycles from the grant was%0s abandoned",
                         f, offset, (abandoned[f] != 0) ? "" : " not");
                errors = errors + 1;
            end
            $display("phase 11 frame %0d: lane flag %0d cycles from the grant, %0s", f, offset,
                     (abandoned[f] != 0) ? "abandoned" : "kept");

            // flag held, then dropped in cycle fin_upto
            if (abandoned[f] == 0) begin
                n_fin_kept = n_fin_kept + 1;
                open_from  = ticks + 1;
                open_upto  = ticks + 41;
                count_grants(open_upto, granted);
                n_held_grants = n_held_grants + granted;
                if (granted == 0 || abandoned[f] != 0) begin
                    $display("FAIL: phase 11 frame %0d had %0d grants with the lane flag held and was%0s abandoned",
                             f, granted, (abandoned[f] != 0) ? "" : " not");
                    errors = errors + 1;
                end
                fin_upto  = ticks + 2;
                open_from = fin_upto;
                open_upto = fin_upto + 3;
                count_grants(open_upto + 4, granted);
                if (abandoned[f] == 0 || grant_cycle != fin_upto + 2) begin
                    $display("FAIL: phase 11 frame %0d: lane flag down in cycle %0d, %0s",
                             f, fin_upto, (abandoned[f] != 0) ? "abandoned by a grant other than the second after it"
                                                            : "not abandoned");
                    errors = errors + 1;
                end
            end
            fin_from  = -1;
            open_from = -1;
        end

        // results of an abandoned frame in the merge, one or three at once
        for (f = first + 6; f < first + 16; f = f + 1) begin
            offset = f - first - 15;
            wait_request(11, f);
            grant_at     = ticks + 12;
            inject_at    = grant_at + offset;
            inject_count = ((f - first) % 2 == 0) ? 1 : 3;
            inject_frame = first;
            count_grants(grant_at + 8, granted);
            inject_at = -1;
            if (granted != 1) begin
                $display("FAIL: phase 11 frame %0d had %0d grants, expected 1", f, granted);
                errors = errors + 1;
            end
            if ((abandoned[f] != 0) == grant_void) begin
                $display("FAIL: phase 11 frame %0d with %0d results %0d cycles from the grant was%0s abandoned",
                         f, inject_count, offset, (abandoned[f] != 0) ? "" : " not");
                errors = errors + 1;
            end
            $display("phase 11 frame %0d: %0d results %0d cycles from the grant, %0s", f,
                     inject_count, offset, (abandoned[f] != 0) ? "abandoned" : "kept");

            // a kept frame goes with the first grant after the results
            if (abandoned[f] == 0) begin
                n_res_kept = n_res_kept + 1;
                open_from  = ticks + 1;
                open_upto  = ticks + 30;
                while (abandoned[f] == 0 && ticks < open_upto)
                    next_cycle;
                open_from = -1;
                if (abandoned[f] == 0) begin
                    $display("FAIL: phase 11 frame %0d not abandoned after its port's results", f);
                    errors = errors + 1;
                end
            end
        end

        // two jobs, one result in
        for (f = first + 16; f < first + 22; f = f + 1) begin
            if (f < first + 18) begin
                waited = 0;
                while (oldest_no != f && waited < 200) begin
                    next_cycle;
                    waited = waited + 1;
                end
                $display("phase 11 frame %0d: result of job %0d applied %0s the deadline", f,
                         f - first - 16, (f == first + 16) ? "before" : "after");
            end else begin
                offset = (f == first + 18) ? -10 : (f == first + 19) ? -8 : (f == first + 20) ? -7 : -6;
                wait_request(11, f);
                grant_at     = ticks + 14;
                inject_at    = grant_at + offset;
                inject_count = 1;
                inject_frame = f;
                count_grants(grant_at + 8, granted);
                inject_at = -1;
                if (granted != 0 && !grant_void)
                    n_kept_grants = n_kept_grants + 1;
                $display("phase 11 frame %0d: first of two results %0d cycles from the grant, %0d grants, %0s",
                         f, offset, granted, (abandoned[f] != 0) ? "abandoned" : "kept");
            end

            // late and short, with every request granted
            n_req     = 0;
            open_from = ticks + 1;
            open_upto = ticks + 101;
            while (ticks < open_upto) begin
                next_cycle;
                if (ab_req) n_req = n_req + 1;
            end
            open_from = -1;
            if (abandoned[f] != 0 || n_req != 0 || oldest_no != f) begin
                $display("FAIL: phase 11 frame %0d with one of two results in: %0d requests, %0s",
                         f, n_req, (abandoned[f] != 0) ? "abandoned" : (oldest_no != f) ? "freed" : "kept");
                errors = errors + 1;
            end

            // the other result frees it
            if (f == first + 16) begin
                due1[f]   = now;
                delay1[f] = 0;
            end else begin
                due0[f]   = now;
                delay0[f] = 0;
            end
            if (low > f)
                low = f;
            waited = 0;
            while (oldest_no == f && waited < 200) begin
                next_cycle;
                waited = waited + 1;
            end
            if (waited >= 200 || abandoned[f] != 0) begin
                $display("FAIL: phase 11 frame %0d %0s after its second result", f,
                         (abandoned[f] != 0) ? "abandoned" : "not freed");
                errors = errors + 1;
            end
        end
        if (n_kept_grants == 0) begin
            $display("FAIL: phase 11 no grant met a frame with one of two results in alone");
            errors = errors + 1;
        end
        arrive    <= 1'b0;
        desc_full <= 1'b0;
        gnt_timed  = 1'b0;
        wait_idle(20000);
        if (n_ab - r != 16) begin
            $display("FAIL: phase 11 abandoned %0d frames, expected 16", n_ab - r);
            errors = errors + 1;
        end
        $display("phase 11 (results on their way against grant): %0d of 6 kept by the lane flag (%0d grants void while held), %0d of 10 by results, %0d of 22 abandoned",
                 n_fin_kept, n_held_grants, n_res_kept, n_ab - r);

        // read the events still queued
        // Without this the count depends on where the reader's pause falls at
        // the end, because events left in the queue are neither read nor lost.
        drain <= 1'b1;
        quiet  = 0;
        waited = 0;
        while (quiet < 8 && waited < 200) begin
            next_cycle;
            quiet  = ev_valid ? 0 : quiet + 1;
            waited = waited + 1;
        end
        if (quiet < 8) begin
            $display("FAIL: frame events still offered after %0d cycles of reading", waited);
            errors = errors + 1;
        end

        // ------------------------------------------------------------------
        // totals
        // ------------------------------------------------------------------
        n_late = 0; n_drop = 0; n_block = 0; n_uninsp = 0; n_err = 0; n_tx = 0;
        for (f = 0; f < frames; f = f + 1) begin
            if (err[f] != 0)
                n_err = n_err + 1;
            else if (late[f] != 0)
                n_late = n_late + 1;
            else if (inspect[f] != 0 && blocked[f] != 0)
                n_block = n_block + 1;
            else begin
                if (inspect[f] == 0 || uninsp[f] != 0)
                    n_uninsp = n_uninsp + 1;
                if (inspect[f] != 0 && drop[f] != 0)
                    n_drop = n_drop + 1;
            end
            if (expect_tx[f] != 0)
                n_tx = n_tx + 1;
            n_ev_expected = n_ev_expected + late[f] + abandoned[f] +
                            ((err[f] == 0 && late[f] == 0 && inspect[f] != 0 && blocked[f] != 0) ? 1 : 0);
            // events of a frame are checked one by one while none was lost
            if (n_ev_lost == 0) begin
                if (late_ev[f] != late[f]) begin
                    $display("FAIL: frame %0d has %0d late events, late %0d", f, late_ev[f], late[f]);
                    errors = errors + 1;
                end
                if (ab_ev[f] != abandoned[f]) begin
                    $display("FAIL: frame %0d has %0d abandon events", f, ab_ev[f]);
                    errors = errors + 1;
                end
                if (block_ev[f] != ((err[f] == 0 && late[f] == 0 && inspect[f] != 0 && blocked[f] != 0) ? 1 : 0)) begin
                    $display("FAIL: frame %0d has %0d blocked events", f, block_ev[f]);
                    errors = errors + 1;
                end
            end else if (late_ev[f] > late[f] || ab_ev[f] > abandoned[f]) begin
                $display("FAIL: frame %0d has events it should not have", f);
                errors = errors + 1;
            end
        end
        if (n_ev + n_ev_lost != n_ev_expected) begin
            $display("FAIL: %0d events read and %0d lost, expected %0d", n_ev, n_ev_lost, n_ev_expected);
            errors = errors + 1;
        end
        if (tx_count != n_tx) begin
            $display("FAIL: %0d frames released, expected %0d", tx_count, n_tx);
            errors = errors + 1;
        end
        check_count(0, frames, "rx_frames");
        check_count(1, n_err, "rx_errors");
        check_count(2, n_uninsp, "uninspected");
        check_count(4, n_drop, "drops");
        check_count(5, n_block, "blocked");
        check_count(6, n_late, "late");
        check_count(7, n_ab, "abandoned");
        check_count(9, n_tx, "tx_frames");

        $display("frames %0d, released %0d, late %0d, abandoned %0d, dropped %0d, blocked %0d",
                 frames, tx_count, n_late, n_ab, n_drop, n_block);
        $display("frame events read %0d, lost %0d", n_ev, n_ev_lost);
        if (errors == 0)
            $display("PASS tb_release");
        else
            $display("FAIL tb_release: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000;
        $display("FAIL tb_release: time-out");
        $finish;
    end

    // no descriptor reaches a full release queue
    always @(posedge clk)
        if (!rst && fd_take && queue.full)
            $display("FAIL %0t: descriptor taken into a full release queue", $time);

endmodule
