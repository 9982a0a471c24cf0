// ---------------------------------------------------------------------------
// hram_phy.v : HyperRAM I/O registers and pin drivers
// ---------------------------------------------------------------------------
module hram_phy (
    input        clk,
    input        clk_90,
    input        rst,

    // controller side, one bus cycle per clk
    input        cs_n,
    input        reset_n,
    input        ck_enable,
    input        dq_drive,
    input  [7:0] dq_rise,
    input  [7:0] dq_fall,
    input        rwds_drive,
    input        rwds_rise,
    input        rwds_fall,
    output [7:0] dq_in_rise,
    output [7:0] dq_in_fall,
    output       rwds_in_rise,
    output       rwds_in_fall,

    // pins
    output       hram_ck,
    output       hram_ck_n,
    output       hram_cs_n,
    inout        hram_rwds,
    inout  [7:0] hram_dq,
    output       hram_rst_n
);

    // ------------------------------------------------------------------
    // clock
    // ------------------------------------------------------------------
    // The enable is copied on the falling edge of clk and taken by the
    // 90-degree clock 7.5 ns later, so it is stable 7.5 ns before and
    // 2.5 ns after the edge that uses it, whatever the route.
    reg ck_enable_fall;

    always @(negedge clk or posedge rst) begin
        if (rst)
            ck_enable_fall <= 1'b0;
        else
            ck_enable_fall <= ck_enable;
    end

    ODDRX1F ck_register (
        .SCLK (clk_90),
        .RST  (rst),
        .D0   (ck_enable_fall),
        .D1   (1'b0),
        .Q    (hram_ck)
    );

    ODDRX1F ck_n_register (
        .SCLK (clk_90),
        .RST  (rst),
        .D0   (!ck_enable_fall),
        .D1   (1'b1),
        .Q    (hram_ck_n)
    );

    // ------------------------------------------------------------------
    // chip select, reset and output enables, aligned with the ODDR outputs
    // ------------------------------------------------------------------
    reg       cs_n_pin;
    reg       reset_n_pin;
    reg       dq_enable;
    reg       rwds_enable;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cs_n_pin    <= 1'b1;
            reset_n_pin <= 1'b0;
            dq_enable   <= 1'b0;
            rwds_enable <= 1'b0;
        end else begin
            cs_n_pin    <= cs_n;
            reset_n_pin <= reset_n;
            dq_enable   <= dq_drive;
            rwds_enable <= rwds_drive;
        end
    end

    assign hram_cs_n  = cs_n_pin;
    assign hram_rst_n = reset_n_pin;

    // ------------------------------------------------------------------
    // data and strobe
    // ------------------------------------------------------------------
    wire [7:0] dq_out;
    wire       rwds_out;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : dq
            ODDRX1F out_register (
                .SCLK (clk),
                .RST  (rst),
                .D0   (dq_rise[i]),
                .D1   (dq_fall[i]),
                .Q    (dq_out[i])
            );

            IDDRX1F in_register (
                .D    (hram_dq[i]),
                .SCLK (clk),
                .RST  (rst),
                .Q0   (dq_in_rise[i]),
                .Q1   (dq_in_fall[i])
            );
        end
    endgenerate

    ODDRX1F rwds_out_register (
        .SCLK (clk),
        .RST  (rst),
        .D0   (rwds_rise),
        .D1   (rwds_fall),
        .Q    (rwds_out)
    );

    IDDRX1F rwds_in_register (
        .D    (hram_rwds),
        .SCLK (clk),
        .RST  (rst),
        .Q0   (rwds_in_rise),
        .Q1   (rwds_in_fall)
    );

    assign hram_dq   = dq_enable ? dq_out : 8'hzz;
    assign hram_rwds = rwds_enable ? rwds_out : 1'bz;

endmodule
