// ---------------------------------------------------------------------------
// pf_scan.v : prefilter window hash, lookup and hit stream
// ---------------------------------------------------------------------------
`default_nettype none

module pf_scan (
    input  wire           clk,
    input  wire           rst,

    input  wire           pay_word,
    input  wire [15:0]    w_data,
    input  wire [1:0]     w_bytes,
    input  wire [9:0]     pay_index,
    input  wire [10:0]    pay_len,
    input  wire [15:0]    frame_no,

    input  wire           pw_valid,
    input  wire [11:0]    pw_addr,
    input  wire [13:0]    pw_data,
    output reg            pw_pending,

    output reg            hit0_valid,
    output reg  [5:0]     hit0_group,
    output reg  [10:0]    hit0_pos,
    output reg            hit1_valid,
    output reg  [5:0]     hit1_group,
    output reg  [10:0]    hit1_pos,
    output reg  [15:0]    hit_frame_no
);

    localparam [5:0] ALL_GROUPS = 6'd63;

    // window bytes
    reg  [15:0] prev_word;
    reg  [7:0]  older_byte;

    always @(posedge clk) begin
        if (pay_word) begin
            older_byte <= prev_word[15:8];
            prev_word  <= w_data;
        end
    end

    wire [10:0] pos0 = {pay_index, 1'b0};
    wire [10:0] pos1 = {pay_index, 1'b1};
    wire look0 = pay_word && (pay_index >= 10'd2) && (pos0 < pay_len);
    wire look1 = pay_word && (pay_index >= 10'd1) && (pos1 < pay_len) && (w_bytes == 2'd2);

    function [11:0] window_index;
        input [7:0] b0, b1, b2, b3;
        window_index = {b0, 4'd0} ^ {2'd0, b1, 2'd0} ^ {4'd0, b2} ^ {1'b0, b3[3:0], b3[7:4], 3'd0};
    endfunction

    wire [11:0] index0 = window_index(older_byte, prev_word[7:0], prev_word[15:8], w_data[7:0]);
    wire [11:0] index1 = window_index(prev_word[7:0], prev_word[15:8], w_data[7:0], w_data[15:8]);

    // table writes take port A only in a cycle without a lookup
    reg  [11:0] pw_addr_held;
    reg  [13:0] pw_data_held;
    wire        pw_write = pw_pending && !pay_word;

    always @(posedge clk) begin
        if (rst)
            pw_pending <= 1'b0;
        else if (pw_valid)
            pw_pending <= 1'b1;
        else if (pw_write)
            pw_pending <= 1'b0;
        if (pw_valid) begin
            pw_addr_held <= pw_addr;
            pw_data_held <= pw_data;
        end
    end

    wire [13:0] entry0;
    wire [13:0] entry1;

    pf_table table_ram (
        .clk     (clk),
        .a_write (pw_write),
        .a_addr  (pw_write ? pw_addr_held : index0),
        .a_wdata (pw_data_held),
        .a_rdata (entry0),
        .b_addr  (index1),
        .b_rdata (entry1)
    );

    // lookup pipeline
    reg         look0_q, look1_q, look0_r, look1_r;
    reg  [9:0]  index_q, index_r;
    reg  [15:0] frame_q, frame_r;
    reg  [13:0] entry0_r, entry1_r;

    always @(posedge clk) begin
        if (rst) begin
            look0_q <= 1'b0;
            look1_q <= 1'b0;
            look0_r <= 1'b0;
            look1_r <= 1'b0;
        end else begin
            look0_q <= look0;
            look1_q <= look1;
            look0_r <= look0_q;
            look1_r <= look1_q;
        end
        index_q  <= pay_index;
        frame_q  <= frame_no;
        index_r  <= index_q;
        frame_r  <= frame_q;
        entry0_r <= entry0;
        entry1_r <= entry1;
    end

    // entries per window, duplicates and group 63 folded
    wire       a0 = look0_r && entry0_r[6];
    wire       a1 = look0_r && entry0_r[13];
    wire [5:0] ga0 = entry0_r[5:0];
    wire [5:0] ga1 = entry0_r[12:7];
    wire       b0 = look1_r && entry1_r[6];
    wire       b1 = look1_r && entry1_r[13];
    wire [5:0] gb0 = entry1_r[5:0];
    wire [5:0] gb1 = entry1_r[12:7];

    wire a_one = a0 ^ a1;
    wire a_two = a0 && a1;
    wire b_one = b0 ^ b1;
    wire b_two = b0 && b1;
    wire [5:0] ga_single = a0 ? ga0 : ga1;
    wire [5:0] gb_single = b0 ? gb0 : gb1;

    // a pair on one window becomes group 63 when it does not fit the two slots
    wire a_fold = a_two && ((ga0 == ga1) || (ga0 == ALL_GROUPS) || (ga1 == ALL_GROUPS) || b0 || b1);
    wire b_fold = b_two && ((gb0 == gb1) || (gb0 == ALL_GROUPS) || (gb1 == ALL_GROUPS) || a0 || a1);
    wire [5:0] ga_fold = (ga0 == ga1) ? ga0 : ALL_GROUPS;
    wire [5:0] gb_fold = (gb0 == gb1) ? gb0 : ALL_GROUPS;

    always @(posedge clk) begin
        if (rst) begin
            hit0_valid <= 1'b0;
            hit1_valid <= 1'b0;
        end else begin
            hit0_valid <= a0 || a1 || (b_two && !b_fold);
            hit1_valid <= (a_two && !a_fold) || b0 || b1;
        end

        if (a_two && !a_fold) begin
            hit0_group <= ga0;
            hit1_group <= ga1;
            hit0_pos   <= {index_r, 1'b0};
            hit1_pos   <= {index_r, 1'b0};
        end else if (b_two && !b_fold) begin
            hit0_group <= gb0;
            hit1_group <= gb1;
            hit0_pos   <= {index_r, 1'b1};
            hit1_pos   <= {index_r, 1'b1};
        end else begin
            hit0_group <= a_one ? ga_single : ga_fold;
            hit1_group <= b_one ? gb_single : gb_fold;
            hit0_pos   <= {index_r, 1'b0};
            hit1_pos   <= {index_r, 1'b1};
        end
        hit_frame_no <= frame_r;
    end

endmodule

`default_nettype wire
