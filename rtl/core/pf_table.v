// ---------------------------------------------------------------------------
// pf_table.v : prefilter table, 4,096 x 14 true dual port
// ---------------------------------------------------------------------------
`default_nettype none

module pf_table (
    input  wire           clk,

    input  wire           a_write,
    input  wire [11:0]    a_addr,
    input  wire [13:0]    a_wdata,
    output reg  [13:0]    a_rdata,

    input  wire [11:0]    b_addr,
    output reg  [13:0]    b_rdata
);

    // Collisions are declared undefined because pf_scan writes only in a
    // cycle without a lookup. Without the attribute the second read port is
    // mapped to a duplicate set of four block RAMs.
    (* no_rw_check *)
    reg [13:0] mem [0:4095];

    // block RAM powers up cleared, so an unloaded table reports nothing
    integer i;
    initial begin
        for (i = 0; i < 4096; i = i + 1)
            mem[i] = 14'd0;
    end

    always @(posedge clk) begin
        if (a_write)
            mem[a_addr] <= a_wdata;
        a_rdata <= mem[a_addr];
    end

    always @(posedge clk)
        b_rdata <= mem[b_addr];

endmodule

`default_nettype wire
