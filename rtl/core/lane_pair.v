// ---------------------------------------------------------------------------
// lane_pair.v : two verifier lanes and their tables
// ---------------------------------------------------------------------------

module lane_pair #(
    parameter PAIR = 0
) (
    input  wire           clk,
    input  wire           rst,

    // Table writes
    input  wire           tw_valid,
    input  wire [2:0]     tw_mem,
    input  wire [7:0]     tw_lanes,
    input  wire [13:0]    tw_addr,
    input  wire [19:0]    tw_data,

    // Jobs, the even lane in the low field
    input  wire [1:0]     job_valid,
    output wire [1:0]     job_ready,
    input  wire [3:0]     job_port,
    input  wire [31:0]    job_frame_no,
    input  wire [19:0]    job_start,
    input  wire [21:0]    job_payload_off,
    input  wire [21:0]    job_payload_len,
    input  wire [11:0]    job_group,
    input  wire [11:0]    job_slot,
    input  wire [25:0]    job_idle,
    input  wire [25:0]    job_start_state,
    input  wire [25:0]    job_resume,
    input  wire [11:0]    job_tail_map,
    input  wire [11:0]    job_longest,
    input  wire [21:0]    job_depth,
    input  wire [1:0]     job_noskip,
    input  wire [21:0]    job_flow,
    input  wire [1:0]     job_dir,
    input  wire [1:0]     job_gslot,
    input  wire [63:0]    job_ts,
    input  wire [1:0]     job_last,

    // Flow state
    output wire [1:0]     fr_req,
    output wire [21:0]    fr_flow,
    output wire [1:0]     fr_dir,
    output wire [1:0]     fr_gslot,
    input  wire [1:0]     fr_ack,
    input  wire [1:0]     fr_valid,
    input  wire [11:0]    fr_slot,
    input  wire [25:0]    fr_state,
    input  wire [27:0]    fr_c0,
    input  wire [27:0]    fr_c1,
    output wire [1:0]     fw_req,
    output wire [1:0]     fw_rise_now,
    output wire [1:0]     fw_rise_read,
    output wire [1:0]     fw_rise_alert,
    output wire [21:0]    fw_flow,
    output wire [1:0]     fw_dir,
    output wire [1:0]     fw_gslot,
    output wire [11:0]    fw_slot,
    output wire [25:0]    fw_state,
    output wire [27:0]    fw_c0,
    output wire [27:0]    fw_c1,
    output wire [1:0]     fw_block,
    output wire [1:0]     fw_abort,
    output wire [1:0]     fw_clear,
    input  wire [1:0]     fw_ack,

    // Frame stores, shared progress and data
    output wire [7:0]     rd_req,
    output wire [19:0]    rd_addr,
    input  wire [7:0]     rd_gnt,
    input  wire [7:0]     rd_dv,
    // A store word holds eight bytes, so bits 71:64 of each port are zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [287:0]   rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0]    wc_frame,
    input  wire [43:0]    wc_bytes,

    // Newest abandoned frame of each port
    input  wire [3:0]     ab_seen,
    input  wire [63:0]    ab_last,

    // Hit records, read in turn by the eight lanes
    output wire [19:0]    hq_addr,
    output wire [3:0]     hq_port,
    input  wire [1:0]     hq_take,
    input  wire [35:0]    hq_data,
    output wire [1:0]     walk_byte,

    // Frame ends
    input  wire [63:0]    fe_count,
    output wire [1:0]     fq_req,
    output wire [3:0]     fq_port,
    output wire [31:0]    fq_frame,
    input  wire [1:0]     fq_ack,
    input  wire [10:0]    fq_len,
    input  wire           fq_err,
    input  wire           fq_open,

    // Results and alerts
    output wire [1:0]     res_valid,
    output wire [3:0]     res_port,
    output wire [31:0]    res_frame_no,
    output wire [1:0]     res_drop,
    output wire [1:0]     res_cut,
    output wire [5:0]     res_lane,
    output wire [1:0]     al_valid,
    input  wire [1:0]     al_ready,
    output wire [3:0]     al_port,
    output wire [31:0]    al_frame_no,
    output wire [17:0]    al_rule,
    output wire [21:0]    al_pos,
    output wire [1:0]     al_drop,
    output wire [63:0]    al_ts,
    output wire [1:0]     al_unsent,
    output wire [1:0]     fin,
    output wire [3:0]     fin_port,
    output wire [31:0]    fin_frame
);

    // -----------------------------------------------------------------------
    // Tables
    // -----------------------------------------------------------------------

    wire [1:0]  trans_en;
    wire [25:0] trans_a_addr;
    wire [25:0] trans_a_addr_copy;
    wire [39:0] trans_a_q;
    wire [25:0] trans_b_addr;
    wire [39:0] trans_b_q;
    wire [1:0]  root_en;
    wire [21:0] root_addr;
    wire [51:0] root_q;
    wire [1:0]  cmap_en;
    wire [27:0] cmap_addr;
    wire [9:0]  cmap_q;
    wire [1:0]  mapsel_en;
    wire [21:0] mapsel_addr;
    wire [11:0] mapsel_q;
    wire [1:0]  action_en;
    wire [19:0] action_addr;
    wire [25:0] action_q;
    wire [1:0]  aux_en;
    wire [19:0] aux_addr;
    wire [35:0] aux_q;
    wire [1:0]  rule_en;
    wire [17:0] rule_addr;
    wire [1:0]  rule_q;
    wire [1:0]  steal_trans_next;
    wire        steal_shared;

    lane_tables #(.PAIR(PAIR)) tables (
        .clk          (clk),
        .rst          (rst),
        .tw_valid     (tw_valid),
        .tw_mem       (tw_mem),
        .tw_lanes     (tw_lanes),
        .tw_addr      (tw_addr),
        .tw_data      (tw_data),
        .steal_trans_next (steal_trans_next),
        .steal_shared (steal_shared),
        .trans_a_en   (trans_en),
        .trans_a_addr (trans_a_addr),
        .trans_a_addr_copy (trans_a_addr_copy),
        .trans_a_q    (trans_a_q),
        .trans_b_en   (trans_en),
        .trans_b_addr (trans_b_addr),
        .trans_b_q    (trans_b_q),
        .root_en      (root_en),
        .root_addr    (root_addr),
        .root_q       (root_q),
        .cmap_en      (cmap_en),
        .cmap_addr    (cmap_addr),
        .cmap_q       (cmap_q),
        .mapsel_en    (mapsel_en),
        .mapsel_addr  (mapsel_addr),
        .mapsel_q     (mapsel_q),
        .action_en    (action_en),
        .action_addr  (action_addr),
        .action_q     (action_q),
        .aux_en       (aux_en),
        .aux_addr     (aux_addr),
        .aux_q        (aux_q),
        .rule_en      (rule_en),
        .rule_addr    (rule_addr),
        .rule_q       (rule_q)
    );

    // -----------------------------------------------------------------------
    // Store progress, frame ends and horizons, one port per cycle
    // -----------------------------------------------------------------------

    reg  [1:0]  progress_port;
    reg  [15:0] progress_frame;
    reg  [10:0] progress_bytes;
    reg  [15:0] progress_ends;
    reg         progress_ab_seen;
    reg  [15:0] progress_ab_last;
    reg  [1:0]  rotation;

    always @(posedge clk) begin
        if (rst)
            rotation <= 2'd0;
        else
            rotation <= rotation + 2'd1;
        progress_port    <= rotation;
        progress_frame   <= wc_frame[16*rotation +: 16];
        progress_bytes   <= wc_bytes[11*rotation +: 11];
        progress_ends    <= fe_count[16*rotation +: 16];
        progress_ab_seen <= ab_seen[rotation];
        progress_ab_last <= ab_last[16*rotation +: 16];
    end

    // -----------------------------------------------------------------------
    // Store data: the lanes take turns, so one register serves both
    // -----------------------------------------------------------------------

    // A lane requests only in its own cycles (turn equal to its index), and
    // every store answers a fixed number of cycles later, so at most one
    // store delivers to the pair in a cycle. Its word and valid are taken
    // into registers here, next to the lanes.
    reg         turn;
    reg  [1:0]  word_valid;
    reg  [63:0] word;
    reg  [63:0] word_in;
    wire [3:0]  store_valid = rd_dv[3:0] | rd_dv[7:4];

    integer p;
    always @(*) begin
        word_in = 64'd0;
        for (p = 0; p < 4; p = p + 1)
            word_in = word_in | (rd_data[72*p +: 64] & {64{store_valid[p]}});
    end

    always @(posedge clk) begin
        if (rst) begin
            turn       <= 1'b0;
            word_valid <= 2'b00;
        end else begin
            turn       <= ~turn;
            word_valid <= {|rd_dv[7:4], |rd_dv[3:0]};
        end
        word <= word_in;
    end

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : lanes
            lane #(.LANE(2 * PAIR + l)) lane (
                .clk          (clk),
                .rst          (rst),
                .job_valid    (job_valid[l]),
                .job_ready    (job_ready[l]),
                .job_port     (job_port[2*l +: 2]),
                .job_frame_no (job_frame_no[16*l +: 16]),
                .job_start    (job_start[10*l +: 10]),
                .job_payload_off(job_payload_off[11*l +: 11]),
                .job_payload_len(job_payload_len[11*l +: 11]),
                .job_group    (job_group[6*l +: 6]),
                .job_slot     (job_slot[6*l +: 6]),
                .job_idle     (job_idle[13*l +: 13]),
                .job_start_state(job_start_state[13*l +: 13]),
                .job_resume   (job_resume[13*l +: 13]),
                .job_tail_map (job_tail_map[6*l +: 6]),
                .job_longest  (job_longest[6*l +: 6]),
                .job_depth    (job_depth[11*l +: 11]),
                .job_noskip   (job_noskip[l]),
                .job_flow     (job_flow[11*l +: 11]),
                .job_dir      (job_dir[l]),
                .job_gslot    (job_gslot[l]),
                .job_ts       (job_ts[32*l +: 32]),
                .job_last     (job_last[l]),
                .fr_req       (fr_req[l]),
                .fr_flow      (fr_flow[11*l +: 11]),
                .fr_dir       (fr_dir[l]),
                .fr_gslot     (fr_gslot[l]),
                .fr_ack       (fr_ack[l]),
                .fr_valid     (fr_valid[l]),
                .fr_slot      (fr_slot[6*l +: 6]),
                .fr_state     (fr_state[13*l +: 13]),
                .fr_c0        (fr_c0[14*l +: 14]),
                .fr_c1        (fr_c1[14*l +: 14]),
                .fw_req       (fw_req[l]),
                .fw_rise_now  (fw_rise_now[l]),
                .fw_rise_read (fw_rise_read[l]),
                .fw_rise_alert(fw_rise_alert[l]),
                .fw_flow      (fw_flow[11*l +: 11]),
                .fw_dir       (fw_dir[l]),
                .fw_gslot     (fw_gslot[l]),
                .fw_slot      (fw_slot[6*l +: 6]),
                .fw_state     (fw_state[13*l +: 13]),
                .fw_c0        (fw_c0[14*l +: 14]),
                .fw_c1        (fw_c1[14*l +: 14]),
                .fw_block     (fw_block[l]),
                .fw_abort     (fw_abort[l]),
                .fw_clear     (fw_clear[l]),
                .fw_ack       (fw_ack[l]),
                .rd_req       (rd_req[4*l +: 4]),
                .rd_addr      (rd_addr[10*l +: 10]),
                .rd_gnt       (rd_gnt[4*l +: 4]),
                .rd_dv        (word_valid[l]),
                .rd_data      (word),
                .rd_turn      (turn ^ (l == 0)),
                .progress_port  (progress_port),
                .progress_frame (progress_frame),
                .progress_bytes (progress_bytes),
                .progress_ends  (progress_ends),
                .progress_ab_seen (progress_ab_seen),
                .progress_ab_last (progress_ab_last),
                .hq_addr      (hq_addr[10*l +: 10]),
                .hq_port      (hq_port[2*l +: 2]),
                .hq_take      (hq_take[l]),
                .hq_data      (hq_data),
                .walk_byte    (walk_byte[l]),
                .fq_req       (fq_req[l]),
                .fq_port      (fq_port[2*l +: 2]),
                .fq_frame     (fq_frame[16*l +: 16]),
                .fq_ack       (fq_ack[l]),
                .fq_len       (fq_len),
                .fq_err       (fq_err),
                .fq_open      (fq_open),
                .res_valid    (res_valid[l]),
                .res_port     (res_port[2*l +: 2]),
                .res_frame_no (res_frame_no[16*l +: 16]),
                .res_drop     (res_drop[l]),
                .res_cut      (res_cut[l]),
                .res_lane     (res_lane[3*l +: 3]),
                .al_valid     (al_valid[l]),
                .al_ready     (al_ready[l]),
                .al_port      (al_port[2*l +: 2]),
                .al_frame_no  (al_frame_no[16*l +: 16]),
                .al_rule      (al_rule[9*l +: 9]),
                .al_pos       (al_pos[11*l +: 11]),
                .al_drop      (al_drop[l]),
                .al_ts        (al_ts[32*l +: 32]),
                .al_unsent    (al_unsent[l]),
                .fin          (fin[l]),
                .fin_port     (fin_port[2*l +: 2]),
                .fin_frame    (fin_frame[16*l +: 16]),
                .steal_trans_next (steal_trans_next[l]),
                .steal_shared (steal_shared & (l == 1)),
                .trans_en     (trans_en[l]),
                .trans_a_addr (trans_a_addr[13*l +: 13]),
                .trans_a_addr_copy (trans_a_addr_copy[13*l +: 13]),
                .trans_a_q    (trans_a_q[20*l +: 20]),
                .trans_b_addr (trans_b_addr[13*l +: 13]),
                .trans_b_q    (trans_b_q[20*l +: 20]),
                .root_en      (root_en[l]),
                .root_addr    (root_addr[11*l +: 11]),
                .root_q       (root_q[26*l +: 26]),
                .cmap_en      (cmap_en[l]),
                .cmap_addr    (cmap_addr[14*l +: 14]),
                .cmap_q       (cmap_q[5*l +: 5]),
                .mapsel_en    (mapsel_en[l]),
                .mapsel_addr  (mapsel_addr[11*l +: 11]),
                .mapsel_q     (mapsel_q[6*l +: 6]),
                .action_en    (action_en[l]),
                .action_addr  (action_addr[10*l +: 10]),
                .action_q     (action_q[13*l +: 13]),
                .aux_en       (aux_en[l]),
                .aux_addr     (aux_addr[10*l +: 10]),
                .aux_q        (aux_q[18*l +: 18]),
                .rule_en      (rule_en[l]),
                .rule_addr    (rule_addr[9*l +: 9]),
                .rule_q       (rule_q[l])
            );
        end
    endgenerate

endmodule
