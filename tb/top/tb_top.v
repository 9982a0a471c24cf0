// ---------------------------------------------------------------------------
// tb_top.v : top-level testbench of dyer_top
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

// Testbench processes use blocking assignments and computed delays on purpose.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module tb_top #(
    parameter INLINE = 1
);

    // ========================================================================
    // Pins
    // ========================================================================

    wire        clk_25m;
    wire [3:0]  rxc;
    wire [15:0] rxd;
    wire [3:0]  rx_ctl;
    wire [3:0]  txc;
    wire [15:0] txd;
    wire [3:0]  tx_ctl;
    wire [3:0]  mdc;
    wire [3:0]  mdio;
    wire [3:0]  phy_rst_n;
    wire [3:0]  phy_int_n = 4'hf;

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

    // The relay monitor's any-change process reads as a second clocking of these to lint.
    /* verilator lint_off SYNCASYNCNET */
    wire [1:0]  relay_a;
    wire [1:0]  relay_b;
    /* verilator lint_on SYNCASYNCNET */
    wire [3:0]  led;

    // board pull resistors
    pullup   (mdio[0]);
    pullup   (mdio[1]);
    pullup   (mdio[2]);
    pullup   (mdio[3]);
    pulldown (hram_rwds);
    pulldown (hram_dq[0]);
    pulldown (hram_dq[1]);
    pulldown (hram_dq[2]);
    pulldown (hram_dq[3]);
    pulldown (hram_dq[4]);
    pulldown (hram_dq[5]);
    pulldown (hram_dq[6]);
    pulldown (hram_dq[7]);

    // ========================================================================
    // Design under test
    // ========================================================================

    dyer_top #(
        .INLINE (INLINE)
    ) dut (
        .clk_25m      (clk_25m),
        .phy0_rxc     (rxc[0]),     .phy0_rxd    (rxd[3:0]),   .phy0_rx_ctl (rx_ctl[0]),
        .phy0_txc     (txc[0]),     .phy0_txd    (txd[3:0]),   .phy0_tx_ctl (tx_ctl[0]),
        .phy0_mdc     (mdc[0]),     .phy0_mdio   (mdio[0]),
        .phy0_rst_n   (phy_rst_n[0]), .phy0_int_n (phy_int_n[0]),
        .phy1_rxc     (rxc[1]),     .phy1_rxd    (rxd[7:4]),   .phy1_rx_ctl (rx_ctl[1]),
        .phy1_txc     (txc[1]),     .phy1_txd    (txd[7:4]),   .phy1_tx_ctl (tx_ctl[1]),
        .phy1_mdc     (mdc[1]),     .phy1_mdio   (mdio[1]),
        .phy1_rst_n   (phy_rst_n[1]), .phy1_int_n (phy_int_n[1]),
        .phy2_rxc     (rxc[2]),     .phy2_rxd    (rxd[11:8]),  .phy2_rx_ctl (rx_ctl[2]),
        .phy2_txc     (txc[2]),     .phy2_txd    (txd[11:8]),  .phy2_tx_ctl (tx_ctl[2]),
        .phy2_mdc     (mdc[2]),     .phy2_mdio   (mdio[2]),
        .phy2_rst_n   (phy_rst_n[2]), .phy2_int_n (phy_int_n[2]),
        .phy3_rxc     (rxc[3]),     .phy3_rxd    (rxd[15:12]), .phy3_rx_ctl (rx_ctl[3]),
        .phy3_txc     (txc[3]),     .phy3_txd    (txd[15:12]), .phy3_tx_ctl (tx_ctl[3]),
        .phy3_mdc     (mdc[3]),     .phy3_mdio   (mdio[3]),
        .phy3_rst_n   (phy_rst_n[3]), .phy3_int_n (phy_int_n[3]),
        .hram_ck      (hram_ck),
        .hram_ck_n    (hram_ck_n),
        .hram_cs_n    (hram_cs_n),
        .hram_rwds    (hram_rwds),
        .hram_dq      (hram_dq),
        .hram_rst_n   (hram_rst_n),
        .host_clk     (host_clk),
        .host_d       (host_d),
        .host_rxf_n   (host_rxf_n),
        .host_txe_n   (host_txe_n),
        .host_rd_n    (host_rd_n),
        .host_wr_n    (host_wr_n),
        .host_oe_n    (host_oe_n),
        .host_siwu_n  (host_siwu_n),
        .relay_a      (relay_a),
        .relay_b      (relay_b),
        .led          (led)
    );

    // ========================================================================
    // Run settings
    // ========================================================================

    reg  [63:0] origin_ps;
    reg  [63:0] timeout_ps;
    reg  [63:0] xcheck_ps;
    reg  [63:0] settle_ps;
    reg signed [63:0] ref_ppb;
    integer     scanned;
    integer     value;

    // Traffic time zero is set once the boot load has been answered.
    initial begin
        origin_ps = {64{1'b1}};
        timeout_ps = 64'd10000000000;
        settle_ps = 64'd5000000;
        ref_ppb = 0;
        value = 0;
        if ($value$plusargs("timeout_us=%d", value))
            timeout_ps = 64'd1000000 * value;
        if ($value$plusargs("settle_us=%d", value))
            settle_ps = 64'd1000000 * value;
        xcheck_ps = {64{1'b1}};
        if ($value$plusargs("xcheck_us=%d", value))
            xcheck_ps = 64'd1000000 * value;
        scanned = $value$plusargs("ref_ppb=%d", ref_ppb);
    end

    // ========================================================================
    // Reference oscillator
    // ========================================================================

    reg         osc;
    reg  [63:0] osc_edge_as;
    reg  [63:0] osc_half_as;
    reg  [63:0] osc_stop_end_ps;

    assign clk_25m = osc;

    // A stop (hook 15) holds the oscillator low from its next rising edge until the first
    // rising edge of the same phase after osc_stop_end_ps.
    initial begin
        osc = 1'b0;
        osc_stop_end_ps = 64'd0;
        #1;
        osc_half_as = 64'd20000000000 - 20 * ref_ppb;
        osc_edge_as = 64'd1000000;
        forever begin
            osc_edge_as = osc_edge_as + osc_half_as;
            #((osc_edge_as / 1000000) - $time);
            if (!osc && $time < osc_stop_end_ps) begin
                while (osc_edge_as / 1000000 < osc_stop_end_ps)
                    osc_edge_as = osc_edge_as + 2 * osc_half_as;
                #((osc_edge_as / 1000000) - $time);
            end
            osc = ~osc;
        end
    end

    // ========================================================================
    // PHYs
    // ========================================================================

    wire [3:0]  source_done;
    wire [3:0]  sink_busy;
    wire [31:0] source_errors [0:3];
    wire [31:0] sink_errors   [0:3];
    wire [31:0] sink_frames   [0:3];
    wire [31:0] sink_bad      [0:3];

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : phy
            rgmii_source #(
                .PORT (port)
            ) source (
                .origin_ps (origin_ps),
                .rxc       (rxc[port]),
                .rxd       (rxd[4*port+3:4*port]),
                .rx_ctl    (rx_ctl[port]),
                .done      (source_done[port]),
                .errors    (source_errors[port])
            );

            rgmii_sink #(
                .PORT (port)
            ) sink (
                .origin_ps (origin_ps),
                .txc       (txc[port]),
                .txd       (txd[4*port+3:4*port]),
                .tx_ctl    (tx_ctl[port]),
                .busy      (sink_busy[port]),
                .frames    (sink_frames[port]),
                .bad_frames (sink_bad[port]),
                .errors    (sink_errors[port])
            );
        end
    endgenerate

    // ========================================================================
    // HyperRAM
    // ========================================================================

    wire [31:0] hram_errors;
    wire [31:0] hram_writes;
    wire [31:0] hram_reads;

    hyperram_model hyperram (
        .ck     (hram_ck),
        .ck_n   (hram_ck_n),
        .cs_n   (hram_cs_n),
        .rwds   (hram_rwds),
        .dq     (hram_dq),
        .rst_n  (hram_rst_n),
        .errors (hram_errors),
        .writes (hram_writes),
        .reads  (hram_reads)
    );

    // ========================================================================
    // Host bridge
    // ========================================================================

    reg         host_run;
    reg         host_busy;
    reg  [63:0] host_busy_ps;
    reg  [31:0] queue_tail;
    wire [31:0] queue_head;
    wire [31:0] replies;
    wire [31:0] records;
    wire [31:0] captures;
    wire [31:0] bridge_errors;
    wire [31:0] write_run;

    ft245_bridge bridge (
        .run        (host_run),
        .busy       (host_busy),
        .room       (dut.shell.pins.room),
        .clk        (host_clk),
        .d          (host_d),
        .rxf_n      (host_rxf_n),
        .txe_n      (host_txe_n),
        .rd_n       (host_rd_n),
        .wr_n       (host_wr_n),
        .oe_n       (host_oe_n),
        .siwu_n     (host_siwu_n),
        .queue_tail (queue_tail),
        .queue_head (queue_head),
        .replies    (replies),
        .records    (records),
        .captures   (captures),
        .write_run  (write_run),
        .errors     (bridge_errors)
    );

    // the host takes no byte while busy
    initial host_busy = 1'b0;

    always @(posedge host_busy) begin
        #(host_busy_ps);
        host_busy = 1'b0;
    end

    // ========================================================================
    // Domain resets
    // ========================================================================

    reg  [15:0] hold;
    reg  [63:0] hold_ps [0:15];
    integer     errors;

    initial hold = 16'd0;

`include "tb_hooks.vh"

    // ========================================================================
    // Run control
    // ========================================================================

    integer     control;
    integer     kind;
    integer     length;
    integer     domain;
    integer     expected;
    integer     boot_replies;
    integer     i;
    reg  [7:0]  token;
    reg  [63:0] event_ps;
    reg  [63:0] duration_ps;
    reg  [63:0] base_ps;
    reg  [63:0] margin_ps;
    reg         stimulus_done;
    // header line, read and dropped
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [255*8-1:0] line;
    /* verilator lint_on UNUSEDSIGNAL */

    task wait_until_ps;
        input [63:0] when_ps;
        begin
            if (when_ps > $time)
                #(when_ps - $time);
        end
    endtask

    initial begin
        host_run = 1'b1;
        queue_tail = 0;
        expected = 0;
        errors = 0;
        stimulus_done = 1'b0;
        base_ps = 0;
        #1;
        control = $fopen("host.ev", "r");
        if (control == 0) begin
            $display("tb_top: no host.ev");
            errors = errors + 1;
            stimulus_done = 1'b1;
        end else
            scanned = $fgets(line, control);
        while (!stimulus_done) begin
            kind = 0;
            scanned = $fscanf(control, "%d", kind);
            if (scanned != 1) begin
                $display("tb_top: host.ev ends without an end event");
                errors = errors + 1;
                stimulus_done = 1'b1;
            end else if (kind == 1) begin
                scanned = $fscanf(control, "%d %d", event_ps, length);
                for (i = 0; i < length; i = i + 1) begin
                    scanned = $fscanf(control, "%h", token);
                    bridge.queue[(queue_tail + i) & 32'h3fffff] = token;
                end
                wait_until_ps(base_ps + event_ps);
                queue_tail = queue_tail + length;
            end else if (kind == 2) begin
                scanned = $fscanf(control, "%d %d %d", event_ps, domain, duration_ps);
                wait_until_ps(base_ps + event_ps);
                if (domain < 0 || domain > 15 || hold[domain]) begin
                    $display("%t tb_top: reset of domain %0d refused", $time, domain);
                    errors = errors + 1;
                end else begin
                    hold_ps[domain] = duration_ps;
                    hold[domain] = 1'b1;
                end
            end else if (kind == 5) begin
                scanned = $fscanf(control, "%d %d", event_ps, duration_ps);
                wait_until_ps(base_ps + event_ps);
                if (host_busy) begin
                    $display("%t tb_top: host busy while busy", $time);
                    errors = errors + 1;
                end else begin
                    host_busy_ps = duration_ps;
                    host_busy = 1'b1;
                end
            end else if (kind == 3) begin
                scanned = $fscanf(control, "%d %d", event_ps, expected);
                wait_until_ps(base_ps + event_ps);
                stimulus_done = 1'b1;
            end else if (kind == 4) begin
                scanned = $fscanf(control, "%d %d", boot_replies, margin_ps);
                while (replies < boot_replies && $time < timeout_ps)
                    #(100000);
                origin_ps = $time + margin_ps;
                base_ps = origin_ps;
                if (xcheck_ps > origin_ps)
                    xcheck_ps = origin_ps;
                $display("%t tb_top: boot load done, traffic starts at %0d ps", $time, origin_ps);
            end else begin
                $display("tb_top: unknown host.ev kind %0d", kind);
                errors = errors + 1;
                stimulus_done = 1'b1;
            end
        end
    end

    // ========================================================================
    // Checks on control outputs
    // ========================================================================

    wire [31:0] control_outputs = {relay_a, relay_b, led, txc, tx_ctl, mdc, phy_rst_n,
                                   hram_ck, hram_ck_n, hram_cs_n, hram_rst_n,
                                   host_rd_n, host_wr_n, host_oe_n, host_siwu_n};

    // data buses while enabled, pulled buses always
    wire [36:0] enabled_data = {txd[15:12] & {4{tx_ctl[3]}}, txd[11:8] & {4{tx_ctl[2]}},
                                txd[7:4] & {4{tx_ctl[1]}}, txd[3:0] & {4{tx_ctl[0]}},
                                host_d & {8{~host_wr_n}}, mdio, hram_dq, hram_rwds};
    integer     unknown_outputs;
    integer     relay_drops;
    reg  [3:0]  relays;
    reg  [3:0]  relays_at_origin;

    initial begin
        unknown_outputs = 0;
        relay_drops = 0;
        relays = 4'd0;
        relays_at_origin = 4'd0;
    end

    always @(control_outputs or enabled_data) begin
        if ($time >= xcheck_ps && (^{control_outputs, enabled_data} === 1'bx)) begin
            if (unknown_outputs < 10)
                $display("%t tb_top: unknown control output %b data %b", $time,
                         control_outputs, enabled_data);
            unknown_outputs = unknown_outputs + 1;
        end
    end

    initial begin
        #2;
        while ($time < xcheck_ps)
            #(100000);
        if (^{control_outputs, enabled_data} === 1'bx) begin
            $display("%t tb_top: unknown control output %b data %b", $time,
                     control_outputs, enabled_data);
            unknown_outputs = unknown_outputs + 1;
        end
    end

    // End of the configuration reset
    wire        in_reset = |{dut.shell.rst_rx, dut.shell.rst_tx, dut.shell.rst_tx_copy,
                             dut.shell.rst_hram, dut.shell.rst_core, dut.shell.rst_host};
    reg  [63:0] reset_end_ps;

    // +xcheck_reset starts the check for unknown outputs as soon as every domain is out of reset
    initial begin
        reset_end_ps = 0;
        wait (in_reset === 1'b1);
        wait (in_reset === 1'b0);
        reset_end_ps = $time;
        $display("%t tb_top: every domain out of reset", $time);
        if ($test$plusargs("xcheck_reset") && xcheck_ps > $time)
            xcheck_ps = $time;
    end

    always @(relay_a or relay_b) begin
        if ({relay_a, relay_b} !== relays) begin
            $display("%t tb_top: relays A %b B %b", $time, relay_a, relay_b);
            if ($time > origin_ps && (relays & ~{relay_a, relay_b}) != 4'd0)
                relay_drops = relay_drops + 1;
            relays = {relay_a, relay_b};
        end
    end

    always @(origin_ps) begin
        #1;
        relays_at_origin = {relay_a, relay_b};
    end

    // ========================================================================
    // End of run
    // ========================================================================

    integer     status;
    integer     total;
    reg         timed_out;

    wire quiet = stimulus_done && queue_head == queue_tail && replies >= expected &&
                 source_done == 4'hf && sink_busy == 4'h0 && hold == 16'd0 && !host_busy;

    initial begin
        timed_out = 1'b0;
        #2;
        while (!quiet && $time < timeout_ps)
            #(100000);
        if ($time >= timeout_ps)
            timed_out = 1'b1;
        else begin
            #(settle_ps);
            while (!quiet && $time < timeout_ps)
                #(100000);
            timed_out = $time >= timeout_ps;
        end

        total = errors + bridge_errors + unknown_outputs + timed_out + hram_errors;
        for (i = 0; i < 4; i = i + 1)
            total = total + source_errors[i] + sink_errors[i];
        status = $fopen("tb_status.txt", "w");
        $fwrite(status, "# dyer-ips tb_status 1\n");
        $fwrite(status, "result %0s\n", total == 0 ? "pass" : "fail");
        $fwrite(status, "sim_time_ps %0d\n", $time);
        $fwrite(status, "origin_ps %0d\n", origin_ps);
        $fwrite(status, "timeout %0d\n", timed_out);
        $fwrite(status, "control_errors %0d\n", errors);
        $fwrite(status, "bridge_errors %0d\n", bridge_errors);
        $fwrite(status, "unknown_outputs %0d\n", unknown_outputs);
        $fwrite(status, "reset_end_ps %0d\n", reset_end_ps);
        for (i = 0; i < 4; i = i + 1) begin
            $fwrite(status, "source_errors %0d %0d\n", i, source_errors[i]);
            $fwrite(status, "sink_errors %0d %0d\n", i, sink_errors[i]);
            $fwrite(status, "sink_frames %0d %0d\n", i, sink_frames[i]);
            $fwrite(status, "sink_bad_frames %0d %0d\n", i, sink_bad[i]);
        end
        $fwrite(status, "host_bytes %0d %0d\n", queue_head, queue_tail);
        $fwrite(status, "replies %0d %0d\n", replies, expected);
        $fwrite(status, "records %0d\n", records);
        $fwrite(status, "host_write_run %0d\n", write_run);
        $fwrite(status, "captures %0d\n", captures);
        $fwrite(status, "hram_errors %0d\n", hram_errors);
        $fwrite(status, "hram_words %0d %0d\n", hram_writes, hram_reads);
        $fwrite(status, "relays_at_origin %0d\n", relays_at_origin);
        $fwrite(status, "relay_drops %0d\n", relay_drops);
        $fwrite(status, "reset_violations %0d\n", reset_violations);
        $fclose(status);
        $display("%t tb_top: %0s, %0d errors", $time, total == 0 ? "pass" : "FAIL", total);
        $finish;
    end

endmodule
