// ---------------------------------------------------------------------------
// tb_port_front.v : port_front unit testbench, file driven
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module tb_port_front;

    localparam MAX_WORDS = 1 << 20;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg [31:0] now = 32'd0;

    always #4 clk = !clk;

    // stimulus: [15:0] data, 16 sof, 17 eof, 18 odd, 19 err, 20 cut after, [31:24] gap
    reg  [31:0] stim [0:MAX_WORDS-1];
    reg  [17:0] pf_image [0:4095];
    reg  [21:0] pc_image [0:31];
    integer     word_count;
    integer     frame_count;
    integer     seed;
    integer     ready_pct;
    integer     free_max;
    integer     pw_gap;
    integer     queue_limit;
    integer     reset_word;
    integer     resume_word;
    integer     out;

    reg  [703:0] pc_table;
    integer      e;

    initial begin
        if (!$value$plusargs("words=%d", word_count)) word_count = 0;
        if (!$value$plusargs("frames=%d", frame_count)) frame_count = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 75;
        if (!$value$plusargs("free=%d", free_max)) free_max = 3000;
        if (!$value$plusargs("pwgap=%d", pw_gap)) pw_gap = 0;
        if (!$value$plusargs("queue=%d", queue_limit)) queue_limit = 0;
        if (!$value$plusargs("reset_word=%d", reset_word)) reset_word = -1;
        if (!$value$plusargs("resume_word=%d", resume_word)) resume_word = 0;
        $readmemh("rx.hex", stim);
        $readmemh("pf.hex", pf_image);
        $readmemh("pc.hex", pc_image);
        for (e = 0; e < 32; e = e + 1)
            pc_table[22*e +: 22] = pc_image[e];
        out = $fopen("events.txt", "w");
    end

    // device under test
    wire        rx_ready;
    reg         rx_down;
    wire        fs_we;
    wire [9:0]  fs_waddr;
    wire [71:0] fs_wdata;
    reg  [10:0] fs_room;
    wire [15:0] fs_wcount_frame_no;
    wire [10:0] fs_wcount_bytes;
    wire        fd_valid;
    reg         fd_ready;
    wire [15:0] fd_frame_no;
    wire [9:0]  fd_start;
    wire        fd_inspect;
    wire [10:0] fd_payload_off;
    wire [10:0] fd_payload_len;
    wire [63:0] fd_sig;
    wire [15:0] fd_hash;
    wire [3:0]  fd_class;
    wire        fd_dir;
    wire        fd_finrst;
    wire [31:0] fd_ts;
    wire        fe_valid;
    wire [15:0] fe_frame_no;
    wire [10:0] fe_len;
    wire        fe_err;
    wire [31:0] fe_ts;
    wire        hit0_valid, hit1_valid;
    wire [5:0]  hit0_group, hit1_group;
    wire [10:0] hit0_pos, hit1_pos;
    wire [15:0] hit_frame_no;
    reg         pw_valid;
    reg  [11:0] pw_addr;
    reg  [17:0] pw_data;

    integer     word_index;
    integer     gap;
    reg         streaming;
    wire [31:0] word = stim[word_index];
    wire        rx_valid = streaming && (word_index < word_count) && (gap == 0) && !rx_down;

    port_front dut (
        .clk                (clk),
        .rst                (rst),
        .now                (now),
        .rx_data            (word[15:0]),
        .rx_valid           (rx_valid),
        .rx_sof             (word[16]),
        .rx_eof             (word[17]),
        .rx_odd             (word[18]),
        .rx_err             (word[19]),
        .rx_ready           (rx_ready),
        .rx_down            (rx_down),
        .fs_we              (fs_we),
        .fs_waddr           (fs_waddr),
        .fs_wdata           (fs_wdata),
        .fs_room            (fs_room),
        .fs_wcount_frame_no (fs_wcount_frame_no),
        .fs_wcount_bytes    (fs_wcount_bytes),
        .fd_valid           (fd_valid),
        .fd_ready           (fd_ready),
        .fd_frame_no        (fd_frame_no),
        .fd_start           (fd_start),
        .fd_inspect         (fd_inspect),
        .fd_payload_off     (fd_payload_off),
        .fd_payload_len     (fd_payload_len),
        .fd_sig             (fd_sig),
        .fd_hash            (fd_hash),
        .fd_class           (fd_class),
        .fd_dir             (fd_dir),
        .fd_finrst          (fd_finrst),
        .fd_ts              (fd_ts),
        .fe_valid           (fe_valid),
        .fe_frame_no        (fe_frame_no),
        .fe_len             (fe_len),
        .fe_err             (fe_err),
        .fe_ts              (fe_ts),
        .hit0_valid         (hit0_valid),
        .hit0_group         (hit0_group),
        .hit0_pos           (hit0_pos),
        .hit1_valid         (hit1_valid),
        .hit1_group         (hit1_group),
        .hit1_pos           (hit1_pos),
        .hit_frame_no       (hit_frame_no),
        .pw_valid           (pw_valid),
        .pw_addr            (pw_addr),
        .pw_data            (pw_data),
        .pc_table           (pc_table)
    );

    // store model: owner of every word, freed in frame order after a random delay
    integer owner [0:1023];
    integer free_words;
    reg [10:0] room_lag;
    integer frames_ended;
    integer frames_freed;
    integer free_at [0:65535];
    integer a;
    integer queued;
    integer queue_full_seen;
    reg     freed_now;

    initial begin
        for (a = 0; a < 1024; a = a + 1)
            owner[a] = -1;
        free_words   = 1024;
        frames_ended = 0;
        frames_freed = 0;
        queued       = 0;
        queue_full_seen = 0;
        fs_room      = 11'd1024;
        room_lag     = 11'd1024;
    end

    // statistics
    integer room_stall = 0;
    integer fd_stall = 0;
    integer pw_busy = 0;
    integer pw_total = 0;
    integer cycles = 0;
    integer errors = 0;
    integer fe_total = 0;
    integer reset_count = 0;
    reg     fd_seen = 1'b0;

    // reset, table load, then traffic
    integer load_index;
    integer pw_wait;
    integer down_count;
    reg     loading;

    initial begin
        rx_down    = 1'b0;
        fd_ready   = 1'b0;
        pw_valid   = 1'b0;
        pw_addr    = 12'd0;
        pw_data    = 18'd0;
        streaming  = 1'b0;
        loading    = 1'b0;
        word_index = 0;
        gap        = 0;
        down_count = 0;
        load_index = 0;
        pw_wait    = 0;
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        loading <= 1'b1;
    end

    always @(posedge clk) begin
        now    <= now + 32'd1;
        cycles <= cycles + 1;

        // ready of the dispatcher, with long stalls now and then
        fd_ready <= (($random(seed) & 32'h7fff) % 100) < ready_pct;

        // prefilter writes: full load first, then rewrites of equal data
        pw_valid <= 1'b0;
        if (loading) begin
            if (pw_wait == 0) begin
                pw_valid <= 1'b1;
                pw_addr  <= load_index[11:0];
                pw_data  <= pf_image[load_index];
                pw_wait  = 4;
                if (load_index == 4095) begin
                    loading   <= 1'b0;
                    streaming <= 1'b1;
                    gap       <= stim[0][31:24];
                end
                load_index = load_index + 1;
            end else begin
                pw_wait = pw_wait - 1;
            end
        end else if (streaming) begin
            if (pw_wait == 0) begin
                a = $random(seed) & 12'hfff;
                pw_valid <= 1'b1;
                pw_addr  <= a[11:0];
                pw_data  <= pf_image[a];
                pw_total = pw_total + 1;
                if (dut.in_frame)
                    pw_busy = pw_busy + 1;
                pw_wait = (pw_gap != 0) ? pw_gap : 8 + (($random(seed) & 32'h7fff) % 120);
            end else begin
                pw_wait = pw_wait - 1;
            end
        end

        // receive words
        if (rx_valid && !rx_ready) begin
            if (!dut.in_frame && !dut.ending && !dut.room_ok)
                room_stall = room_stall + 1;
        end
        if (rx_valid && rx_ready && word_index == reset_word) begin
            $fdisplay(out, "A %0d %0d", now, word_index);
            $fdisplay(out, "R %0d", now);
            reset_count = 4;
            word_index <= resume_word;
            gap        <= 0;
        end else if (rx_valid && rx_ready) begin
            $fdisplay(out, "A %0d %0d", now, word_index);
            if (word[20])
                down_count = 6;
            word_index <= word_index + 1;
            gap        <= stim[word_index + 1][31:24];
        end else if (streaming && gap > 0 && !rx_down) begin
            gap <= gap - 1;
        end
        if (down_count > 0) begin
            rx_down <= 1'b1;
            down_count = down_count - 1;
        end else begin
            rx_down <= 1'b0;
        end

        // outputs
        if (fd_valid && !fd_ready)
            fd_stall = fd_stall + 1;
        if (fd_valid && !fd_seen)
            $fdisplay(out, "V %0d %0d", now, fd_frame_no);
        fd_seen <= fd_valid && !(fd_valid && fd_ready);
        if (fd_valid && fd_ready)
            $fdisplay(out, "D %0d %0d %0d %0d %0d %0d %h %h %0d %0d %0d %0d", now, fd_frame_no,
                      fd_start, fd_inspect, fd_payload_off, fd_payload_len, fd_sig, fd_hash,
                      fd_class, fd_dir, fd_finrst, fd_ts);
        if (fe_valid)
            $fdisplay(out, "E %0d %0d %0d %0d %0d", now, fe_frame_no, fe_len, fe_err, fe_ts);
        if (hit0_valid)
            $fdisplay(out, "H %0d %0d 0 %0d %0d", now, hit_frame_no, hit0_group, hit0_pos);
        if (hit1_valid)
            $fdisplay(out, "H %0d %0d 1 %0d %0d", now, hit_frame_no, hit1_group, hit1_pos);
        if (fs_we)
            $fdisplay(out, "W %0d %0d %h", now, fs_waddr, fs_wdata);
        if (dut.count_load)
            $fdisplay(out, "C %0d %0d %0d", now + 1, dut.count_frame, dut.count_bytes);

        // store occupancy, fs_room trails by two cycles
        if (fs_we) begin
            if (owner[fs_waddr] != -1 && owner[fs_waddr] != frames_ended) begin
                $fdisplay(out, "X overwrite of word %0d of frame %0d", fs_waddr, owner[fs_waddr]);
                errors = errors + 1;
            end
            if (owner[fs_waddr] == -1)
                free_words = free_words - 1;
            owner[fs_waddr] = frames_ended;
        end
        if (fe_valid) begin
            fe_total = fe_total + 1;
            free_at[frames_ended] = now + (($random(seed) & 32'h7fffffff) % (free_max + 1));
            frames_ended = frames_ended + 1;
        end
        freed_now = 1'b0;
        if (frames_freed < frames_ended && now >= free_at[frames_freed]) begin
            freed_now = 1'b1;
            for (a = 0; a < 1024; a = a + 1)
                if (owner[a] == frames_freed) begin
                    owner[a] = -1;
                    free_words = free_words + 1;
                end
            frames_freed = frames_freed + 1;
        end
        room_lag <= free_words[10:0];
        fs_room  <= room_lag;

        // Release queue of queue_limit frames: a taken descriptor is counted in
        // the next cycle and fs_room is zero from then while the queue is
        // full, as the release queue and the store give it. A take into a full
        // queue would lose the descriptor.
        if (queue_limit != 0) begin
            if (fd_valid && fd_ready && queued >= queue_limit) begin
                $fdisplay(out, "X descriptor of frame %0d taken at %0d with the release queue full",
                          fd_frame_no, now);
                errors = errors + 1;
            end
            if (queued >= queue_limit)
                queue_full_seen = queue_full_seen + 1;
            queued = queued + (fd_valid && fd_ready) - freed_now;
            if (queued >= queue_limit)
                fs_room <= 11'd0;
        end

        // core reset in mid-frame: the store model and frame count start again
        if (reset_count > 0) begin
            rst <= 1'b1;
            reset_count = reset_count - 1;
            for (a = 0; a < 1024; a = a + 1)
                owner[a] = -1;
            free_words   = 1024;
            frames_ended = 0;
            frames_freed = 0;
            queued       = 0;
        end else if (!loading && streaming) begin
            rst <= 1'b0;
        end
        if (rst && rx_ready) begin
            $fdisplay(out, "X receive ready during reset at %0d", now);
            errors = errors + 1;
        end

        // the prefilter table never writes in a lookup cycle
        if (dut.prefilter.pw_write && (dut.prefilter.look0 || dut.prefilter.look1)) begin
            $fdisplay(out, "X table write during a lookup at %0d", now);
            errors = errors + 1;
        end

        // unknown values on control outputs after reset
        if (!rst && ((^{rx_ready, fs_we, fd_valid, fe_valid, hit0_valid, hit1_valid}) === 1'bx)) begin
            $fdisplay(out, "X unknown control output at %0d", now);
            errors = errors + 1;
        end

        if (fe_total == frame_count && word_index >= word_count && streaming) begin
            $fdisplay(out, "S room_stall %0d", room_stall);
            $fdisplay(out, "S fd_stall %0d", fd_stall);
            $fdisplay(out, "S pw_total %0d", pw_total);
            $fdisplay(out, "S pw_busy %0d", pw_busy);
            $fdisplay(out, "S cycles %0d", cycles);
            $fdisplay(out, "S errors %0d", errors);
            if (queue_limit != 0)
                $fdisplay(out, "S queue_full %0d", queue_full_seen);
            $fdisplay(out, "F done");
            $fclose(out);
            $finish;
        end
        if (cycles > 4000000 + 400 * word_count) begin
            $fdisplay(out, "X timeout at %0d, word %0d of %0d, frames %0d of %0d", now,
                      word_index, word_count, frames_ended, frame_count);
            $fclose(out);
            $finish;
        end
    end

endmodule

`default_nettype wire
