// ---------------------------------------------------------------------------
// release_queue.v : per-port in-order frame queue and verdicts
// ---------------------------------------------------------------------------
module release_queue #(
    parameter INLINE = 1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] now,
    input  wire [31:0] deadline,
    input  wire        fail_closed,
    input  wire        events_on,

    // frame start and end
    input  wire        fd_take,
    // Frame numbers of a port are consecutive, so the queue counts them itself.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] fd_frame_no,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [9:0]  fd_start,
    input  wire        fd_inspect,
    input  wire        fe_valid,
    input  wire [15:0] fe_frame_no,
    input  wire [10:0] fe_len,
    input  wire        fe_err,
    input  wire [31:0] fe_ts,
    input  wire        rx_first,
    input  wire        rx_down,

    // dispatch and job results
    input  wire        dj_valid,
    input  wire [15:0] dj_frame_no,
    input  wire [1:0]  dj_njobs,
    input  wire        dj_blocked,
    input  wire        dj_uninspected,
    input  wire        res_valid,
    output wire        res_ready,
    input  wire [15:0] res_frame_no,
    input  wire        res_drop,

    // alert collector
    input  wire        mark_valid,
    input  wire [15:0] mark_frame_no,
    input  wire [15:0] look_frame_no,
    output reg         look_late,

    // store occupancy
    input  wire [9:0]  fs_wptr,
    input  wire        arrive,
    input  wire        desc_full,
    // a walked result of the oldest frame is on its way from a lane, or a
    // result of the port waits in the merge
    input  wire        fin_hold,
    output wire [15:0] oldest_no,
    output wire [9:0]  fs_tail,
    output wire        fs_held,
    output wire        fs_full,
    output reg         backlog,

    // abandonment
    output reg         ab_req,
    input  wire        ab_gnt,
    output reg         ab_done,
    output reg  [15:0] ab_frame_no,

    // hand-off to the transmit or capture reader
    input  wire        out_down,
    output wire        emit_valid,
    input  wire        emit_ready,
    output wire [9:0]  emit_start,
    output wire [10:0] emit_len,
    output wire [15:0] emit_frame_no,
    output wire [31:0] emit_ts,
    input  wire        emit_done,
    input  wire        emit_sent,

    // frame event records
    output wire        ev_valid,
    output wire [18:0] ev_data,
    input  wire        ev_ready,
    output reg         ev_lost,

    // counter increments, by offset within the port block
    output reg  [9:0]  count_inc
);

    localparam [9:0]  SHORT_WORDS     = 10'd832;
    localparam [9:0]  BACKLOG_WORDS   = 10'd380;

    localparam [2:0] EV_ABANDON = 3'd1;
    localparam [2:0] EV_LATE    = 3'd2;
    localparam [2:0] EV_BLOCKED = 3'd3;
    localparam [2:0] EV_CUT     = 3'd4;

    localparam C_RX      = 0;
    localparam C_RXERR   = 1;
    localparam C_UNINSP  = 2;
    localparam C_DROP    = 4;
    localparam C_BLOCKED = 5;
    localparam C_LATE    = 6;
    localparam C_ABANDON = 7;
    localparam C_CUT     = 8;
    localparam C_TX      = 9;

    localparam [1:0] H_IDLE = 2'd0;
    localparam [1:0] H_EMIT = 2'd1;
    localparam [1:0] H_BUSY = 2'd2;

    // status word of a frame
    localparam S_WALKED  = 0;
    localparam S_DJ      = 1;
    localparam S_JOBS    = 2;
    localparam S_RES     = 4;
    localparam S_DROP    = 6;
    localparam S_BLOCKED = 7;
    localparam S_UNINSP  = 8;
    localparam S_LATE    = 9;
    localparam S_ALERTED = 10;
    localparam S_INSPECT = 11;
    localparam S_BITS    = 12;

    // ------------------------------------------------------------------
    // frame numbers: free <= rel <= fe_no <= next, free <= dl <= fe_no.
    // Each is also kept as an offset from free_no, so that the compares
    // between them are seven bits wide and start at registers.
    // ------------------------------------------------------------------
    reg  [15:0] next_no;
    reg  [15:0] fe_no;
    reg  [15:0] free_no;
    reg  [15:0] rel_no;
    reg  [15:0] dl_no;

    reg  [6:0]  held;
    reg  [6:0]  fe_off;
    reg  [6:0]  rel_off;
    reg  [6:0]  dl_off;

    wire        full   = held[6];
    wire [5:0]  free_i = free_no[5:0];
    wire [5:0]  rel_i  = rel_no[5:0];
    wire [5:0]  dl_i   = dl_no[5:0];

    // ------------------------------------------------------------------
    // per-frame words in distributed RAM, one read port per user
    // ------------------------------------------------------------------
    reg [9:0]  start_tail [0:63];
    reg [9:0]  start_head [0:63];
    reg [11:0] length     [0:63];

    // The scanner reads the end time two cycles ahead of its use and
    // discards every read made before the frame end was written, so a
    // read and a write of one entry in the same cycle need no bypass.
    // Distributed RAM, because the block RAMs are all taken by the tables.
    (* no_rw_check, ram_style = "distributed" *)
    reg [32:0] stamp      [0:63];

    // The front end starts a frame only while fs_room, which is zero with 64
    // frames held, shows room after its last take, so no descriptor comes
    // while the queue is full. The testbenches assert it. The take is
    // registered first, because the dispatcher's take would otherwise run
    // through the event steps into the result arbiter of every port.
    reg       fd_new;
    reg [9:0] new_start;
    reg       new_inspect;

    always @(posedge clk) begin
        fd_new      <= fd_take && !rst;
        new_start   <= fd_start;
        new_inspect <= fd_inspect;
    end

    always @(posedge clk) begin
        if (fd_new) begin
            start_tail[next_no[5:0]] <= new_start;
            start_head[next_no[5:0]] <= new_start;
        end
        if (fe_valid) begin
            length[fe_frame_no[5:0]] <= {fe_err, fe_len};
            stamp[fe_frame_no[5:0]]  <= {fe_err, fe_ts};
        end
    end

    wire [9:0]  tail_start = start_tail[free_i];
    wire [9:0]  head_start = start_head[rel_i];
    wire [11:0] head_word  = length[rel_i];

    wire [10:0] head_len = head_word[10:0];
    wire        head_err = head_word[11];

    reg  [32:0] dl_read;
    reg  [32:0] dl_word;

    always @(posedge clk) begin
        dl_read <= stamp[dl_i];
        dl_word <= dl_read;
    end

    // capture header carries the end time as well
    generate
        if (INLINE) begin : no_head_stamp
            assign emit_ts = 32'd0;
        end else begin : head_stamp
            // Read a cycle after rel_no moves, which is before the frame can
            // be handed over. Reads of an entry being written are not used.
            (* no_rw_check, ram_style = "distributed" *)
            reg [31:0] stamp_head [0:63];
            reg [31:0] head_ts;
            always @(posedge clk) begin
                if (fe_valid)
                    stamp_head[fe_frame_no[5:0]] <= fe_ts;
                head_ts <= stamp_head[rel_i];
            end
            assign emit_ts = head_ts;
        end
    endgenerate

    // ------------------------------------------------------------------
    // status words: every write comes from the update engine below, and
    // each reader has its own copy
    // ------------------------------------------------------------------
    reg                st_we;
    reg  [5:0]         st_at;
    reg  [S_BITS-1:0]  st_new;

    reg [S_BITS-1:0] status_engine [0:63];
    reg [6:0]        status_head   [0:63];
    reg [2:0]        status_free   [0:63];
    reg              status_dl     [0:63];
    reg              status_look   [0:63];

    wire [6:0] head_view = {st_new[S_INSPECT], st_new[S_ALERTED], st_new[S_LATE], st_new[S_UNINSP],
                            st_new[S_BLOCKED], st_new[S_DROP], st_new[S_WALKED]};

    always @(posedge clk) begin
        if (st_we) begin
            status_engine[st_at] <= st_new;
            status_head[st_at]   <= head_view;
            status_free[st_at]   <= {st_new[S_ALERTED] | (st_new[S_RES +: 2] != 2'd0),
                                     st_new[S_LATE], st_new[S_WALKED]};
            status_dl[st_at]     <= st_new[S_WALKED];
            status_look[st_at]   <= st_new[S_LATE];
        end
    end

    wire [6:0] head_bits = status_head[rel_i];
    wire [2:0] free_bits = status_free[free_i];

    wire head_walked  = head_bits[0];
    wire head_drop    = head_bits[1];
    wire head_blocked = head_bits[2];
    wire head_uninsp  = head_bits[3];
    wire head_late    = head_bits[4];
    wire head_alerted = head_bits[5];
    wire head_inspect = head_bits[6];
    wire free_walked  = free_bits[0];
    wire free_late    = free_bits[1];
    wire free_kept    = free_bits[2];
    wire dl_walked    = status_dl[dl_i];
    wire look_bit     = status_look[look_frame_no[5:0]];

    // ------------------------------------------------------------------
    // store occupancy
    // ------------------------------------------------------------------
    assign fs_tail = tail_start;
    assign fs_held = (held != 7'd0);
    assign fs_full = full;

    // the backlog flag follows the queue two cycles later
    reg  [9:0] pending;
    reg        undecided;

    always @(posedge clk) begin
        pending   <= fs_wptr - head_start;
        undecided <= (rel_off != held);
        if (rst)
            backlog <= 1'b0;
        else
            backlog <= undecided && (pending > BACKLOG_WORDS);
    end

    // ------------------------------------------------------------------
    // frame ends arrive in order; cut detection
    // ------------------------------------------------------------------
    reg in_frame;
    reg down_seen;

    always @(posedge clk) begin
        if (rst) begin
            in_frame  <= 1'b0;
            down_seen <= 1'b0;
        end else if (fe_valid) begin
            in_frame  <= 1'b0;
            down_seen <= 1'b0;
        end else begin
            if (rx_first)
                in_frame <= 1'b1;
            if (rx_down && (in_frame || rx_first))
                down_seen <= 1'b1;
        end
    end

    wire fe_hit = fe_valid && (fe_frame_no == fe_no) && (fe_off != held);
    wire cut    = fe_valid && fe_err && (down_seen || rx_down);

    // ------------------------------------------------------------------
    // held dispatch counts and alert marks, two each
    // ------------------------------------------------------------------
    reg  [19:0] dj_hold [0:1];
    reg  [1:0]  dj_wr;
    reg  [1:0]  dj_rd;
    reg  [15:0] mark_hold [0:1];
    reg  [1:0]  mark_wr;
    reg  [1:0]  mark_rd;

    wire        dj_has   = (dj_wr != dj_rd);
    wire [19:0] dj_head  = dj_hold[dj_rd[0]];
    wire        mark_has = (mark_wr != mark_rd);
    wire [15:0] mark_head = mark_hold[mark_rd[0]];

    always @(posedge clk) begin
        if (dj_valid && (dj_wr - dj_rd) != 2'd2)
            dj_hold[dj_wr[0]] <= {dj_frame_no, dj_njobs, dj_blocked, dj_uninspected};
        if (mark_valid && (mark_wr - mark_rd) != 2'd2)
            mark_hold[mark_wr[0]] <= mark_frame_no;
    end

    // ------------------------------------------------------------------
    // head decision, registered and applied in the next cycle, which takes
    // no new decision
    // ------------------------------------------------------------------
    reg  [1:0] head_state;
    reg        head_fire;
    reg        fire_send;
    reg        fire_event;
    reg  [9:0] fire_inc;

    wire head_has = (rel_off != fe_off);

    reg  head_go;
    reg  head_send;
    reg  head_event;
    reg  [9:0] head_inc;

    always @(*) begin
        head_go    = 1'b0;
        head_send  = 1'b0;
        head_event = 1'b0;
        head_inc   = 10'd0;
        if (head_state == H_IDLE && head_has && !head_fire) begin
            if (head_err) begin
                head_go = 1'b1;
            end else if (INLINE && head_late) begin
                head_go   = 1'b1;
                head_send = !fail_closed;
            end else if (head_walked) begin
                head_go = 1'b1;
                if (head_blocked) begin
                    head_event          = 1'b1;
                    head_inc[C_BLOCKED] = 1'b1;
                end else begin
                    if (!head_inspect || head_uninsp)
                        head_inc[C_UNINSP] = 1'b1;
                    if (INLINE) begin
                        if (head_drop)
                            head_inc[C_DROP] = 1'b1;
                        else
                            head_send = 1'b1;
                    end else begin
                        head_send = head_alerted;
                    end
                end
            end
        end
        // flushed or empty frames are decided without a read
        if (head_send && ((INLINE && out_down) || head_len == 11'd0))
            head_send = 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            head_fire <= 1'b0;
        else
            head_fire <= head_go;
        fire_send  <= head_send;
        fire_event <= head_event;
        fire_inc   <= head_inc;
    end

    // ------------------------------------------------------------------
    // abandonment of the oldest frame decided by policy but not walked;
    // the late flag is only ever set on a frame without an error
    // ------------------------------------------------------------------
    wire ab_decided = INLINE ? (rel_off != 7'd0)
                             : (rel_off == 7'd0 && head_has && head_state == H_IDLE);

    // The store is short of room below 192 words of fs_room, taken from the
    // pointers to save a subtraction, or while the port's descriptor queue
    // is full, so that a lane that stays behind sheds its late frames
    // instead of holding the front end until the receive FIFO overflows.
    // The tail start is registered after its read and the test after the
    // subtraction, which keeps the read and the subtraction out of the
    // request path and out of one cycle. The test therefore takes the tail
    // of two cycles before the request, and the grant below waits out a
    // frame freed in any of the three cycles before the request. The tail
    // changes otherwise only with the descriptor of a frame into an empty
    // queue, which is not late for many cycles after.
    reg  [9:0] tail_seen;
    reg        short;

    wire [9:0] used = fs_wptr - tail_seen;

    always @(posedge clk) begin
        tail_seen <= tail_start;
        short     <= full || (used > SHORT_WORDS) || desc_full;
    end

    // A frame with an alert already sent, or with the result of one of its
    // jobs in, is never abandoned, because the reference model reports no
    // alert for an abandoned frame and clears the state of all its jobs.
    wire       ab_want = arrive && short && ab_decided && free_late && !free_walked &&
                         !free_kept;

    // The request is registered here and the grant in variant_core, so a
    // grant answers the conditions of two cycles before, the room test of
    // three and its tail of four. It frees the frame only while no frame was
    // freed since that tail and the frame is still not walked.
    //
    // An alert taken before the grant cycle shows in free_kept only once
    // its mark has passed the buffer and two engine steps, so the grant is
    // also void while any mark of the port is in flight. The collector drops
    // the records of takes from the grant cycle on. In the same way the grant
    // is void while a lane has fetched the last payload byte of a job of the
    // oldest frame and until its result has passed the merge (fin_hold) and
    // the engine (the result input and the engine steps), so that no walked
    // state written back belongs to an abandoned frame. fin_hold compares
    // with oldest_no a cycle late, which the hold after a free covers.
    reg  [2:0] freed_since;
    reg        ab_hold;

    wire ab_fire = ab_gnt && !ab_hold && !mark_valid && !free_walked && !free_kept;

    assign oldest_no = free_no;

    // ------------------------------------------------------------------
    // freeing in order
    // ------------------------------------------------------------------
    wire free_fire = (rel_off != 7'd0) && free_walked;
    wire free_step = free_fire || ab_fire;

    // ------------------------------------------------------------------
    // deadline scanner: frames in order, each checked once
    // ------------------------------------------------------------------
    wire dl_has     = (dl_off != fe_off);
    wire dl_decided = (dl_off < rel_off);

    // The end time of the frame at dl_no is read, registered and compared
    // in three steps. dl_fresh follows a read made after the frame had
    // ended, while dl_no stood still, so the due and error flags apply only
    // with dl_fresh[2]: three cycles after the scanner reaches a frame, and
    // one cycle after the deadline while it waits there.
    reg  [2:0] dl_fresh;
    reg        dl_due;
    reg        dl_err;

    wire dl_known = dl_fresh[2];
    wire dl_skip  = dl_decided || dl_walked || (dl_known && dl_err);
    wire dl_ask   = dl_has && !dl_skip && dl_known && dl_due;

    // ------------------------------------------------------------------
    // update engine, three steps. The first takes one event per cycle
    // (dispatch counts, then marks, results, deadlines) into a register.
    // The second finds whether its frame is still held. The third reads
    // the frame's status word, changes it and writes it back, unless the
    // frame was freed meanwhile. A descriptor takes the write port at once
    // and holds the steps for that cycle.
    // ------------------------------------------------------------------
    localparam [1:0] K_DJ   = 2'd0;
    localparam [1:0] K_MARK = 2'd1;
    localparam [1:0] K_RES  = 2'd2;
    localparam [1:0] K_LATE = 2'd3;

    // first step
    reg         event_full;
    reg  [1:0]  event_kind;
    reg  [15:0] event_no;
    reg  [3:0]  event_data;

    // second step
    reg         pick_full;
    reg  [1:0]  pick_kind;
    reg  [15:0] pick_no;
    reg  [3:0]  pick_data;
    reg         pick_in;
    reg  [7:0]  pick_off;

    wire apply = pick_full && !fd_new;
    wire check = !pick_full || apply;
    wire load  = !event_full || check;

    wire take_dj   = load && dj_has;
    wire take_mark = load && !dj_has && mark_has;
    wire take_res  = load && !dj_has && !mark_has && res_valid;
    wire take_late = load && !dj_has && !mark_has && !res_valid && dl_ask;

    assign res_ready = take_res;

    always @(posedge clk) begin
        if (rst)
            event_full <= 1'b0;
        else if (load)
            event_full <= dj_has || mark_has || res_valid || dl_ask;
        if (load) begin
            if (dj_has) begin
                event_kind <= K_DJ;
                event_no   <= dj_head[19:4];
                event_data <= dj_head[3:0];
            end else if (mark_has) begin
                event_kind <= K_MARK;
                event_no   <= mark_head;
            end else if (res_valid) begin
                event_kind <= K_RES;
                event_no   <= res_frame_no;
                event_data <= {3'd0, res_drop};
            end else begin
                event_kind <= K_LATE;
                event_no   <= dl_no;
            end
        end
    end

    // pick_off follows the frames freed until the event is applied
    wire [15:0] event_off = event_no - free_no;

    always @(posedge clk) begin
        if (rst)
            pick_full <= 1'b0;
        else if (check)
            pick_full <= event_full;
        if (check) begin
            pick_kind <= event_kind;
            pick_no   <= event_no;
            pick_data <= event_data;
            pick_in   <= (event_off < {9'd0, held});
            pick_off  <= event_off[7:0] - {7'd0, free_step};
        end else begin
            pick_off  <= pick_off - {7'd0, free_step};
        end
    end

    // a mark in the first step, or in the second while a descriptor holds it
    wire mark_engine = (event_full && event_kind == K_MARK) ||
                       (pick_full && pick_kind == K_MARK && fd_new);
    // the same for a result
    wire res_engine  = (event_full && event_kind == K_RES) ||
                       (pick_full && pick_kind == K_RES && fd_new);

    wire [5:0]        pick_i   = pick_no[5:0];
    wire              pick_hit = pick_in && !pick_off[7];
    wire [S_BITS-1:0] old      = status_engine[pick_i];
    wire [1:0]        old_res  = old[S_RES +: 2];
    wire [1:0]        old_jobs = old[S_JOBS +: 2];
    wire [1:0]        dj_jobs  = pick_data[3:2];

    reg  late_set;

    always @(*) begin
        st_we    = 1'b0;
        st_at    = pick_i;
        st_new   = old;
        late_set = 1'b0;
        if (fd_new) begin
            st_we              = 1'b1;
            st_at              = next_no[5:0];
            st_new             = {S_BITS{1'b0}};
            st_new[S_INSPECT]  = new_inspect;
            st_new[S_WALKED]   = !new_inspect;
        end else if (apply && pick_hit) begin
            case (pick_kind)
                K_DJ: begin
                    st_we               = 1'b1;
                    st_new[S_DJ]        = 1'b1;
                    st_new[S_JOBS +: 2] = dj_jobs;
                    st_new[S_BLOCKED]   = pick_data[1];
                    // an inspected frame that no group selects is uninspected too
                    st_new[S_UNINSP]    = pick_data[0] || (dj_jobs == 2'd0 && !pick_data[1]);
                    st_new[S_WALKED]    = !old[S_INSPECT] || (old_res == dj_jobs);
                end
                K_MARK: begin
                    st_we             = 1'b1;
                    st_new[S_ALERTED] = 1'b1;
                end
                K_RES: begin
                    st_we              = 1'b1;
                    st_new[S_RES +: 2] = old_res + 2'd1;
                    st_new[S_DROP]     = old[S_DROP] || pick_data[0];
                    st_new[S_WALKED]   = !old[S_INSPECT] ||
                                         (old[S_DJ] && old_res + 2'd1 == old_jobs);
                end
                default: begin
                    if (!old[S_WALKED]) begin
                        st_we          = 1'b1;
                        st_new[S_LATE] = 1'b1;
                        late_set       = 1'b1;
                    end
                end
            endcase
        end
    end

    wire dl_step = dl_has && (dl_skip || take_late);

    wire dl_move = dl_step || (free_step && dl_off == 7'd0);

    always @(posedge clk) begin
        if (rst) begin
            ab_req      <= 1'b0;
            ab_done     <= 1'b0;
            freed_since <= 3'b000;
            ab_hold     <= 1'b0;
        end else begin
            ab_req      <= ab_want;
            ab_done     <= ab_fire;
            freed_since <= {freed_since[1:0], free_step};
            ab_hold     <= free_step || (freed_since != 3'b000) ||
                           mark_valid || mark_has || mark_engine ||
                           fin_hold || res_valid || res_engine;
        end
        if (ab_fire)
            ab_frame_no <= free_no;
    end

`ifndef SYNTHESIS
    // the room test of a grant that fires stands on the tail of its frame
    reg [29:0] tail_tested;

    always @(posedge clk) begin
        tail_tested <= {tail_tested[19:0], tail_seen};
        if (!rst && ab_fire && tail_tested[29:20] != tail_start) begin
            $display("ERROR %m: frame %0d abandoned on the room test of tail %0d, its tail is %0d",
                     free_no, tail_tested[29:20], tail_start);
            $stop;
        end
    end
`endif

    always @(posedge clk) begin
        if (rst)
            dl_fresh <= 3'd0;
        else
            dl_fresh <= dl_move ? 3'd0 : {dl_fresh[1:0], dl_has};
        dl_due <= ((now - dl_word[31:0]) >= deadline);
        dl_err <= dl_word[32];
    end

    // ------------------------------------------------------------------
    // pointers and head state
    // ------------------------------------------------------------------
    wire head_done = (head_state == H_BUSY) && emit_done;
    wire rel_step  = (head_fire && !fire_send) || head_done || (!INLINE && ab_fire);

    always @(posedge clk) begin
        if (rst) begin
            next_no    <= 16'd0;
            fe_no      <= 16'd0;
            free_no    <= 16'd0;
            rel_no     <= 16'd0;
            dl_no      <= 16'd0;
            held       <= 7'd0;
            fe_off     <= 7'd0;
            rel_off    <= 7'd0;
            dl_off     <= 7'd0;
            head_state <= H_IDLE;
            dj_wr      <= 2'd0;
            dj_rd      <= 2'd0;
            mark_wr    <= 2'd0;
            mark_rd    <= 2'd0;
        end else begin
            if (fd_new)
                next_no <= next_no + 16'd1;
            if (fe_hit)
                fe_no <= fe_no + 16'd1;
            if (free_step)
                free_no <= free_no + 16'd1;
            if (rel_step)
                rel_no <= rel_no + 16'd1;
            if (dl_move)
                dl_no <= dl_no + 16'd1;

            held    <= held    + {6'd0, fd_new}   - {6'd0, free_step};
            fe_off  <= fe_off  + {6'd0, fe_hit}   - {6'd0, free_step};
            rel_off <= rel_off + {6'd0, rel_step} - {6'd0, free_step};
            dl_off  <= dl_off  + {6'd0, dl_move}  - {6'd0, free_step};

            if (dj_valid && (dj_wr - dj_rd) != 2'd2)
                dj_wr <= dj_wr + 2'd1;
            if (take_dj)
                dj_rd <= dj_rd + 2'd1;
            if (mark_valid && (mark_wr - mark_rd) != 2'd2)
                mark_wr <= mark_wr + 2'd1;
            if (take_mark)
                mark_rd <= mark_rd + 2'd1;

            case (head_state)
                H_IDLE: if (head_fire && fire_send) head_state <= H_EMIT;
                H_EMIT: if (emit_ready)             head_state <= H_BUSY;
                H_BUSY: if (emit_done)              head_state <= H_IDLE;
                default:                            head_state <= H_IDLE;
            endcase
        end
    end

    assign emit_valid    = (head_state == H_EMIT);
    assign emit_start    = head_start;
    assign emit_len      = head_len;
    assign emit_frame_no = rel_no;

    // Late bit for alert records, kept until the entry is reused. It is
    // registered here and joins the record a cycle later in the collector,
    // because the lookup crosses the device twice.
    wire [15:0] look_age = next_no - look_frame_no;

    always @(posedge clk)
        look_late <= look_bit && (look_age != 16'd0) && (look_age <= 16'd64);

    // ------------------------------------------------------------------
    // frame events: one pending event per kind, then a four-record FIFO
    // ------------------------------------------------------------------
    wire [3:0] ev_new = events_on ? {late_set, head_fire && fire_event, ab_fire, cut} : 4'd0;

    reg  [3:0]  ev_pend;
    reg  [15:0] ev_pend_no [0:3];
    reg  [18:0] ev_mem [0:3];
    reg  [2:0]  ev_wr;
    reg  [2:0]  ev_rd;

    // The collector's round robin takes ev_valid across the device, so the
    // FIFO's state is registered from the next pointers.
    reg  ev_any;

    wire ev_fill = (ev_wr - ev_rd) == 3'd4;
    wire ev_pop  = ev_any && ev_ready;

    // cut, then abandonment, blocked and late
    wire [1:0] ev_kind = ev_pend[0] ? 2'd0 : ev_pend[1] ? 2'd1 : ev_pend[2] ? 2'd2 : 2'd3;
    wire       ev_put  = (ev_pend != 4'd0) && !ev_fill;
    wire [3:0] ev_done = ev_put ? (4'd1 << ev_kind) : 4'd0;

    wire [2:0] ev_wr_next = ev_wr + {2'd0, ev_put};
    wire [2:0] ev_rd_next = ev_rd + {2'd0, ev_pop};

    reg  [2:0] ev_code;

    always @(*) begin
        case (ev_kind)
            2'd0:    ev_code = EV_CUT;
            2'd1:    ev_code = EV_ABANDON;
            2'd2:    ev_code = EV_BLOCKED;
            default: ev_code = EV_LATE;
        endcase
    end

    always @(posedge clk) begin
        if (ev_new[0]) ev_pend_no[0] <= fe_frame_no;
        if (ev_new[1]) ev_pend_no[1] <= free_no;
        if (ev_new[2]) ev_pend_no[2] <= rel_no;
        if (ev_new[3]) ev_pend_no[3] <= pick_no;
        if (ev_put)
            ev_mem[ev_wr[1:0]] <= {ev_code, ev_pend_no[ev_kind]};
    end

    always @(posedge clk) begin
        if (rst) begin
            ev_pend <= 4'd0;
            ev_wr   <= 3'd0;
            ev_rd   <= 3'd0;
            ev_any  <= 1'b0;
            ev_lost <= 1'b0;
        end else begin
            ev_pend <= (ev_pend & ~ev_done) | ev_new;
            ev_wr   <= ev_wr_next;
            ev_rd   <= ev_rd_next;
            ev_any  <= (ev_wr_next != ev_rd_next);
            ev_lost <= (ev_new & ev_pend & ~ev_done) != 4'd0;
        end
    end

    assign ev_valid = ev_any;
    assign ev_data  = ev_mem[ev_rd[1:0]];

    // ------------------------------------------------------------------
    // counter increments
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            count_inc <= 10'd0;
        end else begin
            count_inc            <= head_fire ? fire_inc : 10'd0;
            count_inc[C_RX]      <= fe_valid;
            count_inc[C_RXERR]   <= fe_valid && fe_err;
            count_inc[C_CUT]     <= cut;
            count_inc[C_LATE]    <= late_set;
            count_inc[C_ABANDON] <= ab_fire;
            count_inc[C_TX]      <= head_done && emit_sent;
        end
    end

endmodule
