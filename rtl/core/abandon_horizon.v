// ---------------------------------------------------------------------------
// abandon_horizon.v : newest abandoned frame of each port
// ---------------------------------------------------------------------------

module abandon_horizon #(
    parameter KEEP = 16384
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        ab_valid,
    input  wire [1:0]  ab_port,
    input  wire [15:0] ab_frame_no,

    input  wire [3:0]  fe_valid,
    input  wire [63:0] fe_frame_no,

    output reg  [3:0]  ab_seen,
    output reg  [63:0] ab_last
);

    // A horizon is dropped when its port has ended KEEP more frames. No job
    // of an abandoned frame lives that long, and dropping it keeps the
    // 16-bit compare in the lanes from wrapping onto new frames.
    wire [15:0] keep = KEEP;

    integer p;
    always @(posedge clk) begin
        if (rst) begin
            ab_seen <= 4'd0;
            ab_last <= 64'd0;
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                if (ab_valid && ab_port == p[1:0]) begin
                    ab_seen[p]          <= 1'b1;
                    ab_last[16*p +: 16] <= ab_frame_no;
                end else if (fe_valid[p] && fe_frame_no[16*p +: 16] == ab_last[16*p +: 16] + keep)
                    ab_seen[p] <= 1'b0;
            end
        end
    end

endmodule
