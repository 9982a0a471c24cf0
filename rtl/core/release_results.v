// ---------------------------------------------------------------------------
// release_results.v : lane job results merged to one per cycle
// ---------------------------------------------------------------------------
module release_results #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst,

    // one-cycle result pulses of the lanes
    input  wire [LANES-1:0]     res_valid,
    input  wire [LANES*2-1:0]   res_port,
    input  wire [LANES*16-1:0]  res_frame_no,
    input  wire [LANES-1:0]     res_drop,

    // to the release queues
    output reg  [3:0]           out_valid,
    input  wire [3:0]           out_ready,
    output reg  [15:0]          out_frame_no,
    output reg                  out_drop,

    output reg                  overflow
);

    localparam SEL_W = (LANES > 1) ? $clog2(LANES) : 1;

    // ------------------------------------------------------------------
    // Two results per lane. A job takes more than eight cycles from its
    // start to its result, and every lane is served within eight cycles
    // while the queues take results, so the second entry is only a margin.
    // ------------------------------------------------------------------
    reg [18:0]      first  [0:LANES-1];
    reg [18:0]      second [0:LANES-1];
    reg [LANES-1:0] has_first;
    reg [LANES-1:0] has_second;

    // ------------------------------------------------------------------
    // round-robin drain
    // ------------------------------------------------------------------
    reg  [SEL_W-1:0] last;
    reg  [SEL_W-1:0] pick;
    reg              found;
    reg  [SEL_W-1:0] index;
    integer          i;

    always @(*) begin
        pick  = last;
        found = 1'b0;
        for (i = 1; i <= LANES; i = i + 1) begin
            index = last + i[SEL_W-1:0];
            if (!found && has_first[index]) begin
                found = 1'b1;
                pick  = index;
            end
        end
    end

    wire [18:0] head  = first[pick];
    wire        taken = (out_valid & out_ready) != 4'd0;
    wire        load  = found && (out_valid == 4'd0 || taken);

    integer l;
    integer m;

    always @(posedge clk) begin
        if (rst) begin
            has_first  <= {LANES{1'b0}};
            has_second <= {LANES{1'b0}};
            last       <= {SEL_W{1'b1}};
            out_valid  <= 4'd0;
            overflow   <= 1'b0;
        end else begin
            overflow <= 1'b0;
            for (l = 0; l < LANES; l = l + 1) begin
                if (load && pick == l[SEL_W-1:0]) begin
                    has_first[l]  <= has_second[l] || res_valid[l];
                    has_second[l] <= has_second[l] && res_valid[l];
                end else if (res_valid[l]) begin
                    has_first[l]  <= 1'b1;
                    has_second[l] <= has_first[l];
                    if (has_second[l])
                        overflow <= 1'b1;
                end
            end
            if (load) begin
                last      <= pick;
                out_valid <= 4'd1 << head[18:17];
            end else if (taken) begin
                out_valid <= 4'd0;
            end
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < LANES; m = m + 1) begin
            if (load && pick == m[SEL_W-1:0]) begin
                first[m]  <= has_second[m] ? second[m]
                           : {res_port[2*m +: 2], res_frame_no[16*m +: 16], res_drop[m]};
                second[m] <= {res_port[2*m +: 2], res_frame_no[16*m +: 16], res_drop[m]};
            end else if (res_valid[m]) begin
                if (!has_first[m])
                    first[m] <= {res_port[2*m +: 2], res_frame_no[16*m +: 16], res_drop[m]};
                else if (!has_second[m])
                    second[m] <= {res_port[2*m +: 2], res_frame_no[16*m +: 16], res_drop[m]};
            end
        end
        if (load) begin
            out_frame_no <= head[16:1];
            out_drop     <= head[0];
        end
    end

endmodule
