// ---------------------------------------------------------------------------
// tb_flow.v : dispatcher and flow table unit testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_flow;

    localparam LANES  = 8;
    localparam MAXREC = 8192;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    reg [31:0] now;
    always @(posedge clk) now <= rst ? 32'd0 : now + 32'd1;

    // -----------------------------------------------------------------------
    // Stimulus records
    // -----------------------------------------------------------------------

    integer rec_type [0:MAXREC-1];
    integer rec_time [0:MAXREC-1];
    reg [63:0] rec_a [0:MAXREC-1];
    reg [63:0] rec_b [0:MAXREC-1];
    reg [63:0] rec_c [0:MAXREC-1];
    reg [63:0] rec_d [0:MAXREC-1];
    reg [63:0] rec_e [0:MAXREC-1];
    reg [63:0] rec_f [0:MAXREC-1];
    reg [63:0] rec_g [0:MAXREC-1];
    reg [63:0] rec_h [0:MAXREC-1];
    integer records;
    integer frames;
    integer timeout;

    // frame fields by frame number of its port
    reg [63:0] fr_sig    [0:4*2048-1];
    reg [15:0] fr_hash   [0:4*2048-1];
    reg [3:0]  fr_class  [0:4*2048-1];
    reg        fr_dir_r  [0:4*2048-1];
    reg        fr_fin    [0:4*2048-1];
    reg        fr_insp   [0:4*2048-1];
    reg [10:0] fr_len    [0:4*2048-1];
    reg [15:0] fr_delay  [0:4*2048-1];
    reg        fr_err    [0:4*2048-1];
    reg [15:0] fr_walk   [0:4*2048-1];
    reg        fr_block  [0:4*2048-1];
    reg        fr_clear  [0:4*2048-1];
    integer    fr_time   [0:4*2048-1];
    reg        fe_seen   [0:4*2048-1];
    integer    port_count [0:3];

    integer fd_in;
    integer log_fd;
    integer scan;
    integer r;
    integer t;
    reg [63:0] a0, a1, a2, a3, a4, a5, a6, a7;
    reg [1023:0] stim_name;
    reg [1023:0] log_name;
    integer seed;

    initial begin
        if (!$value$plusargs("stim=%s", stim_name)) begin
            $display("FAIL no +stim");
            $finish;
        end
        if (!$value$plusargs("log=%s", log_name)) begin
            $display("FAIL no +log");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("timeout=%d", timeout)) timeout = 2000000;
        fd_in = $fopen(stim_name, "r");
        if (fd_in == 0) begin
            $display("FAIL cannot open stimulus");
            $finish;
        end
        log_fd = $fopen(log_name, "w");
        records = 0;
        for (r = 0; r < 4; r = r + 1) port_count[r] = 0;
        scan = 1;
        while (scan > 0) begin
            scan = $fscanf(fd_in, "%d %d %h %h %h %h %h %h %h %h\n", r, t, a0, a1, a2, a3, a4, a5, a6, a7);
            if (scan == 10) begin
                if (r == 3) begin
                    // frame: port, sig, {hash, class, dir, fin, inspect, clear}, len, delay, err,
                    // walk, block
                    fr_sig[a0*2048 + port_count[a0]]   = a1;
                    fr_hash[a0*2048 + port_count[a0]]  = a2[23:8];
                    fr_class[a0*2048 + port_count[a0]] = a2[7:4];
                    fr_dir_r[a0*2048 + port_count[a0]] = a2[3];
                    fr_fin[a0*2048 + port_count[a0]]   = a2[2];
                    fr_insp[a0*2048 + port_count[a0]]  = a2[1];
                    fr_clear[a0*2048 + port_count[a0]] = a2[0];
                    fr_len[a0*2048 + port_count[a0]]   = a3[10:0];
                    fr_delay[a0*2048 + port_count[a0]] = a4[15:0];
                    fr_err[a0*2048 + port_count[a0]]   = a5[0];
                    fr_walk[a0*2048 + port_count[a0]]  = a6[15:0];
                    fr_block[a0*2048 + port_count[a0]] = a7[0];
                    fr_time[a0*2048 + port_count[a0]]  = t;
                    fe_seen[a0*2048 + port_count[a0]]  = 1'b0;
                    port_count[a0] = port_count[a0] + 1;
                end else begin
                    rec_type[records] = r;
                    rec_time[records] = t;
                    rec_a[records] = a0; rec_b[records] = a1; rec_c[records] = a2; rec_d[records] = a3;
                    rec_e[records] = a4; rec_f[records] = a5; rec_g[records] = a6; rec_h[records] = a7;
                    records = records + 1;
                end
            end else if (scan > 0) begin
                $display("FAIL unparsed stimulus line");
                $finish;
            end
        end
        $fclose(fd_in);
        frames = port_count[0] + port_count[1] + port_count[2] + port_count[3];
        $display("stimulus: %0d records, %0d frames", records, frames);
    end

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------

    reg  [3:0]   fd_valid;
    wire [3:0]   fd_ready;
    reg  [63:0]  fd_frame_no;
    reg  [39:0]  fd_start;
    reg  [3:0]   fd_inspect;
    reg  [43:0]  fd_payload_off;
    reg  [43:0]  fd_payload_len;
    reg  [255:0] fd_sig;
    reg  [63:0]  fd_hash;
    reg  [15:0]  fd_class;
    reg  [3:0]   fd_dir;
    reg  [3:0]   fd_finrst;
    reg  [127:0] fd_ts;
    reg  [3:0]   fe_valid;
    reg  [63:0]  fe_frame_no;
    reg  [3:0]   fe_err;

    wire [3:0]   dj_valid;
    wire [63:0]  dj_frame_no;
    wire [7:0]   dj_njobs;
    wire [3:0]   dj_blocked;
    wire [3:0]   dj_uninspected;

    wire [LANES-1:0] job_valid;
    reg  [LANES-1:0] job_ready;
    wire [1:0]   job_port;
    wire [15:0]  job_frame_no;
    wire [9:0]   job_start;
    wire [10:0]  job_payload_off;
    wire [10:0]  job_payload_len;
    wire [5:0]   job_group;
    wire [5:0]   job_slot;
    wire [12:0]  job_idle;
    wire [12:0]  job_start_state;
    wire [12:0]  job_resume;
    wire [5:0]   job_tail_map;
    wire [5:0]   job_longest;
    wire [10:0]  job_depth;
    wire         job_noskip;
    wire [10:0]  job_flow;
    wire         job_dir;
    wire         job_gslot;
    wire [31:0]  job_ts;
    wire         job_last;

    reg  [LANES-1:0]    fr_req;
    reg  [LANES-1:0]    fr_up;
    reg  [LANES*11-1:0] fr_flow;
    reg  [LANES-1:0]    fr_dir;
    reg  [LANES-1:0]    fr_gslot;
    wire [LANES-1:0]    fr_ack;
    wire                fr_valid;
    wire [5:0]          fr_slot;
    wire [12:0]         fr_state;
    wire [13:0]         fr_c0;
    wire [13:0]         fr_c1;
    reg  [LANES-1:0]    fw_req;
    reg  [LANES-1:0]    fw_up;
    reg  [LANES*11-1:0] fw_flow;
    reg  [LANES-1:0]    fw_dir;
    reg  [LANES-1:0]    fw_gslot;
    reg  [LANES*6-1:0]  fw_slot;
    reg  [LANES*13-1:0] fw_state;
    reg  [LANES*14-1:0] fw_c0;
    reg  [LANES*14-1:0] fw_c1;
    reg  [LANES-1:0]    fw_block;
    reg  [LANES-1:0]    fw_abort;
    reg  [LANES-1:0]    fw_clear;
    wire [LANES-1:0]    fw_ack;

    reg          dw_valid;
    reg  [5:0]   dw_group;
    reg  [95:0]  dw_data;
    reg          pc_valid;
    reg  [31:0]  pc_data;
    reg          gs_valid;
    reg  [18:0]  gs_data;
    reg          swap_req;
    wire         swap_busy;
    wire [3:0]   epoch;
    wire [10:0]  old_epoch_jobs;
    wire [32*22-1:0] pc_table;
    reg          mig_enable;
    reg  [31:0]  mig_high;
    reg  [31:0]  mig_hold;
    reg  [31:0]  mig_cool;
    reg  [31:0]  mig_window;
    wire         stat_stall;
    wire         stat_evict;
    wire         stat_migrate;
    wire [3:0]   fd_full;

    dispatcher #(.LANES(LANES)) dut (
        .clk (clk), .rst (rst), .now (now),
        .fd_valid (fd_valid), .fd_ready (fd_ready), .fd_frame_no (fd_frame_no),
        .fd_start (fd_start), .fd_inspect (fd_inspect), .fd_payload_off (fd_payload_off),
        .fd_payload_len (fd_payload_len), .fd_sig (fd_sig), .fd_hash (fd_hash),
        .fd_class (fd_class), .fd_dir (fd_dir), .fd_finrst (fd_finrst), .fd_ts (fd_ts),
        .fd_full (fd_full),
        .fe_valid (fe_valid), .fe_frame_no (fe_frame_no), .fe_err (fe_err),
        .dj_valid (dj_valid), .dj_frame_no (dj_frame_no), .dj_njobs (dj_njobs),
        .dj_blocked (dj_blocked), .dj_uninspected (dj_uninspected),
        .job_valid (job_valid), .job_ready (job_ready), .job_port (job_port),
        .job_frame_no (job_frame_no), .job_start (job_start), .job_payload_off (job_payload_off),
        .job_payload_len (job_payload_len), .job_group (job_group), .job_slot (job_slot),
        .job_idle (job_idle), .job_start_state (job_start_state), .job_resume (job_resume),
        .job_tail_map (job_tail_map), .job_longest (job_longest), .job_depth (job_depth),
        .job_noskip (job_noskip), .job_flow (job_flow), .job_dir (job_dir),
        .job_gslot (job_gslot), .job_ts (job_ts), .job_last (job_last),
        .fr_req (fr_req), .fr_rise (fr_up), .fr_flow (fr_flow), .fr_dir (fr_dir), .fr_gslot (fr_gslot),
        .fr_ack (fr_ack), .fr_valid (fr_valid), .fr_slot (fr_slot), .fr_state (fr_state),
        .fr_c0 (fr_c0), .fr_c1 (fr_c1),
        .fw_req (fw_req), .fw_rise (fw_up), .fw_flow (fw_flow), .fw_dir (fw_dir), .fw_gslot (fw_gslot),
        .fw_slot (fw_slot), .fw_state (fw_state), .fw_c0 (fw_c0), .fw_c1 (fw_c1),
        .fw_block (fw_block), .fw_abort (fw_abort), .fw_clear (fw_clear), .fw_ack (fw_ack),
        .dw_valid (dw_valid), .dw_group (dw_group), .dw_data (dw_data),
        .pc_valid (pc_valid), .pc_data (pc_data), .gs_valid (gs_valid), .gs_data (gs_data),
        .swap_req (swap_req), .swap_busy (swap_busy), .epoch (epoch),
        .old_epoch_jobs (old_epoch_jobs), .pc_table (pc_table),
        .mig_enable (mig_enable), .mig_high (mig_high), .mig_hold (mig_hold),
        .mig_cool (mig_cool), .mig_window (mig_window),
        .age_unit (5'd25), .age_limit (7'd64),
        .stat_stall (stat_stall), .stat_evict (stat_evict), .stat_migrate (stat_migrate)
    );

    // -----------------------------------------------------------------------
    // Register writes in time order
    // -----------------------------------------------------------------------

    integer next_rec;
    integer lane_slow [0:LANES-1];
    initial begin
        for (r = 0; r < LANES; r = r + 1) lane_slow[r] = 1;
    end

    always @(posedge clk) begin
        dw_valid <= 1'b0;
        gs_valid <= 1'b0;
        pc_valid <= 1'b0;
        swap_req <= 1'b0;
        if (rst) begin
            next_rec   <= 0;
            mig_enable <= 1'b0;
            mig_high   <= 32'd4000;
            mig_hold   <= 32'd200;
            mig_cool   <= 32'd2000;
            mig_window <= 32'd4096;
        end else if (next_rec < records && now >= rec_time[next_rec]) begin
            next_rec <= next_rec + 1;
            case (rec_type[next_rec])
                0: begin
                    dw_valid <= 1'b1;
                    dw_group <= rec_a[next_rec][5:0];
                    dw_data  <= {rec_d[next_rec][31:0], rec_c[next_rec][31:0], rec_b[next_rec][31:0]};
                end
                1: begin
                    gs_valid <= 1'b1;
                    gs_data  <= rec_a[next_rec][18:0];
                end
                2: begin
                    swap_req <= 1'b1;
                    $fdisplay(log_fd, "SWAPREQ %0d", now);
                end
                4: begin
                    mig_enable <= rec_a[next_rec][0];
                    mig_high   <= rec_b[next_rec][31:0];
                    mig_hold   <= rec_c[next_rec][31:0];
                    mig_cool   <= rec_d[next_rec][31:0];
                    mig_window <= rec_e[next_rec][31:0];
                end
                5: lane_slow[rec_a[next_rec]] = rec_b[next_rec];
                6: begin
                    pc_valid <= 1'b1;
                    pc_data  <= rec_a[next_rec][31:0];
                end
                default: ;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Ports: descriptor, then frame end after the frame's delay
    // -----------------------------------------------------------------------

    integer sent [0:3];
    integer fe_wait [0:3];
    reg     waiting_fe [0:3];
    integer raised [0:3];
    integer p;
    integer idx;

    always @(posedge clk) begin
        fe_valid <= 4'd0;
        if (rst) begin
            fd_valid <= 4'd0;
            for (p = 0; p < 4; p = p + 1) begin
                sent[p] = 0;
                waiting_fe[p] = 1'b0;
            end
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                idx = p * 2048 + sent[p];
                if (fd_valid[p] && fd_ready[p]) begin
                    $fdisplay(log_fd, "FD %0d %0d %0d %0d", now, p, sent[p], now - raised[p]);
                    fd_valid[p]   <= 1'b0;
                    waiting_fe[p] = 1'b1;
                    fe_wait[p]    = fr_delay[idx];
                end else if (waiting_fe[p]) begin
                    if (fe_wait[p] == 0) begin
                        fe_valid[p]             <= 1'b1;
                        fe_frame_no[p*16 +: 16] <= sent[p];
                        fe_err[p]               <= fr_err[idx];
                        fe_seen[idx]            = 1'b1;
                        $fdisplay(log_fd, "FE %0d %0d %0d %0d", now, p, sent[p], fr_err[idx]);
                        waiting_fe[p] = 1'b0;
                        sent[p]       = sent[p] + 1;
                    end else begin
                        fe_wait[p] = fe_wait[p] - 1;
                    end
                end else if (!fd_valid[p] && sent[p] < port_count[p] && now >= fr_time[idx]) begin
                    raised[p] = now + 1;
                    fd_valid[p]                  <= 1'b1;
                    fd_frame_no[p*16 +: 16]      <= sent[p];
                    fd_start[p*10 +: 10]         <= sent[p] * 8;
                    fd_inspect[p]                <= fr_insp[idx];
                    fd_payload_off[p*11 +: 11]   <= 11'd54;
                    fd_payload_len[p*11 +: 11]   <= fr_len[idx];
                    fd_sig[p*64 +: 64]           <= fr_sig[idx];
                    fd_hash[p*16 +: 16]          <= fr_hash[idx];
                    fd_class[p*4 +: 4]           <= fr_class[idx];
                    fd_dir[p]                    <= fr_dir_r[idx];
                    fd_finrst[p]                 <= fr_fin[idx];
                    fd_ts[p*32 +: 32]            <= now;
                end
            end
        end
    end

    // dispatch records
    always @(posedge clk)
        for (p = 0; p < 4; p = p + 1)
            if (dj_valid[p])
                $fdisplay(log_fd, "DJ %0d %0d %0d %0d %0d %0d", now, p, dj_frame_no[p*16 +: 16],
                          dj_njobs[p*2 +: 2], dj_blocked[p], dj_uninspected[p]);

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------

    localparam L_IDLE = 0;
    localparam L_PRE  = 1;
    localparam L_READ = 2;
    localparam L_WALK = 3;
    localparam L_WAIT = 4;
    localparam L_WRIT = 5;

    integer    lstate [0:LANES-1];
    integer    lcount [0:LANES-1];
    integer    lidx   [0:LANES-1];
    reg [1:0]  lport  [0:LANES-1];
    reg [15:0] lframe [0:LANES-1];
    reg [10:0] lflow  [0:LANES-1];
    reg        ldir   [0:LANES-1];
    reg        lgslot [0:LANES-1];
    reg [5:0]  lslot  [0:LANES-1];
    reg [10:0] llen   [0:LANES-1];
    integer    l;
    integer    busy_lanes;
    integer    jobs_open;

    always @(posedge clk) begin
        if (rst) begin
            job_ready <= {LANES{1'b0}};
            fr_req    <= {LANES{1'b0}};
            fw_req    <= {LANES{1'b0}};
            fr_up     <= {LANES{1'b0}};
            fw_up     <= {LANES{1'b0}};
            fw_clear  <= {LANES{1'b0}};
            for (l = 0; l < LANES; l = l + 1) lstate[l] = L_IDLE;
        end else begin
            // A request is announced a cycle ahead, as the lanes do.
            fr_up <= {LANES{1'b0}};
            fw_up <= {LANES{1'b0}};
            fr_req <= fr_req | fr_up;
            fw_req <= fw_req | fw_up;
            for (l = 0; l < LANES; l = l + 1) begin
                if (fr_ack[l] && lstate[l] != L_READ)
                    $fdisplay(log_fd, "ERROR %0d read acknowledge to lane %0d not expected", now, l);
                if (fw_ack[l] && lstate[l] != L_WRIT)
                    $fdisplay(log_fd, "ERROR %0d write acknowledge to lane %0d not expected", now, l);
                if (job_valid[l] && lstate[l] != L_IDLE)
                    $fdisplay(log_fd, "ERROR %0d job offered to busy lane %0d", now, l);
                case (lstate[l])
                    L_IDLE: begin
                        job_ready[l] <= 1'b1;
                        if (job_valid[l] && job_ready[l]) begin
                            job_ready[l] <= 1'b0;
                            lport[l]  = job_port;
                            lframe[l] = job_frame_no;
                            lidx[l]   = job_port * 2048 + job_frame_no;
                            lflow[l]  = job_flow;
                            ldir[l]   = job_dir;
                            lgslot[l] = job_gslot;
                            lslot[l]  = job_slot;
                            llen[l]   = job_payload_len;
                            $fdisplay(log_fd, "JOB %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                                      now, l, job_port, job_frame_no, job_flow, job_dir, job_gslot,
                                      job_group, job_slot, job_idle, job_start_state, job_resume,
                                      job_tail_map, job_longest, job_depth, job_noskip, job_last,
                                      job_payload_len);
                            lcount[l] = $unsigned($random(seed)) % 4;
                            lstate[l] = L_PRE;
                        end
                    end
                    L_PRE: begin
                        if (lcount[l] == 0) begin
                            fr_up[l]              <= 1'b1;
                            fr_flow[l*11 +: 11]   <= lflow[l];
                            fr_dir[l]             <= ldir[l];
                            fr_gslot[l]           <= lgslot[l];
                            lstate[l] = L_READ;
                        end else begin
                            lcount[l] = lcount[l] - 1;
                        end
                    end
                    // An abandoned job without a walk asks for its clear write
                    // at fr_ack, as a lane does that finds the abandonment at
                    // its hand-off. Others clear after the walk.
                    L_READ: begin
                        if (fr_ack[l]) begin
                            fr_req[l] <= 1'b0;
                            $fdisplay(log_fd, "FR %0d %0d %0d %0d %0d %0d %0d", now, l, fr_valid,
                                      fr_slot, fr_state, fr_c0, fr_c1);
                            lcount[l] = (fr_walk[lidx[l]] + llen[l] / 16) * lane_slow[l] +
                                        $unsigned($random(seed)) % 4;
                            lstate[l] = L_WALK;
                            if (fr_clear[lidx[l]] && !fr_err[lidx[l]] && fr_walk[lidx[l]] == 0) begin
                                fw_up[l]    <= 1'b1;
                                fw_dir[l]   <= ldir[l];
                                fw_gslot[l] <= lgslot[l];
                                fw_block[l] <= 1'b0;
                                fw_abort[l] <= 1'b0;
                                fw_clear[l] <= 1'b1;
                                lstate[l] = L_WRIT;
                            end
                        end
                    end
                    L_WALK: begin
                        if (lcount[l] == 0) lstate[l] = L_WAIT;
                        else lcount[l] = lcount[l] - 1;
                    end
                    L_WAIT: begin
                        if (fe_seen[lidx[l]]) begin
                            fw_up[l]             <= 1'b1;
                            fw_flow[l*11 +: 11]  <= lflow[l];
                            fw_dir[l]            <= ldir[l];
                            fw_gslot[l]          <= lgslot[l];
                            fw_slot[l*6 +: 6]    <= lslot[l];
                            fw_state[l*13 +: 13] <= (lidx[l] * 2 + lgslot[l]) & 13'h1fff;
                            fw_c0[l*14 +: 14]    <= lidx[l] & 14'h3fff;
                            fw_c1[l*14 +: 14]    <= {lgslot[l], ldir[l], 12'd0} | (lidx[l] >> 12);
                            fw_block[l]          <= fr_block[lidx[l]];
                            fw_abort[l]          <= fr_err[lidx[l]];
                            fw_clear[l]          <= fr_clear[lidx[l]] && !fr_err[lidx[l]];
                            lstate[l] = L_WRIT;
                        end
                    end
                    L_WRIT: begin
                        if (fw_ack[l]) begin
                            fw_req[l] <= 1'b0;
                            $fdisplay(log_fd, "FW %0d %0d %0d %0d", now, l, fw_abort[l], fw_clear[l]);
                            lstate[l] = L_IDLE;
                        end
                    end
                    default: lstate[l] = L_IDLE;
                endcase
            end
        end
    end

    // one job offered at a time
    always @(posedge clk)
        if (!rst && (job_valid & (job_valid - 1'b1)) != 0)
            $fdisplay(log_fd, "ERROR %0d two jobs offered at once", now);

    // epoch, swap and migration events
    reg [3:0] epoch_seen;
    always @(posedge clk) begin
        if (rst) epoch_seen <= 4'd0;
        else if (epoch != epoch_seen) begin
            epoch_seen <= epoch;
            $fdisplay(log_fd, "EPOCH %0d %0d", now, epoch);
        end
        if (!rst && stat_migrate)
            $fdisplay(log_fd, "MIGRATE %0d %0d %0d %0d", now, dut.side_bucket, dut.search_src, dut.side_lane);
        if (!rst && stat_stall)   $fdisplay(log_fd, "STALL %0d", now);
        if (!rst && stat_evict)   $fdisplay(log_fd, "EVICT %0d", now);
    end

    // eviction markers: the bucket asked for in stage 6, and the header of
    // the replacement way read back in stage 7 of a miss
    reg [7:0] ev_asked;
    always @(posedge clk)
        if (!rst) begin
            if (dut.ev_req) ev_asked <= dut.ev_bucket;
            if (dut.table_unit.eng == 3'd2 && dut.table_unit.stage == 4'd7 && !dut.table_unit.hit)
                $fdisplay(log_fd, "EV %0d %0d %0d %0d %0d %0d", now, dut.table_unit.lock_set,
                          dut.table_unit.a_rdata[216], dut.table_unit.a_rdata[257 +: 24],
                          dut.table_unit.a_rdata[225 +: 32], ev_asked);
        end

    // A victim's pending flag is valid two cycles after the victim is
    // taken, so it must not be freed earlier.
    integer vic;
    integer vic_taken [0:7];
    reg [1:0] vic_was [0:7];
    always @(posedge clk)
        for (vic = 0; vic < 8; vic = vic + 1) begin
            vic_was[vic] <= dut.table_unit.vic_state[vic];
            if (!rst && dut.table_unit.vic_state[vic] == 2'd1 && vic_was[vic] == 2'd0)
                vic_taken[vic] = now;
            if (!rst && dut.table_unit.vic_state[vic] == 2'd0 && vic_was[vic] == 2'd2 &&
                now - vic_taken[vic] < 3)
                $fdisplay(log_fd, "ERROR %0d victim %0d freed %0d cycles after it was taken", now, vic,
                          now - vic_taken[vic]);
        end

    // lookups as the back stage takes their result
    always @(posedge clk)
        if (!rst && dut.back == 2'd1 && dut.lk_done && !dut.lk_retry)
            $fdisplay(log_fd, "LK %0d %0d %0d", now, dut.cur_port, dut.cur_frame);

    // Multicycle assumptions of the intake: the flow table takes the
    // effective bucket in stages 7 and 10 and the queue room in stage 7 from
    // the back stage, which must hold the frame of the lookup, and the back
    // stage takes its queue at lk_done. A bucket read by the intake or for a
    // marker must come after the bucket write of every earlier frame. The
    // hand-off picks its lane from a registered vector, so a committed job
    // must come from a non-empty queue to an idle lane. The flags of a state
    // read are kept a cycle after fr_ack.
    reg queue_known;
    reg fill_known;
    reg room_known;
    always @(posedge clk)
        if (rst || dut.take) begin
            queue_known  <= 1'b0;
            fill_known   <= 1'b0;
            room_known   <= 1'b0;
        end else begin
            if (dut.step[3]) queue_known <= 1'b1;
            fill_known <= queue_known;
            room_known <= fill_known;
        end

    // A frame's bucket write is due from its lookup result with jobs until
    // the intake writes the bucket with its first job.
    reg bucket_due;
    always @(posedge clk)
        if (rst)
            bucket_due <= 1'b0;
        else if (dut.back == 2'd1 && dut.lk_done && !dut.lk_retry && !dut.lk_blocked &&
                 (dut.cur_g0 || dut.cur_g1))
            bucket_due <= 1'b1;
        else if (dut.bk_we && dut.intake == 2'd1)
            bucket_due <= 1'b0;

    always @(posedge clk)
        if (!rst) begin
            if (dut.table_unit.eng == 4'd2 &&
                (dut.back != 2'd1 || dut.cur_port !== dut.table_unit.req_port ||
                 dut.cur_frame !== dut.table_unit.req_frame))
                $fdisplay(log_fd, "ERROR %0d lookup of a frame that the back stage does not hold", now);
            if (dut.table_unit.eng == 4'd2 && dut.table_unit.stage == 4'd7 && !room_known)
                $fdisplay(log_fd, "ERROR %0d queue room used before it is known", now);
            if (dut.back == 2'd1 && dut.lk_done && !dut.lk_retry && !fill_known)
                $fdisplay(log_fd, "ERROR %0d lookup done before the job queue is known", now);
            if (dut.ev_req && dut.intake_read)
                $fdisplay(log_fd, "ERROR %0d bucket read of the intake meets a marker read", now);
            if ((dut.ev_req || dut.intake_read) && bucket_due)
                $fdisplay(log_fd, "ERROR %0d bucket read before an earlier frame's bucket write", now);
            if (dut.ho_commit &&
                (dut.q_rd[dut.h_queue] == dut.q_wr[dut.h_queue] || dut.inflight[dut.ho_lane]))
                $fdisplay(log_fd, "ERROR %0d hand-off from an empty queue or to a busy lane", now);
            if (dut.table_unit.go && !dut.table_unit.pg_read && dut.table_unit.rd_valid &&
                dut.table_unit.rd_lane == dut.table_unit.pg_lane)
                $fdisplay(log_fd, "ERROR %0d write-back before the flags of its read are kept", now);
            if ((fw_req & fw_clear & fw_abort) != 0)
                $fdisplay(log_fd, "ERROR %0d clear and abort together", now);
            if (dut.ev_req !== (dut.table_unit.eng == 4'd2 && dut.table_unit.stage == 4'd6))
                $fdisplay(log_fd, "ERROR %0d marker request outside stage 6 of a lookup", now);
            if (dut.table_unit.grant &&
                (dut.table_unit.pick !== (1 << dut.table_unit.grant_lane) ||
                 dut.table_unit.grant_ref !== dut.table_unit.inf_ref[dut.table_unit.grant_lane] ||
                 dut.table_unit.grant_read !== dut.table_unit.lane_read[dut.table_unit.grant_lane]))
                $fdisplay(log_fd, "ERROR %0d granted fields differ from the lane of the pick", now);
            if (!dut.prep_busy && dut.prep_step != 4'd0)
                $fdisplay(log_fd, "ERROR %0d prep step without a frame in prep", now);
            if (dut.prep_busy && dut.prep_set !== (dut.prep_sig[39:32] ^ dut.prep_sig[55:48]))
                $fdisplay(log_fd, "ERROR %0d set of the lookup differs from its signature", now);
        end

    // A hand-off is resolved in one cycle and committed in a later one, so
    // the resolution must hold the job while its set is locked.
    reg resolved_locked;
    always @(posedge clk) begin
        resolved_locked <= dut.table_unit.lock && dut.table_unit.lock_set == dut.h_job[45:38];
        if (!rst && dut.ho_commit && resolved_locked)
            $fdisplay(log_fd, "ERROR %0d job committed from a resolution that saw its set locked", now);
    end

    // Swaps and moves take place between descriptors, with no frame in the
    // prep or back stage and no lookup in the engine. A frame end reaches
    // the flow table only for the port's pending frame, or for a frame
    // without a lookup.
    integer fe_port;
    always @(posedge clk)
        if (!rst) begin
            if ((dut.swap_now || dut.intake == 2'd2 || dut.intake == 2'd3) &&
                (dut.prep_busy || dut.back != 2'd0 || dut.table_unit.eng == 4'd2))
                $fdisplay(log_fd, "ERROR %0d swap or move with a frame in the intake", now);
            for (fe_port = 0; fe_port < 4; fe_port = fe_port + 1)
                if (dut.table_fe_valid[fe_port] &&
                    fr_insp[fe_port * 2048 + dut.table_fe_frame_no[fe_port*16 +: 16]] &&
                    !(dut.table_unit.pend_busy[fe_port] &&
                      dut.table_unit.pend_frame[fe_port] == dut.table_fe_frame_no[fe_port*16 +: 16]))
                    $fdisplay(log_fd, "ERROR %0d frame end of port %0d before its frame's lookup", now, fe_port);
        end

    // The flow table registers a free victim in stage 6, the lanes that
    // hold jobs of the evicted entry in stage 9, the lanes that use a
    // restored victim and the pending frame's record at the frame end. Each
    // must still hold when it is used.
    integer lane_check;
    always @(posedge clk)
        if (!rst) begin
            if (dut.table_unit.eng == 4'd2 && dut.table_unit.stage == 4'd7 && !dut.table_unit.hit &&
                dut.table_unit.free_ok_q && dut.table_unit.vic_state[dut.table_unit.free_vic_q] != 2'd0)
                $fdisplay(log_fd, "ERROR %0d victim %0d taken while in use", now, dut.table_unit.free_vic_q);
            for (lane_check = 0; lane_check < LANES; lane_check = lane_check + 1) begin
                if (dut.table_unit.take_now && dut.table_unit.redirect_hot[lane_check] !==
                    (dut.table_unit.inf_valid[lane_check] && !dut.table_unit.inf_isvic[lane_check] &&
                     dut.table_unit.inf_ref[lane_check] == {dut.table_unit.lock_set, dut.table_unit.choice}))
                    $fdisplay(log_fd, "ERROR %0d lane %0d changed its entry during an eviction", now, lane_check);
                if (dut.table_unit.rest_now && dut.table_unit.inf_valid[lane_check] &&
                    dut.table_unit.restore_hot[lane_check] !==
                    (dut.table_unit.inf_isvic[lane_check] &&
                     dut.table_unit.inf_ref[lane_check][2:0] == dut.table_unit.fe_vic))
                    $fdisplay(log_fd, "ERROR %0d lane %0d changed its entry during a restore", now, lane_check);
            end
            if ((dut.table_unit.eng == 4'd7 || dut.table_unit.eng == 4'd3) &&
                (dut.table_unit.eng == 4'd3 || dut.table_unit.fe_flag[dut.table_unit.fe_cur]) &&
                (dut.table_unit.fe_way !== dut.table_unit.pend_way[dut.table_unit.fe_cur] ||
                 dut.table_unit.fe_hasvic !== dut.table_unit.pend_hasvic[dut.table_unit.fe_cur] ||
                 dut.table_unit.fe_insert !== dut.table_unit.pend_insert[dut.table_unit.fe_cur] ||
                 (dut.table_unit.fe_hasvic && dut.table_unit.fe_vic !== dut.table_unit.pend_vic[dut.table_unit.fe_cur])))
                $fdisplay(log_fd, "ERROR %0d pending frame changed during its frame end", now);
        end

    // The registered set test of a lookup may only be late in freeing a
    // set, and the intake's write pointer must be exact.
    always @(posedge clk)
        if (!rst) begin
            if (dut.lk_ready && dut.lk_req && !dut.table_unit.busy_q &&
                (dut.table_unit.set_busy || dut.table_unit.pend_busy[dut.prep_port]))
                $fdisplay(log_fd, "ERROR %0d lookup taken with a stale set test", now);
            if (dut.back == 2'd2 && dut.wr_q !== dut.q_wr[dut.cur_queue])
                $fdisplay(log_fd, "ERROR %0d job written at a stale queue position", now);
        end

    // A lookup that takes its frame end must find it in and good, and the
    // lane service must keep its writes off the set while port A reads the
    // ways, and every access off the set while an insert or a restore holds
    // it.
    wire [3:0] look_stage = dut.table_unit.stage;
    wire       look_on    = dut.table_unit.eng == 4'd2;
    wire       lane_entry = dut.table_unit.go && !dut.table_unit.pg_vic &&
                            dut.table_unit.pg_ref[9:2] == dut.table_unit.lock_set;
    always @(posedge clk)
        if (!rst) begin
            if (dut.take && dut.prep_end &&
                (dut.fe_wait[dut.prep_port] == 0 || dut.fe_bad[{dut.prep_port, dut.prep_frame[4:0]}]))
                $fdisplay(log_fd, "ERROR %0d lookup takes a frame end that is not in or not good", now);
            if (lane_entry && dut.table_unit.g_write && look_on &&
                (look_stage >= 4'd1 && look_stage <= 4'd4 || look_stage == 4'd6))
                $fdisplay(log_fd, "ERROR %0d lane write to a set whose ways are read", now);
            if (lane_entry && dut.table_unit.lock)
                $fdisplay(log_fd, "ERROR %0d lane access to a locked set", now);
        end

    // The dispatcher picks a frame only after the earlier frames of its set
    // and of its port have ended, so the flow table never retries a lookup
    // for a pending frame. At most one pending frame ends a cycle, a queue
    // never takes a descriptor when full, and a port's frame end waits for
    // its release only while no later release exists.
    integer queue_port;
    always @(posedge clk)
        if (!rst) begin
            if (dut.lk_ready && dut.lk_req && dut.table_unit.busy_q)
                $fdisplay(log_fd, "ERROR %0d lookup of port %0d asked while its set or port has a pending frame",
                          now, dut.prep_port);
            if ((dut.pend_fall & (dut.pend_fall - 4'd1)) != 4'd0)
                $fdisplay(log_fd, "ERROR %0d two pending frames end in one cycle", now);
            for (queue_port = 0; queue_port < 4; queue_port = queue_port + 1) begin
                if (dut.taking[queue_port] && !dut.dq_room[queue_port])
                    $fdisplay(log_fd, "ERROR %0d descriptor of port %0d taken into a full queue", now, queue_port);
                if (dut.rel_ahead[queue_port] && dut.releasing[queue_port])
                    $fdisplay(log_fd, "ERROR %0d frame of port %0d released before the last one's frame end",
                              now, queue_port);
                if (dut.fe_wait[queue_port] > 6'd32)
                    $fdisplay(log_fd, "ERROR %0d port %0d holds %0d frame ends", now, queue_port,
                              dut.fe_wait[queue_port]);
            end
        end

    // scenario markers for the directed cases
    integer read_at [0:LANES-1];
    integer lane_ack;
    always @(posedge clk)
        for (lane_ack = 0; lane_ack < LANES; lane_ack = lane_ack + 1)
            if (fr_ack[lane_ack]) read_at[lane_ack] = now;

    reg fence_seen;
    always @(posedge clk) begin
        if (rst) fence_seen <= 1'b0;
        else begin
            fence_seen <= dut.fence;
            if (dut.fence && !fence_seen)
                $fdisplay(log_fd, "MARK %0d fence", now);
            if ((dut.hand == 3'd3 || dut.hand == 3'd4) && dut.table_unit.ho_rollback)
                $fdisplay(log_fd, "MARK %0d hold_rollback", now);
            if (dut.table_unit.ho_valid && !dut.table_unit.ho_hold && dut.table_unit.res_match)
                $fdisplay(log_fd, "MARK %0d handoff_victim", now);
            if (dut.table_unit.eng == 3'd2 && dut.table_unit.stage == 4'd7 && !dut.table_unit.lk_room)
                $fdisplay(log_fd, "MARK %0d %s", now, dut.table_unit.hit ? "retry_room_hit" : "retry_room");
            if (dut.table_unit.eng == 3'd2 && dut.table_unit.stage == 4'd10) begin
                if (dut.table_unit.way_vic_q)
                    $fdisplay(log_fd, "MARK %0d retry_way", now);
                else if (dut.table_unit.look_retry && !(dut.table_unit.need_victim && !dut.table_unit.new_vic_ok))
                    $fdisplay(log_fd, "MARK %0d retry_stale", now);
                else if (dut.table_unit.need_victim && !dut.table_unit.new_vic_ok)
                    $fdisplay(log_fd, "MARK %0d retry_full", now);
                else if (dut.table_unit.need_victim)
                    $fdisplay(log_fd, "MARK %0d victim", now);
            end
            if (dut.table_unit.eng == 3'd3 && dut.table_unit.stage == 4'd1 &&
                dut.table_unit.fe_hasvic)
                $fdisplay(log_fd, "MARK %0d restore", now);
            if (dut.ho_commit && dut.h_queue == 4'd8)
                $fdisplay(log_fd, "MARK %0d side_handoff", now);
            if (dut.table_unit.go && dut.table_unit.pg_vic)
                $fdisplay(log_fd, "MARK %0d lane_uses_victim", now);
            if (dut.step[2] && !dut.cur_range[dut.map_lane])
                $fdisplay(log_fd, "MARK %0d home_lane", now);
            if (dut.ho_commit && dut.h_prime)
                $fdisplay(log_fd, "MARK %0d ahead", now);
            if ((fd_valid & ~dut.dq_room) != 4'd0)
                $fdisplay(log_fd, "MARK %0d queue_full", now);
            if (dut.table_unit.g_write && dut.table_unit.pg_clear &&
                now - read_at[dut.table_unit.pg_lane] <= 4)
                $fdisplay(log_fd, "MARK %0d clear_at_read", now);
            if (dut.table_unit.g_write && dut.table_unit.pg_vic && dut.table_unit.pg_clear)
                $fdisplay(log_fd, "MARK %0d clear_victim", now);
        end
    end

    // -----------------------------------------------------------------------
    // Run control
    // -----------------------------------------------------------------------

    integer done_ports;
    integer quiet;
    initial begin
        quiet = 0;
        #1;
        repeat (20) @(posedge clk);
        rst <= 1'b0;
        while (1) begin
            @(posedge clk);
            done_ports = 0;
            for (p = 0; p < 4; p = p + 1)
                if (sent[p] == port_count[p] && !waiting_fe[p]) done_ports = done_ports + 1;
            busy_lanes = 0;
            for (l = 0; l < LANES; l = l + 1)
                if (lstate[l] != L_IDLE) busy_lanes = busy_lanes + 1;
            if (done_ports == 4 && busy_lanes == 0 && job_valid == 0 && next_rec == records)
                quiet = quiet + 1;
            else
                quiet = 0;
            if (quiet == 2000) begin
                $fdisplay(log_fd, "END %0d %0d %0d", now, old_epoch_jobs, swap_busy);
                $fclose(log_fd);
                $display("simulation ended at cycle %0d", now);
                $finish;
            end
            if (now > timeout) begin
                $fdisplay(log_fd, "TIMEOUT %0d", now);
                $fclose(log_fd);
                $display("FAIL timeout at cycle %0d", now);
                $finish;
            end
        end
    end

endmodule
