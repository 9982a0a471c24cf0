// ---------------------------------------------------------------------------
// lane_retire.v : DFA verifier lane, action lists and walk state
// ---------------------------------------------------------------------------

module lane_retire (
    input  wire        clk,
    input  wire        rst,

    // Job start
    input  wire        init,
    input  wire [12:0] init_state,
    input  wire [13:0] init_c0,
    input  wire [13:0] init_c1,

    // Loop results
    input  wire        res_valid,
    input  wire [12:0] res_state,
    input  wire [10:0] res_tag,
    output reg         hold,

    // Skipping
    input  wire [12:0] idle_state,
    input  wire [11:0] check_from,
    output wire        checking,
    output wire        skipping,
    input  wire        check_done,
    input  wire        check_skip,
    input  wire        skip_go,
    input  wire [11:0] skip_target,
    output reg         walk_byte,

    // Restart requests
    input  wire        flush,
    input  wire        resync,
    output reg         rollback,
    output reg         retired,
    output wire        idle,

    // Retired walk state
    output reg  [12:0] arch_state,
    output reg  [11:0] arch_count,
    output reg  [2:0]  arch_phase,
    output reg         arch_fail,
    output reg         arch_c0_active,
    output reg  [14:0] arch_c0_deadline,
    output reg         arch_c1_active,
    output reg  [14:0] arch_c1_deadline,
    output reg         arch_bt_active,
    output reg  [11:0] arch_bt_end,
    output wire [13:0] save_c0,
    output wire [13:0] save_c1,

    // byte_test result
    output wire        bt_ready,
    output reg         bt_result,

    // Reports
    output reg         rep_valid,
    output reg  [8:0]  rep_rule,
    output reg  [10:0] rep_pos,
    input  wire        rep_ready,

    // Tables
    input  wire        steal,
    output wire        action_en,
    output wire [9:0]  action_addr,
    input  wire [12:0] action_q,
    output wire        aux_en,
    output wire [9:0]  aux_addr,
    input  wire [17:0] aux_q
);

    localparam P_INIT = 3'd0, P_SEG = 3'd1, P_BYTE = 3'd2, P_EXP0 = 3'd3,
               P_EXP1 = 3'd4, P_BT = 3'd5, P_END = 3'd6;
    localparam K_SEG = 3'd0, K_BYTE = 3'd1, K_EXP0 = 3'd2, K_EXP1 = 3'd3,
               K_BT = 3'd4, K_BTFAIL = 3'd5;
    localparam H_IDLE = 3'd0, H_AREAD = 3'd1, H_ACAP = 3'd2, H_ACHECK = 3'd3,
               H_WREAD = 3'd4, H_WCAP = 3'd5, H_WPROC = 3'd6, H_CHECK = 3'd7;

    // H_CHECK waits for the skip decision, and a skip waits there for the
    // fetch to start again at the target
    reg         skip_wait;

    // -----------------------------------------------------------------------
    // Action pointer lookup behind the loop
    // -----------------------------------------------------------------------

    reg         stage_valid;
    reg         stage_read;
    reg  [12:0] stage_state;
    reg  [10:0] stage_tag;
    reg         found_valid;
    reg         found_read;
    reg         found_idle;
    reg  [12:0] found_state;
    reg  [10:0] found_tag;
    reg  [12:0] found_word;
    wire        stage_lookup = res_valid & ~steal;

    // The read data is registered before the tag compare
    always @(posedge clk) begin
        if (rst | rollback) begin
            stage_valid <= 1'b0;
            found_valid  <= 1'b0;
        end else begin
            stage_valid <= res_valid;
            found_valid  <= stage_valid;
        end
        stage_read  <= stage_lookup;
        stage_state <= res_state;
        stage_tag   <= res_tag;
        found_read   <= stage_read;
        found_idle   <= (stage_state == idle_state);
        found_state  <= stage_state;
        found_tag    <= stage_tag;
        found_word   <= action_q;
    end

    // -----------------------------------------------------------------------
    // Result queue
    // -----------------------------------------------------------------------

    // Entry: no list, idle, state, tag, action list address, address known
    reg  [36:0] queue [0:15];
    reg  [3:0]  write_ptr;
    reg  [3:0]  read_ptr;
    reg  [4:0]  level;
    wire        push = found_valid & ~rollback;
    wire        pop;

    // A state has a list when the ACTION word at its low ten bits carries
    // its high three bits as tag
    wire [9:0]  found_pointer = (found_read & (found_word[12:10] == found_state[12:10])) ?
                               found_word[9:0] : 10'd0;

    always @(posedge clk) begin
        if (push)
            queue[write_ptr] <= {found_read & (found_pointer == 10'd0), found_idle, found_read,
                                 found_pointer, found_tag, found_state};
    end

    wire [36:0] head       = queue[read_ptr];
    wire        head_valid = (level != 5'd0);
    wire [12:0] head_state = head[12:0];
    wire [10:0] head_tag   = head[23:13];
    wire [9:0]  head_ptr   = head[33:24];
    wire        head_known = head[34];
    wire        head_idle  = head[35];
    wire        head_none  = head[36];

    always @(posedge clk) begin
        if (rst | rollback) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
            level     <= 5'd0;
            hold      <= 1'b0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 4'd1;
            if (pop)
                read_ptr <= read_ptr + 4'd1;
            level <= level + {4'd0, push} - {4'd0, pop};
            hold  <= (level >= 5'd8);
        end
    end

    // -----------------------------------------------------------------------
    // Retirement
    // -----------------------------------------------------------------------

    reg  [2:0]  mode;
    reg  [12:0] held_state;
    reg  [9:0]  aux_ptr;
    reg  [9:0]  late_ptr;
    reg  [17:0] word;
    reg  [1:0]  bt_word;
    reg         list_restart;
    reg         list_test;
    reg         list_fail;
    reg         action_last;

    reg  [2:0]  bt_op;
    reg  [2:0]  bt_size;
    reg         bt_little;
    reg         bt_relative;
    reg         bt_negate;
    reg  [15:0] bt_value_low;
    reg  [31:0] bt_value;
    reg  [3:0]  bt_start;
    reg  [2:0]  bt_index;
    reg  [2:0]  bt_left;
    reg         bt_taken;
    reg  [31:0] bt_operand;
    reg         bt_done;

    reg  [7:0]  history [0:15];

    // A skip candidate is registered, and the cycle after it takes no symbol
    reg         check_next;
    wire        pick     = (mode == H_IDLE) & head_valid & ~rollback & ~flush & ~check_next;
    wire        fast     = pick & head_none;
    wire [1:0]  word_type = word[16:15];

    assign pop = pick;

    // Position of the last byte presented, 0 before the first byte
    wire [10:0] position = (arch_count == 12'd0) ? 11'd0 : arch_count[10:0] - 11'd1;

    // byte_test operand start, 18-bit two's complement, from the offset word;
    // the checks on it are registered with the next word.
    wire [17:0] count_ext  = {6'd0, arch_count};
    wire [17:0] offset_ext = {{2{word[15]}}, word[15:0]};
    wire [17:0] test_start = bt_relative ? count_ext + offset_ext : offset_ext;
    reg  [17:0] start_reg;
    wire [17:0] test_back  = count_ext - start_reg;
    wire [17:0] test_end   = start_reg + {15'd0, bt_size};
    reg         test_fail;
    reg  [11:0] test_end12;

    wire        in_word  = (mode == H_WPROC);
    wire        is_first = in_word & (bt_word == 2'd0);
    wire        need_rep = is_first & (word_type == 2'b00);
    wire        word_ok  = ~need_rep | ~rep_valid | rep_ready;
    wire        list_end = in_word & word_ok &
                           ((bt_word == 2'd0) ? (word[17] & (word_type != 2'b10)) :
                            (bt_word == 2'd3) & action_last);
    wire        next_word = in_word & word_ok & ~list_end;

    wire        late_lookup = (mode == H_AREAD) & ~stage_lookup & ~steal;

    assign action_en   = stage_lookup | late_lookup;
    assign action_addr = stage_lookup ? res_state[9:0] : held_state[9:0];
    assign aux_en      = ~steal & ((mode == H_WREAD) | next_word);


    assign aux_addr    = (mode == H_WREAD) ? aux_ptr : aux_ptr + 10'd1;

    // byte_test evaluation from the last 16 retired bytes
    wire [3:0]  bt_addr  = bt_start + {1'b0, bt_index};
    wire [7:0]  bt_byte  = history[bt_addr];

    // The end compare is registered. It is stale only in the cycle after a
    // test is loaded, because the count never falls while a test is pending,
    // so that cycle is skipped.
    reg         bt_reached;
    reg         bt_loaded;

    always @(posedge clk)
        bt_reached <= (arch_count >= arch_bt_end);

    wire        bt_eval  = arch_bt_active & ~bt_done & bt_reached & ~bt_loaded;

    // The compares are registered, and the result is taken a cycle after the
    // last operand byte. One compare serves less and greater.
    reg         bt_less;
    reg         bt_equal;
    reg         bt_any;

    always @(posedge clk) begin
        bt_less  <= (bt_operand < bt_value);
        bt_equal <= (bt_operand == bt_value);
        bt_any   <= |(bt_operand & bt_value);
    end

    wire [31:0] operand_next = bt_little ? (bt_operand | ({24'd0, bt_byte} << {bt_index[1:0], 3'b000}))
                                         : {bt_operand[23:0], bt_byte};

    assign idle = (mode == H_IDLE) & ~head_valid & ~stage_valid & ~found_valid & ~res_valid &
                  ~rollback & ~check_next;

    // -----------------------------------------------------------------------
    // Skip candidates
    // -----------------------------------------------------------------------

    // A symbol whose new state is the idle state, with no counter, byte_test
    // or failed test left behind it, may be followed by a skip when the next
    // position is at or past check_from. The compares with check_from are
    // registered for the count, the count plus one and plus two, and picked
    // by whether the count moved in the cycle before. check_from only grows
    // during a walk, so a stale compare can only ask for a check too many.
    reg         from_now;
    reg         from_next;
    reg         from_after;
    reg         moved;

    always @(posedge clk) begin
        from_now   <= (arch_count >= check_from);
        from_next  <= (arch_count + 12'd1 >= check_from);
        from_after <= (arch_count + 12'd2 >= check_from);
        moved      <= pick & (head_tag[10:8] == K_BYTE);
    end

    wire        past_now  = moved ? from_next : from_now;
    wire        past_next = moved ? from_after : from_next;
    wire        counters_clear = ~arch_c0_active & ~arch_c1_active;
    reg         candidate;

    always @(*) begin
        case (head_tag[10:8])
            K_SEG:    candidate = counters_clear & ~arch_bt_active & ~arch_fail & past_now;
            K_BYTE:   candidate = counters_clear & ~arch_bt_active & ~arch_fail & past_next;
            K_EXP0:   candidate = ~arch_c1_active & ~arch_bt_active & ~arch_fail & past_now;
            K_EXP1:   candidate = ~arch_c0_active & ~arch_bt_active & ~arch_fail & past_now;
            K_BT:     candidate = counters_clear & ~arch_fail & past_now;
            K_BTFAIL: candidate = counters_clear & ~arch_bt_active & past_now;
            default:  candidate = 1'b0;
        endcase
    end

    // A state without a known list pointer is checked once its lookup is done
    reg         held_idle;
    wire        late_candidate = held_idle & counters_clear & ~arch_bt_active & ~arch_fail &
                                 past_now;

    assign checking = (mode == H_CHECK) & ~skip_wait;
    assign skipping = (mode == H_CHECK) & skip_wait;

    always @(posedge clk) begin
        if (rst) begin
            mode      <= H_IDLE;
            rollback  <= 1'b0;
            retired   <= 1'b0;
            rep_valid <= 1'b0;
            walk_byte <= 1'b0;
            skip_wait <= 1'b0;
            check_next <= 1'b0;
        end else begin
            rollback  <= 1'b0;
            retired   <= 1'b0;
            bt_loaded <= 1'b0;
            walk_byte <= pick & (head_tag[10:8] == K_BYTE);
            check_next <= fast & head_idle & candidate;
            if (check_next)
                mode <= H_CHECK;
            if (rep_ready)
                rep_valid <= 1'b0;

            // Kind of the picked symbol, applied before its actions
            if (pick) begin
                arch_state <= head_state;
                case (head_tag[10:8])
                    K_SEG:    arch_phase <= P_SEG;
                    K_BYTE: begin
                        history[arch_count[3:0]] <= head_tag[7:0];
                        arch_count <= arch_count + 12'd1;
                        arch_phase <= P_BYTE;
                    end
                    K_EXP0: begin
                        arch_c0_active <= 1'b0;
                        arch_phase     <= P_EXP0;
                    end
                    K_EXP1: begin
                        arch_c1_active <= 1'b0;
                        arch_phase     <= P_EXP1;
                    end
                    K_BT: begin
                        arch_bt_active <= 1'b0;
                        arch_phase     <= P_BT;
                    end
                    K_BTFAIL: arch_fail <= 1'b0;
                    default: begin
                        arch_bt_active <= 1'b0;
                        arch_phase     <= P_END;
                    end
                endcase
                if (fast)
                    retired <= 1'b1;
                else begin
                    held_state   <= head_state;
                    held_idle    <= head_idle;
                    list_restart <= 1'b0;
                    list_test    <= 1'b0;
                    list_fail    <= 1'b0;
                    bt_word      <= 2'd0;
                    aux_ptr      <= head_ptr;
                    mode         <= head_known ? H_WREAD : H_AREAD;
                end
            end

            // byte_test evaluation, once every operand byte has retired
            if (bt_eval) begin
                if (bt_left != 3'd0) begin
                    bt_operand <= operand_next;
                    bt_index   <= bt_index + 3'd1;
                    bt_left    <= bt_left - 3'd1;
                end else if (~bt_taken)
                    bt_taken <= 1'b1;
                else begin
                    bt_done <= 1'b1;
                    case (bt_op)
                        3'd0:    bt_result <= bt_less ^ bt_negate;
                        3'd1:    bt_result <= (~bt_less & ~bt_equal) ^ bt_negate;
                        3'd2:    bt_result <= bt_equal ^ bt_negate;
                        3'd3:    bt_result <= bt_any ^ bt_negate;
                        3'd4:    bt_result <= ~bt_equal ^ bt_negate;
                        default: bt_result <= bt_negate;
                    endcase
                end
            end

            case (mode)
                H_AREAD:
                    if (late_lookup)
                        mode <= H_ACAP;
                H_ACAP: begin
                    late_ptr <= (action_q[12:10] == held_state[12:10]) ? action_q[9:0] : 10'd0;
                    mode     <= H_ACHECK;
                end
                H_ACHECK:
                    if (late_ptr == 10'd0) begin
                        retired <= 1'b1;
                        mode    <= late_candidate ? H_CHECK : H_IDLE;
                    end else begin
                        aux_ptr <= late_ptr;
                        mode    <= H_WREAD;
                    end
                H_WREAD:
                    if (~steal)
                        mode <= H_WCAP;
                H_CHECK:
                    if (skip_wait) begin
                        if (skip_go) begin
                            skip_wait  <= 1'b0;
                            arch_count <= skip_target;
                            rollback   <= 1'b1;
                            mode       <= H_IDLE;
                        end
                    end else if (check_done) begin
                        skip_wait <= check_skip;
                        if (~check_skip)
                            mode <= H_IDLE;
                    end
                H_WCAP: begin
                    word <= aux_q;
                    mode <= H_WPROC;
                end
                H_WPROC: begin
                    if (word_ok) begin
                        if (bt_word == 2'd0) begin
                            action_last <= word[17];
                            case (word_type)
                                2'b00: begin
                                    rep_valid <= 1'b1;
                                    rep_rule  <= word[8:0];
                                    rep_pos   <= position;
                                end
                                2'b01: begin
                                    list_restart <= 1'b1;
                                    if (word[14]) begin
                                        arch_c1_active   <= (word[13:0] != 14'd0);
                                        arch_c1_deadline <= {3'd0, arch_count} + {1'b0, word[13:0]};
                                    end else begin
                                        arch_c0_active   <= (word[13:0] != 14'd0);
                                        arch_c0_deadline <= {3'd0, arch_count} + {1'b0, word[13:0]};
                                    end
                                end
                                2'b10: begin
                                    bt_op       <= word[2:0];
                                    bt_size     <= {1'b0, word[4:3]} + 3'd1;
                                    bt_little   <= word[5];
                                    bt_relative <= word[6];
                                    bt_negate   <= word[7];
                                    bt_word     <= 2'd1;
                                end
                                default: ;
                            endcase
                        end else begin
                            bt_word <= bt_word + 2'd1;
                            case (bt_word)
                                2'd1:    start_reg <= test_start;
                                2'd2: begin
                                    bt_value_low <= word[15:0];
                                    test_fail    <= start_reg[17] |
                                                    (~test_back[17] & (test_back > 18'd15));
                                    test_end12   <= (test_end > 18'd4095) ? 12'd4095 : test_end[11:0];
                                end
                                default: begin
                                    // The test replaces any pending one
                                    bt_value     <= {word[15:0], bt_value_low};
                                    list_restart <= 1'b1;
                                    list_test    <= 1'b1;
                                    list_fail    <= test_fail;
                                    arch_bt_active <= ~test_fail;
                                    arch_bt_end    <= test_end12;
                                    bt_start       <= start_reg[3:0];
                                    bt_index       <= 3'd0;
                                    bt_left        <= bt_size;
                                    bt_taken       <= 1'b0;
                                    bt_loaded      <= 1'b1;
                                    bt_operand     <= 32'd0;
                                    bt_done        <= 1'b0;
                                end
                            endcase
                        end

                        if (list_end) begin
                            retired <= 1'b1;
                            mode    <= H_IDLE;
                        end else begin
                            aux_ptr <= aux_ptr + 10'd1;
                            mode    <= steal ? H_WREAD : H_WCAP;
                        end
                    end
                end
                default: ;
            endcase

            // A list with counter or byte_test actions changes the symbol
            // stream ahead of it, so everything behind it is walked again.
            if (list_end & (list_restart | (bt_word == 2'd0 & word_type == 2'b01) |
                            (bt_word == 2'd3))) begin
                rollback <= 1'b1;
                if (bt_word == 2'd3)
                    arch_fail <= test_fail;
                else if (list_test)
                    arch_fail <= list_fail;
            end

            if ((mode == H_IDLE) & ~rollback & (flush | (resync & idle)))
                rollback <= 1'b1;

            if (init) begin
                mode             <= H_IDLE;
                skip_wait        <= 1'b0;
                check_next       <= 1'b0;
                rollback         <= 1'b1;
                rep_valid        <= 1'b0;
                arch_state       <= init_state;
                arch_count       <= 12'd0;
                arch_phase       <= P_INIT;
                arch_fail        <= 1'b0;
                arch_c0_active   <= (init_c0 != 14'd0);
                arch_c0_deadline <= {1'b0, init_c0};
                arch_c1_active   <= (init_c1 != 14'd0);
                arch_c1_deadline <= {1'b0, init_c1};
                arch_bt_active   <= 1'b0;
            end
        end
    end

    assign bt_ready = arch_bt_active & bt_done;

    // -----------------------------------------------------------------------
    // Counters to save
    // -----------------------------------------------------------------------

    // An active counter ends at most 16,383 bytes after the count
    wire [13:0] left_c0 = arch_c0_deadline[13:0] - {2'd0, arch_count};
    wire [13:0] left_c1 = arch_c1_deadline[13:0] - {2'd0, arch_count};

    assign save_c0 = arch_c0_active ? left_c0 : 14'd0;
    assign save_c1 = arch_c1_active ? left_c1 : 14'd0;

endmodule
