// ---------------------------------------------------------------------------
// lane_fetch.v : DFA verifier lane, payload fetch and byte classes
// ---------------------------------------------------------------------------

module lane_fetch (
    input  wire        clk,
    input  wire        rst,

    // Job
    input  wire        start,
    input  wire        stop,
    input  wire [15:0] job_frame_no,
    input  wire [9:0]  job_start_word,
    input  wire [10:0] job_payload_off,
    input  wire [10:0] job_payload_len,
    input  wire [5:0]  job_slot,
    input  wire [5:0]  job_tail_map,
    input  wire        ended,
    input  wire [10:0] frame_len,

    // Store progress and reads
    input  wire        written_valid,
    input  wire [15:0] written_frame,
    input  wire [10:0] written_bytes,
    input  wire        rd_turn,
    output reg         rd_req,
    output wire [9:0]  rd_addr,
    input  wire        rd_gnt,
    input  wire        rd_dv,
    input  wire [63:0] rd_data,

    // Tables
    input  wire        steal,
    output wire        mapsel_en,
    output wire [10:0] mapsel_addr,
    input  wire [5:0]  mapsel_q,
    output wire        cmap_en,
    output wire [13:0] cmap_addr,
    input  wire [4:0]  cmap_q,

    // Classified payload
    input  wire [11:0] retired_count,
    input  wire        retired_valid,
    input  wire [4:0]  buffer_pos,
    output wire [4:0]  buffer_class,
    output wire [7:0]  buffer_byte,
    output wire [5:0]  fill_low,
    output wire        fill_step,
    output reg         end_known,
    output wire [11:0] end_count,
    output wire        busy
);

    reg [15:0] frame_no;
    reg [9:0]  start_word;
    reg [10:0] payload_off;
    reg [10:0] payload_len;
    reg [5:0]  slot;
    reg [5:0]  tail_map;

    always @(posedge clk) begin
        if (start) begin
            frame_no    <= job_frame_no;
            start_word  <= job_start_word;
            payload_off <= job_payload_off;
            payload_len <= job_payload_len;
            slot        <= job_slot;
            tail_map    <= job_tail_map;
        end
    end

    reg        active;

    // -----------------------------------------------------------------------
    // Word requests
    // -----------------------------------------------------------------------

    reg [7:0]  word_index;
    reg        setup;
    reg [11:0] word_base;
    reg [1:0]  in_flight;
    reg [1:0]  words;

    reg [11:0] word_end;

    wire [11:0] payload_end = {1'b0, payload_off} + {1'b0, payload_len};
    wire        word_needed = (word_base < payload_end);
    wire        word_written = ended ? (word_base < {1'b0, frame_len}) :
                               (written_valid & (written_frame == frame_no) &
                                ({1'b0, written_bytes} >= word_end));
    wire        want = active & ~setup & word_needed & word_written &
                       ({1'b0, in_flight} + {1'b0, words} < 3'd2);
    wire        granted = rd_req & rd_gnt;

    // The request is a register and is raised only in the lane's own cycles,
    // every second one, so that the two lanes of a pair never receive store
    // data in the same cycle and it is always computed from settled counts.
    always @(posedge clk) begin
        if (rst | start)
            rd_req <= 1'b0;
        else
            rd_req <= want & ~granted & ~rd_turn;
    end

    assign rd_addr = start_word + {2'b00, word_index};

    // -----------------------------------------------------------------------
    // Word buffer and byte extraction
    // -----------------------------------------------------------------------

    reg [63:0] word_data [0:1];
    reg        word_write;
    reg        word_read;
    reg [2:0]  byte_index;
    reg [11:0] position;

    // Payload bytes held in the store, known one cycle after the frame end
    wire [11:0] frame_left = (frame_len > payload_off) ? {1'b0, frame_len - payload_off} : 12'd0;
    wire [11:0] stored_len = (frame_left < {1'b0, payload_len}) ? frame_left : {1'b0, payload_len};
    reg  [11:0] limit;
    reg         limit_known;

    always @(posedge clk) begin
        limit       <= ended ? stored_len : {1'b0, payload_len};
        limit_known <= ended & ~start;
    end

    wire [63:0] word_head  = word_data[word_read];
    wire [7:0]  word_byte  = word_head[{byte_index, 3'b000} +: 8];
    wire        word_ready = active & ~setup & (words != 2'd0) & (position < limit);

    // Byte stage: the byte for the next class lookup, taken from the word
    // buffer a cycle ahead
    reg         byte_valid;
    reg  [7:0]  byte_value;
    reg  [11:0] byte_pos;
    wire        byte_pop;
    wire        byte_take = word_ready & (~byte_valid | byte_pop);

    // -----------------------------------------------------------------------
    // Class maps for positions 0 to 31, read ahead
    // -----------------------------------------------------------------------

    reg [5:0] map_pos;
    reg [5:0] map_head;
    reg [5:0] map_next;
    reg [1:0] maps;
    reg       map_reading;

    wire map_room = ({1'b0, maps} + {2'b00, map_reading} < 3'd2);
    assign mapsel_en   = active & ~map_pos[5] & ({6'd0, map_pos} < {1'b0, payload_len}) &
                         map_room & ~steal;
    assign mapsel_addr = {slot, map_pos[4:0]};

    // -----------------------------------------------------------------------
    // Class lookup
    // -----------------------------------------------------------------------

    wire head_map  = (byte_pos < 12'd32);
    wire map_ready = ~head_map | (maps != 2'd0);
    // The 32-entry buffer may run 32 positions ahead of the retired count,
    // which is taken one cycle late and only once the walk state is loaded.
    reg  [11:0] room_limit;
    wire room      = (byte_pos < room_limit);

    always @(posedge clk) begin
        if (start | ~retired_valid)
            room_limit <= 12'd32;
        else
            room_limit <= retired_count + 12'd32;
    end

    assign cmap_en   = byte_valid & map_ready & room & ~steal;
    assign cmap_addr = {head_map ? map_head : tail_map, byte_value};

    assign byte_pop = cmap_en;
    wire   word_pop = byte_take & (byte_index == 3'd7);
    wire   map_pop  = byte_pop & head_map;

    reg        class_valid;
    reg [4:0]  class_pos;

    reg  [11:0] fill;

    assign fill_step = class_valid;
    assign fill_low  = fill[5:0];
    reg [7:0]  class_byte;

    reg [12:0] buffer [0:31];

    always @(posedge clk) begin
        if (class_valid)
            buffer[class_pos] <= {class_byte, cmap_q};
    end

    assign buffer_class = buffer[buffer_pos][4:0];
    assign buffer_byte  = buffer[buffer_pos][12:5];

    // Registered, because both terms only ever turn true during a job
    always @(posedge clk)
        end_known <= ~start & (limit_known | (fill == {1'b0, payload_len}));
    assign end_count = limit;
    assign busy      = setup | (in_flight != 2'd0) | map_reading | class_valid;

    // -----------------------------------------------------------------------
    // Sequencing
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            active      <= 1'b0;
            setup       <= 1'b0;
            in_flight   <= 2'd0;
            words       <= 2'd0;
            maps        <= 2'd0;
            map_reading <= 1'b0;
            byte_valid  <= 1'b0;
            class_valid <= 1'b0;
        end else if (start) begin
            active      <= 1'b1;
            setup       <= 1'b1;
            words       <= 2'd0;
            word_write  <= 1'b0;
            word_read   <= 1'b0;
            maps        <= 2'd0;
            map_pos     <= 6'd0;
            position    <= 12'd0;
            byte_valid  <= 1'b0;
            fill        <= 12'd0;
            class_valid <= 1'b0;
        end else begin
            // First payload word and byte, eight bytes a word
            if (setup) begin
                setup      <= 1'b0;
                word_index <= payload_off[10:3];
                word_base  <= {1'b0, payload_off[10:3], 3'b000};
                word_end   <= {1'b0, payload_off[10:3], 3'b000} + 12'd8;
                byte_index <= payload_off[2:0];
            end

            // Store reads
            if (granted) begin
                word_index <= word_index + 8'd1;
                word_base  <= word_base + 12'd8;
                word_end   <= word_end + 12'd8;
            end
            in_flight <= in_flight + {1'b0, granted} - {1'b0, rd_dv};

            // Word buffer, two words in a ring
            if (rd_dv) begin
                word_data[word_write] <= rd_data;
                word_write            <= ~word_write;
            end
            if (word_pop)
                word_read <= ~word_read;
            words <= words + {1'b0, rd_dv} - {1'b0, word_pop};

            if (byte_take) begin
                byte_index <= byte_index + 3'd1;
                position   <= position + 12'd1;
                byte_value <= word_byte;
                byte_pos   <= position;
            end
            if (byte_take)
                byte_valid <= 1'b1;
            else if (byte_pop)
                byte_valid <= 1'b0;

            // Map buffer
            map_reading <= mapsel_en;
            if (mapsel_en)
                map_pos <= map_pos + 6'd1;
            case ({map_reading, map_pop})
                2'b10: begin
                    if (maps == 2'd0)
                        map_head <= mapsel_q;
                    else
                        map_next <= mapsel_q;
                    maps <= maps + 2'd1;
                end
                2'b01: begin
                    map_head <= map_next;
                    maps     <= maps - 2'd1;
                end
                2'b11: begin
                    if (maps == 2'd1)
                        map_head <= mapsel_q;
                    else begin
                        map_head <= map_next;
                        map_next <= mapsel_q;
                    end
                end
                default: ;
            endcase

            if (stop)
                active <= 1'b0;

            // Class write
            class_valid <= byte_pop;
            class_pos   <= byte_pos[4:0];
            class_byte  <= byte_value;
            if (class_valid)
                fill <= fill + 12'd1;
        end
    end

endmodule
