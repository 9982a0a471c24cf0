// ---------------------------------------------------------------------------
// ODDRX1F.v : behavioral model of the ECP5 output DDR register
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

    reg first;
    reg second;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;

endmodule
