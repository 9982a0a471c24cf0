// ---------------------------------------------------------------------------
// ooc_pair_io.v : timing harness, lane pair and frame-end table
// ---------------------------------------------------------------------------

// Every port of the pair is registered here, so that the logic between the
// pair's registers and its ports is timed out of context as well. The
// frame-end table serves the pair's two lanes and six lanes outside.

module ooc_pair_io (
    input  wire           clk,
    input  wire           rst,
    input  wire           tw_valid,
    input  wire [2:0]     tw_mem,
    input  wire [7:0]     tw_lanes,
    input  wire [13:0]    tw_addr,
    input  wire [19:0]    tw_data,
    input  wire [1:0]     job_valid,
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
    input  wire [1:0]     fr_ack,
    input  wire [1:0]     fr_valid,
    input  wire [11:0]    fr_slot,
    input  wire [25:0]    fr_state,
    input  wire [27:0]    fr_c0,
    input  wire [27:0]    fr_c1,
    input  wire [1:0]     fw_ack,
    input  wire [7:0]     rd_gnt,
    input  wire [7:0]     rd_dv,
    input  wire [287:0]   rd_data,
    input  wire [63:0]    wc_frame,
    input  wire [43:0]    wc_bytes,
    input  wire [3:0]     ab_seen,
    input  wire [63:0]    ab_last,
    input  wire [1:0]     al_ready,
    input  wire [3:0]     fe_valid,
    input  wire [63:0]    fe_frame_no,
    input  wire [43:0]    fe_len,
    input  wire [3:0]     fe_err,
    input  wire [5:0]     fq_req_other,
    input  wire [11:0]    fq_port_other,
    input  wire [95:0]    fq_frame_other,
    input  wire [1:0]     hq_take,
    input  wire [35:0]    hq_data,
    output reg  [19:0]    hq_addr,
    output reg  [3:0]     hq_port,
    output reg  [1:0]     walk_byte,
    output reg  [1:0]     job_ready,
    output reg  [1:0]     fr_req,
    output reg  [21:0]    fr_flow,
    output reg  [1:0]     fr_dir,
    output reg  [1:0]     fr_gslot,
    output reg  [1:0]     fw_req,
    output reg  [21:0]    fw_flow,
    output reg  [1:0]     fw_dir,
    output reg  [1:0]     fw_gslot,
    output reg  [11:0]    fw_slot,
    output reg  [25:0]    fw_state,
    output reg  [27:0]    fw_c0,
    output reg  [27:0]    fw_c1,
    output reg  [1:0]     fw_block,
    output reg  [1:0]     fw_abort,
    output reg  [1:0]     fw_clear,
    output reg  [7:0]     rd_req,
    output reg  [19:0]    rd_addr,
    output reg  [1:0]     fq_req,
    output reg  [3:0]     fq_port,
    output reg  [31:0]    fq_frame,
    output reg  [1:0]     res_valid,
    output reg  [3:0]     res_port,
    output reg  [31:0]    res_frame_no,
    output reg  [1:0]     res_drop,
    output reg  [1:0]     res_cut,
    output reg  [5:0]     res_lane,
    output reg  [1:0]     al_valid,
    output reg  [3:0]     al_port,
    output reg  [31:0]    al_frame_no,
    output reg  [17:0]    al_rule,
    output reg  [21:0]    al_pos,
    output reg  [1:0]     al_drop,
    output reg  [63:0]    al_ts,
    output reg  [1:0]     al_unsent,
    output reg  [1:0]     fin,
    output reg  [3:0]     fin_port,
    output reg  [31:0]    fin_frame,
    output reg  [5:0]     fq_ack_other
);

    // Inputs
    reg             rst_q;
    reg             in_tw_valid;
    reg  [2:0]      in_tw_mem;
    reg  [7:0]      in_tw_lanes;
    reg  [13:0]     in_tw_addr;
    reg  [19:0]     in_tw_data;
    reg  [1:0]      in_job_valid;
    reg  [3:0]      in_job_port;
    reg  [31:0]     in_job_frame_no;
    reg  [19:0]     in_job_start;
    reg  [21:0]     in_job_payload_off;
    reg  [21:0]     in_job_payload_len;
    reg  [11:0]     in_job_group;
    reg  [11:0]     in_job_slot;
    reg  [25:0]     in_job_idle;
    reg  [25:0]     in_job_start_state;
    reg  [25:0]     in_job_resume;
    reg  [11:0]     in_job_tail_map;
    reg  [11:0]     in_job_longest;
    reg  [21:0]     in_job_depth;
    reg  [1:0]      in_job_noskip;
    reg  [21:0]     in_job_flow;
    reg  [1:0]      in_job_dir;
    reg  [1:0]      in_job_gslot;
    reg  [63:0]     in_job_ts;
    reg  [1:0]      in_job_last;
    reg  [1:0]      in_fr_ack;
    reg  [1:0]      in_fr_valid;
    reg  [11:0]     in_fr_slot;
    reg  [25:0]     in_fr_state;
    reg  [27:0]     in_fr_c0;
    reg  [27:0]     in_fr_c1;
    reg  [1:0]      in_fw_ack;
    reg  [7:0]      in_rd_gnt;
    reg  [7:0]      in_rd_dv;
    reg  [287:0]    in_rd_data;
    reg  [63:0]     in_wc_frame;
    reg  [43:0]     in_wc_bytes;
    reg  [3:0]      in_ab_seen;
    reg  [63:0]     in_ab_last;
    reg  [1:0]      in_al_ready;
    reg  [3:0]      in_fe_valid;
    reg  [63:0]     in_fe_frame_no;
    reg  [43:0]     in_fe_len;
    reg  [3:0]      in_fe_err;
    reg  [5:0]      in_fq_req_other;
    reg  [11:0]     in_fq_port_other;
    reg  [95:0]     in_fq_frame_other;
    reg  [1:0]      in_hq_take;
    reg  [35:0]     in_hq_data;

    always @(posedge clk) begin
        rst_q              <= rst;
        in_tw_valid        <= tw_valid;
        in_tw_mem          <= tw_mem;
        in_tw_lanes        <= tw_lanes;
        in_tw_addr         <= tw_addr;
        in_tw_data         <= tw_data;
        in_job_valid       <= job_valid;
        in_job_port        <= job_port;
        in_job_frame_no    <= job_frame_no;
        in_job_start       <= job_start;
        in_job_payload_off <= job_payload_off;
        in_job_payload_len <= job_payload_len;
        in_job_group       <= job_group;
        in_job_slot        <= job_slot;
        in_job_idle        <= job_idle;
        in_job_start_state <= job_start_state;
        in_job_resume      <= job_resume;
        in_job_tail_map    <= job_tail_map;
        in_job_longest     <= job_longest;
        in_job_depth       <= job_depth;
        in_job_noskip      <= job_noskip;
        in_job_flow        <= job_flow;
        in_job_dir         <= job_dir;
        in_job_gslot       <= job_gslot;
        in_job_ts          <= job_ts;
        in_job_last        <= job_last;
        in_fr_ack          <= fr_ack;
        in_fr_valid        <= fr_valid;
        in_fr_slot         <= fr_slot;
        in_fr_state        <= fr_state;
        in_fr_c0           <= fr_c0;
        in_fr_c1           <= fr_c1;
        in_fw_ack          <= fw_ack;
        in_rd_gnt          <= rd_gnt;
        in_rd_dv           <= rd_dv;
        in_rd_data         <= rd_data;
        in_wc_frame        <= wc_frame;
        in_wc_bytes        <= wc_bytes;
        in_ab_seen         <= ab_seen;
        in_ab_last         <= ab_last;
        in_al_ready        <= al_ready;
        in_fe_valid        <= fe_valid;
        in_fe_frame_no     <= fe_frame_no;
        in_fe_len          <= fe_len;
        in_fe_err          <= fe_err;
        in_fq_req_other    <= fq_req_other;
        in_fq_port_other   <= fq_port_other;
        in_fq_frame_other  <= fq_frame_other;
        in_hq_take         <= hq_take;
        in_hq_data         <= hq_data;
    end

    // Outputs
    wire [1:0]      pair_job_ready;
    wire [1:0]      pair_fr_req;
    wire [21:0]     pair_fr_flow;
    wire [1:0]      pair_fr_dir;
    wire [1:0]      pair_fr_gslot;
    wire [1:0]      pair_fw_req;
    wire [21:0]     pair_fw_flow;
    wire [1:0]      pair_fw_dir;
    wire [1:0]      pair_fw_gslot;
    wire [11:0]     pair_fw_slot;
    wire [25:0]     pair_fw_state;
    wire [27:0]     pair_fw_c0;
    wire [27:0]     pair_fw_c1;
    wire [1:0]      pair_fw_block;
    wire [1:0]      pair_fw_abort;
    wire [1:0]      pair_fw_clear;
    wire [7:0]      pair_rd_req;
    wire [19:0]     pair_rd_addr;
    wire [1:0]      pair_fq_req;
    wire [3:0]      pair_fq_port;
    wire [31:0]     pair_fq_frame;
    wire [1:0]      pair_res_valid;
    wire [3:0]      pair_res_port;
    wire [31:0]     pair_res_frame_no;
    wire [1:0]      pair_res_drop;
    wire [1:0]      pair_res_cut;
    wire [5:0]      pair_res_lane;
    wire [1:0]      pair_al_valid;
    wire [3:0]      pair_al_port;
    wire [31:0]     pair_al_frame_no;
    wire [17:0]     pair_al_rule;
    wire [21:0]     pair_al_pos;
    wire [1:0]      pair_al_drop;
    wire [63:0]     pair_al_ts;
    wire [1:0]      pair_al_unsent;
    wire [1:0]      pair_fin;
    wire [3:0]      pair_fin_port;
    wire [31:0]     pair_fin_frame;
    wire [19:0]     pair_hq_addr;
    wire [3:0]      pair_hq_port;
    wire [1:0]      pair_walk_byte;
    wire [7:0]      fq_ack;

    always @(posedge clk) begin
        job_ready    <= pair_job_ready;
        fr_req       <= pair_fr_req;
        fr_flow      <= pair_fr_flow;
        fr_dir       <= pair_fr_dir;
        fr_gslot     <= pair_fr_gslot;
        fw_req       <= pair_fw_req;
        fw_flow      <= pair_fw_flow;
        fw_dir       <= pair_fw_dir;
        fw_gslot     <= pair_fw_gslot;
        fw_slot      <= pair_fw_slot;
        fw_state     <= pair_fw_state;
        fw_c0        <= pair_fw_c0;
        fw_c1        <= pair_fw_c1;
        fw_block     <= pair_fw_block;
        fw_abort     <= pair_fw_abort;
        fw_clear     <= pair_fw_clear;
        rd_req       <= pair_rd_req;
        rd_addr      <= pair_rd_addr;
        fq_req       <= pair_fq_req;
        fq_port      <= pair_fq_port;
        fq_frame     <= pair_fq_frame;
        hq_addr      <= pair_hq_addr;
        hq_port      <= pair_hq_port;
        walk_byte    <= pair_walk_byte;
        res_valid    <= pair_res_valid;
        res_port     <= pair_res_port;
        res_frame_no <= pair_res_frame_no;
        res_drop     <= pair_res_drop;
        res_cut      <= pair_res_cut;
        res_lane     <= pair_res_lane;
        al_valid     <= pair_al_valid;
        al_port      <= pair_al_port;
        al_frame_no  <= pair_al_frame_no;
        al_rule      <= pair_al_rule;
        al_pos       <= pair_al_pos;
        al_drop      <= pair_al_drop;
        al_ts        <= pair_al_ts;
        al_unsent    <= pair_al_unsent;
        fin          <= pair_fin;
        fin_port     <= pair_fin_port;
        fin_frame    <= pair_fin_frame;
        fq_ack_other <= fq_ack[7:2];
    end

    // Frame-end table
    wire [63:0]     fe_count;
    wire [10:0]     fq_len;
    wire            fq_err;
    wire            fq_open;

    lane_frame_end frame_end (
        .clk         (clk),
        .rst         (rst_q),
        .fe_valid    (in_fe_valid),
        .fe_frame_no (in_fe_frame_no),
        .fe_len      (in_fe_len),
        .fe_err      (in_fe_err),
        .fe_count    (fe_count),
        .fq_req      ({in_fq_req_other, pair_fq_req}),
        .fq_port     ({in_fq_port_other, pair_fq_port}),
        .fq_frame    ({in_fq_frame_other, pair_fq_frame}),
        .fq_ack      (fq_ack),
        .fq_len      (fq_len),
        .fq_err      (fq_err),
        .fq_open     (fq_open)
    );

    // Lane pair
    lane_pair #(.PAIR(0)) pair (
        .clk             (clk),
        .rst             (rst_q),
        .tw_valid        (in_tw_valid),
        .tw_mem          (in_tw_mem),
        .tw_lanes        (in_tw_lanes),
        .tw_addr         (in_tw_addr),
        .tw_data         (in_tw_data),
        .job_valid       (in_job_valid),
        .job_ready       (pair_job_ready),
        .job_port        (in_job_port),
        .job_frame_no    (in_job_frame_no),
        .job_start       (in_job_start),
        .job_payload_off (in_job_payload_off),
        .job_payload_len (in_job_payload_len),
        .job_group       (in_job_group),
        .job_slot        (in_job_slot),
        .job_idle        (in_job_idle),
        .job_start_state (in_job_start_state),
        .job_resume      (in_job_resume),
        .job_tail_map    (in_job_tail_map),
        .job_longest     (in_job_longest),
        .job_depth       (in_job_depth),
        .job_noskip      (in_job_noskip),
        .job_flow        (in_job_flow),
        .job_dir         (in_job_dir),
        .job_gslot       (in_job_gslot),
        .job_ts          (in_job_ts),
        .job_last        (in_job_last),
        .fr_req          (pair_fr_req),
        .fr_flow         (pair_fr_flow),
        .fr_dir          (pair_fr_dir),
        .fr_gslot        (pair_fr_gslot),
        .fr_ack          (in_fr_ack),
        .fr_valid        (in_fr_valid),
        .fr_slot         (in_fr_slot),
        .fr_state        (in_fr_state),
        .fr_c0           (in_fr_c0),
        .fr_c1           (in_fr_c1),
        .fw_req          (pair_fw_req),
        .fw_flow         (pair_fw_flow),
        .fw_dir          (pair_fw_dir),
        .fw_gslot        (pair_fw_gslot),
        .fw_slot         (pair_fw_slot),
        .fw_state        (pair_fw_state),
        .fw_c0           (pair_fw_c0),
        .fw_c1           (pair_fw_c1),
        .fw_block        (pair_fw_block),
        .fw_abort        (pair_fw_abort),
        .fw_clear        (pair_fw_clear),
        .fw_ack          (in_fw_ack),
        .rd_req          (pair_rd_req),
        .rd_addr         (pair_rd_addr),
        .rd_gnt          (in_rd_gnt),
        .rd_dv           (in_rd_dv),
        .rd_data         (in_rd_data),
        .wc_frame        (in_wc_frame),
        .wc_bytes        (in_wc_bytes),
        .ab_seen         (in_ab_seen),
        .ab_last         (in_ab_last),
        .hq_addr         (pair_hq_addr),
        .hq_port         (pair_hq_port),
        .hq_take         (in_hq_take),
        .hq_data         (in_hq_data),
        .walk_byte       (pair_walk_byte),
        .fe_count        (fe_count),
        .fq_req          (pair_fq_req),
        .fq_port         (pair_fq_port),
        .fq_frame        (pair_fq_frame),
        .fq_ack          (fq_ack[1:0]),
        .fq_len          (fq_len),
        .fq_err          (fq_err),
        .fq_open         (fq_open),
        .res_valid       (pair_res_valid),
        .res_port        (pair_res_port),
        .res_frame_no    (pair_res_frame_no),
        .res_drop        (pair_res_drop),
        .res_cut         (pair_res_cut),
        .res_lane        (pair_res_lane),
        .al_valid        (pair_al_valid),
        .al_ready        (in_al_ready),
        .al_port         (pair_al_port),
        .al_frame_no     (pair_al_frame_no),
        .al_rule         (pair_al_rule),
        .al_pos          (pair_al_pos),
        .al_drop         (pair_al_drop),
        .al_ts           (pair_al_ts),
        .al_unsent       (pair_al_unsent),
        .fin             (pair_fin),
        .fin_port        (pair_fin_port),
        .fin_frame       (pair_fin_frame)
    );

endmodule
