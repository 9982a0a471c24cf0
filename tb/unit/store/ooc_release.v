// ---------------------------------------------------------------------------
// ooc_release.v : timing harness, one port's release path
// ---------------------------------------------------------------------------
module ooc_release #(
    parameter INLINE = 1,
    parameter LANES  = 8
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [31:0]  i_now,
    input  wire [31:0]  i_deadline,
    input  wire [2:0]   i_control,
    input  wire         i_fd_take,
    input  wire [15:0]  i_fd_frame_no,
    input  wire [9:0]   i_fd_start,
    input  wire         i_fd_inspect,
    input  wire         i_fe_valid,
    input  wire [15:0]  i_fe_frame_no,
    input  wire [10:0]  i_fe_len,
    input  wire         i_fe_err,
    input  wire [31:0]  i_fe_ts,
    input  wire [3:0]   i_rx,
    input  wire         i_dj_valid,
    input  wire [15:0]  i_dj_frame_no,
    input  wire [3:0]   i_dj_flags,
    input  wire [LANES-1:0]    i_res_valid,
    input  wire [2*LANES-1:0]  i_res_port,
    input  wire [16*LANES-1:0] i_res_frame_no,
    input  wire [LANES-1:0]    i_res_drop,
    input  wire [3:1]   i_merged_ready,
    input  wire         i_mark_valid,
    input  wire [15:0]  i_mark_frame_no,
    input  wire [15:0]  i_look_frame_no,
    input  wire [3:1]   i_ab_req,
    input  wire [3:1]   i_ab_done,
    input  wire [47:0]  i_ab_no,
    input  wire         i_ev_ready,
    input  wire         i_fs_we,
    input  wire [9:0]   i_fs_waddr,
    input  wire [71:0]  i_fs_wdata,
    input  wire [LANES-1:0]    i_rd_req,
    input  wire [10*LANES-1:0] i_rd_addr,
    input  wire [1:0]   i_tx,

    output reg  [255:0] o_pins
);

    // =======================================================================
    // Registered inputs
    // =======================================================================
    reg  [31:0]  now;
    reg  [31:0]  deadline;
    reg  [2:0]   control;
    reg          fd_take;
    reg  [15:0]  fd_frame_no;
    reg  [9:0]   fd_start;
    reg          fd_inspect;
    reg          fe_valid;
    reg  [15:0]  fe_frame_no;
    reg  [10:0]  fe_len;
    reg          fe_err;
    reg  [31:0]  fe_ts;
    reg  [3:0]   rx;
    reg          dj_valid;
    reg  [15:0]  dj_frame_no;
    reg  [3:0]   dj_flags;
    reg  [LANES-1:0]    res_valid;
    reg  [2*LANES-1:0]  res_port;
    reg  [16*LANES-1:0] res_frame_no;
    reg  [LANES-1:0]    res_drop;
    reg  [3:1]   other_ready;
    reg          mark_valid;
    reg  [15:0]  mark_frame_no;
    reg  [15:0]  look_frame_no;
    reg  [3:1]   other_req;
    reg  [3:1]   other_done;
    reg  [47:0]  other_no;
    reg          ev_ready;
    reg          fs_we;
    reg  [9:0]   fs_waddr;
    reg  [71:0]  fs_wdata;
    reg  [LANES-1:0]    rd_req;
    reg  [10*LANES-1:0] rd_addr;
    reg  [1:0]   tx;

    always @(posedge clk) begin
        now           <= i_now;
        deadline      <= i_deadline;
        control       <= i_control;
        fd_take       <= i_fd_take;
        fd_frame_no   <= i_fd_frame_no;
        fd_start      <= i_fd_start;
        fd_inspect    <= i_fd_inspect;
        fe_valid      <= i_fe_valid;
        fe_frame_no   <= i_fe_frame_no;
        fe_len        <= i_fe_len;
        fe_err        <= i_fe_err;
        fe_ts         <= i_fe_ts;
        rx            <= i_rx;
        dj_valid      <= i_dj_valid;
        dj_frame_no   <= i_dj_frame_no;
        dj_flags      <= i_dj_flags;
        res_valid     <= i_res_valid;
        res_port      <= i_res_port;
        res_frame_no  <= i_res_frame_no;
        res_drop      <= i_res_drop;
        other_ready   <= i_merged_ready;
        mark_valid    <= i_mark_valid;
        mark_frame_no <= i_mark_frame_no;
        look_frame_no <= i_look_frame_no;
        other_req     <= i_ab_req;
        other_done    <= i_ab_done;
        other_no      <= i_ab_no;
        ev_ready      <= i_ev_ready;
        fs_we         <= i_fs_we;
        fs_waddr      <= i_fs_waddr;
        fs_wdata      <= i_fs_wdata;
        rd_req        <= i_rd_req;
        rd_addr       <= i_rd_addr;
        tx            <= i_tx;
    end

    // =======================================================================
    // Port 0: store, queue and transmitter as variant_core has them
    // =======================================================================
    wire [10:0]  fs_room;
    wire [9:0]   fs_wptr;
    wire [9:0]   fs_tail;
    wire         fs_held;
    wire         fs_full;
    wire         ra_req;
    wire [9:0]   ra_addr;
    wire         ra_gnt;
    wire [71:0]  ra_data;
    wire         ra_dv;
    wire [LANES-1:0] rd_gnt;
    wire [71:0]  rd_data;
    wire [LANES-1:0] rd_dv;

    frame_store #(.LANES (LANES)) store (
        .clk      (clk),
        .rst      (rst),
        .fs_we    (fs_we),
        .fs_waddr (fs_waddr),
        .fs_wdata (fs_wdata),
        .fs_room  (fs_room),
        .fs_wptr  (fs_wptr),
        .fs_tail  (fs_tail),
        .fs_held  (fs_held),
        .fs_full  (fs_full),
        .ra_req   (ra_req),
        .ra_addr  (ra_addr),
        .ra_gnt   (ra_gnt),
        .ra_data  (ra_data),
        .ra_dv    (ra_dv),
        .rd_req   (rd_req),
        .rd_addr  (rd_addr),
        .rd_gnt   (rd_gnt),
        .rd_data  (rd_data),
        .rd_dv    (rd_dv)
    );

    wire [3:0]  merged_valid;
    wire [3:0]  merged_ready;
    wire [15:0] merged_frame_no;
    wire        merged_drop;
    wire        merged_overflow;
    wire [3:0]  merged_held;
    reg         fin_hold;

    // as variant_core registers it, with a lane's result pulse standing in
    // for the lanes' fin flags
    always @(posedge clk)
        fin_hold <= merged_held[0] | res_valid[0];

    release_results #(.LANES (LANES)) results (
        .clk          (clk),
        .rst          (rst),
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

    wire [3:0]  ab_req;
    wire [3:0]  ab_gnt;
    wire [3:0]  ab_done;
    wire [63:0] ab_no;
    wire        emit_valid;
    wire        emit_ready;
    wire [9:0]  emit_start;
    wire [10:0] emit_len;
    wire [15:0] emit_frame_no;
    wire [31:0] emit_ts;
    wire        emit_done;
    wire        emit_sent;
    wire        backlog;
    wire        look_late;
    wire        ev_valid;
    wire [18:0] ev_data;
    wire        ev_lost;
    wire [9:0]  queue_inc;

    release_queue #(.INLINE (INLINE)) frames (
        .clk            (clk),
        .rst            (rst),
        .now            (now),
        .deadline       (deadline),
        .fail_closed    (control[0]),
        .events_on      (control[1]),
        .fd_take        (fd_take),
        .fd_frame_no    (fd_frame_no),
        .fd_start       (fd_start),
        .fd_inspect     (fd_inspect),
        .fe_valid       (fe_valid),
        .fe_frame_no    (fe_frame_no),
        .fe_len         (fe_len),
        .fe_err         (fe_err),
        .fe_ts          (fe_ts),
        .rx_first       (rx[0]),
        .rx_down        (rx[1]),
        .dj_valid       (dj_valid),
        .dj_frame_no    (dj_frame_no),
        .dj_njobs       (dj_flags[3:2]),
        .dj_blocked     (dj_flags[1]),
        .dj_uninspected (dj_flags[0]),
        .res_valid      (merged_valid[0]),
        .res_ready      (merged_ready[0]),
        .res_frame_no   (merged_frame_no),
        .res_drop       (merged_drop),
        .mark_valid     (mark_valid),
        .mark_frame_no  (mark_frame_no),
        .look_frame_no  (look_frame_no),
        .look_late      (look_late),
        .fs_wptr        (fs_wptr),
        .arrive         (rx[2]),
        .desc_full      (rx[3]),
        .fin_hold       (fin_hold),
        .fs_tail        (fs_tail),
        .fs_held        (fs_held),
        .fs_full        (fs_full),
        .backlog        (backlog),
        .ab_req         (ab_req[0]),
        .ab_gnt         (ab_gnt[0]),
        .ab_done        (ab_done[0]),
        .ab_frame_no    (ab_no[15:0]),
        .out_down       (tx[1] | control[2]),
        .emit_valid     (emit_valid),
        .emit_ready     (emit_ready),
        .emit_start     (emit_start),
        .emit_len       (emit_len),
        .emit_frame_no  (emit_frame_no),
        .emit_ts        (emit_ts),
        .emit_done      (emit_done),
        .emit_sent      (emit_sent),
        .ev_valid       (ev_valid),
        .ev_data        (ev_data),
        .ev_ready       (ev_ready),
        .ev_lost        (ev_lost),
        .count_inc      (queue_inc)
    );

    assign merged_ready[3:1] = other_ready;
    assign ab_req[3:1]       = other_req;
    assign ab_done[3:1]      = other_done;
    assign ab_no[63:16]      = other_no;

    wire        ab_valid;
    wire [1:0]  ab_port;
    wire [15:0] ab_frame_no;

    wire [15:0] tx_data;
    wire        tx_valid;
    wire        tx_sof;
    wire        tx_eof;
    wire        tx_odd;

    release_tx sender (
        .clk        (clk),
        .rst        (rst),
        .emit_valid (emit_valid),
        .emit_ready (emit_ready),
        .emit_start (emit_start),
        .emit_len   (emit_len),
        .emit_done  (emit_done),
        .emit_sent  (emit_sent),
        .ra_req     (ra_req),
        .ra_addr    (ra_addr),
        .ra_gnt     (ra_gnt),
        .ra_data    (ra_data[63:0]),
        .ra_dv      (ra_dv),
        .tx_data    (tx_data),
        .tx_valid   (tx_valid),
        .tx_sof     (tx_sof),
        .tx_eof     (tx_eof),
        .tx_odd     (tx_odd),
        .tx_ready   (tx[0]),
        .tx_down    (tx[1] | control[2])
    );

    // the block below is copied from variant_core, whose reset copy it uses
    reg [0:0] unit_rst;

    always @(posedge clk)
        unit_rst <= rst;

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
    // Registered outputs
    // =======================================================================
    wire [255:0] pins = {
        ab_valid, ab_port, ab_frame_no, ab_gnt[3:1],
        rd_gnt, rd_dv, rd_data,
        merged_valid[3:1], merged_frame_no, merged_drop, merged_overflow,
        backlog, look_late, ev_valid, ev_data, ev_lost, queue_inc, emit_frame_no, emit_ts,
        tx_data, tx_valid, tx_sof, tx_eof, tx_odd
    };

    always @(posedge clk)
        o_pins <= pins;

endmodule
