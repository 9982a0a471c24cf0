// ---------------------------------------------------------------------------
// tb_host.v : host bridge testbench, registers, bursts and records
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_host;

`include "shell_harness.vh"
`include "host_messages.vh"

    integer i;
    integer base;
    integer contention;

    initial contention = 0;

    // FPGA and bridge never drive the data bus together
    always @(posedge host_clk) begin
        if (dut.host_d_drive && !host_oe_n)
            contention = contention + 1;
    end

    initial begin
        $timeformat(-6, 3, " us", 12);
        wait_up;
        bridge.stall_percent = 30;

        // ------------------------------------------------------------------
        // shell registers
        // ------------------------------------------------------------------
        host_read(16'h0000);
        host_read(16'h0004);
        host_write(16'h0010, 32'h00001234);
        host_read(16'h0010);
        host_write(16'h0000, 32'hFFFFFFFF);
        host_read(16'h0000);
        host_read(16'h0090);
        wait_replies(5);
        expect(reply_addr[0] == 16'h0000 && reply_data[0] == 32'h44595231, "ID reads DYR1");
        expect(reply_data[1] == 32'h00000001, "IMAGE reads inline");
        expect(reply_addr[2] == 16'h0010 && reply_data[2] == 32'h00001234, "WDOG_TIMEOUT written");
        expect(reply_data[3] == 32'h44595231, "ID is read-only");
        expect(reply_data[4] == 32'h0, "unused shell address reads zero");
        #2000;
        expect(dut.timeout_ref == 32'h00001234, "timeout reaches the reference domain");

        // ------------------------------------------------------------------
        // variant registers with bus latency
        // ------------------------------------------------------------------
        base = responder.log_count;
        host_write(16'h0100, 32'hDEADBEEF);
        host_write(16'h0104, 32'h01234567);
        host_read(16'h0100);
        host_read(16'h0104);
        host_read(16'h0108);
        wait_replies(8);
        expect(responder.log_count == base + 2, "two variant writes");
        expect(responder.log_addr[base] == 16'h0100 && responder.log_data[base] == 32'hDEADBEEF, "first write at the core");
        expect(reply_addr[5] == 16'h0100 && reply_data[5] == 32'hDEADBEEF, "variant read back");
        expect(reply_data[6] == 32'h01234567, "second read back");
        expect(reply_data[7] == 32'hA5000042, "untouched variant register");
        expect(responder.overlaps == 0, "one access at a time on the core bus");

        // ------------------------------------------------------------------
        // burst writes to one address
        // ------------------------------------------------------------------
        base = responder.log_count;
        bridge.put(8'h42);
        bridge.put(8'h01);
        bridge.put(8'h18);
        bridge.put(8'h00);
        bridge.put(8'h06);
        for (i = 0; i < 6; i = i + 1) begin
            bridge.put(8'h10 + i);
            bridge.put(8'h20);
            bridge.put(8'h30);
            bridge.put(8'h40 + i);
        end
        bridge.put(8'h42);
        bridge.put(8'h00);
        bridge.put(8'h0C);
        bridge.put(8'h00);
        bridge.put(8'h00);
        host_read(16'h0118);
        wait_replies(9);
        expect(responder.log_count == base + 6, "six burst writes");
        for (i = 0; i < 6; i = i + 1)
            expect(responder.log_addr[base + i] == 16'h0118 &&
                   responder.log_data[base + i] == {8'h10 + i[7:0], 16'h2030, 8'h40 + i[7:0]}, "burst word in order");
        expect(reply_data[8] == 32'h15203045, "last burst word read back");

        // ------------------------------------------------------------------
        // unknown type bytes are counted and skipped
        // ------------------------------------------------------------------
        bridge.put(8'h99);
        bridge.put(8'h00);
        host_read(16'h0014);
        wait_replies(10);
        expect(reply_data[9] == 32'h00000002, "HOST_ERRORS counts two bad type bytes");

        // ------------------------------------------------------------------
        // records and read replies share the link without interleaving
        // ------------------------------------------------------------------
        fork
            begin
                for (i = 0; i < 20; i = i + 1)
                    records.send(2 + i % 4, 2 + i % 4);
            end
            begin
                for (i = 0; i < 20; i = i + 1)
                    host_read(16'h0000);
            end
        join
        wait_replies(30);
        #20000;
        expect(records.sent == 20 && records_seen == 20, "twenty records delivered");
        for (i = 0; i < 20; i = i + 1)
            expect(record_words[record_start[i]][31:16] == {8'h46, 8'd2 + i[7:0] % 8'd4} &&
                   record_words[record_start[i]][15:0] == i[15:0], "record header in order");
        for (i = 10; i < 30; i = i + 1)
            expect(reply_data[i] == 32'h44595231, "reply between records");
        expect(framing_errors == 0, "host framing kept");

        // ------------------------------------------------------------------
        // a record whose length disagrees with its first word is dropped
        // ------------------------------------------------------------------
        records.send(3, 2);
        records.send(2, 2);
        #20000;
        expect(records_seen == 21, "bad record dropped, good one delivered");

        // ------------------------------------------------------------------
        // counters over the host link, bad FCS on port 2
        // ------------------------------------------------------------------
        phy2.send_pattern(100, 1);
        phy2.send_pattern(100, 1);
        #2000;
        host_read(16'h004C);
        host_read(16'h002C);
        wait_replies(32);
        expect(reply_data[30] == 32'd2, "port 2 bad FCS counter");
        expect(reply_data[31] == 32'd0, "port 0 bad FCS counter");

        // ------------------------------------------------------------------
        // variant access while the core is in reset is refused
        // ------------------------------------------------------------------
        hold[6] = 1'b1;
        wait (core_rst);
        host_read(16'h0100);
        host_read(16'h0014);
        wait_replies(34);
        expect(reply_data[32] == 32'h0, "refused read returns zero");
        expect(reply_data[33] == 32'h00010002, "refused access counted");
        hold[6] = 1'b0;
        wait (!core_rst);
        host_read(16'h0100);
        wait_replies(35);
        expect(reply_data[34] == 32'hDEADBEEF, "variant access after the core reset");

        expect(contention == 0, "no bus contention");
        finish;
    end

    initial begin
        #3000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
