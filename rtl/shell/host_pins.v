// ---------------------------------------------------------------------------
// host_pins.v : synchronous FIFO bridge pin engine
// ---------------------------------------------------------------------------
module host_pins (
    input            clk,
    input            rst,

    input      [7:0] d_in,
    output     [7:0] d_out,
    output reg       d_drive,
    input            rxf_n,
    input            txe_n,
    output reg       rd_n,
    output reg       wr_n,
    output reg       oe_n,

    output           in_valid,
    output     [7:0] in_byte,
    input            in_ready,

    input            out_valid,
    input      [7:0] out_byte,
    output           out_ready
);

    localparam [2:0] IDLE  = 3'd0,
                     WRITE = 3'd1,
                     OPEN  = 3'd2,
                     READ  = 3'd3,
                     CLOSE = 3'd4,
                     DRIVE = 3'd5;

    reg  [2:0] state;
    reg  [5:0] burst;
    reg        read_turn;

    // ------------------------------------------------------------------
    // receive capture, a byte moves on an edge with RD# and RXF# low
    // ------------------------------------------------------------------
    reg  [7:0] d_sample;
    reg        rxf_sample;
    reg        txe_sample;
    reg        rd_sample;

    always @(posedge clk) begin
        d_sample   <= d_in;
        rxf_sample <= rxf_n;
        txe_sample <= txe_n;
        rd_sample  <= rd_n;
    end

    wire       captured = !rd_sample && !rxf_sample;

    // ------------------------------------------------------------------
    // receive queue, 16 bytes
    // ------------------------------------------------------------------
    reg  [7:0] queue [0:15];
    reg  [3:0] queue_head;
    reg  [3:0] queue_tail;
    reg  [4:0] queue_count;
    wire       queue_pop = in_valid && in_ready;

    always @(posedge clk) begin
        if (captured)
            queue[queue_tail] <= d_sample;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_head  <= 4'd0;
            queue_tail  <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            if (captured)
                queue_tail <= queue_tail + 1'b1;
            if (queue_pop)
                queue_head <= queue_head + 1'b1;
            queue_count <= queue_count + {4'd0, captured} - {4'd0, queue_pop};
        end
    end

    assign in_valid = (queue_count != 5'd0);
    assign in_byte  = queue[queue_head];

    // up to three bytes can be on their way into the queue
    wire room = (queue_count <= 5'd12);

    // ------------------------------------------------------------------
    // transmit holding, two bytes
    // ------------------------------------------------------------------
    reg  [7:0] hold0;
    reg  [7:0] hold1;
    reg        hold0_valid;
    reg        hold1_valid;

    // The chip takes the byte on an edge where WR# and TXE# are both low.
    // TXE# is used here straight from the pin because the next byte must be
    // chosen on that same edge.
    wire sent = !wr_n && !txe_n;
    wire push = out_valid && out_ready;

    assign out_ready = !hold1_valid;
    assign d_out     = hold0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hold0       <= 8'h00;
            hold1       <= 8'h00;
            hold0_valid <= 1'b0;
            hold1_valid <= 1'b0;
        end else begin
            if (!hold0_valid || sent) begin
                if (hold1_valid) begin
                    hold0       <= hold1;
                    hold0_valid <= 1'b1;
                    hold1_valid <= push;
                    hold1       <= out_byte;
                end else begin
                    hold0       <= out_byte;
                    hold0_valid <= push;
                end
            end else if (push) begin
                hold1       <= out_byte;
                hold1_valid <= 1'b1;
            end
        end
    end

    wire more = hold1_valid || push || (hold0_valid && !sent);

    // ------------------------------------------------------------------
    // bus direction
    // ------------------------------------------------------------------
    // Writes go first, except after a write burst that ended at 64 bytes
    // for a waiting read. A read burst that ends for a waiting write needs
    // no such turn.
    wire read_first = read_turn && !rxf_sample && room;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state     <= IDLE;
            burst     <= 6'd0;
            read_turn <= 1'b0;
            d_drive   <= 1'b0;
            rd_n      <= 1'b1;
            wr_n      <= 1'b1;
            oe_n      <= 1'b1;
        end else begin
            case (state)
                IDLE: begin
                    burst <= 6'd0;
                    if (hold0_valid && !txe_sample && !read_first) begin
                        state     <= DRIVE;
                        read_turn <= 1'b0;
                        d_drive   <= 1'b1;
                    end else if (!rxf_sample && room) begin
                        state     <= OPEN;
                        read_turn <= 1'b0;
                        oe_n      <= 1'b0;
                    end
                end

                WRITE: begin
                    if (sent)
                        burst <= burst + 1'b1;
                    if (!more || (!rxf_sample && room && burst == 6'd63)) begin
                        state     <= IDLE;
                        read_turn <= more;
                        d_drive   <= 1'b0;
                        wr_n      <= 1'b1;
                    end else begin
                        wr_n <= 1'b0;
                    end
                end

                // The data bus is driven one cycle before the first WR#, so the
                // output enable, which fans out to eight pads, has two periods
                // to reach them. The testbench asserts the order.
                DRIVE: begin
                    state <= WRITE;
                    wr_n  <= 1'b0;
                end

                OPEN: begin
                    state <= READ;
                    rd_n  <= !room;
                end

                READ: begin
                    if (captured)
                        burst <= burst + 1'b1;
                    if (rxf_sample || (hold0_valid && (burst == 6'd63 || !room))) begin
                        state <= CLOSE;
                        rd_n  <= 1'b1;
                        oe_n  <= 1'b1;
                    end else begin
                        rd_n <= !room;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
