// ---------------------------------------------------------------------------
// flow_table.v : flow entries, victim buffer, lookup engine, lane service
// ---------------------------------------------------------------------------

module flow_table #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst,
    input  wire [31:0]         now,

    // ageing: unit of 2^age_unit cycles, limit in units
    input  wire [4:0]          age_unit,
    input  wire [6:0]          age_limit,

    // lookup from the dispatcher
    output wire                lk_ready,
    input  wire                lk_req,
    input  wire [1:0]          lk_port,
    input  wire [15:0]         lk_frame_no,
    input  wire [63:0]         lk_sig,
    input  wire [7:0]          lk_set,
    input  wire                lk_dir,
    input  wire                lk_finrst,
    input  wire [2:0]          lk_bucket,
    input  wire                lk_select,
    input  wire                lk_room,
    input  wire                lk_end,
    output reg                 lk_done,
    output reg                 lk_retry,
    output reg                 lk_full,
    output reg  [9:0]          lk_index,
    output reg                 lk_gen,
    output reg                 lk_blocked,

    // bucket of an evicted entry, its last-job marker one cycle later
    output wire                ev_req,
    output wire [7:0]          ev_bucket,
    input  wire [10:0]         ev_marker,

    // queue pointers of the dispatcher, nine queues of 6 bits
    input  wire [53:0]         q_wr,
    input  wire [53:0]         q_end,

    // frame ends, four ports
    input  wire [3:0]          fe_valid,
    input  wire [63:0]         fe_frame_no,
    input  wire [3:0]          fe_err,

    // hand-off resolution
    input  wire                ho_valid,
    input  wire [LANES-1:0]    ho_hot,
    input  wire [9:0]          ho_index,
    input  wire                ho_gen,
    output wire                ho_hold,
    output wire [10:0]         ho_flow,

    // job ends
    output reg                 end_valid,
    output reg  [2:0]          end_lane,

    // ports with a frame between its lookup and its frame end
    output wire [3:0]          pend_open,

    // flow state service
    input  wire [LANES-1:0]    fr_req,
    input  wire [LANES-1:0]    fr_dir,
    input  wire [LANES-1:0]    fr_gslot,
    output reg  [LANES-1:0]    fr_ack,
    output reg                 fr_valid,
    output reg  [5:0]          fr_slot,
    output reg  [12:0]         fr_state,
    output reg  [13:0]         fr_c0,
    output reg  [13:0]         fr_c1,

    input  wire [LANES-1:0]    fw_req,
    input  wire [LANES-1:0]    fw_dir,
    input  wire [LANES-1:0]    fw_gslot,
    input  wire [LANES*6-1:0]  fw_slot,
    input  wire [LANES*13-1:0] fw_state,
    input  wire [LANES*14-1:0] fw_c0,
    input  wire [LANES*14-1:0] fw_c1,
    input  wire [LANES-1:0]    fw_block,
    input  wire [LANES-1:0]    fw_abort,
    input  wire [LANES-1:0]    fw_clear,
    output reg  [LANES-1:0]    fw_ack,

    // event pulses for the counters
    output reg                 stat_stall,
    output reg                 stat_evict
);

    // -----------------------------------------------------------------------
    // Entry layout
    // -----------------------------------------------------------------------

    // Slot k = {dir, gslot} holds bits 54k+53:54k, the header bits 287:216.
    // Header byte 0 is {age, gen, valid}. Signature bits 39:32 follow from the
    // set index and bits 55:48, so they are not stored. Byte lane 31 holds
    // signature bits 63:62 and the low bits of the effective bucket.
    localparam HEAD      = 216;
    localparam HEAD_BYTE = 24;
    localparam TOP       = 279;
    localparam TOP_BYTE  = 31;
    localparam EB        = 281;

    localparam V_FREE     = 2'd0;
    localparam V_ROLLBACK = 2'd1;
    localparam V_DRAIN    = 2'd2;

    localparam E_INIT = 4'd0;
    localparam E_IDLE = 4'd1;
    localparam E_LOOK = 4'd2;
    localparam E_REST = 4'd3;
    localparam E_SWP1 = 4'd4;
    localparam E_SWP2 = 4'd5;
    localparam E_FE   = 4'd6;
    localparam E_FE2  = 4'd7;
    localparam E_SWP3 = 4'd8;

    function [53:0] slot_word;
        input        blocked;
        input [5:0]  slot;
        input [12:0] state;
        input [13:0] c0;
        input [13:0] c1;
        slot_word = {5'd0, blocked, 1'b1, slot, c1, c0, state};
    endfunction

    function [8:0] head_byte;
        input       valid;
        input       gen;
        input [6:0] age;
        head_byte = {age, gen, valid};
    endfunction

    function [5:0] queue_ptr;
        input [3:0]  queue;
        input [53:0] ptrs;
        integer      q;
        begin
            queue_ptr = 6'd0;
            for (q = 0; q < 9; q = q + 1)
                if (queue == q[3:0]) queue_ptr = ptrs[q*6 +: 6];
        end
    endfunction

    function [7:0] touch;
        input [7:0] ranks;
        input [1:0] way;
        integer w;
        reg [1:0] mine;
        begin
            mine = 2'd0;
            for (w = 0; w < 4; w = w + 1)
                if (way == w[1:0]) mine = ranks[w*2 +: 2];
            touch = ranks;
            for (w = 0; w < 4; w = w + 1)
                if (way == w[1:0]) touch[w*2 +: 2] = 2'd3;
                else if (ranks[w*2 +: 2] > mine) touch[w*2 +: 2] = ranks[w*2 +: 2] - 2'd1;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Entry memory, 16 columns
    // -----------------------------------------------------------------------

    reg  [9:0]   a_addr;
    reg  [15:0]  a_ren;
    reg  [31:0]  a_be;
    reg  [287:0] a_wdata;
    wire [287:0] a_rdata;
    reg  [9:0]   b_addr;
    reg  [15:0]  b_ren;
    reg  [31:0]  b_be;
    reg  [287:0] b_wdata;
    wire [287:0] b_rdata;

    genvar col;
    generate
        for (col = 0; col < 16; col = col + 1) begin : column
            flow_ram ram (
                .clk     (clk),
                .a_addr  (a_addr),
                .a_en    (a_ren[col]),
                .a_we    (a_be[col*2 +: 2]),
                .a_wdata (a_wdata[col*18 +: 18]),
                .a_rdata (a_rdata[col*18 +: 18]),
                .b_addr  (b_addr),
                .b_en    (b_ren[col]),
                .b_we    (b_be[col*2 +: 2]),
                .b_wdata (b_wdata[col*18 +: 18]),
                .b_rdata (b_rdata[col*18 +: 18])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // LRU ranks per set (rank 3 most recent) and victim buffer
    // -----------------------------------------------------------------------

    reg [7:0]  lru_mem [0:255];
    reg [7:0]  lru_raddr;
    wire [7:0] lru_ranks = lru_mem[lru_raddr];
    reg        lru_we;
    reg [7:0]  lru_waddr;
    reg [7:0]  lru_wdata;

    always @(posedge clk)
        if (lru_we) lru_mem[lru_waddr] <= lru_wdata;

    reg [71:0] vic_head  [0:7];
    reg [53:0] vic_slot0 [0:7];
    reg [53:0] vic_slot1 [0:7];
    reg [53:0] vic_slot2 [0:7];
    reg [53:0] vic_slot3 [0:7];

    reg  [2:0]   vram_raddr;
    wire [287:0] vram_rdata = {vic_head[vram_raddr], vic_slot3[vram_raddr], vic_slot2[vram_raddr],
                               vic_slot1[vram_raddr], vic_slot0[vram_raddr]};
    reg          vram_we_all;
    reg  [3:0]   vram_we_slot;
    reg  [2:0]   vram_waddr;
    reg  [287:0] vram_wdata;

    always @(posedge clk) begin
        if (vram_we_all) vic_head[vram_waddr] <= vram_wdata[287:216];
        if (vram_we_all || vram_we_slot[0]) vic_slot0[vram_waddr] <= vram_wdata[53:0];
        if (vram_we_all || vram_we_slot[1]) vic_slot1[vram_waddr] <= vram_wdata[107:54];
        if (vram_we_all || vram_we_slot[2]) vic_slot2[vram_waddr] <= vram_wdata[161:108];
        if (vram_we_all || vram_we_slot[3]) vic_slot3[vram_waddr] <= vram_wdata[215:162];
    end

    reg [1:0]  vic_state  [0:7];
    reg [7:0]  vic_pending;
    reg [5:0]  vic_wr     [0:7];
    reg [5:0]  vic_end    [0:7];
    reg [9:0]  vic_orig   [0:7];
    reg        vic_gen    [0:7];
    reg [10:0] vic_marker [0:7];
    reg        vic_live   [0:7];
    reg [1:0]  vic_young  [0:7];

    // -----------------------------------------------------------------------
    // Pending frames: one per port between descriptor and frame end
    // -----------------------------------------------------------------------

    reg [3:0]  pend_busy;
    reg [7:0]  pend_set    [0:3];
    reg [1:0]  pend_way    [0:3];
    reg [3:0]  pend_insert;
    reg [3:0]  pend_hasvic;
    reg [2:0]  pend_vic    [0:3];
    reg [3:0]  pend_fin;
    reg [3:0]  pend_gen;
    reg [15:0] pend_frame  [0:3];
    reg [3:0]  fe_flag;
    reg [3:0]  fe_bad;

    assign pend_open = pend_busy;

    // -----------------------------------------------------------------------
    // Jobs held by lanes: the entry each one uses
    // -----------------------------------------------------------------------

    reg [LANES-1:0] inf_valid;
    reg [LANES-1:0] inf_isvic;
    reg [9:0]       inf_ref [0:LANES-1];
    reg [7:0]       inf_set [0:LANES-1];

    // -----------------------------------------------------------------------
    // Lookup engine state
    // -----------------------------------------------------------------------

    reg [3:0]   eng;
    reg [3:0]   stage;
    reg         lock;
    reg [7:0]   lock_set;
    reg [10:0]  init_ptr;
    reg [9:0]   sweep_ptr;

    reg [1:0]   req_port;
    reg [15:0]  req_frame;
    reg [55:0]  req_sig;
    reg         req_dir;
    reg         req_fin;
    reg         req_end;

    reg [3:0]   way_valid;
    reg [3:0]   way_fresh;
    reg [3:0]   way_held;
    reg [6:0]   stamp_q;
    reg [1:0]   correct_q;
    reg         fix_q;
    reg         fix_free;
    reg [3:0]   way_match;
    reg [55:0]  head_q;
    reg [3:0]   flags_q;
    reg [3:0]   way_gen;
    reg [3:0]   way_blocked;
    reg [1:0]   choice;
    reg         old_valid;
    reg         old_gen;
    reg [2:0]   new_vic;
    reg         new_vic_ok;
    reg [1:0]   rest_port;
    reg [1:0]   fe_cur;
    reg         fe_isbad;
    reg         fe_insert;
    reg         fe_hasvic;
    reg [2:0]   fe_vic;
    reg [1:0]   fe_way;
    reg         fe_gen;
    reg         fe_fin;
    reg         sweep_valid;
    reg         sweep_gen;
    reg [6:0]   sweep_age;
    reg [7:0]   fe_set;
    reg [7:0]   fe_ranks;
    reg         fe_spill;

    // -----------------------------------------------------------------------
    // Ageing: stamps in units of 2^age_unit cycles
    // -----------------------------------------------------------------------

    // An entry is fresh while its stamp lies in the window age_lo to age_hi,
    // the last age_limit units. The sweep frees stale entries and visits every
    // entry within 32 units, so no stamp falls 128 units behind and wraps
    // back into the window.
    reg  [6:0]  age_hi;
    reg  [6:0]  age_lo;
    reg         age_wrap;
    reg  [31:0] sweep_mask;
    reg         sweep_tick;
    reg         sweep_due;
    wire [31:0] now_units = now >> age_unit;
    wire [6:0]  age_next  = age_hi - age_limit + 7'd1;

    wire unused_age = ^now_units[31:7];

    always @(posedge clk) begin
        age_hi     <= now_units[6:0];
        age_lo     <= age_next;
        age_wrap   <= age_next > age_hi;
        sweep_mask <= (32'd1 << (age_unit - 5'd5)) - 32'd1;
        sweep_tick <= (now & sweep_mask) == 32'd0;
    end

    function fresh;
        input [6:0] stamp;
        fresh = age_wrap ? (stamp >= age_lo || stamp <= age_hi)
                         : (stamp >= age_lo && stamp <= age_hi);
    endfunction

    // -----------------------------------------------------------------------
    // Blocked keys: one evicted blocked connection per set
    // -----------------------------------------------------------------------

    // Word {mark1, mark0, sig[41:40], sig[31:0]}, empty when both marks are
    // clear. Read in stage 2 of a lookup, written one cycle after its source.
    (* no_rw_check *)
    reg  [35:0] spill_mem [0:255];
    reg  [35:0] spill_rdata;
    reg  [35:0] spill_q;
    reg         spill_hit;
    reg  [1:0]  spill_marks;
    wire        spill_we;
    wire [7:0]  spill_waddr;
    wire [35:0] spill_wdata;
    reg  [3:0]  pend_spill;

`ifndef SYNTHESIS
    integer spill_word;
    initial
        for (spill_word = 0; spill_word < 256; spill_word = spill_word + 1)
            spill_mem[spill_word] = 36'd0;
`endif

    always @(posedge clk) begin
        if (spill_we) spill_mem[spill_waddr] <= spill_wdata;
        spill_rdata <= spill_mem[lock_set];
    end

    // way whose read data arrives in stages 2 to 5, and whose signature is
    // compared in stages 3 to 6
    wire [1:0]  read_way = stage[1:0] - 2'd2;
    wire [1:0]  part_way = stage[1:0] - 2'd3;
    wire [55:0] head_sig = {a_rdata[HEAD+41 +: 24], a_rdata[HEAD+9 +: 32]};

    // The set index (hash16[7:0] of the signature's upper half) comes
    // registered with the lookup, so signature bits 39:32 go unused.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  unused_sig = lk_sig[39:32];
    /* verilator lint_on UNUSEDSIGNAL */

    // fe work waiting, lowest port first
    reg       fe_any;
    reg [1:0] fe_port;
    integer p;
    always @(*) begin
        fe_any  = 1'b0;
        fe_port = 2'd0;
        for (p = 3; p >= 0; p = p - 1)
            if (fe_flag[p]) begin
                fe_any  = 1'b1;
                fe_port = p[1:0];
            end
    end

    // The engine takes no lookup in the first cycle after an unlock, so a lane
    // request granted in that cycle reaches the memory before the next lock.
    // A frame end may start in that cycle, because it locks a set two cycles
    // later at the earliest, for a restore.
    reg gap;

    // Another port has a frame pending in the requested set. The dispatcher
    // asks for a frame only after the earlier frames of its set and of its
    // port have ended, so this retry only guards the order.
    reg set_busy;
    always @(*) begin
        set_busy = 1'b0;
        for (p = 0; p < 4; p = p + 1)
            if (pend_busy[p] && pend_set[p] == lk_set)
                set_busy = 1'b1;
    end

    // Registered, because the dispatcher requests a lookup from the second
    // cycle of its descriptor and the pending frames change only at a frame
    // end or in a lookup, which the gap cycle follows. The testbench
    // asserts that the value is current when a lookup is taken.
    reg busy_q;
    always @(posedge clk)
        busy_q <= set_busy || pend_busy[lk_port];

    // A lookup goes ahead of the frame ends, which then start in the cycle
    // after its unlock, so that a frame end does not delay the lookup of
    // another set. A lookup that would retry waits for them instead.
    assign lk_ready = (eng == E_IDLE) && !gap && !(fe_any && busy_q);

    // free victim and a live victim of the chosen way
    reg       free_ok;
    reg [2:0] free_vic;
    reg       free_ok_q;
    reg [2:0] free_vic_q;
    reg       way_has_vic;
    integer v;
    always @(*) begin
        free_ok     = 1'b0;
        free_vic    = 3'd0;
        way_has_vic = 1'b0;
        for (v = 7; v >= 0; v = v - 1)
            if (vic_state[v] == V_FREE) begin
                free_ok  = 1'b1;
                free_vic = v[2:0];
            end
        for (v = 0; v < 8; v = v + 1)
            if (vic_state[v] != V_FREE && vic_orig[v] == {lock_set, choice})
                way_has_vic = 1'b1;
    end

    // least recently used way among those in the mask, else rank 0
    function [1:0] oldest;
        input [7:0] ranks;
        input [3:0] among;
        integer w;
        integer j;
        reg     lowest;
        begin
            oldest = 2'd0;
            for (w = 0; w < 4; w = w + 1)
                if (ranks[w*2 +: 2] == 2'd0) oldest = w[1:0];
            for (w = 0; w < 4; w = w + 1) begin
                lowest = among[w];
                for (j = 0; j < 4; j = j + 1)
                    if (j != w && among[j] && ranks[j*2 +: 2] < ranks[w*2 +: 2]) lowest = 1'b0;
                if (lowest) oldest = w[1:0];
            end
        end
    endfunction

    // The replacement way is the first free way (invalid or stale), else the
    // least recently used way without a blocked flag, else the least
    // recently used way. Stage 5 chooses it from the valid bits and flags.
    // So that the read data of ways 2 and 3 meet only the last two levels,
    // stage 4 registers the candidates for either value of way 3's flags with
    // way 2's taken from the read data, and stage 5 selects with way 3's.
    // The stamps are tested a stage after their read, so stage 7 chooses
    // again with them. When the two differ the correct way is stale, and the
    // lookup frees it and retries.
    reg [1:0] replace_way;
    reg [1:0] replace_q;
    reg [1:0] correct_way;
    integer k;
    reg [7:0] look_ranks;
    wire       held_read = a_rdata[48] | a_rdata[54+48] | a_rdata[2*54+48] | a_rdata[3*54+48];
    wire [3:0] way_free  = ~(way_valid & way_fresh);
    (* keep *) wire [1:0] cand_both = oldest(look_ranks, {1'b1, 1'b1, ~way_held[1:0]});
    (* keep *) wire [1:0] cand_way3 = oldest(look_ranks, {1'b1, 1'b0, ~way_held[1:0]});
    (* keep *) wire [1:0] cand_way2 = oldest(look_ranks, {1'b0, 1'b1, ~way_held[1:0]});
    (* keep *) wire [1:0] cand_none = oldest(look_ranks, {1'b0, 1'b0, ~way_held[1:0]});
    (* keep *) wire       invalid_01 = !way_valid[0] || !way_valid[1];
    (* keep *) wire [1:0] low_invalid = !way_valid[0] ? 2'd0 : !way_valid[1] ? 2'd1 : 2'd2;
    wire                  any_invalid = invalid_01 || !a_rdata[HEAD];
    reg  [1:0] pick_free_q;
    reg  [1:0] pick_open_q;
    reg  [1:0] pick_held_q;
    always @(*) begin
        replace_way = !a_rdata[HEAD] ? pick_free_q : held_read ? pick_held_q : pick_open_q;

        correct_way = oldest(look_ranks, ~way_held);
        for (k = 3; k >= 0; k = k - 1)
            if (way_free[k]) correct_way = k[1:0];
    end

    reg       hit;
    reg [1:0] hit_way;
    always @(*) begin
        hit     = 1'b0;
        hit_way = 2'd0;
        for (k = 0; k < 4; k = k + 1)
            if (way_valid[k] && way_fresh[k] && way_match[k]) begin
                hit     = 1'b1;
                hit_way = k[1:0];
            end
    end

    // Effective bucket of each way as it is read: hash16[15:11] (signature
    // bits 47:43 ^ 63:59) and the stored low bits. The replacement way's
    // marker is requested in stage 6, before the hit is known. The request
    // is registered from stage 5, which always leads to stage 6, because
    // the bucket memory's address lies across the device.
    reg  [7:0] way_bucket [0:3];
    reg        ev_due;
    always @(posedge clk)
        ev_due <= !rst && (eng == E_LOOK) && (stage == 4'd5);
    assign ev_req    = ev_due;
    assign ev_bucket = way_bucket[replace_q];

    reg  need_victim;
    reg  look_retry;
    reg  take_now;
    reg  drain_now;
    reg  rest_now;
    reg  [LANES-1:0] redirect_hot;
    reg  [LANES-1:0] restore_hot;
    reg  [7:0]       fe_vic_hot;
    reg  way_vic_q;
    reg  [10:0] old_marker;

    // An insert whose frame end came with its lookup commits in the next
    // cycle, so its victim drains and its spill word is read there.
    wire end_insert = (eng == E_LOOK) && (stage == 4'd10) && !look_retry && req_end;
    reg  [5:0]  old_wr;
    reg  [5:0]  old_end;

    // The marker comes in stage 7, its queue pointers are taken in stage 8
    // and compared in stage 9. The end pointer can only advance meanwhile,
    // so the test errs towards keeping a victim.
    wire        need_now  = old_valid ||
                            (old_marker[10] && ((old_marker[5:0] - old_end) < (old_wr - old_end)));
    wire        retry_now = (need_now && !new_vic_ok) || way_vic_q;

    // -----------------------------------------------------------------------
    // Hand-off resolution
    // -----------------------------------------------------------------------

    reg       ho_match;
    reg       ho_rollback;
    reg [2:0] ho_vic;
    always @(*) begin
        ho_match    = 1'b0;
        ho_rollback = 1'b0;
        ho_vic      = 3'd0;
        for (v = 0; v < 8; v = v + 1)
            if (vic_state[v] != V_FREE && vic_orig[v] == ho_index && vic_gen[v] == ho_gen) begin
                ho_match    = 1'b1;
                ho_rollback = (vic_state[v] == V_ROLLBACK);
                ho_vic      = v[2:0];
            end
    end

    // A job whose entry is only a rollback copy waits for the frame end that
    // settles it, because a restore would free the victim under the lane. The
    // resolution is registered and used by the commit in the next cycle: an
    // eviction or restore of the set happens only under its lock, at least
    // one cycle after a resolution that saw the set unlocked.
    reg       res_hold;
    reg       res_match;
    reg [2:0] res_vic;
    reg [9:0] res_index;
    always @(posedge clk) begin
        res_hold  <= ho_rollback || (lock && ho_index[9:2] == lock_set) || (eng == E_INIT);
        res_match <= ho_match;
        res_vic   <= ho_vic;
        res_index <= ho_index;
    end
    assign ho_hold = res_hold;
    assign ho_flow = res_match ? {1'b1, 7'd0, res_vic} : {1'b0, res_index};

    // -----------------------------------------------------------------------
    // Lane service: grant one cycle ahead, access in the next cycle
    // -----------------------------------------------------------------------

    reg [LANES-1:0] busy_fr;
    reg [LANES-1:0] busy_fw;
    reg [LANES-1:0] saved_blocked;
    reg [LANES-1:0] saved_dir;
    reg [LANES-1:0] rr_above;

    // the engine uses the victim RAM in stage 7 of a lookup and stage 1 of a
    // restore, registered from the cycle before
    reg  vram_busy;
    reg  copy_now;

    // Lock of the next cycle, so that each lane's lock flag is registered and
    // exact: a grant sees the lock of its own cycle and the access the lock of
    // the next one, in which it is cancelled if its set was locked meanwhile.
    // A lookup that then retries without locking only costs a lane a cycle.
    // The set of each source is compared on its own, so that no select
    // stands between the engine state and the compares.
    wire       lock_look = lk_ready && lk_req;
    wire       lock_rest = (eng == E_FE2) && fe_isbad && fe_insert;
    wire       lock_free = ((eng == E_LOOK) && (stage == 4'd10)) ||
                           ((eng == E_LOOK) && (stage == 4'd7) && (hit || !lk_room)) ||
                           ((eng == E_REST) && (stage == 4'd2));

    // A lookup keeps the lane writes off its set while port A reads the
    // ways (stages 1 to 4) and the replacement way (stage 6), and every
    // lane access from stage 7 until its unlock, so that a hit or a retry
    // leaves the set open to the lanes for most of its cycles. Both terms
    // name the stage before, like the lock of the next cycle: a way read
    // follows stages 1 to 3 and 5, and the full lock stage 6.
    wire       look_read = (eng == E_LOOK) && (stage == 4'd1 || stage == 4'd2 || stage == 4'd3 ||
                                               stage == 4'd5);
    wire       look_copy = (eng == E_LOOK) && (stage == 4'd6);

    reg [LANES-1:0] locked_next;
    reg [LANES-1:0] wlocked_next;
    reg [LANES-1:0] look_same;
    reg [LANES-1:0] lane_read;
    reg [LANES-1:0] hold_now;
    reg [LANES-1:0] hold_lock;
    reg [LANES-1:0] hold_rest;
    reg [LANES-1:0] hold_look;
    reg [LANES-1:0] set_locked;
    reg [LANES-1:0] set_wlocked;
    reg [LANES-1:0] eligible;
    integer l;
    always @(*) begin
        for (l = 0; l < LANES; l = l + 1) begin
            lane_read[l]    = fr_req[l] && !busy_fr[l];
            look_same[l]    = inf_set[l] == lk_set;
            locked_next[l]  = (lock_rest && inf_set[l] == fe_set) ||
                              (((lock && !lock_free) || look_copy) && inf_set[l] == lock_set);
            wlocked_next[l] = (lock_look && look_same[l]) || (look_read && inf_set[l] == lock_set);

            // the lane's terms of its grant's cancel, before the late
            // engine and lookup flags
            hold_now[l]  = inf_set[l] == lock_set && (look_copy || (look_read && !lane_read[l]));
            hold_lock[l] = inf_set[l] == lock_set && lock;
            hold_rest[l] = inf_set[l] == fe_set;
            hold_look[l] = look_same[l] && !lane_read[l];
        end
        for (l = 0; l < LANES; l = l + 1)
            eligible[l] = (lane_read[l] || (fw_req[l] && !busy_fw[l] && !set_wlocked[l])) &&
                          inf_valid[l] && !set_locked[l];
    end

    // lowest set bit
    function [LANES-1:0] lowest;
        input [LANES-1:0] bits;
        integer b;
        reg     seen;
        begin
            seen = 1'b0;
            for (b = 0; b < LANES; b = b + 1) begin
                lowest[b] = bits[b] && !seen;
                seen      = seen || bits[b];
            end
        end
    endfunction

    // Round robin: the lowest eligible lane above the last grant, else the
    // lowest eligible lane. The lanes above the last grant are a register,
    // and the grant is one-hot, so no adder or encoder is in the way.
    wire [LANES-1:0] upper = eligible & rr_above;
    wire [LANES-1:0] pick  = (|upper) ? lowest(upper) : lowest(eligible);
    wire             grant = |eligible;
    wire [LANES-1:0] pick_read = pick & lane_read;

    // The granted lane's fields are selected by a tree over the eligible
    // lanes, each node taking its lower half when that half has a lane,
    // instead of by the one-hot pick. A field then lies three levels past
    // the eligibility, where the pick and an AND-OR of it took seven.
    localparam GRANT_W = 23;

    function [GRANT_W-1:0] first_of;
        input [LANES-1:0]         bits;
        input [LANES*GRANT_W-1:0] fields;
        integer                   width;
        integer                   m;
        reg   [LANES-1:0]         any;
        reg   [LANES*GRANT_W-1:0] node;
        begin
            any  = bits;
            node = fields;
            for (width = 1; width < LANES; width = width * 2)
                for (m = 0; m < LANES; m = m + 2 * width) begin
                    if (!any[m]) node[m*GRANT_W +: GRANT_W] = node[(m+width)*GRANT_W +: GRANT_W];
                    any[m] = any[m] || any[m+width];
                end
            first_of = node[GRANT_W-1:0];
        end
    endfunction

    reg [LANES*GRANT_W-1:0] lane_fields;
    integer n;
    always @(*)
        for (n = 0; n < LANES; n = n + 1)
            lane_fields[n*GRANT_W +: GRANT_W] =
                {hold_look[n], hold_rest[n], hold_lock[n], hold_now[n],
                 lane_read[n] ? {fr_dir[n], fr_gslot[n]} : {fw_dir[n], fw_gslot[n]},
                 lane_read[n], fw_abort[n], fw_clear[n], inf_isvic[n], n[2:0], inf_ref[n]};

    (* keep *) wire [GRANT_W-1:0] upper_fields = first_of(upper, lane_fields);
    (* keep *) wire [GRANT_W-1:0] all_fields   = first_of(eligible, lane_fields);
    wire [GRANT_W-1:0] grant_fields = (|upper) ? upper_fields : all_fields;

    wire [9:0] grant_ref   = grant_fields[9:0];
    wire [2:0] grant_lane  = grant_fields[12:10];
    wire       grant_vic   = grant_fields[13];
    wire       grant_clear = grant_fields[14];
    wire       grant_abort = grant_fields[15];
    wire       grant_read  = grant_fields[16];
    wire [1:0] grant_k     = grant_fields[18:17];

    wire       grant_held  = grant_fields[19] || (grant_fields[20] && !lock_free) ||
                             (grant_fields[21] && lock_rest) || (grant_fields[22] && lock_look);

    reg  [LANES-1:0] grant_above;
    always @(*)
        for (n = 0; n < LANES; n = n + 1)
            grant_above[n] = n[2:0] > grant_lane;

    // granted request, registered
    reg             pg_valid;
    reg [2:0]       pg_lane;
    reg [LANES-1:0] pg_hot;
    reg             pg_read;
    reg [1:0]       pg_k;
    reg             pg_vic;
    reg [9:0]       pg_ref;

    // The set may have been locked in the cycle after the grant. The access is
    // then dropped and the request competes again, so a lane never touches a
    // locked set. The granted lane's set matches come through the tree, and
    // the unlock, the restore and the lookup taken, which arrive late, meet
    // them only in the last gate.
    reg  pg_locked;
    wire pg_cancel = pg_locked || (vram_busy && pg_vic);
    wire go        = pg_valid && !pg_cancel;

    // A clear write empties both slots of the direction and keeps the
    // direction's blocked mark as read at the job's start.
    // The lanes hold their write request until fw_ack, so its abort and
    // clear flags are taken at the grant.
    reg [53:0] pg_word;
    reg        pg_abort;
    reg        pg_clear;
    always @(*) begin
        pg_word = 54'd0;
        for (l = 0; l < LANES; l = l + 1)
            pg_word = pg_word | ({54{pg_hot[l]}} &
                                 slot_word(saved_blocked[l] | fw_block[l], fw_slot[l*6 +: 6],
                                           fw_state[l*13 +: 13], fw_c0[l*14 +: 14], fw_c1[l*14 +: 14]));
        if (pg_clear)
            pg_word = {5'd0, |(pg_hot & saved_dir), 48'd0};
    end

    wire g_write = go && !pg_read && !pg_abort;

    // Direction marks of the victim that the access or the frame end's
    // commit reads. A drop verdict that a drained victim takes after its
    // eviction is pushed to the spill memory, as the frame end does for the
    // marks that the copy holds at the commit.
    wire [1:0] vic_marks     = {vram_rdata[2*54+48] | vram_rdata[3*54+48], vram_rdata[48] | vram_rdata[54+48]};
    wire [1:0] vic_marks_new = vic_marks | ({pg_k[1], !pg_k[1]} & {2{pg_word[48]}});
    wire       vic_drained   = g_write && pg_vic && vic_state[pg_ref[2:0]] == V_DRAIN &&
                               vic_live[pg_ref[2:0]];
    wire       commit_now    = (eng == E_FE2) && vram_busy;

    // Spill word writes, one cycle after their source: cleared during the
    // initialization, a blocked key pushed or taken at the good frame end of
    // an insert, or a drained victim's new mark. Lane accesses to victims are
    // dropped in a commit that reads the victim RAM, so the sources never
    // meet. The candidates are registered first and tested in the write
    // cycle, so no path runs from the victim RAM into the block RAM.
    reg        sp_init;
    reg        sp_commit;
    reg        sp_live;
    reg        sp_take;
    reg        sp_lane;
    reg [1:0]  sp_old;
    reg [1:0]  sp_new;
    reg [33:0] sp_key;
    reg [7:0]  sp_addr;
    wire       sp_push = (sp_commit && sp_live && (|sp_new)) || (sp_lane && sp_new != sp_old);

    assign spill_we    = sp_init || sp_push || (sp_commit && sp_take);
    assign spill_waddr = sp_addr;
    assign spill_wdata = sp_push ? {sp_new, sp_key} : 36'd0;

    function [53:0] slot_of;
        input [215:0] slots;
        input [1:0]   which;
        case (which)
            2'd0:    slot_of = slots[53:0];
            2'd1:    slot_of = slots[107:54];
            2'd2:    slot_of = slots[161:108];
            default: slot_of = slots[215:162];
        endcase
    endfunction

    reg         s1_valid;
    reg [2:0]   s1_lane;
    reg         s1_vic;
    reg         s1_dirk;
    reg [53:0]  s1_vdata;
    reg         s1_vdir;
    reg         rd_valid;
    reg [2:0]   rd_lane;
    reg         rd_blocked;
    reg         rd_dir;
    reg  [4:0]  s1_sel;
    wire [53:0] s1_word   = ({54{s1_sel[0]}} & b_rdata[53:0])    | ({54{s1_sel[1]}} & b_rdata[107:54]) |
                            ({54{s1_sel[2]}} & b_rdata[161:108]) | ({54{s1_sel[3]}} & b_rdata[215:162]) |
                            ({54{s1_sel[4]}} & s1_vdata);

    // blocked mark of a direction: the flags of both its slots
    function dir_flag;
        input [3:0] flags;
        input       dir;
        dir_flag = dir ? (flags[2] | flags[3]) : (flags[0] | flags[1]);
    endfunction

    wire        s1_dir = s1_vic ? s1_vdir
                                : dir_flag({b_rdata[3*54+48], b_rdata[2*54+48], b_rdata[54+48], b_rdata[48]}, s1_dirk);

    // port B never reads the header columns
    wire        unused_head = ^b_rdata[287:216];
    wire        unused_s1 = ^s1_word[53:49];

    // -----------------------------------------------------------------------
    // Memory port and victim RAM controls
    // -----------------------------------------------------------------------

    // The victim RAM is read for the lane service, and for the engine in a
    // frame end's commit and a restore, while vram_busy drops lane accesses.
    reg vram_engine;
    always @(*)
        vram_raddr = vram_engine ? fe_vic : pg_ref[2:0];

    always @(*) begin
        a_addr      = {lock_set, 2'd0};
        a_ren       = 16'd0;
        a_be        = 32'd0;
        a_wdata     = 288'd0;
        lru_raddr   = lock_set;
        vram_we_all = 1'b0;
        vram_waddr  = pg_ref[2:0];
        vram_wdata  = {72'd0, {4{pg_word}}};
        vram_we_slot = 4'd0;

        case (eng)
            E_INIT: begin
                a_addr = init_ptr[9:0];
                a_be   = 32'd1 << HEAD_BYTE;
            end
            E_FE: lru_raddr = fe_set;
            E_FE2: begin
                // a good frame frees its entry or stamps it with the time of its end
                if (!fe_isbad) begin
                    a_addr = {fe_set, fe_way};
                    a_be   = 32'd1 << HEAD_BYTE;
                    a_wdata[HEAD +: 9] = head_byte(!fe_fin, fe_gen, fe_fin ? 7'd0 : age_hi);
                end
            end
            E_LOOK: begin
                if (stage >= 4'd1 && stage <= 4'd4) begin
                    a_addr = {lock_set, stage[1:0] - 2'd1};
                    a_ren  = 16'hffff;
                end
                // the replacement way is read before the hit is known
                if (stage == 4'd6) begin
                    a_addr = {lock_set, replace_q};
                    a_ren  = 16'hffff;
                end
                // the copy goes to a free victim only, a full buffer retries
                if (stage == 4'd7) begin
                    if (hit && lk_room) begin
                        a_addr = {lock_set, hit_way};
                        a_be   = {31'd0, lk_select} << TOP_BYTE;
                        a_wdata[TOP +: 9]  = {4'd0, lk_bucket, req_sig[55:54]};
                    end
                end
                if (stage == 4'd10 && !look_retry) begin
                    a_addr = {lock_set, choice};
                    a_be   = 32'hffffffff;
                    a_wdata[HEAD +: 9]     = head_byte(1'b1, !old_gen, age_hi);
                    a_wdata[HEAD+9 +: 32]  = req_sig[31:0];
                    a_wdata[HEAD+41 +: 24] = req_sig[55:32];
                    a_wdata[EB +: 3]       = lk_bucket;
                    // marks of a blocked key taken from the spill memory
                    a_wdata[48]            = spill_hit & spill_marks[0];
                    a_wdata[2*54+48]       = spill_hit & spill_marks[1];
                end
                // a stale way that stage 5 passed over is freed for the retry
                if (stage == 4'd10 && fix_free) begin
                    a_addr = {lock_set, correct_q};
                    a_be   = 32'd1 << HEAD_BYTE;
                    a_wdata[HEAD +: 9] = head_byte(1'b0, way_gen[correct_q], 7'd0);
                end
            end
            E_REST: begin
                a_addr = {lock_set, fe_way};
                if (stage == 4'd1) begin
                    if (fe_hasvic) begin
                        a_be    = 32'hffffffff;
                        a_wdata = vram_rdata;
                    end else begin
                        a_be = 32'd1 << HEAD_BYTE;
                        a_wdata[HEAD +: 9] = head_byte(1'b0, fe_gen, 7'd0);
                    end
                end
            end
            E_SWP1: begin
                a_addr = sweep_ptr;
                a_ren  = 16'hf000;
            end
            // the header is registered in E_SWP2, tested and freed in E_SWP3
            E_SWP3: begin
                a_addr = sweep_ptr;
                if (sweep_valid && !fresh(sweep_age)) begin
                    a_be = 32'd1 << HEAD_BYTE;
                    a_wdata[HEAD +: 9] = head_byte(1'b0, sweep_gen, sweep_age);
                end
            end
            default: ;
        endcase

        // the copy of a miss's replacement way, selected by a register
        if (copy_now) begin
            vram_we_all = free_ok_q && !hit;
            vram_waddr  = free_vic_q;
            vram_wdata  = a_rdata;
        end

        // victim accesses are dropped while the engine uses the victim RAM
        if (g_write && pg_vic)
            vram_we_slot = pg_clear ? (pg_k[1] ? 4'b1100 : 4'b0011) : (4'd1 << pg_k);

        b_addr  = pg_ref;
        b_ren   = 16'd0;
        b_be    = 32'd0;
        b_wdata = {72'd0, {4{pg_word}}};
        // a read takes the slot and the flag column of the other slot
        if (go && pg_read && !pg_vic)
            case (pg_k)
                2'd0:    b_ren = 16'h0027;
                2'd1:    b_ren = 16'h003c;
                2'd2:    b_ren = 16'h09c0;
                default: b_ren = 16'h0f00;
            endcase
        if (g_write && !pg_vic)
            case ({pg_clear, pg_k})
                3'd0:    b_be = 32'h0000003f;
                3'd1:    b_be = 32'h00000fc0;
                3'd2:    b_be = 32'h0003f000;
                3'd3:    b_be = 32'h00fc0000;
                3'd4:    b_be = 32'h00000fff;
                3'd5:    b_be = 32'h00000fff;
                default: b_be = 32'h00fff000;
            endcase
    end

    // -----------------------------------------------------------------------
    // Sequential logic
    // -----------------------------------------------------------------------

    integer i;
    always @(posedge clk) begin
        lk_done    <= 1'b0;
        lk_retry   <= 1'b0;
        lk_full    <= 1'b0;
        end_valid  <= 1'b0;
        fr_ack     <= {LANES{1'b0}};
        fw_ack     <= {LANES{1'b0}};
        stat_stall <= 1'b0;
        stat_evict <= 1'b0;
        lru_we     <= 1'b0;

        // frame ends of pending frames
        for (i = 0; i < 4; i = i + 1)
            if (fe_valid[i] && pend_busy[i] && !fe_flag[i] && fe_frame_no[i*16 +: 16] == pend_frame[i] &&
                !((eng == E_FE || eng == E_FE2) && fe_cur == i[1:0])) begin
                fe_flag[i] <= 1'b1;
                fe_bad[i]  <= fe_err[i];
            end

        // Victims drain once their bucket has no job from before the
        // eviction. The marker's queue pointers are registered before the
        // compare, so a new marker is compared with the pointers of the old
        // one for a cycle. A victim is forced pending when it is taken and
        // drains at least five cycles later (a frame end of its insert),
        // which the testbench asserts.
        for (i = 0; i < 8; i = i + 1) begin
            vic_wr[i]      <= queue_ptr(vic_marker[i][9:6], q_wr);
            vic_end[i]     <= queue_ptr(vic_marker[i][9:6], q_end);
            vic_pending[i] <= vic_marker[i][10] &&
                              ((vic_marker[i][5:0] - vic_end[i]) < (vic_wr[i] - vic_end[i]));
            vic_young[i] <= {1'b0, vic_young[i][1]};
            if (vic_state[i] == V_DRAIN && !vic_pending[i] && vic_young[i] == 2'd0)
                vic_state[i] <= V_FREE;
        end

        // Victim states and lane records change on strobes registered a
        // cycle ahead: a victim taken in stage 10, drained at a good frame
        // end (E_FE2) or freed by a restore (E_REST stage 1).
        take_now  <= 1'b0;
        drain_now <= ((eng == E_FE) && !fe_bad[fe_cur] && pend_hasvic[fe_cur]) ||
                     (end_insert && need_victim);
        rest_now  <= lock_rest && fe_hasvic;
        for (i = 0; i < LANES; i = i + 1)
            restore_hot[i] <= inf_valid[i] && inf_isvic[i] && inf_ref[i][2:0] == fe_vic;
        for (i = 0; i < 8; i = i + 1) begin
            if (take_now && new_vic == i[2:0]) begin
                vic_state[i]   <= V_ROLLBACK;
                vic_pending[i] <= 1'b1;
                vic_young[i]   <= 2'b11;
            end
            if (drain_now && fe_vic_hot[i]) vic_state[i] <= V_DRAIN;
            if (rest_now && fe_vic_hot[i])  vic_state[i] <= V_FREE;
        end
        for (i = 0; i < LANES; i = i + 1) begin
            if (take_now && redirect_hot[i]) begin
                inf_isvic[i] <= 1'b1;
                inf_ref[i]   <= {7'd0, new_vic};
            end
            if (rest_now && restore_hot[i] && inf_valid[i]) begin
                inf_isvic[i] <= 1'b0;
                inf_ref[i]   <= {lock_set, fe_way};
            end
        end

        // hand-off records the entry of the job
        for (i = 0; i < LANES; i = i + 1)
            if (ho_valid && !ho_hold && ho_hot[i]) begin
                inf_valid[i] <= 1'b1;
                inf_isvic[i] <= res_match;
                inf_ref[i]   <= res_match ? {7'd0, res_vic} : res_index;
                inf_set[i]   <= res_index[9:2];
            end

        // lane service
        for (i = 0; i < LANES; i = i + 1) begin
            if (!fr_req[i]) busy_fr[i] <= 1'b0;
            if (!fw_req[i]) busy_fw[i] <= 1'b0;
        end
        for (i = 0; i < LANES; i = i + 1) begin
            set_locked[i]  <= locked_next[i];
            set_wlocked[i] <= wlocked_next[i];
        end
        pg_locked <= grant_held;

        pg_valid <= grant;
        if (grant) begin
            rr_above <= grant_above;
            pg_lane  <= grant_lane;
            pg_hot   <= pick;
            pg_read  <= grant_read;
            pg_k     <= grant_k;
            pg_vic   <= grant_vic;
            pg_ref   <= grant_ref;
            pg_abort <= grant_abort;
            pg_clear <= grant_clear;
        end
        vram_busy <= ((eng == E_LOOK) && (stage == 4'd6)) || lock_rest ||
                     ((eng == E_FE) && (pend_hasvic[fe_cur] || pend_spill[fe_cur])) ||
                     (end_insert && (need_victim || spill_hit));
        vram_engine <= lock_rest || ((eng == E_FE) && (pend_hasvic[fe_cur] || pend_spill[fe_cur])) ||
                       (end_insert && (need_victim || spill_hit));
        copy_now  <= (eng == E_LOOK) && (stage == 4'd6);
        for (i = 0; i < LANES; i = i + 1)
            if (pick_read[i])    busy_fr[i] <= 1'b1;
            else if (pick[i])    busy_fw[i] <= 1'b1;
        s1_valid <= 1'b0;
        if (pg_valid && pg_cancel) begin
            if (pg_read) busy_fr[pg_lane] <= 1'b0;
            else         busy_fw[pg_lane] <= 1'b0;
        end
        if (go) begin
            if (pg_read) begin
                s1_valid <= 1'b1;
                s1_lane  <= pg_lane;
                s1_vic   <= pg_vic;
                s1_dirk  <= pg_k[1];
                s1_sel   <= pg_vic ? 5'b10000 : {1'b0, 4'd1 << pg_k};
                s1_vdata <= slot_of(vram_rdata[215:0], pg_k);
                s1_vdir  <= dir_flag({vram_rdata[3*54+48], vram_rdata[2*54+48], vram_rdata[54+48],
                                      vram_rdata[48]}, pg_k[1]);
            end else begin
                fw_ack[pg_lane]    <= 1'b1;
                inf_valid[pg_lane] <= 1'b0;
                end_valid <= 1'b1;
                end_lane  <= pg_lane;
            end
        end
        if (s1_valid) begin
            fr_ack[s1_lane]        <= 1'b1;
            fr_valid               <= s1_word[47];
            fr_slot                <= s1_word[46:41];
            fr_state               <= s1_word[12:0];
            fr_c0                  <= s1_word[26:13];
            fr_c1                  <= s1_word[40:27];
        end

        // The blocked flags read at a job's start are kept one cycle after
        // fr_ack. A lane's write-back reaches the memory two cycles after
        // fr_ack at the earliest, which the testbench asserts.
        rd_valid   <= s1_valid;
        rd_lane    <= s1_lane;
        rd_blocked <= s1_word[48];
        rd_dir     <= s1_dir;
        if (rd_valid) begin
            saved_blocked[rd_lane] <= rd_blocked;
            saved_dir[rd_lane]     <= rd_dir;
        end

        if (sweep_tick) sweep_due <= 1'b1;
        gap <= lock_free;

        // taken in every cycle and used in stage 6 only, so it needs no enable
        replace_q <= replace_way;

        // spill word candidates
        sp_init   <= eng == E_INIT;
        sp_commit <= commit_now && !fe_isbad;
        sp_live   <= fe_hasvic && vic_live[fe_vic];
        sp_take   <= fe_spill;
        sp_lane   <= vic_drained;
        sp_old    <= commit_now ? 2'b00 : vic_marks;
        sp_new    <= commit_now ? vic_marks : vic_marks_new;
        sp_key    <= {vram_rdata[HEAD+41 +: 2], vram_rdata[HEAD+9 +: 32]};
        sp_addr   <= (eng == E_INIT) ? init_ptr[7:0] : commit_now ? fe_set : inf_set[pg_lane];

        case (eng)
            E_INIT: begin
                lru_we    <= 1'b1;
                lru_waddr <= init_ptr[7:0];
                lru_wdata <= 8'b11_10_01_00;
                init_ptr  <= init_ptr + 11'd1;
                if (init_ptr == 11'd1023) eng <= E_IDLE;
            end

            // frame end of a pending frame: commit or roll back
            // the pending frame's record is registered here for E_FE2 and a restore
            E_FE: begin
                fe_ranks  <= lru_ranks;
                fe_isbad  <= fe_bad[fe_cur];
                fe_insert <= pend_insert[fe_cur];
                fe_hasvic <= pend_hasvic[fe_cur];
                fe_vic    <= pend_vic[fe_cur];
                fe_vic_hot <= 8'd1 << pend_vic[fe_cur];
                fe_way    <= pend_way[fe_cur];
                fe_gen    <= pend_gen[fe_cur];
                fe_fin    <= pend_fin[fe_cur];
                fe_spill  <= pend_insert[fe_cur] && pend_spill[fe_cur];
                eng       <= E_FE2;
            end

            E_FE2: begin
                eng <= E_IDLE;
                fe_flag[fe_cur] <= 1'b0;
                if (!fe_isbad) begin
                    lru_we    <= 1'b1;
                    lru_waddr <= fe_set;
                    lru_wdata <= touch(fe_ranks, fe_way);
                    if (fe_hasvic)
                        stat_evict <= vic_live[fe_vic];
                    pend_busy[fe_cur] <= 1'b0;
                end else if (fe_insert) begin
                    eng       <= E_REST;
                    stage     <= 4'd1;
                    lock      <= 1'b1;
                    lock_set  <= fe_set;
                    rest_port <= fe_cur;
                end else begin
                    pend_busy[fe_cur] <= 1'b0;
                end
            end

            E_IDLE: begin
                if (lock_look) begin
                    if (busy_q) begin
                        lk_done  <= 1'b1;
                        lk_retry <= 1'b1;
                    end else begin
                        eng       <= E_LOOK;
                        stage     <= 4'd1;
                        lock_set  <= lk_set;
                        req_port  <= lk_port;
                        req_frame <= lk_frame_no;
                        req_sig   <= {lk_sig[63:40], lk_sig[31:0]};
                        req_dir   <= lk_dir;
                        req_fin   <= lk_finrst;
                        req_end   <= lk_end;
                    end
                end else if (fe_any) begin
                    fe_cur <= fe_port;
                    fe_set <= pend_set[fe_port];
                    eng    <= E_FE;
                end else if (gap) begin
                    // no lock in the first cycle after an unlock
                end else if (sweep_due) begin
                    eng       <= E_SWP1;
                    sweep_due <= 1'b0;
                end
            end

            E_LOOK: begin
                stage <= stage + 4'd1;
                // ranks of the locked set, which no frame end can touch now
                if (stage == 4'd2) look_ranks <= lru_ranks;
                if (stage == 4'd4) begin
                    pick_free_q <= any_invalid ? low_invalid : 2'd3;
                    pick_open_q <= any_invalid ? low_invalid : held_read ? cand_way3 : cand_both;
                    pick_held_q <= any_invalid ? low_invalid : held_read ? cand_none : cand_way2;
                end
                // The signature is registered and compared a stage later,
                // because the block RAM's output delay leaves too little of
                // the cycle for a 56-bit compare.
                if (stage >= 4'd2 && stage <= 4'd5) begin
                    way_valid[read_way]   <= a_rdata[HEAD];
                    stamp_q               <= a_rdata[HEAD+2 +: 7];
                    way_held[read_way]    <= a_rdata[48] | a_rdata[54+48] | a_rdata[2*54+48] | a_rdata[3*54+48];
                    head_q                <= head_sig;
                    way_gen[read_way]     <= a_rdata[HEAD+1];
                    way_bucket[read_way]  <= {a_rdata[HEAD+44 +: 5] ^ a_rdata[HEAD+60 +: 5], a_rdata[EB +: 3]};
                    flags_q               <= {a_rdata[3*54+48], a_rdata[2*54+48], a_rdata[54+48], a_rdata[48]};
                end
                if (stage >= 4'd3 && stage <= 4'd6) begin
                    way_match[part_way]   <= head_q == req_sig;
                    way_blocked[part_way] <= req_dir ? (flags_q[3] | flags_q[2]) : (flags_q[1] | flags_q[0]);
                    way_fresh[part_way]   <= fresh(stamp_q);
                end
                // the set's blocked key, read in stage 2, compared a stage later
                if (stage == 4'd3)
                    spill_q <= spill_rdata;
                if (stage == 4'd4) begin
                    spill_hit   <= spill_q[33:0] == req_sig[33:0] && (|spill_q[35:34]);
                    spill_marks <= spill_q[35:34];
                end
                // A free victim stays free until this lookup takes it, so the
                // search for one is registered a stage ahead of the copy.
                if (stage == 4'd6) begin
                    lock       <= 1'b1;
                    choice     <= replace_q;
                    free_vic_q <= free_vic;
                    free_ok_q  <= free_ok;
                end
                // A frame whose lane queue lacks room for its jobs is
                // retried, hit or miss, so that the back stage never holds
                // it. Its jobs follow its lookup at once, and the frame end
                // of an insert, which settles the rollback copy, follows its
                // jobs.
                if (stage == 4'd7) begin
                    if (!lk_room) begin
                        lk_done  <= 1'b1;
                        lk_retry <= 1'b1;
                        lk_full  <= 1'b1;
                        lock     <= 1'b0;
                        eng      <= E_IDLE;
                        stage    <= 4'd0;
                    end else if (hit) begin
                        lk_done     <= 1'b1;
                        lk_index    <= {lock_set, hit_way};
                        lk_gen      <= way_gen[hit_way];
                        lk_blocked  <= way_blocked[hit_way];
                        pend_busy[req_port]   <= 1'b1;
                        pend_set[req_port]    <= lock_set;
                        pend_way[req_port]    <= hit_way;
                        pend_insert[req_port] <= 1'b0;
                        pend_hasvic[req_port] <= 1'b0;
                        pend_fin[req_port]    <= req_fin;
                        pend_gen[req_port]    <= way_gen[hit_way];
                        pend_frame[req_port]  <= req_frame;
                        lock  <= 1'b0;
                        eng   <= E_IDLE;
                        stage <= 4'd0;
                        if (req_end) begin
                            eng       <= E_FE2;
                            fe_cur    <= req_port;
                            fe_set    <= lock_set;
                            fe_ranks  <= look_ranks;
                            fe_isbad  <= 1'b0;
                            fe_insert <= 1'b0;
                            fe_hasvic <= 1'b0;
                            fe_way    <= hit_way;
                            fe_gen    <= way_gen[hit_way];
                            fe_fin    <= req_fin;
                            fe_spill  <= 1'b0;
                        end
                    end else begin
                        old_valid  <= way_valid[choice] && way_fresh[choice];
                        correct_q  <= correct_way;
                        old_gen    <= a_rdata[HEAD+1];
                        new_vic    <= free_vic_q;
                        new_vic_ok <= free_ok_q;
                    end
                end
                if (stage == 4'd7)
                    old_marker <= ev_marker;
                // a victim of this way that drains meanwhile only costs a retry
                if (stage == 4'd8) begin
                    fix_q      <= correct_q != choice;
                    old_wr     <= queue_ptr(old_marker[9:6], q_wr);
                    old_end    <= queue_ptr(old_marker[9:6], q_end);
                    way_vic_q  <= way_has_vic;
                end
                // The victim and the lanes that hold jobs of the evicted
                // entry are found in stage 9 and taken in stage 10, where the
                // lock is released with the insert write. Under the set lock
                // no job of the set starts or ends meanwhile, and a lane
                // granted after the release sees the victim taken.
                if (stage == 4'd9) begin
                    need_victim <= need_now;
                    look_retry  <= retry_now || fix_q;
                    fix_free    <= fix_q;
                    take_now    <= need_now && !retry_now && !fix_q;
                    for (i = 0; i < LANES; i = i + 1)
                        redirect_hot[i] <= inf_valid[i] && !inf_isvic[i] && inf_ref[i] == {lock_set, choice};
                end
                if (stage == 4'd10) begin
                    lk_done <= 1'b1;
                    lock    <= 1'b0;
                    eng     <= E_IDLE;
                    stage   <= 4'd0;
                    if (look_retry) begin
                        lk_retry   <= 1'b1;
                        stat_stall <= need_victim && !new_vic_ok && !fix_free;
                    end else begin
                        lk_index   <= {lock_set, choice};
                        lk_gen     <= !old_gen;
                        lk_blocked <= spill_hit && (req_dir ? spill_marks[1] : spill_marks[0]);
                        pend_spill[req_port]  <= spill_hit;
                        pend_busy[req_port]   <= 1'b1;
                        pend_set[req_port]    <= lock_set;
                        pend_way[req_port]    <= choice;
                        pend_insert[req_port] <= 1'b1;
                        pend_hasvic[req_port] <= need_victim;
                        pend_vic[req_port]    <= new_vic;
                        pend_fin[req_port]    <= req_fin;
                        pend_gen[req_port]    <= !old_gen;
                        pend_frame[req_port]  <= req_frame;
                        if (req_end) begin
                            eng        <= E_FE2;
                            fe_cur     <= req_port;
                            fe_set     <= lock_set;
                            fe_ranks   <= look_ranks;
                            fe_isbad   <= 1'b0;
                            fe_insert  <= 1'b1;
                            fe_hasvic  <= need_victim;
                            fe_vic     <= new_vic;
                            fe_vic_hot <= 8'd1 << new_vic;
                            fe_way     <= choice;
                            fe_gen     <= !old_gen;
                            fe_fin     <= req_fin;
                            fe_spill   <= spill_hit;
                        end
                        if (need_victim) begin
                            vic_orig[new_vic]   <= {lock_set, choice};
                            vic_gen[new_vic]    <= old_gen;
                            vic_marker[new_vic] <= old_marker;
                            vic_live[new_vic]   <= old_valid;
                        end
                    end
                end
            end

            E_REST: begin
                stage <= stage + 4'd1;
                if (stage == 4'd1)
                    pend_busy[rest_port] <= 1'b0;
                if (stage == 4'd2) begin
                    lock  <= 1'b0;
                    eng   <= E_IDLE;
                    stage <= 4'd0;
                end
            end

            E_SWP1: eng <= E_SWP2;

            E_SWP2: begin
                sweep_valid <= a_rdata[HEAD];
                sweep_gen   <= a_rdata[HEAD+1];
                sweep_age   <= a_rdata[HEAD+2 +: 7];
                eng        <= E_SWP3;
            end

            E_SWP3: begin
                sweep_ptr <= sweep_ptr + 10'd1;
                eng       <= E_IDLE;
            end

            default: eng <= E_IDLE;
        endcase

        if (rst) begin
            eng         <= E_INIT;
            stage       <= 4'd0;
            lock        <= 1'b0;
            gap         <= 1'b0;
            lock_set    <= 8'd0;
            init_ptr    <= 11'd0;
            sweep_ptr   <= 10'd0;
            sweep_due   <= 1'b0;
            sp_init     <= 1'b0;
            sp_commit   <= 1'b0;
            sp_lane     <= 1'b0;
            pend_busy   <= 4'd0;
            fe_flag     <= 4'd0;
            fe_bad      <= 4'd0;
            inf_valid   <= {LANES{1'b0}};
            inf_isvic   <= {LANES{1'b0}};
            busy_fr     <= {LANES{1'b0}};
            busy_fw     <= {LANES{1'b0}};
            rr_above    <= {{(LANES-1){1'b1}}, 1'b0};
            set_locked  <= {LANES{1'b0}};
            set_wlocked <= {LANES{1'b0}};
            pg_valid    <= 1'b0;
            vram_busy   <= 1'b0;
            copy_now    <= 1'b0;
            s1_valid    <= 1'b0;
            rd_valid    <= 1'b0;
            lk_done     <= 1'b0;
            end_valid   <= 1'b0;
            fr_ack      <= {LANES{1'b0}};
            fw_ack      <= {LANES{1'b0}};
            for (i = 0; i < 8; i = i + 1) begin
                vic_state[i] <= V_FREE;
                vic_young[i] <= 2'd0;
            end
        end
    end

endmodule
