// ---------------------------------------------------------------------------
// tb_rx.v : receive MAC and clock-crossing FIFO testbench
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_rx;

`include "shell_harness.vh"

    integer good;
    integer errors;
    integer other;
    integer overflows;
    integer runts;
    integer oversizes;
    integer bad_frames;
    reg     room_at_end;
    real    stopped_at;
    real    down_at;

    function [31:0] counter;
        input integer index;
        begin
            counter = dut.shell_regs.counter[index];
        end
    endfunction

    initial begin
        $timeformat(-6, 3, " us", 12);
        wait_up;

        // ------------------------------------------------------------------
        // good frames: minimum, odd, typical and maximum length
        // ------------------------------------------------------------------
        phy0.send_pattern(60, 0);
        phy0.send_pattern(61, 0);
        phy0.send_pattern(101, 0);
        phy0.send_pattern(1514, 0);
        phy0.send_pattern(1518, 0);
        repeat (200) @(posedge core_clk);
        expect(check0.good == 5, "five good frames");
        expect(check0.errors == 0 && check0.mismatches == 0, "no errors on good frames");
        expect(check0.last_length == 1518, "longest frame length");

        // ------------------------------------------------------------------
        // bad FCS, PHY error, runt and oversize frames end with rx_err
        // ------------------------------------------------------------------
        phy0.send_pattern(100, 1);
        phy0.send_pattern(100, 2);
        phy0.send_pattern(59, 0);
        phy0.fill(3);
        phy0.send_raw(3);
        phy0.send_pattern(1519, 0);
        phy0.send_pattern(62, 0);
        repeat (200) @(posedge core_clk);
        expect(check0.errors == 5, "five error frames");
        expect(check0.good == 6, "good frame after the errors");
        expect(check0.mismatches == 0, "no mismatch");
        expect(counter(3) == 2, "bad FCS counter");
        expect(counter(1) == 2, "runt counter");
        expect(counter(2) == 1, "oversize counter");
        expect(counter(0) == 0, "overflow counter still zero");

        // ------------------------------------------------------------------
        // overflow: the core stops reading for three long frames
        // ------------------------------------------------------------------
        check0.stall_percent = 100;
        good   = check0.good;
        errors = check0.errors;
        phy0.send_pattern(1500, 0);
        phy0.send_pattern(1500, 0);
        phy0.send_pattern(1500, 0);
        check0.stall_percent = 20;
        // room is seen again about 0.1 us after the core resumes, so the
        // waiting terminator is written before the next frame starts
        phy0.idle(24);
        phy0.send_pattern(300, 0);
        repeat (2000) @(posedge core_clk);
        expect(check0.good == good + 2, "first and last frame survive the overflow");
        expect(check0.errors == errors + 1, "cut frame ends with an error");
        expect(counter(0) == 2, "overflow counter counts cut and dropped frames");
        expect(check0.mismatches == 0, "no mismatch after overflow");

        // ------------------------------------------------------------------
        // overflow with room again at the frame end
        // ------------------------------------------------------------------
        // The core reads again as soon as the FIFO overflows, so the cut frame
        // ends while the FIFO can take its terminator.
        check0.stall_percent = 100;
        good        = check0.good;
        errors      = check0.errors;
        overflows   = counter(0);
        runts       = counter(1);
        oversizes   = counter(2);
        bad_frames  = counter(3);
        room_at_end = 1'b0;
        fork
            begin
                phy0.send_pattern(1500, 0);
                phy0.send_pattern(1500, 0);
            end
            begin
                wait (dut.rx[0].port.mac.overflow);
                check0.stall_percent = 20;
                @(posedge dut.rx[0].port.mac.clk);
                while (dut.rx[0].port.mac.state != 3'd2 || dut.rx[0].port.mac.rx_dv)
                    @(posedge dut.rx[0].port.mac.clk);
                room_at_end = dut.rx[0].port.mac.word_ready && dut.rx[0].port.mac.overflow;
            end
        join
        phy0.send_pattern(300, 0);
        repeat (2000) @(posedge core_clk);
        expect(room_at_end, "FIFO overflowed in the frame and had room at its end");
        expect(check0.errors == errors + 1, "frame cut by the overflow ends with an error");
        expect(check0.good == good + 2, "frames before and after the cut frame survive");
        expect(check0.last_length == 300, "frame after the cut frame received");
        expect(check0.mismatches == 0, "no mismatch around the cut frame");
        expect(counter(0) == overflows + 1, "cut frame counted once as overflow");
        expect(counter(1) == runts, "cut frame not counted as runt");
        expect(counter(2) == oversizes, "cut frame not counted as oversize");
        expect(counter(3) == bad_frames, "cut frame not counted as bad FCS");

        // ------------------------------------------------------------------
        // core reads slower than the port writes, FIFO nearly full
        // ------------------------------------------------------------------
        // Words are taken and refused in turn over several frames, so a word
        // that the MAC saw taken but that never reached the FIFO shows up as a
        // mismatch in a frame that is not cut.
        check0.stall_percent = 100;
        good      = check0.good;
        errors    = check0.errors;
        overflows = counter(0);
        fork
            repeat (8) phy0.send_pattern(1500, 0);
            begin
                wait (dut.rx[0].port.fifo.used >= 11'd1000);
                check0.stall_percent = 45;
            end
        join
        check0.stall_percent = 20;
        repeat (4000) @(posedge core_clk);
        $display("%t near full: %0d whole, %0d cut, %0d counted as overflow", $realtime,
                 check0.good - good, check0.errors - errors, counter(0) - overflows);
        expect(check0.mismatches == 0, "no mismatch with the FIFO nearly full");
        expect(counter(0) > overflows + 1, "the FIFO overflowed more than once");
        expect(check0.good - good + counter(0) - overflows == 8, "every frame whole or counted as overflow");
        expect(check0.errors - errors <= counter(0) - overflows, "only overflowed frames end with an error");

        // ------------------------------------------------------------------
        // clock of port 0 stops in a frame, port 1 keeps receiving
        // ------------------------------------------------------------------
        good   = check0.good;
        errors = check0.errors;
        other  = check1.good;
        fork
            phy0.send_pattern(1200, 0);
            begin
                #4000;
                phy0.running = 1'b0;
                stopped_at = $realtime;
                wait (rx_down[0]);
                down_at = $realtime;
            end
            begin
                phy1.send_pattern(500, 0);
                phy1.send_pattern(500, 0);
                phy1.send_pattern(500, 0);
                phy1.send_pattern(500, 0);
                #20000;
                phy0.running = 1'b1;
            end
        join
        $display("%t port 0 down %0.2f us after its clock stopped", $realtime, (down_at - stopped_at) / 1000.0);
        expect(down_at - stopped_at < 10000.0, "stopped clock seen within 10 us");
        expect(check0.errors == errors + 1, "frame cut by the stop ends with an error");
        expect(check1.good == other + 4, "port 1 unaffected");
        expect(check1.mismatches == 0 && check1.errors == 0, "port 1 clean");
        wait (!rx_down[0]);
        phy0.send_pattern(80, 0);
        phy0.send_pattern(81, 0);
        repeat (200) @(posedge core_clk);
        expect(check0.good == good + 2, "first frames after the restart");
        expect(check0.mismatches == 0, "no mismatch after the restart");
        expect(check2.errors + check3.errors + check2.mismatches + check3.mismatches == 0, "ports 2 and 3 quiet");

        finish;
    end

    initial begin
        #3000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
