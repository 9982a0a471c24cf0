// ---------------------------------------------------------------------------
// ooc_loop_pair.v : timing harness, two transition loops and tables
// ---------------------------------------------------------------------------

module ooc_loop_pair (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  sym_valid,
    input  wire [9:0]  sym_class,
    input  wire [1:0]  drain,
    input  wire [1:0]  hold,
    input  wire [1:0]  restart,
    input  wire [12:0] restart_state,
    input  wire [5:0]  slot,
    input  wire        tw_valid,
    input  wire [2:0]  tw_mem,
    input  wire [7:0]  tw_lanes,
    input  wire [13:0] tw_addr,
    input  wire [19:0] tw_data,
    output reg  [1:0]  out_valid,
    output reg  [25:0] out_state,
    output reg         out_mem
);
    reg [1:0]  r_sym_valid, r_drain, r_hold, r_restart;
    reg [9:0]  r_sym_class;
    reg [12:0] r_restart_state;
    reg [5:0]  r_slot;
    always @(posedge clk) begin
        r_sym_valid <= sym_valid; r_sym_class <= sym_class; r_drain <= drain; r_hold <= hold;
        r_restart <= restart; r_restart_state <= restart_state; r_slot <= slot;
    end
    wire [1:0] trans_en, root_en;
    wire [25:0] ta, tc, tb; wire [39:0] qa, qb; wire [21:0] ra; wire [51:0] rq;
    wire [9:0] cq; wire [11:0] mq; wire [25:0] aq; wire [35:0] xq; wire [1:0] uq;
    wire [1:0] rv; wire [25:0] rs; wire [1:0] steal_next; reg [1:0] steal;
    always @(posedge clk) steal <= rst ? 2'b00 : steal_next;
    genvar l;
    generate for (l = 0; l < 2; l = l + 1) begin : lane
        lane_loop #(.TAG_BITS(4)) loop (
            .clk(clk), .rst(rst),
            .sym_valid(r_sym_valid[l]), .sym_class(r_sym_class[5*l+:5]), .sym_tag(4'd0), .sym_ready(),
            .drain(r_drain[l]), .hold(r_hold[l]),
            .restart(r_restart[l] | steal[l]), .restart_state(r_restart_state), .slot(r_slot), .root_steal(1'b0),
            .trans_en(trans_en[l]), .trans_a_addr(ta[13*l+:13]), .trans_a_addr_copy(tc[13*l+:13]), .trans_a_q(qa[20*l+:19]),
            .trans_b_addr(tb[13*l+:13]), .trans_b_q(qb[20*l+:19]),
            .root_en(root_en[l]), .root_addr(ra[11*l+:11]), .root_q(rq[26*l+:26]),
            .res_valid(rv[l]), .res_state(rs[13*l+:13]), .res_tag(), .busy());
    end endgenerate
    lane_tables #(.PAIR(0)) tables (
        .clk(clk), .rst(rst), .tw_valid(tw_valid), .tw_mem(tw_mem), .tw_lanes(tw_lanes),
        .tw_addr(tw_addr), .tw_data(tw_data), .steal_trans_next(steal_next), .steal_shared(),
        .trans_a_en(trans_en), .trans_a_addr(ta), .trans_a_addr_copy(tc), .trans_a_q(qa),
        .trans_b_en(trans_en), .trans_b_addr(tb), .trans_b_q(qb),
        .root_en(root_en), .root_addr(ra), .root_q(rq),
        .cmap_en(2'b11), .cmap_addr({2{tw_addr}}), .cmap_q(cq),
        .mapsel_en(2'b11), .mapsel_addr({2{tw_addr[10:0]}}), .mapsel_q(mq),
        .action_en(2'b11), .action_addr({2{tw_addr[9:0]}}), .action_q(aq),
        .aux_en(2'b11), .aux_addr({2{tw_addr[9:0]}}), .aux_q(xq),
        .rule_en(2'b11), .rule_addr({2{tw_addr[8:0]}}), .rule_q(uq));
    always @(posedge clk) begin out_valid <= rv; out_state <= rs; mem_q <= {cq, mq, aq, xq, uq}; out_mem <= ^mem_q; end
    reg [85:0] mem_q;
endmodule
