// ---------------------------------------------------------------------------
// tb_ram_forms.v : RAM forms, RTL against netlist with cell models
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_ram_forms;

    localparam CYCLES = 40000;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg        we = 1'b0;
    reg [3:0]  be = 4'd0;
    reg [13:0] waddr = 14'd0;
    reg [35:0] wdata = 36'd0;
    reg        re = 1'b0;
    reg [13:0] raddr = 14'd0;

    wire [179:0] rtl_q;
    wire [179:0] net_q;

    ram_forms rtl (
        .clk (clk), .we (we), .be (be), .waddr (waddr), .wdata (wdata), .re (re), .raddr (raddr),
        .narrow1_q (rtl_q[0]), .narrow2_q (rtl_q[2:1]), .byte_q (rtl_q[11:3]),
        .half_q (rtl_q[29:12]), .wide_q (rtl_q[65:30]), .store_a_q (rtl_q[83:66]),
        .store_b_q (rtl_q[101:84]), .flow_a_q (rtl_q[119:102]), .flow_b_q (rtl_q[137:120])
    );

    ram_forms_netlist net (
        .clk (clk), .we (we), .be (be), .waddr (waddr), .wdata (wdata), .re (re), .raddr (raddr),
        .narrow1_q (net_q[0]), .narrow2_q (net_q[2:1]), .byte_q (net_q[11:3]),
        .half_q (net_q[29:12]), .wide_q (net_q[65:30]), .store_a_q (net_q[83:66]),
        .store_b_q (net_q[101:84]), .flow_a_q (net_q[119:102]), .flow_b_q (net_q[137:120])
    );

    assign rtl_q[179:138] = 42'd0;
    assign net_q[179:138] = 42'd0;

    // ------------------------------------------------------------------
    // addresses from a small pool, so that reads hit written words
    // ------------------------------------------------------------------
    reg [7:0] high [0:3];

    function [13:0] pick;
        input integer draw;
        begin
            pick = {high[draw[7:6]], draw[5:0]};
        end
    endfunction

    // ------------------------------------------------------------------
    // compare every output that the RTL has defined
    // ------------------------------------------------------------------
    integer errors = 0;
    integer checked = 0;
    integer field_index;
    integer cycle;

    task compare_field(input integer low, input integer width, input [8*10-1:0] name);
        reg [35:0] wanted;
        reg [35:0] seen;
        begin
            wanted = (rtl_q >> low) & ((36'd1 << width) - 36'd1);
            seen   = (net_q >> low) & ((36'd1 << width) - 36'd1);
            if (^wanted !== 1'bx) begin
                checked = checked + 1;
                if (wanted !== seen) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("FAIL %0t %0s: RTL %h, netlist %h", $time, name, wanted, seen);
                end
            end
        end
    endtask

    initial begin
        high[0] = 8'h00;
        high[1] = 8'h5a;
        high[2] = 8'ha7;
        high[3] = 8'hff;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            compare_field(0,   1,  "narrow1");
            compare_field(1,   2,  "narrow2");
            compare_field(3,   9,  "byte");
            compare_field(12,  18, "half");
            compare_field(30,  36, "wide");
            compare_field(66,  18, "store_a");
            compare_field(84,  18, "store_b");
            compare_field(102, 18, "flow_a");
            compare_field(120, 18, "flow_b");

            // Reads and writes of one word in the same cycle are left out,
            // because the DP16KD does not define them across ports.
            we    = ($random & 3) != 0;
            be    = $random;
            waddr = pick($random);
            wdata = {$random, $random};
            re    = ($random & 3) != 0;
            raddr = pick($random);
            if (we && raddr[8:0] == waddr[8:0])
                raddr[8] = ~raddr[8];
        end

        if (checked < CYCLES)
            $display("FAIL only %0d comparisons", checked);
        else if (errors == 0)
            $display("PASS tb_ram_forms: %0d comparisons", checked);
        else
            $display("FAIL tb_ram_forms: %0d of %0d comparisons differ", errors, checked);
        $finish;
    end

endmodule
