// ---------------------------------------------------------------------------
// word_crossing.v : small dual-clock FIFO held in registers
// ---------------------------------------------------------------------------
module word_crossing #(
    parameter WIDTH = 18,
    parameter ABITS = 3
) (
    input              write_clk,
    input              write_rst,
    input              write_flush,
    input              write_valid,
    input  [WIDTH-1:0] write_data,
    output             write_ready,

    input              read_clk,
    input              read_rst,
    input              read_flush,
    output             read_valid,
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

    // The words stay in write-domain registers and the read side selects
    // one of them. No RAM sits between the domains, so the read side
    // needs no route back to wherever the write side is placed.
    (* ram_style = "registers" *) reg [WIDTH-1:0] entry [0:DEPTH-1];

    // ------------------------------------------------------------------
    // write side
    // ------------------------------------------------------------------
    reg  [ABITS:0] write_ptr;
    reg  [ABITS:0] write_gray;
    reg  [ABITS:0] read_gray;
    (* async_reg = "true" *) reg [ABITS:0] read_gray_s1;
    (* async_reg = "true" *) reg [ABITS:0] read_gray_s2;

    wire [ABITS:0] read_seen  = from_gray(read_gray_s2);
    wire [ABITS:0] used       = write_ptr - read_seen;
    wire           write_fire = write_valid && write_ready;

    assign write_ready = (used != DEPTH) && !write_flush;

    always @(posedge write_clk) begin
        if (write_fire)
            entry[write_ptr[ABITS-1:0]] <= write_data;
    end

    // write_gray follows write_ptr a cycle later, so a word has settled in
    // its register for a cycle before the read side can see it
    always @(posedge write_clk or posedge write_rst) begin
        if (write_rst) begin
            write_ptr    <= {(ABITS+1){1'b0}};
            write_gray   <= {(ABITS+1){1'b0}};
            read_gray_s1 <= {(ABITS+1){1'b0}};
            read_gray_s2 <= {(ABITS+1){1'b0}};
        end else if (write_flush) begin
            write_ptr    <= {(ABITS+1){1'b0}};
            write_gray   <= {(ABITS+1){1'b0}};
            read_gray_s1 <= {(ABITS+1){1'b0}};
            read_gray_s2 <= {(ABITS+1){1'b0}};
        end else begin
            if (write_fire)
                write_ptr <= write_ptr + 1'b1;
            write_gray   <= to_gray(write_ptr);
            read_gray_s1 <= read_gray;
            read_gray_s2 <= read_gray_s1;
        end
    end

    // ------------------------------------------------------------------
    // read side
    // ------------------------------------------------------------------
    reg  [ABITS:0] read_ptr;
    (* async_reg = "true" *) reg [ABITS:0] write_gray_s1;
    (* async_reg = "true" *) reg [ABITS:0] write_gray_s2;

    wire [ABITS:0] write_seen = from_gray(write_gray_s2);
    wire           pop        = read_valid && read_ready;

    assign read_valid = (read_ptr != write_seen);
    assign read_data  = entry[read_ptr[ABITS-1:0]];

    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            read_ptr      <= {(ABITS+1){1'b0}};
            read_gray     <= {(ABITS+1){1'b0}};
            write_gray_s1 <= {(ABITS+1){1'b0}};
            write_gray_s2 <= {(ABITS+1){1'b0}};
        end else if (read_flush) begin
            read_ptr      <= {(ABITS+1){1'b0}};
            read_gray     <= {(ABITS+1){1'b0}};
            write_gray_s1 <= {(ABITS+1){1'b0}};
            write_gray_s2 <= {(ABITS+1){1'b0}};
        end else begin
            if (pop)
                read_ptr <= read_ptr + 1'b1;
            read_gray     <= to_gray(read_ptr);
            write_gray_s1 <= write_gray;
            write_gray_s2 <= write_gray_s1;
        end
    end

endmodule
