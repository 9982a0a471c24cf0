// ---------------------------------------------------------------------------
// tb_frame_store.v : lane read arbiter, port A sharing, room
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_frame_store;

    localparam LANES = 8;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    integer errors = 0;
    integer cycle  = 0;
    always @(posedge clk) cycle <= cycle + 1;

    reg         fs_we = 1'b0;
    reg  [9:0]  fs_waddr = 10'd0;
    reg  [71:0] fs_wdata = 72'd0;
    reg  [9:0]  fs_tail = 10'd0;
    reg         fs_held = 1'b0;
    reg         fs_full = 1'b0;
    reg         ra_req = 1'b0;
    reg  [9:0]  ra_addr = 10'd0;
    reg  [LANES-1:0]    rd_req = {LANES{1'b0}};
    reg  [LANES*10-1:0] rd_addr = {LANES*10{1'b0}};

    wire [10:0] fs_room;
    wire [9:0]  fs_wptr;
    wire        ra_gnt;
    wire [71:0] ra_data;
    wire        ra_dv;
    wire [LANES-1:0] rd_gnt;
    wire [71:0]      rd_data;
    wire [LANES-1:0] rd_dv;

    frame_store #(.LANES (LANES)) dut (
        .clk (clk), .rst (rst),
        .fs_we (fs_we), .fs_waddr (fs_waddr), .fs_wdata (fs_wdata),
        .fs_room (fs_room), .fs_wptr (fs_wptr),
        .fs_tail (fs_tail), .fs_held (fs_held), .fs_full (fs_full),
        .ra_req (ra_req), .ra_addr (ra_addr), .ra_gnt (ra_gnt),
        .ra_data (ra_data), .ra_dv (ra_dv),
        .rd_req (rd_req), .rd_addr (rd_addr), .rd_gnt (rd_gnt),
        .rd_data (rd_data), .rd_dv (rd_dv)
    );

    // ------------------------------------------------------------------
    // mirror of the store
    // ------------------------------------------------------------------
    reg [71:0] mirror [0:1023];

    function [71:0] word_of;
        input integer address;
        input integer round;
        begin
            word_of = {address[7:0], round[15:0], 16'hA5C3 ^ address[15:0],
                       address[15:0] * 16'd37, round[7:0] ^ 8'h5A};
        end
    endfunction

    // ------------------------------------------------------------------
    // expected read data, two cycles after each grant. The grant is
    // registered and answers the requests of the cycle before.
    // ------------------------------------------------------------------
    reg [LANES-1:0]    req_was;
    reg [LANES-1:0]    gnt_was;
    reg [LANES*10-1:0] addr_was;
    reg [71:0] want_b [0:2];
    reg [LANES-1:0] want_lane [0:2];
    reg [71:0] want_a [0:2];
    reg        want_a_valid [0:2];

    integer wait_cycles [0:LANES-1];
    integer grants [0:LANES-1];
    integer i;
    integer n_one;
    integer max_wait = 0;
    integer reads_b = 0;
    integer reads_a = 0;

    initial begin
        for (i = 0; i < 3; i = i + 1) begin
            want_lane[i] = {LANES{1'b0}};
            want_a_valid[i] = 1'b0;
        end
        for (i = 0; i < LANES; i = i + 1) begin
            wait_cycles[i] = 0;
            grants[i] = 0;
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            // one grant at most, only to a request of the cycle before that
            // was not being granted then
            n_one = 0;
            for (i = 0; i < LANES; i = i + 1) begin
                if (rd_gnt[i]) n_one = n_one + 1;
                if (rd_gnt[i] && !(req_was[i] && !gnt_was[i])) begin
                    $display("FAIL %0t: grant to lane %0d without a new request", $time, i);
                    errors = errors + 1;
                end
            end
            if (n_one > 1) begin
                $display("FAIL %0t: %0d grants in one cycle", $time, n_one);
                errors = errors + 1;
            end
            if ((req_was & ~gnt_was) != 0 && n_one == 0) begin
                $display("FAIL %0t: requests without a grant", $time);
                errors = errors + 1;
            end
            if (ra_gnt && fs_we) begin
                $display("FAIL %0t: port A read granted during a write", $time);
                errors = errors + 1;
            end
            if (ra_req && !fs_we && !ra_gnt) begin
                $display("FAIL %0t: port A read refused in an idle cycle", $time);
                errors = errors + 1;
            end

            // data and valid two cycles after the grant
            if (rd_dv !== want_lane[1]) begin
                $display("FAIL %0t: rd_dv %b, expected %b", $time, rd_dv, want_lane[1]);
                errors = errors + 1;
            end else if (rd_dv != 0 && rd_data !== want_b[1]) begin
                $display("FAIL %0t: rd_data %h, expected %h", $time, rd_data, want_b[1]);
                errors = errors + 1;
            end
            if (ra_dv !== want_a_valid[1]) begin
                $display("FAIL %0t: ra_dv %b, expected %b", $time, ra_dv, want_a_valid[1]);
                errors = errors + 1;
            end else if (ra_dv && ra_data !== want_a[1]) begin
                $display("FAIL %0t: ra_data %h, expected %h", $time, ra_data, want_a[1]);
                errors = errors + 1;
            end

            want_lane[1] = want_lane[0];
            want_b[1]    = want_b[0];
            want_lane[0] = rd_gnt;
            want_b[0]    = 72'bx;
            for (i = 0; i < LANES; i = i + 1)
                if (rd_gnt[i]) begin
                    want_b[0] = mirror[addr_was[10*i +: 10]];
                    grants[i] = grants[i] + 1;
                    reads_b = reads_b + 1;
                end
            want_a_valid[1] = want_a_valid[0];
            want_a[1]       = want_a[0];
            want_a_valid[0] = ra_gnt;
            want_a[0]       = ra_gnt ? mirror[ra_addr] : 72'bx;
            if (ra_gnt) reads_a = reads_a + 1;

            // waiting time of a held request: every other lane may be
            // granted first, and the grant comes a cycle after the pick
            for (i = 0; i < LANES; i = i + 1) begin
                if (rd_req[i] && !rd_gnt[i]) begin
                    wait_cycles[i] = wait_cycles[i] + 1;
                    if (wait_cycles[i] > max_wait) max_wait = wait_cycles[i];
                    if (wait_cycles[i] > LANES) begin
                        $display("FAIL %0t: lane %0d waited %0d cycles", $time, i, wait_cycles[i]);
                        errors = errors + 1;
                    end
                end else begin
                    wait_cycles[i] = 0;
                end
            end

            if (fs_we)
                mirror[fs_waddr] = fs_wdata;
        end
        req_was  <= rst ? {LANES{1'b0}} : rd_req;
        gnt_was  <= rst ? {LANES{1'b0}} : rd_gnt;
        addr_was <= rd_addr;
    end

    // ------------------------------------------------------------------
    // lanes: random requests held until granted, reads below word 512
    // ------------------------------------------------------------------
    function [8:0] rand9;
        input dummy;
        reg [31:0] r;
        begin
            r = $random;
            rand9 = r[8:0];
        end
    endfunction

    reg lanes_on = 1'b0;
    reg a_on     = 1'b0;
    reg pulsed   = 1'b0;
    reg [LANES-1:0] eager = {LANES{1'b1}};
    integer l;

    // Held requests stay up until their grant. Pulsed requests last one
    // cycle, even lanes in even cycles and odd lanes in odd ones, as the
    // lanes of a pair raise them, and keep their address for one more.
    always @(posedge clk) begin
        for (l = 0; l < LANES; l = l + 1) begin
            if (!lanes_on) begin
                rd_req[l] <= 1'b0;
            end else if (pulsed) begin
                rd_req[l] <= (cycle[0] != l[0]) && ($random & 1);
                if (!rd_req[l])
                    rd_addr[10*l +: 10] <= {1'b0, rand9(1'b0)};
            end else if (!rd_req[l] || rd_gnt[l]) begin
                rd_req[l] <= eager[l] || (($random & 3) == 0);
                rd_addr[10*l +: 10] <= {1'b0, rand9(1'b0)};
            end
        end
        if (!a_on) begin
            ra_req <= 1'b0;
        end else if (!ra_req || ra_gnt) begin
            ra_req  <= ($random & 1);
            ra_addr <= {1'b0, rand9(1'b0)};
        end
    end

    // ------------------------------------------------------------------
    // room
    // ------------------------------------------------------------------
    task check_room;
        input integer expected;
        begin
            #1;
            if (fs_room !== expected[10:0]) begin
                $display("FAIL %0t: room %0d, expected %0d (wptr %0d tail %0d held %b full %b)",
                         $time, fs_room, expected, fs_wptr, fs_tail, fs_held, fs_full);
                errors = errors + 1;
            end
        end
    endtask

    integer a;
    integer round;

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        check_room(1024);

        // fill the store through port A
        for (a = 0; a < 1024; a = a + 1) begin
            fs_we    <= 1'b1;
            fs_waddr <= a[9:0];
            fs_wdata <= word_of(a, 0);
            @(posedge clk);
        end
        fs_we <= 1'b0;
        @(posedge clk);
        if (fs_wptr !== 10'd0) begin
            $display("FAIL: wptr %0d after 1024 writes", fs_wptr);
            errors = errors + 1;
        end

        // all lanes requesting every cycle: strict rotation
        lanes_on <= 1'b1;
        eager    <= {LANES{1'b1}};
        repeat (400) @(posedge clk);

        // random requests, port A reads and writes above word 511
        eager <= {LANES{1'b0}};
        a_on  <= 1'b1;
        for (round = 1; round < 6000; round = round + 1) begin
            if (($random & 3) == 0) begin
                fs_we    <= 1'b1;
                fs_waddr <= 10'd512 + ({$random} % 512);
                fs_wdata <= word_of(round, round);
            end else begin
                fs_we <= 1'b0;
            end
            @(posedge clk);
        end
        fs_we <= 1'b0;

        // pulsed requests
        pulsed <= 1'b1;
        repeat (2000) @(posedge clk);
        lanes_on <= 1'b0;
        a_on     <= 1'b0;
        repeat (4) @(posedge clk);

        for (l = 0; l < LANES; l = l + 1)
            if (grants[l] < 500) begin
                $display("FAIL: lane %0d granted only %0d times", l, grants[l]);
                errors = errors + 1;
            end

        // room from the write pointer and the release tail
        fs_we <= 1'b1; fs_waddr <= 10'd99; @(posedge clk); fs_we <= 1'b0;
        fs_held <= 1'b0; fs_tail <= 10'd40; @(posedge clk); check_room(1024);
        fs_held <= 1'b1; @(posedge clk); check_room(1024 - 60);
        fs_tail <= 10'd100; @(posedge clk); check_room(1024);
        fs_tail <= 10'd101; @(posedge clk); check_room(1);
        fs_tail <= 10'd900; @(posedge clk); check_room(1024 - 224);
        fs_full <= 1'b1; @(posedge clk); check_room(0);
        fs_full <= 1'b0; fs_held <= 1'b0; @(posedge clk); check_room(1024);

        $display("lane reads %0d, port A reads %0d, longest wait %0d cycles", reads_b, reads_a, max_wait);
        if (errors == 0)
            $display("PASS tb_frame_store");
        else
            $display("FAIL tb_frame_store: %0d errors", errors);
        $finish;
    end

endmodule
