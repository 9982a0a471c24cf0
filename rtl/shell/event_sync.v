// ---------------------------------------------------------------------------
// event_sync.v : single-cycle event across clock domains
// ---------------------------------------------------------------------------
module event_sync (
    input  source_clk,
    input  source_event,
    input  dest_clk,
    input  dest_rst,
    output dest_event
);

    // Neither side is reset: a reset of the source must not flip the toggle,
    // and the destination keeps tracking it through its own reset so that no
    // stale edge is reported when the reset ends.
    reg toggle;
    (* async_reg = "true" *) reg [2:0] stage;

    initial begin
        toggle = 1'b0;
        stage  = 3'b000;
    end

    always @(posedge source_clk) begin
        if (source_event)
            toggle <= ~toggle;
    end

    always @(posedge dest_clk) begin
        stage <= {stage[1:0], toggle};
    end

    assign dest_event = (stage[2] ^ stage[1]) & ~dest_rst;

endmodule
