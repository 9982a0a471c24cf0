// ---------------------------------------------------------------------------
// port_front.v : receive front end of one port
// ---------------------------------------------------------------------------
`default_nettype none

module port_front #(
    parameter [10:0] ROOM_MIN = 11'd192
) (
    input  wire           clk,
    input  wire           rst,
    input  wire [31:0]    now,

    // receive stream
    input  wire [15:0]    rx_data,
    input  wire           rx_valid,
    input  wire           rx_sof,
    input  wire           rx_eof,
    input  wire           rx_odd,
    input  wire           rx_err,
    output wire           rx_ready,
    input  wire           rx_down,

    // frame store write
    output reg            fs_we,
    output reg  [9:0]     fs_waddr,
    output reg  [71:0]    fs_wdata,
    input  wire [10:0]    fs_room,
    output reg  [15:0]    fs_wcount_frame_no,
    output reg  [10:0]    fs_wcount_bytes,

    // frame descriptor
    output reg            fd_valid,
    input  wire           fd_ready,
    output reg  [15:0]    fd_frame_no,
    output reg  [9:0]     fd_start,
    output reg            fd_inspect,
    output reg  [10:0]    fd_payload_off,
    output reg  [10:0]    fd_payload_len,
    output reg  [63:0]    fd_sig,
    output reg  [15:0]    fd_hash,
    output reg  [3:0]     fd_class,
    output reg            fd_dir,
    output reg            fd_finrst,
    output reg  [31:0]    fd_ts,

    // frame end
    output reg            fe_valid,
    output reg  [15:0]    fe_frame_no,
    output reg  [10:0]    fe_len,
    output reg            fe_err,
    output reg  [31:0]    fe_ts,

    // prefilter hits
    output wire           hit0_valid,
    output wire [5:0]     hit0_group,
    output wire [10:0]    hit0_pos,
    output wire           hit1_valid,
    output wire [5:0]     hit1_group,
    output wire [10:0]    hit1_pos,
    output wire [15:0]    hit_frame_no,

    // prefilter table write, bits 17:14 are always zero
    input  wire           pw_valid,
    input  wire [11:0]    pw_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [17:0]    pw_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // PORTCLS copy, entry e = {valid, udp, class[3:0], port[15:0]} at 22e
    input  wire [703:0]   pc_table
);

    localparam [10:0] STORE_LIMIT = 11'd1536;
    localparam [10:0] FRAME_MIN   = 11'd60;
    localparam [10:0] FRAME_MAX   = 11'd1518;

    reg         ready_q;
    reg         room_ok;
    reg         room_big;
    reg         took;
    reg         took_late;
    reg         in_frame;
    reg         ending;
    reg  [2:0]  end_count;
    reg         fd_sent;
    reg  [15:0] frame_no;
    reg  [31:0] ts_first;
    reg  [31:0] ts_last;
    wire        pw_pending;

    // Input acceptance. The release queue counts a descriptor two cycles
    // after its take and fs_room shows it a cycle later. The room test is
    // registered once more, off the tail RAM's path, so room_ok is cleared
    // in the take cycle and the two after it to keep the next frame from
    // starting on a stale room.
    assign rx_ready = ready_q && !rx_down && !rst;

    wire accept    = rx_valid && rx_ready;
    wire start_now = accept && rx_sof && !in_frame;
    wire word_now  = start_now || (accept && in_frame && !rx_sof);
    wire cut_now   = in_frame && (rx_down || (accept && rx_sof));
    wire last_now  = cut_now || (word_now && rx_eof);
    wire odd_now   = rx_eof && rx_odd;

    wire fe_fire   = ending && (end_count == 3'd0) && fd_sent;
    wire frame_next  = in_frame ? !last_now : (start_now && !rx_eof);
    wire ending_next = (ending && !fe_fire) || last_now;

    always @(posedge clk) begin
        if (rst) begin
            ready_q   <= 1'b0;
            room_ok   <= 1'b0;
            room_big  <= 1'b0;
            took      <= 1'b0;
            took_late <= 1'b0;
            in_frame  <= 1'b0;
        end else begin
            took      <= fd_valid && fd_ready;
            took_late <= took;
            ready_q   <= !pw_pending && (frame_next || (!ending_next && room_ok));
            room_big  <= fs_room >= ROOM_MIN;
            room_ok   <= room_big && !(fd_valid && fd_ready) && !took && !took_late;
            in_frame  <= frame_next;
        end
        if (start_now)
            ts_first <= now;
        if (last_now)
            ts_last <= now;
    end

    // word register
    reg         s1_valid;
    reg  [15:0] s1_data;
    reg  [1:0]  s1_bytes;
    reg         s1_sof;
    reg         s1_last;
    reg         s1_err;

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= word_now || cut_now;
        s1_data  <= cut_now ? 16'd0 : {odd_now ? 8'd0 : rx_data[15:8], rx_data[7:0]};
        s1_bytes <= cut_now ? 2'd0 : (odd_now ? 2'd1 : 2'd2);
        s1_sof   <= start_now;
        s1_last  <= last_now;
        s1_err   <= cut_now || (rx_eof && rx_err);
    end

    // frame length
    reg  [10:0] frame_len;
    wire [10:0] offset  = s1_sof ? 11'd0 : frame_len;
    wire [11:0] len_sum = {1'b0, offset} + {10'd0, s1_bytes};
    wire [10:0] len_new = len_sum[11] ? 11'h7FF : len_sum[10:0];
    wire [10:0] stored  = (len_new > STORE_LIMIT) ? STORE_LIMIT : len_new;

    always @(posedge clk) begin
        if (s1_valid)
            frame_len <= len_new;
    end

    // store write, eight bytes a word
    reg  [9:0]  wptr;
    reg  [9:0]  start_ptr;
    reg  [63:0] assembly;
    reg  [63:0] assembly_new;
    wire [1:0]  lane = offset[2:1];
    wire        in_store = offset < STORE_LIMIT;
    wire        write_now = s1_valid && in_store &&
                            (((s1_bytes != 2'd0) && (lane == 2'd3)) ||
                             (s1_last && ((offset[2:0] != 3'd0) || (s1_bytes != 2'd0))));

    always @* begin
        assembly_new = s1_sof ? 64'd0 : assembly;
        if (s1_bytes != 2'd0)
            assembly_new[16*lane +: 16] = s1_data;
    end

    reg         count_load;
    reg  [10:0] count_bytes;
    reg  [15:0] count_frame;

    always @(posedge clk) begin
        if (rst) begin
            fs_we <= 1'b0;
            wptr  <= 10'd0;
        end else begin
            fs_we <= write_now;
            if (write_now)
                wptr <= wptr + 10'd1;
        end
        fs_waddr <= wptr;
        fs_wdata <= {8'd0, assembly_new};
        if (s1_valid)
            assembly <= write_now ? 64'd0 : assembly_new;
        if (s1_valid && s1_sof)
            start_ptr <= wptr;
    end

    // byte count trails the write by a cycle, so a lane never reads a word
    // in the cycle that it is written
    always @(posedge clk) begin
        if (rst) begin
            count_load         <= 1'b0;
            fs_wcount_frame_no <= 16'd0;
            fs_wcount_bytes    <= 11'd0;
        end else begin
            count_load <= s1_valid && (s1_sof || write_now);
            if (count_load) begin
                fs_wcount_frame_no <= count_frame;
                fs_wcount_bytes    <= count_bytes;
            end
        end
        count_frame <= frame_no;
        count_bytes <= write_now ? stored : 11'd0;
    end

    // header parser
    wire        ph_load;
    wire        ph_inspect;
    wire [10:0] ph_payload_off;
    wire [10:0] ph_payload_len;
    wire [63:0] ph_sig;
    wire [15:0] ph_hash;
    wire [3:0]  ph_class;
    wire        ph_dir;
    wire        ph_finrst;
    wire        pay_word;
    wire [9:0]  pay_index;
    wire [10:0] pay_len;

    parse_header parser (
        .clk            (clk),
        .rst            (rst),
        .w_valid        (s1_valid),
        .w_data         (s1_data),
        .w_bytes        (s1_bytes),
        .w_last         (s1_last),
        .w_offset       (offset),
        .pc_table       (pc_table),
        .fd_load        (ph_load),
        .fd_inspect     (ph_inspect),
        .fd_payload_off (ph_payload_off),
        .fd_payload_len (ph_payload_len),
        .fd_sig         (ph_sig),
        .fd_hash        (ph_hash),
        .fd_class       (ph_class),
        .fd_dir         (ph_dir),
        .fd_finrst      (ph_finrst),
        .pay_word       (pay_word),
        .pay_index      (pay_index),
        .pay_len        (pay_len)
    );

    // frame descriptor
    always @(posedge clk) begin
        if (rst) begin
            fd_valid <= 1'b0;
            fd_sent  <= 1'b0;
        end else begin
            if (ph_load)
                fd_valid <= 1'b1;
            else if (fd_ready)
                fd_valid <= 1'b0;
            if (fd_valid && fd_ready)
                fd_sent <= 1'b1;
            else if (fe_fire)
                fd_sent <= 1'b0;
        end
        if (ph_load) begin
            fd_frame_no    <= frame_no;
            fd_start       <= start_ptr;
            fd_inspect     <= ph_inspect;
            fd_payload_off <= ph_inspect ? ph_payload_off : 11'd0;
            fd_payload_len <= ph_inspect ? ph_payload_len : 11'd0;
            fd_sig         <= ph_inspect ? ph_sig : 64'd0;
            fd_hash        <= ph_inspect ? ph_hash : 16'd0;
            fd_class       <= ph_inspect ? ph_class : 4'd0;
            fd_dir         <= ph_inspect && ph_dir;
            fd_finrst      <= ph_inspect && ph_finrst;
            fd_ts          <= ts_first;
        end
    end

    // frame end, held until the descriptor has gone and the hit pipeline
    // has drained
    reg  [10:0] end_len;
    reg         end_err;

    always @(posedge clk) begin
        if (rst) begin
            ending    <= 1'b0;
            end_count <= 3'd0;
            fe_valid  <= 1'b0;
            frame_no  <= 16'd0;
        end else begin
            ending   <= ending_next;
            fe_valid <= fe_fire;
            if (last_now)
                end_count <= 3'd4;
            else if (end_count != 3'd0)
                end_count <= end_count - 3'd1;
            if (fe_fire)
                frame_no <= frame_no + 16'd1;
        end
        if (s1_valid && s1_last) begin
            end_len <= stored;
            end_err <= s1_err || (len_new < FRAME_MIN) || (len_new > FRAME_MAX);
        end
        if (fe_fire) begin
            fe_frame_no <= frame_no;
            fe_len      <= end_len;
            fe_err      <= end_err;
            fe_ts       <= ts_last;
        end
    end

    // prefilter
    pf_scan prefilter (
        .clk          (clk),
        .rst          (rst),
        .pay_word     (pay_word),
        .w_data       (s1_data),
        .w_bytes      (s1_bytes),
        .pay_index    (pay_index),
        .pay_len      (pay_len),
        .frame_no     (frame_no),
        .pw_valid     (pw_valid),
        .pw_addr      (pw_addr),
        .pw_data      (pw_data[13:0]),
        .pw_pending   (pw_pending),
        .hit0_valid   (hit0_valid),
        .hit0_group   (hit0_group),
        .hit0_pos     (hit0_pos),
        .hit1_valid   (hit1_valid),
        .hit1_group   (hit1_group),
        .hit1_pos     (hit1_pos),
        .hit_frame_no (hit_frame_no)
    );

endmodule

`default_nettype wire
