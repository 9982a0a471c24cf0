// ---------------------------------------------------------------------------
// ooc_capture.v : capture path without pins, for out-of-context timing
// ---------------------------------------------------------------------------
module ooc_capture (
    input         core_clk,
    input         core_rst,
    input         hram_clk,
    input         hram_rst,
    input         host_clk,
    input         host_rst,
    input  [5:0]  flags,
    input  [63:0] cap_data,
    input         cap_valid,
    input         cap_last,
    output        cap_ready,
    output [3:0]  events,
    output [3:0]  quiet,
    output        capture_valid,
    output [7:0]  capture_byte,
    output        capture_last,
    input         capture_ready,
    output        timed_out,
    output        frame_error,
    output        dropped,
    output [63:0] dropped_header,
    output        phy_cs_n,
    output        phy_reset_n,
    output        phy_ck_enable,
    output        phy_dq_drive,
    output [7:0]  phy_dq_rise,
    output [7:0]  phy_dq_fall,
    output        phy_rwds_drive,
    output        phy_rwds_rise,
    output        phy_rwds_fall,
    input  [7:0]  phy_dq_in_rise,
    input  [7:0]  phy_dq_in_fall,
    input         phy_rwds_in_rise,
    input         phy_rwds_in_fall
);

    wire        stop_capture;
    wire        stop_drain;
    wire        frame_valid;
    wire [63:0] frame_data;
    wire        frame_last;
    wire        frame_ready;
    wire        drain_valid;
    wire [15:0] drain_data;
    wire        drain_commit;
    wire        drain_ready;

    capture_port port (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .hram_down       (flags[0]),
        .hram_clear      (flags[1]),
        .core_quiet      (quiet[0]),
        .cap_data        (cap_data),
        .cap_valid       (cap_valid),
        .cap_last        (cap_last),
        .cap_ready       (cap_ready),
        .frame_taken     (events[0]),
        .frame_refused   (events[1]),
        .hram_clk        (hram_clk),
        .hram_rst        (hram_rst),
        .core_down       (flags[2]),
        .core_clear      (flags[3]),
        .host_down       (flags[4]),
        .host_clear      (flags[5]),
        .hram_core_quiet (quiet[1]),
        .hram_host_quiet (quiet[2]),
        .stop_capture    (stop_capture),
        .stop_drain      (stop_drain),
        .frame_valid     (frame_valid),
        .frame_data      (frame_data),
        .frame_last      (frame_last),
        .frame_ready     (frame_ready),
        .drain_valid     (drain_valid),
        .drain_data      (drain_data),
        .drain_commit    (drain_commit),
        .drain_ready     (drain_ready),
        .host_clk        (host_clk),
        .host_rst        (host_rst),
        .host_quiet      (quiet[3]),
        .capture_valid   (capture_valid),
        .capture_byte    (capture_byte),
        .capture_last    (capture_last),
        .capture_ready   (capture_ready),
        .message_sent    (events[2])
    );

    wire        cmd_valid;
    wire        cmd_write;
    wire [21:0] cmd_address;
    wire [7:0]  cmd_count;
    wire        cmd_ready;
    wire [15:0] write_data;
    wire        write_take;
    wire        read_valid;
    wire [15:0] read_data;
    wire        done;

    assign events[3] = done;

    capture_dma dma (
        .clk            (hram_clk),
        .rst            (hram_rst),
        .ring_log2      (5'd20),
        .cap_valid      (frame_valid),
        .cap_data       (frame_data),
        .cap_last       (frame_last),
        .cap_ready      (frame_ready),
        .stop_capture   (stop_capture),
        .drain_valid    (drain_valid),
        .drain_data     (drain_data),
        .drain_commit   (drain_commit),
        .drain_ready    (drain_ready),
        .stop_drain     (stop_drain),
        .cmd_valid      (cmd_valid),
        .cmd_write      (cmd_write),
        .cmd_address    (cmd_address),
        .cmd_count      (cmd_count),
        .cmd_ready      (cmd_ready),
        .write_data     (write_data),
        .write_take     (write_take),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .done           (done),
        .dropped        (dropped),
        .dropped_header (dropped_header),
        .frame_error    (frame_error)
    );

    hram_controller controller (
        .clk              (hram_clk),
        .rst              (hram_rst),
        .cmd_valid        (cmd_valid),
        .cmd_write        (cmd_write),
        .cmd_address      (cmd_address),
        .cmd_count        (cmd_count),
        .cmd_ready        (cmd_ready),
        .write_data       (write_data),
        .write_take       (write_take),
        .read_valid       (read_valid),
        .read_data        (read_data),
        .done             (done),
        .timed_out        (timed_out),
        .phy_cs_n         (phy_cs_n),
        .phy_reset_n      (phy_reset_n),
        .phy_ck_enable    (phy_ck_enable),
        .phy_dq_drive     (phy_dq_drive),
        .phy_dq_rise      (phy_dq_rise),
        .phy_dq_fall      (phy_dq_fall),
        .phy_rwds_drive   (phy_rwds_drive),
        .phy_rwds_rise    (phy_rwds_rise),
        .phy_rwds_fall    (phy_rwds_fall),
        .phy_dq_in_rise   (phy_dq_in_rise),
        .phy_dq_in_fall   (phy_dq_in_fall),
        .phy_rwds_in_rise (phy_rwds_in_rise),
        .phy_rwds_in_fall (phy_rwds_in_fall)
    );

endmodule
