// ---------------------------------------------------------------------------
// tb_alert.v : alert collector records, loss and order
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_alert;

    localparam LANES = 8;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    integer errors = 0;

    reg  [LANES-1:0]    al_valid = {LANES{1'b0}};
    wire [LANES-1:0]    al_ready;
    reg  [LANES*2-1:0]  al_port = 0;
    reg  [LANES*16-1:0] al_frame_no = 0;
    reg  [LANES*9-1:0]  al_rule = 0;
    reg  [LANES*11-1:0] al_pos = 0;
    reg  [LANES-1:0]    al_drop = 0;
    reg  [LANES*32-1:0] al_ts = 0;
    reg  [3:0]          ev_valid = 4'd0;
    wire [3:0]          ev_ready;
    reg  [75:0]         ev_data = 76'd0;
    wire [15:0]         look_frame_no;
    reg  [3:0]          look_late = 4'd0;
    wire [3:0]          mark_valid;
    wire [15:0]         mark_frame_no;
    wire [31:0]         up_data;
    wire                up_valid;
    wire                up_last;
    reg                 up_ready = 1'b1;
    wire [3:0]          alert_inc;
    wire                lost_inc;

    // Late for odd frame numbers of even ports and even frame numbers of odd
    // ports, registered as the release queues answer the lookup.
    always @(posedge clk)
        look_late <= {4{look_frame_no[0]}} ^ 4'b1010;

    alert_collector #(.INLINE (1), .LANES (LANES)) dut (
        .clk (clk), .rst (rst),
        .al_valid (al_valid), .al_ready (al_ready), .al_port (al_port),
        .al_frame_no (al_frame_no), .al_rule (al_rule), .al_pos (al_pos),
        .al_drop (al_drop), .al_ts (al_ts),
        .ev_valid (ev_valid), .ev_ready (ev_ready), .ev_data (ev_data),
        .look_frame_no (look_frame_no), .look_late (look_late),
        .mark_valid (mark_valid), .mark_frame_no (mark_frame_no),
        .ab_valid (1'b0), .ab_port (2'd0), .ab_frame_no (16'd0),
        .horizon_seen (4'd0), .horizon_last (64'd0),
        .up_data (up_data), .up_valid (up_valid), .up_last (up_last), .up_ready (up_ready),
        .alert_inc (alert_inc), .lost_inc (lost_inc)
    );

    // ------------------------------------------------------------------
    // sources: alert n of lane l carries frame n, rule 32 l + n mod 32
    // ------------------------------------------------------------------
    integer seq [0:LANES+3];
    integer taken [0:LANES+3];
    integer produce = 1;
    integer l;

    initial for (l = 0; l < LANES + 4; l = l + 1) begin seq[l] = 0; taken[l] = 0; end

    always @(posedge clk) begin
        for (l = 0; l < LANES; l = l + 1) begin
            if (al_valid[l] && al_ready[l]) begin
                taken[l] = taken[l] + 1;
                seq[l]   = seq[l] + 1;
            end
            if ((!al_valid[l] || al_ready[l]) && !rst) begin
                al_valid[l] <= (produce != 0) && (($random & 3) == 0);
                al_port[2*l +: 2]      <= l % 4;
                al_frame_no[16*l +: 16] <= seq[l];
                al_rule[9*l +: 9]      <= 32 * l + seq[l] % 32;
                al_pos[11*l +: 11]     <= seq[l] * 7;
                al_drop[l]             <= seq[l] % 3 == 0;
                al_ts[32*l +: 32]      <= {l[7:0], 8'd0, seq[l][15:0]};
            end
        end
        for (l = 0; l < 4; l = l + 1) begin
            if (ev_valid[l] && ev_ready[l]) begin
                taken[LANES + l] = taken[LANES + l] + 1;
                seq[LANES + l]   = seq[LANES + l] + 1;
            end
            if ((!ev_valid[l] || ev_ready[l]) && !rst) begin
                ev_valid[l] <= (produce != 0) && (($random & 15) == 0);
                ev_data[19*l + 16 +: 3] <= 3'd1 + seq[LANES + l] % 4;
                ev_data[19*l +: 16]     <= seq[LANES + l][15:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // record checker
    // ------------------------------------------------------------------
    integer words = 0;
    reg [31:0] w0;
    reg [31:0] w1;
    integer seen [0:LANES+3];
    integer lost_seen = 0;
    integer lost_records = 0;
    integer records = 0;
    integer counted [0:3];
    integer marks [0:3];
    integer src;
    integer n;

    initial for (l = 0; l < LANES + 4; l = l + 1) seen[l] = 0;
    initial for (l = 0; l < 4; l = l + 1) begin counted[l] = 0; marks[l] = 0; end

    always @(posedge clk) begin
        if (lost_inc) lost_seen = lost_seen + 1;
        for (l = 0; l < 4; l = l + 1) begin
            if (alert_inc[l]) counted[l] = counted[l] + 1;
            if (mark_valid[l]) marks[l] = marks[l] + 1;
        end

        if (up_valid && up_ready) begin
            if (words == 0) w0 = up_data;
            if (words == 1) w1 = up_data;
            words = words + 1;
            if (words == 1 && up_data[31:24] != 8'h41 && up_data[31:24] != 8'h46) begin
                $display("FAIL %0t: record type %h", $time, up_data[31:24]);
                errors = errors + 1;
            end
            if (up_last) begin
                records = records + 1;
                if (words != w0[23:16]) begin
                    $display("FAIL %0t: record of %0d words says %0d", $time, words, w0[23:16]);
                    errors = errors + 1;
                end
                if (w0[31:24] == 8'h41) begin
                    src = up_data[31:24];
                    n   = up_data[15:0];
                    if (w1[31:16] != n || w0[8:0] != 32 * src + n % 32 || w1[10:0] != ((n * 7) & 11'h7FF) ||
                        w0[15:14] != src % 4 || w0[13] != (n % 3 == 0) ||
                        w0[12] != (n[0] ^ (src % 2))) begin
                        $display("FAIL %0t: alert record %h %h %h", $time, w0, w1, up_data);
                        errors = errors + 1;
                    end
                end else begin
                    src = LANES + w0[15:14];
                    n   = w1[31:16];
                    if (w0[3:0] != 1 + n % 4 || w1[15:0] != 0 || w0[13:4] != 0) begin
                        $display("FAIL %0t: event record %h %h", $time, w0, w1);
                        errors = errors + 1;
                    end
                end
                if (n < seen[src]) begin
                    $display("FAIL %0t: source %0d record %0d after %0d", $time, src, n, seen[src]);
                    errors = errors + 1;
                end
                lost_records = lost_records + (n - seen[src]);
                seen[src] = n + 1;
                words = 0;
            end
        end
    end

    integer phase;

    // FIFO fill, which must reach the last record's room and never pass 512
    integer fill;
    integer fill_max = 0;

    always @(posedge clk) begin
        fill = dut.fifo.stored + dut.fifo.out_valid;
        if (fill > fill_max)
            fill_max = fill;
        if (fill > 512) begin
            $display("FAIL %0t: FIFO holds %0d words", $time, fill);
            errors = errors + 1;
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // host keeps up
        repeat (3000) @(posedge clk);

        // host stalls: the FIFO fills and records are lost
        up_ready <= 1'b0;
        repeat (4000) @(posedge clk);
        up_ready <= 1'b1;
        repeat (2000) @(posedge clk);

        // slow host
        for (phase = 0; phase < 3000; phase = phase + 1) begin
            up_ready <= ($random & 7) == 0;
            @(posedge clk);
        end
        produce  = 0;
        up_ready <= 1'b1;
        repeat (3000) @(posedge clk);

        for (l = 0; l < LANES + 4; l = l + 1)
            lost_records = lost_records + (taken[l] - seen[l]);
        if (lost_records != lost_seen) begin
            $display("FAIL: %0d records missing, %0d counted lost", lost_records, lost_seen);
            errors = errors + 1;
        end
        if (fill_max < 510) begin
            $display("FAIL: the stall filled the FIFO to %0d words only", fill_max);
            errors = errors + 1;
        end
        if (lost_seen == 0) begin
            $display("FAIL: the stall lost no record");
            errors = errors + 1;
        end
        for (l = 0; l < 4; l = l + 1)
            if (counted[l] != taken[l] + taken[l + 4] || marks[l] != counted[l]) begin
                $display("FAIL: port %0d counted %0d alerts, marked %0d, taken %0d",
                         l, counted[l], marks[l], taken[l] + taken[l + 4]);
                errors = errors + 1;
            end

        $display("records %0d, lost %0d, FIFO filled to %0d", records, lost_seen, fill_max);
        if (errors == 0)
            $display("PASS tb_alert");
        else
            $display("FAIL tb_alert: %0d errors", errors);
        $finish;
    end

endmodule
