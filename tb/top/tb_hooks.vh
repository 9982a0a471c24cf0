// ---------------------------------------------------------------------------
// tb_hooks.vh : domain reset hooks of the testbench
// ---------------------------------------------------------------------------
// Domains: 0 to 3 rx0 to rx3, 4 tx, 5 hram, 6 core, 7 host, 8 ref, 9 to 12 tx0 to tx3.
// The shell's hold input asks its reset sequencer for a reset of domains 0 to 7, so a
// hold goes through the same pair handshake as a stopped clock.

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
`TB_NO_HOLD(8)
`TB_NO_HOLD(9)
`TB_NO_HOLD(10)
`TB_NO_HOLD(11)
`TB_NO_HOLD(12)

// SWAP writes on the core register bus, which give the model the real swap times
integer swap_file;

initial begin
    swap_file = $fopen("swaps.txt", "w");
    $fwrite(swap_file, "# dyer-ips swaps 1\n");
    $fwrite(swap_file, "# time_ps of every SWAP register write\n");
end

always @(posedge dut.core.clk) begin
    if (dut.core.reg_write && dut.core.reg_addr == 16'h0160 && dut.core.reg_wdata[0]) begin
        $fwrite(swap_file, "%0d\n", $time);
        $fflush(swap_file);
    end
end
