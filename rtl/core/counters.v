// ---------------------------------------------------------------------------
// counters.v : 64 saturating event counters in distributed RAM
// ---------------------------------------------------------------------------
module counters #(
    parameter [63:0] USED = 64'h03FF_03FF_03FF_FFFF
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [63:0] inc,

    input  wire        read,
    input  wire [5:0]  read_index,
    output reg  [31:0] read_value
);

    // ------------------------------------------------------------------
    // Increments collect in 7-bit pending counts. A scan takes one slot
    // per cycle: the first step reads the slot's total and pending count
    // and clears the count, the second adds them and writes the total
    // back. A scan round takes 64 cycles plus one per host read, host
    // reads come at most every fourth cycle, and a counter gets at most
    // one increment per cycle, so a pending count stays below 127. A host
    // read passes the same two steps without clearing the count.
    // ------------------------------------------------------------------
    reg [31:0] total [0:63];
    reg [6:0]  pending [0:63];
    reg [5:0]  scan;
    reg        cleared;

    // first step
    wire [5:0] at    = read ? read_index : scan;
    wire       fresh = cleared || (at < scan);

    reg        b_valid;
    reg        b_host;
    reg [5:0]  b_at;
    reg [31:0] b_total;
    reg [6:0]  b_pend;

    // second step
    wire [32:0] sum   = {1'b0, b_total} + {26'd0, b_pend};
    wire [31:0] value = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

    // a host read of the slot that the second step writes takes its sum
    wire bypass = b_valid && !b_host && (b_at == at);

    always @(posedge clk) begin
        if (rst) begin
            b_valid <= 1'b0;
            b_host  <= 1'b0;
        end else begin
            b_valid <= 1'b1;
            b_host  <= read;
        end
        b_at    <= at;
        b_total <= bypass ? value : (fresh ? total[at] : 32'd0);
        b_pend  <= pending[at];
    end

    always @(posedge clk) begin
        if (b_valid && !b_host)
            total[b_at] <= value;
        if (b_valid && b_host)
            read_value <= value;
    end

    genvar g;
    generate
        for (g = 0; g < 64; g = g + 1) begin : slot
            if (USED[g]) begin : count
                always @(posedge clk) begin
                    if (rst)
                        pending[g] <= 7'd0;
                    else if (!read && scan == g)
                        pending[g] <= {6'd0, inc[g]};
                    else if (inc[g] && pending[g] != 7'h7F)
                        pending[g] <= pending[g] + 7'd1;
                end
            end else begin : none
                always @(posedge clk)
                    pending[g] <= 7'd0;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            scan    <= 6'd0;
            cleared <= 1'b0;
        end else if (!read) begin
            scan <= scan + 6'd1;
            if (scan == 6'd63)
                cleared <= 1'b1;
        end
    end

    // unused slots never count
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, inc & ~USED};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
