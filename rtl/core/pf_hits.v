// ---------------------------------------------------------------------------
// pf_hits.v : prefilter hit records of four ports, lane reads
// ---------------------------------------------------------------------------
`default_nettype none

module pf_hits #(
    parameter LANES = 8
) (
    input  wire               clk,
    input  wire               rst,

    // Hit streams and frame ends of the four front ends
    input  wire [3:0]         hit0_valid,
    input  wire [23:0]        hit0_group,
    input  wire [43:0]        hit0_pos,
    input  wire [3:0]         hit1_valid,
    input  wire [23:0]        hit1_group,
    input  wire [43:0]        hit1_pos,
    // Records are kept for the last 64 frames of a port
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]        hit_frame_no,
    input  wire [3:0]         fe_valid,
    input  wire [63:0]        fe_frame_no,
    /* verilator lint_on UNUSEDSIGNAL */

    // Lane reads: lane l is served in every eighth cycle (eight lanes), and
    // bit 9 of an address is not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10*LANES-1:0] hq_addr,
    input  wire [2*LANES-1:0]  hq_port,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [LANES-1:0]    hq_take,
    output reg  [35:0]         hq_data
);

    localparam [4:0]  RECORDS  = 5'd16;
    localparam [17:0] END_MARK = {1'b1, 6'd63, 11'h7FF};

    // A frame keeps 16 records, two a word at {frame[5:0], index[3:1]}: up to
    // 15 hits, then an end mark, or an overflow mark at the position of the
    // 16th hit. A record at an even index waits in a register for its partner
    // or for the frame end, so that one write a cycle carries whole words
    // and each port needs one DP16KD (512 x 36).
    reg  [35:0] word_read [0:3];

    reg  [2:0]  slot;
    reg  [8:0]  read_addr;
    reg  [1:0]  read_port;
    reg  [2:0]  read_lane;
    reg         read_valid;
    reg  [1:0]  data_port;
    reg  [2:0]  data_lane;
    reg         data_valid;

    // Record at an index: the 16th is the overflow mark
    function [17:0] record;
        input [4:0]  index;
        input [16:0] hit;
        record = (index == RECORDS - 5'd1) ? {1'b1, 6'd63, hit[10:0]} : {1'b0, hit};
    endfunction

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            (* no_rw_check *)
            reg  [35:0] ram [0:511];
            reg  [4:0]  count;
            reg         held;
            reg  [17:0] held_record;

            // Records of this cycle
            wire        both   = hit0_valid[p] & hit1_valid[p];
            wire        any    = hit0_valid[p] | hit1_valid[p];
            wire [16:0] first  = hit0_valid[p] ? {hit0_group[6*p +: 6], hit0_pos[11*p +: 11]} :
                                                {hit1_group[6*p +: 6], hit1_pos[11*p +: 11]};
            wire [16:0] second = {hit1_group[6*p +: 6], hit1_pos[11*p +: 11]};
            wire [4:0]  next   = count + 5'd1;
            wire        take1  = any & (count < RECORDS);
            wire        take2  = take1 & both & (next < RECORDS);

            reg         we;
            reg  [8:0]  write_addr;
            reg  [35:0] write_data;

            // Hits and the frame end never come in one cycle, because a frame
            // end follows the last hit of its frame and precedes the first
            // hit of the next.
            always @(posedge clk) begin
                if (rst) begin
                    count <= 5'd0;
                    held  <= 1'b0;
                    we    <= 1'b0;
                end else if (fe_valid[p]) begin
                    count      <= 5'd0;
                    held       <= 1'b0;
                    we         <= (count < RECORDS);
                    write_addr <= {fe_frame_no[16*p +: 6], count[3:1]};
                    write_data <= {END_MARK, held ? held_record : END_MARK};
                end else begin
                    we         <= held ? take1 : take2;
                    write_addr <= {hit_frame_no[16*p +: 6], count[3:1]};
                    write_data <= held ? {record(count, first), held_record} :
                                         {record(next, second), record(count, first)};
                    if (take1) begin
                        count <= take2 ? count + 5'd2 : next;
                        if (held)
                            held <= take2;
                        else
                            held <= ~take2;
                    end
                    if (take1 & ~held & ~take2)
                        held_record <= record(count, first);
                    else if (take2 & held)
                        held_record <= record(next, second);
                end
            end

            always @(posedge clk) begin
                if (we)
                    ram[write_addr] <= write_data;
                word_read[p] <= ram[read_addr];
            end
        end
    endgenerate

    // Lane turns: address in, block RAM read, port pick
    always @(posedge clk) begin
        if (rst) begin
            slot       <= 3'd0;
            read_valid <= 1'b0;
            data_valid <= 1'b0;
            hq_take    <= {LANES{1'b0}};
        end else begin
            slot       <= slot + 3'd1;
            read_valid <= 1'b1;
            data_valid <= read_valid;
            hq_take    <= data_valid ? ({{(LANES-1){1'b0}}, 1'b1} << data_lane) : {LANES{1'b0}};
        end
        read_addr <= hq_addr[10*slot +: 9];
        read_port <= hq_port[2*slot +: 2];
        read_lane <= slot;
        data_port <= read_port;
        data_lane <= read_lane;
        hq_data   <= word_read[data_port];
    end

endmodule

`default_nettype wire
