// ---------------------------------------------------------------------------
// gray_fifo.v : dual-clock FIFO with gray pointers and commit
// ---------------------------------------------------------------------------
module gray_fifo #(
    parameter WIDTH = 18,
    parameter ABITS = 10
) (
    input              write_clk,
    input              write_rst,
    input              write_flush,
    input              write_valid,
    input  [WIDTH-1:0] write_data,
    input              write_commit,
    input              write_abort,
    output             write_ready,

    input              read_clk,
    input              read_rst,
    input              read_flush,
    output reg         read_valid,
    output [WIDTH-1:0] read_data,
    input              read_ready
);

    localparam DEPTH = 1 << ABITS;

    function [ABITS:0] to_gray;
        input [ABITS:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    function [ABITS:0] from_gray;
        input [ABITS:0] value;
        integer i;
        begin
            from_gray[ABITS] = value[ABITS];
            for (i = ABITS - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // ------------------------------------------------------------------
    // write side
    // ------------------------------------------------------------------
    reg  [ABITS:0] write_ptr;
    reg  [ABITS:0] commit_ptr;
    reg  [ABITS:0] commit_gray;
    (* async_reg = "true" *) reg [ABITS:0] read_gray_s1;
    (* async_reg = "true" *) reg [ABITS:0] read_gray_s2;
    reg  [ABITS:0] read_gray;

    wire [ABITS:0] read_ptr_seen = from_gray(read_gray_s2);
    wire           full = (write_ptr[ABITS] != read_ptr_seen[ABITS]) &&
                          (write_ptr[ABITS-1:0] == read_ptr_seen[ABITS-1:0]);
    wire           write_fire = write_valid && !full && !write_flush && !write_abort;

    assign write_ready = !full && !write_flush;

    always @(posedge write_clk) begin
        if (write_fire)
            memory[write_ptr[ABITS-1:0]] <= write_data;
    end

    always @(posedge write_clk or posedge write_rst) begin
        if (write_rst) begin
            write_ptr    <= {(ABITS+1){1'b0}};
            commit_ptr   <= {(ABITS+1){1'b0}};
            commit_gray  <= {(ABITS+1){1'b0}};
            read_gray_s1 <= {(ABITS+1){1'b0}};
            read_gray_s2 <= {(ABITS+1){1'b0}};
        end else if (write_flush) begin
            write_ptr    <= {(ABITS+1){1'b0}};
            commit_ptr   <= {(ABITS+1){1'b0}};
            commit_gray  <= {(ABITS+1){1'b0}};
            read_gray_s1 <= {(ABITS+1){1'b0}};
            read_gray_s2 <= {(ABITS+1){1'b0}};
        end else begin
            read_gray_s1 <= read_gray;
            read_gray_s2 <= read_gray_s1;
            if (write_abort) begin
                write_ptr <= commit_ptr;
            end else if (write_fire) begin
                write_ptr <= write_ptr + 1'b1;
                if (write_commit)
                    commit_ptr <= write_ptr + 1'b1;
            end
            commit_gray <= to_gray(commit_ptr);
        end
    end

    // ------------------------------------------------------------------
    // read side, first word falls through into the RAM output register
    // ------------------------------------------------------------------
    reg  [ABITS:0] read_ptr;
    (* async_reg = "true" *) reg [ABITS:0] write_gray_s1;
    (* async_reg = "true" *) reg [ABITS:0] write_gray_s2;
    reg  [WIDTH-1:0] read_word;

    wire [ABITS:0] write_ptr_seen = from_gray(write_gray_s2);
    wire           empty = (read_ptr == write_ptr_seen);
    wire           fetch = !empty && (!read_valid || read_ready) && !read_flush;

    always @(posedge read_clk) begin
        if (fetch)
            read_word <= memory[read_ptr[ABITS-1:0]];
    end

    assign read_data = read_word;

    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            read_ptr      <= {(ABITS+1){1'b0}};
            read_gray     <= {(ABITS+1){1'b0}};
            write_gray_s1 <= {(ABITS+1){1'b0}};
            write_gray_s2 <= {(ABITS+1){1'b0}};
            read_valid    <= 1'b0;
        end else if (read_flush) begin
            read_ptr      <= {(ABITS+1){1'b0}};
            read_gray     <= {(ABITS+1){1'b0}};
            write_gray_s1 <= {(ABITS+1){1'b0}};
            write_gray_s2 <= {(ABITS+1){1'b0}};
            read_valid    <= 1'b0;
        end else begin
            write_gray_s1 <= commit_gray;
            write_gray_s2 <= write_gray_s1;
            if (fetch)
                read_ptr <= read_ptr + 1'b1;
            read_gray  <= to_gray(read_ptr);
            read_valid <= fetch || (read_valid && !read_ready);
        end
    end

endmodule
