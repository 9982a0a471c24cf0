// ---------------------------------------------------------------------------
// sync_level.v : two-stage level synchronizer
// ---------------------------------------------------------------------------
module sync_level #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input              clk,
    input              rst,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] stage1;
    (* async_reg = "true" *) reg [WIDTH-1:0] stage2;

    // keep: identical synchronizers of different units must stay apart,
    // or synthesis merges them into one flip-flop routed to every unit
    (* keep *)
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
