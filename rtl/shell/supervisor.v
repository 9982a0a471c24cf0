// ---------------------------------------------------------------------------
// supervisor.v : watchdog, relay drivers, LEDs and PHY reset
// ---------------------------------------------------------------------------
module supervisor #(
    parameter PHY_RESET_BITS = 18
) (
    input             inline_image,
    input             clk,
    input             rst,
    input             pll_a_locked,
    input             pll_b_locked,
    input             pll_a_seen,
    input             pll_b_seen,
    input             core_up,
    input      [1:0]  seg_fault,
    input             kick,
    input      [31:0] timeout,
    input             timeout_loaded,
    input             timeout_updated,
    output            watchdog_alive,
    output     [1:0]  relay_on,
    output     [1:0]  relay_a,
    output     [1:0]  relay_b,
    output     [3:0]  led,
    output            phy_rst_n
);

    // ------------------------------------------------------------------
    // watchdog
    // ------------------------------------------------------------------
    reg [31:0] count;
    reg        kicked;
    reg        expired;

    // A written timeout restarts the count as a kick does. The reset value
    // that a host reset sends restarts only a live watchdog, so that one not
    // kicked since a reference reset stays down.
    wire rearm = timeout_loaded && (timeout_updated || (kicked && !expired));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            count   <= 32'd0;
            kicked  <= 1'b0;
            expired <= 1'b0;
        end else if (kick || rearm) begin
            count   <= 32'd0;
            kicked  <= 1'b1;
            expired <= 1'b0;
        end else if (timeout != 32'd0) begin
            if (count >= timeout - 1'b1)
                expired <= 1'b1;
            else
                count <= count + 1'b1;
        end
    end

    // a timeout of zero turns the watchdog off
    assign watchdog_alive = (timeout == 32'd0) || (kicked && !expired);

    // ------------------------------------------------------------------
    // relay drivers
    // ------------------------------------------------------------------
    wire [1:0] fault;
    reg  [1:0] relay;

    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) fault_sync (
        .clk (clk),
        .rst (rst),
        .d   (seg_fault),
        .q   (fault)
    );

    always @(posedge clk or posedge rst) begin
        if (rst)
            relay <= 2'b00;
        else if (inline_image)
            relay <= {2{pll_a_seen && pll_b_seen && core_up && watchdog_alive}} & ~fault;
        else
            relay <= 2'b00;
    end

    // The raw lock outputs gate the drivers directly, so that a stopped
    // oscillator, which also freezes this domain, still drops the relays.
    wire locked = pll_a_locked && pll_b_locked;

    assign relay_on = relay;
    assign relay_a  = {2{relay[0] && locked}};
    assign relay_b  = {2{relay[1] && locked}};

    // ------------------------------------------------------------------
    // LEDs and PHY reset
    // ------------------------------------------------------------------
    reg [23:0] blink;
    reg [PHY_RESET_BITS:0] phy_timer;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            blink     <= 24'd0;
            phy_timer <= {(PHY_RESET_BITS+1){1'b0}};
        end else begin
            blink <= blink + 1'b1;
            if (!phy_timer[PHY_RESET_BITS])
                phy_timer <= phy_timer + 1'b1;
        end
    end

    assign led       = {relay_b[0], relay_a[0], pll_a_seen && pll_b_seen, blink[23]};
    assign phy_rst_n = phy_timer[PHY_RESET_BITS];

endmodule
