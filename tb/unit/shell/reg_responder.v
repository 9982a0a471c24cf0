// ---------------------------------------------------------------------------
// reg_responder.v : core-side register bus model with variable latency
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module reg_responder #(
    parameter integer SEED = 3
) (
    input             clk,
    input             rst,
    input      [15:0] addr,
    input      [31:0] wdata,
    input             write,
    input             read,
    output reg [31:0] rdata,
    output reg        ack
);

    reg     [31:0] memory [0:255];
    reg     [31:0] log_addr [0:1023];
    reg     [31:0] log_data [0:1023];
    integer log_count;
    integer wait_cycles;
    integer max_latency;
    integer seed;
    integer strobes;
    integer overlaps;
    reg            busy;
    reg     [15:0] held_addr;
    integer i;

    initial begin
        for (i = 0; i < 256; i = i + 1)
            memory[i] = 32'hA5000000 + i;
        ack         = 1'b0;
        rdata       = 32'h0;
        log_count   = 0;
        wait_cycles = 0;
        max_latency = 16;
        seed        = SEED;
        strobes     = 0;
        overlaps    = 0;
        busy        = 1'b0;
    end

    always @(posedge clk) begin
        ack <= 1'b0;
        if (rst) begin
            busy <= 1'b0;
        end else begin
            if (write || read) begin
                strobes = strobes + 1;
                if (busy)
                    overlaps = overlaps + 1;
                busy        <= 1'b1;
                held_addr   <= addr;
                wait_cycles  = {$random(seed)} % max_latency;
                if (write) begin
                    memory[addr[9:2]] = wdata;
                    log_addr[log_count % 1024] = addr;
                    log_data[log_count % 1024] = wdata;
                    log_count = log_count + 1;
                end
            end else if (busy) begin
                if (wait_cycles == 0) begin
                    ack   <= 1'b1;
                    rdata <= memory[held_addr[9:2]];
                    busy  <= 1'b0;
                end else begin
                    wait_cycles = wait_cycles - 1;
                end
            end
        end
    end

endmodule
