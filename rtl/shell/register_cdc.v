// ---------------------------------------------------------------------------
// register_cdc.v : host register command to core register bus
// ---------------------------------------------------------------------------
module register_cdc (
    // host domain
    input             host_clk,
    input             host_rst,
    input             core_down,
    input             core_clear,
    output reg        host_quiet,
    input             start,
    input             write,
    input      [15:0] address,
    input      [31:0] write_data,
    output reg        done,
    output reg        failed,
    output reg [31:0] read_data,

    // core domain
    input             core_clk,
    input             core_rst,
    input             host_down,
    input             host_clear,
    output reg        core_quiet,
    output reg [15:0] reg_addr,
    output reg [31:0] reg_wdata,
    output reg        reg_write,
    output reg        reg_read,
    input      [31:0] reg_rdata,
    input             reg_ack
);

    // ------------------------------------------------------------------
    // host side, request toggle with held address and data
    // ------------------------------------------------------------------
    reg        request;
    reg        busy;
    reg        held_write;
    reg [15:0] held_address;
    reg [31:0] held_data;
    wire       core_gone;
    wire       core_cleared;
    wire       acknowledge_seen;

    reg        acknowledge;
    reg        timed_out;
    reg [31:0] reply_data;

    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) core_down_sync (
        .clk (host_clk),
        .rst (host_rst),
        .d   ({core_clear, core_down}),
        .q   ({core_cleared, core_gone})
    );

    (* async_reg = "true" *) reg [1:0] acknowledge_stage;

    always @(posedge host_clk or posedge host_rst) begin
        if (host_rst)
            acknowledge_stage <= 2'b00;
        else if (core_cleared)
            acknowledge_stage <= 2'b00;
        else
            acknowledge_stage <= {acknowledge_stage[0], acknowledge};
    end

    assign acknowledge_seen = acknowledge_stage[1];

    always @(posedge host_clk or posedge host_rst) begin
        if (host_rst) begin
            request      <= 1'b0;
            busy         <= 1'b0;
            held_write   <= 1'b0;
            held_address <= 16'h0000;
            held_data    <= 32'h0;
            done         <= 1'b0;
            failed       <= 1'b0;
            read_data    <= 32'h0;
            host_quiet   <= 1'b1;
        end else begin
            done         <= 1'b0;
            host_quiet   <= core_gone;
            if (core_cleared)
                request <= 1'b0;
            if (core_gone) begin
                // the core is in reset or about to be, so the access is refused
                busy <= 1'b0;
                if (start || busy) begin
                    done      <= 1'b1;
                    failed    <= 1'b1;
                    read_data <= 32'h0;
                end
            end else if (start) begin
                request      <= ~request;
                busy         <= 1'b1;
                held_write   <= write;
                held_address <= address;
                held_data    <= write_data;
            end else if (busy && acknowledge_seen == request) begin
                busy      <= 1'b0;
                done      <= 1'b1;
                failed    <= timed_out;
                read_data <= reply_data;
            end
        end
    end

    // ------------------------------------------------------------------
    // core side, one strobe per request
    // ------------------------------------------------------------------
    // reg_ack comes within 16 cycles, or after the table write throttle
    // of 90 cycles. An access still open after 1,024 cycles is ended.
    reg        active;
    reg  [9:0] timer;
    wire       host_gone;
    wire       host_cleared;
    wire       request_seen;

    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) host_down_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   ({host_clear, host_down}),
        .q   ({host_cleared, host_gone})
    );

    (* async_reg = "true" *) reg [1:0] request_stage;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            request_stage <= 2'b00;
        else if (host_cleared)
            request_stage <= 2'b00;
        else
            request_stage <= {request_stage[0], request};
    end

    assign request_seen = request_stage[1];

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            acknowledge  <= 1'b0;
            active       <= 1'b0;
            timer        <= 10'd0;
            timed_out    <= 1'b0;
            reply_data   <= 32'h0;
            reg_addr     <= 16'h0000;
            reg_wdata    <= 32'h0;
            reg_write    <= 1'b0;
            reg_read     <= 1'b0;
            core_quiet   <= 1'b1;
        end else begin
            reg_write    <= 1'b0;
            reg_read     <= 1'b0;
            core_quiet   <= host_gone && !active;
            if (active) begin
                timer <= timer + 1'b1;
                if (reg_ack || timer == 10'h3FF) begin
                    active      <= 1'b0;
                    acknowledge <= ~acknowledge;
                    timed_out   <= !reg_ack;
                    reply_data  <= reg_ack ? reg_rdata : 32'h0;
                end
            end else if (host_cleared) begin
                acknowledge <= 1'b0;
            end else if (!host_gone && request_seen != acknowledge) begin
                active    <= 1'b1;
                timer     <= 10'd0;
                reg_addr  <= held_address;
                reg_wdata <= held_data;
                reg_write <= held_write;
                reg_read  <= !held_write;
            end
        end
    end

endmodule
