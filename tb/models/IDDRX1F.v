// ---------------------------------------------------------------------------
// IDDRX1F.v : behavioral model of the ECP5 input DDR register
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module IDDRX1F (
    input      D,
    input      SCLK,
    input      RST,
    output reg Q0,
    output reg Q1
);

    reg rise;
    reg fall;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise <= 1'b0;
            Q0   <= 1'b0;
            Q1   <= 1'b0;
        end else begin
            rise <= D;
            Q0   <= rise;
            Q1   <= fall;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall <= 1'b0;
        else
            fall <= D;
    end

endmodule
