// ---------------------------------------------------------------------------
// lane_tables.v : table memories of one lane pair
// ---------------------------------------------------------------------------

module lane_tables #(
    parameter PAIR = 0
) (
    input  wire        clk,
    input  wire        rst,

    // Table writes
    input  wire        tw_valid,
    input  wire [2:0]  tw_mem,
    input  wire [7:0]  tw_lanes,
    input  wire [13:0] tw_addr,
    input  wire [19:0] tw_data,
    output wire [1:0]  steal_trans_next,
    output wire        steal_shared,

    // Transition tables, hit path (A) and miss path (B), per lane
    input  wire [1:0]  trans_a_en,
    input  wire [25:0] trans_a_addr,
    input  wire [25:0] trans_a_addr_copy,
    output wire [39:0] trans_a_q,
    input  wire [1:0]  trans_b_en,
    input  wire [25:0] trans_b_addr,
    output wire [39:0] trans_b_q,

    // Shared memories, lane 0 on port A, lane 1 on port B
    input  wire [1:0]  root_en,
    input  wire [21:0] root_addr,
    output wire [51:0] root_q,
    input  wire [1:0]  cmap_en,
    input  wire [27:0] cmap_addr,
    output wire [9:0]  cmap_q,
    input  wire [1:0]  mapsel_en,
    input  wire [21:0] mapsel_addr,
    output wire [11:0] mapsel_q,
    input  wire [1:0]  action_en,
    input  wire [19:0] action_addr,
    output wire [25:0] action_q,
    input  wire [1:0]  aux_en,
    input  wire [19:0] aux_addr,
    output wire [35:0] aux_q,
    input  wire [1:0]  rule_en,
    input  wire [17:0] rule_addr,
    output wire [1:0]  rule_q
);

    localparam MEM_TRANS   = 3'd0;
    localparam MEM_ROOT    = 3'd1;
    localparam MEM_CMAP    = 3'd2;
    localparam MEM_MAPSEL  = 3'd3;
    localparam MEM_ACTION  = 3'd4;
    localparam MEM_AUX     = 3'd5;
    localparam MEM_RULE    = 3'd6;

    // -----------------------------------------------------------------------
    // Write capture
    // -----------------------------------------------------------------------

    reg        write;
    reg [2:0]  write_mem;
    reg [1:0]  write_trans;
    reg [13:0] write_addr;
    reg [19:0] write_data;

    always @(posedge clk) begin
        if (rst) begin
            write       <= 1'b0;
            write_trans <= 2'b00;
        end else begin
            write       <= tw_valid & ((tw_mem == MEM_RULE) |
                                       ((tw_mem != MEM_TRANS) & tw_lanes[2*PAIR]) |
                                       ((tw_mem == MEM_TRANS) & |tw_lanes[2*PAIR+1:2*PAIR]));
            write_trans <= steal_trans_next;
        end
        write_mem  <= tw_mem;
        write_addr <= tw_addr;
        write_data <= tw_data;
    end

    // Every write goes through port B: TRANS B of its lane, the shared
    // memories through lane 1's port.
    wire shared_write = write & (write_mem != MEM_TRANS);

    assign steal_trans_next = {2{tw_valid & (tw_mem == MEM_TRANS)}} & tw_lanes[2*PAIR+1:2*PAIR];
    assign steal_shared     = shared_write;

    // -----------------------------------------------------------------------
    // Transition tables
    // -----------------------------------------------------------------------

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : trans
            // Two halves of five blocks, each with its own hit-path address
            lane_ram #(.ADDR_BITS(13), .DATA_BITS(10)) low (
                .clk     (clk),
                .a_en    (trans_a_en[l]),
                .a_addr  (trans_a_addr[13*l +: 13]),
                .a_q     (trans_a_q[20*l +: 10]),
                .b_en    (trans_b_en[l] | write_trans[l]),
                .b_we    (write_trans[l]),
                .b_addr  (write_trans[l] ? write_addr[12:0] : trans_b_addr[13*l +: 13]),
                .b_wdata (write_data[9:0]),
                .b_q     (trans_b_q[20*l +: 10])
            );
            lane_ram #(.ADDR_BITS(13), .DATA_BITS(10)) high (
                .clk     (clk),
                .a_en    (trans_a_en[l]),
                .a_addr  (trans_a_addr_copy[13*l +: 13]),
                .a_q     (trans_a_q[20*l+10 +: 10]),
                .b_en    (trans_b_en[l] | write_trans[l]),
                .b_we    (write_trans[l]),
                .b_addr  (write_trans[l] ? write_addr[12:0] : trans_b_addr[13*l +: 13]),
                .b_wdata (write_data[19:10]),
                .b_q     (trans_b_q[20*l+10 +: 10])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Shared memories
    // -----------------------------------------------------------------------

    wire root_write   = shared_write & (write_mem == MEM_ROOT);
    wire cmap_write   = shared_write & (write_mem == MEM_CMAP);
    wire mapsel_write = shared_write & (write_mem == MEM_MAPSEL);
    wire action_write = shared_write & (write_mem == MEM_ACTION);
    wire aux_write    = shared_write & (write_mem == MEM_AUX);
    wire rule_write   = shared_write & (write_mem == MEM_RULE);

    // ROOT: both default rows of a class are read at once, from two RAMs
    // addressed by {slot, class}. A write address is {slot, row, class}.
    wire [10:0] root_write_addr = {write_addr[11:6], write_addr[4:0]};

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : root
            wire row_write = root_write & (write_addr[5] == r);

            lane_ram #(.ADDR_BITS(11), .DATA_BITS(13)) ram (
                .clk     (clk),
                .a_en    (root_en[0]),
                .a_addr  (root_addr[10:0]),
                .a_q     (root_q[13*r +: 13]),
                .b_en    (root_en[1] | row_write),
                .b_we    (row_write),
                .b_addr  (row_write ? root_write_addr : root_addr[21:11]),
                .b_wdata (write_data[12:0]),
                .b_q     (root_q[26 + 13*r +: 13])
            );
        end
    endgenerate

    lane_ram #(.ADDR_BITS(14), .DATA_BITS(5)) cmap (
        .clk     (clk),
        .a_en    (cmap_en[0]),
        .a_addr  (cmap_addr[13:0]),
        .a_q     (cmap_q[4:0]),
        .b_en    (cmap_en[1] | cmap_write),
        .b_we    (cmap_write),
        .b_addr  (cmap_write ? write_addr[13:0] : cmap_addr[27:14]),
        .b_wdata (write_data[4:0]),
        .b_q     (cmap_q[9:5])
    );

    lane_ram #(.ADDR_BITS(11), .DATA_BITS(6)) mapsel (
        .clk     (clk),
        .a_en    (mapsel_en[0]),
        .a_addr  (mapsel_addr[10:0]),
        .a_q     (mapsel_q[5:0]),
        .b_en    (mapsel_en[1] | mapsel_write),
        .b_we    (mapsel_write),
        .b_addr  (mapsel_write ? write_addr[10:0] : mapsel_addr[21:11]),
        .b_wdata (write_data[5:0]),
        .b_q     (mapsel_q[11:6])
    );

    lane_ram #(.ADDR_BITS(10), .DATA_BITS(13)) action (
        .clk     (clk),
        .a_en    (action_en[0]),
        .a_addr  (action_addr[9:0]),
        .a_q     (action_q[12:0]),
        .b_en    (action_en[1] | action_write),
        .b_we    (action_write),
        .b_addr  (action_write ? write_addr[9:0] : action_addr[19:10]),
        .b_wdata (write_data[12:0]),
        .b_q     (action_q[25:13])
    );

    lane_ram #(.ADDR_BITS(10), .DATA_BITS(18)) aux (
        .clk     (clk),
        .a_en    (aux_en[0]),
        .a_addr  (aux_addr[9:0]),
        .a_q     (aux_q[17:0]),
        .b_en    (aux_en[1] | aux_write),
        .b_we    (aux_write),
        .b_addr  (aux_write ? write_addr[9:0] : aux_addr[19:10]),
        .b_wdata (write_data[17:0]),
        .b_q     (aux_q[35:18])
    );

    lane_ram #(.ADDR_BITS(9), .DATA_BITS(1)) rule (
        .clk     (clk),
        .a_en    (rule_en[0]),
        .a_addr  (rule_addr[8:0]),
        .a_q     (rule_q[0]),
        .b_en    (rule_en[1] | rule_write),
        .b_we    (rule_write),
        .b_addr  (rule_write ? write_addr[8:0] : rule_addr[17:9]),
        .b_wdata (write_data[0]),
        .b_q     (rule_q[1])
    );

endmodule
