// ---------------------------------------------------------------------------
// clock_tick.v : free-running divider watched by a clock monitor
// ---------------------------------------------------------------------------
module clock_tick (
    input  clk,
    output tick
);

    // No reset on purpose: the divider must keep running while its domain is
    // held in reset, or the monitor would report the clock as stopped.
    reg [4:0] count;

    initial count = 5'd0;

    always @(posedge clk) begin
        count <= count + 1'b1;
    end

    assign tick = count[4];

endmodule
