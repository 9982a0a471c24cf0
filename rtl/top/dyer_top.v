// ---------------------------------------------------------------------------
// dyer_top.v : top level, shell and variant region
// ---------------------------------------------------------------------------
module dyer_top #(
    parameter INLINE = 1
) (
    input        clk_25m,

    input        phy0_rxc,
    input  [3:0] phy0_rxd,
    input        phy0_rx_ctl,
    output       phy0_txc,
    output [3:0] phy0_txd,
    output       phy0_tx_ctl,
    output       phy0_mdc,
    inout        phy0_mdio,
    output       phy0_rst_n,
    input        phy0_int_n,

    input        phy1_rxc,
    input  [3:0] phy1_rxd,
    input        phy1_rx_ctl,
    output       phy1_txc,
    output [3:0] phy1_txd,
    output       phy1_tx_ctl,
    output       phy1_mdc,
    inout        phy1_mdio,
    output       phy1_rst_n,
    input        phy1_int_n,

    input        phy2_rxc,
    input  [3:0] phy2_rxd,
    input        phy2_rx_ctl,
    output       phy2_txc,
    output [3:0] phy2_txd,
    output       phy2_tx_ctl,
    output       phy2_mdc,
    inout        phy2_mdio,
    output       phy2_rst_n,
    input        phy2_int_n,

    input        phy3_rxc,
    input  [3:0] phy3_rxd,
    input        phy3_rx_ctl,
    output       phy3_txc,
    output [3:0] phy3_txd,
    output       phy3_tx_ctl,
    output       phy3_mdc,
    inout        phy3_mdio,
    output       phy3_rst_n,
    input        phy3_int_n,

    output       hram_ck,
    output       hram_ck_n,
    output       hram_cs_n,
    inout        hram_rwds,
    inout  [7:0] hram_dq,
    output       hram_rst_n,

    input        host_clk,
    inout  [7:0] host_d,
    input        host_rxf_n,
    input        host_txe_n,
    output       host_rd_n,
    output       host_wr_n,
    output       host_oe_n,
    output       host_siwu_n,

    output [1:0] relay_a,
    output [1:0] relay_b,
    output [3:0] led
);

    wire        clk;
    wire        rst;
    wire [63:0] rx_data;
    wire [3:0]  rx_valid;
    wire [3:0]  rx_sof;
    wire [3:0]  rx_eof;
    wire [3:0]  rx_odd;
    wire [3:0]  rx_err;
    wire [3:0]  rx_ready;
    wire [3:0]  rx_down;
    wire [63:0] tx_data;
    wire [3:0]  tx_valid;
    wire [3:0]  tx_sof;
    wire [3:0]  tx_eof;
    wire [3:0]  tx_odd;
    wire [3:0]  tx_ready;
    wire [3:0]  tx_backlog;
    wire [3:0]  tx_down;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_write;
    wire        reg_read;
    wire [31:0] reg_rdata;
    wire        reg_ack;
    wire [31:0] up_data;
    wire        up_valid;
    wire        up_last;
    wire        up_ready;
    wire [1:0]  seg_fault;
    wire [63:0] cap_data;
    wire        cap_valid;
    wire        cap_last;
    wire        cap_ready;

    // reset hold per domain, for testbenches only
    wire [7:0]  shell_hold = 8'h00;

    // one shell netlist for both images, the image is a tied input
    dyer_shell shell (
        .inline_image(INLINE != 0),
        .clk_25m     (clk_25m),
        .phy_rxc     ({phy3_rxc, phy2_rxc, phy1_rxc, phy0_rxc}),
        .phy_rxd     ({phy3_rxd, phy2_rxd, phy1_rxd, phy0_rxd}),
        .phy_rx_ctl  ({phy3_rx_ctl, phy2_rx_ctl, phy1_rx_ctl, phy0_rx_ctl}),
        .phy_txc     ({phy3_txc, phy2_txc, phy1_txc, phy0_txc}),
        .phy_txd     ({phy3_txd, phy2_txd, phy1_txd, phy0_txd}),
        .phy_tx_ctl  ({phy3_tx_ctl, phy2_tx_ctl, phy1_tx_ctl, phy0_tx_ctl}),
        .phy_mdc     ({phy3_mdc, phy2_mdc, phy1_mdc, phy0_mdc}),
        .phy_mdio    ({phy3_mdio, phy2_mdio, phy1_mdio, phy0_mdio}),
        .phy_rst_n   ({phy3_rst_n, phy2_rst_n, phy1_rst_n, phy0_rst_n}),
        .phy_int_n   ({phy3_int_n, phy2_int_n, phy1_int_n, phy0_int_n}),
        .hram_ck     (hram_ck),
        .hram_ck_n   (hram_ck_n),
        .hram_cs_n   (hram_cs_n),
        .hram_rwds   (hram_rwds),
        .hram_dq     (hram_dq),
        .hram_rst_n  (hram_rst_n),
        .host_clk    (host_clk),
        .host_d      (host_d),
        .host_rxf_n  (host_rxf_n),
        .host_txe_n  (host_txe_n),
        .host_rd_n   (host_rd_n),
        .host_wr_n   (host_wr_n),
        .host_oe_n   (host_oe_n),
        .host_siwu_n (host_siwu_n),
        .relay_a     (relay_a),
        .relay_b     (relay_b),
        .led         (led),
        .hold        (shell_hold),
        .core_clk    (clk),
        .core_rst    (rst),
        .rx_data     (rx_data),
        .rx_valid    (rx_valid),
        .rx_sof      (rx_sof),
        .rx_eof      (rx_eof),
        .rx_odd      (rx_odd),
        .rx_err      (rx_err),
        .rx_ready    (rx_ready),
        .rx_down     (rx_down),
        .tx_data     (tx_data),
        .tx_valid    (tx_valid),
        .tx_sof      (tx_sof),
        .tx_eof      (tx_eof),
        .tx_odd      (tx_odd),
        .tx_ready    (tx_ready),
        .tx_backlog  (tx_backlog),
        .tx_down     (tx_down),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_write   (reg_write),
        .reg_read    (reg_read),
        .reg_rdata   (reg_rdata),
        .reg_ack     (reg_ack),
        .up_data     (up_data),
        .up_valid    (up_valid),
        .up_last     (up_last),
        .up_ready    (up_ready),
        .seg_fault   (seg_fault),
        .cap_data    (cap_data),
        .cap_valid   (cap_valid),
        .cap_last    (cap_last),
        .cap_ready   (cap_ready)
    );

    variant_core #(.INLINE(INLINE)) core (
        .clk        (clk),
        .rst        (rst),
        .rx_data    (rx_data),
        .rx_valid   (rx_valid),
        .rx_sof     (rx_sof),
        .rx_eof     (rx_eof),
        .rx_odd     (rx_odd),
        .rx_err     (rx_err),
        .rx_ready   (rx_ready),
        .rx_down    (rx_down),
        .tx_data    (tx_data),
        .tx_valid   (tx_valid),
        .tx_sof     (tx_sof),
        .tx_eof     (tx_eof),
        .tx_odd     (tx_odd),
        .tx_ready   (tx_ready),
        .tx_backlog (tx_backlog),
        .tx_down    (tx_down),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_write  (reg_write),
        .reg_read   (reg_read),
        .reg_rdata  (reg_rdata),
        .reg_ack    (reg_ack),
        .up_data    (up_data),
        .up_valid   (up_valid),
        .up_last    (up_last),
        .up_ready   (up_ready),
        .seg_fault  (seg_fault),
        .cap_data   (cap_data),
        .cap_valid  (cap_valid),
        .cap_last   (cap_last),
        .cap_ready  (cap_ready)
    );

endmodule
