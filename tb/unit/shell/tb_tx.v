// ---------------------------------------------------------------------------
// tb_tx.v : transmit MAC testbench, padding, FCS and gap
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_tx;

`include "shell_harness.vh"

    integer checked;
    integer payload_errors;
    integer gaps_12;
    integer gaps_11;
    integer gaps_other;
    integer i;

    // payload check of every frame seen on port 0
    always @(sink0.frame_done) begin
        if (!sink0.seen_error && sink0.length >= 72)
            check_payload;
    end

    task check_payload;
        integer sequence;
        integer length;
        integer k;
        reg     ok;
        begin
            ok       = 1'b1;
            sequence = {sink0.frame[9], sink0.frame[10]};
            length   = {sink0.frame[11], sink0.frame[12]};
            if (sink0.frame[8] != 8'h80)
                ok = 1'b0;
            for (k = 5; k < length; k = k + 1)
                if (sink0.frame[8 + k] != ((sequence * 5 + k * 11) & 8'hFF))
                    ok = 1'b0;
            for (k = length; k < 60; k = k + 1)
                if (sink0.frame[8 + k] != 8'h00)
                    ok = 1'b0;
            if (sink0.length != 8 + ((length < 60) ? 60 : length) + 4)
                ok = 1'b0;
            checked = checked + 1;
            if (!ok) begin
                payload_errors = payload_errors + 1;
                $display("%t payload error in frame %0d, length %0d", $realtime, sequence, length);
            end
            if (checked > 1) begin
                if (sink0.last_gap == 12)
                    gaps_12 = gaps_12 + 1;
                else if (sink0.last_gap == 11)
                    gaps_11 = gaps_11 + 1;
                else if (sink0.last_gap < 11)
                    gaps_other = gaps_other + 1;
            end
        end
    endtask

    initial begin
        $timeformat(-6, 3, " us", 12);
        checked        = 0;
        payload_errors = 0;
        gaps_12        = 0;
        gaps_11        = 0;
        gaps_other     = 0;
        wait_up;

        // ------------------------------------------------------------------
        // padding, odd lengths and the longest frame
        // ------------------------------------------------------------------
        send0.send(20);
        send0.send(59);
        send0.send(60);
        send0.send(61);
        send0.send(1518);
        #20000;
        expect(checked == 5 && payload_errors == 0, "five frames with correct payload");
        expect(sink0.bad_frames == 0 && sink0.cut_frames == 0, "FCS and preamble correct");

        // ------------------------------------------------------------------
        // back to back frames keep a 12-byte gap
        // ------------------------------------------------------------------
        gaps_12 = 0;
        checked = 0;
        for (i = 0; i < 8; i = i + 1)
            send0.send(400 + 97 * i);
        #20000;
        $display("%t gaps without backlog: %0d of 12, %0d of 11, %0d shorter", $realtime, gaps_12, gaps_11, gaps_other);
        expect(gaps_12 >= 6 && gaps_11 == 0, "12-byte gap without backlog");
        expect(gaps_other == 0, "no gap below 11 bytes");
        expect(sink0.min_gap == 12, "shortest gap 12 bytes without backlog");

        // ------------------------------------------------------------------
        // with backlog the gap is 11 bytes
        // ------------------------------------------------------------------
        tx_backlog[0] = 1'b1;
        #1000;
        gaps_11 = 0;
        gaps_12 = 0;
        checked = 0;
        for (i = 0; i < 8; i = i + 1)
            send0.send(1000 + 61 * i);
        #20000;
        $display("%t gaps with backlog: %0d of 12, %0d of 11, %0d shorter", $realtime, gaps_12, gaps_11, gaps_other);
        expect(gaps_11 >= 6 && gaps_12 == 0, "11-byte gap with backlog");
        expect(gaps_other == 0, "no gap below 11 bytes");
        tx_backlog[0] = 1'b0;
        expect(sink0.min_gap == 11, "shortest gap 11 bytes");

        // ------------------------------------------------------------------
        // a frame over 1,518 bytes is dropped, the next one is sent
        // ------------------------------------------------------------------
        i = sink0.frames;
        send0.send(1600);
        send0.send(100);
        #20000;
        expect(sink0.frames == i + 1, "oversize frame dropped, next frame sent");
        expect(payload_errors == 0 && sink0.bad_frames == 0, "clean after oversize frame");

        // ------------------------------------------------------------------
        // all four ports at once
        // ------------------------------------------------------------------
        fork
            send1.send(300);
            send2.send(301);
            send3.send(302);
        join
        #5000;
        expect(sink1.frames == 1 && sink2.frames == 1 && sink3.frames == 1, "ports 1 to 3 send");
        expect(sink1.bad_frames + sink2.bad_frames + sink3.bad_frames == 0, "ports 1 to 3 clean");

        finish;
    end

    initial begin
        #2000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
