// ---------------------------------------------------------------------------
// reset_control.v : clock monitors and per-domain reset sequencers
// ---------------------------------------------------------------------------
module reset_control (
    input        clk,
    input        rst,

    // clock ticks: rx0 to rx3, tx, core, host
    input  [6:0] ticks,
    input        pll_a_locked,
    input        pll_b_locked,
    input  [7:0] hold,

    // quiet acknowledges of the pair sides, raw from their domains
    input  [3:0] rx_quiet,
    input        tx_quiet,
    input        host_quiet,
    input  [3:0] core_rx_quiet,
    input        core_tx_quiet,
    input        core_host_quiet,
    input        core_hram_quiet,
    input        host_hram_quiet,
    input        hram_core_quiet,
    input        hram_host_quiet,

    // reset of each domain as seen by its own synchronizer
    input  [7:0] domain_in_reset_raw,

    // domains: 0 to 3 rx, 4 tx, 5 hram, 6 core, 7 host
    output [7:0] domain_reset,
    output [7:0] down,
    output [7:0] clear,
    output [7:0] up,
    output [6:0] running,
    output       pll_a_seen,
    output       pll_b_seen
);

    // ------------------------------------------------------------------
    // clock monitors
    // ------------------------------------------------------------------
    genvar i;
    generate
        for (i = 0; i < 7; i = i + 1) begin : monitor
            clock_monitor unit (
                .clk     (clk),
                .rst     (rst),
                .tick    (ticks[i]),
                .running (running[i])
            );
        end
    endgenerate

    wire [3:0] rx_stopped   = ~running[3:0];
    wire       tx_stopped   = ~running[4];
    wire       core_stopped = ~running[5];
    wire       host_stopped = ~running[6];

    // ------------------------------------------------------------------
    // synchronizers into the reference domain
    // ------------------------------------------------------------------
    wire [1:0]  locks;
    wire [15:0] acks;
    wire [7:0]  domain_in_reset;

    sync_level #(.WIDTH(2)) lock_sync (
        .clk (clk),
        .rst (rst),
        .d   ({pll_b_locked, pll_a_locked}),
        .q   (locks)
    );

    sync_level #(.WIDTH(16), .RESET_VALUE(16'hFFFF)) ack_sync (
        .clk (clk),
        .rst (rst),
        .d   ({hram_host_quiet, hram_core_quiet, host_hram_quiet, core_hram_quiet,
               core_host_quiet, core_tx_quiet, core_rx_quiet,
               host_quiet, tx_quiet, rx_quiet}),
        .q   (acks)
    );

    sync_level #(.WIDTH(8), .RESET_VALUE(8'hFF)) in_reset_sync (
        .clk (clk),
        .rst (rst),
        .d   (domain_in_reset_raw),
        .q   (domain_in_reset)
    );

    assign pll_a_seen = locks[0];
    assign pll_b_seen = locks[1];

    wire [3:0] ack_rx        = acks[3:0];
    wire       ack_tx        = acks[4];
    wire       ack_host      = acks[5];
    wire [3:0] ack_core_rx   = acks[9:6];
    wire       ack_core_tx   = acks[10];
    wire       ack_core_host = acks[11];
    wire       ack_core_hram = acks[12];
    wire       ack_host_hram = acks[13];
    wire       ack_hram_core = acks[14];
    wire       ack_hram_host = acks[15];

    // ------------------------------------------------------------------
    // requests and peer acknowledges
    // ------------------------------------------------------------------
    // A side whose clock is stopped cannot acknowledge. Its own sequencer
    // holds it in asynchronous reset, so the acknowledge is given for it.
    // The hram clock has no monitor and stops only with the lock of PLL A.
    wire [7:0] request;
    wire [7:0] peers_quiet;

    assign request[3:0] = rx_stopped | hold[3:0];
    assign request[4]   = !locks[0] || tx_stopped || hold[4];
    assign request[5]   = !locks[0] || hold[5];
    assign request[6]   = !locks[1] || core_stopped || hold[6];
    assign request[7]   = host_stopped || hold[7];

    assign peers_quiet[3:0] = ack_core_rx | {4{core_stopped}};
    assign peers_quiet[4]   = ack_core_tx || core_stopped;
    assign peers_quiet[5]   = (ack_core_hram || core_stopped) &&
                              (ack_host_hram || host_stopped);
    assign peers_quiet[6]   = (&(ack_rx | rx_stopped)) &&
                              (ack_tx || tx_stopped) &&
                              (ack_host || host_stopped) &&
                              (ack_hram_core || !locks[0]);
    assign peers_quiet[7]   = (ack_core_host || core_stopped) &&
                              (ack_hram_host || !locks[0]);

    generate
        for (i = 0; i < 8; i = i + 1) begin : sequencer
            domain_sequencer unit (
                .clk             (clk),
                .rst             (rst),
                .request         (request[i]),
                .peers_quiet     (peers_quiet[i]),
                .domain_in_reset (domain_in_reset[i]),
                .domain_reset    (domain_reset[i]),
                .down            (down[i]),
                .clear           (clear[i]),
                .up              (up[i])
            );
        end
    endgenerate

endmodule
