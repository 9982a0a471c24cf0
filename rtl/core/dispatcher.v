// ---------------------------------------------------------------------------
// dispatcher.v : job dispatch, bucket map, migration and table swap
// ---------------------------------------------------------------------------

module dispatcher #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst,
    input  wire [31:0]         now,

    // frame descriptors, port 0 in the low fields
    input  wire [3:0]          fd_valid,
    output reg  [3:0]          fd_ready,
    input  wire [63:0]         fd_frame_no,
    input  wire [39:0]         fd_start,
    input  wire [3:0]          fd_inspect,
    input  wire [43:0]         fd_payload_off,
    input  wire [43:0]         fd_payload_len,
    input  wire [255:0]        fd_sig,
    input  wire [63:0]         fd_hash,
    input  wire [15:0]         fd_class,
    input  wire [3:0]          fd_dir,
    input  wire [3:0]          fd_finrst,
    input  wire [127:0]        fd_ts,
    output wire [3:0]          fd_full,

    // frame ends
    input  wire [3:0]          fe_valid,
    input  wire [63:0]         fe_frame_no,
    input  wire [3:0]          fe_err,

    // dispatch records to release
    output reg  [3:0]          dj_valid,
    output reg  [63:0]         dj_frame_no,
    output reg  [7:0]          dj_njobs,
    output reg  [3:0]          dj_blocked,
    output reg  [3:0]          dj_uninspected,

    // jobs, one bus shared by the lanes
    output reg  [LANES-1:0]    job_valid,
    input  wire [LANES-1:0]    job_ready,
    output reg  [1:0]          job_port,
    output reg  [15:0]         job_frame_no,
    output reg  [9:0]          job_start,
    output reg  [10:0]         job_payload_off,
    output reg  [10:0]         job_payload_len,
    output reg  [5:0]          job_group,
    output reg  [5:0]          job_slot,
    output reg  [12:0]         job_idle,
    output reg  [12:0]         job_start_state,
    output reg  [12:0]         job_resume,
    output reg  [5:0]          job_tail_map,
    output reg  [5:0]          job_longest,
    output reg  [10:0]         job_depth,
    output reg                 job_noskip,
    output reg  [10:0]         job_flow,
    output reg                 job_dir,
    output reg                 job_gslot,
    output reg  [31:0]         job_ts,
    output reg                 job_last,

    // flow state service
    input  wire [LANES-1:0]    fr_req,
    input  wire [LANES-1:0]    fr_rise,
    input  wire [LANES*11-1:0] fr_flow,
    input  wire [LANES-1:0]    fr_dir,
    input  wire [LANES-1:0]    fr_gslot,
    output wire [LANES-1:0]    fr_ack,
    output wire                fr_valid,
    output wire [5:0]          fr_slot,
    output wire [12:0]         fr_state,
    output wire [13:0]         fr_c0,
    output wire [13:0]         fr_c1,
    input  wire [LANES-1:0]    fw_req,
    input  wire [LANES-1:0]    fw_rise,
    input  wire [LANES*11-1:0] fw_flow,
    input  wire [LANES-1:0]    fw_dir,
    input  wire [LANES-1:0]    fw_gslot,
    input  wire [LANES*6-1:0]  fw_slot,
    input  wire [LANES*13-1:0] fw_state,
    input  wire [LANES*14-1:0] fw_c0,
    input  wire [LANES*14-1:0] fw_c1,
    input  wire [LANES-1:0]    fw_block,
    input  wire [LANES-1:0]    fw_abort,
    input  wire [LANES-1:0]    fw_clear,
    output wire [LANES-1:0]    fw_ack,

    // descriptor and class writes, swap
    input  wire                dw_valid,
    input  wire [5:0]          dw_group,
    input  wire [95:0]         dw_data,
    input  wire                pc_valid,
    input  wire [31:0]         pc_data,
    input  wire                gs_valid,
    input  wire [18:0]         gs_data,
    input  wire                swap_req,
    output wire                swap_busy,
    output wire [3:0]          epoch,
    output wire [10:0]         old_epoch_jobs,
    output wire [32*22-1:0]    pc_table,

    // migration settings
    input  wire                mig_enable,
    input  wire [31:0]         mig_high,
    input  wire [31:0]         mig_hold,
    input  wire [31:0]         mig_cool,
    input  wire [31:0]         mig_window,

    // ageing settings
    input  wire [4:0]          age_unit,
    input  wire [6:0]          age_limit,

    // event pulses for the counters
    output wire                stat_stall,
    output wire                stat_evict,
    output reg                 stat_migrate
);

    localparam SIDE = 4'd8;

    // Lane cycles of a job beside its walk, counted as bytes in the backlog
    // and the bucket load, so that queues of short jobs weigh as they run.
    localparam [11:0] JOB_COST = 12'd48;

    // active descriptor bank; the other one is the shadow
    reg bank;

    // fr_flow and fw_flow are not needed: the flow table follows each lane's
    // job from its hand-off, including a redirect to the victim buffer
    wire unused_flow = ^{fr_flow, fw_flow};

    // The queues count the frame numbers, which the ports give one after
    // another from the reset, and take the hash from the signature.
    wire unused_queued = ^{fd_frame_no, fd_hash};

    // reserved bits of the register words
    wire unused_words = ^{dw_data[94:84], dw_data[63:58], dw_data[31], pc_data[24:20]};

    // -----------------------------------------------------------------------
    // Queue pointers: eight lane queues and the side queue, 32 jobs each
    // -----------------------------------------------------------------------

    reg [5:0] q_wr  [0:8];
    reg [5:0] q_rd  [0:8];
    reg [5:0] q_fin [0:8];

    wire [53:0] q_wr_flat;
    wire [53:0] q_fin_flat;
    genvar gq;
    generate
        for (gq = 0; gq < 9; gq = gq + 1) begin : flat
            assign q_wr_flat[gq*6 +: 6]  = q_wr[gq];
            assign q_fin_flat[gq*6 +: 6] = q_fin[gq];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Memories: jobs, descriptors, bucket table, group selection
    // -----------------------------------------------------------------------

    // job record
    //   102:101 port, 100:85 frame, 84:75 start, 74:64 offset, 63:53 length,
    //   52:47 group, 46 gslot, 45:36 entry, 35 generation, 34 dir,
    //   33:2 time stamp, 1 last, 0 bank
    reg  [102:0] job_mem [0:511];
    wire         jm_we;
    wire [8:0]   jm_waddr;
    wire [102:0] jm_wdata;
    reg  [8:0]   jm_raddr;
    reg  [102:0] jm_rdata;

    always @(posedge clk) begin
        if (jm_we) job_mem[jm_waddr] <= jm_wdata;
        jm_rdata <= job_mem[jm_raddr];
    end

    // descriptor: 68 noskip, 67:57 depth, 56:44 resume, 43:31 start,
    //   30:25 longest, 24:19 tail map, 18:13 slot, 12:0 idle
    (* ram_style = "distributed" *)
    reg  [68:0] desc_mem [0:127];
    reg  [6:0]  dm_raddr;
    reg  [68:0] dm_rdata;
    reg  [63:0] desc_ok [0:1];

    always @(posedge clk) begin
        if (dw_valid)
            desc_mem[{!bank, dw_group}] <= {dw_data[75], dw_data[74:64],
                                             dw_data[57:45], dw_data[44:32], dw_data[30:25],
                                             dw_data[24:19], dw_data[18:13], dw_data[12:0]};
        dm_rdata <= desc_mem[dm_raddr];
    end

    // bucket: 46:31 load of the window before, 30 load window, 29:14 load,
    //   13:8 marker position, 7:4 marker queue, 3 marker valid, 2:0 lane
    reg  [46:0] bkt_mem [0:255];
    reg         bk_we;
    reg  [7:0]  bk_waddr;
    reg  [46:0] bk_wdata;
    reg  [7:0]  bk_raddr;
    reg  [46:0] bk_rdata;

    always @(posedge clk) begin
        if (bk_we) bkt_mem[bk_waddr] <= bk_wdata;
        bk_rdata <= bkt_mem[bk_raddr];
    end

    // lanes field of each descriptor, both banks
    reg  [7:0]  lanes_mem [0:127];

    always @(posedge clk)
        if (dw_valid) lanes_mem[{!bank, dw_group}] <= dw_data[83:76];

    reg  [11:0] gsel_mem [0:63];
    reg  [63:0] gsel_ok0;
    reg  [63:0] gsel_ok1;

    always @(posedge clk)
        if (gs_valid) gsel_mem[{!bank, gs_data[18:15], gs_data[14]}] <= {gs_data[12:7], gs_data[5:0]};

    // -----------------------------------------------------------------------
    // Flow table
    // -----------------------------------------------------------------------

    wire        lk_ready;
    wire        lk_req;
    wire        lk_done;
    wire        lk_retry;
    wire        lk_full;
    wire [9:0]  lk_index;
    wire        lk_gen;
    wire        lk_blocked;
    wire        ev_req;
    wire [7:0]  ev_bucket;
    wire        ho_hold;
    wire [10:0] ho_flow;
    wire        end_valid;
    wire [2:0]  end_lane;
    wire [3:0]  pend_open;

    // prep stage: the frame whose lookup is requested next
    reg         prep_busy;
    reg         prep_ready;
    reg  [3:0]  prep_step;
    reg  [1:0]  prep_port;
    reg  [15:0] prep_frame;
    reg  [63:0] prep_sig;
    reg  [7:0]  prep_set;
    reg         prep_dir;
    reg         prep_fin;
    reg  [7:0]  prep_hash;
    reg  [3:0]  prep_class;
    reg         prep_inspect;
    reg  [9:0]  prep_start;
    reg  [10:0] prep_off;
    reg  [10:0] prep_len;
    reg  [31:0] prep_ts;
    reg  [7:0]  prep_ticket;
    reg         prep_end;
    reg         prep_go;
    reg  [11:0] prep_groups;
    reg  [1:0]  prep_gsel_ok;
    reg         prep_g0;
    reg         prep_g1;
    reg         prep_select;
    reg  [5:0]  prep_first;
    reg  [7:0]  prep_mask;
    reg  [7:0]  prep_range;
    reg  [7:0]  prep_bucket;

    // back stage: the frame in the lookup engine, then its jobs
    reg  [1:0]  back;
    reg  [1:0]  cur_port;
    reg  [15:0] cur_frame;
    reg         cur_dir;
    reg  [9:0]  cur_start;
    reg  [10:0] cur_off;
    reg  [10:0] cur_len;
    reg  [31:0] cur_ts;
    reg  [11:0] cur_groups;
    reg         cur_g0;
    reg         cur_g1;
    reg         cur_select;
    reg  [7:0]  cur_bucket;
    reg  [7:0]  cur_range;
    reg  [7:0]  cur_set;
    reg  [7:0]  cur_ticket;
    reg         cur_end;
    reg         cur_side_ok;
    reg  [3:0]  step;
    reg         room_early;
    reg  [5:0]  fill_q;

    // frame ends passed on to the flow table
    reg  [3:0]  table_fe_valid;
    reg  [63:0] table_fe_frame_no;
    reg  [3:0]  table_fe_err;

    reg         ho_valid;
    reg  [2:0]  ho_lane;
    reg  [LANES-1:0] h_hot;
    reg  [102:0] h_job;

    // Copies of the lanes' flow requests, so that the flow table's arbiter
    // works from registers here instead of from the lanes across the device.
    // A read request's copy rises in the cycle after its raise term. A write
    // request's copy follows the lane's registered request a cycle late,
    // because the raise logic of a write lies deep in the lane, and taking it
    // across pulled the lane's own walk logic towards the arbiter. Both fall
    // in the cycle after the acknowledge.
    reg [LANES-1:0] fr_seen;
    reg [LANES-1:0] fw_seen;

    always @(posedge clk) begin
        if (rst) begin
            fr_seen <= {LANES{1'b0}};
            fw_seen <= {LANES{1'b0}};
        end else begin
            fr_seen <= (fr_seen & ~fr_ack) | fr_rise;
            fw_seen <= fw_req & ~fw_ack;
        end
    end

`ifndef SYNTHESIS
    // the write copy lags the lane's request by its first cycle only
    reg [LANES-1:0] fw_first;

    always @(posedge clk)
        fw_first <= rst ? {LANES{1'b0}} : fw_rise;

    always @(posedge clk)
        if (!rst && (fr_seen != fr_req || fw_seen != (fw_req & ~fw_first))) begin
            $display("ERROR %m: request copies %b %b differ from the requests %b %b",
                     fr_seen, fw_seen, fr_req, fw_req);
            $stop;
        end
`endif

    flow_table #(.LANES(LANES)) table_unit (
        .clk         (clk),
        .rst         (rst),
        .now         (now),
        .age_unit    (age_unit),
        .age_limit   (age_limit),
        .lk_ready    (lk_ready),
        .lk_req      (lk_req),
        .lk_port     (prep_port),
        .lk_frame_no (prep_frame),
        .lk_sig      (prep_sig),
        .lk_set      (prep_set),
        .lk_dir      (prep_dir),
        .lk_finrst   (prep_fin),
        .lk_bucket   (cur_bucket[2:0]),
        .lk_select   (cur_select),
        .lk_room     (room_early),
        .lk_end      (prep_end),
        .lk_done     (lk_done),
        .lk_retry    (lk_retry),
        .lk_full     (lk_full),
        .lk_index    (lk_index),
        .lk_gen      (lk_gen),
        .lk_blocked  (lk_blocked),
        .ev_req      (ev_req),
        .ev_bucket   (ev_bucket),
        .ev_marker   ({bk_rdata[3], bk_rdata[7:4], bk_rdata[13:8]}),
        .q_wr        (q_wr_flat),
        .q_end       (q_fin_flat),
        .fe_valid    (table_fe_valid),
        .fe_frame_no (table_fe_frame_no),
        .fe_err      (table_fe_err),
        .ho_valid    (ho_valid),
        .ho_hot      (h_hot),
        .ho_index    (h_job[45:36]),
        .ho_gen      (h_job[35]),
        .ho_hold     (ho_hold),
        .ho_flow     (ho_flow),
        .end_valid   (end_valid),
        .end_lane    (end_lane),
        .pend_open   (pend_open),
        .fr_req      (fr_seen),
        .fr_dir      (fr_dir),
        .fr_gslot    (fr_gslot),
        .fr_ack      (fr_ack),
        .fr_valid    (fr_valid),
        .fr_slot     (fr_slot),
        .fr_state    (fr_state),
        .fr_c0       (fr_c0),
        .fr_c1       (fr_c1),
        .fw_req      (fw_seen),
        .fw_dir      (fw_dir),
        .fw_gslot    (fw_gslot),
        .fw_slot     (fw_slot),
        .fw_state    (fw_state),
        .fw_c0       (fw_c0),
        .fw_c1       (fw_c1),
        .fw_block    (fw_block),
        .fw_abort    (fw_abort),
        .fw_clear    (fw_clear),
        .fw_ack      (fw_ack),
        .stat_stall  (stat_stall),
        .stat_evict  (stat_evict)
    );

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------

    localparam I_INIT  = 2'd0;
    localparam I_RUN   = 2'd1;
    localparam I_MOVE  = 2'd2;
    localparam I_MOVE2 = 2'd3;

    localparam B_IDLE = 2'd0;
    localparam B_LOOK = 2'd1;
    localparam B_JOBS = 2'd2;

    localparam H_IDLE = 3'd0;
    localparam H_ADDR = 3'd1;
    localparam H_READ = 3'd2;
    localparam H_HOLD = 3'd3;
    localparam H_RES  = 3'd4;
    localparam H_WAIT = 3'd5;

    reg  [3:0]  epoch_count;
    reg         swap_pending;
    reg         swap_ready;
    reg  [10:0] old_count;
    reg  [10:0] total_out;

    reg  [21:0] pc_shadow [0:31];
    reg  [21:0] pc_active [0:31];
    reg         swap_copy;

    reg  [1:0]  intake;
    reg  [1:0]  rr_port;
    reg  [8:0]  init_ptr;
    reg  [2:0]  cur_lane;
    reg  [2:0]  map_lane;
    reg  [16:0] cur_load;
    reg  [15:0] cur_load_last;
    reg  [11:0] cur_cost;
    reg  [12:0] cur_cost2;
    reg  [1:0]  cur_njobs;
    reg  [1:0]  cur_made;
    reg  [1:0]  jobs_left;
    reg  [5:0]  wr_q;
    reg  [3:0]  job_queue;
    reg         cur_blocked;
    reg  [9:0]  cur_index;
    reg         cur_gen;

    // descriptor queues, 32 frames a port
    localparam QB = 5;
    localparam QW = 135;

    reg  [QB:0]   dq_wr    [0:3];
    reg  [QB:0]   dq_rd    [0:3];
    reg  [QB:0]   dq_held  [0:3];
    reg  [3:0]    dq_any;
    reg  [3:0]    dq_room;
    reg  [15:0]   dq_frame [0:3];
    reg  [3:0]    dq_busy;
    wire [4*QW-1:0] dq_rdata;

    // set order: tickets per set, and the ticket of each port's head
    reg  [7:0]  take_set;
    reg         take_inspect;
    reg  [3:0]  head_known;
    reg  [3:0]  head_inspect;
    reg  [7:0]  head_set    [0:3];
    reg  [7:0]  head_ticket [0:3];
    reg  [3:0]  head_ok;
    reg  [3:0]  pend_q;
    reg  [7:0]  pend_set    [0:3];
    reg  [7:0]  pend_ticket [0:3];
    reg  [15:0] serve_match;
    reg  [3:0]  next_match;
    reg         serve_we;

    // heads retried for room, and the queue they wait for
    reg  [3:0]  wait_room;
    reg  [3:0]  wait_behind [0:3];
    reg  [3:0]  wait_queue [0:3];
    reg  [1:0]  wait_need  [0:3];
    reg  [1:0]  wait_port;
    reg  [1:0]  wait_at;
    reg  [1:0]  wait_at1;
    reg  [1:0]  wait_at2;
    reg  [3:0]  wait_q1;
    reg  [1:0]  wait_n1;
    reg  [1:0]  wait_n2;
    reg  [5:0]  wait_fill;
    reg         wait_ok;
    reg         wait_first;
    reg         wait_first1;
    reg         wait_first2;
    reg         wait_block;
    reg         wait_mine;
    reg  [3:0]  wait_go;
    reg  [3:0]  wait_same;
    reg  [3:0]  wait_ahead;
    reg  [7:0]  serve_set;
    reg  [7:0]  serve_ticket;
    reg  [1:0]  probe_port;
    reg         probe_go;
    reg  [1:0]  probe_at;
    reg  [7:0]  probe_set;
    reg  [7:0]  probe_ticket;
    reg         probe_found;
    reg         probe_hit;
    reg  [1:0]  probe_for;
    reg         tk_valid;
    reg         tk_inspect;
    reg  [1:0]  tk_port;
    reg  [QB-1:0] tk_slot;
    reg  [7:0]  tk_set;
    reg  [7:0]  tk_ticket;
    wire [4*8-1:0] tk_rdata;

    // frame ends waiting for their lookups
    reg  [QB:0]          fe_wait [0:3];
    reg  [4*(1<<QB)-1:0] fe_bad;
    reg  [3:0]           rel_ahead;

    // dispatch records as sent, kept apart from the output ports
    reg  [3:0]  rec_valid;
    reg  [3:0]  rec_inspected;

    reg  [2:0]  hand;
    reg         h_prime;
    reg  [LANES-1:0] h_above;
    reg  [3:0]  h_queue;

    reg  [LANES-1:0] inflight;
    reg  [3:0]  inf_queue [0:LANES-1];
    reg  [10:0] inf_len   [0:LANES-1];
    reg  [LANES-1:0] inf_bank;
    reg         end_seen;
    reg  [2:0]  end_slot;
    reg  [3:0]  end_queue;
    reg  [10:0] end_len;
    reg         end_bank;

    reg  [16:0]      backlog    [0:LANES-1];
    reg  [7:0]       lane_range [0:LANES-1];
    reg  [LANES-1:0] job_lane_hot;
    reg  [2:0]       job_lane;
    reg  [LANES-1:0] add_hot;
    reg  [LANES-1:0] sub_hot;
    reg  [11:0]      add_len;
    reg  [11:0]      sub_len;

    reg         fence;
    reg  [10:0] fence_marker;
    reg  [5:0]  fence_wr;
    reg  [5:0]  fence_fin;
    reg  [1:0]  fence_age;
    reg  [2:0]  side_lane;
    reg  [7:0]  side_bucket;

    reg  [255:0] cool;
    reg  [7:0]  cool_bucket [0:7];
    reg  [31:0] cool_until  [0:7];
    reg  [2:0]  cool_head;
    reg  [3:0]  cool_count;
    reg         cool_due;
    wire        cool_pop = cool_due && intake != I_MOVE2;

    reg         window;
    reg  [31:0] window_timer;
    reg         window_turn;

    // lane loads of this window and the one before
    reg  [15:0]      lane_load      [0:LANES-1];
    reg  [15:0]      lane_load_last [0:LANES-1];
    reg  [LANES-1:0] load_hot;
    reg  [15:0]      load_base;
    reg  [15:0]      load_len;
    wire [16:0]      lane_load_sum = {1'b0, load_base} + {1'b0, load_len};

    reg  [2:0]  scan_lane;
    reg  [2:0]  scan_idx;
    reg  [16:0] scan_bl;
    reg  [16:0] scan_max;
    reg  [2:0]  scan_max_lane;
    reg  [15:0] scan_now;
    reg  [15:0] scan_last;
    reg  [7:0]  pass_range;
    reg  [2:0]  pass_src;
    reg  [16:0] max_bl;
    reg  [2:0]  max_lane;

    // lane weights, two stages behind the backlog scan
    reg  [2:0]  weigh_idx;
    reg  [16:0] weigh_bl;
    reg  [15:0] weigh_load;
    reg  [2:0]  rank_idx;
    reg  [15:0] rank_load;
    reg  [17:0] rank_weight;
    reg  [7:0]  rank_range;
    reg  [2:0]  rank_src;
    reg  [17:0] rank_min;
    reg  [15:0] rank_min_load;
    reg  [2:0]  rank_min_lane;
    reg         rank_min_ok;
    reg  [15:0] rank_src_load;
    wire        rank_lower = rank_range[rank_idx] &&
                             (rank_idx == 3'd0 || !rank_min_ok || rank_weight < rank_min);

    reg         min_found;
    reg  [2:0]  min_src;
    reg  [17:0] min_weight;
    reg  [15:0] min_load;
    reg  [2:0]  min_lane;
    reg  [15:0] src_load;
    reg  [17:0] room_high;
    reg  [16:0] room_share;
    reg         loads_ready;
    reg         loads_fresh;
    reg         load_high;
    reg         load_low;
    reg         hold_done;

    reg         watch_valid;
    reg  [2:0]  watch_lane;
    reg  [31:0] watch_since;

    reg         search;
    reg  [8:0]  search_count;
    reg  [2:0]  search_src;
    reg  [2:0]  search_dst;
    reg  [17:0] search_margin;
    reg  [7:0]  search_range;
    reg         best_valid;
    reg  [7:0]  best_bucket;
    reg  [15:0] best_load;
    reg  [7:0]  scan_ptr;
    reg         scan_rd;
    reg  [7:0]  scan_at;
    reg         scan_valid;
    reg  [7:0]  scan_bucket;
    reg  [2:0]  scan_lane_q;
    reg         scan_cool;
    reg  [15:0] scan_bucket_now;
    reg  [15:0] scan_bucket_last;
    reg         scan_same;
    reg         cand_valid;
    reg  [7:0]  cand_bucket;
    reg  [2:0]  cand_lane;
    reg         cand_cool;
    reg  [15:0] cand_load;

    reg         mv_pending;
    reg  [46:3] mv_entry;
    reg  [7:0]  mv_bucket;
    reg  [2:0]  mv_target;

    assign epoch          = epoch_count;
    assign old_epoch_jobs = old_count;
    assign swap_busy      = swap_pending || (old_count != 11'd0);

    genvar gp;
    generate
        for (gp = 0; gp < 32; gp = gp + 1) begin : pc_out
            assign pc_table[gp*22 +: 22] = pc_active[gp];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Intake: descriptor queues, pick, prep, lookup, jobs
    // -----------------------------------------------------------------------

    // Descriptors are taken into a queue of 32 per port, one a cycle and the
    // lowest port first, so that a front end ends its frame and goes on while
    // earlier frames wait. A port's frames leave its queue in frame order at
    // their dispatch records, and their numbers are counted, because a port
    // numbers its frames one after another from the reset.
    //
    // Entry: 134:125 start, 124 inspect, 123:113 offset, 112:102 length,
    //   101:38 signature, 37:34 class, 33 dir, 32 FIN or RST, 31:0 time stamp.
    //   The ticket is kept beside it and written a cycle after the take.
    assign fd_full = ~dq_room;

    wire [3:0] taking = fd_valid & fd_ready;
    wire [3:0] offer  = fd_valid & ~fd_ready & dq_room & {4{intake != I_INIT}};
    wire [3:0] grant  = offer & ~{|offer[2:0], |offer[1:0], offer[0], 1'b0};

    // An inspected frame draws the next ticket of its flow-table set when it
    // is taken, and is picked only once the set serves that ticket, that is
    // once every frame of the set taken before it has ended.
    (* ram_style = "distributed" *)
    reg  [7:0] tail_mem [0:255];
    (* ram_style = "distributed" *)
    reg  [7:0] head_mem [0:255];

    // A take reads its ticket into a register and the counter is advanced a
    // cycle later, so a take of the same set in the next cycle reads the
    // register instead.
    wire       tail_fresh = tk_valid && tk_inspect && tk_set == take_set;
    wire [7:0] ticket     = tail_fresh ? tk_ticket + 8'd1 : tail_mem[take_set];

    // A set's earlier frame has ended when the flow table drops its pending
    // record, one port at a time. The served ticket is written a cycle later.
    wire [3:0] pend_fall = pend_q & ~pend_open;
    wire [1:0] fall_port = {pend_fall[3] | pend_fall[2], pend_fall[3] | pend_fall[1]};

    always @(posedge clk) begin
        if (intake == I_INIT) begin
            tail_mem[init_ptr[7:0]] <= 8'd0;
            head_mem[init_ptr[7:0]] <= 8'd0;
        end else begin
            if (tk_valid && tk_inspect)
                tail_mem[tk_set] <= tk_ticket + 8'd1;
            if (serve_we)
                head_mem[serve_set] <= serve_ticket;
        end
    end

    genvar gd;
    generate
        for (gd = 0; gd < 4; gd = gd + 1) begin : queue
            (* ram_style = "distributed" *)
            reg  [QW-1:0] mem [0:(1<<QB)-1];

            (* ram_style = "distributed" *)
            reg  [7:0]    tickets [0:(1<<QB)-1];

            always @(posedge clk) begin
                if (taking[gd])
                    mem[dq_wr[gd][QB-1:0]] <= {fd_start[gd*10 +: 10], fd_inspect[gd],
                                               fd_payload_off[gd*11 +: 11], fd_payload_len[gd*11 +: 11],
                                               fd_sig[gd*64 +: 64], fd_class[gd*4 +: 4], fd_dir[gd],
                                               fd_finrst[gd], fd_ts[gd*32 +: 32]};
                if (tk_valid && tk_port == gd)
                    tickets[tk_slot] <= tk_ticket;
            end

            assign dq_rdata[gd*QW +: QW] = mem[dq_rd[gd][QB-1:0]];
            assign tk_rdata[gd*8 +: 8]    = tickets[dq_rd[gd][QB-1:0]];
        end
    endgenerate

    // A head may be picked once its entry is loaded and, when inspected, its
    // ticket is served and its port has no frame pending in the flow table.
    // The set's next frame may also be picked while the frame before it is
    // in the back stage with its frame end in, and then waits in prep for
    // its ticket, so that only its lookup follows that frame end.
    wire [3:0] ready_port = dq_any & ~dq_busy & head_known &
                            (~head_inspect | (((head_ok & ~pend_q) | next_match) & ~wait_room));

    wire pipe_empty = !prep_busy && back == B_IDLE;
    wire swap_now   = intake == I_RUN && swap_ready && pipe_empty;
    // A frame can choose the side queue before its lookup and write its jobs
    // there after a long retry, when the search has already seen the queue
    // empty. The move therefore tests the side queue again, with the pipeline
    // empty, and waits until the queue's jobs have ended.
    reg  side_clear_q;
    wire side_clear = !fence && q_rd[SIDE] == q_wr[SIDE] && q_fin[SIDE] == q_wr[SIDE];
    wire move_now   = intake == I_RUN && !swap_ready && mv_pending && pipe_empty && side_clear_q;
    wire pick_open  = intake == I_RUN && !swap_ready && !mv_pending && !prep_busy;

    // Next ready head, round robin from the port after the last pick. The
    // choice is registered and tested again when it is picked, so that the
    // round robin does not meet the prep registers in one cycle.
    reg       port_found;
    reg [1:0] port_next;
    reg [1:0] port_cand;
    integer n;
    always @(*) begin
        port_found = 1'b0;
        port_next  = 2'd0;
        for (n = 4; n >= 1; n = n - 1) begin
            port_cand = rr_port + n[1:0];
            if (ready_port[port_cand]) begin
                port_found = 1'b1;
                port_next  = port_cand;
            end
        end
    end
    reg       cand_found;
    reg [1:0] cand_port;
    always @(posedge clk) begin
        cand_found <= !rst && port_found;
        cand_port  <= port_next;
    end

    wire          pick       = pick_open && cand_found && ready_port[cand_port];
    wire [QW-1:0] pick_entry = dq_rdata[cand_port*QW +: QW];

    // group selection of the frame in prep
    wire [5:0]  gsel_addr = {bank, prep_class, prep_dir};
    wire [11:0] gsel_word = gsel_mem[gsel_addr];
    wire [5:0]  g0 = prep_groups[5:0];
    wire [5:0]  g1 = prep_groups[11:6];
    wire        g0_ok = prep_gsel_ok[0] && desc_ok[bank][g0];
    wire        g1_ok = prep_gsel_ok[1] && desc_ok[bank][g1];

    // lane range and effective bucket of the frame's lane mask
    reg [7:0] mask_range;
    reg [2:0] mask_low;
    always @(*) begin
        case (prep_mask)
            8'h0f:   begin mask_range = 8'h0f; mask_low = {1'b0, prep_hash[1:0]};  end
            8'hf0:   begin mask_range = 8'hf0; mask_low = {1'b1, prep_hash[1:0]};  end
            8'h03:   begin mask_range = 8'h03; mask_low = {2'b00, prep_hash[0]};   end
            8'h0c:   begin mask_range = 8'h0c; mask_low = {2'b01, prep_hash[0]};   end
            8'h30:   begin mask_range = 8'h30; mask_low = {2'b10, prep_hash[0]};   end
            8'hc0:   begin mask_range = 8'hc0; mask_low = {2'b11, prep_hash[0]};   end
            default: begin mask_range = 8'hff; mask_low = prep_hash[2:0];          end
        endcase
    end

    // The lookup is requested when the frame's bucket is known, its set
    // serves its ticket and the back stage is empty, so every job of the
    // frame before is written and a later marker or bucket read sees it.
    assign lk_req = prep_ready && prep_go && back == B_IDLE;
    wire   take   = lk_req && lk_ready;

    // A lookup that retries keeps its set's ticket, so a next frame of the
    // set picked early goes back to its queue, also when picked in the
    // retry cycle.
    wire look_done    = back == B_LOOK && lk_done && !lk_retry;
    wire look_retried = back == B_LOOK && lk_done && lk_retry;
    wire flush_prep   = look_retried && prep_busy && prep_inspect && !head_ok[prep_port];
    wire flush_pick   = look_retried && pick && head_inspect[cand_port] && !head_ok[cand_port];

    // waiting heads of the same queue ahead of the one checked now
    integer a;
    always @(*) begin
        for (a = 0; a < 4; a = a + 1)
            wait_same[a] = (wait_room[a] || wait_go[a]) && wait_queue[a] == job_queue && a[1:0] != cur_port;
        for (a = 0; a < 4; a = a + 1)
            wait_ahead[a] = a[1:0] != wait_port && wait_queue[a] == wait_queue[wait_port] &&
                            (wait_go[a] ||
                             (wait_room[a] &&
                              (dq_held[a] > dq_held[wait_port] ||
                               (dq_held[a] == dq_held[wait_port] && wait_behind[wait_port][a]))));
    end

    // heads whose ticket is served and whose port is free, from the next cycle
    reg [3:0] served_next;
    integer s;
    always @(*)
        for (s = 0; s < 4; s = s + 1)
            served_next[s] = (head_ok[s] || (|(serve_match[4*s +: 4] & pend_fall))) && !pend_q[s];

    // queue of the current bucket: the side queue while its move is on
    wire       moving    = (fence || q_rd[SIDE] != q_wr[SIDE]) && side_bucket == cur_bucket && cur_side_ok;
    wire [3:0] new_queue = moving ? SIDE : {1'b0, cur_lane};
    wire [3:0] cur_queue = job_queue;
    wire [1:0] cur_need  = {1'b0, cur_g0} + {1'b0, cur_g1};
    wire       room_need = ({1'b0, fill_q} + {5'd0, cur_need}) <= 7'd32;

    // the first job takes g0 when it is valid, the second always g1
    wire       job_gslot_sel = cur_made[0] || !cur_g0;
    wire [5:0] job_group_sel = job_gslot_sel ? cur_groups[11:6] : cur_groups[5:0];
    wire       job_finish    = (jobs_left == 2'd0);
    wire       job_write     = (back == B_JOBS) && !job_finish;
    wire       job_last_one  = job_write && (jobs_left == 2'd1);
    wire       back_done     = (back == B_JOBS) && (job_finish || job_last_one);

    // The side queue test is registered, off the path into the bucket map's
    // address. Only a job written to the side queue or a new fence can make
    // the queue busy again, and both clear the copy in the same edge, so the
    // copy never reads clear while the queue is not.
    always @(posedge clk)
        side_clear_q <= !rst && side_clear && !(job_write && cur_queue == SIDE) &&
                        intake != I_MOVE2;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && side_clear_q && !side_clear) begin
            $display("ERROR %m: registered side queue test reads clear while the queue is busy");
            $stop;
        end
`endif

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && job_write && (q_wr[cur_queue] - q_fin[cur_queue]) >= 6'd32) begin
            $display("ERROR %m: job written into the full queue %0d", cur_queue);
            $stop;
        end
`endif

    // frames leaving their queues: an uninspected one from prep, others in
    // the cycle of their registered dispatch records
    wire       leave_prep    = prep_step[0] && !prep_inspect;
    wire [3:0] leave;
    genvar     gl;
    generate
        for (gl = 0; gl < 4; gl = gl + 1) begin : leaving
            assign leave[gl] = (leave_prep && prep_port == gl) || (rec_valid[gl] && rec_inspected[gl]);
        end
    endgenerate

    reg  [QB:0] held_next [0:3];
    integer     h;
    always @(*)
        for (h = 0; h < 4; h = h + 1)
            held_next[h] = dq_held[h] + {{QB{1'b0}}, tk_valid && tk_port == h[1:0]} -
                           {{QB{1'b0}}, leave[h]};

    // A frame is released to its frame end at its lookup result, or in prep
    // when uninspected, and takes its stored end or the end arriving with it
    // or after it. The released frame is its port's queue head.
    reg  [3:0] releasing;
    reg  [3:0] fe_stored;
    reg  [3:0] fe_arriving;
    integer    e;
    always @(*)
        for (e = 0; e < 4; e = e + 1) begin
            releasing[e]   = (look_done && cur_port == e[1:0]) || (leave_prep && prep_port == e[1:0]);
            fe_stored[e]   = releasing[e] && fe_wait[e] != {(QB+1){1'b0}};
            fe_arriving[e] = fe_valid[e] && (releasing[e] ? fe_wait[e] == {(QB+1){1'b0}} : rel_ahead[e]);
        end
    wire [5:0] last_pos      = wr_q + {4'd0, cur_njobs} - 6'd1;
    wire [16:0] load_wide    = {1'b0, (cur_load[16] == window) ? cur_load[15:0] : 16'd0} +
                               ((cur_njobs == 2'd2) ? {4'd0, cur_cost2} : {5'd0, cur_cost});
    wire [15:0] load_sum     = load_wide[16] ? 16'hffff : load_wide[15:0];
    wire [15:0] load_last    = (cur_load[16] == window) ? cur_load_last : cur_load[15:0];

    // -----------------------------------------------------------------------
    // Hand-off: the next idle lane with a job
    // -----------------------------------------------------------------------

    wire side_open = !fence && q_rd[SIDE] != q_wr[SIDE];

    // A job is committed to a lane in this cycle. The commit tests its own
    // lane only, and h_hot holds from H_ADDR to H_RES, so the lane's flight
    // flag and its job_ready are registered for it. The flight flag is taken
    // from its next value, since a flight only ends meanwhile. job_ready is
    // used a cycle late, so that the lanes' ready registers, spread over the
    // device, end at this register after the lane select. It cannot be stale
    // high: job_ready falls only when the lane takes a job, and the lane is
    // in flight from its commit on.
    reg hot_busy;
    reg hot_ready;
    always @(posedge clk) begin
        hot_busy  <= |(h_hot & inflight) && !(end_valid && h_hot[end_lane]);
        hot_ready <= !rst && |(h_hot & job_ready);
    end
    wire             lane_free = !hot_busy && hot_ready;
    wire             ho_commit = (hand == H_RES) && lane_free && !ho_hold;

    // Lanes that are free with a job waiting, registered, and the round
    // robin pick from them, registered again. The lane of a commit is left
    // out in the commit cycle, which the first register would not see yet,
    // and the testbench asserts that a committed job's queue is not empty
    // and its lane idle. A lane is free once the flow table has ended its
    // job, and the commit waits for its job_ready. Busy lanes with a job
    // waiting can have their next job read ahead.
    reg [LANES-1:0] lane_work;
    reg [LANES-1:0] lane_side;
    reg [LANES-1:0] lane_soon;
    reg [LANES-1:0] lane_near;
    reg [LANES-1:0] lane_ahead;
    integer w;
    always @(posedge clk) begin
        for (w = 0; w < LANES; w = w + 1) begin
            lane_side[w] <= side_open && side_lane == w[2:0];
            lane_work[w] <= !inflight[w] && !(ho_commit && h_hot[w]) &&
                            ((side_open && side_lane == w[2:0]) || q_rd[w] != q_wr[w]);
            lane_soon[w] <= inflight[w] &&
                            ((side_open && side_lane == w[2:0]) || q_rd[w] != q_wr[w]);
            lane_near[w] <= inflight[w] && fw_seen[w] &&
                            ((side_open && side_lane == w[2:0]) || q_rd[w] != q_wr[w]);
        end
        lane_ahead <= (|lane_near) ? lane_near : lane_soon;
    end

    function [LANES-1:0] lowest;
        input [LANES-1:0] bits;
        integer b;
        reg     seen;
        begin
            seen = 1'b0;
            for (b = 0; b < LANES; b = b + 1) begin
                lowest[b] = bits[b] && !seen;
                seen      = seen || bits[b];
            end
        end
    endfunction

    // round robin over the lanes above the last hand-off, then from lane 0
    wire [LANES-1:0] work_upper = lane_work & h_above;
    wire [LANES-1:0] lane_pick  = (|work_upper) ? lowest(work_upper) : lowest(lane_work);
    wire [LANES-1:0] ahead_up   = lane_ahead & h_above;
    wire [LANES-1:0] ahead_pick = (|ahead_up) ? lowest(ahead_up) : lowest(lane_ahead);

    reg [2:0]       pick_lane;
    reg [LANES-1:0] pick_above;
    reg [2:0]       ahead_lane;
    always @(*) begin
        pick_lane  = 3'd0;
        pick_above = {LANES{1'b0}};
        ahead_lane = 3'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            pick_lane  = pick_lane | ({3{lane_pick[n]}} & n[2:0]);
            ahead_lane = ahead_lane | ({3{ahead_pick[n]}} & n[2:0]);
            if (n > 0) pick_above[n] = pick_above[n-1] || lane_pick[n-1];
        end
    end

    reg             lane_found;
    reg [2:0]       lane_next;
    reg [3:0]       lane_queue;
    reg [LANES-1:0] lane_above;
    reg             ahead_found;
    reg             ahead_near;
    reg [2:0]       ahead_next;
    reg [3:0]       ahead_queue;
    always @(posedge clk) begin
        lane_found  <= |lane_work;
        lane_next   <= pick_lane;
        lane_queue  <= (|(lane_pick & lane_side)) ? SIDE : {1'b0, pick_lane};
        lane_above  <= pick_above;
        ahead_found <= |lane_ahead;
        ahead_near  <= |lane_near;
        ahead_next  <= ahead_lane;
        ahead_queue <= (|(ahead_pick & lane_side)) ? SIDE : {1'b0, ahead_lane};
    end

    // A job read ahead waits in H_RES for its lane. Unless that lane asks for
    // its write-back, it gives way to an idle lane with a job and to a lane
    // that does ask.
    wire ahead_own   = |(lane_near & h_hot);
    wire ahead_yield = !ahead_own && (lane_found || ahead_near);

    // -----------------------------------------------------------------------
    // Memory read address and write arbitration
    // -----------------------------------------------------------------------

    // The back stage reads its bucket in the first stage of its lookup, and
    // an eviction marker is read in stage 6, so the two never meet.
    wire intake_read = step[0];
    wire move_read   = move_now;
    wire scan_grant  = !ev_req && !intake_read && !move_read;

    always @(*) begin
        bk_raddr = scan_ptr;
        if (ev_req)           bk_raddr = ev_bucket;
        else if (intake_read) bk_raddr = cur_bucket;
        else if (move_read)   bk_raddr = mv_bucket;

        jm_raddr = {h_queue, q_rd[h_queue][4:0]};
        dm_raddr = {h_job[0], h_job[52:47]};
    end


    always @(*) begin
        bk_we    = 1'b0;
        bk_waddr = scan_at;
        bk_wdata = {16'd0, window, 16'd0, bk_rdata[13:0]};
        if (intake == I_INIT) begin
            bk_we    = 1'b1;
            bk_waddr = init_ptr[7:0];
            bk_wdata = {16'd0, 1'b0, 16'd0, 6'd0, 4'd0, 1'b0, init_ptr[2:0]};
        end else if (intake == I_MOVE2) begin
            bk_we    = 1'b1;
            bk_waddr = mv_bucket;
            bk_wdata = {mv_entry[46:3], mv_target};
        end else if (job_write && cur_made == 2'd0) begin
            bk_we    = 1'b1;
            bk_waddr = cur_bucket;
            bk_wdata = {load_last, window, load_sum, last_pos, cur_queue, 1'b1, cur_lane};
        end
    end

    // -----------------------------------------------------------------------
    // Sequential logic
    // -----------------------------------------------------------------------

    integer i;
    always @(posedge clk) begin
        dj_valid     <= 4'd0;
        rec_valid    <= 4'd0;
        stat_migrate <= 1'b0;

        // shadow bank writes
        if (dw_valid) desc_ok[!bank][dw_group] <= dw_data[95];
        if (gs_valid) begin
            gsel_ok0[{!bank, gs_data[18:15], gs_data[14]}] <= gs_data[6];
            gsel_ok1[{!bank, gs_data[18:15], gs_data[14]}] <= gs_data[13];
        end
        if (pc_valid)
            pc_shadow[pc_data[29:25]] <= {pc_data[31], pc_data[30], pc_data[19:16], pc_data[15:0]};
        if (swap_req) swap_pending <= 1'b1;

        // a swap can take effect, registered; it goes false in the cycle in
        // which the intake performs the swap
        swap_ready <= swap_pending && old_count == 11'd0 && !swap_now;

        // The port classes follow a swap a cycle later, from a register, so
        // that the swap decision does not drive their 704 enables. No class
        // write can come meanwhile, since SWAP still reads 1.
        swap_copy <= swap_now;
        if (swap_copy)
            for (i = 0; i < 32; i = i + 1)
                pc_active[i] <= pc_shadow[i];

        // Job ends. A lane is free for its next job from the cycle after the
        // flow table has ended its last one. The end count follows a cycle
        // later, which only keeps markers outstanding a cycle longer. The
        // bank is compared in the counting cycle, because a swap in the
        // cycle of end_valid already counts the job among the old ones.
        if (end_valid) inflight[end_lane] <= 1'b0;
        end_seen  <= end_valid;
        end_slot  <= end_lane;
        end_queue <= inf_queue[end_lane];
        end_len   <= inf_len[end_lane];
        end_bank  <= inf_bank[end_lane];
        if (end_seen) begin
            q_fin[end_queue] <= q_fin[end_queue] + 6'd1;
            if (end_bank != bank && old_count != 11'd0)
                old_count <= old_count - 11'd1;
        end

        // The fence opens when the old lane has ended the bucket's last job.
        // The marker's queue pointers are registered before the compare,
        // so the compare is valid from the second cycle after a move.
        fence_wr  <= q_wr[fence_marker[9:6]];
        fence_fin <= q_fin[fence_marker[9:6]];
        fence_age <= {fence_age[0], 1'b1};
        if (fence && fence_age[1] &&
            !(fence_marker[10] && ((fence_marker[5:0] - fence_fin) < (fence_wr - fence_fin))))
            fence <= 1'b0;

        // -------------------------------------------------------------------
        // Descriptor queues and set order
        // -------------------------------------------------------------------

        fd_ready     <= grant;
        take_set     <= ({8{grant[0]}} & (fd_sig[39:32]  ^ fd_sig[55:48]))  |
                        ({8{grant[1]}} & (fd_sig[103:96] ^ fd_sig[119:112])) |
                        ({8{grant[2]}} & (fd_sig[167:160] ^ fd_sig[183:176])) |
                        ({8{grant[3]}} & (fd_sig[231:224] ^ fd_sig[247:240]));
        take_inspect <= |(grant & fd_inspect);

        tk_valid   <= |taking;
        tk_inspect <= take_inspect;
        tk_port    <= {taking[3] | taking[2], taking[3] | taking[1]};
        tk_slot    <= dq_wr[{taking[3] | taking[2], taking[3] | taking[1]}][QB-1:0];
        tk_set     <= take_set;
        tk_ticket  <= ticket;

        pend_q       <= pend_open;
        serve_we     <= |pend_fall;
        serve_set    <= pend_set[fall_port];
        serve_ticket <= pend_ticket[fall_port] + 8'd1;

        // Heads that a pending frame's end would serve, registered, so that
        // the end sets head_ok through one gate. A head loaded in the cycle
        // before an end is found by the probe instead.
        for (i = 0; i < 16; i = i + 1)
            serve_match[i] <= head_known[i/4] && head_inspect[i/4] &&
                              head_set[i/4] == pend_set[i%4] &&
                              head_ticket[i/4] == pend_ticket[i%4] + 8'd1;

        // Heads next in their set after the frame in the back stage, once
        // that frame's end is in, registered. A retry clears them.
        for (i = 0; i < 4; i = i + 1)
            next_match[i] <= head_known[i] && head_inspect[i] && !pend_q[i] && !leave[i] &&
                             head_set[i] == cur_set && head_ticket[i] == cur_ticket + 8'd1 &&
                             ((back == B_LOOK && !look_retried && fe_wait[cur_port] != {(QB+1){1'b0}}) ||
                              (back == B_JOBS && !rel_ahead[cur_port]));

        // One head a cycle is compared with its set's served ticket. A head
        // whose ticket comes up when an earlier frame ends is found at once.
        probe_port   <= probe_port + 2'd1;
        probe_go     <= head_known[probe_port] && head_inspect[probe_port] &&
                        !head_ok[probe_port] && !leave[probe_port];
        probe_at     <= probe_port;
        probe_set    <= head_set[probe_port];
        probe_ticket <= head_ticket[probe_port];
        probe_found  <= probe_go && !leave[probe_at];
        probe_hit    <= head_mem[probe_set] == probe_ticket;
        probe_for    <= probe_at;

        // A head retried for room is not picked again until its queue shows
        // room, so that a full lane does not keep the engine and its set
        // busy. The test is only a hint, because the flow table tests the
        // room again at the lookup. It visits one port a cycle over three
        // registered steps, so one head is let go at a time. Heads that wait
        // for one queue go with the port of most queued frames first, and in
        // the order in which they began to wait among equals, so that the
        // ports share the room that a full lane frees and their descriptor
        // queues fill alike.
        wait_port   <= wait_port + 2'd1;
        wait_at1    <= wait_port;
        wait_q1     <= wait_queue[wait_port];
        wait_n1     <= wait_need[wait_port];
        wait_first1 <= !(|wait_ahead);
        wait_at2    <= wait_at1;
        wait_fill   <= q_wr[wait_q1] - q_fin[wait_q1];
        wait_n2     <= wait_n1;
        wait_first2 <= wait_first1;
        wait_at     <= wait_at2;
        wait_ok     <= ({1'b0, wait_fill} + {5'd0, wait_n2}) <= 7'd32;
        wait_first  <= wait_first2;
        if (wait_ok && wait_first && wait_room[wait_at] && !(|wait_go)) begin
            wait_room[wait_at] <= 1'b0;
            wait_go[wait_at]   <= 1'b1;
        end
        if (back == B_LOOK && lk_done)
            wait_go[cur_port] <= 1'b0;
        if (look_retried && lk_full) begin
            wait_room[cur_port]  <= 1'b1;
            wait_queue[cur_port] <= cur_queue;
            wait_need[cur_port]  <= cur_need;
            for (i = 0; i < 4; i = i + 1) begin
                wait_behind[cur_port][i] <= wait_room[i] && wait_queue[i] == cur_queue && i[1:0] != cur_port;
                wait_behind[i][cur_port] <= 1'b0;
            end
        end

        // queue fill, and its flags registered from the next fill
        for (i = 0; i < 4; i = i + 1) begin
            dq_held[i] <= held_next[i];
            dq_any[i]  <= held_next[i] != {(QB+1){1'b0}};
            dq_room[i] <= !held_next[i][QB];
        end

        for (i = 0; i < 4; i = i + 1) begin
            if (taking[i])
                dq_wr[i] <= dq_wr[i] + 1'b1;
            if (leave[i]) begin
                dq_rd[i]      <= dq_rd[i] + 1'b1;
                dq_frame[i]   <= dq_frame[i] + 16'd1;
                dq_busy[i]    <= 1'b0;
                head_known[i] <= 1'b0;
                head_ok[i]    <= 1'b0;
            end else begin
                if (!head_known[i] && dq_any[i]) begin
                    head_known[i]   <= 1'b1;
                    head_inspect[i] <= dq_rdata[i*QW + 124];
                    head_set[i]     <= dq_rdata[i*QW + 70 +: 8] ^ dq_rdata[i*QW + 86 +: 8];
                    head_ticket[i]  <= tk_rdata[i*8 +: 8];
                end
                if (head_known[i] && (|(serve_match[4*i +: 4] & pend_fall)))
                    head_ok[i] <= 1'b1;
                if (head_known[i] && probe_found && probe_hit && probe_for == i[1:0])
                    head_ok[i] <= 1'b1;
            end
        end

        // -------------------------------------------------------------------
        // Frame ends, passed on to the flow table a cycle after the frame's
        // lookup result, because the flow table drops the frame end of a
        // frame that it has not looked up. A FIN frame may then free its
        // entry before its jobs are queued, which no lookup sees, because
        // the next lookup waits for the empty back stage. A port's frame
        // ends come in frame order, so only their error bits are kept.
        // -------------------------------------------------------------------

        for (i = 0; i < 4; i = i + 1) begin
            table_fe_valid[i] <= (fe_stored[i] && !(look_done && cur_end && cur_port == i[1:0])) || fe_arriving[i];
            table_fe_frame_no[i*16 +: 16] <= fe_stored[i] ? dq_frame[i] : fe_frame_no[i*16 +: 16];
            table_fe_err[i]   <= fe_stored[i] ? fe_bad[{i[1:0], dq_frame[i][QB-1:0]}] : fe_err[i];
            if (fe_valid[i] && !fe_arriving[i])
                fe_bad[{i[1:0], fe_frame_no[i*16 +: QB]}] <= fe_err[i];
            fe_wait[i]  <= fe_wait[i] + {{QB{1'b0}}, fe_valid[i] && !fe_arriving[i]}
                                      - {{QB{1'b0}}, fe_stored[i]};
            rel_ahead[i] <= (rel_ahead[i] && !fe_valid[i]) ||
                            (releasing[i] && fe_wait[i] == {(QB+1){1'b0}} && !fe_valid[i]);
        end

        // -------------------------------------------------------------------
        // Prep: group selection, lane mask and effective bucket, one step a
        // cycle. An uninspected frame gets its dispatch record at once.
        // -------------------------------------------------------------------

        // A pick finds prep empty, so a flushed pick only keeps its own
        // step bit down, and the pick stays off the steps' reset.
        prep_step <= {prep_step[2:0], pick && !flush_pick};
        prep_go   <= served_next[prep_port];
        prep_end  <= fe_wait[prep_port] != {(QB+1){1'b0}} && !fe_bad[{prep_port, prep_frame[QB-1:0]}];
        if (pick) begin
            rr_port             <= cand_port;
            dq_busy[cand_port]  <= 1'b1;
            prep_busy           <= 1'b1;
            prep_port           <= cand_port;
            prep_ticket         <= head_ticket[cand_port];
            prep_frame          <= dq_frame[cand_port];
            prep_start          <= pick_entry[134:125];
            prep_inspect        <= pick_entry[124];
            prep_off            <= pick_entry[123:113];
            prep_len            <= pick_entry[112:102];
            prep_sig            <= pick_entry[101:38];
            prep_set            <= pick_entry[77:70] ^ pick_entry[93:86];
            prep_hash           <= pick_entry[85:78] ^ pick_entry[101:94];
            prep_class          <= pick_entry[37:34];
            prep_dir            <= pick_entry[33];
            prep_fin            <= pick_entry[32];
            prep_ts             <= pick_entry[31:0];
        end
        if (prep_step[0]) begin
            prep_groups  <= gsel_word;
            prep_gsel_ok <= {gsel_ok1[gsel_addr], gsel_ok0[gsel_addr]};
            if (!prep_inspect) begin
                prep_busy                      <= 1'b0;
                prep_step[1]                   <= 1'b0;
                dj_valid[prep_port]            <= 1'b1;
                dj_frame_no[prep_port*16 +: 16] <= prep_frame;
                rec_valid[prep_port]           <= 1'b1;
                rec_inspected[prep_port]       <= 1'b0;
                dj_njobs[prep_port*2 +: 2]     <= 2'd0;
                dj_blocked[prep_port]          <= 1'b0;
                dj_uninspected[prep_port]      <= 1'b1;
            end
        end
        if (prep_step[1]) begin
            prep_g0     <= g0_ok;
            prep_g1     <= g1_ok;
            prep_select <= g0_ok || g1_ok;
            prep_first  <= g0_ok ? g0 : g1;
        end
        if (prep_step[2]) prep_mask <= prep_select ? lanes_mem[{bank, prep_first}] : 8'hff;
        if (prep_step[3]) begin
            prep_range  <= mask_range;
            prep_bucket <= {prep_hash[7:3], mask_low};
            prep_ready  <= 1'b1;
        end

        // -------------------------------------------------------------------
        // Back stage: the lookup, then the jobs and the dispatch record
        // -------------------------------------------------------------------

        // Bucket map read, lane and queue of the frame, one step per cycle
        // from the cycle after the take. The flow table uses the queue room
        // from stage 9, the back stage the queue at lk_done, which comes in
        // stage 8 at the earliest; the testbench asserts both.
        step <= {step[2:0], take};
        if (back == B_LOOK && lk_done && lk_retry) step <= 4'd0;

        if (take) begin
            prep_busy   <= 1'b0;
            prep_ready  <= 1'b0;
            back        <= B_LOOK;
            cur_port    <= prep_port;
            cur_frame   <= prep_frame;
            cur_dir     <= prep_dir;
            cur_start   <= prep_start;
            cur_off     <= prep_off;
            cur_len     <= prep_len;
            cur_ts      <= prep_ts;
            cur_groups  <= prep_groups;
            cur_g0      <= prep_g0;
            cur_g1      <= prep_g1;
            cur_select  <= prep_select;
            cur_bucket  <= prep_bucket;
            cur_range   <= prep_range;
            cur_set     <= prep_set;
            cur_ticket  <= prep_ticket;
            cur_end     <= prep_end;
            pend_set[prep_port]    <= prep_set;
            pend_ticket[prep_port] <= prep_ticket;
            cur_made    <= 2'd0;
            cur_njobs   <= 2'd0;
            jobs_left   <= 2'd0;
            cur_blocked <= 1'b0;
        end
        if (flush_prep) begin
            prep_busy          <= 1'b0;
            prep_ready         <= 1'b0;
            prep_step          <= 4'd0;
            dq_busy[prep_port] <= 1'b0;
        end
        if (flush_pick) begin
            prep_busy          <= 1'b0;
            dq_busy[cand_port] <= 1'b0;
        end
        if (step[0]) begin
            cur_cost  <= {1'b0, cur_len} + JOB_COST;
            cur_cost2 <= {1'b0, cur_len, 1'b0} + {JOB_COST, 1'b0};
        end
        if (step[1]) begin
            map_lane      <= bk_rdata[2:0];
            cur_load      <= bk_rdata[30:14];
            cur_load_last <= bk_rdata[46:31];
            cur_side_ok   <= cur_range[side_lane];
        end
        if (step[2])
            cur_lane <= cur_range[map_lane] ? map_lane : cur_bucket[2:0];
        if (step[3]) begin
            job_queue    <= new_queue;
            job_lane_hot <= 8'd1 << (moving ? side_lane : cur_lane);
            job_lane     <= moving ? side_lane : cur_lane;
        end

        // Backlog, a cycle after the job write or end: a job written and a
        // job ended may meet on one lane in a cycle, so both go into one sum.
        add_len <= cur_cost;
        sub_len <= {1'b0, end_len} + JOB_COST;
        for (i = 0; i < LANES; i = i + 1) begin
            add_hot[i] <= job_write && job_lane_hot[i];
            sub_hot[i] <= end_seen && end_slot == i[2:0];
            backlog[i] <= backlog[i] + (add_hot[i] ? {5'd0, add_len} : 17'd0)
                                     - (sub_hot[i] ? {5'd0, sub_len} : 17'd0);
        end

        // Room for the frame's jobs, from a registered fill. Only the back
        // stage adds jobs, and it holds this frame from the take to its last
        // job, so the fill can only fall between the reading and the writes.
        // The write pointer follows the back stage's own writes, so it is
        // exact in B_JOBS, which the testbench asserts.
        fill_q     <= q_wr[job_queue] - q_fin[job_queue];
        wr_q       <= job_write ? wr_q + 6'd1 : q_wr[job_queue];
        // A frame does not take room that a waiting head of another port is
        // owed, unless its own head was let go first.
        wait_block <= |wait_same;
        wait_mine  <= wait_go[cur_port];
        room_early <= room_need && (wait_mine || !wait_block);

        case (back)
            B_LOOK: begin
                if (lk_done) begin
                    if (lk_retry) begin
                        dq_busy[cur_port] <= 1'b0;
                        back              <= B_IDLE;
                    end else begin
                        cur_index   <= lk_index;
                        cur_gen     <= lk_gen;
                        cur_blocked <= lk_blocked;
                        cur_njobs   <= lk_blocked ? 2'd0 : {1'b0, cur_g0} + {1'b0, cur_g1};
                        jobs_left   <= lk_blocked ? 2'd0 : {1'b0, cur_g0} + {1'b0, cur_g1};
                        back        <= B_JOBS;
                    end
                end
            end

            // The flow table retries a lookup whose queue lacks room, so
            // the jobs are written without a wait. The last job and the
            // dispatch record go out in one cycle.
            B_JOBS: begin
                if (job_write) begin
                    q_wr[cur_queue] <= q_wr[cur_queue] + 6'd1;
                    cur_made        <= cur_made + 2'd1;
                    jobs_left       <= jobs_left - 2'd1;
                    for (i = 0; i < LANES; i = i + 1)
                        if (job_lane_hot[i]) lane_range[i] <= cur_range;
                end
                if (back_done) begin
                    dj_valid[cur_port]             <= 1'b1;
                    dj_frame_no[cur_port*16 +: 16] <= cur_frame;
                    rec_valid[cur_port]            <= 1'b1;
                    rec_inspected[cur_port]        <= 1'b1;
                    dj_njobs[cur_port*2 +: 2]      <= cur_njobs;
                    dj_blocked[cur_port]           <= cur_blocked;
                    dj_uninspected[cur_port]       <= 1'b0;
                    back                           <= B_IDLE;
                end
            end

            default: ;
        endcase

        // -------------------------------------------------------------------
        // Bucket map init, swap and moves, with the pipeline empty
        // -------------------------------------------------------------------

        case (intake)
            I_INIT: begin
                init_ptr <= init_ptr + 9'd1;
                if (init_ptr == 9'd255) intake <= I_RUN;
            end

            I_RUN: begin
                if (swap_now) begin
                    bank         <= !bank;
                    epoch_count  <= epoch_count + 4'd1;
                    swap_pending <= 1'b0;
                    old_count    <= total_out - {10'd0, end_seen};
                end else if (move_now) begin
                    intake <= I_MOVE;
                end
            end

            // the bucket entry was read in the cycle before
            I_MOVE: begin
                mv_entry <= bk_rdata[46:3];
                intake   <= I_MOVE2;
            end

            // Every move is fenced on the bucket's marker. A marker that has
            // already ended opens the fence two cycles later.
            I_MOVE2: begin
                fence        <= 1'b1;
                fence_marker <= {mv_entry[3], mv_entry[7:4], mv_entry[13:8]};
                fence_age    <= 2'b00;
                side_lane   <= mv_target;
                side_bucket <= mv_bucket;
                cool[mv_bucket] <= 1'b1;
                cool_bucket[cool_head + cool_count[2:0]] <= mv_bucket;
                cool_until[cool_head + cool_count[2:0]]  <= now + mig_cool;
                cool_count   <= cool_count + 4'd1;
                mv_pending   <= 1'b0;
                stat_migrate <= 1'b1;
                intake       <= I_RUN;
            end

            default: intake <= I_RUN;
        endcase

        // jobs outstanding in all, for the swap
        if (job_write) begin
            if (!end_seen) total_out <= total_out + 11'd1;
        end else if (end_seen) begin
            total_out <= total_out - 11'd1;
        end

        // -------------------------------------------------------------------
        // Hand-off
        // -------------------------------------------------------------------

        case (hand)
            H_IDLE: begin
                if (lane_found) begin
                    ho_lane <= lane_next;
                    h_hot   <= 8'd1 << lane_next;
                    h_queue <= lane_queue;
                    h_above <= lane_above;
                    h_prime <= 1'b0;
                    hand    <= H_ADDR;
                end else if (ahead_found) begin
                    ho_lane <= ahead_next;
                    h_hot   <= 8'd1 << ahead_next;
                    h_queue <= ahead_queue;
                    h_prime <= 1'b1;
                    hand    <= H_ADDR;
                end
            end
            H_ADDR: hand <= H_READ;
            H_READ: begin
                h_job <= jm_rdata;
                hand  <= H_HOLD;
            end
            H_HOLD: hand <= H_RES;
            H_RES: begin
                if (ho_commit) begin
                    q_rd[h_queue]      <= q_rd[h_queue] + 6'd1;
                    inflight[ho_lane]  <= 1'b1;
                    inf_queue[ho_lane] <= h_queue;
                    inf_len[ho_lane]   <= h_job[63:53];
                    inf_bank[ho_lane]  <= h_job[0];
                    job_flow           <= ho_flow;
                    job_valid[ho_lane] <= 1'b1;
                    job_port        <= h_job[102:101];
                    job_frame_no    <= h_job[100:85];
                    job_start       <= h_job[84:75];
                    job_payload_off <= h_job[74:64];
                    job_payload_len <= h_job[63:53];
                    job_group       <= h_job[52:47];
                    job_gslot       <= h_job[46];
                    job_dir         <= h_job[34];
                    job_ts          <= h_job[33:2];
                    job_last        <= h_job[1];
                    job_idle        <= dm_rdata[12:0];
                    job_slot        <= dm_rdata[18:13];
                    job_tail_map    <= dm_rdata[24:19];
                    job_longest     <= dm_rdata[30:25];
                    job_start_state <= dm_rdata[43:31];
                    job_resume      <= dm_rdata[56:44];
                    job_depth       <= dm_rdata[67:57];
                    job_noskip      <= dm_rdata[68];
                    hand            <= H_WAIT;
                end else if (ho_hold || (h_prime && !lane_free && ahead_yield)) begin
                    hand <= H_IDLE;
                end
            end
            H_WAIT: begin
                if (job_ready[ho_lane]) begin
                    job_valid <= {LANES{1'b0}};
                    hand      <= H_IDLE;
                end
            end
            default: hand <= H_IDLE;
        endcase

        // -------------------------------------------------------------------
        // Migration
        // -------------------------------------------------------------------

        // load window
        window_turn <= window_timer >= mig_window;
        if (window_timer >= mig_window) begin
            window_timer <= 32'd0;
            window       <= !window;
        end else begin
            window_timer <= window_timer + 32'd1;
        end

        // Lane loads. A frame's jobs go to one lane, so its cost is added
        // once, at its first job, and frames are several cycles apart. The
        // lanes therefore share one adder, with the lane's load read in the
        // cycle before the add. A move adds the bucket's load to its target
        // at once, because the bucket's jobs would show there only with its
        // next frames, and a second search could choose the same target
        // meanwhile. No job is written during a move. The lanes turn a cycle
        // after the bucket loads, which only shifts their windows.
        for (i = 0; i < LANES; i = i + 1)
            load_hot[i] <= (job_write && cur_made == 2'd0 && job_lane_hot[i]) ||
                           (intake == I_MOVE2 && mv_target == i[2:0]);
        load_len  <= (intake == I_MOVE2) ? best_load :
                     (cur_njobs == 2'd2) ? {3'd0, cur_cost2} : {4'd0, cur_cost};
        load_base <= window_turn ? 16'd0 : lane_load[(intake == I_MOVE2) ? mv_target : job_lane];
        for (i = 0; i < LANES; i = i + 1) begin
            if (window_turn) begin
                lane_load_last[i] <= lane_load[i];
                lane_load[i]      <= load_hot[i] ? load_len : 16'd0;
            end else if (load_hot[i]) begin
                lane_load[i]      <= lane_load_sum[16] ? 16'hffff : lane_load_sum[15:0];
            end
        end

        // Heaviest lane, one lane per cycle from a registered backlog
        scan_lane <= scan_lane + 3'd1;
        scan_idx  <= scan_lane;
        scan_bl   <= backlog[scan_lane];
        scan_now  <= lane_load[scan_lane];
        scan_last <= lane_load_last[scan_lane];
        if (scan_idx == 3'd0 || scan_bl > scan_max) begin
            scan_max      <= scan_bl;
            scan_max_lane <= scan_idx;
        end
        if (scan_idx == 3'd7) begin
            max_bl      <= (scan_bl > scan_max) ? scan_bl : scan_max;
            max_lane    <= (scan_bl > scan_max) ? 3'd7 : scan_max_lane;
            pass_range  <= lane_range[max_lane] & ~(8'd1 << max_lane);
            pass_src    <= max_lane;
        end

        // Lane weights: backlog plus the larger of the two window loads
        weigh_idx  <= scan_idx;
        weigh_bl   <= scan_bl;
        weigh_load <= (scan_now > scan_last) ? scan_now : scan_last;

        rank_idx    <= weigh_idx;
        rank_load   <= weigh_load;
        rank_weight <= {1'b0, weigh_bl} + {2'd0, weigh_load};

        // Lightest other lane of the range that the heaviest lane of the
        // pass before had, and that heaviest lane's own load. A search
        // starts only when the two passes agree on the heaviest lane.
        if (rank_lower) begin
            rank_min      <= rank_weight;
            rank_min_load <= rank_load;
            rank_min_lane <= rank_idx;
        end
        rank_min_ok <= (rank_idx != 3'd0 && rank_min_ok) || rank_range[rank_idx];
        if (rank_idx == rank_src) rank_src_load <= rank_load;
        if (rank_idx == 3'd7) begin
            min_weight  <= rank_lower ? rank_weight : rank_min;
            min_load    <= rank_lower ? rank_load : rank_min_load;
            min_lane    <= rank_lower ? 3'd7 : rank_min_lane;
            min_found   <= rank_min_ok || rank_range[7];
            min_src     <= rank_src;
            src_load    <= (rank_src == 3'd7) ? rank_load : rank_src_load;
            rank_range  <= pass_range;
            rank_src    <= pass_src;
            loads_ready <= 1'b1;
        end

        // A bucket moves only below both rooms: the target's weight must
        // stay under MIG_HIGH, and the target's load must stay under the
        // source's, so that every move lowers the sum of the squared lane
        // loads and no bucket can return under a steady load.
        room_high  <= (|mig_high[31:18]) ? 18'h3ffff : mig_high[17:0] - min_weight;
        room_share <= (src_load > min_load) ? {1'b0, src_load - min_load} : 17'd0;

        // A lane above the threshold for the hold time starts a search. The
        // compares are registered in the first cycle after a pass and used
        // in the next one.
        load_high   <= {15'd0, max_bl} > mig_high;
        load_low    <= {14'd0, min_weight} < mig_high;
        hold_done   <= now - watch_since >= mig_hold;
        loads_fresh <= rank_idx == 3'd7;
        if (loads_ready && !loads_fresh && !search && !mv_pending) begin
            loads_ready <= 1'b0;
            if (mig_enable && load_high) begin
                if (watch_valid && watch_lane == max_lane) begin
                    if (hold_done && !fence &&
                        q_rd[SIDE] == q_wr[SIDE] && q_fin[SIDE] == q_wr[SIDE] &&
                        cool_count != 4'd8 && min_found && min_src == max_lane && load_low) begin
                        search        <= 1'b1;
                        search_count  <= 9'd0;
                        search_src    <= max_lane;
                        search_dst    <= min_lane;
                        search_range  <= lane_range[max_lane];
                        search_margin <= (room_high < {1'b0, room_share}) ? room_high : {1'b0, room_share};
                        best_valid    <= 1'b0;
                        best_load     <= 16'd0;
                    end
                end else begin
                    watch_valid <= 1'b1;
                    watch_lane  <= max_lane;
                    watch_since <= now;
                end
            end else begin
                watch_valid <= 1'b0;
            end
        end

        // Bucket scan for the candidate. A bucket's load is the larger of
        // its two window loads. A bucket last written in an earlier window
        // holds that window's load as its current one.
        scan_rd <= scan_grant;
        scan_at <= scan_ptr;
        if (scan_grant) scan_ptr <= scan_ptr + 8'd1;
        scan_valid       <= scan_rd;
        scan_bucket      <= scan_at;
        scan_cool        <= cool[scan_at];
        scan_lane_q      <= bk_rdata[2:0];
        scan_bucket_now  <= bk_rdata[29:14];
        scan_bucket_last <= bk_rdata[46:31];
        scan_same        <= bk_rdata[30] == window;

        cand_valid  <= scan_valid;
        cand_bucket <= scan_bucket;
        cand_lane   <= scan_lane_q;
        cand_cool   <= scan_cool;
        cand_load   <= (scan_same && scan_bucket_last > scan_bucket_now) ? scan_bucket_last : scan_bucket_now;
        if (cand_valid && search) begin
            search_count <= search_count + 9'd1;
            if (cand_lane == search_src && search_range[cand_bucket[2:0]] &&
                !cand_cool && cand_load != 16'd0 &&
                {2'd0, cand_load} < search_margin && cand_load > best_load) begin
                best_valid  <= 1'b1;
                best_bucket <= cand_bucket;
                best_load   <= cand_load;
            end
        end
        if (search && search_count == 9'd256) begin
            search      <= 1'b0;
            watch_valid <= 1'b0;
            if (best_valid) begin
                mv_pending <= 1'b1;
                mv_bucket  <= best_bucket;
                mv_target  <= search_dst;
            end
        end

        // Cool-down ends in move order. The end test is registered, and a
        // cycle that ends one cool-down tests the next one a cycle later.
        cool_due <= cool_count != 4'd0 && $signed(now - cool_until[cool_head]) >= 0 && !cool_pop;
        if (cool_pop) begin
            cool[cool_bucket[cool_head]] <= 1'b0;
            cool_head  <= cool_head + 3'd1;
            cool_count <= cool_count - 4'd1;
        end

        if (rst) begin
            intake       <= I_INIT;
            init_ptr     <= 9'd0;
            hand         <= H_IDLE;
            h_above      <= {{(LANES-1){1'b1}}, 1'b0};
            rr_port      <= 2'd0;
            fd_ready     <= 4'd0;
            dq_busy      <= 4'd0;
            head_known   <= 4'd0;
            head_ok      <= 4'd0;
            rel_ahead    <= 4'd0;
            rec_valid    <= 4'd0;
            dq_any       <= 4'd0;
            dq_room      <= 4'd0;
            pend_q       <= 4'd0;
            wait_room    <= 4'd0;
            wait_port    <= 2'd0;
            wait_ok      <= 1'b0;
            wait_go      <= 4'd0;
            serve_we     <= 1'b0;
            probe_go     <= 1'b0;
            probe_found  <= 1'b0;
            probe_port   <= 2'd0;
            tk_valid     <= 1'b0;
            table_fe_valid <= 4'd0;
            prep_busy    <= 1'b0;
            prep_ready   <= 1'b0;
            prep_go      <= 1'b0;
            prep_step    <= 4'd0;
            back         <= B_IDLE;
            step         <= 4'd0;
            bank         <= 1'b0;
            epoch_count  <= 4'd0;
            swap_pending <= 1'b0;
            swap_ready   <= 1'b0;
            swap_copy    <= 1'b0;
            old_count    <= 11'd0;
            total_out    <= 11'd0;
            job_valid    <= {LANES{1'b0}};
            inflight     <= {LANES{1'b0}};
            end_seen     <= 1'b0;
            fence        <= 1'b0;
            fence_age    <= 2'b00;
            side_lane    <= 3'd0;
            side_bucket  <= 8'd0;
            cool         <= 256'd0;
            cool_head    <= 3'd0;
            cool_count   <= 4'd0;
            cool_due     <= 1'b0;
            window       <= 1'b0;
            window_timer <= 32'd0;
            window_turn  <= 1'b0;
            scan_lane    <= 3'd0;
            scan_idx     <= 3'd0;
            weigh_idx    <= 3'd0;
            rank_idx     <= 3'd0;
            rank_range   <= 8'hfe;
            rank_src     <= 3'd0;
            loads_ready  <= 1'b0;
            watch_valid  <= 1'b0;
            search       <= 1'b0;
            mv_pending   <= 1'b0;
            scan_ptr     <= 8'd0;
            scan_rd      <= 1'b0;
            scan_valid   <= 1'b0;
            cand_valid   <= 1'b0;
            desc_ok[0]   <= 64'd0;
            desc_ok[1]   <= 64'd0;
            gsel_ok0     <= 64'd0;
            gsel_ok1     <= 64'd0;
            for (i = 0; i < 4; i = i + 1) begin
                dq_wr[i]    <= {(QB+1){1'b0}};
                dq_rd[i]    <= {(QB+1){1'b0}};
                dq_held[i]  <= {(QB+1){1'b0}};
                dq_frame[i] <= 16'd0;
                fe_wait[i]  <= {(QB+1){1'b0}};
            end
            for (i = 0; i < 9; i = i + 1) begin
                q_wr[i]  <= 6'd0;
                q_rd[i]  <= 6'd0;
                q_fin[i] <= 6'd0;
            end
            for (i = 0; i < LANES; i = i + 1) begin
                backlog[i]        <= 17'd0;
                add_hot[i]        <= 1'b0;
                sub_hot[i]        <= 1'b0;
                lane_range[i]     <= 8'hff;
                lane_load[i]      <= 16'd0;
                lane_load_last[i] <= 16'd0;
                load_hot[i]       <= 1'b0;
            end
            pass_range   <= 8'hfe;
            pass_src     <= 3'd0;
            min_found    <= 1'b0;
            for (i = 0; i < 32; i = i + 1) begin
                pc_shadow[i] <= 22'd0;
                pc_active[i] <= 22'd0;
            end
        end
    end

    // the flow table records a job's entry in the cycle it is committed
    always @(*) ho_valid = ho_commit;

    // job record written in the cycle its queue pointer advances
    assign jm_we    = job_write;
    assign jm_waddr = {cur_queue, wr_q[4:0]};
    assign jm_wdata = {cur_port, cur_frame, cur_start, cur_off, cur_len,
                       job_group_sel, job_gslot_sel, cur_index, cur_gen, cur_dir,
                       cur_ts, jobs_left == 2'd1, bank};

endmodule
