// ---------------------------------------------------------------------------
// rate_top.v : rate monitor around the top-level testbench
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

// Monitor processes use blocking assignments on purpose.
/* verilator lint_off BLKSEQ */

module rate_top #(
    parameter INLINE = 1
);

    tb_top #(
        .INLINE (INLINE)
    ) tb ();

    // Lines of rate_monitor.txt, times in ps from the start of the simulation:
    //   D time port frame                                      descriptor taken
    //   J time lane port frame group payload_length backlog   job handed to a lane
    //   E time lane port frame walked busy_cycles walked_total  job result
    //   M time bucket lane                                     bucket moved
    //   L time port bucket live victim free_victim way_victim room
    //                                                          lookup needing a victim or retried
    //   S time port set holders                                lookup retried on a pending frame
    //   B time port store dispatch table other                 receive stall, cycles
    //   O time port reason store dispatch table other          frame lost in the MAC
    integer log;

    initial begin
        log = $fopen("rate_monitor.txt", "w");
        $fwrite(log, "# dyer-ips rate_monitor 1\n");
    end

    wire clk = tb.dut.core.clk;

    // ========================================================================
    // Descriptors and job hand-offs
    // ========================================================================

    wire [3:0] taken = tb.dut.core.fd_valid & tb.dut.core.fd_ready;
    integer    port;

    always @(posedge clk) begin
        for (port = 0; port < 4; port = port + 1)
            if (taken[port])
                $fwrite(log, "D %0d %0d %0d\n", $time, port,
                        tb.dut.core.fd_frame_no[16 * port +: 16]);
    end

    wire [7:0] handoff = tb.dut.core.job_valid & tb.dut.core.job_ready;
    integer    lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            if (handoff[lane])
                $fwrite(log, "J %0d %0d %0d %0d %0d %0d %0d\n", $time, lane,
                        tb.dut.core.job_port, tb.dut.core.job_frame_no,
                        tb.dut.core.job_group, tb.dut.core.job_payload_len,
                        tb.dut.core.dispatch.backlog[lane]);
    end

    // ========================================================================
    // Lane results and walked bytes
    // ========================================================================

    // The retired byte count is cleared only when a walk starts, so a job
    // abandoned before its walk reports zero instead of the previous count.
`define RATE_LANE(index, pair_index, member) \
    reg  [63:0] busy_``index; \
    reg  [63:0] walked_``index; \
    reg         started_``index; \
    initial begin \
        busy_``index = 0; \
        walked_``index = 0; \
        started_``index = 1'b0; \
    end \
    always @(posedge clk) begin \
        if (tb.dut.core.pair[pair_index].lanes.lanes[member].lane.job != 3'd0) \
            busy_``index = busy_``index + 1; \
        if (handoff[index]) \
            started_``index = 1'b0; \
        if (tb.dut.core.pair[pair_index].lanes.lanes[member].lane.init) \
            started_``index = 1'b1; \
        if (tb.dut.core.pair[pair_index].lanes.lanes[member].lane.res_valid) begin \
            if (started_``index) \
                walked_``index = walked_``index + \
                    tb.dut.core.pair[pair_index].lanes.lanes[member].lane.retire.arch_count; \
            $fwrite(log, "E %0d %0d %0d %0d %0d %0d %0d\n", $time, index, \
                    tb.dut.core.pair[pair_index].lanes.lanes[member].lane.port, \
                    tb.dut.core.pair[pair_index].lanes.lanes[member].lane.frame_no, \
                    started_``index ? \
                        tb.dut.core.pair[pair_index].lanes.lanes[member].lane.retire.arch_count : \
                        12'd0, \
                    busy_``index, walked_``index); \
        end \
    end

    `RATE_LANE(0, 0, 0)
    `RATE_LANE(1, 0, 1)
    `RATE_LANE(2, 1, 0)
    `RATE_LANE(3, 1, 1)
    `RATE_LANE(4, 2, 0)
    `RATE_LANE(5, 2, 1)
    `RATE_LANE(6, 3, 0)
    `RATE_LANE(7, 3, 1)

    // ========================================================================
    // Migrations
    // ========================================================================

    always @(posedge clk) begin
        if (tb.dut.core.dispatch.stat_migrate)
            $fwrite(log, "M %0d %0d %0d\n", $time, tb.dut.core.dispatch.side_bucket,
                    tb.dut.core.dispatch.side_lane);
    end

    // ========================================================================
    // Flow-table victims and lookup retries
    // ========================================================================

    // Stage 9 of a lookup (engine state 2) decides whether the replaced way
    // needs a victim and whether the lookup is retried. The replaced way's
    // bucket is the effective bucket stored in the way, also when it is free.
    wire look9 = tb.dut.core.dispatch.table_unit.eng == 4'd2 &&
                 tb.dut.core.dispatch.table_unit.stage == 4'd9;

    always @(posedge clk) begin
        if (look9 && (tb.dut.core.dispatch.table_unit.need_now ||
                      tb.dut.core.dispatch.table_unit.retry_now))
            $fwrite(log, "L %0d %0d %0d %0d %0d %0d %0d %0d\n", $time,
                    tb.dut.core.dispatch.table_unit.req_port,
                    tb.dut.core.dispatch.table_unit.ev_bucket,
                    tb.dut.core.dispatch.table_unit.old_valid,
                    tb.dut.core.dispatch.table_unit.need_now,
                    tb.dut.core.dispatch.table_unit.new_vic_ok,
                    tb.dut.core.dispatch.table_unit.way_vic_q,
                    tb.dut.core.dispatch.table_unit.lk_room);
    end

    // A lookup that finds its set or its own port with a frame still pending
    // is retried from the idle engine (state 1) without reading the set. The
    // line gives the ports whose pending frame holds the set, and the own
    // port when its frame is pending in any set. The retry test is registered,
    // so a frame that ended a cycle before leaves no port.
    wire look_busy = tb.dut.core.dispatch.table_unit.eng == 4'd1 &&
                     !tb.dut.core.dispatch.table_unit.gap &&
                     !tb.dut.core.dispatch.table_unit.fe_any &&
                     tb.dut.core.dispatch.table_unit.lk_req &&
                     tb.dut.core.dispatch.table_unit.busy_q;
    reg [3:0] set_holders;
    integer   holder;

    always @(posedge clk) begin
        for (holder = 0; holder < 4; holder = holder + 1)
            set_holders[holder] = tb.dut.core.dispatch.table_unit.pend_busy[holder] &&
                (tb.dut.core.dispatch.table_unit.pend_set[holder] ==
                 tb.dut.core.dispatch.table_unit.lk_set ||
                 tb.dut.core.dispatch.table_unit.lk_port == holder[1:0]);
        if (look_busy)
            $fwrite(log, "S %0d %0d %0d %0d\n", $time, tb.dut.core.dispatch.table_unit.lk_port,
                    tb.dut.core.dispatch.table_unit.lk_set, set_holders);
    end

    // ========================================================================
    // Receive stalls and losses
    // ========================================================================

    // A stall is a cycle with a word waiting in the receive FIFO that the front
    // end does not take. Its reason is read from the front end's own state: a
    // descriptor that the dispatcher has not taken, too little room in the
    // store, or a prefilter table write. Stalls of 64 cycles or more are logged.
`define RATE_PORT(index) \
    reg  [31:0] stall_store_``index; \
    reg  [31:0] stall_dispatch_``index; \
    reg  [31:0] stall_table_``index; \
    reg  [31:0] stall_other_``index; \
    reg  [1:0]  reason_``index; \
    initial begin \
        stall_store_``index = 0; \
        stall_dispatch_``index = 0; \
        stall_table_``index = 0; \
        stall_other_``index = 0; \
        reason_``index = 2'd3; \
    end \
    always @(posedge clk) begin \
        if (tb.dut.core.port[index].front.rx_valid && \
            !tb.dut.core.port[index].front.rx_ready) begin \
            if (tb.dut.core.port[index].front.ending && !tb.dut.core.port[index].front.fd_sent) \
                stall_dispatch_``index = stall_dispatch_``index + 1; \
            else if (!tb.dut.core.port[index].front.room_ok) \
                stall_store_``index = stall_store_``index + 1; \
            else if (tb.dut.core.port[index].front.pw_pending) \
                stall_table_``index = stall_table_``index + 1; \
            else \
                stall_other_``index = stall_other_``index + 1; \
        end else if (stall_store_``index + stall_dispatch_``index + stall_table_``index + \
                     stall_other_``index != 0) begin \
            if (stall_store_``index + stall_dispatch_``index + stall_table_``index + \
                stall_other_``index >= 64) begin \
                $fwrite(log, "B %0d %0d %0d %0d %0d %0d\n", $time, index, stall_store_``index, \
                        stall_dispatch_``index, stall_table_``index, stall_other_``index); \
                if (stall_store_``index >= stall_dispatch_``index && \
                    stall_store_``index >= stall_table_``index) \
                    reason_``index = 2'd0; \
                else if (stall_dispatch_``index >= stall_table_``index) \
                    reason_``index = 2'd1; \
                else \
                    reason_``index = 2'd2; \
            end \
            stall_store_``index = 0; \
            stall_dispatch_``index = 0; \
            stall_table_``index = 0; \
            stall_other_``index = 0; \
        end \
    end \
    always @(posedge tb.rxc[index]) begin \
        if (tb.dut.shell.port_events_rx[4 * index]) \
            $fwrite(log, "O %0d %0d %0d %0d %0d %0d %0d\n", $time, index, reason_``index, \
                    stall_store_``index, stall_dispatch_``index, stall_table_``index, \
                    stall_other_``index); \
    end

    `RATE_PORT(0)
    `RATE_PORT(1)
    `RATE_PORT(2)
    `RATE_PORT(3)

endmodule
