// ---------------------------------------------------------------------------
// rgmii_tx_io.v : RGMII transmit DDR outputs and clock
// ---------------------------------------------------------------------------
module rgmii_tx_io (
    input        clk,
    input  [7:0] tx_byte,
    input        tx_en,
    input        tx_er,
    output       txc,
    output [3:0] txd,
    output       tx_ctl
);

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_ddr
            ODDRX1F drive (
                .SCLK (clk),
                .RST  (1'b0),
                .D0   (tx_byte[i]),
                .D1   (tx_byte[i + 4]),
                .Q    (txd[i])
            );
        end
    endgenerate

    ODDRX1F drive_ctl (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (tx_en),
        .D1   (tx_en ^ tx_er),
        .Q    (tx_ctl)
    );

    // TXC is edge aligned with the data, the PHY adds the 2 ns skew
    ODDRX1F drive_clock (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (txc)
    );

endmodule
