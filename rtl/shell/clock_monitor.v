// ---------------------------------------------------------------------------
// clock_monitor.v : stopped-clock detector in the reference domain
// ---------------------------------------------------------------------------
module clock_monitor (
    input      clk,
    input      rst,
    input      tick,
    output reg running
);

    // 128 reference cycles (5.12 us) without a tick edge means stopped,
    // 64 edges without such a gap mean running again
    localparam [6:0] GAP_LIMIT   = 7'd127;
    localparam [5:0] EDGE_RESUME = 6'd63;

    (* async_reg = "true" *) reg [2:0] stage;
    reg [6:0] gap;
    reg [5:0] edges;

    wire tick_edge = stage[2] ^ stage[1];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stage   <= 3'b000;
            gap     <= 7'd0;
            edges   <= 6'd0;
            running <= 1'b0;
        end else begin
            stage <= {stage[1:0], tick};
            if (tick_edge) begin
                gap <= 7'd0;
                if (!running) begin
                    edges <= edges + 1'b1;
                    if (edges == EDGE_RESUME)
                        running <= 1'b1;
                end
            end else if (gap == GAP_LIMIT) begin
                running <= 1'b0;
                edges   <= 6'd0;
            end else begin
                gap <= gap + 1'b1;
            end
        end
    end

endmodule
