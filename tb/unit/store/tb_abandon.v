// ---------------------------------------------------------------------------
// tb_abandon.v : variant_core abandonment over four ports
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_abandon;

    localparam NF       = 32;
    localparam DEADLINE = 300;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.5 clk = ~clk;

    integer errors = 0;

    reg  [63:0] rx_data = 64'd0;
    reg  [3:0]  rx_valid = 4'd0;
    reg  [3:0]  rx_sof = 4'd0;
    reg  [3:0]  rx_eof = 4'd0;
    reg  [3:0]  rx_odd = 4'd0;
    wire [3:0]  rx_ready;
    wire [63:0] tx_data;
    wire [3:0]  tx_valid;
    wire [3:0]  tx_sof;
    wire [3:0]  tx_eof;
    wire [3:0]  tx_odd;
    wire [3:0]  tx_backlog;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    reg         reg_write = 1'b0;
    reg         reg_read = 1'b0;
    wire [31:0] reg_rdata;
    wire        reg_ack;
    wire [31:0] up_data;
    wire        up_valid;
    wire        up_last;
    wire [1:0]  seg_fault;
    wire [63:0] cap_data;
    wire        cap_valid;
    wire        cap_last;

    variant_core #(.INLINE (1)) dut (
        .clk (clk), .rst (rst),
        .rx_data (rx_data), .rx_valid (rx_valid), .rx_sof (rx_sof), .rx_eof (rx_eof),
        .rx_odd (rx_odd), .rx_err (4'd0), .rx_ready (rx_ready), .rx_down (4'd0),
        .tx_data (tx_data), .tx_valid (tx_valid), .tx_sof (tx_sof), .tx_eof (tx_eof),
        .tx_odd (tx_odd), .tx_ready (4'hF), .tx_backlog (tx_backlog), .tx_down (4'd0),
        .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_write (reg_write),
        .reg_read (reg_read), .reg_rdata (reg_rdata), .reg_ack (reg_ack),
        .up_data (up_data), .up_valid (up_valid), .up_last (up_last), .up_ready (1'b1),
        .seg_fault (seg_fault),
        .cap_data (cap_data), .cap_valid (cap_valid), .cap_last (cap_last), .cap_ready (1'b1)
    );

    // ------------------------------------------------------------------
    // The first FILL frames of a port leave less than 192 words of room.
    // After them every fourth frame is long, so that one abandonment often
    // leaves too little room and a port keeps its request over several
    // frames.
    // ------------------------------------------------------------------
    localparam FILL = 5;

    function integer length;
        input integer f;
        begin
            length = (f < FILL || f % 4 == 3) ? 1400 : 100;
        end
    endfunction

    // ------------------------------------------------------------------
    // TCP over IPv4, so every frame is inspected. The dispatch counts are
    // held back, so no frame is ever walked: each one turns late, is
    // released by policy and stays in the store until it is abandoned.
    // ------------------------------------------------------------------
    initial force dut.dj_valid = 4'd0;

    function [7:0] frame_byte;
        input integer port;
        input integer f;
        input integer k;
        integer len;
        begin
            len = length(f);
            case (k)
                0, 1, 2, 3, 4:  frame_byte = 8'h02;
                5:              frame_byte = port;
                6, 7, 8, 9, 10: frame_byte = 8'h04;
                11:             frame_byte = port + 1;
                12:             frame_byte = 8'h08;
                13:             frame_byte = 8'h00;
                14:             frame_byte = 8'h45;
                16:             frame_byte = (len - 14) >> 8;
                17:             frame_byte = (len - 14) & 8'hFF;
                20:             frame_byte = 8'h40;
                21:             frame_byte = 8'h00;
                22:             frame_byte = 8'h40;
                23:             frame_byte = 8'h06;
                26, 30:         frame_byte = 8'h0A;
                29:             frame_byte = 8'h01;
                33:             frame_byte = 8'h02;
                34:             frame_byte = 8'h30;
                35:             frame_byte = 8'h39;
                36:             frame_byte = 8'h00;
                37:             frame_byte = 8'h50;
                46:             frame_byte = 8'h50;
                47:             frame_byte = 8'h18;
                default:        frame_byte = (k * 7 + f + port) & 8'hFF;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // receive drivers, all four ports, frames back to back
    // ------------------------------------------------------------------
    reg [3:0] sent_done = 4'd0;

    task automatic send_port;
        input integer port;
        input integer from;
        input integer upto;
        integer f;
        integer k;
        begin
            for (f = from; f < upto; f = f + 1) begin
                for (k = 0; k < length(f); k = k + 2) begin
                    rx_valid[port]            <= 1'b1;
                    rx_sof[port]              <= (k == 0);
                    rx_eof[port]              <= (k + 2 >= length(f));
                    rx_odd[port]              <= 1'b0;
                    rx_data[16*port +: 8]     <= frame_byte(port, f, k);
                    rx_data[16*port + 8 +: 8] <= frame_byte(port, f, k + 1);
                    @(posedge clk);
                    while (!rx_ready[port]) @(posedge clk);
                end
                rx_valid[port] <= 1'b0;
                rx_sof[port]   <= 1'b0;
                rx_eof[port]   <= 1'b0;
                repeat (8) @(posedge clk);
            end
        end
    endtask

    task bus_write;
        input [15:0] address;
        input [31:0] data;
        begin
            @(posedge clk);
            reg_addr  <= address;
            reg_wdata <= data;
            reg_write <= 1'b1;
            @(posedge clk);
            reg_write <= 1'b0;
            while (!reg_ack) @(posedge clk);
        end
    endtask

    reg [31:0] value;

    task bus_read;
        input [15:0] address;
        begin
            @(posedge clk);
            reg_addr <= address;
            reg_read <= 1'b1;
            @(posedge clk);
            reg_read <= 1'b0;
            while (!reg_ack) @(posedge clk);
            value = reg_rdata;
        end
    endtask

    initial begin
        repeat (10) @(posedge clk);
        rst <= 1'b0;
        repeat (20) @(posedge clk);
        bus_write(16'h0108, DEADLINE);
        repeat (300) @(posedge clk);
        fork
            send_port(0, 0, FILL);
            send_port(1, 0, FILL);
            send_port(2, 0, FILL);
            send_port(3, 0, FILL);
        join
        // every stored frame is late and released by policy before the
        // next frames start on all four ports in the same cycle
        repeat (DEADLINE + 200) @(posedge clk);
        fork
            begin send_port(0, FILL, NF); sent_done[0] = 1'b1; end
            begin send_port(1, FILL, NF); sent_done[1] = 1'b1; end
            begin send_port(2, FILL, NF); sent_done[2] = 1'b1; end
            begin send_port(3, FILL, NF); sent_done[3] = 1'b1; end
        join
    end

    // ------------------------------------------------------------------
    // Checks. The grant follows the registered requests of the previous
    // cycle round robin, one port at a time. A queue frees a frame only in
    // the cycle of its grant, and ab_valid follows that free with the port
    // and the frame number. Frames are never walked here, so each port
    // abandons its frames in order from frame 0.
    // ------------------------------------------------------------------
    wire        ab_valid_seen = dut.ab_valid;
    wire [1:0]  ab_port_seen  = dut.ab_port;
    wire [15:0] ab_frame_seen = dut.ab_frame_no;

    reg  [3:0] req_q = 4'd0;
    reg  [3:0] gnt_q = 4'd0;
    reg  [1:0] last = 2'd3;
    reg  [3:0] expect_gnt;
    reg        found;
    integer    next_no [0:3];
    integer    pulses  [0:3];
    integer    shared = 0;
    integer    p;
    integer    k;
    integer    ones;

    initial for (p = 0; p < 4; p = p + 1) begin next_no[p] = 0; pulses[p] = 0; end

    always @(posedge clk) begin
        if (!rst) begin
            expect_gnt = 4'd0;
            found      = 1'b0;
            for (k = 1; k <= 4; k = k + 1) begin
                if (!found && req_q[(last + k) % 4]) begin
                    found = 1'b1;
                    expect_gnt[(last + k) % 4] = 1'b1;
                    last = (last + k) % 4;
                end
            end
            if (dut.ab_gnt !== expect_gnt) begin
                $display("FAIL %0t: grant %b after requests %b, expected %b", $time,
                         dut.ab_gnt, req_q, expect_gnt);
                errors = errors + 1;
            end

            ones = 0;
            for (p = 0; p < 4; p = p + 1) begin
                ones = ones + dut.ab_done[p];
                if (dut.ab_done[p] && !gnt_q[p]) begin
                    $display("FAIL %0t: port %0d freed a frame without a grant", $time, p);
                    errors = errors + 1;
                end
            end
            if (ones > 1 || ab_valid_seen !== (ones == 1)) begin
                $display("FAIL %0t: %0d queues freed a frame, ab_valid %b", $time, ones,
                         ab_valid_seen);
                errors = errors + 1;
            end
            if (req_q == 4'hF)
                shared = shared + 1;

            if (ab_valid_seen) begin
                p = ab_port_seen;
                if (ab_frame_seen != next_no[p]) begin
                    $display("FAIL %0t: port %0d abandoned frame %0d, expected %0d", $time, p,
                             ab_frame_seen, next_no[p]);
                    errors = errors + 1;
                end
                next_no[p] = ab_frame_seen + 1;
                pulses[p]  = pulses[p] + 1;
            end
        end
        req_q = dut.ab_req;
        gnt_q = dut.ab_gnt;
    end

    // ------------------------------------------------------------------
    // counters and end of run
    // ------------------------------------------------------------------
    integer total;

    initial begin
        wait (sent_done == 4'hF);
        repeat (2000) @(posedge clk);
        total = 0;
        for (p = 0; p < 4; p = p + 1) begin
            bus_read(16'h021C + 16'h0040 * p);
            if (value != pulses[p]) begin
                $display("FAIL: port %0d counted %0d abandoned frames, ab_valid showed %0d",
                         p, value, pulses[p]);
                errors = errors + 1;
            end
            if (pulses[p] == 0) begin
                $display("FAIL: port %0d abandoned no frame", p);
                errors = errors + 1;
            end
            total = total + pulses[p];
        end
        if (shared == 0) begin
            $display("FAIL: requests of all four ports never met");
            errors = errors + 1;
        end
        $display("abandoned %0d, %0d, %0d, %0d frames; %0d cycles with requests of all ports",
                 pulses[0], pulses[1], pulses[2], pulses[3], shared);
        if (errors == 0)
            $display("PASS tb_abandon");
        else
            $display("FAIL tb_abandon: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000;
        $display("FAIL tb_abandon: time-out, abandoned %0d, %0d, %0d, %0d", pulses[0], pulses[1],
                 pulses[2], pulses[3]);
        $finish;
    end

    // no descriptor reaches a full release queue
    genvar full_port;
    generate
        for (full_port = 0; full_port < 4; full_port = full_port + 1) begin : full_check
            always @(posedge clk)
                if (!rst && dut.fd_valid[full_port] && dut.fd_ready[full_port] &&
                    dut.queue[full_port].frames.full)
                    $display("FAIL %0t: descriptor of port %0d taken into a full release queue",
                             $time, full_port);
        end
    endgenerate

endmodule
