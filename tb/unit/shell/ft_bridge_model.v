// ---------------------------------------------------------------------------
// ft_bridge_model.v : synchronous FIFO USB bridge model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module ft_bridge_model #(
    parameter integer SEED = 1
) (
    output reg       clkout,
    inout      [7:0] d,
    output reg       rxf_n,
    output reg       txe_n,
    input            rd_n,
    input            wr_n,
    input            oe_n
);

    // outputs change t_co after the rising edge, inside the 1 to 7.15 ns window
    localparam real PERIOD = 16.667;
    localparam real T_CO   = 5.0;

    reg     [7:0] to_fpga [0:65535];
    reg     [7:0] from_fpga [0:65535];
    integer to_head;
    integer to_tail;
    integer from_count;
    integer seed;
    integer stall_percent;
    reg           running;
    reg     [7:0] drive;
    reg           drive_enable;
    reg           rx_stall;
    reg           tx_stall;
    integer       contention;

    assign d = drive_enable ? drive : 8'hzz;

    initial begin
        clkout        = 1'b0;
        rxf_n         = 1'b1;
        txe_n         = 1'b1;
        to_head       = 0;
        to_tail       = 0;
        from_count    = 0;
        seed          = SEED;
        stall_percent = 0;
        running       = 1'b1;
        drive         = 8'h00;
        drive_enable  = 1'b0;
        rx_stall      = 1'b0;
        tx_stall      = 1'b0;
        contention    = 0;
    end

    always begin
        if (running) begin
            clkout = 1'b1;
            #(PERIOD / 2.0);
            clkout = 1'b0;
            #(PERIOD / 2.0);
        end else begin
            clkout = 1'b0;
            #(PERIOD);
        end
    end

    always @(posedge clkout) begin
        if (!rd_n && !rxf_n && !oe_n)
            to_head = to_head + 1;
        if (!wr_n && !txe_n) begin
            from_fpga[from_count] = d;
            from_count = from_count + 1;
        end
        if (!oe_n && !wr_n)
            contention = contention + 1;
        rx_stall = ({$random(seed)} % 100) < stall_percent;
        tx_stall = ({$random(seed)} % 100) < stall_percent;
        #(T_CO);
        rxf_n        = (to_head == to_tail) || rx_stall;
        txe_n        = tx_stall;
        drive_enable = !oe_n;
        drive        = to_fpga[to_head[15:0]];
    end

    // oe_n changes after our edge, follow it for the bus drive
    always @(oe_n) begin
        #(1.0);
        drive_enable = !oe_n;
        drive        = to_fpga[to_head[15:0]];
    end

    task put;
        input [7:0] value;
        begin
            to_fpga[to_tail[15:0]] = value;
            to_tail = to_tail + 1;
        end
    endtask

endmodule
