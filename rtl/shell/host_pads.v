// ---------------------------------------------------------------------------
// host_pads.v : host bridge data bus and input delay lines
// ---------------------------------------------------------------------------
module host_pads #(
    parameter DELAY_TAPS = 59
) (
    inout  [7:0] host_d,
    input        host_rxf_n,
    input        host_txe_n,

    input  [7:0] d_out,
    input        d_drive,
    output [7:0] d_in,
    output       rxf_n,
    output       txe_n
);

    assign host_d = d_drive ? d_out : 8'hzz;

    // An input can change at the ball 1.5 ns after CLKOUT, before the edge has
    // crossed the clock tree. Each input passes the fixed delay line of its
    // own I/O cell, so that hold does not depend on where the sampling
    // registers are placed. 59 taps is the code of the SCLK_ZEROHOLD setting.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : data
            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (DELAY_TAPS)
            ) delay (
                .A (host_d[bit_index]),
                .Z (d_in[bit_index])
            );
        end
    endgenerate

    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (DELAY_TAPS)
    ) rxf_delay (
        .A (host_rxf_n),
        .Z (rxf_n)
    );

    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (DELAY_TAPS)
    ) txe_delay (
        .A (host_txe_n),
        .Z (txe_n)
    );

endmodule
