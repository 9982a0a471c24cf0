// ---------------------------------------------------------------------------
// tb_pf_hits.v : hit record writer and lane reads, file driven
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module tb_pf_hits;

    localparam MAX_CYCLES = 1 << 16;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4 clk = !clk;

    // Per cycle and port: 35 frame end, 34 hit0, 33:28 group, 27:17 position,
    // 16 hit1, 15:10 group, 9:0 unused, 10:0 of hit1 in the next word
    reg  [47:0] stim [0:4*MAX_CYCLES-1];
    integer     cycles;
    integer     out;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
        $readmemh("hits.hex", stim);
        out = $fopen("records.txt", "w");
    end

    reg  [3:0]  hit0_valid;
    reg  [23:0] hit0_group;
    reg  [43:0] hit0_pos;
    reg  [3:0]  hit1_valid;
    reg  [23:0] hit1_group;
    reg  [43:0] hit1_pos;
    reg  [63:0] hit_frame_no;
    reg  [3:0]  fe_valid;
    reg  [63:0] fe_frame_no;
    reg  [79:0] hq_addr;
    reg  [15:0] hq_port;
    wire [7:0]  hq_take;
    wire [35:0] hq_data;

    pf_hits #(.LANES (8)) dut (
        .clk          (clk),
        .rst          (rst),
        .hit0_valid   (hit0_valid),
        .hit0_group   (hit0_group),
        .hit0_pos     (hit0_pos),
        .hit1_valid   (hit1_valid),
        .hit1_group   (hit1_group),
        .hit1_pos     (hit1_pos),
        .hit_frame_no (hit_frame_no),
        .fe_valid     (fe_valid),
        .fe_frame_no  (fe_frame_no),
        .hq_addr      (hq_addr),
        .hq_port      (hq_port),
        .hq_take      (hq_take),
        .hq_data      (hq_data)
    );

    // Stimulus: one word a port and cycle, frame numbers counted here
    integer t, p, l, f, k;
    reg [47:0] w;
    reg [15:0] frames [0:3];
    reg [5:0]  frame6;
    reg        reading = 1'b0;

    initial begin
        hit0_valid = 0; hit1_valid = 0; fe_valid = 0;
        hq_addr = 0; hq_port = 0;
        for (p = 0; p < 4; p = p + 1) frames[p] = 0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        for (t = 0; t < cycles; t = t + 1) begin
            @(posedge clk);
            for (p = 0; p < 4; p = p + 1) begin
                w = stim[4*t + p];
                hit0_valid[p]         <= w[34];
                hit0_group[6*p +: 6]  <= w[33:28];
                hit0_pos[11*p +: 11]  <= w[27:17];
                hit1_valid[p]         <= w[16];
                hit1_group[6*p +: 6]  <= w[15:10];
                hit1_pos[11*p +: 11]  <= w[46:36];
                hit_frame_no[16*p +: 16] <= frames[p];
                fe_valid[p]           <= w[35];
                fe_frame_no[16*p +: 16]  <= frames[p];
                if (w[35])
                    frames[p] = frames[p] + 1;
            end
        end
        @(posedge clk);
        hit0_valid <= 0; hit1_valid <= 0; fe_valid <= 0;
        repeat (4) @(posedge clk);

        // Read back: lane l reads port l % 4, every frame of it, a pair a turn. The
        // address is changed right after the data, as a lane does.
        reading <= 1'b1;
        for (l = 0; l < 8; l = l + 1)
            hq_port[2*l +: 2] <= l % 4;
        for (f = 0; f < 64; f = f + 2) begin
            for (k = 0; k < 8; k = k + 1) begin
                for (l = 0; l < 8; l = l + 1) begin
                    frame6 = f + l / 4;
                    hq_addr[10*l +: 10] <= {1'b0, frame6, k[2:0]};
                end
                // two full turns, the second one brings data for the new address
                repeat (16) begin
                    @(posedge clk);
                end
            end
        end
        $fclose(out);
        $display("tb_pf_hits: done");
        $finish;
    end

    // Records as the lanes see them, with the address held through a whole turn
    reg [9:0] seen_addr [0:7];
    reg [1:0] seen_port [0:7];
    integer   age [0:7];
    integer   m;

    initial begin
        for (m = 0; m < 8; m = m + 1) begin
            seen_addr[m] = 10'd0;
            seen_port[m] = 2'd0;
            age[m] = 0;
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < 8; m = m + 1) begin
            if (hq_addr[10*m +: 10] != seen_addr[m] || hq_port[2*m +: 2] != seen_port[m]) begin
                seen_port[m] <= hq_port[2*m +: 2];
                seen_addr[m] <= hq_addr[10*m +: 10];
                age[m] <= 0;
            end else if (age[m] < 100)
                age[m] <= age[m] + 1;
            if (reading && hq_take[m] && age[m] >= 4 && hq_addr[10*m +: 10] == seen_addr[m] &&
                    hq_port[2*m +: 2] == seen_port[m])
                $fwrite(out, "%0d %0d %0d %h %h\n", m % 4, hq_addr[10*m + 3 +: 6],
                        hq_addr[10*m +: 3], hq_data[17:0], hq_data[35:18]);
        end
    end

endmodule

`default_nettype wire
