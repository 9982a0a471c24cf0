// ---------------------------------------------------------------------------
// tb_hram.v : capture path against the HyperRAM device model
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

// Testbench processes use blocking assignments and computed delays on purpose.
/* verilator lint_off BLKSEQ */

module tb_hram #(
    parameter T_CKD = 3000,
    parameter FIXED = 1
);

    // ========================================================================
    // Clocks
    // ========================================================================
    reg core_clk = 1'b0;
    reg hram_clk = 1'b0;
    reg hram_clk_90 = 1'b0;
    reg host_clk = 1'b0;

    always #5556 core_clk = ~core_clk;
    always #8333 host_clk = ~host_clk;
    always #5000 hram_clk = ~hram_clk;
    initial begin
        #2500;
        forever #5000 hram_clk_90 = ~hram_clk_90;
    end

    // ========================================================================
    // Resets and pair flags, driven as the reset sequencer does
    // ========================================================================
    reg core_rst = 1'b1;
    reg hram_rst = 1'b1;
    reg host_rst = 1'b1;
    reg hram_down = 1'b1, hram_clear = 1'b1;
    reg core_down = 1'b1, core_clear = 1'b1;
    reg host_down = 1'b1, host_clear = 1'b1;
    reg [4:0] ring_log2 = 5'd20;

    // ========================================================================
    // Design
    // ========================================================================
    reg  [63:0] cap_data = 64'h0;
    reg         cap_valid = 1'b0;
    reg         cap_last = 1'b0;
    wire        cap_ready;
    wire        frame_taken;
    wire        frame_refused;
    wire        core_quiet;
    wire        hram_core_quiet;
    wire        hram_host_quiet;
    wire        host_quiet;
    wire        stop_capture;
    wire        stop_drain;
    wire        frame_valid;
    wire [63:0] frame_data;
    wire        frame_last;
    wire        frame_ready;
    wire        drain_valid;
    wire [15:0] drain_data;
    wire        drain_commit;
    wire        drain_ready;
    wire        capture_valid;
    wire [7:0]  capture_byte;
    wire        capture_last;
    reg         capture_ready = 1'b0;
    wire        message_sent;

    capture_port port (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .hram_down       (hram_down),
        .hram_clear      (hram_clear),
        .core_quiet      (core_quiet),
        .cap_data        (cap_data),
        .cap_valid       (cap_valid),
        .cap_last        (cap_last),
        .cap_ready       (cap_ready),
        .frame_taken     (frame_taken),
        .frame_refused   (frame_refused),
        .hram_clk        (hram_clk),
        .hram_rst        (hram_rst),
        .core_down       (core_down),
        .core_clear      (core_clear),
        .host_down       (host_down),
        .host_clear      (host_clear),
        .hram_core_quiet (hram_core_quiet),
        .hram_host_quiet (hram_host_quiet),
        .stop_capture    (stop_capture),
        .stop_drain      (stop_drain),
        .frame_valid     (frame_valid),
        .frame_data      (frame_data),
        .frame_last      (frame_last),
        .frame_ready     (frame_ready),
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
        .message_sent    (message_sent)
    );

    wire        cmd_valid;
    wire        cmd_write;
    wire [21:0] cmd_address;
    wire [7:0]  cmd_count;
    wire        cmd_ready;
    wire [15:0] write_data;
    wire        write_take;
    wire        read_valid;
    wire [15:0] read_data;
    wire        done;
    wire        timed_out;
    wire        dropped;
    wire [63:0] dropped_header;
    wire        frame_error;

    capture_dma dma (
        .clk            (hram_clk),
        .rst            (hram_rst),
        .ring_log2      (ring_log2),
        .cap_valid      (frame_valid),
        .cap_data       (frame_data),
        .cap_last       (frame_last),
        .cap_ready      (frame_ready),
        .stop_capture   (stop_capture),
        .drain_valid    (drain_valid),
        .drain_data     (drain_data),
        .drain_commit   (drain_commit),
        .drain_ready    (drain_ready),
        .stop_drain     (stop_drain),
        .cmd_valid      (cmd_valid),
        .cmd_write      (cmd_write),
        .cmd_address    (cmd_address),
        .cmd_count      (cmd_count),
        .cmd_ready      (cmd_ready),
        .write_data     (write_data),
        .write_take     (write_take),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .done           (done),
        .dropped        (dropped),
        .dropped_header (dropped_header),
        .frame_error    (frame_error)
    );

    wire       phy_cs_n, phy_reset_n, phy_ck_enable, phy_dq_drive, phy_rwds_drive;
    wire [7:0] phy_dq_rise, phy_dq_fall, phy_dq_in_rise, phy_dq_in_fall;
    wire       phy_rwds_rise, phy_rwds_fall, phy_rwds_in_rise, phy_rwds_in_fall;

    hram_controller controller (
        .clk              (hram_clk),
        .rst              (hram_rst),
        .cmd_valid        (cmd_valid),
        .cmd_write        (cmd_write),
        .cmd_address      (cmd_address),
        .cmd_count        (cmd_count),
        .cmd_ready        (cmd_ready),
        .write_data       (write_data),
        .write_take       (write_take),
        .read_valid       (read_valid),
        .read_data        (read_data),
        .done             (done),
        .timed_out        (timed_out),
        .phy_cs_n         (phy_cs_n),
        .phy_reset_n      (phy_reset_n),
        .phy_ck_enable    (phy_ck_enable),
        .phy_dq_drive     (phy_dq_drive),
        .phy_dq_rise      (phy_dq_rise),
        .phy_dq_fall      (phy_dq_fall),
        .phy_rwds_drive   (phy_rwds_drive),
        .phy_rwds_rise    (phy_rwds_rise),
        .phy_rwds_fall    (phy_rwds_fall),
        .phy_dq_in_rise   (phy_dq_in_rise),
        .phy_dq_in_fall   (phy_dq_in_fall),
        .phy_rwds_in_rise (phy_rwds_in_rise),
        .phy_rwds_in_fall (phy_rwds_in_fall)
    );

    wire       hram_ck, hram_ck_n, hram_cs_n, hram_rst_n;
    wire       hram_rwds;
    wire [7:0] hram_dq;

    hram_phy phy (
        .clk          (hram_clk),
        .clk_90       (hram_clk_90),
        .rst          (hram_rst),
        .cs_n         (phy_cs_n),
        .reset_n      (phy_reset_n),
        .ck_enable    (phy_ck_enable),
        .dq_drive     (phy_dq_drive),
        .dq_rise      (phy_dq_rise),
        .dq_fall      (phy_dq_fall),
        .rwds_drive   (phy_rwds_drive),
        .rwds_rise    (phy_rwds_rise),
        .rwds_fall    (phy_rwds_fall),
        .dq_in_rise   (phy_dq_in_rise),
        .dq_in_fall   (phy_dq_in_fall),
        .rwds_in_rise (phy_rwds_in_rise),
        .rwds_in_fall (phy_rwds_in_fall),
        .hram_ck      (hram_ck),
        .hram_ck_n    (hram_ck_n),
        .hram_cs_n    (hram_cs_n),
        .hram_rwds    (hram_rwds),
        .hram_dq      (hram_dq),
        .hram_rst_n   (hram_rst_n)
    );

    pulldown (hram_rwds);
    pulldown (hram_dq[0]);
    pulldown (hram_dq[1]);
    pulldown (hram_dq[2]);
    pulldown (hram_dq[3]);
    pulldown (hram_dq[4]);
    pulldown (hram_dq[5]);
    pulldown (hram_dq[6]);
    pulldown (hram_dq[7]);

    wire [31:0] model_errors;
    wire [31:0] model_writes;
    wire [31:0] model_reads;

    hyperram_model #(
        .T_CKD (T_CKD),
        .FIXED (FIXED)
    ) device (
        .ck     (hram_ck),
        .ck_n   (hram_ck_n),
        .cs_n   (hram_cs_n),
        .rwds   (hram_rwds),
        .dq     (hram_dq),
        .rst_n  (hram_rst_n),
        .errors (model_errors),
        .writes (model_writes),
        .reads  (model_reads)
    );

    // ========================================================================
    // Bookkeeping per offered frame: 0 offered, 1 refused, 2 dropped,
    // 3 received, 4 may be lost by a reset
    // ========================================================================
    localparam FRAMES = 1024;

    reg  [1:0]  fate_port [0:FRAMES-1];
    reg  [10:0] fate_length [0:FRAMES-1];
    integer     fate [0:FRAMES-1];
    integer     offered;
    integer     refused;
    integer     drops;
    integer     received;
    integer     sent_count;
    integer     errors;
    integer     last_received;
    integer     stall_percent;
    integer     i;

    function [7:0] frame_byte;
        input integer number;
        input integer index;
        begin
            frame_byte = (number * 37 + index * 11 + (index >> 7)) & 8'hFF;
        end
    endfunction

    task fail;
        input [8*80-1:0] text;
        begin
            $display("%t FAIL %0s", $time, text);
            errors = errors + 1;
        end
    endtask

    // ------------------------------------------------------------------
    // core side stimulus
    // ------------------------------------------------------------------
    integer seed;
    integer gap_percent;

    task offer;
        input integer length;
        integer words;
        integer w;
        integer k;
        reg [63:0] value;
        begin
            fate_port[offered] = offered[1:0];
            fate_length[offered] = length;
            fate[offered] = 0;
            words = (length + 7) / 8;
            for (w = -1; w < words; w = w + 1) begin
                while (($random(seed) & 32'h7FFFFFFF) % 100 < gap_percent) begin
                    cap_valid <= 1'b0;
                    @(posedge core_clk);
                end
                if (w < 0)
                    value = {offered[1:0], 3'd0, length[10:0], offered[15:0], 32'h5A000000 + offered};
                else
                    for (k = 0; k < 8; k = k + 1)
                        value[8*k +: 8] = (8 * w + k < length) ? frame_byte(offered, 8 * w + k) : 8'h00;
                cap_data  <= value;
                cap_valid <= 1'b1;
                cap_last  <= (w == words - 1);
                @(posedge core_clk);
                while (!cap_ready)
                    @(posedge core_clk);
            end
            cap_valid <= 1'b0;
            cap_last  <= 1'b0;
            offered = offered + 1;
        end
    endtask

    // refusals and drops name their frame
    always @(posedge core_clk) begin
        if (frame_refused) begin
            refused = refused + 1;
            // a cut frame is the one being offered
            fate[offered] = 1;
        end
    end

    always @(posedge hram_clk) begin
        if (dropped) begin
            drops = drops + 1;
            if (fate[dropped_header[47:32]] == 0)
                fate[dropped_header[47:32]] = 2;
        end
        if (timed_out)
            fail("controller read timed out");
        if (frame_error)
            fail("frame length and last word disagree");
    end

    // ------------------------------------------------------------------
    // host side, messages checked byte by byte
    // ------------------------------------------------------------------
    integer     position;
    integer     message_length;
    integer     number;
    integer     length;
    reg [63:0]  header;
    reg         padded;

    initial begin
        position = 0;
        message_length = 0;
        header = 64'h0;
        padded = 1'b0;
    end

    // A host reset loses the rest of a message in progress, and the host
    // starts again on the next message.
    always @(posedge host_clk) begin
        capture_ready <= (($random(seed) & 32'h7FFFFFFF) % 100) >= stall_percent;
        if (host_rst)
            position = 0;
        if (capture_valid && capture_ready) begin
            if (position == 0) begin
                if (capture_byte != 8'h43)
                    fail("message does not start with 0x43");
                padded = 1'b0;
            end else if (position <= 8) begin
                header = {header[55:0], capture_byte};
                if (position == 8) begin
                    number = header[47:32];
                    length = header[58:48];
                    message_length = 9 + 8 * ((length + 7) / 8);
                    if (number >= offered || number <= last_received && last_received >= 0)
                        fail("message for a frame out of order");
                    if (header[63:62] != number[1:0] || header[31:0] != 32'h5A000000 + number)
                        fail("header fields");
                    if (length != fate_length[number])
                        fail("frame length");
                end
            end else begin
                if (position - 9 < length && capture_byte != frame_byte(number, position - 9)) begin
                    if (capture_byte == 8'h00)
                        padded = 1'b1;
                    else
                        fail("frame data");
                end
            end
            if (capture_last != (position == message_length - 1 && position >= 8))
                fail("capture_last");
            position = position + 1;
            if (position == message_length) begin
                if (!padded) begin
                    received = received + 1;
                    if (fate[number] != 0 && fate[number] != 4)
                        fail("frame received although refused or dropped");
                    fate[number] = 3;
                    last_received = number;
                end
                position = 0;
            end
        end
        if (message_sent)
            sent_count = sent_count + 1;
    end

    // ========================================================================
    // Reset sequences
    // ========================================================================
    // Flags and resets change 1.111 ns away from every clock edge, so that
    // no change races a clock in the simulator.
    task hram_reset;
        input integer hold_ns;
        begin
            #1111 hram_down = 1'b1;
            #200000;
            wait (core_quiet && host_quiet);
            #1111 hram_rst = 1'b1;
            #200000 hram_clear = 1'b1;
            #(hold_ns * 1000);
            @(posedge hram_clk);
            #1111 hram_rst = 1'b0;
            #100000 hram_down = 1'b0;
            hram_clear = 1'b0;
        end
    endtask

    task host_reset;
        input integer hold_ns;
        begin
            #1111 host_down = 1'b1;
            #200000;
            wait (hram_host_quiet);
            #1111 host_rst = 1'b1;
            #200000 host_clear = 1'b1;
            #(hold_ns * 1000);
            @(posedge host_clk);
            #1111 host_rst = 1'b0;
            #100000 host_down = 1'b0;
            host_clear = 1'b0;
        end
    endtask

    // frames offered before the reset and not yet received may be lost
    task mark_at_risk;
        integer k;
        begin
            for (k = 0; k < offered; k = k + 1)
                if (fate[k] == 0)
                    fate[k] = 4;
        end
    endtask

    task wait_drained;
        input integer limit_us;
        integer waited;
        begin
            waited = 0;
            while (waited < limit_us * 10 &&
                   (cap_valid || frame_valid || dma.used != 0 || dma.staged != 0 ||
                    dma.stage_full || dma.store_state != 0 || dma.busy || port.word_valid ||
                    port.state != 0 || position != 0)) begin
                #100000;
                waited = waited + 1;
            end
            #20000000;
        end
    endtask

    task summary;
        input [8*24-1:0] phase;
        integer counts [0:4];
        begin
            for (i = 0; i < 5; i = i + 1)
                counts[i] = 0;
            for (i = 0; i < offered; i = i + 1) begin
                counts[fate[i]] = counts[fate[i]] + 1;
                if (fate[i] == 0)
                    $display("frame %0d (%0d bytes) neither received nor counted", i, fate_length[i]);
            end
            $display("%t %0s: offered %0d, received %0d, refused %0d, dropped %0d, lost to a reset %0d, missing %0d",
                     $time, phase, offered, counts[3], counts[1], counts[2], counts[4], counts[0]);
            if (counts[0] != 0)
                fail("frames neither received nor counted");
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    reg hram_seen_up;

    initial begin
        seed = 11;
        errors = 0;
        offered = 0;
        refused = 0;
        drops = 0;
        received = 0;
        sent_count = 0;
        last_received = -1;
        stall_percent = 10;
        gap_percent = 20;
        for (i = 0; i < FRAMES; i = i + 1)
            fate[i] = 0;

        #101111;
        core_rst = 0; hram_rst = 0; host_rst = 0;
        #100000;
        {hram_down, hram_clear, core_down, core_clear, host_down, host_clear} = 6'd0;
        #1000000;

        // normal traffic, lengths from minimum to maximum
        for (i = 0; i < 40; i = i + 1)
            offer(60 + (($random(seed) & 32'h7FFFFFFF) % 1459));
        offer(60);
        offer(1518);
        wait_drained(2000);
        summary("normal");
        if (refused != 0 || drops != 0)
            fail("frames refused or dropped with a full-size ring");
        if (model_reads == 0 || model_writes == 0)
            fail("device model saw no traffic");

        // small ring and a slow host: the ring overflows and drops frames whole
        ring_log2 = 5'd8;
        stall_percent = 97;
        gap_percent = 0;
        for (i = 0; i < 40; i = i + 1)
            offer(200 + (($random(seed) & 32'h7FFFFFFF) % 400));
        stall_percent = 10;
        wait_drained(4000);
        summary("ring overflow");
        if (drops == 0)
            fail("a 2 KB ring behind a stalled host dropped nothing");
        ring_log2 = 5'd20;

        // hram reset in mid-capture, a word waiting as it ends
        gap_percent = 10;
        hram_seen_up = 1'b0;
        fork
            begin
                for (i = 0; i < 12; i = i + 1)
                    offer(300 + (($random(seed) & 32'h7FFFFFFF) % 1200));
            end
            begin
                #30000000;
                mark_at_risk;
                hram_reset(2000);
            end
            begin
                wait (port.down == 1'b1);
                wait (port.down == 1'b0);
                #1;
                hram_seen_up = cap_valid && cap_ready;
            end
        join
        if (!hram_seen_up)
            fail("no capture word taken in the first cycle after the hram reset");
        wait_drained(2000);
        summary("hram reset");
        if (fate[offered - 1] != 3)
            fail("the last frame of the hram reset phase was not received");

        // host reset in mid-drain
        stall_percent = 50;
        for (i = 0; i < 10; i = i + 1)
            offer(1000 + (($random(seed) & 32'h7FFFFFFF) % 500));
        fork
            begin
                #20000000;
                mark_at_risk;
                host_reset(1000);
            end
            begin
                for (i = 0; i < 6; i = i + 1)
                    offer(400);
            end
        join
        stall_percent = 10;
        for (i = 0; i < 4; i = i + 1)
            offer(64);
        wait_drained(4000);
        summary("host reset");
        if (fate[offered - 1] != 3)
            fail("frames after the host reset were not received");

        if (model_errors != 0)
            fail("device model reported protocol errors");
        $display("model writes %0d, reads %0d, messages sent %0d", model_writes, model_reads, sent_count);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #400000000000;
        $display("FAIL time limit");
        $finish;
    end

endmodule
