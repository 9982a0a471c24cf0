// ---------------------------------------------------------------------------
// alert_fifo.v : record word FIFO, 512 x 33, first word fall-through
// ---------------------------------------------------------------------------
module alert_fifo (
    input  wire        clk,
    input  wire        rst,

    input  wire        put,
    input  wire [32:0] put_data,

    output reg  [32:0] out_data,
    output reg         out_valid,
    input  wire        out_ready
);

    (* no_rw_check *)
    reg [32:0] mem [0:511];

    reg  [8:0] wptr;
    reg  [8:0] rptr;
    reg  [9:0] stored;

    wire pop   = out_valid && out_ready;
    wire fetch = (stored != 10'd0) && (!out_valid || pop);

    always @(posedge clk) begin
        if (put)
            mem[wptr] <= put_data;
        if (fetch)
            out_data <= mem[rptr];
    end

    always @(posedge clk) begin
        if (rst) begin
            wptr      <= 9'd0;
            rptr      <= 9'd0;
            stored    <= 10'd0;
            out_valid <= 1'b0;
        end else begin
            if (put)
                wptr <= wptr + 9'd1;
            if (fetch)
                rptr <= rptr + 9'd1;
            stored <= stored + {9'd0, put} - {9'd0, fetch};
            if (fetch)
                out_valid <= 1'b1;
            else if (pop)
                out_valid <= 1'b0;
        end
    end

endmodule
