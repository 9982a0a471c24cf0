// ---------------------------------------------------------------------------
// tb_core.v : variant_core smoke test, frames forwarded in order
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_core;

    localparam NF = 12;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.5 clk = ~clk;

    integer errors = 0;

    reg  [63:0] rx_data = 64'd0;
    reg  [3:0]  rx_valid = 4'd0;
    reg  [3:0]  rx_sof = 4'd0;
    reg  [3:0]  rx_eof = 4'd0;
    reg  [3:0]  rx_odd = 4'd0;
    reg  [3:0]  rx_err = 4'd0;
    wire [3:0]  rx_ready;
    wire [63:0] tx_data;
    wire [3:0]  tx_valid;
    wire [3:0]  tx_sof;
    wire [3:0]  tx_eof;
    wire [3:0]  tx_odd;
    reg  [3:0]  tx_ready = 4'hF;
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
        .rx_odd (rx_odd), .rx_err (rx_err), .rx_ready (rx_ready), .rx_down (4'd0),
        .tx_data (tx_data), .tx_valid (tx_valid), .tx_sof (tx_sof), .tx_eof (tx_eof),
        .tx_odd (tx_odd), .tx_ready (tx_ready), .tx_backlog (tx_backlog), .tx_down (4'd0),
        .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_write (reg_write),
        .reg_read (reg_read), .reg_rdata (reg_rdata), .reg_ack (reg_ack),
        .up_data (up_data), .up_valid (up_valid), .up_last (up_last), .up_ready (1'b1),
        .seg_fault (seg_fault),
        .cap_data (cap_data), .cap_valid (cap_valid), .cap_last (cap_last), .cap_ready (1'b1)
    );

    always @(posedge clk) tx_ready <= {$random} & 4'hF;

    // ------------------------------------------------------------------
    // frames: TCP over IPv4 for even numbers, another EtherType for odd
    // ------------------------------------------------------------------
    function [7:0] frame_byte;
        input integer port;
        input integer f;
        input integer k;
        input integer len;
        begin
            case (k)
                0, 1, 2, 3, 4:  frame_byte = 8'h02;
                5:              frame_byte = port;
                6, 7, 8, 9, 10: frame_byte = 8'h04;
                11:             frame_byte = port + 1;
                12:             frame_byte = (f % 2 == 0) ? 8'h08 : 8'h88;
                13:             frame_byte = (f % 2 == 0) ? 8'h00 : 8'hB5;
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
                52:             frame_byte = f;
                53:             frame_byte = port;
                default:        frame_byte = (k * 7 + f) & 8'hFF;
            endcase
        end
    endfunction

    integer length [0:NF-1];
    integer i;

    initial for (i = 0; i < NF; i = i + 1) length[i] = 60 + (i * 131) % 1400;

    // ------------------------------------------------------------------
    // receive drivers on ports 0 and 2
    // ------------------------------------------------------------------
    reg [1:0] sent_done = 2'b00;

    task automatic send_port;
        input integer port;
        integer f;
        integer k;
        begin
            for (f = 0; f < NF; f = f + 1) begin
                for (k = 0; k < length[f]; k = k + 2) begin
                    rx_valid[port]        <= 1'b1;
                    rx_sof[port]          <= (k == 0);
                    rx_eof[port]          <= (k + 2 >= length[f]);
                    rx_odd[port]          <= (k + 1 == length[f]);
                    rx_data[16*port +: 8] <= frame_byte(port, f, k, length[f]);
                    rx_data[16*port + 8 +: 8] <= (k + 1 < length[f]) ? frame_byte(port, f, k + 1, length[f]) : 8'd0;
                    @(posedge clk);
                    while (!rx_ready[port]) @(posedge clk);
                end
                rx_valid[port] <= 1'b0;
                rx_sof[port]   <= 1'b0;
                rx_eof[port]   <= 1'b0;
                repeat (12) @(posedge clk);
            end
        end
    endtask

    initial begin
        repeat (10) @(posedge clk);
        rst <= 1'b0;
        repeat (300) @(posedge clk);
        fork
            begin send_port(0); sent_done[0] = 1'b1; end
            begin send_port(2); sent_done[1] = 1'b1; end
        join
    end

    // ------------------------------------------------------------------
    // transmit monitors on ports 1 and 3
    // ------------------------------------------------------------------
    integer got [0:3];
    integer pos [0:3];
    integer q;
    integer src;

    initial for (i = 0; i < 4; i = i + 1) begin got[i] = 0; pos[i] = 0; end

    always @(posedge clk) begin
        for (q = 0; q < 4; q = q + 1) begin
            if (tx_valid[q] && tx_ready[q]) begin
                src = q ^ 1;
                if (q == 0 || q == 2) begin
                    $display("FAIL %0t: frame sent on port %0d", $time, q);
                    errors = errors + 1;
                end else if (got[q] >= NF) begin
                    $display("FAIL %0t: extra frame on port %0d", $time, q);
                    errors = errors + 1;
                end else begin
                    if (tx_sof[q] != (pos[q] == 0)) begin
                        $display("FAIL %0t: port %0d sof at byte %0d", $time, q, pos[q]);
                        errors = errors + 1;
                    end
                    if (tx_data[16*q +: 8] !== frame_byte(src, got[q], pos[q], length[got[q]]) ||
                        (!(tx_eof[q] && tx_odd[q]) &&
                         tx_data[16*q + 8 +: 8] !== frame_byte(src, got[q], pos[q] + 1, length[got[q]]))) begin
                        $display("FAIL %0t: port %0d frame %0d byte %0d is %h", $time, q, got[q],
                                 pos[q], tx_data[16*q +: 16]);
                        errors = errors + 1;
                    end
                    pos[q] = pos[q] + ((tx_eof[q] && tx_odd[q]) ? 1 : 2);
                    if (tx_eof[q]) begin
                        if (pos[q] != length[got[q]]) begin
                            $display("FAIL %0t: port %0d frame %0d has %0d bytes, sent %0d", $time,
                                     q, got[q], pos[q], length[got[q]]);
                            errors = errors + 1;
                        end
                        got[q] = got[q] + 1;
                        pos[q] = 0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // register reads
    // ------------------------------------------------------------------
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

    task expect_counter;
        input [15:0] address;
        input integer expected;
        begin
            bus_read(address);
            if (value != expected) begin
                $display("FAIL: counter %h reads %0d, expected %0d", address, value, expected);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        wait (sent_done == 2'b11);
        repeat (5000) @(posedge clk);
        if (got[1] != NF || got[3] != NF) begin
            $display("FAIL: ports 1 and 3 sent %0d and %0d frames of %0d", got[1], got[3], NF);
            errors = errors + 1;
        end
        expect_counter(16'h0200, NF);
        expect_counter(16'h0280, NF);
        expect_counter(16'h0264, NF);
        expect_counter(16'h02E4, NF);
        expect_counter(16'h0204, 0);
        bus_read(16'h0104);
        if (value[8] != 1'b1) begin
            $display("FAIL: STATUS %h does not show the inline image", value);
            errors = errors + 1;
        end
        $display("ports 1 and 3 sent %0d and %0d frames", got[1], got[3]);
        if (errors == 0)
            $display("PASS tb_core");
        else
            $display("FAIL tb_core: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000;
        $display("FAIL tb_core: time-out, ports 1 and 3 sent %0d and %0d frames", got[1], got[3]);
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
