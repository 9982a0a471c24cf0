// ---------------------------------------------------------------------------
// shell_registers.v : shell register block, host domain
// ---------------------------------------------------------------------------
module shell_registers #(
    parameter INLINE = 1
) (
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
                     ADDR_HOST_ERRORS = 8'h14;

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
                ADDR_IMAGE:       read_data = {31'd0, INLINE != 0};
                ADDR_STATUS:      read_data = status;
                ADDR_WDOG_TIME:   read_data = timeout;
                ADDR_HOST_ERRORS: read_data = {failed_count, bad_type_count};
                default:          read_data = in_counters ? counter[counter_index] : 32'h0;
            endcase
        end
    end

endmodule
