// ---------------------------------------------------------------------------
// reset_sync.v : asynchronous assert, synchronous release
// ---------------------------------------------------------------------------
module reset_sync (
    input  clk,
    input  arst,
    output rst
);

    (* async_reg = "true" *) reg [1:0] stage;

    initial stage = 2'b11;

    always @(posedge clk or posedge arst) begin
        if (arst)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};
    end

    assign rst = stage[1];

endmodule
