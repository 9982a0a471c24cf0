// ---------------------------------------------------------------------------
// parse_header.v : L2 to L4 header parser and symmetric flow hash
// ---------------------------------------------------------------------------
`default_nettype none

module parse_header (
    input  wire           clk,
    input  wire           rst,

    input  wire           w_valid,
    input  wire [15:0]    w_data,
    input  wire [1:0]     w_bytes,
    input  wire           w_last,
    input  wire [10:0]    w_offset,

    input  wire [703:0]   pc_table,

    output reg            fd_load,
    output reg            fd_inspect,
    output reg  [10:0]    fd_payload_off,
    output wire [10:0]    fd_payload_len,
    output wire [63:0]    fd_sig,
    output wire [15:0]    fd_hash,
    output wire [3:0]     fd_class,
    output wire           fd_dir,
    output wire           fd_finrst,

    output wire           pay_word,
    output reg  [9:0]     pay_index,
    output reg  [10:0]    pay_len
);

    localparam [2:0] ST_ETH  = 3'd0,
                     ST_IP4  = 3'd1,
                     ST_IP6  = 3'd2,
                     ST_L4   = 3'd3,
                     ST_PAY  = 3'd4,
                     ST_SKIP = 3'd5;

    // CRC state after the ::ffff: prefix of an IPv4 endpoint
    localparam [31:0] CRC_INIT   = 32'hFFFFFFFF;
    localparam [31:0] CRC_MAPPED = 32'h3A0C2B6F;

    // word roles by layer word index, for the word after the current one
    localparam [31:0] IP4_SRC_NEXT   = 32'h0000_0060;
    localparam [31:0] IP4_DST_NEXT   = 32'h0000_0180;
    localparam [31:0] IP4_FIRST_NEXT = 32'h0000_00A0;
    localparam [31:0] IP6_SRC_NEXT   = 32'h0000_07F8;
    localparam [31:0] IP6_DST_NEXT   = 32'h0007_F800;
    localparam [31:0] IP6_FIRST_NEXT = 32'h0000_0808;

    reg  [2:0]  state;
    reg  [4:0]  lw;
    reg  [1:0]  vlan_count;
    reg  [4:0]  ip4_last;
    reg  [4:0]  tcp_last;
    reg  [15:0] ip_len;
    reg  [3:0]  ihl;
    reg  [16:0] ip4_rest;
    reg  [15:0] l4_total;
    reg  [16:0] pay_rest;
    reg         udp;
    reg         finrst;
    reg         fd_done;
    reg  [15:0] src_port;
    reg  [15:0] dst_port;
    reg  [31:0] crc_src;
    reg  [31:0] crc_dst;
    reg         role_src;
    reg         role_dst;
    reg         role_first;
    reg         role_mapped;
    reg         addr_gt;
    reg         addr_lt;
    reg         port_gt;
    reg         port_eq;

    wire        full = w_valid && (w_bytes == 2'd2);
    wire [15:0] field = {w_data[7:0], w_data[15:8]};

    wire st_eth = (state == ST_ETH);
    wire st_ip4 = (state == ST_IP4);
    wire st_ip6 = (state == ST_IP6);
    wire st_l4  = (state == ST_L4);

    // header decode
    wire eth_type = st_eth && (lw == 5'd6);
    wire is_vlan  = (field == 16'h8100) || (field == 16'h88A8);
    wire is_ip4   = (field == 16'h0800);
    wire is_ip6   = (field == 16'h86DD);
    // ip4_last is loaded from the first IPv4 word, so it is stale at word 0
    wire ip4_end  = st_ip4 && (lw != 5'd0) && (lw == ip4_last);
    wire ip6_end  = st_ip6 && (lw == 5'd19);
    wire l4_end   = st_l4 && (udp ? (lw == 5'd3) : (lw == tcp_last));
    wire proto_ok = (w_data[15:8] == 8'd6) || (w_data[15:8] == 8'd17);
    wire nh_ok    = (w_data[7:0] == 8'd6) || (w_data[7:0] == 8'd17);

    reg bad;
    always @* begin
        bad = 1'b0;
        if (full) begin
            if (eth_type)
                bad = !(is_ip4 || is_ip6 || (is_vlan && vlan_count != 2'd2));
            if (st_ip4 && lw == 5'd0)
                bad = (w_data[7:4] != 4'd4) || (w_data[3:0] < 4'd5);
            if (st_ip4 && lw == 5'd3)
                bad = w_data[5] || (w_data[4:0] != 5'd0) || (w_data[15:8] != 8'd0);
            if (st_ip4 && lw == 5'd4)
                bad = !proto_ok;
            if (ip4_end && ip4_rest[16])
                bad = 1'b1;
            if (st_ip6 && lw == 5'd0)
                bad = (w_data[7:4] != 4'd6);
            if (st_ip6 && lw == 5'd3)
                bad = !nh_ok;
            if (st_l4 && !udp && lw == 5'd6)
                bad = (w_data[7:4] < 4'd5);
            if (l4_end && pay_rest[16])
                bad = 1'b1;
        end
    end

    wire hdr_ok   = full && l4_end && !pay_rest[16];
    wire load_now = w_valid && !fd_done && (bad || hdr_ok || w_last);

    // The descriptor is loaded a cycle after the deciding word, to keep the
    // header checks out of the descriptor register enables. Every field it
    // reads is held until the next frame reaches its L4 header.
    always @(posedge clk) begin
        fd_load        <= !rst && load_now;
        fd_inspect     <= hdr_ok;
        fd_payload_off <= w_offset + 11'd2;
    end

    assign fd_payload_len = (pay_rest[15:11] != 5'd0) ? 11'h7FF : pay_rest[10:0];
    assign fd_finrst      = finrst;
    assign pay_word       = w_valid && (state == ST_PAY) && (w_bytes != 2'd0);

    // parser state
    always @(posedge clk) begin
        if (rst) begin
            state      <= ST_ETH;
            lw         <= 5'd0;
            vlan_count <= 2'd0;
            fd_done    <= 1'b0;
        end else if (w_valid && w_last) begin
            state      <= ST_ETH;
            lw         <= 5'd0;
            vlan_count <= 2'd0;
            fd_done    <= 1'b0;
        end else if (full) begin
            if (load_now)
                fd_done <= 1'b1;
            if (bad) begin
                state <= ST_SKIP;
            end else begin
                case (state)
                ST_ETH:
                    if (eth_type) begin
                        if (is_vlan) begin
                            vlan_count <= vlan_count + 2'd1;
                            lw         <= 5'd5;
                        end else begin
                            state <= is_ip4 ? ST_IP4 : ST_IP6;
                            lw    <= 5'd0;
                        end
                    end else begin
                        lw <= lw + 5'd1;
                    end
                ST_IP4, ST_IP6:
                    if (ip4_end || ip6_end) begin
                        state <= ST_L4;
                        lw    <= 5'd0;
                    end else begin
                        lw <= lw + 5'd1;
                    end
                ST_L4:
                    if (l4_end)
                        state <= ST_PAY;
                    else
                        lw <= lw + 5'd1;
                default: ;
                endcase
            end
        end
    end

    // Roles of the next word, decoded from the current one so that the CRC
    // step starts from flip-flops. They are wrong only after a bad word,
    // where the CRC result is never used.
    always @(posedge clk) begin
        if (rst || (w_valid && w_last)) begin
            role_src   <= 1'b0;
            role_dst   <= 1'b0;
            role_first <= 1'b0;
        end else if (full) begin
            role_src   <= ip4_end || ip6_end || (st_ip4 && IP4_SRC_NEXT[lw]) ||
                          (st_ip6 && IP6_SRC_NEXT[lw]);
            role_dst   <= (st_l4 && lw == 5'd0) || (st_ip4 && IP4_DST_NEXT[lw]) ||
                          (st_ip6 && IP6_DST_NEXT[lw]);
            role_first <= (st_ip4 && IP4_FIRST_NEXT[lw]) || (st_ip6 && IP6_FIRST_NEXT[lw]);
        end
        if (full)
            role_mapped <= st_ip4;
    end

    // header fields and lengths, computed ahead of the word that needs them
    always @(posedge clk) begin
        if (full) begin
            if (st_ip4 && lw == 5'd0) begin
                ihl      <= w_data[3:0];
                ip4_last <= {w_data[3:0], 1'b0} - 5'd1;
            end
            if ((st_ip4 && lw == 5'd1) || (st_ip6 && lw == 5'd2))
                ip_len <= field;
            if (st_ip4 && lw == 5'd4)
                udp <= (w_data[15:8] == 8'd17);
            if (st_ip6 && lw == 5'd3)
                udp <= (w_data[7:0] == 8'd17);
            if (ip4_end)
                l4_total <= ip4_rest[15:0];
            if (ip6_end)
                l4_total <= ip_len;
            if (ip4_end || ip6_end)
                tcp_last <= 5'd31;
            if (st_l4 && lw == 5'd0) begin
                src_port <= field;
                finrst   <= 1'b0;
                pay_rest <= {1'b0, l4_total} - 17'd8;
            end
            if (st_l4 && lw == 5'd1)
                dst_port <= field;
            if (st_l4 && !udp && lw == 5'd6) begin
                tcp_last <= {w_data[7:4], 1'b0} - 5'd1;
                finrst   <= w_data[8] || w_data[10];
                pay_rest <= {1'b0, l4_total} - {11'd0, w_data[7:4], 2'b00};
            end
        end
        ip4_rest <= {1'b0, ip_len} - {11'd0, ihl, 2'b00};
    end

    // payload bounds
    always @(posedge clk) begin
        if (full && l4_end) begin
            pay_index <= 10'd0;
            pay_len   <= fd_payload_len;
        end else if (pay_word) begin
            pay_index <= pay_index + 10'd1;
        end
    end

    // endpoint CRCs, one step network shared because source and destination
    // words never arrive in the same cycle
    wire        src_word = full && role_src;
    wire        dst_word = full && role_dst;
    wire [31:0] crc_in   = role_first ? (role_mapped ? CRC_MAPPED : CRC_INIT) :
                           role_dst ? crc_dst : crc_src;
    wire [31:0] crc_out;

    crc32_step16 crc_step (
        .crc_in  (crc_in),
        .data    (w_data),
        .crc_out (crc_out)
    );

    always @(posedge clk) begin
        if (src_word)
            crc_src <= crc_out;
        if (dst_word)
            crc_dst <= crc_out;
    end

    // signature and hash
    wire [31:0] h32 = crc_src ^ crc_dst ^ (udp ? 32'd17 : 32'd6);
    wire [31:0] crc_sum = ~crc_src + ~crc_dst;

    assign fd_sig  = {h32, crc_sum};
    assign fd_hash = h32[15:0] ^ h32[31:16];

    // source address kept for the class 0 direction tie-break
    reg  [15:0] src_addr [0:7];
    wire [2:0]  src_index = st_ip4 ? {2'd0, lw[0]} : (lw[2:0] - 3'd4);
    wire [15:0] src_field = src_addr[src_index];
    wire [15:0] src_held  = {src_field[7:0], src_field[15:8]};

    always @(posedge clk) begin
        if (src_word && !st_l4)
            src_addr[src_index] <= w_data;
    end

    always @(posedge clk) begin
        if (dst_word && !st_l4) begin
            if (role_first || (!addr_gt && !addr_lt)) begin
                addr_gt <= src_held > field;
                addr_lt <= src_held < field;
            end
        end
        port_gt <= src_port > dst_port;
        port_eq <= src_port == dst_port;
    end

    // connection class and direction
    wire [3:0] conn_class;
    wire       dst_matched;

    parse_class class_lookup (
        .clk         (clk),
        .pc_table    (pc_table),
        .port        (field),
        .udp         (udp),
        .load_src    (full && st_l4 && lw == 5'd0),
        .load_dst    (full && st_l4 && lw == 5'd1),
        .conn_class  (conn_class),
        .dst_matched (dst_matched)
    );

    assign fd_class = conn_class;
    assign fd_dir   = (conn_class != 4'd0) ? !dst_matched : !(port_gt || (port_eq && addr_gt));

endmodule

`default_nettype wire
