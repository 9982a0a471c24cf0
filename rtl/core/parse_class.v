// ---------------------------------------------------------------------------
// parse_class.v : connection class lookup in the PORTCLS copy
// ---------------------------------------------------------------------------
`default_nettype none

module parse_class (
    input  wire           clk,
    input  wire [703:0]   pc_table,
    input  wire [15:0]    port,
    input  wire           udp,
    input  wire           load_src,
    input  wire           load_dst,
    output reg  [3:0]     conn_class,
    output reg            dst_matched
);

    // local copy of the active entries, one cycle behind the dispatcher's,
    // so the long route from the dispatcher ends at a flip-flop
    reg  [703:0] entries;
    always @(posedge clk)
        entries <= pc_table;

    // The port is compared with every entry as its word arrives, and the
    // match is registered with the load strobes. The lowest-entry carry
    // chain then starts at flip-flops in the next cycle, which keeps the
    // class three cycles after the port word. The entries therefore apply
    // one cycle earlier than if the port itself were registered.
    reg  [31:0] matched;
    reg         src_now;
    reg         dst_now;
    reg  [31:0] src_first;
    reg  [31:0] dst_first;

    // entry k: {valid, udp, class[3:0], port[15:0]} at bits 22k+21:22k
    integer k;
    always @(posedge clk) begin
        for (k = 0; k < 32; k = k + 1)
            matched[k] <= entries[22*k+21] && (entries[22*k+20] == udp) &&
                          (entries[22*k +: 16] == port);
        src_now <= load_src;
        dst_now <= load_dst;
    end

    // lowest matching entry
    wire [31:0] first_now = matched & (~matched + 32'd1);

    always @(posedge clk) begin
        if (src_now)
            src_first <= first_now;
        if (dst_now)
            dst_first <= first_now;
    end

    reg  [3:0]  dst_class;
    reg  [3:0]  src_class;
    integer     e;

    always @* begin
        dst_class = 4'd0;
        src_class = 4'd0;
        for (e = 0; e < 32; e = e + 1) begin
            dst_class = dst_class | ({4{dst_first[e]}} & entries[22*e+16 +: 4]);
            src_class = src_class | ({4{src_first[e]}} & entries[22*e+16 +: 4]);
        end
    end

    // dst port before src port
    always @(posedge clk) begin
        dst_matched <= |dst_first;
        conn_class  <= (|dst_first) ? dst_class : src_class;
    end

endmodule

`default_nettype wire
