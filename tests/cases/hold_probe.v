// ---------------------------------------------------------------------------
// hold_probe.v : two register stages for the hold analysis check
// ---------------------------------------------------------------------------
module hold_probe (
    input         clk,
    input  [31:0] d,
    output [31:0] q
);

    reg [31:0] a;
    reg [31:0] b;

    always @(posedge clk) a <= d;
    always @(posedge clk) b <= a;

    assign q = b;

endmodule
