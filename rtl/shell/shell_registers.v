// ---------------------------------------------------------------------------
// shell_registers.v : shell register block, host domain
// ---------------------------------------------------------------------------
module shell_registers (
    input             inline_image,
    input             clk,
    input             rst,
    input      [15:0] address,
    input      [31:0] write_data,
    input             write,
    output reg [31:0] read_data,

    input      [31:0] status,
    input      [15:0] port_events,
    input             bad_type,
    input             failed,
    input      [5:0]  capture_events,

    output            kick,
    output reg [31:0] timeout,
    output            timeout_update
);

    localparam [31:0] ID_VALUE        = 32'h44595231;
    localparam [31:0] TIMEOUT_DEFAULT = 32'd25000000;

    localparam [7:0] ADDR_ID          = 8'h00,
                     ADDR_IMAGE       = 8'h04,
                     ADDR_STATUS      = 8'h08,
                     ADDR_WDOG_KICK   = 8'h0C,
                     ADDR_WDOG_TIME   = 8'h10,
                     ADDR_HOST_ERRORS = 8'h14,
                     ADDR_CAP_FRAMES  = 8'h60,
                     ADDR_CAP_DROPPED = 8'h64,
                     ADDR_CAP_SENT    = 8'h68,
                     ADDR_CAP_FAULTS  = 8'h6C;

    wire [7:0] offset = address[7:0];

    assign kick           = write && (offset == ADDR_WDOG_KICK);
    assign timeout_update = write && (offset == ADDR_WDOG_TIME);

    always @(posedge clk or posedge rst) begin
        if (rst)
            timeout <= TIMEOUT_DEFAULT;
        else if (timeout_update)
            timeout <= write_data;
    end

    // ------------------------------------------------------------------
    // error and MAC counters, saturating
    // ------------------------------------------------------------------
    reg [15:0] bad_type_count;
    reg [15:0] failed_count;
    reg [31:0] counter [0:15];
    integer i;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bad_type_count <= 16'd0;
            failed_count   <= 16'd0;
            for (i = 0; i < 16; i = i + 1)
                counter[i] <= 32'd0;
        end else begin
            if (bad_type && bad_type_count != 16'hFFFF)
                bad_type_count <= bad_type_count + 1'b1;
            if (failed && failed_count != 16'hFFFF)
                failed_count <= failed_count + 1'b1;
            for (i = 0; i < 16; i = i + 1)
                if (port_events[i] && counter[i] != 32'hFFFFFFFF)
                    counter[i] <= counter[i] + 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // capture counters, saturating
    // ------------------------------------------------------------------
    // A refusal in the core and a ring drop can arrive in one cycle.
    reg  [31:0] cap_frames;
    reg  [31:0] cap_dropped;
    reg  [31:0] cap_sent;
    wire [1:0]  drops_now = {1'b0, capture_events[1]} + {1'b0, capture_events[2]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cap_frames  <= 32'd0;
            cap_dropped <= 32'd0;
            cap_sent    <= 32'd0;
        end else begin
            if (capture_events[0] && cap_frames != 32'hFFFFFFFF)
                cap_frames <= cap_frames + 1'b1;
            if (cap_dropped < 32'hFFFFFFFE)
                cap_dropped <= cap_dropped + {30'd0, drops_now};
            else if (drops_now != 2'd0)
                cap_dropped <= 32'hFFFFFFFF;
            if (capture_events[3] && cap_sent != 32'hFFFFFFFF)
                cap_sent <= cap_sent + 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // read
    // ------------------------------------------------------------------
    // port p counters at 0x20 + 0x10 p: overflow, runt, oversize, bad FCS
    wire in_counters = (offset >= 8'h20) && (offset < 8'h60) && (offset[1:0] == 2'b00);
    wire [3:0] counter_index = {offset[5:4] - 2'd2, offset[3:2]};

    always @(*) begin
        read_data = 32'h0;
        if (address[15:8] == 8'h00) begin
            case (offset)
                ADDR_ID:          read_data = ID_VALUE;
                ADDR_IMAGE:       read_data = {31'd0, inline_image};
                ADDR_STATUS:      read_data = status;
                ADDR_WDOG_TIME:   read_data = timeout;
                ADDR_HOST_ERRORS: read_data = {failed_count, bad_type_count};
                ADDR_CAP_FRAMES:  read_data = cap_frames;
                ADDR_CAP_DROPPED: read_data = cap_dropped;
                ADDR_CAP_SENT:    read_data = cap_sent;
                ADDR_CAP_FAULTS:  read_data = {30'd0, capture_events[5:4]};
                default:          read_data = in_counters ? counter[counter_index] : 32'h0;
            endcase
        end
    end

endmodule
