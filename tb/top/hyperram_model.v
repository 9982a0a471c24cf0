// ---------------------------------------------------------------------------
// hyperram_model.v : HyperRAM device model with protocol checks
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

// Testbench processes use blocking assignments and computed delays on purpose.
/* verilator lint_off BLKSEQ */

module hyperram_model #(
    parameter WORDS_LOG2 = 22,
    parameter LATENCY    = 6,
    parameter FIXED      = 1,
    parameter T_CKD      = 3000,
    parameter T_DSV      = 5000,
    parameter T_CSM      = 4000000,
    parameter T_RWR      = 40000,
    parameter T_RP       = 200000,
    parameter T_RPH      = 400000,
    parameter ROW_WORDS  = 512
) (
    input  wire       ck,
    input  wire       ck_n,
    input  wire       cs_n,
    inout  wire       rwds,
    inout  wire [7:0] dq,
    input  wire       rst_n,
    output reg [31:0] errors,
    output reg [31:0] writes,
    output reg [31:0] reads
);

    reg [15:0] memory [0:(1 << WORDS_LOG2) - 1];

    reg        rwds_drive;
    reg        rwds_value;
    reg        dq_drive;
    reg [7:0]  dq_value;

    assign rwds = rwds_drive ? rwds_value : 1'bz;
    assign dq   = dq_drive ? dq_value : 8'hzz;

    // transaction state
    integer    edge_count;
    integer    data_cycle;
    integer    start_cycle;
    reg [47:0] command;
    reg        reading;
    reg [31:0] address;
    reg [31:0] first_address;
    reg [7:0]  upper;
    reg        mask_upper;
    reg        active;
    reg        ready;
    reg        long_latency;
    reg [63:0] select_ps;
    reg [63:0] release_ps;
    reg [63:0] reset_low_ps;
    reg [63:0] reset_high_ps;
    reg [15:0] word;

    task fail;
        input [8*64-1:0] text;
        begin
            $display("%t hyperram_model: %0s", $time, text);
            errors = errors + 1;
        end
    endtask

    initial begin
        errors = 0;
        writes = 0;
        reads = 0;
        rwds_drive = 1'b0;
        rwds_value = 1'b0;
        dq_drive = 1'b0;
        dq_value = 8'h00;
        active = 1'b0;
        ready = 1'b0;
        edge_count = 0;
        data_cycle = 0;
        start_cycle = 0;
        command = 48'h0;
        reading = 1'b0;
        address = 0;
        first_address = 0;
        upper = 8'h00;
        mask_upper = 1'b0;
        long_latency = 1'b0;
        select_ps = 0;
        release_ps = 0;
        reset_low_ps = 0;
        reset_high_ps = 0;
    end

    // ------------------------------------------------------------------
    // hardware reset
    // ------------------------------------------------------------------
    always @(negedge rst_n) begin
        reset_low_ps = $time;
        ready = 1'b0;
        if (active)
            fail("RESET# during a transaction");
    end

    always @(posedge rst_n) begin
        reset_high_ps = $time;
        if ($time - reset_low_ps < T_RP)
            fail("RESET# low shorter than tRP");
        ready = 1'b1;
    end

    // ------------------------------------------------------------------
    // chip select
    // ------------------------------------------------------------------
    always @(negedge cs_n) begin
        if (rst_n !== 1'b1 || !ready)
            fail("CS# low while the device is in reset");
        else if ($time - reset_high_ps < T_RPH)
            fail("CS# low before tRPH after RESET#");
        if (release_ps != 0 && $time - release_ps < T_RWR)
            fail("CS# high shorter than tRWR");
        select_ps = $time;
        active = 1'b1;
        edge_count = 0;
        data_cycle = 0;
        long_latency = (FIXED != 0);
        rwds_value <= #(T_DSV) long_latency;
        rwds_drive <= #(T_DSV) 1'b1;
    end

    always @(posedge cs_n) begin
        if (active && $time - select_ps > T_CSM)
            fail("CS# low longer than tCSM");
        if (active && edge_count > 0 && edge_count < 6)
            fail("transaction ends inside command-address");
        active = 1'b0;
        release_ps = $time;
        rwds_drive <= 1'b0;
        dq_drive <= 1'b0;
    end

    // ------------------------------------------------------------------
    // clock edges: six command-address bytes, then the latency, then data
    // ------------------------------------------------------------------
    task take_command;
        begin
            reading = command[47];
            first_address = {command[44:16], command[2:0]};
            address = first_address;
            if (command[46])
                fail("register space access, not modelled");
            if (!command[45])
                fail("wrapped burst, not modelled");
            if (address >= (1 << WORDS_LOG2))
                fail("address beyond the device");
            start_cycle = 1 + LATENCY * (long_latency ? 2 : 1);
            // latency: RWDS released for writes, held low for reads
            if (reading)
                rwds_value <= #(T_CKD) 1'b0;
            else
                rwds_drive <= #(T_CKD) 1'b0;
        end
    endtask

    task check_row;
        begin
            if (address != first_address && address % ROW_WORDS == 0)
                fail("linear burst crosses a row");
        end
    endtask

    // The primitive models can put a zero-width pulse on CK as it stops, so
    // a level counts only once it has held for 1 ps, and a pulse shorter
    // than that makes no edge at all.
    reg ck_seen;

    initial ck_seen = 1'b0;

    always @(ck) begin
        #1;
        if (ck === 1'b1 && ck_seen !== 1'b1) begin
            ck_seen = 1'b1;
            rising_edge;
        end else if (ck === 1'b0 && ck_seen !== 1'b0) begin
            ck_seen = 1'b0;
            falling_edge;
        end
    end

    task rising_edge;
        begin
            if (!cs_n && active) begin
                if (edge_count < 6) begin
                    command = {command[39:0], dq};
                end else if (edge_count / 2 >= start_cycle) begin
                    check_row;
                    if (reading) begin
                        word = memory[address[WORDS_LOG2-1:0]];
                        dq_value   <= #(T_CKD) word[15:8];
                        dq_drive   <= #(T_CKD) 1'b1;
                        rwds_value <= #(T_CKD) 1'b1;
                    end else begin
                        upper = dq;
                        mask_upper = rwds;
                    end
                end
                edge_count = edge_count + 1;
            end else if (!cs_n && !active) begin
                fail("CK while the device ignores the transaction");
            end
        end
    endtask

    task falling_edge;
        begin
            if (!cs_n && active && edge_count > 0) begin
                if (edge_count < 6) begin
                    command = {command[39:0], dq};
                    if (edge_count == 5)
                        take_command;
                end else if (edge_count / 2 >= start_cycle) begin
                    if (reading) begin
                        dq_value   <= #(T_CKD) word[7:0];
                        rwds_value <= #(T_CKD) 1'b0;
                        reads = reads + 1;
                    end else begin
                        if (!mask_upper)
                            memory[address[WORDS_LOG2-1:0]][15:8] = upper;
                        if (!rwds)
                            memory[address[WORDS_LOG2-1:0]][7:0] = dq;
                        writes = writes + 1;
                    end
                    address = address + 1;
                end
                edge_count = edge_count + 1;
            end
        end
    endtask

endmodule
