// ---------------------------------------------------------------------------
// dyer_shell.v : shell, I/O, clocks, resets, MACs and host bridge
// ---------------------------------------------------------------------------
module dyer_shell #(
    parameter PHY_RESET_BITS = 18
) (
    input         inline_image,
    input         clk_25m,

    input  [3:0]  phy_rxc,
    input  [15:0] phy_rxd,
    input  [3:0]  phy_rx_ctl,
    output [3:0]  phy_txc,
    output [15:0] phy_txd,
    output [3:0]  phy_tx_ctl,
    output [3:0]  phy_mdc,
    inout  [3:0]  phy_mdio,
    output [3:0]  phy_rst_n,
    input  [3:0]  phy_int_n,

    output        hram_ck,
    output        hram_ck_n,
    output        hram_cs_n,
    inout         hram_rwds,
    inout  [7:0]  hram_dq,
    output        hram_rst_n,

    input         host_clk,
    inout  [7:0]  host_d,
    input         host_rxf_n,
    input         host_txe_n,
    output        host_rd_n,
    output        host_wr_n,
    output        host_oe_n,
    output        host_siwu_n,

    output [1:0]  relay_a,
    output [1:0]  relay_b,
    output [3:0]  led,

    // reset hold per domain, tied off in the top level and driven by tests
    input  [7:0]  hold,

    // variant region, core clock domain
    output        core_clk,
    output        core_rst,
    output [63:0] rx_data,
    output [3:0]  rx_valid,
    output [3:0]  rx_sof,
    output [3:0]  rx_eof,
    output [3:0]  rx_odd,
    output [3:0]  rx_err,
    input  [3:0]  rx_ready,
    output [3:0]  rx_down,
    input  [63:0] tx_data,
    input  [3:0]  tx_valid,
    input  [3:0]  tx_sof,
    input  [3:0]  tx_eof,
    input  [3:0]  tx_odd,
    output [3:0]  tx_ready,
    input  [3:0]  tx_backlog,
    output [3:0]  tx_down,
    output [15:0] reg_addr,
    output [31:0] reg_wdata,
    output        reg_write,
    output        reg_read,
    input  [31:0] reg_rdata,
    input         reg_ack,
    input  [31:0] up_data,
    input         up_valid,
    input         up_last,
    output        up_ready,
    input  [1:0]  seg_fault,
    input  [63:0] cap_data,
    input         cap_valid,
    input         cap_last,
    output        cap_ready
);

    // ------------------------------------------------------------------
    // clocks
    // ------------------------------------------------------------------
    wire clk_ref = clk_25m;
    wire clk_tx;
    wire clk_hram;
    wire clk_hram_90;
    wire pll_a_locked;
    wire pll_b_locked;

    shell_clocks clocks (
        .clk_25m      (clk_25m),
        .clk_tx       (clk_tx),
        .clk_hram     (clk_hram),
        .clk_hram_90  (clk_hram_90),
        .clk_core     (core_clk),
        .pll_a_locked (pll_a_locked),
        .pll_b_locked (pll_b_locked)
    );

    // ------------------------------------------------------------------
    // reference domain power-on reset
    // ------------------------------------------------------------------
    reg [3:0] power_on;

    initial power_on = 4'd0;

    always @(posedge clk_ref) begin
        if (power_on != 4'hF)
            power_on <= power_on + 1'b1;
    end

    wire rst_ref = (power_on != 4'hF);

    // ------------------------------------------------------------------
    // domain resets: 0 to 3 rx, 4 tx, 5 hram, 6 core, 7 host
    // ------------------------------------------------------------------
    wire [7:0]  domain_reset;
    wire [7:0]  down;
    wire [7:0]  clear;
    wire [7:0]  up;
    wire [6:0]  running;
    wire [3:0]  rst_rx;
    wire [4:0]  rst_tx_copy;
    wire        rst_tx;
    wire        rst_hram;
    wire [12:0] rst_core;
    wire        rst_core_shell;
    wire        rst_host;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : rx_reset
            reset_sync unit (
                .clk  (phy_rxc[p]),
                .arst (domain_reset[p]),
                .rst  (rst_rx[p])
            );
        end
    endgenerate

    // tx and core reach both sides of the device, so every port side gets
    // its own copy of the reset: 0 to 3 ports, 4 shell
    reset_sync #(.COPIES(5)) tx_reset (
        .clk  (clk_tx),
        .arst (domain_reset[4]),
        .rst  (rst_tx_copy)
    );

    assign rst_tx = rst_tx_copy[4];

    reset_sync hram_reset (
        .clk  (clk_hram),
        .arst (domain_reset[5]),
        .rst  (rst_hram)
    );

    // 0 variant region, 1 to 4 rx ports, 5 to 8 tx ports, 9 records,
    // 10 register crossing, 11 shell, 12 capture crossing
    reset_sync #(.COPIES(13)) core_reset (
        .clk  (core_clk),
        .arst (domain_reset[6]),
        .rst  (rst_core)
    );

    assign core_rst       = rst_core[0];
    assign rst_core_shell = rst_core[11];

    reset_sync host_reset (
        .clk  (host_clk),
        .arst (domain_reset[7]),
        .rst  (rst_host)
    );

    // ------------------------------------------------------------------
    // clock monitors and reset sequencers
    // ------------------------------------------------------------------
    wire [6:0] ticks;
    wire [3:0] rx_quiet;
    wire [3:0] tx_port_quiet;
    wire [3:0] core_rx_quiet;
    wire [3:0] core_tx_port_quiet;
    wire       record_host_quiet;
    wire       record_core_quiet;
    wire       register_host_quiet;
    wire       register_core_quiet;
    reg        tx_quiet;
    reg        core_tx_quiet;
    reg        host_quiet;
    reg        core_host_quiet;
    wire       pll_a_seen;
    wire       pll_b_seen;
    wire       capture_core_quiet;
    wire       capture_host_quiet;
    wire       hram_core_quiet;
    wire       hram_host_quiet;

    generate
        for (p = 0; p < 4; p = p + 1) begin : rx_tick
            clock_tick unit (
                .clk  (phy_rxc[p]),
                .tick (ticks[p])
            );
        end
    endgenerate

    clock_tick tx_tick (
        .clk  (clk_tx),
        .tick (ticks[4])
    );

    clock_tick core_tick (
        .clk  (core_clk),
        .tick (ticks[5])
    );

    clock_tick host_tick (
        .clk  (host_clk),
        .tick (ticks[6])
    );

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx)
            tx_quiet <= 1'b1;
        else
            tx_quiet <= &tx_port_quiet;
    end

    always @(posedge core_clk or posedge rst_core_shell) begin
        if (rst_core_shell) begin
            core_tx_quiet   <= 1'b1;
            core_host_quiet <= 1'b1;
        end else begin
            core_tx_quiet   <= &core_tx_port_quiet;
            core_host_quiet <= record_core_quiet && register_core_quiet;
        end
    end

    always @(posedge host_clk or posedge rst_host) begin
        if (rst_host)
            host_quiet <= 1'b1;
        else
            host_quiet <= record_host_quiet && register_host_quiet;
    end

    reset_control resets (
        .clk                 (clk_ref),
        .rst                 (rst_ref),
        .ticks               (ticks),
        .pll_a_locked        (pll_a_locked),
        .pll_b_locked        (pll_b_locked),
        .hold                (hold),
        .rx_quiet          (rx_quiet),
        .tx_quiet          (tx_quiet),
        .host_quiet        (host_quiet),
        .core_rx_quiet     (core_rx_quiet),
        .core_tx_quiet     (core_tx_quiet),
        .core_host_quiet   (core_host_quiet),
        .core_hram_quiet   (capture_core_quiet),
        .host_hram_quiet   (capture_host_quiet),
        .hram_core_quiet   (hram_core_quiet),
        .hram_host_quiet   (hram_host_quiet),
        .domain_in_reset_raw ({rst_host, rst_core_shell, rst_hram, rst_tx, rst_rx}),
        .domain_reset        (domain_reset),
        .down                (down),
        .clear               (clear),
        .up                  (up),
        .running             (running),
        .pll_a_seen          (pll_a_seen),
        .pll_b_seen          (pll_b_seen)
    );

    // ------------------------------------------------------------------
    // receive ports
    // ------------------------------------------------------------------
    wire [15:0] port_events_rx;

    generate
        for (p = 0; p < 4; p = p + 1) begin : rx
            rx_port port (
                .rx_clk         (phy_rxc[p]),
                .rx_rst         (rst_rx[p]),
                .phy_rxd        (phy_rxd[4*p +: 4]),
                .phy_rx_ctl     (phy_rx_ctl[p]),
                .core_down      (down[6]),
                .core_clear     (clear[6]),
                .rx_quiet       (rx_quiet[p]),
                .count_overflow (port_events_rx[4*p + 0]),
                .count_runt     (port_events_rx[4*p + 1]),
                .count_oversize (port_events_rx[4*p + 2]),
                .count_bad_fcs  (port_events_rx[4*p + 3]),
                .core_clk       (core_clk),
                .core_rst       (rst_core[1 + p]),
                .rx_side_down   (down[p]),
                .rx_side_clear  (clear[p]),
                .core_quiet     (core_rx_quiet[p]),
                .rx_data        (rx_data[16*p +: 16]),
                .rx_valid       (rx_valid[p]),
                .rx_sof         (rx_sof[p]),
                .rx_eof         (rx_eof[p]),
                .rx_odd         (rx_odd[p]),
                .rx_err         (rx_err[p]),
                .rx_ready       (rx_ready[p]),
                .rx_down        (rx_down[p])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // transmit ports
    // ------------------------------------------------------------------
    generate
        for (p = 0; p < 4; p = p + 1) begin : tx
            tx_port port (
                .core_clk      (core_clk),
                .core_rst      (rst_core[5 + p]),
                .tx_side_down  (down[4]),
                .tx_side_clear (clear[4]),
                .core_quiet    (core_tx_port_quiet[p]),
                .tx_data       (tx_data[16*p +: 16]),
                .tx_valid      (tx_valid[p]),
                .tx_sof        (tx_sof[p]),
                .tx_eof        (tx_eof[p]),
                .tx_odd        (tx_odd[p]),
                .tx_ready      (tx_ready[p]),
                .tx_backlog    (tx_backlog[p]),
                .tx_down       (tx_down[p]),
                .tx_clk        (clk_tx),
                .tx_rst        (rst_tx_copy[p]),
                .core_down     (down[6]),
                .core_clear    (clear[6]),
                .own_down      (down[4]),
                .tx_quiet      (tx_port_quiet[p]),
                .phy_txc       (phy_txc[p]),
                .phy_txd       (phy_txd[4*p +: 4]),
                .phy_tx_ctl    (phy_tx_ctl[p])
            );
        end
    endgenerate

    // PHY management is not driven, the PHYs run from their straps
    assign phy_mdc  = 4'b0000;
    assign phy_mdio = 4'bzzzz;

    // ------------------------------------------------------------------
    // host bridge
    // ------------------------------------------------------------------
    wire [7:0]  host_d_in;
    wire [7:0]  host_d_out;
    wire        host_d_drive;
    wire        host_rxf_in;
    wire        host_txe_in;
    wire        in_valid;
    wire [7:0]  in_byte;
    wire        in_ready;
    wire        out_valid;
    wire [7:0]  out_byte;
    wire        out_ready;
    wire        record_valid;
    wire [7:0]  record_byte;
    wire        record_last;
    wire        record_ready;
    wire        capture_valid;
    wire [7:0]  capture_byte;
    wire        capture_last;
    wire        capture_ready;
    wire [15:0] command_address;
    wire [31:0] command_data;
    wire        local_write;
    wire [31:0] local_data;
    wire        remote_start;
    wire        remote_write;
    wire        remote_done;
    wire        remote_failed;
    wire [31:0] remote_data;
    wire        bad_type;
    wire        failed;

    assign host_siwu_n = 1'b1;

    host_pads pads (
        .host_d     (host_d),
        .host_rxf_n (host_rxf_n),
        .host_txe_n (host_txe_n),
        .d_out      (host_d_out),
        .d_drive    (host_d_drive),
        .d_in       (host_d_in),
        .rxf_n      (host_rxf_in),
        .txe_n      (host_txe_in)
    );

    host_pins pins (
        .clk       (host_clk),
        .rst       (rst_host),
        .d_in      (host_d_in),
        .d_out     (host_d_out),
        .d_drive   (host_d_drive),
        .rxf_n     (host_rxf_in),
        .txe_n     (host_txe_in),
        .rd_n      (host_rd_n),
        .wr_n      (host_wr_n),
        .oe_n      (host_oe_n),
        .in_valid  (in_valid),
        .in_byte   (in_byte),
        .in_ready  (in_ready),
        .out_valid (out_valid),
        .out_byte  (out_byte),
        .out_ready (out_ready)
    );

    host_command command (
        .clk           (host_clk),
        .rst           (rst_host),
        .in_valid      (in_valid),
        .in_byte       (in_byte),
        .in_ready      (in_ready),
        .out_valid     (out_valid),
        .out_byte      (out_byte),
        .out_ready     (out_ready),
        .record_valid  (record_valid),
        .record_byte   (record_byte),
        .record_last   (record_last),
        .record_ready  (record_ready),
        .capture_valid (capture_valid),
        .capture_byte  (capture_byte),
        .capture_last  (capture_last),
        .capture_ready (capture_ready),
        .address       (command_address),
        .write_data    (command_data),
        .local_write   (local_write),
        .local_data    (local_data),
        .remote_start  (remote_start),
        .remote_write  (remote_write),
        .remote_done   (remote_done),
        .remote_failed (remote_failed),
        .remote_data   (remote_data),
        .bad_type      (bad_type),
        .failed        (failed)
    );

    register_cdc registers_cdc (
        .host_clk     (host_clk),
        .host_rst     (rst_host),
        .core_down    (down[6]),
        .core_clear   (clear[6]),
        .host_quiet   (register_host_quiet),
        .start        (remote_start),
        .write        (remote_write),
        .address      (command_address),
        .write_data   (command_data),
        .done         (remote_done),
        .failed       (remote_failed),
        .read_data    (remote_data),
        .core_clk     (core_clk),
        .core_rst     (rst_core[10]),
        .host_down    (down[7]),
        .host_clear   (clear[7]),
        .core_quiet   (register_core_quiet),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_write    (reg_write),
        .reg_read     (reg_read),
        .reg_rdata    (reg_rdata),
        .reg_ack      (reg_ack)
    );

    record_port records (
        .core_clk     (core_clk),
        .core_rst     (rst_core[9]),
        .host_down    (down[7]),
        .core_quiet   (record_core_quiet),
        .up_data      (up_data),
        .up_valid     (up_valid),
        .up_last      (up_last),
        .up_ready     (up_ready),
        .host_clk     (host_clk),
        .host_rst     (rst_host),
        .core_down    (down[6]),
        .core_clear   (clear[6]),
        .host_quiet   (record_host_quiet),
        .record_valid (record_valid),
        .record_byte  (record_byte),
        .record_last  (record_last),
        .record_ready (record_ready)
    );

    // ------------------------------------------------------------------
    // shell registers and status
    // ------------------------------------------------------------------
    wire [15:0] port_events;
    wire [5:0]  capture_events;
    wire [1:0]  relay_on;
    wire        watchdog_alive;
    wire        kick_host;
    wire        kick_ref;
    wire [31:0] timeout_host;
    wire        timeout_update;
    wire [31:0] timeout_ref;
    wire        timeout_loaded;
    wire        timeout_updated;
    wire [27:0] status_seen;
    wire        phy_reset_n;

    generate
        for (p = 0; p < 16; p = p + 1) begin : event_crossing
            event_sync unit (
                .source_clk   (phy_rxc[p / 4]),
                .source_event (port_events_rx[p]),
                .dest_clk     (host_clk),
                .dest_rst     (rst_host),
                .dest_event   (port_events[p])
            );
        end
    endgenerate

    // 6:0 clocks running (rx0 to rx3, tx, core, host), 8 and 9 PLL locks,
    // 13:12 relays, 14 watchdog alive, 23:16 domains up, 27:24 PHY interrupt
    sync_level #(.WIDTH(28)) status_sync (
        .clk (host_clk),
        .rst (rst_host),
        .d   ({~phy_int_n, up, 1'b0, watchdog_alive, relay_on, 2'b00,
               pll_b_locked, pll_a_locked, 1'b0, running}),
        .q   (status_seen)
    );

    wire [31:0] status = {4'd0, status_seen};

    shell_registers shell_regs (
        .inline_image   (inline_image),
        .clk            (host_clk),
        .rst            (rst_host),
        .address        (command_address),
        .write_data     (command_data),
        .write          (local_write),
        .read_data      (local_data),
        .status         (status),
        .port_events    (port_events),
        .bad_type       (bad_type),
        .failed         (failed),
        .capture_events (capture_events),
        .kick           (kick_host),
        .timeout        (timeout_host),
        .timeout_update (timeout_update)
    );

    // ------------------------------------------------------------------
    // watchdog, relays and LEDs
    // ------------------------------------------------------------------
    event_sync kick_crossing (
        .source_clk   (host_clk),
        .source_event (kick_host),
        .dest_clk     (clk_ref),
        .dest_rst     (rst_ref),
        .dest_event   (kick_ref)
    );

    value_cdc #(.WIDTH(32), .RESET_VALUE(32'd25000000)) timeout_crossing (
        .source_clk    (host_clk),
        .source_rst    (rst_host),
        .source_value  (timeout_host),
        .source_update (timeout_update),
        .dest_clk      (clk_ref),
        .dest_rst      (rst_ref),
        .dest_value    (timeout_ref),
        .dest_loaded   (timeout_loaded),
        .dest_updated  (timeout_updated)
    );

    supervisor #(
        .PHY_RESET_BITS (PHY_RESET_BITS)
    ) supervision (
        .inline_image    (inline_image),
        .clk             (clk_ref),
        .rst             (rst_ref),
        .pll_a_locked    (pll_a_locked),
        .pll_b_locked    (pll_b_locked),
        .pll_a_seen      (pll_a_seen),
        .pll_b_seen      (pll_b_seen),
        .core_up         (up[6]),
        .seg_fault       (seg_fault),
        .kick            (kick_ref),
        .timeout         (timeout_ref),
        .timeout_loaded  (timeout_loaded),
        .timeout_updated (timeout_updated),
        .watchdog_alive  (watchdog_alive),
        .relay_on        (relay_on),
        .relay_a         (relay_a),
        .relay_b         (relay_b),
        .led             (led),
        .phy_rst_n       (phy_reset_n)
    );

    assign phy_rst_n = {4{phy_reset_n}};

    // ------------------------------------------------------------------
    // capture path: crossings, ring in HyperRAM, host messages
    // ------------------------------------------------------------------
    // Ring size in 64-bit words, log2. The full 8 MB device is 2^20 words.
    // Testbenches force a smaller ring here.
    wire [4:0]  capture_ring_log2 = 5'd20;

    wire        frame_taken;
    wire        frame_refused;
    wire        message_sent;
    wire        stop_capture;
    wire        stop_drain;
    wire        frame_valid;
    wire [63:0] frame_data;
    wire        frame_last;
    wire        frame_ready;
    wire        drain_valid;
    wire [15:0] drain_data;
    wire        drain_commit;
    wire        drain_ready;

    capture_port capture (
        .core_clk        (core_clk),
        .core_rst        (rst_core[12]),
        .hram_down       (down[5]),
        .hram_clear      (clear[5]),
        .core_quiet      (capture_core_quiet),
        .cap_data        (cap_data),
        .cap_valid       (cap_valid),
        .cap_last        (cap_last),
        .cap_ready       (cap_ready),
        .frame_taken     (frame_taken),
        .frame_refused   (frame_refused),
        .hram_clk        (clk_hram),
        .hram_rst        (rst_hram),
        .core_down       (down[6]),
        .core_clear      (clear[6]),
        .host_down       (down[7]),
        .host_clear      (clear[7]),
        .hram_core_quiet (hram_core_quiet),
        .hram_host_quiet (hram_host_quiet),
        .stop_capture    (stop_capture),
        .stop_drain      (stop_drain),
        .frame_valid     (frame_valid),
        .frame_data      (frame_data),
        .frame_last      (frame_last),
        .frame_ready     (frame_ready),
        .drain_valid     (drain_valid),
        .drain_data      (drain_data),
        .drain_commit    (drain_commit),
        .drain_ready     (drain_ready),
        .host_clk        (host_clk),
        .host_rst        (rst_host),
        .host_quiet      (capture_host_quiet),
        .capture_valid   (capture_valid),
        .capture_byte    (capture_byte),
        .capture_last    (capture_last),
        .capture_ready   (capture_ready),
        .message_sent    (message_sent)
    );

    wire        hram_cmd_valid;
    wire        hram_cmd_write;
    wire [21:0] hram_cmd_address;
    wire [7:0]  hram_cmd_count;
    wire        hram_cmd_ready;
    wire [15:0] hram_write_data;
    wire        hram_write_take;
    wire        hram_read_valid;
    wire [15:0] hram_read_data;
    wire        hram_done;
    wire        hram_timed_out;
    wire        ring_dropped;
    wire [63:0] ring_dropped_header;
    wire        ring_frame_error;

    capture_dma dma (
        .clk            (clk_hram),
        .rst            (rst_hram),
        .ring_log2      (capture_ring_log2),
        .cap_valid      (frame_valid),
        .cap_data       (frame_data),
        .cap_last       (frame_last),
        .cap_ready      (frame_ready),
        .stop_capture   (stop_capture),
        .drain_valid    (drain_valid),
        .drain_data     (drain_data),
        .drain_commit   (drain_commit),
        .drain_ready    (drain_ready),
        .stop_drain     (stop_drain),
        .cmd_valid      (hram_cmd_valid),
        .cmd_write      (hram_cmd_write),
        .cmd_address    (hram_cmd_address),
        .cmd_count      (hram_cmd_count),
        .cmd_ready      (hram_cmd_ready),
        .write_data     (hram_write_data),
        .write_take     (hram_write_take),
        .read_valid     (hram_read_valid),
        .read_data      (hram_read_data),
        .done           (hram_done),
        .dropped        (ring_dropped),
        .dropped_header (ring_dropped_header),
        .frame_error    (ring_frame_error)
    );

    wire       pin_cs_n;
    wire       pin_reset_n;
    wire       pin_ck_enable;
    wire       pin_dq_drive;
    wire [7:0] pin_dq_rise;
    wire [7:0] pin_dq_fall;
    wire       pin_rwds_drive;
    wire       pin_rwds_rise;
    wire       pin_rwds_fall;
    wire [7:0] pin_dq_in_rise;
    wire [7:0] pin_dq_in_fall;
    wire       pin_rwds_in_rise;
    wire       pin_rwds_in_fall;

    hram_controller hram (
        .clk              (clk_hram),
        .rst              (rst_hram),
        .cmd_valid        (hram_cmd_valid),
        .cmd_write        (hram_cmd_write),
        .cmd_address      (hram_cmd_address),
        .cmd_count        (hram_cmd_count),
        .cmd_ready        (hram_cmd_ready),
        .write_data       (hram_write_data),
        .write_take       (hram_write_take),
        .read_valid       (hram_read_valid),
        .read_data        (hram_read_data),
        .done             (hram_done),
        .timed_out        (hram_timed_out),
        .phy_cs_n         (pin_cs_n),
        .phy_reset_n      (pin_reset_n),
        .phy_ck_enable    (pin_ck_enable),
        .phy_dq_drive     (pin_dq_drive),
        .phy_dq_rise      (pin_dq_rise),
        .phy_dq_fall      (pin_dq_fall),
        .phy_rwds_drive   (pin_rwds_drive),
        .phy_rwds_rise    (pin_rwds_rise),
        .phy_rwds_fall    (pin_rwds_fall),
        .phy_dq_in_rise   (pin_dq_in_rise),
        .phy_dq_in_fall   (pin_dq_in_fall),
        .phy_rwds_in_rise (pin_rwds_in_rise),
        .phy_rwds_in_fall (pin_rwds_in_fall)
    );

    hram_phy hram_pins (
        .clk          (clk_hram),
        .clk_90       (clk_hram_90),
        .rst          (rst_hram),
        .cs_n         (pin_cs_n),
        .reset_n      (pin_reset_n),
        .ck_enable    (pin_ck_enable),
        .dq_drive     (pin_dq_drive),
        .dq_rise      (pin_dq_rise),
        .dq_fall      (pin_dq_fall),
        .rwds_drive   (pin_rwds_drive),
        .rwds_rise    (pin_rwds_rise),
        .rwds_fall    (pin_rwds_fall),
        .dq_in_rise   (pin_dq_in_rise),
        .dq_in_fall   (pin_dq_in_fall),
        .rwds_in_rise (pin_rwds_in_rise),
        .rwds_in_fall (pin_rwds_in_fall),
        .hram_ck      (hram_ck),
        .hram_ck_n    (hram_ck_n),
        .hram_cs_n    (hram_cs_n),
        .hram_rwds    (hram_rwds),
        .hram_dq      (hram_dq),
        .hram_rst_n   (hram_rst_n)
    );

    // capture counters: taken, refused in the core, dropped at the ring,
    // sent to the host, and the ring faults (read time-out, length error)

    event_sync taken_crossing (
        .source_clk   (core_clk),
        .source_event (frame_taken),
        .dest_clk     (host_clk),
        .dest_rst     (rst_host),
        .dest_event   (capture_events[0])
    );

    event_sync refused_crossing (
        .source_clk   (core_clk),
        .source_event (frame_refused),
        .dest_clk     (host_clk),
        .dest_rst     (rst_host),
        .dest_event   (capture_events[1])
    );

    event_sync dropped_crossing (
        .source_clk   (clk_hram),
        .source_event (ring_dropped),
        .dest_clk     (host_clk),
        .dest_rst     (rst_host),
        .dest_event   (capture_events[2])
    );

    assign capture_events[3] = message_sent;

    sync_level #(.WIDTH(2)) fault_sync (
        .clk (host_clk),
        .rst (rst_host),
        .d   ({ring_frame_error, hram_timed_out}),
        .q   (capture_events[5:4])
    );

    // the drop header is watched by testbenches only
    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{1'b0, ring_dropped_header};
    // verilator lint_on UNUSEDSIGNAL

endmodule
