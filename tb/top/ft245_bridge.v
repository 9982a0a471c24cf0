// ---------------------------------------------------------------------------
// ft245_bridge.v : synchronous FIFO bridge model with random stalls
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

// Testbench processes use blocking assignments and computed delays on purpose.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module ft245_bridge #(
    parameter DEPTH_LOG2 = 22
) (
    input  wire        run,
    input  wire        busy,
    input  wire        room,
    output reg         clk,
    inout  wire [7:0]  d,
    output reg         rxf_n,
    output reg         txe_n,
    input  wire        rd_n,
    input  wire        wr_n,
    input  wire        oe_n,
    // SIWU# only hurries a USB packet out, which this model has no use for.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        siwu_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] queue_tail,
    output reg  [31:0] queue_head,
    output reg  [31:0] replies,
    output reg  [31:0] records,
    output reg  [31:0] captures,
    output reg  [31:0] write_run,
    output reg  [31:0] errors
);

    // Outputs change 3 ns after the rising edge, as from the bridge's own flops.
    localparam OUTPUT_PS = 3000;

    // The design switches to reading after 64 bytes written, and sees RXF# one cycle late.
    localparam TURN_BYTES = 65;
    localparam [63:0] HALF_AS = 64'd8333333333;

    reg [7:0] queue [0:(1 << DEPTH_LOG2) - 1];

    // clock settings
    integer      ppb;
    integer      stall_rx;
    integer      stall_tx;
    integer      stall_tx_max;
    reg   [31:0] seed;
    reg   [27:0] random;
    reg   [63:0] edge_as;
    reg   [63:0] half;
    reg signed [63:0] offset;

    // stall state
    integer      rx_hold;
    integer      tx_hold;
    reg          rx_empty;

    // bytes written while a read waits
    integer      waiting_run;

    // message decoder
    integer      file;
    integer      needed;
    integer      taken;
    reg   [7:0]  message [0:2047];
    reg   [7:0]  head_byte;

    assign d = oe_n ? 8'hzz : head_byte;

    task wait_until_as;
        input [63:0] when_as;
        reg   [63:0] when_ps;
        begin
            when_ps = when_as / 1000000;
            if (when_ps > $time)
                #(when_ps - $time);
        end
    endtask

    initial begin
        clk = 1'b0;
        rxf_n = 1'b1;
        txe_n = 1'b1;
        queue_head = 0;
        replies = 0;
        records = 0;
        captures = 0;
        write_run = 0;
        waiting_run = 0;
        errors = 0;
        rx_hold = 0;
        tx_hold = 0;
        taken = 0;
        needed = 0;
        head_byte = 8'h00;
        ppb = 0;
        stall_rx = 20;
        stall_tx = 20;
        stall_tx_max = 16;
        seed = 1;
        if (!$value$plusargs("host_ppb=%d", ppb))
            ppb = 0;
        if (!$value$plusargs("host_stall_rx=%d", stall_rx))
            stall_rx = 20;
        if (!$value$plusargs("host_stall_tx=%d", stall_tx))
            stall_tx = 20;
        if (!$value$plusargs("host_stall_tx_max=%d", stall_tx_max) ||
                stall_tx_max < 1 || stall_tx_max > 256)
            stall_tx_max = 16;
        if (!$value$plusargs("seed=%d", seed) || seed == 0)
            seed = 1;
        // 8.333 as per ppb
        offset = (ppb * 25) / 3;
        half = HALF_AS - offset;
        file = $fopen("host_up.txt", "w");
        $fwrite(file, "# dyer-ips host_up 1\n");
        $fwrite(file, "# time_ps message\n");
        edge_as = 64'd5000000000;
        forever begin
            wait_until_as(edge_as);
            clk = run;
            edge_as = edge_as + half;
            wait_until_as(edge_as);
            clk = 1'b0;
            edge_as = edge_as + half;
        end
    end

    // xorshift32, so that both simulators draw the same stalls
    task draw;
        begin
            seed = seed ^ (seed << 13);
            seed = seed ^ (seed >> 17);
            seed = seed ^ (seed << 5);
            random = seed[27:0];
        end
    endtask

    // A stall of 1 to 16 cycles (1 to stall_tx_max on TXE#) starts with a chance of
    // stall_rx (stall_tx) in 1,024. The TXE# length is seed bits 31:24 modulo the
    // maximum, which equals random[27:24] at the default of 16.
    always @(posedge clk) begin
        draw;
        if (rx_hold > 0)
            rx_hold = rx_hold - 1;
        else if ({22'd0, random[9:0]} < stall_rx)
            rx_hold = 1 + {28'd0, random[13:10]};
        if (tx_hold > 0)
            tx_hold = tx_hold - 1;
        else if ({22'd0, random[23:14]} < stall_tx)
            tx_hold = 1 + ({24'd0, seed[31:24]} % stall_tx_max);
    end

    // host to FPGA
    always @(posedge clk) begin
        if (rd_n === 1'b0 && rxf_n === 1'b0) begin
            if (oe_n !== 1'b0) begin
                $display("%t ft245_bridge: RD# without OE#", $time);
                errors = errors + 1;
            end
            queue_head = queue_head + 1;
        end
        if (oe_n === 1'b0 && wr_n === 1'b0) begin
            $display("%t ft245_bridge: OE# and WR# both asserted", $time);
            errors = errors + 1;
        end
        rx_empty = queue_head == queue_tail;
        head_byte <= #(OUTPUT_PS) queue[queue_head[DEPTH_LOG2-1:0]];
        rxf_n <= #(OUTPUT_PS) rx_empty || rx_hold > 0;
    end

    // FPGA to host
    always @(posedge clk) begin
        if (wr_n === 1'b0 && txe_n === 1'b0) begin
            if (^d === 1'bx) begin
                $display("%t ft245_bridge: unknown data written", $time);
                errors = errors + 1;
            end
            take_byte(d);
        end
        txe_n <= #(OUTPUT_PS) tx_hold > 0 || busy;
    end

    // Bus turn: bytes written in one stretch of cycles with RXF# low and room in the
    // design's receive queue, ended by a byte read
    always @(posedge clk) begin
        if (rxf_n !== 1'b0 || room !== 1'b1 || rd_n === 1'b0)
            waiting_run = 0;
        else if (wr_n === 1'b0 && txe_n === 1'b0) begin
            waiting_run = waiting_run + 1;
            if (waiting_run > write_run)
                write_run = waiting_run;
            if (waiting_run == TURN_BYTES + 1) begin
                $display("%t ft245_bridge: more than %0d bytes written while a read waits",
                         $time, TURN_BYTES);
                errors = errors + 1;
            end
        end
    end

    task take_byte;
        input [7:0] value;
        integer     k;
        begin
            message[taken] = value;
            taken = taken + 1;
            if (taken == 1) begin
                if (value == 8'h72)
                    needed = 7;
                else if (value == 8'h55)
                    needed = 5;
                else if (value == 8'h43)
                    needed = 9;
                else begin
                    $display("%t ft245_bridge: unknown message type %02x", $time, value);
                    errors = errors + 1;
                    needed = 1;
                end
            end
            // A record's word count sits in the second byte of its first word.
            if (taken == 3 && message[0] == 8'h55) begin
                needed = 1 + 4 * value;
                if (value == 0) begin
                    $display("%t ft245_bridge: record of zero words", $time);
                    errors = errors + 1;
                    needed = 5;
                end
            end
            // A captured frame's length sits in bits 58:48 of its header.
            if (taken == 3 && message[0] == 8'h43)
                needed = 9 + 8 * (({message[1][2:0], value} + 7) / 8);
            if (taken == needed) begin
                $fwrite(file, "%0d ", $time);
                for (k = 0; k < taken; k = k + 1)
                    $fwrite(file, "%02x", message[k]);
                $fwrite(file, "\n");
                if (message[0] == 8'h72)
                    replies = replies + 1;
                if (message[0] == 8'h55)
                    records = records + 1;
                if (message[0] == 8'h43)
                    captures = captures + 1;
                taken = 0;
                needed = 0;
            end
        end
    endtask

endmodule
