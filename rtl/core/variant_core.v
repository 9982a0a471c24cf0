// ---------------------------------------------------------------------------
// variant_core.v : variant region assembly
// ---------------------------------------------------------------------------
module variant_core #(
    parameter INLINE = 1
) (
    input  wire         clk,
    input  wire         rst,

    // receive streams
    input  wire [63:0]  rx_data,
    input  wire [3:0]   rx_valid,
    input  wire [3:0]   rx_sof,
    input  wire [3:0]   rx_eof,
    input  wire [3:0]   rx_odd,
    input  wire [3:0]   rx_err,
    output wire [3:0]   rx_ready,
    input  wire [3:0]   rx_down,

    // transmit streams
    output wire [63:0]  tx_data,
    output wire [3:0]   tx_valid,
    output wire [3:0]   tx_sof,
    output wire [3:0]   tx_eof,
    output wire [3:0]   tx_odd,
    input  wire [3:0]   tx_ready,
    output wire [3:0]   tx_backlog,
    input  wire [3:0]   tx_down,

    // register bus
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    input  wire         reg_write,
    input  wire         reg_read,
    output wire [31:0]  reg_rdata,
    output wire         reg_ack,

    // records to the host
    output wire [31:0]  up_data,
    output wire         up_valid,
    output wire         up_last,
    input  wire         up_ready,

    output wire [1:0]   seg_fault,

    // capture stream
    output wire [63:0]  cap_data,
    output wire         cap_valid,
    output wire         cap_last,
    input  wire         cap_ready
);

    localparam LANES = 8;

    // =======================================================================
    // Reset copies
    // =======================================================================
    // The shell's reset is registered again here, one kept copy per unit,
    // so that no single net reaches across the region. Every unit leaves
    // reset on the same edge, one cycle after the shell's crossings, whose
    // other sides wait for their own synchronizers first.
    // 0 shared, 1 to 4 port fronts and stores, 5 dispatcher, 6 lane
    // results and alerts, 7 to 10 lane pairs, 11 to 14 release queues,
    // 15 to 18 transmitters, or 15 the capture writer
    localparam RESETS = INLINE ? 19 : 16;

    wire [RESETS-1:0] unit_rst;

    genvar r;
    generate
        for (r = 0; r < RESETS; r = r + 1) begin : reset_copy
            reg copy;

            (* keep *)
            always @(posedge clk)
                copy <= rst;

            assign unit_rst[r] = copy;
        end
    endgenerate

    // =======================================================================
    // Time stamp
    // =======================================================================
    reg [31:0] now;

    always @(posedge clk) begin
        if (unit_rst[0])
            now <= 32'd0;
        else
            now <= now + 32'd1;
    end

    // =======================================================================
    // Registers and counters
    // =======================================================================
    wire [5:0]  control;
    wire [31:0] deadline;
    wire [31:0] mig_high;
    wire [31:0] mig_hold;
    wire [31:0] mig_cool;
    wire [31:0] mig_window;
    wire [4:0]  age_unit;
    wire [6:0]  age_limit;
    wire        tw_valid;
    wire [2:0]  tw_mem;
    wire [7:0]  tw_lanes;
    wire [13:0] tw_addr;
    wire [19:0] tw_data;
    wire        pw_valid;
    wire [11:0] pw_addr;
    wire [17:0] pw_data;
    wire        dw_valid;
    wire [5:0]  dw_group;
    wire [95:0] dw_data;
    wire        pc_valid;
    wire [31:0] pc_data;
    wire        gs_valid;
    wire [18:0] gs_data;
    wire        swap_req;
    wire        swap_busy;
    wire [3:0]  epoch;
    wire        count_read;
    wire [5:0]  count_index;
    wire [31:0] count_value;
    wire        table_write_inc;
    wire        swap_inc;
    wire [63:0] count_inc;

    regs #(.INLINE (INLINE)) registers (
        .clk             (clk),
        .rst             (unit_rst[0]),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_write       (reg_write),
        .reg_read        (reg_read),
        .reg_rdata       (reg_rdata),
        .reg_ack         (reg_ack),
        .control         (control),
        .deadline        (deadline),
        .mig_high        (mig_high),
        .mig_hold        (mig_hold),
        .mig_cool        (mig_cool),
        .mig_window      (mig_window),
        .age_unit        (age_unit),
        .age_limit       (age_limit),
        .tw_valid        (tw_valid),
        .tw_mem          (tw_mem),
        .tw_lanes        (tw_lanes),
        .tw_addr         (tw_addr),
        .tw_data         (tw_data),
        .pw_valid        (pw_valid),
        .pw_addr         (pw_addr),
        .pw_data         (pw_data),
        .dw_valid        (dw_valid),
        .dw_group        (dw_group),
        .dw_data         (dw_data),
        .pc_valid        (pc_valid),
        .pc_data         (pc_data),
        .gs_valid        (gs_valid),
        .gs_data         (gs_data),
        .swap_req        (swap_req),
        .swap_busy       (swap_busy),
        .epoch           (epoch),
        .count_read      (count_read),
        .count_index     (count_index),
        .count_value     (count_value),
        .table_write_inc (table_write_inc),
        .swap_inc        (swap_inc)
    );

    counters counter_block (
        .clk        (clk),
        .rst        (unit_rst[0]),
        .inc        (count_inc),
        .read       (count_read),
        .read_index (count_index),
        .read_value (count_value)
    );

    wire fail_closed_a = control[2];
    wire fail_closed_b = control[3];
    wire events_on     = control[4];
    wire migrate_on    = control[5];

    assign seg_fault = INLINE ? ~control[1:0] : 2'b11;

    // =======================================================================
    // Port front ends and frame stores
    // =======================================================================
    wire [3:0]   fs_we;
    wire [39:0]  fs_waddr;
    wire [287:0] fs_wdata;
    wire [43:0]  fs_room;
    wire [39:0]  fs_wptr;
    wire [39:0]  fs_tail;
    wire [3:0]   fs_held;
    wire [3:0]   fs_full;
    wire [63:0]  wc_frame;
    wire [43:0]  wc_bytes;

    wire [3:0]   fd_valid;
    wire [3:0]   fd_ready;
    wire [3:0]   fd_full;
    wire [63:0]  fd_frame_no;
    wire [39:0]  fd_start;
    wire [3:0]   fd_inspect;
    wire [43:0]  fd_payload_off;
    wire [43:0]  fd_payload_len;
    wire [255:0] fd_sig;
    wire [63:0]  fd_hash;
    wire [15:0]  fd_class;
    wire [3:0]   fd_dir;
    wire [3:0]   fd_finrst;
    wire [127:0] fd_ts;

    wire [3:0]   fe_valid;
    wire [63:0]  fe_frame_no;
    wire [43:0]  fe_len;
    wire [3:0]   fe_err;
    wire [127:0] fe_ts;

    wire [3:0]   hit0_valid;
    wire [23:0]  hit0_group;
    wire [43:0]  hit0_pos;
    wire [3:0]   hit1_valid;
    wire [23:0]  hit1_group;
    wire [43:0]  hit1_pos;
    wire [63:0]  hit_frame_no;

    wire [703:0] pc_table;

    // port A of each store
    wire [3:0]   ra_req;
    wire [39:0]  ra_addr;
    wire [3:0]   ra_gnt;
    wire [287:0] ra_data;
    wire [3:0]   ra_dv;

    // lane reads, indexed by port then lane
    wire [4*LANES-1:0]   lane_rd_req;
    wire [10*LANES-1:0]  lane_rd_addr;
    wire [4*LANES-1:0]   lane_rd_gnt;
    wire [4*LANES-1:0]   lane_rd_dv;
    wire [287:0]         store_rd_data;

    genvar p;
    genvar l;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            wire [LANES-1:0] rd_req;
            wire [LANES-1:0] rd_gnt;
            wire [LANES-1:0] rd_dv;

            for (l = 0; l < LANES; l = l + 1) begin : lane_link
                assign rd_req[l]                = lane_rd_req[4*l + p];
                assign lane_rd_gnt[4*l + p]     = rd_gnt[l];
                assign lane_rd_dv[4*l + p]      = rd_dv[l];
            end

            port_front front (
                .clk                (clk),
                .rst                (unit_rst[1 + p]),
                .now                (now),
                .rx_data            (rx_data[16*p +: 16]),
                .rx_valid           (rx_valid[p]),
                .rx_sof             (rx_sof[p]),
                .rx_eof             (rx_eof[p]),
                .rx_odd             (rx_odd[p]),
                .rx_err             (rx_err[p]),
                .rx_ready           (rx_ready[p]),
                .rx_down            (rx_down[p]),
                .fs_we              (fs_we[p]),
                .fs_waddr           (fs_waddr[10*p +: 10]),
                .fs_wdata           (fs_wdata[72*p +: 72]),
                .fs_room            (fs_room[11*p +: 11]),
                .fs_wcount_frame_no (wc_frame[16*p +: 16]),
                .fs_wcount_bytes    (wc_bytes[11*p +: 11]),
                .fd_valid           (fd_valid[p]),
                .fd_ready           (fd_ready[p]),
                .fd_frame_no        (fd_frame_no[16*p +: 16]),
                .fd_start           (fd_start[10*p +: 10]),
                .fd_inspect         (fd_inspect[p]),
                .fd_payload_off     (fd_payload_off[11*p +: 11]),
                .fd_payload_len     (fd_payload_len[11*p +: 11]),
                .fd_sig             (fd_sig[64*p +: 64]),
                .fd_hash            (fd_hash[16*p +: 16]),
                .fd_class           (fd_class[4*p +: 4]),
                .fd_dir             (fd_dir[p]),
                .fd_finrst          (fd_finrst[p]),
                .fd_ts              (fd_ts[32*p +: 32]),
                .fe_valid           (fe_valid[p]),
                .fe_frame_no        (fe_frame_no[16*p +: 16]),
                .fe_len             (fe_len[11*p +: 11]),
                .fe_err             (fe_err[p]),
                .fe_ts              (fe_ts[32*p +: 32]),
                .hit0_valid         (hit0_valid[p]),
                .hit0_group         (hit0_group[6*p +: 6]),
                .hit0_pos           (hit0_pos[11*p +: 11]),
                .hit1_valid         (hit1_valid[p]),
                .hit1_group         (hit1_group[6*p +: 6]),
                .hit1_pos           (hit1_pos[11*p +: 11]),
                .hit_frame_no       (hit_frame_no[16*p +: 16]),
                .pw_valid           (pw_valid),
                .pw_addr            (pw_addr),
                .pw_data            (pw_data),
                .pc_table           (pc_table)
            );

            frame_store #(.LANES (LANES)) store (
                .clk      (clk),
                .rst      (unit_rst[1 + p]),
                .fs_we    (fs_we[p]),
                .fs_waddr (fs_waddr[10*p +: 10]),
                .fs_wdata (fs_wdata[72*p +: 72]),
                .fs_room  (fs_room[11*p +: 11]),
                .fs_wptr  (fs_wptr[10*p +: 10]),
                .fs_tail  (fs_tail[10*p +: 10]),
                .fs_held  (fs_held[p]),
                .fs_full  (fs_full[p]),
                .ra_req   (ra_req[p]),
                .ra_addr  (ra_addr[10*p +: 10]),
                .ra_gnt   (ra_gnt[p]),
                .ra_data  (ra_data[72*p +: 72]),
                .ra_dv    (ra_dv[p]),
                .rd_req   (rd_req),
                .rd_addr  (lane_rd_addr),
                .rd_gnt   (rd_gnt),
                .rd_data  (store_rd_data[72*p +: 72]),
                .rd_dv    (rd_dv)
            );
        end
    endgenerate

    // =======================================================================
    // Flow table and dispatcher
    // =======================================================================
    wire [LANES-1:0]     job_valid;
    wire [LANES-1:0]     job_ready;
    wire [1:0]           job_port;
    wire [15:0]          job_frame_no;
    wire [9:0]           job_start;
    wire [10:0]          job_payload_off;
    wire [10:0]          job_payload_len;
    wire [5:0]           job_group;
    wire [5:0]           job_slot;
    wire [12:0]          job_idle;
    wire [12:0]          job_start_state;
    wire [12:0]          job_resume;
    wire [5:0]           job_tail_map;
    wire [5:0]           job_longest;
    wire [10:0]          job_depth;
    wire                 job_noskip;
    wire [10:0]          job_flow;
    wire                 job_dir;
    wire                 job_gslot;
    wire [31:0]          job_ts;
    wire                 job_last;

    wire [3:0]           dj_valid;
    wire [63:0]          dj_frame_no;
    wire [7:0]           dj_njobs;
    wire [3:0]           dj_blocked;
    wire [3:0]           dj_uninspected;

    wire [LANES-1:0]     fr_req;
    wire [11*LANES-1:0]  fr_flow;
    wire [LANES-1:0]     fr_dir;
    wire [LANES-1:0]     fr_gslot;
    wire [LANES-1:0]     fr_ack;
    wire                 fr_valid;
    wire [5:0]           fr_slot;
    wire [12:0]          fr_state;
    wire [13:0]          fr_c0;
    wire [13:0]          fr_c1;
    wire [LANES-1:0]     fw_req;
    wire [LANES-1:0]     fw_rise_now;
    wire [LANES-1:0]     fw_rise_read;
    wire [LANES-1:0]     fw_rise_alert;
    wire [LANES-1:0]     fw_rise;
    wire [11*LANES-1:0]  fw_flow;
    wire [LANES-1:0]     fw_dir;
    wire [LANES-1:0]     fw_gslot;
    wire [6*LANES-1:0]   fw_slot;
    wire [13*LANES-1:0]  fw_state;
    wire [14*LANES-1:0]  fw_c0;
    wire [14*LANES-1:0]  fw_c1;
    wire [LANES-1:0]     fw_block;
    wire [LANES-1:0]     fw_abort;
    wire [LANES-1:0]     fw_clear;
    wire [LANES-1:0]     fw_ack;

    // the sensor image never blocks a connection direction
    wire [LANES-1:0]     fw_block_kept = INLINE ? fw_block : {LANES{1'b0}};

    wire                 ab_valid;
    wire [1:0]           ab_port;
    wire [15:0]          ab_frame_no;

    wire [10:0]          old_epoch_jobs;
    wire                 migration_inc;
    wire                 victim_stall_inc;
    wire                 eviction_inc;

    dispatcher #(.LANES (LANES)) dispatch (
        .clk             (clk),
        .rst             (unit_rst[5]),
        .now             (now),
        .fd_valid        (fd_valid),
        .fd_ready        (fd_ready),
        .fd_frame_no     (fd_frame_no),
        .fd_start        (fd_start),
        .fd_inspect      (fd_inspect),
        .fd_payload_off  (fd_payload_off),
        .fd_payload_len  (fd_payload_len),
        .fd_sig          (fd_sig),
        .fd_hash         (fd_hash),
        .fd_class        (fd_class),
        .fd_dir          (fd_dir),
        .fd_finrst       (fd_finrst),
        .fd_ts           (fd_ts),
        .fd_full         (fd_full),
        .fe_valid        (fe_valid),
        .fe_frame_no     (fe_frame_no),
        .fe_err          (fe_err),
        .dj_valid        (dj_valid),
        .dj_frame_no     (dj_frame_no),
        .dj_njobs        (dj_njobs),
        .dj_blocked      (dj_blocked),
        .dj_uninspected  (dj_uninspected),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_port        (job_port),
        .job_frame_no    (job_frame_no),
        .job_start       (job_start),
        .job_payload_off (job_payload_off),
        .job_payload_len (job_payload_len),
        .job_group       (job_group),
        .job_slot        (job_slot),
        .job_idle        (job_idle),
        .job_start_state (job_start_state),
        .job_resume      (job_resume),
        .job_tail_map    (job_tail_map),
        .job_longest     (job_longest),
        .job_depth       (job_depth),
        .job_noskip      (job_noskip),
        .job_flow        (job_flow),
        .job_dir         (job_dir),
        .job_gslot       (job_gslot),
        .job_ts          (job_ts),
        .job_last        (job_last),
        .fr_req          (fr_req),
        .fr_rise         (job_valid & job_ready),
        .fr_flow         (fr_flow),
        .fr_dir          (fr_dir),
        .fr_gslot        (fr_gslot),
        .fr_ack          (fr_ack),
        .fr_valid        (fr_valid),
        .fr_slot         (fr_slot),
        .fr_state        (fr_state),
        .fr_c0           (fr_c0),
        .fr_c1           (fr_c1),
        .fw_req          (fw_req),
        .fw_rise         (fw_rise),
        .fw_flow         (fw_flow),
        .fw_dir          (fw_dir),
        .fw_gslot        (fw_gslot),
        .fw_slot         (fw_slot),
        .fw_state        (fw_state),
        .fw_c0           (fw_c0),
        .fw_c1           (fw_c1),
        .fw_block        (fw_block_kept),
        .fw_abort        (fw_abort),
        .fw_clear        (fw_clear),
        .fw_ack          (fw_ack),
        .dw_valid        (dw_valid),
        .dw_group        (dw_group),
        .dw_data         (dw_data),
        .pc_valid        (pc_valid),
        .pc_data         (pc_data),
        .gs_valid        (gs_valid),
        .gs_data         (gs_data),
        .swap_req        (swap_req),
        .swap_busy       (swap_busy),
        .epoch           (epoch),
        .old_epoch_jobs  (old_epoch_jobs),
        .pc_table        (pc_table),
        .mig_enable      (migrate_on),
        .mig_high        (mig_high),
        .mig_hold        (mig_hold),
        .mig_cool        (mig_cool),
        .mig_window      (mig_window),
        .age_unit        (age_unit),
        .age_limit       (age_limit),
        .stat_stall      (victim_stall_inc),
        .stat_evict      (eviction_inc),
        .stat_migrate    (migration_inc)
    );

    // =======================================================================
    // Verifier lanes
    // =======================================================================
    wire [63:0]          fe_count;
    wire [LANES-1:0]     fq_req;
    wire [2*LANES-1:0]   fq_port;
    wire [16*LANES-1:0]  fq_frame;
    wire [LANES-1:0]     fq_ack;
    wire [10:0]          fq_len;
    wire                 fq_err;
    wire                 fq_open;

    wire [LANES-1:0]     res_valid;
    wire [2*LANES-1:0]   res_port;
    wire [16*LANES-1:0]  res_frame_no;
    wire [LANES-1:0]     res_drop;
    wire [LANES-1:0]     res_cut;
    wire [3*LANES-1:0]   res_lane;
    wire [LANES-1:0]     al_valid;
    wire [LANES-1:0]     al_ready;
    wire [2*LANES-1:0]   al_port;
    wire [16*LANES-1:0]  al_frame_no;
    wire [9*LANES-1:0]   al_rule;
    wire [11*LANES-1:0]  al_pos;
    wire [LANES-1:0]     al_drop;
    wire [32*LANES-1:0]  al_ts;
    wire [LANES-1:0]     al_unsent;
    wire [LANES-1:0]     fin;
    wire [2*LANES-1:0]   fin_port;
    wire [16*LANES-1:0]  fin_frame;

    // a lane's write request rises in the cycle after its raise term
    assign fw_rise = fw_rise_now | (fw_rise_read & fr_ack) | (fw_rise_alert & al_ready);

    // Newest abandoned frame per port, against which the lanes end their jobs
    wire [3:0]           horizon_seen;
    wire [63:0]          horizon_last;

    abandon_horizon horizon (
        .clk         (clk),
        .rst         (unit_rst[0]),
        .ab_valid    (ab_valid),
        .ab_port     (ab_port),
        .ab_frame_no (ab_frame_no),
        .fe_valid    (fe_valid),
        .fe_frame_no (fe_frame_no),
        .ab_seen     (horizon_seen),
        .ab_last     (horizon_last)
    );

    // Hit records of every port, read by the lanes in turn
    wire [10*LANES-1:0] hq_addr;
    wire [2*LANES-1:0]  hq_port;
    wire [LANES-1:0]    hq_take;
    wire [35:0]         hq_data;
    wire [LANES-1:0]    walk_byte;

    pf_hits #(.LANES (LANES)) hits (
        .clk          (clk),
        .rst          (unit_rst[6]),
        .hit0_valid   (hit0_valid),
        .hit0_group   (hit0_group),
        .hit0_pos     (hit0_pos),
        .hit1_valid   (hit1_valid),
        .hit1_group   (hit1_group),
        .hit1_pos     (hit1_pos),
        .hit_frame_no (hit_frame_no),
        .fe_valid     (fe_valid),
        .fe_frame_no  (fe_frame_no),
        .hq_addr      (hq_addr),
        .hq_port      (hq_port),
        .hq_take      (hq_take),
        .hq_data      (hq_data)
    );

    lane_frame_end frame_end (
        .clk         (clk),
        .rst         (unit_rst[6]),
        .fe_valid    (fe_valid),
        .fe_frame_no (fe_frame_no),
        .fe_len      (fe_len),
        .fe_err      (fe_err),
        .fe_count    (fe_count),
        .fq_req      (fq_req),
        .fq_port     (fq_port),
        .fq_frame    (fq_frame),
        .fq_ack      (fq_ack),
        .fq_len      (fq_len),
        .fq_err      (fq_err),
        .fq_open     (fq_open)
    );

    genvar q;
    generate
        for (q = 0; q < LANES / 2; q = q + 1) begin : pair
            lane_pair #(.PAIR (q)) lanes (
                .clk             (clk),
                .rst             (unit_rst[7 + q]),
                .tw_valid        (tw_valid),
                .tw_mem          (tw_mem),
                .tw_lanes        (tw_lanes),
                .tw_addr         (tw_addr),
                .tw_data         (tw_data),
                .job_valid       (job_valid[2*q +: 2]),
                .job_ready       (job_ready[2*q +: 2]),
                .job_port        ({2{job_port}}),
                .job_frame_no    ({2{job_frame_no}}),
                .job_start       ({2{job_start}}),
                .job_payload_off ({2{job_payload_off}}),
                .job_payload_len ({2{job_payload_len}}),
                .job_group       ({2{job_group}}),
                .job_slot        ({2{job_slot}}),
                .job_idle        ({2{job_idle}}),
                .job_start_state ({2{job_start_state}}),
                .job_resume      ({2{job_resume}}),
                .job_tail_map    ({2{job_tail_map}}),
                .job_longest     ({2{job_longest}}),
                .job_depth       ({2{job_depth}}),
                .job_noskip      ({2{job_noskip}}),
                .job_flow        ({2{job_flow}}),
                .job_dir         ({2{job_dir}}),
                .job_gslot       ({2{job_gslot}}),
                .job_ts          ({2{job_ts}}),
                .job_last        ({2{job_last}}),
                .fr_req          (fr_req[2*q +: 2]),
                .fr_flow         (fr_flow[22*q +: 22]),
                .fr_dir          (fr_dir[2*q +: 2]),
                .fr_gslot        (fr_gslot[2*q +: 2]),
                .fr_ack          (fr_ack[2*q +: 2]),
                .fr_valid        ({2{fr_valid}}),
                .fr_slot         ({2{fr_slot}}),
                .fr_state        ({2{fr_state}}),
                .fr_c0           ({2{fr_c0}}),
                .fr_c1           ({2{fr_c1}}),
                .fw_req          (fw_req[2*q +: 2]),
                .fw_rise_now     (fw_rise_now[2*q +: 2]),
                .fw_rise_read    (fw_rise_read[2*q +: 2]),
                .fw_rise_alert   (fw_rise_alert[2*q +: 2]),
                .fw_flow         (fw_flow[22*q +: 22]),
                .fw_dir          (fw_dir[2*q +: 2]),
                .fw_gslot        (fw_gslot[2*q +: 2]),
                .fw_slot         (fw_slot[12*q +: 12]),
                .fw_state        (fw_state[26*q +: 26]),
                .fw_c0           (fw_c0[28*q +: 28]),
                .fw_c1           (fw_c1[28*q +: 28]),
                .fw_block        (fw_block[2*q +: 2]),
                .fw_abort        (fw_abort[2*q +: 2]),
                .fw_clear        (fw_clear[2*q +: 2]),
                .fw_ack          (fw_ack[2*q +: 2]),
                .rd_req          (lane_rd_req[8*q +: 8]),
                .rd_addr         (lane_rd_addr[20*q +: 20]),
                .rd_gnt          (lane_rd_gnt[8*q +: 8]),
                .rd_dv           (lane_rd_dv[8*q +: 8]),
                .rd_data         (store_rd_data),
                .wc_frame        (wc_frame),
                .wc_bytes        (wc_bytes),
                .ab_seen         (horizon_seen),
                .ab_last         (horizon_last),
                .hq_addr         (hq_addr[20*q +: 20]),
                .hq_port         (hq_port[4*q +: 4]),
                .hq_take         (hq_take[2*q +: 2]),
                .hq_data         (hq_data),
                .walk_byte       (walk_byte[2*q +: 2]),
                .fe_count        (fe_count),
                .fq_req          (fq_req[2*q +: 2]),
                .fq_port         (fq_port[4*q +: 4]),
                .fq_frame        (fq_frame[32*q +: 32]),
                .fq_ack          (fq_ack[2*q +: 2]),
                .fq_len          (fq_len),
                .fq_err          (fq_err),
                .fq_open         (fq_open),
                .res_valid       (res_valid[2*q +: 2]),
                .res_port        (res_port[4*q +: 4]),
                .res_frame_no    (res_frame_no[32*q +: 32]),
                .res_drop        (res_drop[2*q +: 2]),
                .res_cut         (res_cut[2*q +: 2]),
                .res_lane        (res_lane[6*q +: 6]),
                .al_valid        (al_valid[2*q +: 2]),
                .al_ready        (al_ready[2*q +: 2]),
                .al_port         (al_port[4*q +: 4]),
                .al_frame_no     (al_frame_no[32*q +: 32]),
                .al_rule         (al_rule[18*q +: 18]),
                .al_pos          (al_pos[22*q +: 22]),
                .al_drop         (al_drop[2*q +: 2]),
                .al_ts           (al_ts[64*q +: 64]),
                .al_unsent       (al_unsent[2*q +: 2]),
                .fin             (fin[2*q +: 2]),
                .fin_port        (fin_port[4*q +: 4]),
                .fin_frame       (fin_frame[32*q +: 32])
            );
        end
    endgenerate

    // =======================================================================
    // Job results to the release queues
    // =======================================================================
    wire [3:0]  merged_valid;
    wire [3:0]  merged_ready;
    wire [15:0] merged_frame_no;
    wire        merged_drop;
    wire [3:0]  merged_held;
    wire        merged_overflow;

    release_results #(.LANES (LANES)) results (
        .clk          (clk),
        .rst          (unit_rst[6]),
        .res_valid    (res_valid),
        .res_port     (res_port),
        .res_frame_no (res_frame_no),
        .res_drop     (res_drop),
        .out_valid    (merged_valid),
        .out_ready    (merged_ready),
        .out_frame_no (merged_frame_no),
        .out_drop     (merged_drop),
        .held         (merged_held),
        .overflow     (merged_overflow)
    );

    // Walked results of a port's oldest frame on their way from a lane's
    // last payload byte, and any result of the port in the merge,
    // registered: the queue does not abandon its oldest frame meanwhile
    // (Specification 7.6)
    wire [63:0] oldest_no;
    reg  [3:0]  fin_hold;
    integer     f;

    always @(posedge clk) begin
        for (f = 0; f < 4; f = f + 1)
            fin_hold[f] <= merged_held[f];
        for (f = 0; f < LANES; f = f + 1)
            if (fin[f] && fin_frame[16*f +: 16] == oldest_no[16*fin_port[2*f +: 2] +: 16])
                fin_hold[fin_port[2*f +: 2]] <= 1'b1;
    end

`ifndef SYNTHESIS
    // The reference model clears the state of an abandoned frame, so no
    // frame may be abandoned within 64 cycles of a write-back of its walked
    // state, before or after it.
    reg  [6:0]  wb_watch [0:LANES-1];
    reg  [17:0] wb_job   [0:LANES-1];
    reg  [6:0]  ab_age   [0:3];
    reg  [15:0] ab_seen  [0:3];
    integer     w;

    always @(posedge clk) begin
        for (w = 0; w < 4; w = w + 1) begin
            if (rst)
                ab_age[w] <= 7'd0;
            else if (ab_valid && ab_port == w[1:0]) begin
                ab_age[w]  <= 7'd64;
                ab_seen[w] <= ab_frame_no;
            end else if (ab_age[w] != 7'd0)
                ab_age[w] <= ab_age[w] - 7'd1;
        end
        for (w = 0; w < LANES; w = w + 1) begin
            if (rst)
                wb_watch[w] <= 7'd0;
            else if (fw_ack[w] & ~fw_clear[w]) begin
                wb_watch[w] <= 7'd64;
                wb_job[w]   <= {res_port[2*w +: 2], res_frame_no[16*w +: 16]};
                if (ab_age[res_port[2*w +: 2]] != 7'd0 &&
                    ab_seen[res_port[2*w +: 2]] == res_frame_no[16*w +: 16])
                    $display("ERROR %m: lane %0d writes back the state of frame %0d of port %0d, abandoned before",
                             w, res_frame_no[16*w +: 16], res_port[2*w +: 2]);
            end else if (wb_watch[w] != 7'd0)
                wb_watch[w] <= wb_watch[w] - 7'd1;
            if (wb_watch[w] != 7'd0 && ab_valid && {ab_port, ab_frame_no} == wb_job[w])
                $display("ERROR %m: frame %0d of port %0d abandoned after lane %0d wrote back its state",
                         ab_frame_no, ab_port, w);
        end
    end
`endif

    // =======================================================================
    // Alert collector
    // =======================================================================
    wire [3:0]  ev_valid;
    wire [3:0]  ev_ready;
    wire [75:0] ev_data;
    wire [3:0]  ev_lost;
    wire [15:0] look_frame_no;
    wire [3:0]  look_late;
    wire [3:0]  mark_valid;
    wire [15:0] mark_frame_no;
    wire [3:0]  alert_inc;
    wire        lost_inc;

    alert_collector #(.INLINE (INLINE), .LANES (LANES)) collector (
        .clk           (clk),
        .rst           (unit_rst[6]),
        .al_valid      (al_valid),
        .al_ready      (al_ready),
        .al_port       (al_port),
        .al_frame_no   (al_frame_no),
        .al_rule       (al_rule),
        .al_pos        (al_pos),
        .al_drop       (al_drop),
        .al_ts         (al_ts),
        .ev_valid      (ev_valid),
        .ev_ready      (ev_ready),
        .ev_data       (ev_data),
        .look_frame_no (look_frame_no),
        .look_late     (look_late),
        .mark_valid    (mark_valid),
        .mark_frame_no (mark_frame_no),
        .ab_valid      (ab_valid),
        .ab_port       (ab_port),
        .ab_frame_no   (ab_frame_no),
        .horizon_seen  (horizon_seen),
        .horizon_last  (horizon_last),
        .up_data       (up_data),
        .up_valid      (up_valid),
        .up_last       (up_last),
        .up_ready      (up_ready),
        .alert_inc     (alert_inc),
        .lost_inc      (lost_inc)
    );

    // =======================================================================
    // Release queues
    // =======================================================================
    wire [3:0]   ab_req;
    wire [3:0]   ab_gnt;
    wire [3:0]   ab_done;
    wire [63:0]  ab_no;
    wire [3:0]   emit_valid;
    wire [3:0]   emit_ready;
    wire [39:0]  emit_start;
    wire [43:0]  emit_len;
    wire [63:0]  emit_frame_no;
    wire [127:0] emit_ts;
    wire [3:0]   emit_done;
    wire [3:0]   emit_sent;
    wire [3:0]   backlog;
    wire [39:0]  queue_inc;

    // frames of a segment that is not inline are not forwarded
    wire [3:0] segment_off = {~control[1], ~control[1], ~control[0], ~control[0]};

    generate
        for (p = 0; p < 4; p = p + 1) begin : queue
            release_queue #(.INLINE (INLINE)) frames (
                .clk            (clk),
                .rst            (unit_rst[11 + p]),
                .now            (now),
                .deadline       (deadline),
                .fail_closed    (p < 2 ? fail_closed_a : fail_closed_b),
                .events_on      (events_on),
                .fd_take        (fd_valid[p] & fd_ready[p]),
                .fd_frame_no    (fd_frame_no[16*p +: 16]),
                .fd_start       (fd_start[10*p +: 10]),
                .fd_inspect     (fd_inspect[p]),
                .fe_valid       (fe_valid[p]),
                .fe_frame_no    (fe_frame_no[16*p +: 16]),
                .fe_len         (fe_len[11*p +: 11]),
                .fe_err         (fe_err[p]),
                .fe_ts          (fe_ts[32*p +: 32]),
                .rx_first       (rx_valid[p] & rx_ready[p] & rx_sof[p]),
                .rx_down        (rx_down[p]),
                .dj_valid       (dj_valid[p]),
                .dj_frame_no    (dj_frame_no[16*p +: 16]),
                .dj_njobs       (dj_njobs[2*p +: 2]),
                .dj_blocked     (dj_blocked[p]),
                .dj_uninspected (dj_uninspected[p]),
                .res_valid      (merged_valid[p]),
                .res_ready      (merged_ready[p]),
                .res_frame_no   (merged_frame_no),
                .res_drop       (merged_drop),
                .mark_valid     (mark_valid[p]),
                .mark_frame_no  (mark_frame_no),
                .look_frame_no  (look_frame_no),
                .look_late      (look_late[p]),
                .fs_wptr        (fs_wptr[10*p +: 10]),
                .arrive         (rx_valid[p] & rx_sof[p]),
                .desc_full      (fd_full[p]),
                .fin_hold       (fin_hold[p]),
                .oldest_no      (oldest_no[16*p +: 16]),
                .fs_tail        (fs_tail[10*p +: 10]),
                .fs_held        (fs_held[p]),
                .fs_full        (fs_full[p]),
                .backlog        (backlog[p]),
                .ab_req         (ab_req[p]),
                .ab_gnt         (ab_gnt[p]),
                .ab_done        (ab_done[p]),
                .ab_frame_no    (ab_no[16*p +: 16]),
                .out_down       (tx_down[p ^ 1] | segment_off[p]),
                .emit_valid     (emit_valid[p]),
                .emit_ready     (emit_ready[p]),
                .emit_start     (emit_start[10*p +: 10]),
                .emit_len       (emit_len[11*p +: 11]),
                .emit_frame_no  (emit_frame_no[16*p +: 16]),
                .emit_ts        (emit_ts[32*p +: 32]),
                .emit_done      (emit_done[p]),
                .emit_sent      (emit_sent[p]),
                .ev_valid       (ev_valid[p]),
                .ev_data        (ev_data[19*p +: 19]),
                .ev_ready       (ev_ready[p]),
                .ev_lost        (ev_lost[p]),
                .count_inc      (queue_inc[10*p +: 10])
            );
        end
    endgenerate

    // =======================================================================
    // Abandonment, registered requests and a registered round-robin grant
    // =======================================================================
    reg  [3:0] ab_grant;
    reg  [1:0] ab_last;
    reg  [1:0] ab_pick;
    reg        ab_found;
    reg  [1:0] ab_index;
    integer    k;

    always @(*) begin
        ab_pick  = ab_last;
        ab_found = 1'b0;
        for (k = 1; k <= 4; k = k + 1) begin
            ab_index = ab_last + k[1:0];
            if (!ab_found && ab_req[ab_index]) begin
                ab_found = 1'b1;
                ab_pick  = ab_index;
            end
        end
    end

    always @(posedge clk) begin
        if (unit_rst[0]) begin
            ab_grant <= 4'd0;
            ab_last  <= 2'd3;
        end else begin
            ab_grant <= ab_found ? (4'd1 << ab_pick) : 4'd0;
            if (ab_found)
                ab_last <= ab_pick;
        end
    end

    assign ab_gnt = ab_grant;

    // one grant per cycle, so at most one queue reports a freed frame
    assign ab_valid    = |ab_done;
    assign ab_port     = {ab_done[3] | ab_done[2], ab_done[3] | ab_done[1]};
    assign ab_frame_no = ab_no[16*ab_port +: 16];

    // =======================================================================
    // Transmit or capture
    // =======================================================================
    generate
        if (INLINE) begin : inline_image
            for (p = 0; p < 4; p = p + 1) begin : transmit
                // frames of port p leave on its segment partner p ^ 1
                release_tx sender (
                    .clk        (clk),
                    .rst        (unit_rst[15 + p]),
                    .emit_valid (emit_valid[p]),
                    .emit_ready (emit_ready[p]),
                    .emit_start (emit_start[10*p +: 10]),
                    .emit_len   (emit_len[11*p +: 11]),
                    .emit_done  (emit_done[p]),
                    .emit_sent  (emit_sent[p]),
                    .ra_req     (ra_req[p]),
                    .ra_addr    (ra_addr[10*p +: 10]),
                    .ra_gnt     (ra_gnt[p]),
                    .ra_data    (ra_data[72*p +: 64]),
                    .ra_dv      (ra_dv[p]),
                    .tx_data    (tx_data[16*(p ^ 1) +: 16]),
                    .tx_valid   (tx_valid[p ^ 1]),
                    .tx_sof     (tx_sof[p ^ 1]),
                    .tx_eof     (tx_eof[p ^ 1]),
                    .tx_odd     (tx_odd[p ^ 1]),
                    .tx_ready   (tx_ready[p ^ 1]),
                    .tx_down    (tx_down[p ^ 1] | segment_off[p])
                );
                assign tx_backlog[p ^ 1] = backlog[p];
            end

            assign cap_data  = 64'd0;
            assign cap_valid = 1'b0;
            assign cap_last  = 1'b0;
        end else begin : sensor_image
            capture_writer capture (
                .clk           (clk),
                .rst           (unit_rst[15]),
                .emit_valid    (emit_valid),
                .emit_ready    (emit_ready),
                .emit_start    (emit_start),
                .emit_len      (emit_len),
                .emit_frame_no (emit_frame_no),
                .emit_ts       (emit_ts),
                .emit_done     (emit_done),
                .ra_req        (ra_req),
                .ra_addr       (ra_addr),
                .ra_gnt        (ra_gnt),
                .ra_data       (ra_data),
                .ra_dv         (ra_dv),
                .cap_data      (cap_data),
                .cap_valid     (cap_valid),
                .cap_last      (cap_last),
                .cap_ready     (cap_ready)
            );

            assign emit_sent  = 4'd0;
            assign tx_data    = 64'd0;
            assign tx_valid   = 4'd0;
            assign tx_sof     = 4'd0;
            assign tx_eof     = 4'd0;
            assign tx_odd     = 4'd0;
            assign tx_backlog = 4'd0;
        end
    endgenerate

    // =======================================================================
    // Counter increments: port p at 16 p + offset, globals at 10 to 15
    // =======================================================================
    generate
        for (p = 0; p < 4; p = p + 1) begin : port_counts
            assign count_inc[16*p +: 9] = {queue_inc[10*p + 4 +: 5], alert_inc[p],
                                           queue_inc[10*p +: 3]};
            // tx_frames belong to the egress port
            assign count_inc[16*p + 9]  = queue_inc[10*(p ^ 1) + 9];
            if (p != 0) begin : unused
                assign count_inc[16*p + 10 +: 6] = 6'd0;
            end
        end
    endgenerate

    assign count_inc[10] = lost_inc | (|ev_lost);
    assign count_inc[11] = migration_inc;
    assign count_inc[12] = victim_stall_inc;
    assign count_inc[13] = table_write_inc;
    assign count_inc[14] = swap_inc;
    assign count_inc[15] = eviction_inc;

    // =======================================================================
    // Signals left unused: the other image's hand-off, the spare store byte,
    // alerts counted by the collector rather than the queue, and lane and
    // dispatcher diagnostics that no counter holds (the walked bytes are
    // counted by the testbench)
    // =======================================================================
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, cap_ready, emit_frame_no, emit_ts, tx_ready, emit_sent,
                    ra_data[287:280], ra_data[215:208], ra_data[143:136], ra_data[71:64],
                    queue_inc[33], queue_inc[23], queue_inc[13], queue_inc[3],
                    backlog, res_cut, res_lane, al_unsent, merged_overflow, old_epoch_jobs,
                    walk_byte};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
