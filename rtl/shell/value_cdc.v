// ---------------------------------------------------------------------------
// value_cdc.v : multi-bit register copy by four-phase handshake
// ---------------------------------------------------------------------------
module value_cdc #(
    parameter WIDTH = 32,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input                  source_clk,
    input                  source_rst,
    input  [WIDTH-1:0]     source_value,
    input                  source_update,
    input                  dest_clk,
    input                  dest_rst,
    output reg [WIDTH-1:0] dest_value,
    output reg             dest_loaded,
    output reg             dest_updated
);

    reg             pending;
    reg             updated;
    reg             request;
    reg [WIDTH-1:0] shadow;
    reg             shadow_updated;
    reg             acknowledge;
    wire            acknowledge_sync;
    wire            request_sync;

    // source side, the shadow copy is held while the request is up
    always @(posedge source_clk or posedge source_rst) begin
        if (source_rst) begin
            pending <= 1'b1;
            updated <= 1'b0;
            request <= 1'b0;
        end else begin
            if (!request && !acknowledge_sync && pending) begin
                request <= 1'b1;
                pending <= 1'b0;
                updated <= 1'b0;
            end else if (request && acknowledge_sync) begin
                request <= 1'b0;
            end
            if (source_update) begin
                pending <= 1'b1;
                updated <= 1'b1;
            end
        end
    end

    // The shadow has no reset, so that a source reset in the middle of a
    // transfer cannot change it while the destination takes it.
    always @(posedge source_clk) begin
        if (!request && !acknowledge_sync && pending) begin
            shadow         <= source_value;
            shadow_updated <= updated;
        end
    end

    sync_level ack_sync (
        .clk (source_clk),
        .rst (source_rst),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // destination side
    sync_level req_sync (
        .clk (dest_clk),
        .rst (dest_rst),
        .d   (request),
        .q   (request_sync)
    );

    // dest_loaded marks every completed transfer, and dest_updated with it
    // one that carries a source update rather than the value sent after a
    // source reset
    always @(posedge dest_clk or posedge dest_rst) begin
        if (dest_rst) begin
            acknowledge  <= 1'b0;
            dest_value   <= RESET_VALUE;
            dest_loaded  <= 1'b0;
            dest_updated <= 1'b0;
        end else begin
            dest_loaded  <= request_sync && !acknowledge;
            dest_updated <= request_sync && !acknowledge && shadow_updated;
            if (request_sync && !acknowledge)
                dest_value <= shadow;
            acknowledge <= request_sync;
        end
    end

endmodule
