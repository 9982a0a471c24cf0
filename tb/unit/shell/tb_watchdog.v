// ---------------------------------------------------------------------------
// tb_watchdog.v : watchdog restart by a host domain reset
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_watchdog;

`include "shell_harness.vh"
`include "host_messages.vh"

    // Reference cycles counted from the kick before the host domain goes down, and the
    // most that may be counted 2 us (50 cycles) after its reset is released. The timeout
    // crossing starts its transfer only after that release.
    localparam integer COUNTED_BEFORE = 400;
    localparam integer COUNT_AFTER    = 60;

    integer count_before;
    integer count_after;

    task host_down_and_back;
        input by_clock;
        begin
            count_before = dut.supervision.count;
            if (by_clock) begin
                bridge.running = 1'b0;
                #20000;
                expect(dut.rst_host, "host domain in reset while CLKOUT is stopped");
                bridge.running = 1'b1;
            end else begin
                hold[7] = 1'b1;
                #20000;
                hold[7] = 1'b0;
            end
            @(negedge dut.rst_host);
            #2000;
            count_after = dut.supervision.count;
            $display("%t watchdog count %0d before the host reset, %0d 2 us after it",
                     $realtime, count_before, count_after);
            expect(dut.timeout_ref == 32'd25000000, "WDOG_TIMEOUT restored to its reset value");
            expect(count_after <= COUNT_AFTER, "watchdog count restarted by the host reset");
            expect(relay_a == 2'b11 && relay_b == 2'b11, "relays energized");
        end
    endtask

    // ------------------------------------------------------------------
    // sequence
    // ------------------------------------------------------------------
    initial begin
        $timeformat(-6, 3, " us", 12);
        wait_up;
        #5000;
        expect(dut.timeout_ref == 32'd25000000, "WDOG_TIMEOUT at its reset value");

        // kick with the reset value in place, then CLKOUT stopped for 20 us
        host_write(16'h000C, 32'd0);
        #20000;
        expect(dut.supervision.count >= COUNTED_BEFORE, "watchdog counts from the kick");
        host_down_and_back(1'b1);

        // the same by the host domain's hold
        host_write(16'h000C, 32'd0);
        #20000;
        expect(dut.supervision.count >= COUNTED_BEFORE, "watchdog counts from the kick");
        host_down_and_back(1'b0);

        // WDOG_TIMEOUT 0 before the reset, so the restored value differs
        host_write(16'h0010, 32'd0);
        #3000;
        expect(dut.timeout_ref == 32'd0, "watchdog off");
        host_down_and_back(1'b1);

        expect(framing_errors == 0, "host messages intact");
        finish;
    end

    initial begin
        #1000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
