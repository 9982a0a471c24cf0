// ---------------------------------------------------------------------------
// shell_harness.vh : shell under test with PHY, bridge and core models
// ---------------------------------------------------------------------------
    reg         clk_25m;
    reg         osc_running;
    reg  [7:0]  hold;
    reg  [1:0]  seg_fault;
    reg  [3:0]  tx_backlog;

    wire [3:0]  phy_rxc;
    wire [15:0] phy_rxd;
    wire [3:0]  phy_rx_ctl;
    wire [3:0]  phy_txc;
    wire [15:0] phy_txd;
    wire [3:0]  phy_tx_ctl;
    wire [3:0]  phy_mdc;
    wire [3:0]  phy_mdio;
    wire [3:0]  phy_rst_n;
    wire        hram_ck;
    wire        hram_ck_n;
    wire        hram_cs_n;
    wire        hram_rwds;
    wire [7:0]  hram_dq;
    wire        hram_rst_n;
    wire        host_clk;
    wire [7:0]  host_d;
    wire        host_rxf_n;
    wire        host_txe_n;
    wire        host_rd_n;
    wire        host_wr_n;
    wire        host_oe_n;
    wire        host_siwu_n;
    wire [1:0]  relay_a;
    wire [1:0]  relay_b;
    wire [3:0]  led;

    wire        core_clk;
    wire        core_rst;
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
    wire        cap_ready;

    integer     failures;

    initial begin
        clk_25m     = 1'b0;
        osc_running = 1'b1;
        hold        = 8'h00;
        seg_fault   = 2'b00;
        tx_backlog  = 4'h0;
        failures    = 0;
    end

    always begin
        #20.0;
        if (osc_running)
            clk_25m = ~clk_25m;
    end

    rgmii_source #(.PORT(0), .PPM( 100.0)) phy0 (.rxc(phy_rxc[0]), .rxd(phy_rxd[3:0]),   .rx_ctl(phy_rx_ctl[0]));
    rgmii_source #(.PORT(1), .PPM(-100.0)) phy1 (.rxc(phy_rxc[1]), .rxd(phy_rxd[7:4]),   .rx_ctl(phy_rx_ctl[1]));
    rgmii_source #(.PORT(2), .PPM(  50.0)) phy2 (.rxc(phy_rxc[2]), .rxd(phy_rxd[11:8]),  .rx_ctl(phy_rx_ctl[2]));
    rgmii_source #(.PORT(3), .PPM( -50.0)) phy3 (.rxc(phy_rxc[3]), .rxd(phy_rxd[15:12]), .rx_ctl(phy_rx_ctl[3]));

    rgmii_sink #(.PORT(0)) sink0 (.txc(phy_txc[0]), .txd(phy_txd[3:0]),   .tx_ctl(phy_tx_ctl[0]));
    rgmii_sink #(.PORT(1)) sink1 (.txc(phy_txc[1]), .txd(phy_txd[7:4]),   .tx_ctl(phy_tx_ctl[1]));
    rgmii_sink #(.PORT(2)) sink2 (.txc(phy_txc[2]), .txd(phy_txd[11:8]),  .tx_ctl(phy_tx_ctl[2]));
    rgmii_sink #(.PORT(3)) sink3 (.txc(phy_txc[3]), .txd(phy_txd[15:12]), .tx_ctl(phy_tx_ctl[3]));

    ft_bridge_model bridge (
        .clkout (host_clk),
        .d      (host_d),
        .rxf_n  (host_rxf_n),
        .txe_n  (host_txe_n),
        .rd_n   (host_rd_n),
        .wr_n   (host_wr_n),
        .oe_n   (host_oe_n)
    );

    rx_checker #(.PORT(0), .SEED(11)) check0 (.clk(core_clk), .rst(core_rst), .data(rx_data[15:0]),  .valid(rx_valid[0]), .sof(rx_sof[0]), .eof(rx_eof[0]), .odd(rx_odd[0]), .err(rx_err[0]), .down(rx_down[0]), .ready(rx_ready[0]));
    rx_checker #(.PORT(1), .SEED(12)) check1 (.clk(core_clk), .rst(core_rst), .data(rx_data[31:16]), .valid(rx_valid[1]), .sof(rx_sof[1]), .eof(rx_eof[1]), .odd(rx_odd[1]), .err(rx_err[1]), .down(rx_down[1]), .ready(rx_ready[1]));
    rx_checker #(.PORT(2), .SEED(13)) check2 (.clk(core_clk), .rst(core_rst), .data(rx_data[47:32]), .valid(rx_valid[2]), .sof(rx_sof[2]), .eof(rx_eof[2]), .odd(rx_odd[2]), .err(rx_err[2]), .down(rx_down[2]), .ready(rx_ready[2]));
    rx_checker #(.PORT(3), .SEED(14)) check3 (.clk(core_clk), .rst(core_rst), .data(rx_data[63:48]), .valid(rx_valid[3]), .sof(rx_sof[3]), .eof(rx_eof[3]), .odd(rx_odd[3]), .err(rx_err[3]), .down(rx_down[3]), .ready(rx_ready[3]));

    tx_driver #(.PORT(0)) send0 (.clk(core_clk), .rst(core_rst), .data(tx_data[15:0]),  .valid(tx_valid[0]), .sof(tx_sof[0]), .eof(tx_eof[0]), .odd(tx_odd[0]), .ready(tx_ready[0]), .down(tx_down[0]));
    tx_driver #(.PORT(1)) send1 (.clk(core_clk), .rst(core_rst), .data(tx_data[31:16]), .valid(tx_valid[1]), .sof(tx_sof[1]), .eof(tx_eof[1]), .odd(tx_odd[1]), .ready(tx_ready[1]), .down(tx_down[1]));
    tx_driver #(.PORT(2)) send2 (.clk(core_clk), .rst(core_rst), .data(tx_data[47:32]), .valid(tx_valid[2]), .sof(tx_sof[2]), .eof(tx_eof[2]), .odd(tx_odd[2]), .ready(tx_ready[2]), .down(tx_down[2]));
    tx_driver #(.PORT(3)) send3 (.clk(core_clk), .rst(core_rst), .data(tx_data[63:48]), .valid(tx_valid[3]), .sof(tx_sof[3]), .eof(tx_eof[3]), .odd(tx_odd[3]), .ready(tx_ready[3]), .down(tx_down[3]));

    reg_responder responder (
        .clk   (core_clk),
        .rst   (core_rst),
        .addr  (reg_addr),
        .wdata (reg_wdata),
        .write (reg_write),
        .read  (reg_read),
        .rdata (reg_rdata),
        .ack   (reg_ack)
    );

    record_source records (
        .clk   (core_clk),
        .rst   (core_rst),
        .data  (up_data),
        .valid (up_valid),
        .last  (up_last),
        .ready (up_ready)
    );

    assign phy_mdio = 4'bzzzz;

    dyer_shell #(.PHY_RESET_BITS(4)) dut (
        .inline_image(1'b1),
        .clk_25m     (clk_25m),
        .phy_rxc     (phy_rxc),
        .phy_rxd     (phy_rxd),
        .phy_rx_ctl  (phy_rx_ctl),
        .phy_txc     (phy_txc),
        .phy_txd     (phy_txd),
        .phy_tx_ctl  (phy_tx_ctl),
        .phy_mdc     (phy_mdc),
        .phy_mdio    (phy_mdio),
        .phy_rst_n   (phy_rst_n),
        .phy_int_n   (4'b1111),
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
        .hold        (hold),
        .core_clk    (core_clk),
        .core_rst    (core_rst),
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
        .cap_data    (64'h0),
        .cap_valid   (1'b0),
        .cap_last    (1'b0),
        .cap_ready   (cap_ready)
    );

    task expect;
        input        condition;
        input [8*64-1:0] message;
        begin
            if (!condition) begin
                failures = failures + 1;
                $display("%t FAIL %0s", $realtime, message);
            end
        end
    endtask

    task wait_up;
        begin
            wait (!core_rst && rx_down == 4'h0 && tx_down == 4'h0 && !dut.rst_host);
            repeat (20) @(posedge core_clk);
        end
    endtask

    task finish;
        begin
            if (failures == 0)
                $display("PASS");
            else
                $display("FAILED with %0d failures", failures);
            $finish;
        end
    endtask
