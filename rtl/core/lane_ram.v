// ---------------------------------------------------------------------------
// lane_ram.v : block RAM, read port A, read-write port B
// ---------------------------------------------------------------------------

module lane_ram #(
    parameter ADDR_BITS = 11,
    parameter DATA_BITS = 9
) (
    input  wire                 clk,

    input  wire                 a_en,
    input  wire [ADDR_BITS-1:0] a_addr,
    output reg  [DATA_BITS-1:0] a_q,

    input  wire                 b_en,
    input  wire                 b_we,
    input  wire [ADDR_BITS-1:0] b_addr,
    input  wire [DATA_BITS-1:0] b_wdata,
    output reg  [DATA_BITS-1:0] b_q
);

    // A read on one port of the word written on the other in the same cycle
    // returns undefined data, so no bypass is built.
    (* no_rw_check *)
    reg [DATA_BITS-1:0] mem [0:(1 << ADDR_BITS) - 1];

`ifndef SYNTHESIS
    // Contents start at zero, as an EBR does after configuration
    integer i;
    initial begin
        for (i = 0; i < (1 << ADDR_BITS); i = i + 1)
            mem[i] = {DATA_BITS{1'b0}};
        a_q = {DATA_BITS{1'b0}};
        b_q = {DATA_BITS{1'b0}};
    end
`endif

    always @(posedge clk) begin
        if (a_en)
            a_q <= mem[a_addr];
    end

    always @(posedge clk) begin
        if (b_en) begin
            if (b_we)
                mem[b_addr] <= b_wdata;
            b_q <= mem[b_addr];
        end
    end

endmodule
