// ---------------------------------------------------------------------------
// tb_lane.v : lane pair testbench, jobs from a table image
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lane;

    localparam MAX_WRITES = 16384;
    localparam MAX_FRAMES = 64;
    localparam MAX_JOBS   = 1024;
    localparam MAX_LIVE   = 4096;
    localparam TIMEOUT    = 400000;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // A core reset in mid-traffic (+reset_at=N cycles after traffic starts)
    // restarts the traffic from its beginning, with the tables kept.
    reg      again = 1'b0;
    wire     core_rst = rst | again;
    integer  reset_at;
    integer  again_left;
    reg      again_done;

    reg [31:0] seed;
    integer    log;
    reg        trace;
    initial trace = $test$plusargs("trace");

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------

    reg [2:0]  load_mem   [0:MAX_WRITES-1];
    reg [7:0]  load_lanes [0:MAX_WRITES-1];
    reg [13:0] load_addr  [0:MAX_WRITES-1];
    reg [19:0] load_data  [0:MAX_WRITES-1];
    integer    loads;

    reg [31:0] live_time  [0:MAX_LIVE-1];
    reg [2:0]  live_mem   [0:MAX_LIVE-1];
    reg [7:0]  live_lanes [0:MAX_LIVE-1];
    reg [13:0] live_addr  [0:MAX_LIVE-1];
    reg [19:0] live_data  [0:MAX_LIVE-1];
    integer    lives;

    reg [9:0]  frame_word  [0:4*MAX_FRAMES-1];
    reg [10:0] frame_len   [0:4*MAX_FRAMES-1];
    reg        frame_err   [0:4*MAX_FRAMES-1];
    reg [31:0] frame_time  [0:4*MAX_FRAMES-1];
    integer    frames [0:3];

    reg [71:0] store   [0:4095];
    reg [71:0] content [0:4095];
    reg        written [0:4095];

    reg [31:0] job_field [0:MAX_JOBS-1][0:19];
    integer    jobs;

    // Abandonment of a job's frame: the phase of the job in which it comes
    // (0 before hand-off, 1 flow read, 2 walk, 3 alerts), and for the walk the
    // retired count that triggers it
    integer    ab_mode [0:MAX_JOBS-1];
    integer    ab_at   [0:MAX_JOBS-1];
    integer    ab_targets;

    integer fd, code, kind, i, p, n;

    // Hit records by {port, frame[6:0], index}, end marks where none is given
    reg [17:0] records [0:8191];
    reg [127:0] f [0:19];
    reg [8*256-1:0] stim_name;

    initial begin
        if (!$value$plusargs("stim=%s", stim_name)) begin
            $display("FAIL: no +stim= file");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = 0;
        log = $fopen("lane.log", "w");
        fd = $fopen(stim_name, "r");
        if (fd == 0) begin
            $display("FAIL: cannot open %0s", stim_name);
            $finish;
        end
        loads = 0; lives = 0; jobs = 0; ab_targets = 0;
        for (p = 0; p < 4; p = p + 1) frames[p] = 0;
        for (i = 0; i < MAX_JOBS; i = i + 1)
            ab_mode[i] = -1;
        for (i = 0; i < 8192; i = i + 1)
            records[i] = {1'b1, 6'd63, 11'h7FF};
        for (i = 0; i < 4096; i = i + 1) begin
            written[i] = 1'b0;
            content[i] = 72'd0;
            store[i]   = {9{8'hEE}};
        end
        kind = 1;
        while (kind != 0) begin
            code = $fscanf(fd, "%h", kind);
            if (code != 1) begin
                $display("FAIL: stimulus ends without its end mark");
                $finish;
            end
            n = (kind == 1) ? 4 : (kind == 2) ? 6 : (kind == 3) ? 3 : (kind == 4) ? 20 :
                (kind == 5) ? 5 : (kind == 6) ? 3 : (kind == 7) ? 4 : 0;
            for (i = 0; i < n; i = i + 1)
                code = $fscanf(fd, "%h", f[i]);
            case (kind)
                1: begin
                    load_mem[loads] = f[0]; load_lanes[loads] = f[1];
                    load_addr[loads] = f[2]; load_data[loads] = f[3];
                    loads = loads + 1;
                end
                2: begin
                    p = f[0];
                    frame_word[p*MAX_FRAMES + f[1]] = f[2];
                    frame_len[p*MAX_FRAMES + f[1]]  = f[3];
                    frame_err[p*MAX_FRAMES + f[1]]  = f[4];
                    frame_time[p*MAX_FRAMES + f[1]] = f[5];
                    frames[p] = frames[p] + 1;
                end
                3: content[f[0]*1024 + f[1]] = f[2];
                4: begin
                    for (i = 0; i < 20; i = i + 1)
                        job_field[jobs][i] = f[i];
                    jobs = jobs + 1;
                end
                5: begin
                    live_time[lives] = f[0]; live_mem[lives] = f[1];
                    live_lanes[lives] = f[2]; live_addr[lives] = f[3];
                    live_data[lives] = f[4];
                    lives = lives + 1;
                end
                7: records[f[0]*2048 + f[1]*16 + f[2]] = f[3];
                6: begin
                    ab_mode[f[0]] = f[1];
                    ab_at[f[0]]   = f[2];
                    ab_targets    = ab_targets + 1;
                end
                default: ;
            endcase
        end
        $fclose(fd);
    end

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------

    reg         tw_valid;
    reg  [2:0]  tw_mem;
    reg  [7:0]  tw_lanes;
    reg  [13:0] tw_addr;
    reg  [19:0] tw_data;

    reg  [1:0]   job_valid;
    wire [1:0]   job_ready;
    reg  [3:0]   job_port;
    reg  [31:0]  job_frame_no;
    reg  [19:0]  job_start;
    reg  [21:0]  job_payload_off;
    reg  [21:0]  job_payload_len;
    reg  [11:0]  job_slot;
    reg  [25:0]  job_start_state;
    reg  [25:0]  job_resume;
    reg  [11:0]  job_tail_map;
    reg  [21:0]  job_flow;
    reg  [1:0]   job_dir;
    reg  [1:0]   job_gslot;
    reg  [63:0]  job_ts;
    reg  [11:0]  job_group;
    reg  [25:0]  job_idle;
    reg  [11:0]  job_longest;
    reg  [21:0]  job_depth;
    reg  [1:0]   job_noskip;

    wire [19:0]  hq_addr;
    wire [3:0]   hq_port;
    reg  [1:0]   hq_take;
    reg  [35:0]  hq_data;
    wire [1:0]   walk_byte;

    wire [1:0]   fr_req;
    wire [21:0]  fr_flow;
    wire [1:0]   fr_dir;
    wire [1:0]   fr_gslot;
    reg  [1:0]   fr_ack;
    reg  [1:0]   fr_valid;
    reg  [11:0]  fr_slot;
    reg  [25:0]  fr_state;
    reg  [27:0]  fr_c0;
    reg  [27:0]  fr_c1;

    wire [1:0]   fw_req;
    wire [21:0]  fw_flow;
    wire [1:0]   fw_dir;
    wire [1:0]   fw_gslot;
    wire [11:0]  fw_slot;
    wire [25:0]  fw_state;
    wire [27:0]  fw_c0;
    wire [27:0]  fw_c1;
    wire [1:0]   fw_block;
    wire [1:0]   fw_abort;
    wire [1:0]   fw_clear;
    reg  [1:0]   fw_ack;

    wire [7:0]   rd_req;
    wire [19:0]  rd_addr;
    reg  [7:0]   rd_gnt;
    reg  [7:0]   rd_dv;
    reg  [287:0] rd_data;
    reg  [63:0]  wc_frame;
    reg  [43:0]  wc_bytes;

    reg  [3:0]   fe_valid;
    reg  [63:0]  fe_frame_no;
    reg  [43:0]  fe_len;
    reg  [3:0]   fe_err;
    wire [63:0]  fe_count;
    reg          ab_valid;
    reg  [1:0]   ab_port;
    reg  [15:0]  ab_frame_no;
    wire [3:0]   ab_seen;
    wire [63:0]  ab_last;
    wire [1:0]   fq_req;
    wire [3:0]   fq_port;
    wire [31:0]  fq_frame;
    wire [1:0]   fq_ack;
    wire [10:0]  fq_len;
    wire         fq_err;
    wire         fq_open;

    wire [1:0]   res_valid;
    wire [3:0]   res_port;
    wire [31:0]  res_frame_no;
    wire [1:0]   res_drop;
    wire [1:0]   res_cut;
    wire [5:0]   res_lane;
    wire [1:0]   al_valid;
    reg  [1:0]   al_ready;
    wire [3:0]   al_port;
    wire [31:0]  al_frame_no;
    wire [17:0]  al_rule;
    wire [21:0]  al_pos;
    wire [1:0]   al_drop;
    wire [63:0]  al_ts;
    wire [1:0]   al_unsent;
    wire [1:0]   fin;
    wire [3:0]   fin_port;
    wire [31:0]  fin_frame;

    lane_pair #(.PAIR(0)) dut (
        .clk (clk), .rst (core_rst),
        .tw_valid (tw_valid), .tw_mem (tw_mem), .tw_lanes (tw_lanes), .tw_addr (tw_addr),
        .tw_data (tw_data),
        .job_valid (job_valid), .job_ready (job_ready), .job_port (job_port),
        .job_frame_no (job_frame_no), .job_start (job_start),
        .job_payload_off (job_payload_off), .job_payload_len (job_payload_len),
        .job_group (job_group), .job_slot (job_slot), .job_idle (job_idle),
        .job_start_state (job_start_state), .job_resume (job_resume),
        .job_tail_map (job_tail_map), .job_longest (job_longest), .job_depth (job_depth),
        .job_noskip (job_noskip), .job_flow (job_flow), .job_dir (job_dir),
        .job_gslot (job_gslot), .job_ts (job_ts), .job_last (2'b11),
        .fr_req (fr_req), .fr_flow (fr_flow), .fr_dir (fr_dir), .fr_gslot (fr_gslot),
        .fr_ack (fr_ack), .fr_valid (fr_valid), .fr_slot (fr_slot), .fr_state (fr_state),
        .fr_c0 (fr_c0), .fr_c1 (fr_c1),
        .fw_req (fw_req), .fw_flow (fw_flow), .fw_dir (fw_dir), .fw_gslot (fw_gslot),
        .fw_slot (fw_slot), .fw_state (fw_state), .fw_c0 (fw_c0), .fw_c1 (fw_c1),
        .fw_block (fw_block), .fw_abort (fw_abort), .fw_clear (fw_clear), .fw_ack (fw_ack),
        .rd_req (rd_req), .rd_addr (rd_addr), .rd_gnt (rd_gnt), .rd_dv (rd_dv),
        .rd_data (rd_data), .wc_frame (wc_frame), .wc_bytes (wc_bytes),
        .ab_seen (ab_seen), .ab_last (ab_last),
        .hq_addr (hq_addr), .hq_port (hq_port), .hq_take (hq_take), .hq_data (hq_data),
        .walk_byte (walk_byte),
        .fe_count (fe_count), .fq_req (fq_req), .fq_port (fq_port), .fq_frame (fq_frame),
        .fq_ack (fq_ack), .fq_len (fq_len), .fq_err (fq_err), .fq_open (fq_open),
        .res_valid (res_valid), .res_port (res_port), .res_frame_no (res_frame_no),
        .res_drop (res_drop), .res_cut (res_cut), .res_lane (res_lane),
        .al_valid (al_valid), .al_ready (al_ready), .al_port (al_port),
        .al_frame_no (al_frame_no), .al_rule (al_rule), .al_pos (al_pos),
        .al_drop (al_drop), .al_ts (al_ts), .al_unsent (al_unsent),
        .fin (fin), .fin_port (fin_port), .fin_frame (fin_frame)
    );

    wire [7:0] fq_ack_all;

    lane_frame_end frame_end (
        .clk (clk), .rst (core_rst),
        .fe_valid (fe_valid), .fe_frame_no (fe_frame_no), .fe_len (fe_len),
        .fe_err (fe_err), .fe_count (fe_count),
        .fq_req ({6'd0, fq_req}), .fq_port ({12'd0, fq_port}), .fq_frame ({96'd0, fq_frame}),
        .fq_ack (fq_ack_all), .fq_len (fq_len), .fq_err (fq_err), .fq_open (fq_open)
    );

    assign fq_ack = fq_ack_all[1:0];

    abandon_horizon horizon (
        .clk (clk), .rst (core_rst),
        .ab_valid (ab_valid), .ab_port (ab_port), .ab_frame_no (ab_frame_no),
        .fe_valid (fe_valid), .fe_frame_no (fe_frame_no),
        .ab_seen (ab_seen), .ab_last (ab_last)
    );

    // A copy that keeps a horizon for three frame ends only, against a
    // mirror kept here
    wire [3:0]  short_seen;
    wire [63:0] short_last;
    reg  [3:0]  mirror_seen;
    reg  [15:0] mirror_last [0:3];

    abandon_horizon #(.KEEP(3)) short_horizon (
        .clk (clk), .rst (core_rst),
        .ab_valid (ab_valid), .ab_port (ab_port), .ab_frame_no (ab_frame_no),
        .fe_valid (fe_valid), .fe_frame_no (fe_frame_no),
        .ab_seen (short_seen), .ab_last (short_last)
    );

    integer seen_ageing;
    integer hq;
    initial seen_ageing = 0;

    always @(posedge clk) begin
        if (core_rst)
            mirror_seen <= 4'd0;
        else begin
            for (hq = 0; hq < 4; hq = hq + 1) begin
                if (mirror_seen[hq] && short_last[16*hq +: 16] != mirror_last[hq]) begin
                    $display("FAIL: horizon of port %0d holds frame %0d, not %0d", hq,
                             short_last[16*hq +: 16], mirror_last[hq]);
                    $fdisplay(log, "FAIL horizon frame");
                end
                if (ab_valid && ab_port == hq) begin
                    mirror_seen[hq] <= 1'b1;
                    mirror_last[hq] <= ab_frame_no;
                end else if (fe_valid[hq] && fe_frame_no[16*hq +: 16] == mirror_last[hq] + 16'd3) begin
                    mirror_seen[hq] <= 1'b0;
                    if (mirror_seen[hq])
                        seen_ageing = seen_ageing + 1;
                end
            end
            if (short_seen !== mirror_seen) begin
                $display("FAIL: horizons seen %b, mirror %b", short_seen, mirror_seen);
                $fdisplay(log, "FAIL horizon seen");
            end
            if (ab_seen !== (ab_seen | short_seen)) begin
                $display("FAIL: full horizon dropped before the short one");
                $fdisplay(log, "FAIL horizon kept");
            end
        end
    end

    // -----------------------------------------------------------------------
    // Table writes: the image first, then rewrites while jobs run
    // -----------------------------------------------------------------------

    integer cycle;
    integer traffic_start;
    integer load_index;
    integer live_index;
    reg     loaded;

    wire [31:0] now = loaded ? cycle - traffic_start : 0;
    wire        running = loaded && cycle >= traffic_start;

    always @(posedge clk) begin
        tw_valid <= 1'b0;
        if (rst) begin
            cycle      <= 0;
            load_index <= 0;
            live_index <= 0;
            loaded     <= 1'b0;
            again      <= 1'b0;
            again_done <= 1'b0;
            again_left = 0;
        end else begin
            cycle <= cycle + 1;
            if (reset_at != 0 && !again_done && running && now == reset_at) begin
                again      <= 1'b1;
                again_done <= 1'b1;
                again_left = 5;
                $fdisplay(log, "RESET");
            end else if (again) begin
                again_left = again_left - 1;
                if (again_left == 0) begin
                    again         <= 1'b0;
                    traffic_start <= cycle + 1;
                    live_index    <= 0;
                end
            end else if (!loaded) begin
                if (load_index == loads) begin
                    loaded        <= 1'b1;
                    traffic_start <= cycle + 20;
                end else if (cycle % 3 == 0) begin
                    tw_valid   <= 1'b1;
                    tw_mem     <= load_mem[load_index];
                    tw_lanes   <= load_lanes[load_index];
                    tw_addr    <= load_addr[load_index];
                    tw_data    <= load_data[load_index];
                    load_index <= load_index + 1;
                end
            end else if (live_index < lives &&
                         cycle >= traffic_start + live_time[live_index]) begin
                tw_valid   <= 1'b1;
                tw_mem     <= live_mem[live_index];
                tw_lanes   <= live_lanes[live_index];
                tw_addr    <= live_addr[live_index];
                tw_data    <= live_data[live_index];
                live_index <= live_index + 1;
            end
        end
    end


    // -----------------------------------------------------------------------
    // Frame arrival, one store word of eight bytes per four cycles
    // -----------------------------------------------------------------------

    integer port_frame [0:3];
    integer port_word  [0:3];
    integer port_wait  [0:3];
    integer q;
    reg [31:0] base;

    always @(posedge clk) begin
        fe_valid <= 4'd0;
        if (core_rst) begin
            for (q = 0; q < 4; q = q + 1) begin
                port_frame[q] = 0;
                port_word[q]  = 0;
                port_wait[q]  = 0;
            end
            if (again) begin
                for (n = 0; n < 4096; n = n + 1) begin
                    written[n] = 1'b0;
                    store[n]   = {9{8'hEE}};
                end
            end
            wc_frame <= {4{16'hFFFF}};
            wc_bytes <= 44'd0;
        end else if (running) begin
            for (q = 0; q < 4; q = q + 1) begin
                base = q * MAX_FRAMES + port_frame[q];
                if (port_frame[q] < frames[q] && now >= frame_time[base]) begin
                    if (port_wait[q] != 0)
                        port_wait[q] = port_wait[q] - 1;
                    else begin
                        n = q * 1024 + ((frame_word[base] + port_word[q]) % 1024);
                        store[n]   = content[n];
                        written[n] = 1'b1;
                        port_word[q] = port_word[q] + 1;
                        port_wait[q] = 3;
                        wc_frame[16*q +: 16] <= port_frame[q];
                        wc_bytes[11*q +: 11] <= (8 * port_word[q] > frame_len[base]) ?
                                                frame_len[base] : 8 * port_word[q];
                        if (8 * port_word[q] >= frame_len[base]) begin
                            fe_valid[q]             <= 1'b1;
                            fe_frame_no[16*q +: 16] <= port_frame[q];
                            fe_len[11*q +: 11]      <= frame_len[base];
                            fe_err[q]               <= frame_err[base];
                            port_frame[q] = port_frame[q] + 1;
                            port_word[q]  = 0;
                        end
                    end
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Store read ports: round robin, random refusals, data two cycles after
    // the grant. With +store_reg the grant is registered and comes in the
    // cycle after the request, as from a store whose arbiter is registered,
    // and the address is taken in the cycle of the grant.
    // -----------------------------------------------------------------------

    reg        store_reg;
    initial    store_reg = $test$plusargs("store_reg");

    reg [1:0]  last_lane [0:3];
    reg [7:0]  grant_d1, grant_d2;
    reg [7:0]  pick_q;
    reg [9:0]  addr_d1 [0:3];
    reg [9:0]  addr_d2 [0:3];
    reg [7:0]  grant;
    reg [7:0]  pick;
    integer    l;
    integer    lc;
    integer    lu;

    always @(*) begin
        grant = 8'd0;
        for (q = 0; q < 4; q = q + 1) begin
            if (rd_req[q] && rd_req[4+q])
                grant[4*(last_lane[q] == 0 ? 1 : 0) + q] = 1'b1;
            else if (rd_req[q])
                grant[q] = 1'b1;
            else if (rd_req[4+q])
                grant[4+q] = 1'b1;
        end
    end

    reg [7:0] refuse;
    always @(posedge clk) refuse <= $random(seed);

    always @(*) begin
        pick   = grant & ~(refuse & {8{refuse[7] & refuse[3]}});
        rd_gnt = store_reg ? pick_q : pick;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            grant_d1 <= 8'd0;
            grant_d2 <= 8'd0;
            pick_q   <= 8'd0;
            for (q = 0; q < 4; q = q + 1) last_lane[q] <= 2'd0;
        end else begin
            pick_q   <= pick;
            grant_d1 <= rd_gnt;
            grant_d2 <= grant_d1;
            for (q = 0; q < 4; q = q + 1) begin
                if (pick[q])
                    last_lane[q] <= 2'd0;
                if (pick[4+q])
                    last_lane[q] <= 2'd1;
                if (rd_gnt[q])
                    addr_d1[q] <= rd_addr[9:0];
                else if (rd_gnt[4+q])
                    addr_d1[q] <= rd_addr[19:10];
                addr_d2[q] <= addr_d1[q];
            end
        end
    end

    always @(*) begin
        rd_dv = grant_d2;
        for (q = 0; q < 4; q = q + 1)
            rd_data[72*q +: 72] = store[q * 1024 + addr_d2[q]];
    end

    // The pair takes store data into one register, so no two stores may
    // answer it in the same cycle
    always @(posedge clk) begin
        if (!core_rst && (rd_dv & (rd_dv - 8'd1)) != 8'd0) begin
            $display("FAIL: store data for the pair from two ports at cycle %0d (%b)", cycle, rd_dv);
            $fdisplay(log, "FAIL two stores answer");
        end
    end

    // The result queue of a lane never overflows
    always @(posedge clk) begin
        if ((dut.lanes[0].lane.retire.level == 5'd16 && dut.lanes[0].lane.retire.push &&
             !dut.lanes[0].lane.retire.pop) ||
            (dut.lanes[1].lane.retire.level == 5'd16 && dut.lanes[1].lane.retire.push &&
             !dut.lanes[1].lane.retire.pop)) begin
            $display("FAIL: result queue overflow at cycle %0d", cycle);
            $fdisplay(log, "FAIL result queue overflow");
        end
    end

    // No port takes a transfer in reset, and no control output is unknown.
    // After a reset in mid-traffic, lane 0 takes its waiting job at once.
    reg again_was;
    always @(posedge clk) begin
        again_was <= again;
        if (again_was && !again) begin
            if (job_valid[0] && job_ready[0])
                $display("reset: job taken in the first cycle after the reset");
            else begin
                $display("FAIL: job not taken in the first cycle after the reset");
                $fdisplay(log, "FAIL job not taken after reset");
            end
        end
        if (core_rst && job_ready != 2'b00) begin
            $display("FAIL: job_ready in reset");
            $fdisplay(log, "FAIL job_ready in reset");
        end
        if (!core_rst && loaded &&
                ^{job_ready, fr_req, fw_req, rd_req, fq_req, res_valid, al_valid, al_unsent} === 1'bx) begin
            $display("FAIL: unknown control output at cycle %0d", cycle);
            $fdisplay(log, "FAIL unknown control output");
        end
    end

    // The report unit stores rules only during a walk, so nothing of an
    // abandoned walk is stored after the lane has left it
    reg [3:0] stored_was [0:1];
    reg [2:0] job_was [0:1];
    always @(posedge clk) begin
        stored_was[0] <= dut.lanes[0].lane.stored;
        stored_was[1] <= dut.lanes[1].lane.stored;
        job_was[0]    <= dut.lanes[0].lane.job;
        job_was[1]    <= dut.lanes[1].lane.job;
        if ((dut.lanes[0].lane.stored > stored_was[0] && job_was[0] != 3'd2) ||
            (dut.lanes[1].lane.stored > stored_was[1] && job_was[1] != 3'd2) ||
            (al_unsent[0] && job_was[0] != 3'd2) || (al_unsent[1] && job_was[1] != 3'd2)) begin
            $display("FAIL: report taken outside a walk at cycle %0d", cycle);
            $fdisplay(log, "FAIL report outside a walk");
        end
    end

    // A read of a word that the port has not written yet is a fault
    always @(posedge clk) begin
        for (q = 0; q < 4; q = q + 1) begin
            for (lu = 0; lu < 2; lu = lu + 1) begin
                if (rd_gnt[4*lu+q] && !written[q*1024 + rd_addr[10*lu +: 10]]) begin
                    $display("FAIL: lane %0d reads unwritten word %0d of port %0d", lu,
                             rd_addr[10*lu +: 10], q);
                    $fdisplay(log, "FAIL unwritten read");
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Jobs, flow entries, alerts
    // -----------------------------------------------------------------------

    integer job_next [0:1];
    integer done_jobs [0:1];
    integer lane_jobs [0:1];
    integer unsent [0:1];
    integer walked [0:1];
    reg     walk_log;

    initial begin
        walk_log = $test$plusargs("walk_log");
        walked[0] = 0;
        walked[1] = 0;
    end

    // Hit records served as the variant core does: lanes 0 and 1 of eight
    // take turns, and data comes three cycles after the address is taken
    reg [2:0]  hq_slot;
    reg [12:0] hq_at [0:1];
    reg [2:0]  hq_lane [0:1];

    always @(posedge clk) begin
        if (core_rst) begin
            hq_slot    <= 3'd0;
            hq_take    <= 2'b00;
            hq_lane[0] <= 3'd7;
            hq_lane[1] <= 3'd7;
        end else begin
            hq_slot    <= hq_slot + 3'd1;
            hq_lane[0] <= hq_slot;
            hq_lane[1] <= hq_lane[0];
            hq_take    <= (hq_lane[1] < 3'd2) ? (2'b01 << hq_lane[1]) : 2'b00;
        end
        hq_at[0] <= (hq_slot < 3'd2) ? {hq_port[2*hq_slot +: 2], hq_addr[10*hq_slot +: 10], 1'b0}
                                     : 13'd0;
        hq_at[1] <= hq_at[0];
        hq_data  <= {records[hq_at[1] + 13'd1], records[hq_at[1]]};
    end
    integer delay_fr [0:1];
    integer delay_fw [0:1];
    integer j, lane_index;

    // Abandonment triggers and the checks of abandoned jobs
    integer cur_job [0:1];
    integer hold_until [0:1];
    integer al_hold [0:1];
    reg     ab_done [0:MAX_JOBS-1];
    reg     ab_pend [0:1];
    reg [1:0]  ab_pend_port [0:1];
    reg [15:0] ab_pend_frame [0:1];
    reg     covered [0:1];
    reg     read_cut [0:1];
    reg     want_ab;
    integer seen_ab [0:3];
    integer seen_covered;
    integer seen_later;
    integer seen_beside;
    integer shortest_ab;

    wire       walking_0 = dut.lanes[0].lane.walking;
    wire       walking_1 = dut.lanes[1].lane.walking;
    wire [11:0] count_0  = dut.lanes[0].lane.arch_count;
    wire [11:0] count_1  = dut.lanes[1].lane.arch_count;
    wire [1:0] init_lane = {dut.lanes[1].lane.init, dut.lanes[0].lane.init};

    task abandon;
        input integer lane_number;
        input integer index;
        begin
            ab_done[index]              = 1'b1;
            ab_pend[lane_number]        = 1'b1;
            ab_pend_port[lane_number]   = job_field[index][1];
            ab_pend_frame[lane_number]  = job_field[index][2];
            seen_ab[ab_mode[index]]     = seen_ab[ab_mode[index]] + 1;
        end
    endtask

    initial begin
        for (i = 0; i < 4; i = i + 1) seen_ab[i] = 0;
        seen_covered = 0;
        seen_later = 0;
        seen_beside = 0;
        shortest_ab = 1000000;
        ab_valid = 1'b0;
    end

    reg        flow_valid [0:255];
    reg [5:0]  flow_slot  [0:255];
    reg [12:0] flow_state [0:255];
    reg [13:0] flow_c0    [0:255];
    reg [13:0] flow_c1    [0:255];
    reg [7:0]  key;

    initial begin
        for (i = 0; i < 256; i = i + 1) flow_valid[i] = 1'b0;
    end

    task present;
        input integer lane_number;
        input integer index;
        begin
            job_valid[lane_number]                        <= 1'b1;
            job_port[2*lane_number +: 2]                  <= job_field[index][1];
            job_frame_no[16*lane_number +: 16]            <= job_field[index][2];
            job_start[10*lane_number +: 10]               <= job_field[index][3];
            job_payload_off[11*lane_number +: 11]         <= job_field[index][4];
            job_payload_len[11*lane_number +: 11]         <= job_field[index][5];
            job_slot[6*lane_number +: 6]                  <= job_field[index][6];
            job_start_state[13*lane_number +: 13]         <= job_field[index][7];
            job_resume[13*lane_number +: 13]              <= job_field[index][8];
            job_tail_map[6*lane_number +: 6]              <= job_field[index][9];
            job_flow[11*lane_number +: 11]                <= job_field[index][10];
            job_dir[lane_number]                          <= job_field[index][11];
            job_gslot[lane_number]                        <= job_field[index][12];
            job_ts[32*lane_number +: 32]                  <= job_field[index][13];
            job_group[6*lane_number +: 6]                 <= job_field[index][15];
            job_idle[13*lane_number +: 13]                <= job_field[index][16];
            job_longest[6*lane_number +: 6]               <= job_field[index][17];
            job_depth[11*lane_number +: 11]               <= job_field[index][18];
            job_noskip[lane_number]                       <= job_field[index][19];
        end
    endtask

    always @(posedge clk) begin
        if (core_rst) begin
            job_valid <= 2'b00;
            fr_ack    <= 2'b00;
            fw_ack    <= 2'b00;
            al_ready  <= 2'b00;
            for (i = 0; i < 256; i = i + 1) flow_valid[i] = 1'b0;
            for (j = 0; j < MAX_JOBS; j = j + 1) ab_done[j] = 1'b0;
            ab_valid <= 1'b0;
            for (l = 0; l < 2; l = l + 1) begin
                cur_job[l]    = -1;
                hold_until[l] = 0;
                al_hold[l]    = 0;
                ab_pend[l]    = 1'b0;
                covered[l]    = 1'b0;
                read_cut[l]   = 1'b0;
                job_next[l]  = 0;
                done_jobs[l] = 0;
                unsent[l]    = 0;
                delay_fr[l]  = 0;
                delay_fw[l]  = 0;
                lane_jobs[l] = 0;
            end
            for (j = 0; j < jobs; j = j + 1)
                lane_jobs[job_field[j][0]] = lane_jobs[job_field[j][0]] + 1;

            // The first job of lane 0 waits at the port through a reset in
            // mid-traffic, to be taken in the first cycle after it
            if (again) begin
                while (job_next[0] < jobs && job_field[job_next[0]][0] != 0)
                    job_next[0] = job_next[0] + 1;
                if (job_next[0] < jobs)
                    present(0, job_next[0]);
            end
        end else begin
            fr_ack   <= 2'b00;
            fw_ack   <= 2'b00;
            al_ready <= $random(seed);
            for (l = 0; l < 2; l = l + 1) begin
                // Job issue in stimulus order. A job behind the horizon at
                // hand-off (covered) must neither read the store nor walk.
                if (job_valid[l] && job_ready[l]) begin
                    job_valid[l] <= 1'b0;
                    cur_job[l] = job_next[l];
                    covered[l] = ab_seen[job_port[2*l +: 2]] &&
                                 ((ab_last[16*job_port[2*l +: 2] +: 16] -
                                   job_frame_no[16*l +: 16]) < 16'h8000);
                    read_cut[l] = 1'b0;
                    if (covered[l])
                        seen_covered = seen_covered + 1;
                    else begin
                        for (q = 0; q < 4; q = q + 1) begin
                            if (ab_seen[q] && q == job_port[2*l +: 2])
                                seen_later = seen_later + 1;
                            else if (ab_seen[q] && ab_last[16*q +: 16] >= job_frame_no[16*l +: 16])
                                seen_beside = seen_beside + 1;
                        end
                    end
                    job_next[l] = job_next[l] + 1;
                end
                while (job_next[l] < jobs && job_field[job_next[l]][0] != l)
                    job_next[l] = job_next[l] + 1;
                if (running && job_next[l] < jobs && !(job_valid[l] && !job_ready[l]) &&
                        now >= job_field[job_next[l]][14] && cycle >= hold_until[l]) begin
                    // Before hand-off only on an idle lane, so that every older
                    // frame of the port has ended
                    if (ab_mode[job_next[l]] == 0 && !ab_done[job_next[l]]) begin
                        if (job_ready[l] && !job_valid[l]) begin
                            abandon(l, job_next[l]);
                            hold_until[l] = cycle + 8;
                        end
                    end else
                        present(l, job_next[l]);
                end

                // Abandonment in the walk and in the alerts
                if (cur_job[l] >= 0 && ab_mode[cur_job[l]] == 2 && !ab_done[cur_job[l]] &&
                        (l == 0 ? walking_0 && count_0 >= ab_at[cur_job[l]] :
                                  walking_1 && count_1 >= ab_at[cur_job[l]]))
                    abandon(l, cur_job[l]);
                if (cur_job[l] >= 0 && ab_mode[cur_job[l]] == 3 && !ab_done[cur_job[l]] &&
                        al_valid[l] && al_ready[l]) begin
                    abandon(l, cur_job[l]);
                    al_hold[l] = 16;
                end
                if (al_hold[l] != 0) begin
                    al_hold[l] = al_hold[l] - 1;
                    al_ready[l] <= 1'b0;
                end

                if (covered[l] && (rd_req[4*l +: 4] != 4'd0 || init_lane[l])) begin
                    $display("FAIL: lane %0d job %0d behind the horizon at hand-off %0s", l,
                             cur_job[l], init_lane[l] ? "walks" : "reads the store");
                    $fdisplay(log, "FAIL abandoned job started");
                    covered[l] = 1'b0;
                end
                if (read_cut[l] && init_lane[l]) begin
                    $display("FAIL: lane %0d job %0d walks after abandonment in its flow read",
                             l, cur_job[l]);
                    $fdisplay(log, "FAIL abandoned job walks");
                end

                // Flow entry read, held for an abandonment in it
                if (fr_req[l] && !fr_ack[l]) begin
                    if (delay_fr[l] == 0) begin
                        delay_fr[l] = 1 + ($random(seed) & ((($random(seed) & 3) == 0) ? 63 : 7));
                        if (cur_job[l] >= 0 && ab_mode[cur_job[l]] == 1 && !ab_done[cur_job[l]]) begin
                            abandon(l, cur_job[l]);
                            delay_fr[l] = 16;
                            read_cut[l] = 1'b1;
                        end
                    end
                    delay_fr[l] = delay_fr[l] - 1;
                    if (delay_fr[l] == 0) begin
                        key = {fr_flow[11*l +: 6], fr_dir[l], fr_gslot[l]};
                        fr_ack[l]           <= 1'b1;
                        fr_valid[l]         <= flow_valid[key];
                        fr_slot[6*l +: 6]   <= flow_slot[key];
                        fr_state[13*l +: 13] <= flow_state[key];
                        fr_c0[14*l +: 14]   <= flow_c0[key];
                        fr_c1[14*l +: 14]   <= flow_c1[key];
                    end
                end

                // Flow entry write
                if (fw_req[l] && !fw_ack[l]) begin
                    if (delay_fw[l] == 0)
                        delay_fw[l] = 1 + ($random(seed) & 3);
                    delay_fw[l] = delay_fw[l] - 1;
                    if (delay_fw[l] == 0) begin
                        fw_ack[l] <= 1'b1;
                        key = {fw_flow[11*l +: 6], fw_dir[l], fw_gslot[l]};
                        if (fw_clear[l] && (fw_abort[l] || fw_block[l])) begin
                            $display("FAIL: lane %0d clear write with abort or block", l);
                            $fdisplay(log, "FAIL clear with abort");
                        end
                        if (fw_clear[l]) begin
                            flow_valid[{key[7:1], 1'b0}] = 1'b0;
                            flow_valid[{key[7:1], 1'b1}] = 1'b0;
                            $fdisplay(log, "FW %0d %0d %0d %0d clear", l, fw_flow[11*l +: 11],
                                      fw_dir[l], fw_gslot[l]);
                        end else if (fw_abort[l])
                            $fdisplay(log, "FW %0d %0d %0d %0d abort", l, fw_flow[11*l +: 11],
                                      fw_dir[l], fw_gslot[l]);
                        else begin
                            flow_valid[key] = 1'b1;
                            flow_slot[key]  = fw_slot[6*l +: 6];
                            flow_state[key] = fw_state[13*l +: 13];
                            flow_c0[key]    = fw_c0[14*l +: 14];
                            flow_c1[key]    = fw_c1[14*l +: 14];
                            $fdisplay(log, "FW %0d %0d %0d %0d %0d %0d %0d %0d %0d", l,
                                      fw_flow[11*l +: 11], fw_dir[l], fw_gslot[l],
                                      fw_slot[6*l +: 6], fw_state[13*l +: 13],
                                      fw_c0[14*l +: 14], fw_c1[14*l +: 14], fw_block[l]);
                        end
                    end
                end

                if (al_valid[l] && al_ready[l])
                    $fdisplay(log, "ALERT %0d %0d %0d %0d %0d %0d %0d", l, al_port[2*l +: 2],
                              al_frame_no[16*l +: 16], al_rule[9*l +: 9], al_pos[11*l +: 11],
                              al_drop[l], al_ts[32*l +: 32]);
                if (al_unsent[l])
                    unsent[l] = unsent[l] + 1;
                if (walk_byte[l])
                    walked[l] = walked[l] + 1;
                if (res_valid[l]) begin
                    if (walk_log)
                        $fdisplay(log, "WALK %0d %0d %0d %0d", l, res_port[2*l +: 2],
                                  res_frame_no[16*l +: 16], walked[l]);
                    walked[l] = 0;
                    $fdisplay(log, "RES %0d %0d %0d %0d %0d %0d", l, res_port[2*l +: 2],
                              res_frame_no[16*l +: 16], res_drop[l], res_cut[l], unsent[l]);
                    if (res_lane[3*l +: 3] != l)
                        $fdisplay(log, "FAIL res_lane %0d on lane %0d", res_lane[3*l +: 3], l);
                    unsent[l] = 0;
                    done_jobs[l] = done_jobs[l] + 1;
                    covered[l] = 1'b0;
                    read_cut[l] = 1'b0;
                end
            end

            // One abandonment per cycle
            want_ab = 1'b0;
            for (l = 0; l < 2; l = l + 1) begin
                if (ab_pend[l] && !want_ab) begin
                    want_ab       = 1'b1;
                    ab_pend[l]    = 1'b0;
                    ab_valid     <= 1'b1;
                    ab_port      <= ab_pend_port[l];
                    ab_frame_no  <= ab_pend_frame[l];
                    if (trace)
                        $display("abandon port %0d frame %0d at cycle %0d", ab_pend_port[l],
                                 ab_pend_frame[l], cycle);
                end
            end
            if (!want_ab)
                ab_valid <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Walked result on its way
    // -----------------------------------------------------------------------

    // A job that writes back its state raises fin at least 8 cycles before
    // its write request and holds it until 2 cycles after its result. While
    // fin is set it names the job that raised it, which after a hand-off is
    // still the job before.
    reg  [1:0]  job_held_port  [0:1];
    reg  [15:0] job_held_frame [0:1];
    reg  [1:0]  fin_owner_port  [0:1];
    reg  [15:0] fin_owner_frame [0:1];
    reg         fin_owner_known [0:1];
    reg         fin_before [0:1];
    reg         write_before [0:1];
    reg         wrote_back [0:1];
    integer     fin_run  [0:1];
    integer     fin_tail [0:1];
    integer     fin_checked;
    integer     fin_lead;
    integer     lf;

    initial begin
        fin_checked = 0;
        fin_lead    = 1000000;
    end

    always @(posedge clk) begin
        for (lf = 0; lf < 2; lf = lf + 1) begin
            if (core_rst) begin
                fin_owner_known[lf] = 1'b0;
                fin_before[lf]      = 1'b0;
                write_before[lf]    = 1'b0;
                wrote_back[lf]      = 1'b0;
                fin_run[lf]         = 0;
                fin_tail[lf]        = 0;
            end else begin
                // a rise belongs to the job held
                if (fin[lf] && !fin_before[lf]) begin
                    fin_owner_known[lf] = 1'b1;
                    fin_owner_port[lf]  = job_held_port[lf];
                    fin_owner_frame[lf] = job_held_frame[lf];
                end
                if (fin[lf] && fin_owner_known[lf] &&
                        (fin_port[2*lf +: 2] !== fin_owner_port[lf] ||
                         fin_frame[16*lf +: 16] !== fin_owner_frame[lf])) begin
                    $display("FAIL: cycle %0d lane %0d fin names port %0d frame %0d, raised by port %0d frame %0d",
                             cycle, lf, fin_port[2*lf +: 2], fin_frame[16*lf +: 16],
                             fin_owner_port[lf], fin_owner_frame[lf]);
                    $fdisplay(log, "FAIL fin names another job");
                end

                // write-back: fin up for the 8 cycles before the request
                if (fw_req[lf] && !write_before[lf] && !fw_clear[lf]) begin
                    wrote_back[lf] = 1'b1;
                    fin_checked    = fin_checked + 1;
                    if (fin_run[lf] < fin_lead)
                        fin_lead = fin_run[lf];
                    if (fin_run[lf] < 8 || !fin[lf] || !fin_owner_known[lf] ||
                            fin_owner_port[lf] != job_held_port[lf] ||
                            fin_owner_frame[lf] != job_held_frame[lf]) begin
                        $display("FAIL: cycle %0d lane %0d writes back port %0d frame %0d with fin up %0d cycles",
                                 cycle, lf, job_held_port[lf], job_held_frame[lf], fin_run[lf]);
                        $fdisplay(log, "FAIL fin late for a write-back");
                    end
                end

                // until 2 cycles after the result
                if (fin_tail[lf] > 0) begin
                    fin_tail[lf] = fin_tail[lf] - 1;
                    if (!fin[lf]) begin
                        $display("FAIL: cycle %0d lane %0d fin down %0d cycles after the result",
                                 cycle, lf, 2 - fin_tail[lf]);
                        $fdisplay(log, "FAIL fin down after the result");
                    end
                end
                if (res_valid[lf] && wrote_back[lf]) begin
                    wrote_back[lf] = 1'b0;
                    fin_tail[lf]   = 2;
                    if (!fin[lf]) begin
                        $display("FAIL: cycle %0d lane %0d fin down with the result", cycle, lf);
                        $fdisplay(log, "FAIL fin down after the result");
                    end
                end

                fin_run[lf]      = fin[lf] ? fin_run[lf] + 1 : 0;
                fin_before[lf]   = fin[lf];
                write_before[lf] = fw_req[lf];
            end

            if (job_valid[lf] && job_ready[lf]) begin
                job_held_port[lf]  = job_port[2*lf +: 2];
                job_held_frame[lf] = job_frame_no[16*lf +: 16];
                wrote_back[lf]     = 1'b0;
                fin_run[lf]        = 0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Coverage of the restart paths
    // -----------------------------------------------------------------------

    integer seen_kind [0:7];
    integer seen_rollback;
    integer seen_flush;
    integer seen_steal;
    integer seen_unsent;
    integer seen_lookup;
    integer accept_at [0:1];
    integer accept_ended [0:1];
    integer accept_len [0:1];
    integer shortest;
    integer walk_cycles;
    integer walk_bytes;

    initial begin
        for (i = 0; i < 8; i = i + 1) seen_kind[i] = 0;
        seen_rollback = 0; seen_flush = 0; seen_steal = 0; seen_unsent = 0; seen_lookup = 0;
        shortest = 1000000; walk_cycles = 0; walk_bytes = 0;
    end

    always @(posedge clk) begin
        if (trace) begin
            if (dut.lanes[0].lane.retire.pick)
                $fdisplay(log, "TRACE 0 %0d %0d %0d %0d", cycle, dut.lanes[0].lane.retire.head_tag[10:8],
                          dut.lanes[0].lane.retire.head_tag[7:0], dut.lanes[0].lane.retire.head_state);
            if (dut.lanes[1].lane.retire.pick)
                $fdisplay(log, "TRACE 1 %0d %0d %0d", dut.lanes[1].lane.retire.head_tag[10:8],
                          dut.lanes[1].lane.retire.head_tag[7:0], dut.lanes[1].lane.retire.head_state);
            if (dut.lanes[0].lane.rollback) $fdisplay(log, "TRACE 0 rollback %0d", cycle);
            if (dut.lanes[1].lane.rollback) $fdisplay(log, "TRACE 1 rollback");
        end
        if (dut.lanes[0].lane.retire.pick)
            seen_kind[dut.lanes[0].lane.retire.head_tag[10:8]] = seen_kind[dut.lanes[0].lane.retire.head_tag[10:8]] + 1;
        if (dut.lanes[1].lane.retire.pick)
            seen_kind[dut.lanes[1].lane.retire.head_tag[10:8]] = seen_kind[dut.lanes[1].lane.retire.head_tag[10:8]] + 1;
        if (dut.lanes[0].lane.rollback) seen_rollback = seen_rollback + 1;
        if (dut.lanes[1].lane.rollback) seen_rollback = seen_rollback + 1;
        if (dut.lanes[0].lane.flush && dut.lanes[0].lane.rollback) seen_flush = seen_flush + 1;
        if (dut.lanes[1].lane.flush && dut.lanes[1].lane.rollback) seen_flush = seen_flush + 1;
        if (dut.tables.steal_shared && dut.lanes[1].lane.walking) seen_steal = seen_steal + 1;
        if (al_unsent != 2'b00) seen_unsent = seen_unsent + 1;

        // Job time from acceptance to result, for jobs whose frame had ended
        for (lc = 0; lc < 2; lc = lc + 1) begin
            if (res_valid[lc] && (lc == 0 ? dut.lanes[0].lane.abandoned :
                                                dut.lanes[1].lane.abandoned) &&
                    cycle - accept_at[lc] < shortest_ab)
                shortest_ab = cycle - accept_at[lc];
            if (res_valid[lc] && accept_ended[lc]) begin
                if (accept_len[lc] == 0 && cycle - accept_at[lc] < shortest)
                    shortest = cycle - accept_at[lc];
                if (accept_len[lc] >= 100) begin
                    walk_cycles = walk_cycles + cycle - accept_at[lc];
                    walk_bytes  = walk_bytes + accept_len[lc];
                end
            end
            if (job_valid[lc] && job_ready[lc]) begin
                accept_at[lc]    = cycle;
                accept_len[lc]   = job_payload_len[11*lc +: 11];
                accept_ended[lc] = (job_frame_no[16*lc +: 16] <
                                   (port_frame[job_port[2*lc +: 2]] - 1));
            end
        end
        if (fq_ack != 2'b00) seen_lookup = seen_lookup + 1;
    end

    // -----------------------------------------------------------------------
    // End
    // -----------------------------------------------------------------------

    initial begin
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        while (cycle < TIMEOUT && !(loaded && done_jobs[0] == lane_jobs[0] &&
                                    done_jobs[1] == lane_jobs[1]))
            @(posedge clk);
        repeat (50) @(posedge clk);
        if (cycle >= TIMEOUT) begin
            $display("FAIL: time-out, lane 0 %0d of %0d jobs, lane 1 %0d of %0d", done_jobs[0],
                     lane_jobs[0], done_jobs[1], lane_jobs[1]);
            $fdisplay(log, "FAIL time-out");
        end
        $display("tb_lane: %0d jobs in %0d cycles", jobs, cycle);
        $display("retired SEG %0d BYTE %0d EXP0 %0d EXP1 %0d BT %0d BTFAIL %0d BTEND %0d",
                 seen_kind[0], seen_kind[1], seen_kind[2], seen_kind[3], seen_kind[4],
                 seen_kind[5], seen_kind[6]);
        $display("rollbacks %0d flushes %0d shared steals %0d unsent %0d frame-end lookups %0d",
                 seen_rollback, seen_flush, seen_steal, seen_unsent, seen_lookup);
        $display("shortest empty job %0d cycles, %0d cycles for %0d bytes of long jobs",
                 shortest, walk_cycles, walk_bytes);
        $display("write-backs %0d, fin up %0d cycles or more before each", fin_checked, fin_lead);
        if (fin_checked == 0) begin
            $display("FAIL: no write-back to check fin against");
            $fdisplay(log, "FAIL no write-back");
        end
        if (ab_targets != 0) begin
            $display("abandoned before hand-off %0d, in flow read %0d, in walk %0d, in alerts %0d",
                     seen_ab[0], seen_ab[1], seen_ab[2], seen_ab[3]);
            $display("jobs behind the horizon at hand-off %0d, past it %0d, beside another port's %0d",
                     seen_covered, seen_later, seen_beside);
            $display("horizons aged %0d, shortest abandoned job %0d cycles", seen_ageing,
                     shortest_ab);
            if (seen_ab[0] + seen_ab[1] + seen_ab[2] + seen_ab[3] != ab_targets) begin
                $display("FAIL: %0d of %0d abandonments reached", seen_ab[0] + seen_ab[1] +
                         seen_ab[2] + seen_ab[3], ab_targets);
                $fdisplay(log, "FAIL abandonment not reached");
            end
        end
        $fclose(log);
        $finish;
    end

endmodule
