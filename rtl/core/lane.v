// ---------------------------------------------------------------------------
// lane.v : DFA verifier lane
// ---------------------------------------------------------------------------

module lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst,

    // Jobs
    input  wire         job_valid,
    output wire         job_ready,
    input  wire [1:0]   job_port,
    input  wire [15:0]  job_frame_no,
    input  wire [9:0]   job_start,
    input  wire [10:0]  job_payload_off,
    input  wire [10:0]  job_payload_len,
    input  wire [5:0]   job_group,
    input  wire [12:0]  job_idle,
    input  wire [5:0]   job_longest,
    input  wire [10:0]  job_depth,
    input  wire         job_noskip,
    // job_last is kept for the job stream
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         job_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [5:0]   job_slot,
    input  wire [12:0]  job_start_state,
    input  wire [12:0]  job_resume,
    input  wire [5:0]   job_tail_map,
    input  wire [10:0]  job_flow,
    input  wire         job_dir,
    input  wire         job_gslot,
    input  wire [31:0]  job_ts,

    // Flow state read
    output reg          fr_req,
    output wire [10:0]  fr_flow,
    output wire         fr_dir,
    output wire         fr_gslot,
    input  wire         fr_ack,
    input  wire         fr_valid,
    input  wire [5:0]   fr_slot,
    input  wire [12:0]  fr_state,
    input  wire [13:0]  fr_c0,
    input  wire [13:0]  fr_c1,

    // Flow state write
    output reg          fw_req,
    output wire         fw_rise_now,
    output wire         fw_rise_read,
    output wire         fw_rise_alert,
    output wire [10:0]  fw_flow,
    output wire         fw_dir,
    output wire         fw_gslot,
    output wire [5:0]   fw_slot,
    output wire [12:0]  fw_state,
    output reg  [13:0]  fw_c0,
    output reg  [13:0]  fw_c1,
    output reg          fw_block,
    output reg          fw_abort,
    output wire         fw_clear,
    input  wire         fw_ack,

    // Frame stores, one request per port
    output wire [3:0]   rd_req,
    output wire [9:0]   rd_addr,
    input  wire [3:0]   rd_gnt,
    input  wire         rd_dv,
    input  wire [63:0]  rd_data,
    input  wire         rd_turn,
    input  wire [1:0]   progress_port,
    input  wire [15:0]  progress_frame,
    input  wire [10:0]  progress_bytes,
    input  wire [15:0]  progress_ends,
    input  wire         progress_ab_seen,
    input  wire [15:0]  progress_ab_last,

    // Hit records
    output wire [9:0]   hq_addr,
    output wire [1:0]   hq_port,
    input  wire         hq_take,
    input  wire [35:0]  hq_data,
    output wire         walk_byte,

    // Frame ends
    output reg          fq_req,
    output wire [1:0]   fq_port,
    output wire [15:0]  fq_frame,
    input  wire         fq_ack,
    input  wire [10:0]  fq_len,
    input  wire         fq_err,
    input  wire         fq_open,

    // Results and alerts
    output reg          res_valid,
    output wire [1:0]   res_port,
    output wire [15:0]  res_frame_no,
    output reg          res_drop,
    output reg          res_cut,
    output wire [2:0]   res_lane,
    output reg          al_valid,
    input  wire         al_ready,
    output wire [1:0]   al_port,
    output wire [15:0]  al_frame_no,
    output wire [8:0]   al_rule,
    output wire [10:0]  al_pos,
    output wire         al_drop,
    output wire [31:0]  al_ts,
    output reg          al_unsent,

    // A walked job's result is on its way (Specification 7.6)
    output wire         fin,
    output reg  [1:0]   fin_port,
    output reg  [15:0]  fin_frame,

    // Tables
    input  wire         steal_trans_next,
    input  wire         steal_shared,
    output wire         trans_en,
    output wire [12:0]  trans_a_addr,
    output wire [12:0]  trans_a_addr_copy,
    // Bit 19 of a TRANS entry is zero and not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0]  trans_a_q,
    output wire [12:0]  trans_b_addr,
    input  wire [19:0]  trans_b_q,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         root_en,
    output wire [10:0]  root_addr,
    input  wire [25:0]  root_q,
    output wire         cmap_en,
    output wire [13:0]  cmap_addr,
    input  wire [4:0]   cmap_q,
    output wire         mapsel_en,
    output wire [10:0]  mapsel_addr,
    input  wire [5:0]   mapsel_q,
    output wire         action_en,
    output wire [9:0]   action_addr,
    input  wire [12:0]  action_q,
    output wire         aux_en,
    output wire [9:0]   aux_addr,
    input  wire [17:0]  aux_q,
    output wire         rule_en,
    output wire [8:0]   rule_addr,
    input  wire         rule_q
);

    localparam J_IDLE = 3'd0, J_READ = 3'd1, J_WALK = 3'd2, J_WRITE = 3'd3,
               J_ALERT = 3'd4;

    // -----------------------------------------------------------------------
    // Job
    // -----------------------------------------------------------------------

    reg  [2:0]  job;
    reg  [1:0]  port;
    reg  [15:0] frame_no;
    reg  [9:0]  start_word;
    reg  [10:0] payload_off;
    reg  [10:0] payload_len;
    reg  [5:0]  tail_map;
    reg  [5:0]  slot;
    reg  [12:0] idle_state;
    reg  [12:0] start_state;
    reg  [12:0] resume_state;
    reg  [10:0] flow;
    reg         direction;
    reg         group_slot;
    reg  [31:0] timestamp;

    wire        fetch_busy;
    wire        fetched;
    wire        walk_done;
    reg         abandoned;
    reg         halted;
    reg         read_done;
    reg         fetch_start;
    wire        accept = job_valid & job_ready;

    // Ready is a register. It is set in the last cycle of a job, the cycle
    // of fw_ack, because the fetch and the frame-end lookup are quiet by
    // then, and through the reset, so that a job can be taken in the first
    // cycle after it. A frame-end lookup left open by an abandoned job is
    // finished first.
    reg         ready;

    wire        job_ending = (job == J_WRITE) & fw_ack;

    always @(posedge clk)
        ready <= rst | (~accept & ((job == J_IDLE) | job_ending) & ~fetch_busy &
                        ~fetch_start & ~fq_req);

    assign job_ready = ready & ~rst;

    always @(posedge clk) begin
        if (rst)
            port <= 2'd0;
        else if (accept)
            port <= job_port;
        if (accept) begin
            frame_no     <= job_frame_no;
            start_word   <= job_start;
            payload_off  <= job_payload_off;
            payload_len  <= job_payload_len;
            tail_map     <= job_tail_map;
            slot         <= job_slot;
            idle_state   <= job_idle;
            start_state  <= job_start_state;
            resume_state <= job_resume;
            flow         <= job_flow;
            direction    <= job_dir;
            group_slot   <= job_gslot;
            timestamp    <= job_ts;
        end
    end

    assign fr_flow  = flow;
    assign fr_dir   = direction;
    assign fr_gslot = group_slot;

    // -----------------------------------------------------------------------
    // Frame end
    // -----------------------------------------------------------------------

    reg         ended;
    reg  [10:0] end_len;
    reg         end_err;
    reg  [15:0] ends_seen;
    reg  [15:0] ends_past;
    reg  [2:0]  settle;
    reg         written_match;
    reg  [10:0] written_bytes;

    // The store progress and frame-end count of the four ports come round
    // one port per cycle. A job uses them once a sample of its own port has
    // arrived and passed the compare stage.
    wire        sample = (progress_port == port);

    always @(posedge clk) begin
        if (sample) begin
            written_match <= (progress_frame == frame_no);
            written_bytes <= progress_bytes;
            ends_seen     <= progress_ends;
        end
        ends_past <= ends_seen - frame_no;
        if (rst | accept)
            settle <= 3'd0;
        else
            settle <= {settle[1:0], settle[0] | sample};
    end

    // A frame more than 256 frames behind the last frame end has left the
    // frame-end table; the store never holds that many frames of one port.
    wire        end_recent = settle[2] & (ends_past != 16'd0) & (ends_past <= 16'd256);
    wire        end_lost   = settle[2] & ~ends_past[15] & (ends_past > 16'd256);

    assign fq_port  = port;
    assign fq_frame = frame_no;

    // The first lookup is asked with the hand-off, before the samples tell
    // whether the frame has ended; the table voids its answer when the frame
    // had not ended (fq_open), and the lookup is asked again once the
    // samples show the frame end. A frame that has long ended, the usual
    // case behind a backlog, so starts its fetch about five cycles sooner.
    wire        end_open  = ~ended & (job != J_IDLE) & ~abandoned & ~fq_req;
    wire        end_found = (fq_req & fq_ack & ~fq_open) | (end_open & ~end_recent & end_lost);

    always @(posedge clk) begin
        if (rst) begin
            ended  <= 1'b0;
            fq_req <= 1'b0;
        end else if (accept) begin
            ended  <= 1'b0;
            fq_req <= 1'b1;
        end else begin
            if (end_found)
                ended <= 1'b1;
            if (fq_ack)
                fq_req <= 1'b0;
            else if (end_open & end_recent)
                fq_req <= 1'b1;
        end
    end

    // Length and error are meaningful only with ended, so they take no reset
    // and no hand-off term, which keeps the reset out of their enables.
    always @(posedge clk) begin
        if (fq_req & fq_ack & ~fq_open) begin
            end_len <= fq_len;
            end_err <= fq_err;
        end else if (end_found) begin
            end_len <= 11'd0;
            end_err <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Abandonment
    // -----------------------------------------------------------------------

    // The horizon of the job's port comes round with the store progress. Its
    // first sample arrives with the first store progress of the job, so a job
    // behind the horizon at hand-off never reads the store.
    wire [15:0] ab_behind = progress_ab_last - frame_no;
    wire        ab_covers = progress_ab_seen & (ab_behind < 16'h8000);

    always @(posedge clk) begin
        if (rst | accept)
            abandoned <= 1'b0;
        else if (sample & (job != J_IDLE) & ab_covers)
            abandoned <= 1'b1;
    end

    // -----------------------------------------------------------------------
    // Pipeline
    // -----------------------------------------------------------------------

    wire        rollback;
    wire        retired;
    wire        retire_idle;
    wire        hold;
    wire [12:0] arch_state;
    wire [11:0] arch_count;
    wire [2:0]  arch_phase;
    wire        arch_fail;
    wire        arch_c0_active;
    wire [14:0] arch_c0_deadline;
    wire        arch_c1_active;
    wire [14:0] arch_c1_deadline;
    wire        arch_bt_active;
    wire [11:0] arch_bt_end;
    wire [13:0] save_c0;
    wire [13:0] save_c1;
    wire        bt_ready;
    wire        bt_result;

    wire [5:0]  fill;
    wire        fill_step;
    wire        end_known;
    wire [11:0] end_count;
    wire [4:0]  buffer_pos;
    wire [4:0]  buffer_class;
    wire [7:0]  buffer_byte;

    wire        sym_valid;
    wire [4:0]  sym_class;
    wire [10:0] sym_tag;
    wire        sym_ready;
    wire        drain;
    wire        resync;
    wire        issue_done;

    wire        loop_valid;
    wire        loop_busy;
    wire [12:0] loop_state;
    wire [10:0] loop_tag;

    reg         init;
    reg  [12:0] init_state;
    reg  [13:0] init_c0;
    reg  [13:0] init_c1;
    reg         flush_pending;
    reg  [5:0]  in_flight;

    wire        rep_valid;
    wire [8:0]  rep_rule;
    wire [10:0] rep_pos;
    wire        rep_ready;

    // -----------------------------------------------------------------------
    // Result on its way
    // -----------------------------------------------------------------------

    // The release queue may not abandon a frame whose walked state is about
    // to be written back, because the reference model clears the state of
    // an abandoned frame. From the cycle in which every payload byte is in
    // the buffer until its next job, and two cycles after its result at
    // least, the lane shows the
    // job's port and frame (fin), and the release queue of that port does
    // not abandon that frame while it sees the flag (Specification 7.6). The flag rises in cycle M,
    // the queue's hold in M + 2, so the last grant it does not stop comes
    // in M + 1; its abandonment is valid in M + 2 and reaches this lane's
    // abandoned flag by M + 8 (section 10.9: three to six cycles after
    // ab_valid). The walk therefore ends no sooner than M + 9, when the
    // flag has been up for eight cycles, and the write then clears the
    // direction instead. A walk that is ready before its last byte shows
    // as fetched raises the flag then and waits the eight cycles.
    reg         fin_walk;
    reg  [3:0]  fin_age;
    reg  [1:0]  fin_tail;
    wire        walk_ready;
    wire        fin_rise = (job == J_WALK) & ~init & ~fin_walk & (fetched | walk_ready);

    always @(posedge clk) begin
        if (rst | accept) begin
            fin_walk <= 1'b0;
            fin_age  <= 4'd0;
        end else begin
            if (fin_rise)
                fin_walk <= 1'b1;
            if (fin_walk & (fin_age != 4'd8))
                fin_age <= fin_age + 4'd1;
        end
        if (rst)
            fin_tail <= 2'b00;
        else
            fin_tail <= {fin_tail[0], res_valid & fin_walk};
    end

    assign fin = fin_walk | (|fin_tail);

    // The port and frame of the flag follow the job while the flag is down
    // and hold while it is up, which keeps the walk end out of their enable.
    // This needs the flag down in the cycle of every rise. A job is taken in
    // the cycle of the result before it at the earliest and raises the flag
    // four cycles after its hand-off at the earliest (settle, flow read,
    // init), while the tail of that result lasts two.
    always @(posedge clk) begin
        if (~fin) begin
            fin_port  <= port;
            fin_frame <= frame_no;
        end
    end

`ifndef SYNTHESIS
    // the flag names the job that raised it, and during its tail the job
    // whose result it follows
    reg  [1:0]  tail_port;
    reg  [15:0] tail_frame;

    always @(posedge clk) begin
        if (res_valid) begin
            tail_port  <= port;
            tail_frame <= frame_no;
        end
        if (!rst && fin_walk && {fin_port, fin_frame} != {port, frame_no}) begin
            $display("ERROR %m: fin shows port %0d frame %0d for the job of port %0d frame %0d",
                     fin_port, fin_frame, port, frame_no);
            $stop;
        end
        if (!rst && (fin_tail != 2'b00) && {fin_port, fin_frame} != {tail_port, tail_frame}) begin
            $display("ERROR %m: fin shows port %0d frame %0d after the result of port %0d frame %0d",
                     fin_port, fin_frame, tail_port, tail_frame);
            $stop;
        end
    end
`endif

    // The fetch starts a cycle after the job is taken, from the job registers
    always @(posedge clk)
        fetch_start <= accept;

    wire        walking     = (job == J_WALK);
    wire        skip_check;
    wire        skip_wait;
    wire        skip_done;
    wire        skip_take;
    wire [11:0] skip_target;
    wire [11:0] check_from;
    wire        fetch_stop  = abandoned | (job == J_ALERT) | (job == J_WRITE) | skip_wait;

    // A skip stops the fetch, waits until its reads are in, and starts it
    // again at the target in the cycle that the retire stage restarts the
    // walk from there. The stopped fetch cannot turn busy again, so the
    // start can be registered.
    reg         skip_go;

    always @(posedge clk)
        skip_go <= ~rst & walking & ~abandoned & skip_wait & ~fetch_busy & ~fetch_start &
                   ~skip_go;

    // The lane keeps its own copy of the table's port B steal, so that the
    // flush starts from a register beside the retire stage and not from the
    // table's write register. It has no reset because it only acts while
    // the lane walks, which it never does in the cycle after a reset.
    reg         steal_trans;

    always @(posedge clk)
        steal_trans <= steal_trans_next;

    // An abandoned walk is left at once and the pipeline is held in flush
    // until the next job starts, so that nothing behind it retires.
    wire        flush       = (walking & (steal_trans | flush_pending)) | halted;

    always @(posedge clk) begin
        if (rst | rollback)
            flush_pending <= 1'b0;
        else if (walking & steal_trans)
            flush_pending <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst | rollback)
            in_flight <= 6'd0;
        else
            in_flight <= in_flight + {5'd0, sym_valid & sym_ready} - {5'd0, retired};
    end

    lane_fetch fetch (
        .clk           (clk),
        .rst           (rst),
        .start         (fetch_start | skip_go),
        .start_pos     (skip_go ? skip_target : 12'd0),
        .stop          (fetch_stop),
        .job_port      (port),
        .job_start_word(start_word),
        .job_payload_off(payload_off),
        .job_payload_len(payload_len),
        .job_slot      (slot),
        .job_tail_map  (tail_map),
        .ended         (ended),
        .frame_len     (end_len),
        .written_valid (settle[0]),
        .written_match (written_match),
        .written_bytes (written_bytes),
        .rd_req        (rd_req),
        .rd_addr       (rd_addr),
        .rd_gnt        (|rd_gnt),
        .rd_dv         (rd_dv),
        .rd_data       (rd_data),
        .rd_turn       (rd_turn),
        .steal         (steal_shared),
        .mapsel_en     (mapsel_en),
        .mapsel_addr   (mapsel_addr),
        .mapsel_q      (mapsel_q),
        .cmap_en       (cmap_en),
        .cmap_addr     (cmap_addr),
        .cmap_q        (cmap_q),
        .retired_count (arch_count),
        .retired_valid (walking & ~init),
        .buffer_pos    (buffer_pos),
        .buffer_class  (buffer_class),
        .buffer_byte   (buffer_byte),
        .fill_low      (fill),
        .fill_step     (fill_step),
        .end_known     (end_known),
        .end_count     (end_count),
        .fetched       (fetched),
        .busy          (fetch_busy)
    );

    lane_issue issue (
        .clk              (clk),
        .rst              (rst),
        .reload           (rollback),
        .arch_count       (arch_count),
        .arch_phase       (arch_phase),
        .arch_fail        (arch_fail),
        .arch_c0_active   (arch_c0_active),
        .arch_c0_deadline (arch_c0_deadline),
        .arch_c1_active   (arch_c1_active),
        .arch_c1_deadline (arch_c1_deadline),
        .arch_bt_active   (arch_bt_active),
        .arch_bt_end      (arch_bt_end),
        .fill             (fill),
        .fill_step        (fill_step),
        .end_known        (end_known),
        .end_count        (end_count),
        .buffer_pos       (buffer_pos),
        .buffer_class     (buffer_class),
        .buffer_byte      (buffer_byte),
        .bt_ready         (bt_ready),
        .bt_result        (bt_result),
        .idle_pipe        (retire_idle & (in_flight == 6'd0) & ~sym_valid & ~loop_busy),
        .sym_valid        (sym_valid),
        .sym_class        (sym_class),
        .sym_tag          (sym_tag),
        .sym_ready        (sym_ready),
        .drain            (drain),
        .resync           (resync),
        .done             (issue_done)
    );

    lane_loop #(.TAG_BITS(11)) loop (
        .clk           (clk),
        .rst           (rst),
        .sym_valid     (sym_valid),
        .sym_class     (sym_class),
        .sym_tag       (sym_tag),
        .sym_ready     (sym_ready),
        .drain         (drain),
        .hold          (hold),
        .restart       (rollback),
        .restart_state (arch_state),
        .slot          (slot),
        .root_steal    (steal_shared),
        .trans_en      (trans_en),
        .trans_a_addr  (trans_a_addr),
        .trans_a_addr_copy (trans_a_addr_copy),
        .trans_a_q     (trans_a_q[18:0]),
        .trans_b_addr  (trans_b_addr),
        .trans_b_q     (trans_b_q[18:0]),
        .root_en       (root_en),
        .root_addr     (root_addr),
        .root_q        (root_q),
        .res_valid     (loop_valid),
        .res_state     (loop_state),
        .res_tag       (loop_tag),
        .busy          (loop_busy)
    );

    lane_retire retire (
        .clk              (clk),
        .rst              (rst),
        .init             (init),
        .init_state       (init_state),
        .init_c0          (init_c0),
        .init_c1          (init_c1),
        .res_valid        (loop_valid),
        .res_state        (loop_state),
        .res_tag          (loop_tag),
        .hold             (hold),
        .idle_state       (idle_state),
        .check_from       (check_from),
        .checking         (skip_check),
        .skipping         (skip_wait),
        .check_done       (skip_done),
        .check_skip       (skip_take),
        .skip_go          (skip_go),
        .skip_target      (skip_target),
        .walk_byte        (walk_byte),
        .flush            (flush),
        .resync           (resync),
        .rollback         (rollback),
        .retired          (retired),
        .idle             (retire_idle),
        .arch_state       (arch_state),
        .arch_count       (arch_count),
        .arch_phase       (arch_phase),
        .arch_fail        (arch_fail),
        .arch_c0_active   (arch_c0_active),
        .arch_c0_deadline (arch_c0_deadline),
        .arch_c1_active   (arch_c1_active),
        .arch_c1_deadline (arch_c1_deadline),
        .arch_bt_active   (arch_bt_active),
        .arch_bt_end      (arch_bt_end),
        .save_c0          (save_c0),
        .save_c1          (save_c1),
        .bt_ready         (bt_ready),
        .bt_result        (bt_result),
        .rep_valid        (rep_valid),
        .rep_rule         (rep_rule),
        .rep_pos          (rep_pos),
        .rep_ready        (rep_ready),
        .steal            (steal_shared),
        .action_en        (action_en),
        .action_addr      (action_addr),
        .action_q         (action_q),
        .aux_en           (aux_en),
        .aux_addr         (aux_addr),
        .aux_q            (aux_q)
    );

    lane_skip skipper (
        .clk          (clk),
        .rst          (rst),
        .start        (accept),
        .job_port     (job_port),
        .job_frame_no (job_frame_no),
        .job_group    (job_group),
        .job_longest  (job_longest),
        .job_depth    (job_depth),
        .job_noskip   (job_noskip),
        .payload_off  (payload_off),
        .payload_len  (payload_len),
        .ended        (ended),
        .end_len      (end_len),
        .ends_valid   (settle[2]),
        .ends_past    (ends_past),
        .hq_addr      (hq_addr),
        .hq_port      (hq_port),
        .hq_take      (hq_take),
        .hq_data      (hq_data),
        .query        (skip_check & walking & ~init),
        .count        (arch_count),
        .done         (skip_done),
        .skip         (skip_take),
        .target       (skip_target),
        .check_from   (check_from)
    );

    // -----------------------------------------------------------------------
    // Reports: rule action lookup and the first eight distinct rules
    // -----------------------------------------------------------------------

    reg         rule_wait;
    reg  [8:0]  rule_index;
    reg  [10:0] rule_pos;
    reg  [3:0]  stored;
    reg  [7:0]  filled;
    reg  [7:0]  known;
    reg  [8:0]  stored_rule [0:7];
    reg  [20:0] alert_list [0:7];
    reg  [2:0]  sending;
    reg         drop_found;

    assign rep_ready = ~rule_wait & ~steal_shared;
    assign rule_en   = rep_valid & rep_ready;
    assign rule_addr = rep_rule;

    // The rule is compared with the stored ones while its action bit is read.
    // No report is taken in the cycle that stores the one before it, so the
    // compare sees every rule stored so far.
    wire        keep_rule = rule_wait & ~abandoned & ~halted & (known == 8'd0);

    integer k;
    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1)
            known[k] <= filled[k] & (stored_rule[k] == rep_rule);
    end

    // Reports of an abandoned job are taken and dropped
    always @(posedge clk) begin
        al_unsent <= 1'b0;
        if (rst | init) begin
            rule_wait  <= 1'b0;
            stored     <= 4'd0;
            filled     <= 8'd0;
            drop_found <= 1'b0;
        end else begin
            if (rule_en) begin
                rule_wait  <= 1'b1;
                rule_index <= rep_rule;
                rule_pos   <= rep_pos;
            end
            if (rule_wait & ~abandoned & ~halted & rule_q)
                drop_found <= 1'b1;
            if (keep_rule & filled[7])
                al_unsent <= 1'b1;
            if (keep_rule & ~filled[7]) begin
                stored <= stored + 4'd1;
                filled <= {filled[6:0], 1'b1};
            end
            if (rule_wait)
                rule_wait <= 1'b0;
        end
    end

    integer n;
    always @(posedge clk) begin
        for (n = 0; n < 8; n = n + 1)
            if (keep_rule & ~filled[n] & ((n == 0) | filled[(n + 7) % 8]))
                stored_rule[n] <= rule_index;
        if (keep_rule & ~filled[7])
            alert_list[stored[2:0]] <= {rule_q, rule_pos, rule_index};
    end

    // -----------------------------------------------------------------------
    // Job sequence
    // -----------------------------------------------------------------------

    // The end of the walk is registered. Nothing that it tests moves again
    // once the walk is done, except a flush, which is tested again here.
    reg         walked;

    assign walk_ready = walking & ~init & ~rollback & ~flush & issue_done & retire_idle &
                        (in_flight == 6'd0) & ended & ~fetch_busy & ~rep_valid & ~rule_wait;

    always @(posedge clk)
        walked <= walk_ready & (fin_age == 4'd8);

    assign walk_done = walked & walking & ~init & ~rollback & ~flush;

    // The alerts go out before the write, so that an abandonment found while
    // they are sent still turns the write into a clear. The alert on offer
    // when it is found is sent, because the collector never drops a request
    // that it has chosen.
    reg  [6:0]  alerts_after;
    wire        last_alert = ~alerts_after[0];

    always @(posedge clk) begin
        init      <= 1'b0;
        res_valid <= 1'b0;
        if (rst) begin
            job       <= J_IDLE;
            fr_req    <= 1'b0;
            fw_req    <= 1'b0;
            al_valid  <= 1'b0;
            res_drop  <= 1'b0;
            res_cut   <= 1'b0;
            halted    <= 1'b0;
            read_done <= 1'b0;
        end else begin
            if (init)
                halted <= 1'b0;

            case (job)
                J_IDLE:
                    if (accept) begin
                        job    <= J_READ;
                        fr_req <= 1'b1;
                    end
                J_READ: begin
                    // The walk waits for the first horizon sample of the job's
                    // port, so that a job behind the horizon at its hand-off
                    // is never walked.
                    if ((fr_ack | read_done) & settle[0]) begin
                        read_done <= 1'b0;
                        if (abandoned) begin
                            fw_req <= 1'b1;
                            halted <= 1'b1;
                            job    <= J_WRITE;
                        end else begin
                            init <= 1'b1;
                            job  <= J_WALK;
                        end
                    end else if (fr_ack)
                        read_done <= 1'b1;

                    if (fr_ack) begin
                        fr_req <= 1'b0;
                        if (~fr_valid) begin
                            init_state <= start_state;
                            init_c0    <= 14'd0;
                            init_c1    <= 14'd0;
                        end else if (fr_slot != slot) begin
                            init_state <= resume_state;
                            init_c0    <= 14'd0;
                            init_c1    <= 14'd0;
                        end else begin
                            init_state <= fr_state;
                            init_c0    <= fr_c0;
                            init_c1    <= fr_c1;
                        end
                    end
                end
                J_WALK:
                    if (abandoned & ~init) begin
                        fw_req <= 1'b1;
                        halted <= 1'b1;
                        job    <= J_WRITE;
                    end else if (walk_done) begin
                        fw_req   <= end_err | ~filled[0];
                        al_valid <= ~end_err & filled[0];
                        job      <= (end_err | ~filled[0]) ? J_WRITE : J_ALERT;
                    end
                J_ALERT:
                    if (al_ready & (last_alert | abandoned)) begin
                        fw_req   <= 1'b1;
                        halted   <= abandoned;
                        al_valid <= 1'b0;
                        job      <= J_WRITE;
                    end
                // The result leaves with the first cycle of J_IDLE, while
                // port and frame_no still hold this job, because a job
                // taken in that cycle loads them only at its end.
                J_WRITE:
                    if (fw_ack) begin
                        fw_req    <= 1'b0;
                        res_valid <= 1'b1;
                        res_drop  <= drop_found & ~abandoned;
                        res_cut   <= ended & end_err & ~abandoned;
                        job       <= J_IDLE;
                    end
                default:
                    job <= J_IDLE;
            endcase
        end
    end

    // Raise terms of the write request, split from the acknowledges that
    // complete them, so that the flow table keeps its own copy of the
    // request without a path from here into its arbiter.
    assign fw_rise_read  = (job == J_READ) & settle[0] & abandoned;
    assign fw_rise_now   = (fw_rise_read & read_done) |
                           ((job == J_WALK) & ((abandoned & ~init) | (walk_done & (end_err | ~filled[0]))));
    assign fw_rise_alert = (job == J_ALERT) & (last_alert | abandoned);

    assign fw_flow  = flow;
    assign fw_dir   = direction;
    assign fw_gslot = group_slot;
    assign fw_slot  = slot;
    assign fw_state = arch_state;

    // The write fields are registers that follow the job until the write is
    // raised and hold while it is up. The walk state has settled by then, and
    // a write is a clear exactly when the job was abandoned in the cycle that
    // raised it, which is what halted keeps.
    always @(posedge clk) begin
        if (~fw_req) begin
            fw_c0    <= save_c0;
            fw_c1    <= save_c1;
            fw_block <= drop_found & ~abandoned;
            fw_abort <= end_err & ~abandoned;
        end
    end

    assign fw_clear = halted;

    assign al_port     = port;
    assign al_frame_no = frame_no;

    // The alert on offer is a register, loaded with the next entry as each
    // one is taken
    reg  [20:0] alert_entry;

    always @(posedge clk) begin
        if (walk_done) begin
            sending      <= 3'd0;
            alerts_after <= filled[7:1];
            alert_entry  <= alert_list[3'd0];
        end else if (al_valid & al_ready) begin
            sending      <= sending + 3'd1;
            alerts_after <= {1'b0, alerts_after[6:1]};
            alert_entry  <= alert_list[sending + 3'd1];
        end
    end

    assign al_rule     = alert_entry[8:0];
    assign al_pos      = alert_entry[19:9];
    assign al_drop     = alert_entry[20];
    assign al_ts       = timestamp;

    assign res_port     = port;
    assign res_frame_no = frame_no;
    assign res_lane     = LANE[2:0];

endmodule
