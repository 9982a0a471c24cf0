// ---------------------------------------------------------------------------
// ooc_capture.v : timing harness, capture writer
// ---------------------------------------------------------------------------
module ooc_capture (
    input  wire         clk,
    input  wire         rst,
    input  wire [3:0]   i_emit_valid,
    input  wire [39:0]  i_emit_start,
    input  wire [43:0]  i_emit_len,
    input  wire [63:0]  i_emit_frame_no,
    input  wire [127:0] i_emit_ts,
    input  wire [3:0]   i_fs_we,
    input  wire [287:0] i_ra_data,
    input  wire [3:0]   i_ra_dv,
    input  wire         i_cap_ready,
    output reg  [127:0] o_pins
);

    // =======================================================================
    // Registered inputs
    // =======================================================================
    reg  [3:0]   emit_valid;
    reg  [39:0]  emit_start;
    reg  [43:0]  emit_len;
    reg  [63:0]  emit_frame_no;
    reg  [127:0] emit_ts;
    reg  [3:0]   fs_we;
    reg  [287:0] ra_data;
    reg  [3:0]   ra_dv;
    reg          cap_ready;

    always @(posedge clk) begin
        emit_valid    <= i_emit_valid;
        emit_start    <= i_emit_start;
        emit_len      <= i_emit_len;
        emit_frame_no <= i_emit_frame_no;
        emit_ts       <= i_emit_ts;
        fs_we         <= i_fs_we;
        ra_data       <= i_ra_data;
        ra_dv         <= i_ra_dv;
        cap_ready     <= i_cap_ready;
    end

    // =======================================================================
    // Capture writer as variant_core has it
    // =======================================================================
    wire [3:0]  emit_ready;
    wire [3:0]  emit_done;
    wire [3:0]  ra_req;
    wire [39:0] ra_addr;
    wire [63:0] cap_data;
    wire        cap_valid;
    wire        cap_last;

    // the grant of each frame store's port A
    wire [3:0]  ra_gnt = ra_req & ~fs_we;

    capture_writer capture (
        .clk           (clk),
        .rst           (rst),
        .emit_valid    (emit_valid),
        .emit_ready    (emit_ready),
        .emit_start    (emit_start),
        .emit_len      (emit_len),
        .emit_frame_no (emit_frame_no),
        .emit_ts       (emit_ts),
        .emit_done     (emit_done),
        .ra_req        (ra_req),
        .ra_addr       (ra_addr),
        .ra_gnt        (ra_gnt),
        .ra_data       (ra_data),
        .ra_dv         (ra_dv),
        .cap_data      (cap_data),
        .cap_valid     (cap_valid),
        .cap_last      (cap_last),
        .cap_ready     (cap_ready)
    );

    // =======================================================================
    // Registered outputs
    // =======================================================================
    always @(posedge clk)
        o_pins <= {emit_ready, emit_done, ra_gnt, ra_addr[9:0], cap_data, cap_valid, cap_last};

endmodule
