// ---------------------------------------------------------------------------
// tb_hooks.vh : reset hooks and crossing assertions of the testbench
// ---------------------------------------------------------------------------
// Hooks: 0 to 3 rx0 to rx3, 4 tx, 5 hram, 6 core, 7 host, 8 ref, 9 to 12 tx0 to tx3,
// 13 lost lock of PLL A, 14 lost lock of PLL B, 15 reference oscillator stopped.

// ===========================================================================
// Domain resets through the shell's hold input
// ===========================================================================

// The force is made again on every change, because Icarus evaluates its value only once.
always @(hold)
    force dut.shell_hold = hold[7:0];

`define TB_HOLD(index) \
    always @(posedge hold[index]) begin \
        #(hold_ps[index]); \
        hold[index] = 1'b0; \
    end

`define TB_NO_HOLD(index) \
    always @(posedge hold[index]) begin \
        $display("%t tb_top: the design has no reset hook for domain %0d", $time, index); \
        errors = errors + 1; \
        hold[index] = 1'b0; \
    end

`TB_HOLD(0)
`TB_HOLD(1)
`TB_HOLD(2)
`TB_HOLD(3)
`TB_HOLD(4)
`TB_HOLD(5)
`TB_HOLD(6)
`TB_HOLD(7)
`TB_NO_HOLD(9)
`TB_NO_HOLD(10)
`TB_NO_HOLD(11)
`TB_NO_HOLD(12)

// ===========================================================================
// Reference domain and PLL lock
// ===========================================================================

// The reference domain has no hold input. Its power-on counter is held at zero instead,
// which repeats the reset that follows configuration.
always @(posedge hold[8]) begin
    force dut.shell.power_on = 4'd0;
    #(hold_ps[8]);
    release dut.shell.power_on;
    hold[8] = 1'b0;
end

// The PLL model drops LOCK and its outputs while lost_lock is set, and locks again 32
// reference periods after it is cleared. It is forced back to zero, because a released
// variable keeps its forced value.
always @(posedge hold[13]) begin
    force dut.shell.clocks.pll_a.lost_lock = 1'b1;
    #(hold_ps[13]);
    force dut.shell.clocks.pll_a.lost_lock = 1'b0;
    hold[13] = 1'b0;
end

always @(posedge hold[14]) begin
    force dut.shell.clocks.pll_b.lost_lock = 1'b1;
    #(hold_ps[14]);
    force dut.shell.clocks.pll_b.lost_lock = 1'b0;
    hold[14] = 1'b0;
end

// A stopped oscillator also freezes the reference domain. Both PLL models lose lock three
// input periods after the last edge and lock again 32 periods after it returns.
always @(posedge hold[15]) begin
    osc_stop_end_ps = $time + hold_ps[15];
    #(hold_ps[15]);
    hold[15] = 1'b0;
end

// ===========================================================================
// No transfer into logic in reset
// ===========================================================================

// Each check names one side of a crossing, its clock, the transfer it makes and the reset
// of the logic behind it. A new crossing (the HyperRAM pair) adds one line per side.
integer reset_violations;

initial reset_violations = 0;

`define TB_NO_TRANSFER(name, port, clock, transfer, in_reset) \
    always @(posedge clock) begin \
        if ((transfer) === 1'b1 && (in_reset) === 1'b1) begin \
            if (reset_violations < 10) \
                $display("%t tb_top: %0s %0d while the logic behind it is in reset", \
                         $time, name, port); \
            reset_violations = reset_violations + 1; \
            errors = errors + 1; \
        end \
    end

`define TB_PORT_CHECKS(p) \
    `TB_NO_TRANSFER("rx FIFO write, port", p, dut.shell.phy_rxc[p], \
                    dut.shell.rx[p].port.fifo.write_fire, dut.shell.rst_core[1 + p]) \
    `TB_NO_TRANSFER("rx word to the core, port", p, dut.shell.core_clk, \
                    dut.shell.rx_valid[p] && dut.shell.rx_ready[p], \
                    dut.shell.rst_rx[p] || dut.shell.rst_core[1 + p]) \
    `TB_NO_TRANSFER("tx word from the core, port", p, dut.shell.core_clk, \
                    dut.shell.tx_valid[p] && dut.shell.tx_ready[p], \
                    dut.shell.rst_tx_copy[p] || dut.shell.rst_core[5 + p]) \
    `TB_NO_TRANSFER("tx crossing read, port", p, dut.shell.clk_tx, \
                    dut.shell.tx[p].port.fifo_valid && dut.shell.tx[p].port.fifo_ready, \
                    dut.shell.rst_core[5 + p] || dut.shell.rst_tx_copy[p]) \
    `TB_NO_TRANSFER("TX_EN, port", p, dut.shell.clk_tx, \
                    dut.shell.tx[p].port.phy_tx_ctl, dut.shell.rst_tx_copy[p])

`TB_PORT_CHECKS(0)
`TB_PORT_CHECKS(1)
`TB_PORT_CHECKS(2)
`TB_PORT_CHECKS(3)

`TB_NO_TRANSFER("record word from the core", 0, dut.shell.core_clk,
                dut.shell.up_valid && dut.shell.up_ready,
                dut.shell.rst_host || dut.shell.rst_core[9])
`TB_NO_TRANSFER("record FIFO read", 0, dut.shell.host_clk,
                dut.shell.records.word_valid && dut.shell.records.word_ready,
                dut.shell.rst_core[9] || dut.shell.rst_host)
`TB_NO_TRANSFER("register strobe", 0, dut.shell.core_clk,
                dut.shell.reg_write || dut.shell.reg_read,
                dut.shell.rst_host || dut.shell.rst_core[10])
`TB_NO_TRANSFER("register access answered", 0, dut.shell.host_clk,
                dut.shell.remote_done && !dut.shell.remote_failed,
                dut.shell.rst_core[10] || dut.shell.rst_host)
`TB_NO_TRANSFER("host byte read", 0, dut.shell.host_clk,
                !host_rd_n && !host_rxf_n, dut.shell.rst_host)
`TB_NO_TRANSFER("host byte written", 0, dut.shell.host_clk,
                !host_wr_n && !host_txe_n, dut.shell.rst_host)

// ===========================================================================
// Relay pins
// ===========================================================================

integer relay_file;

initial begin
    relay_file = $fopen("relays.txt", "w");
    $fwrite(relay_file, "# dyer-ips relays 1\n");
    $fwrite(relay_file, "# time_ps and relay_a, relay_b as four bits at every change\n");
end

always @(relay_a or relay_b) begin
    $fwrite(relay_file, "%0d %0d\n", $time, {relay_a, relay_b});
    $fflush(relay_file);
end

// ===========================================================================
// SWAP writes on the core register bus, which give the model the real swap times
// ===========================================================================

integer swap_file;

initial begin
    swap_file = $fopen("swaps.txt", "w");
    $fwrite(swap_file, "# dyer-ips swaps 1\n");
    $fwrite(swap_file, "# time_ps of every SWAP register write, marked when a pending swap ignores it\n");
end

// A SWAP written while one is pending is ignored by the device, and the model has no
// way to tell the two apart, so the line is marked and the comparison refuses the run.
// A netlist of the core has no swap_pending to read, so the smoke test marks nothing.
always @(posedge dut.core.clk) begin
    if (dut.core.reg_write && dut.core.reg_addr == 16'h0160 && dut.core.reg_wdata[0]) begin
`ifndef TB_NETLIST
        if (dut.core.registers.swap_pending)
            $fwrite(swap_file, "%0d ignored\n", $time);
        else
`endif
            $fwrite(swap_file, "%0d\n", $time);
        $fflush(swap_file);
    end
end

// Capture ring: a smaller ring on request, and every frame that is not stored, by port and
// frame number (D dropped at the ring, R cut at the core side by a reset of the hram domain)
integer capture_file;
integer capture_ring_log2;
reg  [63:0] capture_start;

initial begin
    capture_start = 64'd0;
    capture_file = $fopen("capture_drops.txt", "w");
    $fwrite(capture_file, "# dyer-ips capture_drops 1\n");
    $fwrite(capture_file, "# kind port frame time_ps\n");
    if ($value$plusargs("capture_ring_log2=%d", capture_ring_log2)) begin
        force dut.shell.capture_ring_log2 = capture_ring_log2[4:0];
        $fwrite(capture_file, "# ring_log2 %0d\n", capture_ring_log2);
    end
    $fflush(capture_file);

    // the size that the DMA sees, so that a force lost to optimization is caught
    #1000000;
    $fwrite(capture_file, "# ring_log2_seen %0d\n", dut.shell.dma.ring_log2);
    $fflush(capture_file);
end

always @(posedge dut.shell.clk_hram) begin
    if (dut.shell.ring_dropped) begin
        $fwrite(capture_file, "D %0d %0d %0d\n", dut.shell.ring_dropped_header[63:62],
                dut.shell.ring_dropped_header[47:32], $time);
        $fflush(capture_file);
    end
end

always @(posedge dut.core.clk) begin
    if (dut.shell.capture.start)
        capture_start = dut.shell.cap_data;
    if (dut.shell.capture.frame_refused) begin
        $fwrite(capture_file, "R %0d %0d %0d\n", capture_start[63:62], capture_start[47:32],
                $time);
        $fflush(capture_file);
    end
end

// Walked bytes of every job, for the comparison with the model's skipping. A job
// too far behind its port to use its hit records ("behind") walks every byte from
// then on.
integer walk_file;
integer walk_count [0:7];

initial begin
    walk_file = $fopen("walked.txt", "w");
    $fwrite(walk_file, "# dyer-ips walked 1\n");
`ifdef TB_NETLIST
    $fwrite(walk_file, "# netlist: the core's walk counters are not visible\n");
`else
    $fwrite(walk_file, "# port frame group_slot walked_bytes behind lane time, of every job result\n");
`endif
end

`define TB_WALKED(q, l) \
    initial walk_count[2*q + l] = 0; \
    always @(posedge dut.core.clk) begin \
        if (dut.core.res_valid[2*q + l]) begin \
            $fwrite(walk_file, "%0d %0d %0d %0d %0d %0d %0d\n", dut.core.res_port[2*(2*q + l) +: 2], \
                    dut.core.res_frame_no[16*(2*q + l) +: 16], \
                    dut.core.pair[q].lanes.lanes[l].lane.group_slot, \
                    walk_count[2*q + l] + dut.core.walk_byte[2*q + l], \
                    dut.core.pair[q].lanes.lanes[l].lane.skipper.behind, 2*q + l, $time); \
            $fflush(walk_file); \
            walk_count[2*q + l] = 0; \
        end else if (dut.core.walk_byte[2*q + l]) \
            walk_count[2*q + l] = walk_count[2*q + l] + 1; \
    end

`ifndef TB_NETLIST
`TB_WALKED(0, 0)
`TB_WALKED(0, 1)
`TB_WALKED(1, 0)
`TB_WALKED(1, 1)
`TB_WALKED(2, 0)
`TB_WALKED(2, 1)
`TB_WALKED(3, 0)
`TB_WALKED(3, 1)
`endif

// ===========================================================================
// Host bridge output enable, switched on a cycle before WR# falls
// ===========================================================================

// The output budget gives the enable of D[7:0] two CLKOUT periods, so WR# must
// never be low in a cycle whose enable was off in the cycle before.
reg host_drive_before;

initial host_drive_before = 1'b0;

always @(posedge host_clk) begin
    if (!host_wr_n && !host_drive_before) begin
        $display("%t tb_top: WR# low without D[7:0] driven in the cycle before", $time);
        errors = errors + 1;
    end
    host_drive_before <= dut.shell.host_d_drive;
end
