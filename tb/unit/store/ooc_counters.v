// ---------------------------------------------------------------------------
// ooc_counters.v : timing harness, counter block
// ---------------------------------------------------------------------------
module ooc_counters (
    input  wire        clk,
    input  wire        rst,
    input  wire [63:0] i_inc,
    input  wire        i_read,
    input  wire [5:0]  i_read_index,
    output reg  [31:0] o_read_value
);

    // registered inputs
    reg  [63:0] inc;
    reg         read;
    reg  [5:0]  read_index;

    always @(posedge clk) begin
        inc        <= i_inc;
        read       <= i_read;
        read_index <= i_read_index;
    end

    // counter block as variant_core has it
    wire [31:0] read_value;

    counters counter_block (
        .clk        (clk),
        .rst        (rst),
        .inc        (inc),
        .read       (read),
        .read_index (read_index),
        .read_value (read_value)
    );

    always @(posedge clk)
        o_read_value <= read_value;

endmodule
