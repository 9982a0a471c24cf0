// ---------------------------------------------------------------------------
// capture_dma.v : capture ring in HyperRAM, store and drain
// ---------------------------------------------------------------------------
module capture_dma (
    input             clk,
    input             rst,

    // ring size in 64-bit words, log2, 5 to 20
    input      [4:0]  ring_log2,

    // frames from the core, committed whole by the crossing
    input             cap_valid,
    input      [63:0] cap_data,
    input             cap_last,
    output            cap_ready,
    input             stop_capture,

    // records towards the host, committed one by one
    output            drain_valid,
    output     [15:0] drain_data,
    output            drain_commit,
    input             drain_ready,
    input             stop_drain,

    // controller
    output            cmd_valid,
    output            cmd_write,
    output     [21:0] cmd_address,
    output     [7:0]  cmd_count,
    input             cmd_ready,
    output     [15:0] write_data,
    input             write_take,
    input             read_valid,
    input      [15:0] read_data,
    input             done,

    // one pulse per frame that is not stored, with its header
    output reg        dropped,
    output reg [63:0] dropped_header,
    output            frame_error
);

    // bursts of 32 words (256 bytes) never cross a 1 KB row
    localparam BURST_LOG2 = 5;
    localparam BURST      = 1 << BURST_LOG2;

    // ------------------------------------------------------------------
    // ring pointers, 64-bit words, free running
    // ------------------------------------------------------------------
    reg  [20:0] write_pointer;
    reg  [20:0] read_pointer;
    reg  [20:0] store_address;
    wire [20:0] ring_size = 21'd1 << ring_log2;
    wire [19:0] ring_mask = ring_size[19:0] - 1'b1;
    reg  [20:0] used;
    reg  [20:0] free;

    // Used and free words are registered, so they follow the pointers by one
    // cycle. A stale count is safe: a frame's size is compared with free two
    // cycles after the last commit at the earliest, and no burst is issued in
    // the three cycles after done, in which the read pointer, the used count
    // and the registered burst lengths follow a drain burst.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            used <= 21'd0;
            free <= 21'd0;
        end else begin
            used <= write_pointer - read_pointer;
            free <= ring_size - (write_pointer - read_pointer);
        end
    end

    // ------------------------------------------------------------------
    // store side
    // ------------------------------------------------------------------
    localparam [2:0] W_IDLE   = 3'd0,
                     W_DECIDE = 3'd1,
                     W_STORE  = 3'd2,
                     W_DROP   = 3'd3,
                     W_HOLD   = 3'd4,
                     W_CHECK  = 3'd5;

    reg  [2:0]  store_state;
    reg  [63:0] header;
    reg         header_last;
    reg  [8:0]  header_words;
    reg  [63:0] word;
    reg  [1:0]  word_index;
    reg  [7:0]  words_to_load;
    reg  [7:0]  store_left;
    reg         abandon;
    reg         length_error;

    wire [10:0] frame_length = header[58:48];
    wire [8:0]  record_words = {1'b0, frame_length[10:3]} + {8'd0, frame_length[2:0] != 3'd0} + 9'd1;

    wire        load_word = write_take && word_index == 2'd3 && words_to_load != 8'd0;
    wire        take_head = store_state == W_IDLE && cap_valid && !stop_capture;
    wire        discard   = store_state == W_DROP && cap_valid;

    assign cap_ready   = take_head || load_word || discard;
    assign write_data  = word[16*word_index +: 16];
    assign frame_error = length_error;

    // ------------------------------------------------------------------
    // drain side, ring to staging buffer
    // ------------------------------------------------------------------
    localparam STAGE_LOG2 = 10;
    localparam [STAGE_LOG2:0] STAGE_LIMIT = (1 << STAGE_LOG2) - 4 * BURST;

    reg  [STAGE_LOG2:0] staged;
    wire                skip_word;
    wire                stage_room = staged <= STAGE_LIMIT;

    // ------------------------------------------------------------------
    // burst choice
    // ------------------------------------------------------------------
    localparam [BURST_LOG2:0] BURST_WORDS = BURST;

    wire [BURST_LOG2:0] store_span  = BURST_WORDS - {1'b0, store_address[BURST_LOG2-1:0]};
    wire [BURST_LOG2:0] drain_span  = BURST_WORDS - {1'b0, read_pointer[BURST_LOG2-1:0]};
    wire [BURST_LOG2:0] store_burst = (store_left < {{(7-BURST_LOG2){1'b0}}, store_span})
                                      ? store_left[BURST_LOG2:0] : store_span;
    wire [BURST_LOG2:0] drain_burst = (used < {{(20-BURST_LOG2){1'b0}}, drain_span})
                                      ? used[BURST_LOG2:0] : drain_span;
    wire [19:0]         store_slot  = store_address[19:0] & ring_mask;
    wire [19:0]         drain_slot  = read_pointer[19:0] & ring_mask;

    // The burst lengths are registered, so a burst is issued one cycle after
    // a record enters W_STORE at the earliest, and three cycles after any
    // burst has ended.
    reg  [BURST_LOG2:0] store_burst_next;
    reg  [BURST_LOG2:0] drain_burst_next;
    reg                 store_settled;

    always @(posedge clk) begin
        store_burst_next <= store_burst;
        drain_burst_next <= drain_burst;
        store_settled    <= store_state == W_STORE;
    end

    wire want_store = store_state == W_STORE && store_settled && store_left != 8'd0 && !abandon;
    wire want_drain = used != 21'd0 && drain_burst_next != {(BURST_LOG2+1){1'b0}} && stage_room;

    reg        busy;
    reg  [2:0] settle;
    reg        busy_store;
    reg        prefer_drain;
    reg [BURST_LOG2:0] burst_words;

    wire pick_store = want_store && (!want_drain || !prefer_drain);

    wire [BURST_LOG2:0] chosen = pick_store ? store_burst_next : drain_burst_next;

    assign cmd_valid   = !busy && settle == 3'd0 && (want_store || want_drain);
    assign cmd_write   = pick_store;
    assign cmd_address = {pick_store ? store_slot : drain_slot, 2'b00};
    assign cmd_count   = {chosen, 2'b00};

    wire issue = cmd_valid && cmd_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy         <= 1'b0;
            settle       <= 3'd0;
            busy_store   <= 1'b0;
            prefer_drain <= 1'b0;
            burst_words  <= {(BURST_LOG2+1){1'b0}};
        end else begin
            settle <= {settle[1:0], done};
            if (issue) begin
                busy         <= 1'b1;
                busy_store   <= pick_store;
                prefer_drain <= pick_store;
                burst_words  <= chosen;
            end else if (done) begin
                busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // store sequence
    // ------------------------------------------------------------------
    wire store_done = done && busy && busy_store;
    wire drain_done = done && busy && !busy_store;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            store_state    <= W_IDLE;
            write_pointer  <= 21'd0;
            store_address  <= 21'd0;
            header         <= 64'h0;
            word           <= 64'h0;
            word_index     <= 2'd0;
            words_to_load  <= 8'd0;
            store_left     <= 8'd0;
            abandon        <= 1'b0;
            length_error   <= 1'b0;
            dropped        <= 1'b0;
            dropped_header <= 64'h0;
            header_last    <= 1'b0;
            header_words   <= 9'd0;
        end else begin
            dropped <= 1'b0;

            if (write_take)
                word_index <= word_index + 1'b1;
            if (load_word) begin
                word          <= cap_data;
                words_to_load <= words_to_load - 1'b1;
                if (cap_last != (words_to_load == 8'd1))
                    length_error <= 1'b1;
            end

            // The crossing's core side is going down, so the frame can no
            // longer be completed. It is left out of the ring.
            if (stop_capture && store_state == W_STORE)
                abandon <= 1'b1;

            case (store_state)
                W_IDLE: begin
                    abandon <= 1'b0;
                    if (take_head) begin
                        header      <= cap_data;
                        header_last <= cap_last;
                        store_state <= W_DECIDE;
                    end
                end

                // the record size is worked out from the registered header,
                // and compared with the free words in the next cycle
                W_DECIDE: begin
                    header_words <= record_words;
                    store_state  <= header_last ? W_IDLE : W_CHECK;
                    if (header_last)
                        length_error <= 1'b1;
                end

                W_CHECK: begin
                    if (stop_capture) begin
                        store_state    <= W_HOLD;
                        dropped        <= 1'b1;
                        dropped_header <= header;
                    end else if ({12'd0, header_words} <= free) begin
                        store_state   <= W_STORE;
                        store_address <= write_pointer;
                        store_left    <= header_words[7:0];
                        word          <= header;
                        word_index    <= 2'd0;
                        words_to_load <= header_words[7:0] - 8'd1;
                    end else begin
                        store_state    <= W_DROP;
                        dropped        <= 1'b1;
                        dropped_header <= header;
                    end
                end

                W_STORE: begin
                    if (store_done) begin
                        store_address <= store_address + {15'd0, burst_words};
                        store_left    <= store_left - {2'd0, burst_words};
                        if (store_left == {2'd0, burst_words} && !abandon) begin
                            write_pointer <= store_address + {15'd0, burst_words};
                            store_state   <= W_IDLE;
                        end
                    end
                    if (abandon && !busy) begin
                        store_state    <= W_HOLD;
                        dropped        <= 1'b1;
                        dropped_header <= header;
                    end
                end

                // The rest of a dropped frame is gone with the crossing when
                // the core side goes down, so its last word is not awaited.
                W_DROP: begin
                    if (stop_capture)
                        store_state <= W_HOLD;
                    else if (discard && cap_last)
                        store_state <= W_IDLE;
                end

                default: begin
                    if (!stop_capture)
                        store_state <= W_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // drain sequence and staging buffer, 1,024 x 16 in one block RAM
    // ------------------------------------------------------------------
    reg [15:0]           stage_memory [0:(1 << STAGE_LOG2) - 1];
    reg [STAGE_LOG2-1:0] stage_in;
    reg [STAGE_LOG2-1:0] stage_out;
    reg [15:0]           stage_ram;
    reg                  ram_valid;
    reg [15:0]           stage_head;
    reg [15:0]           stage_next;
    reg [1:0]            queued;

    // The block RAM output is registered in the fabric, in a queue of two
    // words, so that no route from the RAM is timed against a half-full
    // cycle of logic behind it.
    wire       stage_full  = queued != 2'd0;
    wire [15:0] stage_word = stage_head;
    wire       stage_push  = read_valid && busy && !busy_store;
    wire       stage_pop   = (drain_valid && drain_ready) || skip_word;
    wire [1:0] after_pop   = queued - {1'b0, stage_pop};
    wire       stage_fetch = staged != 0 && ({1'b0, after_pop} + {2'b00, ram_valid}) < 3'd2;

    always @(posedge clk) begin
        if (stage_push)
            stage_memory[stage_in] <= read_data;
        if (stage_fetch)
            stage_ram <= stage_memory[stage_out];
    end

    always @(posedge clk) begin
        if (stage_pop)
            stage_head <= stage_next;
        if (ram_valid) begin
            if (after_pop == 2'd0)
                stage_head <= stage_ram;
            else
                stage_next <= stage_ram;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_pointer <= 21'd0;
            stage_in     <= {STAGE_LOG2{1'b0}};
            stage_out    <= {STAGE_LOG2{1'b0}};
            staged       <= {(STAGE_LOG2+1){1'b0}};
            ram_valid    <= 1'b0;
            queued       <= 2'd0;
        end else begin
            if (drain_done)
                read_pointer <= read_pointer + {15'd0, burst_words};
            if (stage_push)
                stage_in <= stage_in + 1'b1;
            if (stage_fetch)
                stage_out <= stage_out + 1'b1;
            staged    <= staged + {{STAGE_LOG2{1'b0}}, stage_push} - {{STAGE_LOG2{1'b0}}, stage_fetch};
            ram_valid <= stage_fetch;
            queued    <= after_pop + {1'b0, ram_valid};
        end
    end

    // ------------------------------------------------------------------
    // record framing towards the crossing
    // ------------------------------------------------------------------
    // A record is a header of four words and the frame's words. When the
    // host side goes down, the rest of the record in progress is skipped,
    // so that the next record starts on its header once it returns.
    reg  [1:0] header_step;
    reg        in_body;
    reg  [9:0] body_left;
    reg        skipping;

    wire [9:0] body_words = {(stage_word[10:3] + {7'd0, stage_word[2:0] != 3'd0}), 2'b00};
    wire       at_boundary = !in_body && header_step == 2'd0;
    wire       move = stage_pop;

    assign skip_word    = stage_full && skipping;
    assign drain_valid  = stage_full && !skipping && !(stop_drain && at_boundary);
    assign drain_data   = stage_word;
    assign drain_commit = in_body && body_left == 10'd1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            header_step <= 2'd0;
            in_body     <= 1'b0;
            body_left   <= 10'd0;
            skipping    <= 1'b0;
        end else begin
            if (stop_drain && !at_boundary)
                skipping <= 1'b1;
            if (move) begin
                if (!in_body) begin
                    header_step <= header_step + 1'b1;
                    if (header_step == 2'd3) begin
                        in_body   <= 1'b1;
                        body_left <= body_words;
                    end
                end else begin
                    body_left <= body_left - 1'b1;
                    if (body_left == 10'd1) begin
                        in_body  <= 1'b0;
                        skipping <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
