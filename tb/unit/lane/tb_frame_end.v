// ---------------------------------------------------------------------------
// tb_frame_end.v : frame-end table against a model, eight lanes
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_frame_end;

    localparam CYCLES = 40000;
    localparam FRAMES = 4096;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg [31:0] seed;
    integer    errors;
    integer    cycle = 0;

    // -----------------------------------------------------------------------
    // Table
    // -----------------------------------------------------------------------

    reg  [3:0]   fe_valid;
    reg  [63:0]  fe_frame_no;
    reg  [43:0]  fe_len;
    reg  [3:0]   fe_err;
    wire [63:0]  fe_count;
    reg  [7:0]   fq_req;
    reg  [15:0]  fq_port;
    reg  [127:0] fq_frame;
    wire [7:0]   fq_ack;
    wire [10:0]  fq_len;
    wire         fq_err;
    wire         fq_open;

    lane_frame_end table_under_test (
        .clk (clk), .rst (rst),
        .fe_valid (fe_valid), .fe_frame_no (fe_frame_no), .fe_len (fe_len), .fe_err (fe_err),
        .fe_count (fe_count),
        .fq_req (fq_req), .fq_port (fq_port), .fq_frame (fq_frame),
        .fq_ack (fq_ack), .fq_len (fq_len), .fq_err (fq_err), .fq_open (fq_open)
    );

    // -----------------------------------------------------------------------
    // Frame ends, in order per port, 8 to 71 cycles apart
    // -----------------------------------------------------------------------

    reg  [10:0] model_len [0:4*FRAMES-1];
    reg         model_err [0:4*FRAMES-1];
    integer     ended   [0:3];
    integer     end_at  [0:3];
    integer     end_gap [0:3];
    integer     p;

    always @(posedge clk) begin
        fe_valid <= 4'd0;
        if (rst) begin
            for (p = 0; p < 4; p = p + 1) begin
                ended[p]   = 0;
                end_at[p]  = -100;
                end_gap[p] = 8 + p;
            end
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                // written with the count, within five cycles of the pulse
                if (fe_count[16*p +: 16] > ended[p] || fe_count[16*p +: 16] + 1 < ended[p] ||
                        (fe_count[16*p +: 16] != ended[p] && cycle >= end_at[p] + 6)) begin
                    $display("FAIL: cycle %0d port %0d count %0d, %0d frames ended, the last in cycle %0d",
                             cycle, p, fe_count[16*p +: 16], ended[p], end_at[p]);
                    errors = errors + 1;
                end

                end_gap[p] = end_gap[p] - 1;
                if (end_gap[p] == 0 && ended[p] < FRAMES) begin
                    model_len[p*FRAMES + ended[p]] = $random(seed);
                    model_err[p*FRAMES + ended[p]] = ($random(seed) & 7) == 0;
                    fe_valid[p]             <= 1'b1;
                    fe_frame_no[16*p +: 16] <= ended[p];
                    fe_len[11*p +: 11]      <= model_len[p*FRAMES + ended[p]];
                    fe_err[p]               <= model_err[p*FRAMES + ended[p]];
                    ended[p]   = ended[p] + 1;
                    end_at[p]  = cycle + 1;
                    end_gap[p] = 8 + ($random(seed) & 63);
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Lanes: one lookup each, held until its acknowledge
    // -----------------------------------------------------------------------

    integer lane_port  [0:7];
    integer lane_frame [0:7];
    integer lane_ask   [0:7];
    integer lane_count [0:7];
    integer lane_wait  [0:7];
    integer l;
    integer kind;
    integer count;
    integer age;
    integer waiting;
    integer most_waiting;
    reg     together;

    integer n_asked;
    integer n_open;
    integer n_ended;
    integer n_frame_err;
    integer n_reused;
    integer latency_max;

    // answer expected from the counts at the ask (cycle before the request)
    // and at the acknowledge
    task check_answer;
        input integer lane;
        integer index;
        integer at_ack;
        begin
            index  = lane_port[lane] * FRAMES + lane_frame[lane];
            at_ack = fe_count[16*lane_port[lane] +: 16];
            age    = cycle - lane_ask[lane];
            if (age < 4 || age > 11) begin
                $display("FAIL: cycle %0d lane %0d answered %0d cycles after its request",
                         cycle, lane, age);
                errors = errors + 1;
            end
            if (age > latency_max)
                latency_max = age;
            if (fq_open) begin
                n_open = n_open + 1;
                if (lane_frame[lane] < lane_count[lane]) begin
                    $display("FAIL: cycle %0d lane %0d port %0d frame %0d open, %0d frames ended at the request",
                             cycle, lane, lane_port[lane], lane_frame[lane], lane_count[lane]);
                    errors = errors + 1;
                end
            end else if (lane_frame[lane] >= at_ack) begin
                $display("FAIL: cycle %0d lane %0d port %0d frame %0d answered, %0d frames ended at the answer",
                         cycle, lane, lane_port[lane], lane_frame[lane], at_ack);
                errors = errors + 1;
            end else if (at_ack - lane_frame[lane] <= 256) begin
                n_ended = n_ended + 1;
                if (model_err[index])
                    n_frame_err = n_frame_err + 1;
                if (fq_err !== model_err[index] || fq_len !== model_len[index]) begin
                    $display("FAIL: cycle %0d lane %0d port %0d frame %0d answered length %0d error %0d, expected %0d %0d",
                             cycle, lane, lane_port[lane], lane_frame[lane], fq_len, fq_err,
                             model_len[index], model_err[index]);
                    errors = errors + 1;
                end
            end else if (lane_count[lane] - lane_frame[lane] > 256) begin
                n_reused = n_reused + 1;
                if (fq_err !== 1'b1) begin
                    $display("FAIL: cycle %0d lane %0d port %0d frame %0d, %0d frames behind, answered without error",
                             cycle, lane, lane_port[lane], lane_frame[lane],
                             lane_count[lane] - lane_frame[lane]);
                    errors = errors + 1;
                end
            end else if (fq_err !== 1'b1 &&
                         (fq_err !== model_err[index] || fq_len !== model_len[index])) begin
                $display("FAIL: cycle %0d lane %0d port %0d frame %0d reused during the lookup, answered length %0d",
                         cycle, lane, lane_port[lane], lane_frame[lane], fq_len);
                errors = errors + 1;
            end
        end
    endtask

    // A new lookup: a frame not ended yet, ended within the last 256, ended
    // longer ago, or at the edge of the 256
    task ask;
        input integer lane;
        begin
            lane_port[lane] = $random(seed) & 3;
            count = fe_count[16*lane_port[lane] +: 16];
            kind  = ($unsigned($random(seed)) % 10);
            if (kind >= 3 && kind <= 6 && count > 0)
                lane_frame[lane] = count - 1 - ($unsigned($random(seed)) % (count < 256 ? count : 256));
            else if (kind >= 7 && kind <= 8 && count > 257)
                lane_frame[lane] = count - 257 - ($unsigned($random(seed)) % (count - 257));
            else if (kind == 9 && count >= 257)
                lane_frame[lane] = count - 256 - ($random(seed) & 1);
            else
                lane_frame[lane] = count + ($random(seed) & 3);
            lane_count[lane] = count;
            lane_ask[lane]   = cycle + 1;
            n_asked = n_asked + 1;
            fq_req[lane]               <= 1'b1;
            fq_port[2*lane +: 2]       <= lane_port[lane];
            fq_frame[16*lane +: 16]    <= lane_frame[lane];
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            fq_req <= 8'd0;
            for (l = 0; l < 8; l = l + 1)
                lane_wait[l] = l;
        end else begin
            if ((fq_ack & (fq_ack - 8'd1)) != 8'd0 || ^fq_ack === 1'bx) begin
                $display("FAIL: cycle %0d acknowledge %b", cycle, fq_ack);
                errors = errors + 1;
            end

            // every 400 cycles the idle lanes wait and then ask in one cycle
            together = (cycle % 400) >= 380;
            waiting  = 0;
            for (l = 0; l < 8; l = l + 1) begin
                if (fq_req[l] && fq_ack[l]) begin
                    check_answer(l);
                    fq_req[l]    <= 1'b0;
                    lane_wait[l] = $random(seed) & 3;
                end else if (fq_ack[l]) begin
                    $display("FAIL: cycle %0d lane %0d answered without a request", cycle, l);
                    errors = errors + 1;
                end else if (fq_req[l]) begin
                    waiting = waiting + 1;
                    if (cycle - lane_ask[l] > 11) begin
                        $display("FAIL: cycle %0d lane %0d not answered since cycle %0d", cycle, l,
                                 lane_ask[l]);
                        errors = errors + 1;
                        fq_req[l] <= 1'b0;
                    end
                end else if (cycle < CYCLES - 100 && !together) begin
                    if (lane_wait[l] > 0 && cycle % 400 != 0)
                        lane_wait[l] = lane_wait[l] - 1;
                    else
                        ask(l);
                end
            end
            if (waiting > most_waiting)
                most_waiting = waiting;
        end
    end

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        errors = 0; n_asked = 0; n_open = 0; n_ended = 0; n_frame_err = 0; n_reused = 0;
        latency_max = 0; most_waiting = 0;
        fe_frame_no = 64'd0; fe_len = 44'd0; fe_err = 4'd0;
        fq_port = 16'd0; fq_frame = 128'd0;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        while (cycle < CYCLES)
            @(posedge clk);
        if (fq_req != 8'd0) begin
            $display("FAIL: lookups still open at the end (%b)", fq_req);
            errors = errors + 1;
        end
        $display("tb_frame_end: %0d lookups, %0d open, %0d ended (%0d with an error), %0d reused, up to %0d waiting, answered within %0d cycles",
                 n_asked, n_open, n_ended, n_frame_err, n_reused, most_waiting, latency_max);
        if (n_open == 0 || n_ended == 0 || n_frame_err == 0 || n_reused == 0 || most_waiting < 8) begin
            $display("FAIL: a kind of lookup was not seen");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS");
        $finish;
    end

    always @(posedge clk)
        cycle <= rst ? 0 : cycle + 1;

endmodule
