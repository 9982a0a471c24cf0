// ---------------------------------------------------------------------------
// tb_loop.v : transition loop against delta, random stalls
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_loop;

    localparam STEPS = 200000;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg [31:0] seed;
    integer    errors;
    integer    checked;
    integer    restarts;
    integer    hits;

    // -----------------------------------------------------------------------
    // Loop and its tables
    // -----------------------------------------------------------------------

    reg         sym_valid;
    reg  [4:0]  sym_class;
    reg  [11:0] sym_tag;
    wire        sym_ready;
    reg         drain;
    reg         hold;
    reg         restart;
    reg  [12:0] restart_state;
    reg  [5:0]  slot;
    reg         root_steal;
    wire        trans_en;
    wire [12:0] trans_a_addr;
    wire [12:0] trans_a_addr_copy;
    wire [19:0] trans_a_q;
    wire [12:0] trans_b_addr;
    wire [19:0] trans_b_q;
    wire        root_en;
    wire [10:0] root_addr;
    wire [25:0] root_q;
    wire        res_valid;
    wire [12:0] res_state;
    wire [11:0] res_tag;
    wire        busy;
    reg  [10:0] steal_addr;

    lane_loop #(.TAG_BITS(12)) loop (
        .clk (clk), .rst (rst),
        .sym_valid (sym_valid), .sym_class (sym_class), .sym_tag (sym_tag),
        .sym_ready (sym_ready), .drain (drain), .hold (hold),
        .restart (restart), .restart_state (restart_state), .slot (slot),
        .root_steal (root_steal),
        .trans_en (trans_en), .trans_a_addr (trans_a_addr),
        .trans_a_addr_copy (trans_a_addr_copy), .trans_a_q (trans_a_q[18:0]),
        .trans_b_addr (trans_b_addr), .trans_b_q (trans_b_q[18:0]),
        .root_en (root_en), .root_addr (root_addr), .root_q (root_q),
        .res_valid (res_valid), .res_state (res_state), .res_tag (res_tag), .busy (busy)
    );

    lane_ram #(.ADDR_BITS(13), .DATA_BITS(10)) trans_low (
        .clk (clk),
        .a_en (trans_en), .a_addr (trans_a_addr), .a_q (trans_a_q[9:0]),
        .b_en (trans_en), .b_we (1'b0), .b_addr (trans_b_addr), .b_wdata (10'd0),
        .b_q (trans_b_q[9:0])
    );

    lane_ram #(.ADDR_BITS(13), .DATA_BITS(10)) trans_high (
        .clk (clk),
        .a_en (trans_en), .a_addr (trans_a_addr_copy), .a_q (trans_a_q[19:10]),
        .b_en (trans_en), .b_we (1'b0), .b_addr (trans_b_addr), .b_wdata (10'd0),
        .b_q (trans_b_q[19:10])
    );

    // A rewrite of an unchanged word on the ROOT port replaces its read data,
    // as a table write on the shared port does.
    lane_ram #(.ADDR_BITS(11), .DATA_BITS(26)) root (
        .clk (clk),
        .a_en (1'b0), .a_addr (11'd0), .a_q (),
        .b_en (root_en | root_steal), .b_we (root_steal),
        .b_addr (root_steal ? steal_addr : root_addr),
        .b_wdata (root.mem[steal_addr]), .b_q (root_q)
    );

    // -----------------------------------------------------------------------
    // Random tables, mirrored for the reference
    // -----------------------------------------------------------------------

    reg [19:0] trans_copy [0:8191];
    reg [12:0] root_copy  [0:4095];
    reg [12:0] states     [0:31];
    integer i, k, sym;
    reg [12:0] s;
    reg [12:0] a;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (i = 0; i < 32; i = i + 1)
            states[i] = $random(seed);
        for (i = 0; i < 8192; i = i + 1)
            trans_copy[i] = 20'd0;
        for (i = 0; i < 32; i = i + 1) begin
            s = states[i];
            for (sym = 0; sym < 32; sym = sym + 1) begin
                if (($random(seed) & 3) != 0) begin
                    a = {s[12:5], s[4:0] ^ sym[4:0]};
                    trans_copy[a] = {2'b01, sym[4:0], states[$random(seed) & 31]};
                    if (($random(seed) & 15) == 0)
                        trans_copy[a] = $random(seed);
                end
            end
        end
        for (i = 0; i < 4096; i = i + 1)
            root_copy[i] = states[$random(seed) & 31];
        for (i = 0; i < 8192; i = i + 1) begin
            trans_low.mem[i]  = trans_copy[i][9:0];
            trans_high.mem[i] = trans_copy[i][19:10];
        end
        for (i = 0; i < 2048; i = i + 1)
            root.mem[i] = {root_copy[{i[10:5], 1'b1, i[4:0]}], root_copy[{i[10:5], 1'b0, i[4:0]}]};
    end

    function [12:0] delta;
        input [12:0] state;
        input [4:0]  symbol;
        reg   [19:0] entry;
        begin
            entry = trans_copy[{state[12:5], state[4:0] ^ symbol}];
            if (entry[18] && entry[17:13] == symbol)
                delta = entry[12:0];
            else
                delta = root_copy[{slot, state[0], symbol}];
        end
    endfunction

    // -----------------------------------------------------------------------
    // Stimulus: symbols with gaps, output stalls, drains, restarts
    // -----------------------------------------------------------------------

    reg [4:0]  queue [0:63];
    integer    head, tail;
    reg [12:0] expect_state;
    integer    mode;
    integer    count;
    reg [31:0] r;

    always @(posedge clk) begin
        r = $random(seed);
        if (rst) begin
            sym_valid  <= 1'b0;
            drain      <= 1'b0;
            hold       <= 1'b0;
            restart    <= 1'b0;
            root_steal <= 1'b0;
            head = 0; tail = 0; mode = 3; count = 0;
        end else begin
            restart    <= 1'b0;
            hold       <= (r[3:0] == 4'd0);
            root_steal <= (r[7:4] == 4'd0);
            steal_addr <= $random(seed);

            // Results first: a result in the restart cycle is still valid
            if (res_valid) begin
                if (head == tail) begin
                    $display("FAIL: result with no symbol outstanding");
                    errors = errors + 1;
                end else begin
                    if (res_state != delta(expect_state, queue[head % 64])) begin
                        $display("FAIL: step %0d: state %0d, delta gives %0d", checked,
                                 res_state, delta(expect_state, queue[head % 64]));
                        errors = errors + 1;
                    end
                    if (res_state != root_copy[{slot, expect_state[0], queue[head % 64]}])
                        hits = hits + 1;
                    expect_state = res_state;
                    head = head + 1;
                    checked = checked + 1;
                end
            end

            if (sym_valid && sym_ready) begin
                queue[tail % 64] = sym_class;
                tail = tail + 1;
            end

            case (mode)
                0: begin
                    // Run: symbols with random gaps
                    if (!sym_valid || sym_ready) begin
                        sym_valid <= (r[9:8] != 2'd0);
                        sym_class <= r[10] ? r[15:11] : {2'b00, r[13:11] % 3'd6};
                        sym_tag   <= tail;
                    end
                    count = count + 1;
                    if (r[31:22] == 10'd0 && !(sym_valid && !sym_ready)) begin
                        sym_valid <= 1'b0;
                        mode = r[21] ? 1 : 3;
                    end
                end
                1: begin
                    // Drain, then restart from the last state
                    sym_valid <= 1'b0;
                    drain     <= 1'b1;
                    if (!busy && head == tail && !sym_valid) begin
                        drain <= 1'b0;
                        mode = 2;
                    end
                end
                2: begin
                    restart       <= 1'b1;
                    restart_state <= r[20] ? expect_state : r[12:0];
                    mode = 4;
                end
                3: begin
                    // Restart with symbols in flight, which are discarded
                    restart       <= 1'b1;
                    restart_state <= r[12:0];
                    mode = 4;
                end
                default: begin
                    head = tail;
                    expect_state = restart_state;
                    restarts = restarts + 1;
                    if (r[19])
                        slot <= r[18:13];
                    mode = 0;
                end
            endcase
        end
    end

    initial begin
        errors = 0; checked = 0; restarts = 0; hits = 0;
        slot = 6'd9;
        restart_state = 13'd0;
        expect_state = 13'd0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        while (checked < STEPS && errors < 10)
            @(posedge clk);
        $display("tb_loop: %0d steps checked against delta, %0d from stored entries, %0d restarts",
                 checked, hits, restarts);
        if (errors == 0)
            $display("PASS");
        $finish;
    end

endmodule
