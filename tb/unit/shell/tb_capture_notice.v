// ---------------------------------------------------------------------------
// tb_capture_notice.v : capture messages cut by a hram domain notice
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

// Testbench processes use blocking assignments and computed delays on purpose.
/* verilator lint_off BLKSEQ */

module tb_capture_notice;

    // ========================================================================
    // Clocks, resets and pair flags
    // ========================================================================
    reg core_clk = 1'b0;
    reg hram_clk = 1'b0;
    reg host_clk = 1'b0;

    always #5.556 core_clk = ~core_clk;
    always #5.000 hram_clk = ~hram_clk;
    always #8.333 host_clk = ~host_clk;

    reg core_rst = 1'b1;
    reg hram_rst = 1'b1;
    reg host_rst = 1'b1;
    reg hram_down = 1'b1, hram_clear = 1'b1;
    reg core_down = 1'b1, core_clear = 1'b1;
    reg host_down = 1'b1, host_clear = 1'b1;

    // ========================================================================
    // Design
    // ========================================================================
    reg  [15:0] drain_data = 16'h0;
    reg         drain_valid = 1'b0;
    reg         drain_commit = 1'b0;
    wire        drain_ready;
    wire        capture_valid;
    wire [7:0]  capture_byte;
    wire        capture_last;
    reg         capture_ready = 1'b0;
    wire        core_quiet;
    wire        host_quiet;

    // verilator lint_off PINCONNECTEMPTY
    capture_port port (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .hram_down       (hram_down),
        .hram_clear      (hram_clear),
        .core_quiet      (core_quiet),
        .cap_data        (64'h0),
        .cap_valid       (1'b0),
        .cap_last        (1'b0),
        .cap_ready       (),
        .frame_taken     (),
        .frame_refused   (),
        .hram_clk        (hram_clk),
        .hram_rst        (hram_rst),
        .core_down       (core_down),
        .core_clear      (core_clear),
        .host_down       (host_down),
        .host_clear      (host_clear),
        .hram_core_quiet (),
        .hram_host_quiet (),
        .stop_capture    (),
        .stop_drain      (),
        .frame_valid     (),
        .frame_data      (),
        .frame_last      (),
        .frame_ready     (1'b0),
        .drain_valid     (drain_valid),
        .drain_data      (drain_data),
        .drain_commit    (drain_commit),
        .drain_ready     (drain_ready),
        .host_clk        (host_clk),
        .host_rst        (host_rst),
        .host_quiet      (host_quiet),
        .capture_valid   (capture_valid),
        .capture_byte    (capture_byte),
        .capture_last    (capture_last),
        .capture_ready   (capture_ready),
        .message_sent    ()
    );
    // verilator lint_on PINCONNECTEMPTY

`define NOTICE_VALID capture_valid
`define NOTICE_BYTE  capture_byte
`define NOTICE_LAST  capture_last
`define NOTICE_READY capture_ready
`define NOTICE_DEPTH 8192
`include "notice_host.vh"

    // ========================================================================
    // Drain side, one record per commit
    // ========================================================================
    function [7:0] frame_byte;
        input integer number;
        input integer index;
        begin
            frame_byte = 8'h80 | ((number * 37 + index * 11) & 8'h7F);
        end
    endfunction

    function [63:0] header_of;
        input integer number;
        input integer length;
        begin
            header_of = {number[1:0], 3'b000, length[10:0], number[15:0], 32'h5A000000 + number};
        end
    endfunction

    task drain_word;
        input [15:0] data;
        input        commit;
        begin
            #1.111;
            drain_valid  = 1'b1;
            drain_data   = data;
            drain_commit = commit;
            @(posedge hram_clk);
            while (!drain_ready)
                @(posedge hram_clk);
            #1.111;
            drain_valid  = 1'b0;
            drain_commit = 1'b0;
        end
    endtask

    // header words least significant first, then two frame bytes a word
    task drain_record;
        input integer number;
        input integer length;
        reg   [63:0]  header;
        integer       words;
        integer       i;
        begin
            header = header_of(number, length);
            words  = 4 * ((length + 7) / 8);
            for (i = 0; i < 4; i = i + 1)
                drain_word(header[16*i +: 16], 1'b0);
            for (i = 0; i < words; i = i + 1)
                drain_word({frame_byte(number, 2 * i + 1), frame_byte(number, 2 * i)},
                           i == words - 1);
        end
    endtask

    // ========================================================================
    // Message checks
    // ========================================================================
    function integer message_bytes;
        input integer length;
        begin
            message_bytes = 9 + 8 * ((length + 7) / 8);
        end
    endfunction

    // zeroed: frame bytes expected as zero from this index on
    task check_message;
        input integer start;
        input integer number;
        input integer length;
        input integer zeroed;
        input [8*24-1:0] name;
        reg   [63:0]  header;
        integer       total;
        integer       i;
        integer       wrong_header;
        integer       wrong_body;
        integer       wrong_last;
        reg   [7:0]   expected;
        begin
            header = header_of(number, length);
            total  = message_bytes(length);
            wrong_header = 0;
            wrong_body   = 0;
            wrong_last   = 0;
            if (seen < start + total) begin
                failures = failures + 1;
                $display("%t FAIL %0s: host link stopped after %0d of %0d bytes of the message",
                         $realtime, name, seen - start, total);
            end else begin
                for (i = 0; i < 8; i = i + 1)
                    if (seen_byte[start + 1 + i] != header[63 - 8 * i -: 8])
                        wrong_header = wrong_header + 1;
                for (i = 0; i < total - 9; i = i + 1) begin
                    expected = (i >= zeroed) ? 8'h00 : frame_byte(number, i);
                    if (i < length || i >= zeroed)
                        if (seen_byte[start + 9 + i] != expected)
                            wrong_body = wrong_body + 1;
                end
                for (i = 0; i < total; i = i + 1)
                    if (seen_last[start + i] != (i == total - 1))
                        wrong_last = wrong_last + 1;
                if (seen_byte[start] != 8'h43 || wrong_header != 0 || wrong_body != 0 ||
                        wrong_last != 0) begin
                    failures = failures + 1;
                    $display("%t FAIL %0s: type 0x%02h, %0d header, %0d frame and %0d capture_last bytes wrong",
                             $realtime, name, seen_byte[start], wrong_header, wrong_body, wrong_last);
                end
            end
        end
    endtask

    // ========================================================================
    // hram domain reset, as the sequencer drives it
    // ========================================================================
    // Flags and resets change 1.111 ns away from every clock edge, so that
    // no change races a clock in the simulator.
    task hram_reset;
        begin
            #1.111 hram_down = 1'b1;
            #200;
            wait (core_quiet && host_quiet);
            #1.111 hram_rst = 1'b1;
            #200 hram_clear = 1'b1;
            #2000;
            @(posedge hram_clk);
            #1.111 hram_rst = 1'b0;
            #100 hram_down = 1'b0;
            hram_clear = 1'b0;
            #500;
        end
    endtask

    // every domain reset at once, so that each case starts from empty crossings
    task restart;
        begin
            allow = 0;
            #200;
            #1.111;
            {core_rst, hram_rst, host_rst} = 3'b111;
            {hram_down, hram_clear, core_down, core_clear, host_down, host_clear} = 6'h3F;
            #200;
            {core_rst, hram_rst, host_rst} = 3'b000;
            #100;
            {hram_down, hram_clear, core_down, core_clear, host_down, host_clear} = 6'd0;
            #500;
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================
    // A message whose header was read is stopped after taken bytes (1 is
    // the type byte alone), the hram domain is reset, and then the host
    // takes the rest. The header must follow with 8 x ceil(L/8) zero bytes
    // and the next message must come whole.
    integer number = 0;
    integer start;

    task cut_before_body;
        input integer taken;
        input integer length;
        begin
            start = seen;
            allow = taken;
            drain_record(number, length);
            wait_bytes(start + taken, 5000);
            wait (capture_valid);
            #200;
            expect(seen == start + taken, "host stopped inside the message");

            hram_reset;
            allow = -1;
            wait_bytes(start + message_bytes(length), 20000);
            if (taken == 0)
                check_message(start, number, length, 0, "notice in TYPE");
            else
                check_message(start, number, length, 0, "notice in HEADER");
            number = number + 1;

            start = seen;
            drain_record(number, 70);
            wait_bytes(start + message_bytes(70), 20000);
            check_message(start, number, 70, 1 << 20, "next message");
            number = number + 1;
            restart;
        end
    endtask

    integer taken;

    initial begin
        $timeformat(-6, 3, " us", 12);
        restart;

        // plain message
        start = seen;
        allow = -1;
        drain_record(number, 61);
        wait_bytes(start + message_bytes(61), 20000);
        check_message(start, number, 61, 1 << 20, "plain message");
        number = number + 1;
        restart;

        // notice in BODY, the host stopped after 20 frame bytes
        start = seen;
        allow = 29;
        drain_record(number, 64);
        wait_bytes(start + 29, 5000);
        wait (capture_valid);
        #200;
        hram_reset;
        allow = -1;
        wait_bytes(start + message_bytes(64), 20000);
        check_message(start, number, 64, 20, "notice in BODY");
        number = number + 1;
        restart;

        // notice in TYPE and after each header byte
        for (taken = 0; taken <= 8; taken = taken + 1) begin
            $display("%t case: hram notice after %0d bytes of the message", $realtime, taken);
            cut_before_body(taken, 61 + taken);
            if (seen > 6000) begin
                $display("%t host byte log full", $realtime);
                taken = 9;
            end
        end

        if (failures == 0)
            $display("PASS");
        else
            $display("FAILED with %0d failures", failures);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
