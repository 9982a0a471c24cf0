// ---------------------------------------------------------------------------
// ooc_alert.v : timing harness, alert collector and record FIFO
// ---------------------------------------------------------------------------
module ooc_alert #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [LANES-1:0]     i_al_valid,
    input  wire [LANES*2-1:0]   i_al_port,
    input  wire [LANES*16-1:0]  i_al_frame_no,
    input  wire [LANES*9-1:0]   i_al_rule,
    input  wire [LANES*11-1:0]  i_al_pos,
    input  wire [LANES-1:0]     i_al_drop,
    input  wire [LANES*32-1:0]  i_al_ts,
    input  wire [3:0]           i_ev_valid,
    input  wire [75:0]          i_ev_data,
    input  wire [3:0]           i_look_late,
    input  wire                 i_ab_valid,
    input  wire [1:0]           i_ab_port,
    input  wire [15:0]          i_ab_frame_no,
    input  wire [3:0]           i_horizon_seen,
    input  wire [63:0]          i_horizon_last,
    input  wire                 i_up_ready,
    output reg  [127:0]         o_pins
);

    // =======================================================================
    // Registered inputs
    // =======================================================================
    reg  [LANES-1:0]     al_valid;
    reg  [LANES*2-1:0]   al_port;
    reg  [LANES*16-1:0]  al_frame_no;
    reg  [LANES*9-1:0]   al_rule;
    reg  [LANES*11-1:0]  al_pos;
    reg  [LANES-1:0]     al_drop;
    reg  [LANES*32-1:0]  al_ts;
    reg  [3:0]           ev_valid;
    reg  [75:0]          ev_data;
    reg  [3:0]           look_late;
    reg                  ab_valid;
    reg  [1:0]           ab_port;
    reg  [15:0]          ab_frame_no;
    reg  [3:0]           horizon_seen;
    reg  [63:0]          horizon_last;
    reg                  up_ready;

    always @(posedge clk) begin
        al_valid     <= i_al_valid;
        al_port      <= i_al_port;
        al_frame_no  <= i_al_frame_no;
        al_rule      <= i_al_rule;
        al_pos       <= i_al_pos;
        al_drop      <= i_al_drop;
        al_ts        <= i_al_ts;
        ev_valid     <= i_ev_valid;
        ev_data      <= i_ev_data;
        look_late    <= i_look_late;
        ab_valid     <= i_ab_valid;
        ab_port      <= i_ab_port;
        ab_frame_no  <= i_ab_frame_no;
        horizon_seen <= i_horizon_seen;
        horizon_last <= i_horizon_last;
        up_ready     <= i_up_ready;
    end

    // =======================================================================
    // Collector as variant_core has it
    // =======================================================================
    wire [LANES-1:0] al_ready;
    wire [3:0]       ev_ready;
    wire [15:0]      look_frame_no;
    wire [3:0]       mark_valid;
    wire [15:0]      mark_frame_no;
    wire [31:0]      up_data;
    wire             up_valid;
    wire             up_last;
    wire [3:0]       alert_inc;
    wire             lost_inc;

    alert_collector #(.INLINE (1), .LANES (LANES)) collector (
        .clk           (clk),
        .rst           (rst),
        .al_valid      (al_valid),
        .al_ready      (al_ready),
        .al_port       (al_port),
        .al_frame_no   (al_frame_no),
        .al_rule       (al_rule),
        .al_pos        (al_pos),
        .al_drop       (al_drop),
        .al_ts         (al_ts),
        .ev_valid      (ev_valid),
        .ev_ready      (ev_ready),
        .ev_data       (ev_data),
        .look_frame_no (look_frame_no),
        .look_late     (look_late),
        .mark_valid    (mark_valid),
        .mark_frame_no (mark_frame_no),
        .ab_valid      (ab_valid),
        .ab_port       (ab_port),
        .ab_frame_no   (ab_frame_no),
        .horizon_seen  (horizon_seen),
        .horizon_last  (horizon_last),
        .up_data       (up_data),
        .up_valid      (up_valid),
        .up_last       (up_last),
        .up_ready      (up_ready),
        .alert_inc     (alert_inc),
        .lost_inc      (lost_inc)
    );

    // =======================================================================
    // Registered outputs
    // =======================================================================
    always @(posedge clk)
        o_pins <= {al_ready, ev_ready, look_frame_no, mark_valid, mark_frame_no,
                   up_data, up_valid, up_last, alert_inc, lost_inc};

endmodule
