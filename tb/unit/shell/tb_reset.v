// ---------------------------------------------------------------------------
// tb_reset.v : paired reset handshake testbench, one domain at a time
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_reset;

`include "shell_harness.vh"
`include "host_messages.vh"

    reg     traffic;
    reg     host_traffic;
    integer seed;
    integer d;
    integer i;
    integer resets [0:7];
    integer resets_before [0:7];
    integer good_before [0:3];
    integer sent_before [0:3];
    integer violations;
    integer host_reads;
    integer host_checked;
    integer bad_replies;

    initial begin
        traffic      = 1'b0;
        host_traffic = 1'b0;
        seed         = 5;
        violations   = 0;
        host_reads   = 0;
        host_checked = 0;
        bad_replies  = 0;
        for (i = 0; i < 8; i = i + 1)
            resets[i] = 0;
    end

    // ------------------------------------------------------------------
    // reset events per domain: 0 to 3 rx, 4 tx, 5 hram, 6 core, 7 host
    // ------------------------------------------------------------------
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : count_resets
            always @(posedge dut.domain_reset[g])
                resets[g] = resets[g] + 1;
        end
    endgenerate

    // ------------------------------------------------------------------
    // no port accepts a transfer while the logic behind it is in reset
    // ------------------------------------------------------------------
    always @(posedge core_clk) begin
        if (!core_rst) begin
            if (dut.rst_tx && (tx_ready != 4'h0)) begin
                violations = violations + 1;
                $display("%t tx_ready while the tx domain is in reset", $realtime);
            end
            if ((dut.rst_rx & rx_valid) != 4'h0) begin
                violations = violations + 1;
                $display("%t rx_valid while its rx domain is in reset", $realtime);
            end
            if (dut.rst_host && (up_ready || reg_write || reg_read)) begin
                violations = violations + 1;
                $display("%t up_ready or register strobe while the host domain is in reset", $realtime);
            end
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : rx_guard
            always @(posedge phy_rxc[g]) begin
                if (core_rst && dut.rx[g].port.fifo.write_fire) begin
                    violations = violations + 1;
                    $display("%t rx%0d FIFO written while the core is in reset", $realtime, g);
                end
            end
        end
    endgenerate

    always @(posedge dut.clk_tx) begin
        if (core_rst && ((dut.tx[0].port.fifo_valid && dut.tx[0].port.fifo_ready) ||
                         (dut.tx[1].port.fifo_valid && dut.tx[1].port.fifo_ready) ||
                         (dut.tx[2].port.fifo_valid && dut.tx[2].port.fifo_ready) ||
                         (dut.tx[3].port.fifo_valid && dut.tx[3].port.fifo_ready))) begin
            violations = violations + 1;
            $display("%t tx FIFO read while the core is in reset", $realtime);
        end
    end

    // relay drops while the host reset check runs
    integer relay_drops;
    reg     relay_watch;

    initial begin
        relay_drops = 0;
        relay_watch = 1'b0;
    end

    always @(negedge relay_a[0] or negedge relay_b[0])
        if (relay_watch)
            relay_drops = relay_drops + 1;

    // ------------------------------------------------------------------
    // background traffic
    // ------------------------------------------------------------------
    always begin
        if (traffic) phy0.send_pattern(60 + {$random(seed)} % 1459, 0); else #1000;
    end
    always begin
        if (traffic) phy1.send_pattern(60 + {$random(seed)} % 1459, 0); else #1000;
    end
    always begin
        if (traffic) phy2.send_pattern(60 + {$random(seed)} % 1459, 0); else #1000;
    end
    always begin
        if (traffic) phy3.send_pattern(60 + {$random(seed)} % 1459, 0); else #1000;
    end
    always begin
        if (traffic) send0.send(60 + {$random(seed)} % 1459); else #1000;
    end
    always begin
        if (traffic) send1.send(60 + {$random(seed)} % 1459); else #1000;
    end
    always begin
        if (traffic) send2.send(60 + {$random(seed)} % 1459); else #1000;
    end
    always begin
        if (traffic) send3.send(60 + {$random(seed)} % 1459); else #1000;
    end
    always begin
        if (host_traffic) records.send(3, 3); else #1000;
        #(500 + {$random(seed)} % 2000);
    end
    always begin
        if (host_traffic) begin
            host_read(16'h0000);
            host_read(16'h0100);
            host_reads = host_reads + 2;
            #(1000 + {$random(seed)} % 2000);
        end else begin
            #1000;
        end
    end

    // ID reads return ID, variant reads return the register or zero if refused
    always #500 begin
        while (host_checked < replies) begin
            if (reply_addr[host_checked % 1024] == 16'h0000) begin
                if (reply_data[host_checked % 1024] != 32'h44595231)
                    bad_replies = bad_replies + 1;
            end else if (reply_data[host_checked % 1024] != 32'hA5000040 &&
                         reply_data[host_checked % 1024] != 32'h0) begin
                bad_replies = bad_replies + 1;
            end
            host_checked = host_checked + 1;
        end
    end

    // ------------------------------------------------------------------
    // checks
    // ------------------------------------------------------------------
    task snapshot;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                resets_before[k] = resets[k];
            good_before[0] = check0.good;
            good_before[1] = check1.good;
            good_before[2] = check2.good;
            good_before[3] = check3.good;
            sent_before[0] = sink0.frames;
            sent_before[1] = sink1.frames;
            sent_before[2] = sink2.frames;
            sent_before[3] = sink3.frames;
        end
    endtask

    task expect_only_reset;
        input integer domain;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                if (k != domain)
                    expect(resets[k] == resets_before[k], "no other domain was reset");
            expect(resets[domain] == resets_before[domain] + 1, "the domain was reset once");
        end
    endtask

    task expect_progress;
        begin
            expect(check0.good > good_before[0] && check1.good > good_before[1] &&
                   check2.good > good_before[2] && check3.good > good_before[3], "every port receives");
            expect(sink0.frames > sent_before[0] && sink1.frames > sent_before[1] &&
                   sink2.frames > sent_before[2] && sink3.frames > sent_before[3], "every port transmits");
        end
    endtask

    task expect_clean;
        begin
            expect(check0.mismatches + check1.mismatches + check2.mismatches + check3.mismatches == 0,
                   "no corrupted receive frame");
            expect(sink0.bad_frames + sink1.bad_frames + sink2.bad_frames + sink3.bad_frames == 0,
                   "no corrupted transmit frame");
            expect(violations == 0, "no transfer into a domain in reset");
            expect(framing_errors == 0 && bad_replies == 0, "host messages intact");
        end
    endtask

    // ------------------------------------------------------------------
    // sequence
    // ------------------------------------------------------------------
    initial begin
        $timeformat(-6, 3, " us", 12);
        wait_up;
        traffic      = 1'b1;
        host_traffic = 1'b1;
        #60000;

        // each domain reset alone in mid-traffic
        for (d = 0; d < 7; d = d + 1) begin
            snapshot;
            $display("%t hold reset of domain %0d", $realtime, d);
            hold[d] = 1'b1;
            #8000;
            hold[d] = 1'b0;
            // first cycle after the reset ends
            if (d < 4) begin
                @(negedge rx_down[d]);
                expect(!rx_valid[d], "nothing offered in the first cycle after an rx reset");
            end else if (d == 4) begin
                @(negedge tx_down[0]);
                expect(tx_ready[0] || !tx_valid[0], "tx port takes a word at once");
            end else if (d == 6) begin
                @(negedge core_rst);
                @(posedge core_clk);
                if (tx_ready != 4'h0 || rx_valid != 4'h0 || up_ready)
                    $display("%t first core cycle: tx_ready %b rx_valid %b up_ready %b", $realtime, tx_ready, rx_valid, up_ready);
                expect(tx_ready == 4'h0 && rx_valid == 4'h0 && !up_ready, "ports closed in the first core cycle");
            end
            wait (dut.resets.up[d]);
            #60000;
            expect_only_reset(d);
            expect_progress;
            expect_clean;
        end

        // host reset with the link quiet, then a read in its first cycle
        host_traffic = 1'b0;
        #30000;
        snapshot;
        $display("%t hold reset of the host domain", $realtime);
        hold[7] = 1'b1;
        #8000;
        i = replies;
        host_read(16'h0000);
        hold[7] = 1'b0;
        wait (!dut.rst_host);
        wait_replies(i + 1);
        expect(reply_data[i % 1024] == 32'h44595231, "read queued across the host reset");
        expect_only_reset(7);
        host_traffic = 1'b1;
        #60000;
        expect_progress;
        expect_clean;

        // ------------------------------------------------------------------
        // a stopped PHY clock and a stopped host clock do not hold the core
        // ------------------------------------------------------------------
        phy2.running = 1'b0;
        #15000;
        expect(rx_down[2], "port 2 down while its clock is stopped");
        snapshot;
        hold[6] = 1'b1;
        #8000;
        hold[6] = 1'b0;
        #20000;
        expect(!core_rst, "core leaves reset with the rx2 clock stopped");
        expect(check0.good > good_before[0] && check1.good > good_before[1] &&
               check3.good > good_before[3], "other ports receive");

        host_traffic = 1'b0;
        #30000;
        bridge.running = 1'b0;
        #15000;
        expect(dut.rst_host, "host domain held in reset while its clock is stopped");
        snapshot;
        hold[6] = 1'b1;
        #8000;
        hold[6] = 1'b0;
        #20000;
        expect(!core_rst, "core leaves reset with the host clock stopped");
        expect(check0.good > good_before[0], "port 0 receives without a host clock");

        phy2.running   = 1'b1;
        bridge.running = 1'b1;
        wait (!rx_down[2] && !dut.rst_host);
        host_traffic = 1'b1;
        snapshot;
        #60000;
        expect_progress;
        expect_clean;

        // ------------------------------------------------------------------
        // relays follow the watchdog, PLL lock and segment faults
        // ------------------------------------------------------------------
        host_write(16'h0010, 32'd2500);
        host_write(16'h000C, 32'd0);
        #3000;
        expect(relay_a == 2'b11 && relay_b == 2'b11, "relays energized after a kick");
        seg_fault = 2'b10;
        #1000;
        expect(relay_a == 2'b11 && relay_b == 2'b00, "segment B fault drops its relays only");
        seg_fault = 2'b00;
        #150000;
        expect(relay_a == 2'b00 && relay_b == 2'b00, "watchdog timeout drops the relays");
        host_write(16'h000C, 32'd0);
        #3000;
        expect(relay_a == 2'b11, "kick energizes again");
        dut.clocks.pll_b.lost_lock = 1'b1;
        #200;
        expect(relay_a == 2'b00 && relay_b == 2'b00, "lost lock drops the relays at once");
        dut.clocks.pll_b.lost_lock = 1'b0;
        #40000;
        host_write(16'h0010, 32'd0);

        // host reset of a healthy device with its watchdog off after an expiry
        host_write(16'h0010, 32'd2500);
        #150000;
        expect(relay_a == 2'b00, "watchdog expired");
        host_write(16'h0010, 32'd0);
        #3000;
        expect(relay_a == 2'b11 && relay_b == 2'b11, "watchdog off energizes again");
        relay_watch = 1'b1;
        hold[7] = 1'b1;
        #8000;
        hold[7] = 1'b0;
        wait (dut.resets.up[7]);
        #20000;
        expect(relay_a == 2'b11 && relay_b == 2'b11 && relay_drops == 0,
               "host reset keeps the relays");
        expect(dut.timeout_ref == 32'd25000000, "host reset restores the timeout");
        host_write(16'h0010, 32'd0);

        traffic      = 1'b0;
        host_traffic = 1'b0;
        #40000;
        $display("%t rx good %0d %0d %0d %0d, errors %0d %0d %0d %0d", $realtime,
                 check0.good, check1.good, check2.good, check3.good,
                 check0.errors, check1.errors, check2.errors, check3.errors);
        $display("%t tx good %0d %0d %0d %0d, cut %0d %0d %0d %0d, replies %0d, records %0d", $realtime,
                 sink0.frames, sink1.frames, sink2.frames, sink3.frames,
                 sink0.cut_frames, sink1.cut_frames, sink2.cut_frames, sink3.cut_frames, replies, records_seen);
        expect_clean;
        finish;
    end

    initial begin
        #5000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
