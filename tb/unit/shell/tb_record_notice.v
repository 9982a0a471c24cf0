// ---------------------------------------------------------------------------
// tb_record_notice.v : record messages cut by a core domain notice
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

// Testbench processes use blocking assignments and computed delays on purpose.
/* verilator lint_off BLKSEQ */

module tb_record_notice;

    // ========================================================================
    // Clocks, resets and pair flags
    // ========================================================================
    reg core_clk = 1'b0;
    reg host_clk = 1'b0;

    always #5.556 core_clk = ~core_clk;
    always #8.333 host_clk = ~host_clk;

    reg core_rst = 1'b1;
    reg host_rst = 1'b1;
    reg core_down = 1'b1, core_clear = 1'b1;
    reg host_down = 1'b1;

    // ========================================================================
    // Design
    // ========================================================================
    wire [31:0] up_data;
    wire        up_valid;
    wire        up_last;
    wire        up_ready;
    wire        core_quiet;
    wire        host_quiet;
    wire        record_valid;
    wire [7:0]  record_byte;
    wire        record_last;
    reg         record_ready = 1'b0;

    record_source records (
        .clk   (core_clk),
        .rst   (core_rst),
        .data  (up_data),
        .valid (up_valid),
        .last  (up_last),
        .ready (up_ready)
    );

    record_port port (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .host_down    (host_down),
        .core_quiet   (core_quiet),
        .up_data      (up_data),
        .up_valid     (up_valid),
        .up_last      (up_last),
        .up_ready     (up_ready),
        .host_clk     (host_clk),
        .host_rst     (host_rst),
        .core_down    (core_down),
        .core_clear   (core_clear),
        .host_quiet   (host_quiet),
        .record_valid (record_valid),
        .record_byte  (record_byte),
        .record_last  (record_last),
        .record_ready (record_ready)
    );

`define NOTICE_VALID record_valid
`define NOTICE_BYTE  record_byte
`define NOTICE_LAST  record_last
`define NOTICE_READY record_ready
`define NOTICE_DEPTH 4096
`include "notice_host.vh"

    // ========================================================================
    // Message check
    // ========================================================================
    // Words of record k as record_source sends them: {0x46, n, k}, then
    // k * 0x01010101 + index. Bytes from index zeroed on must be zero.
    function [31:0] record_word;
        input integer number;
        input integer words;
        input integer index;
        begin
            record_word = (index == 0) ? {8'h46, words[7:0], number[15:0]}
                                       : number * 32'h01010101 + index;
        end
    endfunction

    task check_message;
        input integer start;
        input integer number;
        input integer words;
        input integer zeroed;
        input [8*32-1:0] name;
        integer       total;
        integer       i;
        integer       wrong_body;
        integer       wrong_last;
        reg   [31:0]  word;
        reg   [7:0]   expected;
        begin
            total      = 1 + 4 * words;
            wrong_body = 0;
            wrong_last = 0;
            if (seen < start + total) begin
                failures = failures + 1;
                $display("%t FAIL %0s: host link stopped after %0d of %0d bytes of the message",
                         $realtime, name, seen - start, total);
            end else begin
                for (i = 0; i < 4 * words; i = i + 1) begin
                    word     = record_word(number, words, i / 4);
                    expected = (i >= zeroed) ? 8'h00 : word[31 - 8 * (i % 4) -: 8];
                    if (seen_byte[start + 1 + i] != expected)
                        wrong_body = wrong_body + 1;
                end
                for (i = 0; i < total; i = i + 1)
                    if (seen_last[start + i] != (i == total - 1))
                        wrong_last = wrong_last + 1;
                if (seen_byte[start] != 8'h55 || seen_byte[start + 2] != words ||
                        wrong_body != 0 || wrong_last != 0) begin
                    failures = failures + 1;
                    $display("%t FAIL %0s: type 0x%02h, count %0d of %0d, %0d record and %0d record_last bytes wrong",
                             $realtime, name, seen_byte[start], seen_byte[start + 2], words,
                             wrong_body, wrong_last);
                end
            end
        end
    endtask

    // ========================================================================
    // Domain resets, as the sequencer drives them
    // ========================================================================
    // Flags and resets change 1.111 ns away from every clock edge, so that
    // no change races a clock in the simulator. The core's clear reaches
    // the record FIFO's read side asynchronously.
    task core_reset;
        begin
            #1.111 core_down = 1'b1;
            #200;
            wait (host_quiet);
            #1.111 core_rst = 1'b1;
            #200 core_clear = 1'b1;
            #2000;
            @(posedge core_clk);
            #1.111 core_rst = 1'b0;
            #100 core_down = 1'b0;
            core_clear = 1'b0;
            #500;
        end
    endtask

    task restart;
        begin
            allow = 0;
            #200;
            #1.111;
            {core_rst, host_rst, core_down, core_clear, host_down} = 5'h1F;
            #200;
            {core_rst, host_rst} = 2'b00;
            #100;
            {core_down, core_clear, host_down} = 3'b000;
            #500;
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================
    // A record of three words is stopped after taken bytes (1 is the type
    // byte alone) and the core domain is reset. The first word must come
    // as read, count included, then eight zero bytes, and the next record
    // must come whole.
    integer start;

    task cut_record;
        input integer taken;
        input [8*32-1:0] name;
        integer number;
        begin
            start  = seen;
            allow  = taken;
            number = records.sent;
            records.send(3, 3);
            wait_bytes(start + taken, 5000);
            wait (record_valid);
            #200;
            expect(seen == start + taken, "host stopped inside the message");

            core_reset;
            allow = -1;
            wait_bytes(start + 13, 20000);
            check_message(start, number, 3, (taken > 4) ? taken - 1 : 4, name);

            start  = seen;
            number = records.sent;
            records.send(4, 4);
            wait_bytes(start + 17, 20000);
            check_message(start, number, 4, 1 << 20, "next record");
            restart;
        end
    endtask

    initial begin
        $timeformat(-6, 3, " us", 12);
        restart;

        // record numbers with both low bytes set, so that no byte of a
        // first word is zero by chance
        records.sent = 32'h0101;

        // plain record
        start = seen;
        allow = -1;
        records.send(3, 3);
        wait_bytes(start + 13, 20000);
        check_message(start, 32'h0101, 3, 1 << 20, "plain record");
        restart;

        // notice while each byte of the first word is due, then in the
        // second word, which the present padding already covers
        cut_record(1, "notice before word 0 byte 3");
        cut_record(2, "notice before the count byte");
        cut_record(3, "notice before word 0 byte 1");
        cut_record(4, "notice before word 0 byte 0");
        cut_record(6, "notice in word 1");

        if (failures == 0)
            $display("PASS");
        else
            $display("FAILED with %0d failures", failures);
        $finish;
    end

    initial begin
        #1000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
