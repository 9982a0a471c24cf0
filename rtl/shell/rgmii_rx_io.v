// ---------------------------------------------------------------------------
// rgmii_rx_io.v : RGMII receive DDR capture
// ---------------------------------------------------------------------------
module rgmii_rx_io (
    input            rxc,
    input      [3:0] rxd,
    input            rx_ctl,
    output reg [7:0] rx_byte,
    output reg       rx_dv,
    output reg       rx_er
);

    wire [3:0] rise_data;
    wire [3:0] fall_data;
    wire       rise_ctl;
    wire       fall_ctl;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_ddr
            IDDRX1F capture (
                .D    (rxd[i]),
                .SCLK (rxc),
                .RST  (1'b0),
                .Q0   (rise_data[i]),
                .Q1   (fall_data[i])
            );
        end
    endgenerate

    IDDRX1F capture_ctl (
        .D    (rx_ctl),
        .SCLK (rxc),
        .RST  (1'b0),
        .Q0   (rise_ctl),
        .Q1   (fall_ctl)
    );

    // RX_CTL carries DV on the rising edge and DV xor ER on the falling edge
    always @(posedge rxc) begin
        rx_byte <= {fall_data, rise_data};
        rx_dv   <= rise_ctl;
        rx_er   <= rise_ctl ^ fall_ctl;
    end

endmodule
