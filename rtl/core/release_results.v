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

    // ports with a result held here, registered
    output reg  [3:0]           held,

    output reg                  overflow
);

    // ------------------------------------------------------------------
    // Two results per lane. A job takes at least eight cycles from its
    // start to its result, and every lane is served within nine cycles
    // while the queues take results, so two entries are enough.
    // ------------------------------------------------------------------
    reg [18:0]      first  [0:LANES-1];
    reg [18:0]      second [0:LANES-1];
    reg [LANES-1:0] has_first;
    reg [LANES-1:0] has_second;

    // ------------------------------------------------------------------
    // output register and a spare behind it, so that a result is drained
    // whenever the spare is empty, whatever the queues take in that cycle
    // ------------------------------------------------------------------
    reg              spare_valid;
    reg  [18:0]      spare;
    reg              chosen_valid;
    reg  [LANES-1:0] chosen;
    reg  [LANES-1:0] above;

    wire taken    = (out_valid & out_ready) != 4'd0;
    wire out_free = (out_valid == 4'd0) || taken;
    wire load     = chosen_valid && !spare_valid;

    // ------------------------------------------------------------------
    // Round-robin drain. The lane is chosen a cycle ahead, one-hot, from
    // the lanes after the last one chosen or else from all, and the lane
    // chosen last is left out, because it may give up its only result.
    // ------------------------------------------------------------------
    wire             choose = !chosen_valid || load;
    wire [LANES-1:0] drain  = load ? chosen : {LANES{1'b0}};
    wire [LANES-1:0] ready  = has_first & ~chosen;
    wire [LANES-1:0] upper  = ready & above;
    wire [LANES-1:0] pool   = (upper != {LANES{1'b0}}) ? upper : ready;

    // lanes below the lowest one of the pool are clear in prefix
    reg  [LANES-1:0] prefix;
    integer          k;

    always @(*) begin
        prefix[0] = 1'b0;
        for (k = 1; k < LANES; k = k + 1)
            prefix[k] = prefix[k-1] | pool[k-1];
    end

    wire [LANES-1:0] pick = pool & ~prefix;

    reg  [18:0] head;
    integer     i;

    always @(*) begin
        head = 19'd0;
        for (i = 0; i < LANES; i = i + 1)
            head = head | (first[i] & {19{chosen[i]}});
    end

    integer l;
    integer m;

    always @(posedge clk) begin
        if (rst) begin
            has_first    <= {LANES{1'b0}};
            has_second   <= {LANES{1'b0}};
            chosen_valid <= 1'b0;
            chosen       <= {LANES{1'b0}};
            above        <= {LANES{1'b0}};
            out_valid    <= 4'd0;
            spare_valid  <= 1'b0;
            overflow     <= 1'b0;
        end else begin
            overflow <= 1'b0;
            for (l = 0; l < LANES; l = l + 1) begin
                if (drain[l]) begin
                    has_first[l]  <= has_second[l] || res_valid[l];
                    has_second[l] <= has_second[l] && res_valid[l];
                end else if (res_valid[l]) begin
                    has_first[l]  <= 1'b1;
                    has_second[l] <= has_first[l];
                    if (has_second[l])
                        overflow <= 1'b1;
                end
            end

            if (choose) begin
                chosen_valid <= (ready != {LANES{1'b0}});
                chosen       <= pick;
                if (ready != {LANES{1'b0}})
                    above <= prefix;
            end

            if (out_free) begin
                if (spare_valid)
                    out_valid <= 4'd1 << spare[18:17];
                else if (load)
                    out_valid <= 4'd1 << head[18:17];
                else
                    out_valid <= 4'd0;
                spare_valid <= 1'b0;
            end else if (load) begin
                spare_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < LANES; m = m + 1) begin
            if (drain[m]) begin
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
        if (out_free) begin
            out_frame_no <= spare_valid ? spare[16:1] : head[16:1];
            out_drop     <= spare_valid ? spare[0] : head[0];
        end
        if (load)
            spare <= head;
    end

    // A result shows in held from the second cycle after its pulse until
    // the cycle after its queue took it
    reg [3:0] held_now;
    integer   h;

    always @(*) begin
        held_now = out_valid;
        if (spare_valid)
            held_now = held_now | (4'd1 << spare[18:17]);
        for (h = 0; h < LANES; h = h + 1) begin
            if (has_first[h])
                held_now = held_now | (4'd1 << first[h][18:17]);
            if (has_second[h])
                held_now = held_now | (4'd1 << second[h][18:17]);
        end
    end

    always @(posedge clk)
        held <= rst ? 4'd0 : held_now;

endmodule
