// ---------------------------------------------------------------------------
// reset_sync.v : asynchronous assert, synchronous release
// ---------------------------------------------------------------------------
module reset_sync #(
    parameter COPIES = 1
) (
    input               clk,
    input               arst,
    output [COPIES-1:0] rst
);

    (* async_reg = "true" *) reg [1:0] stage;

    initial stage = 2'b11;

    always @(posedge clk or posedge arst) begin
        if (arst)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};
    end

    // One copy per unit of the domain, all released on the same edge. Each
    // copy is its own kept flip-flop, or synthesis merges them back into
    // one that is routed across the device to every unit.
    genvar i;
    generate
        for (i = 0; i < COPIES; i = i + 1) begin : unit
            reg copy;

            initial copy = 1'b1;

            (* keep *)
            always @(posedge clk or posedge arst) begin
                if (arst)
                    copy <= 1'b1;
                else
                    copy <= stage[1];
            end

            assign rst[i] = copy;
        end
    endgenerate

endmodule
