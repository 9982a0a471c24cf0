// ---------------------------------------------------------------------------
// lane_fetch.v : DFA verifier lane, payload fetch and byte classes
// ---------------------------------------------------------------------------

module lane_fetch (
    input  wire        clk,
    input  wire        rst,

    // Job
    input  wire        start,
    input  wire [11:0] start_pos,
    input  wire        stop,
    input  wire [1:0]  job_port,
    input  wire [9:0]  job_start_word,
    input  wire [10:0] job_payload_off,
    input  wire [10:0] job_payload_len,
    input  wire [5:0]  job_slot,
    input  wire [5:0]  job_tail_map,
    input  wire        ended,
    input  wire [10:0] frame_len,

    // Store progress and reads
    input  wire        written_valid,
    input  wire        written_match,
    input  wire [10:0] written_bytes,
    input  wire        rd_turn,
    output reg  [3:0]  rd_req,
    output reg  [9:0]  rd_addr,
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
    output reg         fetched,
    output wire        busy
);

    reg [3:0]  port_hot;
    reg [9:0]  start_word;
    reg [10:0] payload_off;
    reg [10:0] payload_len;
    reg [5:0]  slot;
    reg [5:0]  tail_map;
    reg [11:0] first_pos;

    always @(posedge clk) begin
        if (start) begin
            first_pos   <= start_pos;
            port_hot    <= 4'd1 << job_port;
            start_word  <= job_start_word;
            payload_off <= job_payload_off;
            payload_len <= job_payload_len;
            slot        <= job_slot;
            tail_map    <= job_tail_map;
        end
    end

    reg        active;
    wire [11:0] first_byte = {1'b0, payload_off} + first_pos;

    // -----------------------------------------------------------------------
    // Word requests
    // -----------------------------------------------------------------------

    reg        setup;
    reg        settling;
    reg [11:0] payload_end;
    reg [11:0] word_base;
    reg [11:0] word_end;
    reg [11:0] word_after;
    reg [1:0]  in_flight;
    reg [1:0]  words;
    reg        asking;
    reg        asked;
    reg        granted;
    reg        need;
    reg        avail;

    // A request is raised for one cycle, in the lane's own cycles only, so
    // that the two lanes of a pair never receive store data in the same
    // cycle. The store may grant it in the same cycle or in the next, and the
    // grant is registered here. The lane's next cycle but one comes after the
    // counters below have taken a grant of either kind, so at most one
    // request is made every four cycles.
    wire pending = asking | asked;
    wire want    = active & ~stop & ~setup & ~settling & need & avail & ~pending &
                   ({1'b0, in_flight} + {1'b0, words} < 3'd2) & ~rd_turn;

    always @(posedge clk) begin
        if (rst | start) begin
            rd_req  <= 4'd0;
            asking  <= 1'b0;
            asked   <= 1'b0;
            granted <= 1'b0;
        end else begin
            rd_req  <= {4{want}} & port_hot;
            asking  <= want;
            asked   <= asking;
            granted <= rd_gnt;
        end
    end

    // Word needed and written, kept in registers for the counters as they
    // will be after a grant that is being taken
    wire [11:0] base_next = granted ? word_end : word_base;
    wire [11:0] end_next  = granted ? word_after : word_end;

    always @(posedge clk) begin
        need  <= (base_next < payload_end);
        avail <= ended ? (base_next < {1'b0, frame_len}) :
                 (written_valid & written_match & ({1'b0, written_bytes} >= end_next));
    end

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

    // Position below the limit, registered for the position after this
    // cycle. The limit moves only at the start of a job and once at the frame
    // end, and the compare is held false in the cycle after either, so a
    // stale limit never lets a byte past it.
    reg         more;
    wire        limit_moving = start | setup | (ended & ~limit_known);

    wire [63:0] word_head  = word_data[word_read];
    wire [7:0]  word_byte  = word_head[{byte_index, 3'b000} +: 8];
    wire        word_ready = active & ~setup & (words != 2'd0) & more;

    // Byte stage: the byte for the next class lookup, taken from the word
    // buffer a cycle ahead
    reg         byte_valid;
    reg  [7:0]  byte_value;
    reg  [11:0] byte_pos;
    wire        byte_pop;
    wire        byte_take = word_ready & (~byte_valid | byte_pop);

    always @(posedge clk)
        more <= ~limit_moving & (byte_take ? (position + 12'd1 < limit) : (position < limit));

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
    // The room compare is registered for the byte after this cycle. Within a
    // walk the window only moves forward, so the compare is late but never
    // wrong.
    reg  [11:0] room_limit;
    reg         room;

    always @(posedge clk) begin
        if (start | ~retired_valid)
            room_limit <= 12'd32;
        else
            room_limit <= retired_count + 12'd32;
        room <= byte_take ? (position < room_limit) : (byte_pos < room_limit);
    end

    assign cmap_en   = active & byte_valid & map_ready & room & ~steal;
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

    // Every byte of the payload held in the store is in the buffer: the
    // frame end is known and the fill has reached the limit
    always @(posedge clk)
        fetched <= ~start & limit_known & (fill >= limit);
    assign busy      = setup | settling | pending | granted | (in_flight != 2'd0) |
                       map_reading | class_valid;

    // -----------------------------------------------------------------------
    // Sequencing
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            active      <= 1'b0;
            setup       <= 1'b0;
            settling    <= 1'b0;
            in_flight   <= 2'd0;
            words       <= 2'd0;
            maps        <= 2'd0;
            map_reading <= 1'b0;
            byte_valid  <= 1'b0;
            class_valid <= 1'b0;
        end else if (start) begin
            // A skip starts the fetch again at the position it resumes from
            active      <= 1'b1;
            setup       <= 1'b1;
            settling    <= 1'b0;
            words       <= 2'd0;
            word_write  <= 1'b0;
            word_read   <= 1'b0;
            maps        <= 2'd0;
            map_pos     <= (start_pos[11:5] != 7'd0) ? 6'd32 : start_pos[5:0];
            position    <= start_pos;
            byte_valid  <= 1'b0;
            fill        <= start_pos;
            class_valid <= 1'b0;
        end else begin
            // First payload word and byte, eight bytes a word. The need and
            // written flags follow a cycle later.
            setup    <= 1'b0;
            settling <= setup;
            if (setup) begin
                payload_end <= {1'b0, payload_off} + {1'b0, payload_len};
                word_base   <= {first_byte[11:3], 3'b000};
                word_end    <= {first_byte[11:3], 3'b000} + 12'd8;
                word_after  <= {first_byte[11:3], 3'b000} + 12'd16;
                rd_addr     <= start_word + {1'b0, first_byte[11:3]};
                byte_index  <= first_byte[2:0];
            end

            // Store reads
            if (granted) begin
                word_base  <= word_end;
                word_end   <= word_after;
                word_after <= word_after + 12'd8;
                rd_addr    <= rd_addr + 10'd1;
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
