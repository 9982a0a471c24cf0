// ---------------------------------------------------------------------------
// lane_issue.v : DFA verifier lane, symbol sequencer
// ---------------------------------------------------------------------------

module lane_issue (
    input  wire        clk,
    input  wire        rst,

    // Reload from the retired state
    input  wire        reload,
    input  wire [11:0] arch_count,
    input  wire [2:0]  arch_phase,
    input  wire        arch_fail,
    input  wire        arch_c0_active,
    input  wire [14:0] arch_c0_deadline,
    input  wire        arch_c1_active,
    input  wire [14:0] arch_c1_deadline,
    input  wire        arch_bt_active,
    input  wire [11:0] arch_bt_end,

    // Classified payload
    input  wire [5:0]  fill,
    input  wire        fill_step,
    input  wire        end_known,
    input  wire [11:0] end_count,
    output wire [4:0]  buffer_pos,
    input  wire [4:0]  buffer_class,
    input  wire [7:0]  buffer_byte,

    // byte_test result, valid while bt_ready
    input  wire        bt_ready,
    input  wire        bt_result,
    input  wire        idle_pipe,

    // Symbols to the loop
    output wire        sym_valid,
    output wire [4:0]  sym_class,
    output wire [10:0] sym_tag,
    input  wire        sym_ready,
    output reg         drain,
    output wire        resync,
    output wire        done
);

    localparam P_INIT = 3'd0, P_SEG = 3'd1, P_BYTE = 3'd2, P_EXP0 = 3'd3,
               P_EXP1 = 3'd4, P_BT = 3'd5, P_END = 3'd6;
    localparam K_SEG = 3'd0, K_BYTE = 3'd1, K_EXP0 = 3'd2, K_EXP1 = 3'd3,
               K_BT = 3'd4, K_BTFAIL = 3'd5, K_BTEND = 3'd6;
    localparam C_SEG = 5'd0, C_EXP0 = 5'd1, C_EXP1 = 5'd2, C_BT_TRUE = 5'd3,
               C_BT_FALSE = 5'd4;

    // Next candidate, one hot
    localparam W_FAIL = 0, W_SEG = 1, W_EXP0 = 2, W_EXP1 = 3, W_BT = 4, W_NEXT = 5,
               W_DONE = 6;

    // -----------------------------------------------------------------------
    // Speculative copy of the walk state
    // -----------------------------------------------------------------------

    reg [11:0] count;
    reg [11:0] count_next;
    reg [11:0] count_after;
    reg [2:0]  phase;
    reg        fail;
    reg        c0_active;
    reg [14:0] c0_deadline;
    reg        c1_active;
    reg [14:0] c1_deadline;
    reg        bt_active;
    reg [11:0] bt_end;
    reg        exp0_due;
    reg        exp1_due;
    reg        bt_due;
    reg        fresh;
    reg        loading;
    reg [6:0]  want;

    // Counter and byte_test due at the count after the next byte, kept in
    // registers and moved on with each byte
    reg        exp0_soon;
    reg        exp1_soon;
    reg        bt_soon;

    assign buffer_pos = count[4:0];

    // Candidate after a symbol of the given phase, BTFAIL first
    function [6:0] candidate;
        input [2:0] after;
        input       fail_now;
        input       exp0;
        input       exp1;
        input       test;
        begin
            candidate = 7'd0;
            if (fail_now)
                candidate[W_FAIL] = 1'b1;
            else if (after == P_INIT)
                candidate[W_SEG] = 1'b1;
            else if (after == P_END)
                candidate[W_DONE] = 1'b1;
            else if ((after == P_BYTE) & exp0)
                candidate[W_EXP0] = 1'b1;
            else if (((after == P_BYTE) | (after == P_EXP0)) & exp1)
                candidate[W_EXP1] = 1'b1;
            else if (((after == P_BYTE) | (after == P_EXP0) | (after == P_EXP1)) & test)
                candidate[W_BT] = 1'b1;
            else
                candidate[W_NEXT] = 1'b1;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Next symbol
    // -----------------------------------------------------------------------

    // Classified bytes not yet issued, and the end test, kept in registers
    reg  [5:0]  ahead;
    reg         byte_ok;
    reg         end_ok;
    wire [5:0]  reload_ahead = fill + {5'd0, fill_step} - arch_count[5:0];

    // want is one hot, so every branch below is its own term
    wire take_byte  = want[W_NEXT] & byte_ok;
    wire take_end   = want[W_NEXT] & ~byte_ok & end_ok;
    wire take_bt    = want[W_BT] & fresh & bt_ready;
    wire bt_wait    = want[W_BT] & ~(fresh & bt_ready);
    wire emit       = want[W_FAIL] | want[W_SEG] | want[W_EXP0] | want[W_EXP1] | take_bt |
                      take_byte | (take_end & bt_active);
    // Two-entry output queue: the decision depends on its own count only
    reg  [1:0]  queued;
    reg  [15:0] queue_head;
    reg  [15:0] queue_tail;
    wire        space = ~queued[1];
    wire        pop   = sym_valid & sym_ready;
    wire        step  = space & emit;
    wire        step_byte = space & take_byte;

    wire [15:0] symbol_next =
        ({16{want[W_FAIL]}} & {K_BTFAIL, 8'd0, C_BT_FALSE}) |
        ({16{want[W_SEG]}}  & {K_SEG, 8'd0, C_SEG}) |
        ({16{want[W_EXP0]}} & {K_EXP0, 8'd0, C_EXP0}) |
        ({16{want[W_EXP1]}} & {K_EXP1, 8'd0, C_EXP1}) |
        ({16{want[W_BT]}}   & {K_BT, 8'd0, bt_result ? C_BT_TRUE : C_BT_FALSE}) |
        ({16{take_byte}}    & {K_BYTE, buffer_byte, buffer_class}) |
        ({16{want[W_NEXT] & ~byte_ok}} & {K_BTEND, 8'd0, C_BT_FALSE});

    assign sym_valid = queued[0];
    assign sym_class = queue_head[4:0];
    assign sym_tag   = queue_head[15:5];

    wire [5:0]  ahead_next = ahead + {5'd0, fill_step} - {5'd0, step_byte};

    always @(posedge clk) begin
        if (reload) begin
            ahead   <= reload_ahead;
            byte_ok <= (reload_ahead != 6'd0);
            end_ok  <= end_known & (arch_count >= end_count);
        end else begin
            ahead   <= ahead_next;
            byte_ok <= (ahead_next != 6'd0);
            end_ok  <= end_known & (step_byte ? (count_next >= end_count) : (count >= end_count));
        end
    end

    assign resync = bt_wait & ~fresh & idle_pipe;
    assign done   = want[W_DONE] & ~sym_valid;

    // Output queue
    always @(posedge clk) begin
        if (rst | reload)
            queued <= 2'b00;
        else begin
            case ({step, pop})
                2'b10: queued <= {queued[0], 1'b1};
                2'b01: queued <= {1'b0, queued[1]};
                default: ;
            endcase
        end
        if (pop)
            queue_head <= queue_tail;
        if (step) begin
            if (~queued[0] | (pop & ~queued[1]))
                queue_head <= symbol_next;
            else
                queue_tail <= symbol_next;
        end
    end

    // The wait for a byte_test result or the end of the walk lasts until the
    // next reload, so drain can be registered.
    always @(posedge clk) begin
        if (rst | reload)
            drain <= 1'b0;
        else
            drain <= bt_wait | want[W_DONE];
    end

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------

    // A reload takes two cycles. The walk state and its due flags are taken
    // first, and the first candidate is formed from them in the second.
    wire [6:0] after_fail = candidate(phase, 1'b0, exp0_due, exp1_due, bt_due);
    wire [6:0] after_exp0 = candidate(P_EXP0, 1'b0, 1'b0, exp1_due, bt_due);
    wire [6:0] after_exp1 = candidate(P_EXP1, 1'b0, 1'b0, 1'b0, bt_due);
    wire [6:0] after_byte = candidate(P_BYTE, 1'b0, exp0_soon, exp1_soon, bt_soon);
    wire [6:0] after_load = candidate(phase, fail, exp0_due, exp1_due, bt_due);

    // want is one hot, so at most one of the terms below is set
    wire       to_done = space & want[W_NEXT] & ~byte_ok & end_ok;
    wire       to_next = space & (want[W_SEG] | take_bt);
    wire       held    = ~space | want[W_DONE] | bt_wait | (want[W_NEXT] & ~byte_ok & ~end_ok);
    wire [6:0] want_next = ({7{space & want[W_FAIL]}} & after_fail) |
                           ({7{space & want[W_EXP0]}} & after_exp0) |
                           ({7{space & want[W_EXP1]}} & after_exp1) |
                           ({7{step_byte}} & after_byte) |
                           ({7{to_next}} & (7'd1 << W_NEXT)) |
                           ({7{to_done}} & (7'd1 << W_DONE)) |
                           ({7{held}} & want);

    always @(posedge clk) begin
        if (rst) begin
            want    <= 7'd1 << W_DONE;
            fresh   <= 1'b0;
            loading <= 1'b0;
        end else if (reload) begin
            count       <= arch_count;
            count_next  <= arch_count + 12'd1;
            count_after <= arch_count + 12'd2;
            phase       <= arch_phase;
            fail        <= arch_fail;
            c0_active   <= arch_c0_active;
            c0_deadline <= arch_c0_deadline;
            c1_active   <= arch_c1_active;
            c1_deadline <= arch_c1_deadline;
            bt_active   <= arch_bt_active;
            bt_end      <= arch_bt_end;
            exp0_due    <= arch_c0_active & (arch_c0_deadline == {3'b000, arch_count});
            exp1_due    <= arch_c1_active & (arch_c1_deadline == {3'b000, arch_count});
            bt_due      <= arch_bt_active & (arch_bt_end <= arch_count);
            fresh       <= 1'b1;
            loading     <= 1'b1;
            want        <= 7'd0;
        end else if (loading) begin
            loading   <= 1'b0;
            exp0_soon <= c0_active & (c0_deadline == {3'b000, count_next});
            exp1_soon <= c1_active & (c1_deadline == {3'b000, count_next});
            bt_soon   <= bt_active & (bt_end <= count_next);
            want      <= after_load;
        end else begin
            want <= want_next;
            if (step)
                fresh <= 1'b0;

            if (space & want[W_SEG])
                phase <= P_SEG;

            if (space & want[W_EXP0]) begin
                phase     <= P_EXP0;
                c0_active <= 1'b0;
                exp0_due  <= 1'b0;
                exp0_soon <= 1'b0;
            end

            if (space & want[W_EXP1]) begin
                phase     <= P_EXP1;
                c1_active <= 1'b0;
                exp1_due  <= 1'b0;
                exp1_soon <= 1'b0;
            end

            if (space & take_bt) begin
                phase     <= P_BT;
                bt_active <= 1'b0;
                bt_due    <= 1'b0;
                bt_soon   <= 1'b0;
            end

            if (step_byte) begin
                phase       <= P_BYTE;
                count       <= count_next;
                count_next  <= count_after;
                count_after <= count_after + 12'd1;
                exp0_due    <= exp0_soon;
                exp1_due    <= exp1_soon;
                bt_due      <= bt_soon;
                exp0_soon   <= c0_active & (c0_deadline == {3'b000, count_after});
                exp1_soon   <= c1_active & (c1_deadline == {3'b000, count_after});
                bt_soon     <= bt_active & (bt_end <= count_after);
            end

            if (space & take_end & bt_active) begin
                phase     <= P_END;
                bt_active <= 1'b0;
                bt_due    <= 1'b0;
                bt_soon   <= 1'b0;
            end
        end
    end

endmodule
