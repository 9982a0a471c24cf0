// ---------------------------------------------------------------------------
// domain_sequencer.v : reset sequence of one clock domain
// ---------------------------------------------------------------------------
module domain_sequencer (
    input      clk,
    input      rst,
    input      request,
    input      peers_quiet,
    input      domain_in_reset,
    output reg domain_reset,
    output reg down,
    output reg clear,
    output     up
);

    localparam [2:0] RUN     = 3'd0,
                     NOTIFY  = 3'd1,
                     RESET   = 3'd2,
                     CLEAR   = 3'd3,
                     RELEASE = 3'd4;

    // A side reacts to down or clear within 8 reference cycles when its
    // clock runs at 25 MHz or more. Acknowledges are looked at only after
    // 16 cycles, so that none is left over from before the notice.
    localparam [3:0] SETTLE = 4'd15;

    reg [2:0] state;
    reg [3:0] timer;

    assign up = (state == RUN);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= CLEAR;
            timer        <= 4'd0;
            domain_reset <= 1'b1;
            down         <= 1'b1;
            clear        <= 1'b1;
        end else begin
            if (timer != SETTLE)
                timer <= timer + 1'b1;

            case (state)
                // peers stop transfers, pointers stay as they are
                RUN: begin
                    if (request) begin
                        state <= NOTIFY;
                        timer <= 4'd0;
                        down  <= 1'b1;
                    end
                end

                NOTIFY: begin
                    if (timer == SETTLE && peers_quiet) begin
                        state        <= RESET;
                        timer        <= 4'd0;
                        domain_reset <= 1'b1;
                    end
                end

                // own side cleared by the reset, then the peers clear theirs
                RESET: begin
                    if (timer == SETTLE && domain_in_reset) begin
                        state <= CLEAR;
                        timer <= 4'd0;
                        clear <= 1'b1;
                    end
                end

                CLEAR: begin
                    if (timer == SETTLE && peers_quiet && !request) begin
                        state        <= RELEASE;
                        domain_reset <= 1'b0;
                    end
                end

                default: begin
                    if (request) begin
                        state        <= CLEAR;
                        timer        <= 4'd0;
                        domain_reset <= 1'b1;
                    end else if (!domain_in_reset) begin
                        state <= RUN;
                        down  <= 1'b0;
                        clear <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
