// ---------------------------------------------------------------------------
// lane_loop.v : DFA verifier lane, transition loop
// ---------------------------------------------------------------------------

module lane_loop #(
    parameter TAG_BITS = 12
) (
    input  wire                clk,
    input  wire                rst,

    // Symbols
    input  wire                sym_valid,
    input  wire [4:0]          sym_class,
    input  wire [TAG_BITS-1:0] sym_tag,
    output wire                sym_ready,
    input  wire                drain,
    input  wire                hold,

    // Restart
    input  wire                restart,
    input  wire [12:0]         restart_state,
    input  wire [5:0]          slot,
    input  wire                root_steal,

    // Tables
    output wire                trans_en,
    output wire [12:0]         trans_a_addr,
    output wire [12:0]         trans_a_addr_copy,
    input  wire [18:0]         trans_a_q,
    output wire [12:0]         trans_b_addr,
    input  wire [18:0]         trans_b_q,
    output wire                root_en,
    output wire [10:0]         root_addr,
    input  wire [25:0]         root_q,

    // Results, one per symbol
    output reg                 res_valid,
    output reg  [12:0]         res_state,
    output reg  [TAG_BITS-1:0] res_tag,
    output wire                busy
);

    // -----------------------------------------------------------------------
    // Symbol registers
    // -----------------------------------------------------------------------

    // next_* holds the symbol after the current one. The current symbol's
    // entries are on both TRANS ports while current_valid is set.
    reg                next_valid;
    reg [4:0]          next_class;
    reg [TAG_BITS-1:0] next_tag;
    reg                current_valid;
    reg [4:0]          current_class;
    reg [TAG_BITS-1:0] current_tag;
    reg [12:0]         start_state;

    wire advance = ~hold & (next_valid | (current_valid & drain & ~sym_valid));
    wire load    = sym_valid & sym_ready;

    // No symbol is taken while a table write holds the ROOT port
    assign sym_ready = (~next_valid | advance) & ~root_steal;

    // -----------------------------------------------------------------------
    // Entry select and ownership
    // -----------------------------------------------------------------------

    // The ownership compare of each port goes from the read data to a
    // register, and select (the previous step matched, so port A holds the
    // current entry) is one LUT from registers, ready ahead of the read data.
    reg        select_prev;
    reg        select_prev_n;
    reg        match_a;
    reg        match_b;
    reg [25:0] root_next;
    reg [25:0] root_hold;
    reg        root_fresh;
    reg        row_hit;
    reg        row_miss;

    wire select = select_prev ? match_a : match_b;

    // The hit-path address is built twice, one copy for each half of the
    // TRANS blocks, to shorten its routes. The copy takes its select from an
    // inverted register so that synthesis keeps both.
    wire select_copy = select_prev_n ? match_b : match_a;

    wire check_a = trans_a_q[18] & (trans_a_q[17:13] == current_class);
    wire check_b = trans_b_q[18] & (trans_b_q[17:13] == current_class);

    // Both read data are kept so that the address LUT has no other load
    reg                done_valid;
    reg                done_select;
    reg [12:0]         done_next_a;
    reg [12:0]         done_next_b;
    reg [12:0]         done_root;
    reg [TAG_BITS-1:0] done_tag;

    // ROOT gives both default rows of the current class. Bit 0 of the
    // current state picks one. Its two candidates, the previous entry's next
    // state and the previous ROOT successor (the restart state in the first
    // step), are registered, so the row is one LUT after select.
    wire [12:0] state_now  = ~select ? done_root : done_select ? done_next_a : done_next_b;
    wire        row        = select ? row_hit : row_miss;
    wire [12:0] root_state = row ? root_next[25:13] : root_next[12:0];

    // -----------------------------------------------------------------------
    // Table addresses
    // -----------------------------------------------------------------------

    // Hit path: one LUT from the read data to the address
    wire [12:0] flip = {8'd0, next_class};

    genvar k;
    generate
        for (k = 0; k < 13; k = k + 1) begin : hit_path
            lane_step_bit bit_main (
                .select (select),
                .a      (trans_a_q[k]),
                .b      (trans_b_q[k]),
                .flip   (flip[k]),
                .z      (trans_a_addr[k])
            );
            lane_step_bit bit_copy (
                .select (select_copy),
                .a      (trans_a_q[k]),
                .b      (trans_b_q[k]),
                .flip   (flip[k]),
                .z      (trans_a_addr_copy[k])
            );
        end
    endgenerate

    // Miss path: the addresses of both ROOT rows of the current class (the
    // restart state in the first step) are registers, computed from the next
    // values of the loop registers. The row is then chosen by select and the
    // registered row bits of both outcomes of the previous step.
    wire [25:0] root_now  = advance ? (root_fresh ? root_q : root_hold) : root_next;
    wire [4:0]  class_now = load ? sym_class : next_class;
    wire        valid_now = ~(rst | restart) & (advance ? next_valid : current_valid);
    wire [12:0] start_now = restart ? restart_state : start_state;
    wire [12:0] miss_row0 = valid_now ? root_now[12:0] : start_now;
    wire [12:0] miss_row1 = valid_now ? root_now[25:13] : start_now;

    reg  [12:0] miss_addr0;
    reg  [12:0] miss_addr1;

    always @(posedge clk) begin
        miss_addr0 <= {miss_row0[12:5], miss_row0[4:0] ^ class_now};
        miss_addr1 <= {miss_row1[12:5], miss_row1[4:0] ^ class_now};
    end

    wire [12:0] miss_if_hit  = row_hit ? miss_addr1 : miss_addr0;
    wire [12:0] miss_if_miss = row_miss ? miss_addr1 : miss_addr0;

    assign trans_b_addr = select ? miss_if_hit : miss_if_miss;
    assign trans_en     = advance;

    assign root_en   = load;
    assign root_addr = {slot, sym_class};

    // -----------------------------------------------------------------------
    // Step
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst | restart) begin
            next_valid    <= 1'b0;
            current_valid <= 1'b0;
            done_valid    <= 1'b0;
        end else begin
            if (advance)
                next_valid <= 1'b0;
            if (load)
                next_valid <= 1'b1;
            if (advance)
                current_valid <= next_valid;
            done_valid <= advance & current_valid;
        end

        if (restart)
            start_state <= restart_state;

        if (load) begin
            next_class <= sym_class;
            next_tag   <= sym_tag;
        end

        // The ROOT read data is kept, because a later table write on the
        // shared port replaces it
        root_fresh <= load;
        if (root_fresh)
            root_hold <= root_q;

        if (advance) begin
            current_class <= next_class;
            current_tag   <= next_tag;
            root_next     <= root_fresh ? root_q : root_hold;
            select_prev   <= current_valid & select;
            select_prev_n <= ~(current_valid & select);
            match_a       <= check_a;
            match_b       <= current_valid & check_b;
            row_hit       <= current_valid ? (select ? trans_a_q[0] : trans_b_q[0]) :
                                             start_state[0];
            row_miss      <= current_valid ? root_state[0] : start_state[0];
            done_select   <= select;
            done_next_a   <= trans_a_q[12:0];
            done_next_b   <= trans_b_q[12:0];
            done_root     <= root_state;
            done_tag      <= current_tag;
        end
    end

    // -----------------------------------------------------------------------
    // Result
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst | restart)
            res_valid <= 1'b0;
        else
            res_valid <= done_valid;
        res_state <= state_now;
        res_tag   <= done_tag;
    end

    assign busy = next_valid | current_valid | done_valid | res_valid;

endmodule
