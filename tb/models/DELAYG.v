// ---------------------------------------------------------------------------
// DELAYG.v : behavioral model of the ECP5 fixed input delay
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    output Z
);

    // The delay is a timing figure only, so the model passes A through
    // without delay and behaves alike in Icarus and Verilator.
    assign Z = A;

endmodule
