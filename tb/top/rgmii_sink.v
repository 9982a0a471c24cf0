// ---------------------------------------------------------------------------
// rgmii_sink.v : PHY transmit side, frame decoder and checker
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

// Testbench processes use blocking assignments and computed delays on purpose.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module rgmii_sink #(
    parameter PORT = 0
) (
    input  wire [63:0] origin_ps,
    input  wire        txc,
    input  wire [3:0]  txd,
    input  wire        tx_ctl,
    output reg         busy,
    output reg  [31:0] frames,
    output reg  [31:0] bad_frames,
    output reg  [31:0] errors
);

    // The PHY delays TXC by 2 ns, so data is taken 2 ns after each edge.
    localparam SAMPLE_PS = 2000;
    localparam MAX_BYTES = 16384;
    localparam MIN_GAP   = 11;

    reg [7:0] bytes [0:MAX_BYTES-1];

    integer      file;
    integer      count;
    integer      gap;
    integer      i;
    reg   [3:0]  low;
    reg          enable;
    reg   [63:0] start_ps;
    reg   [63:0] last_rise_ps;
    reg   [63:0] period_ps;
    reg          coding_error;
    reg          short_gap;
    reg          bad;
    reg   [31:0] crc;
    reg   [31:0] fcs;

    function [31:0] crc_byte;
        input [31:0] value;
        input [7:0]  data;
        integer      k;
        begin
            crc_byte = value ^ {24'd0, data};
            for (k = 0; k < 8; k = k + 1)
                crc_byte = crc_byte[0] ? (crc_byte >> 1) ^ 32'hedb88320 : crc_byte >> 1;
        end
    endfunction

    initial begin
        busy = 1'b0;
        frames = 0;
        bad_frames = 0;
        errors = 0;
        count = 0;
        gap = 1000;
        last_rise_ps = 0;
        coding_error = 1'b0;
        short_gap = 1'b0;
        case (PORT)
            0:       file = $fopen("egress0.txt", "w");
            1:       file = $fopen("egress1.txt", "w");
            2:       file = $fopen("egress2.txt", "w");
            default: file = $fopen("egress3.txt", "w");
        endcase
        $fwrite(file, "# dyer-ips egress 1\n");
        $fwrite(file, "# start_ps length status frame\n");
    end

    // clock period, only between running edges
    always @(posedge txc) begin
        period_ps = $time - last_rise_ps;
        if ($time > origin_ps && last_rise_ps != 0 && period_ps < 16000 &&
            (period_ps < 7900 || period_ps > 8100)) begin
            $display("%t rgmii_sink %0d: TXC period %0d ps", $time, PORT, period_ps);
            errors = errors + 1;
        end
        last_rise_ps = $time;
    end

    always @(posedge txc) begin
        #(SAMPLE_PS);
        low = txd;
        enable = tx_ctl;
    end

    always @(negedge txc) begin
        #(SAMPLE_PS);
        if ($time > origin_ps && (^{low, enable, txd, tx_ctl} === 1'bx)) begin
            $display("%t rgmii_sink %0d: unknown level on the transmit pins", $time, PORT);
            errors = errors + 1;
        end
        if (enable === 1'b1) begin
            if (!busy) begin
                busy = 1'b1;
                count = 0;
                start_ps = $time - origin_ps;
                coding_error = 1'b0;
                short_gap = gap < MIN_GAP;
            end
            if (tx_ctl !== 1'b1)
                coding_error = 1'b1;
            if (count < MAX_BYTES) begin
                bytes[count] = {txd, low};
                count = count + 1;
            end
        end else begin
            if (busy)
                finish_frame;
            if (tx_ctl === 1'b1)
                coding_error = 1'b1;
            if (gap < 1000)
                gap = gap + 1;
        end
    end

    task finish_frame;
        begin
            busy = 1'b0;
            gap = 0;
            bad = 1'b0;
            $fwrite(file, "%0d %0d ", start_ps, count - 12);
            if (count < 8 + 64) begin
                $fwrite(file, "runt");
                bad = 1'b1;
            end else begin
                for (i = 0; i < 7; i = i + 1)
                    if (bytes[i] != 8'h55)
                        bad = 1'b1;
                if (bytes[7] != 8'hd5)
                    bad = 1'b1;
                if (bad)
                    $fwrite(file, "preamble");
                crc = 32'hffffffff;
                for (i = 8; i < count - 4; i = i + 1)
                    crc = crc_byte(crc, bytes[i]);
                crc = ~crc;
                fcs = {bytes[count-1], bytes[count-2], bytes[count-3], bytes[count-4]};
                if (!bad && crc != fcs) begin
                    $fwrite(file, "fcs");
                    bad = 1'b1;
                end
                if (!bad && coding_error) begin
                    $fwrite(file, "tx_er");
                    bad = 1'b1;
                end
                if (!bad && short_gap) begin
                    $fwrite(file, "gap");
                    bad = 1'b1;
                end
                if (!bad)
                    $fwrite(file, "ok");
            end
            $fwrite(file, " ");
            for (i = 8; i < count - 4; i = i + 1)
                $fwrite(file, "%02x", bytes[i]);
            $fwrite(file, "\n");
            $fflush(file);
            frames = frames + 1;
            // A reset of the transmit side may cut a frame, so the comparison judges it.
            if (bad) begin
                $display("%t rgmii_sink %0d: bad frame %0d", $time, PORT, frames);
                bad_frames = bad_frames + 1;
            end
        end
    endtask

endmodule
