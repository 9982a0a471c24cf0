// ---------------------------------------------------------------------------
// rgmii_source.v : PHY receive side with drifting clock
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

// Testbench processes use blocking assignments and computed delays on purpose.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module rgmii_source #(
    parameter PORT = 0
) (
    input  wire [63:0] origin_ps,
    output reg         rxc,
    output reg  [3:0]  rxd,
    output reg         rx_ctl,
    output reg         done,
    output reg  [31:0] errors
);

    // Times are kept in attoseconds so that a ppb offset is exact.
    localparam [63:0] QUARTER_AS = 64'd2000000000;
    localparam [63:0] BYTE_PS    = 64'd8000;
    localparam        MAX_BYTES  = 16384;

    reg [7:0] frame   [0:MAX_BYTES-1];
    reg [7:0] sending [0:MAX_BYTES-1];

    // clock settings
    reg signed [63:0] ppb;
    reg signed [63:0] drift;
    reg signed [63:0] limit;
    integer phase_ps;
    reg  [63:0] min_gap;

    // event lookahead
    integer      file;
    integer      log_file;
    integer      scanned;
    integer      kind;
    reg   [63:0] event_ps;
    integer      length;
    reg   [63:0] stop_ps;
    // header line, read and dropped
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [255*8-1:0] line;
    /* verilator lint_on UNUSEDSIGNAL */

    // byte engine
    reg  [63:0] edge_as;
    reg  [63:0] quarter;
    reg  [63:0] byte_index;
    reg  [63:0] start_index;
    reg  [63:0] end_index;
    reg  [63:0] start_ps;
    reg  [63:0] sent_ps;
    reg         counting;
    reg  [63:0] next_drift_ps;
    integer     frame_no;
    integer     position;
    integer     total;
    reg         active;
    reg         valid;
    reg  [7:0]  data;
    integer     i;
    reg  [7:0]  token;

    task wait_until_as;
        input [63:0] when_as;
        reg   [63:0] when_ps;
        begin
            when_ps = when_as / 1000000;
            if (when_ps > $time)
                #(when_ps - $time);
        end
    endtask

    // Reads the next event into the lookahead; kind 0 means none left.
    task read_event;
        begin
            kind = 0;
            scanned = $fscanf(file, "%d", kind);
            if (scanned != 1)
                kind = 0;
            else if (kind == 1) begin
                scanned = $fscanf(file, "%d %d", event_ps, length);
                if (scanned != 2 || length < 0 || length > MAX_BYTES - 8) begin
                    $display("rgmii_source %0d: bad frame event", PORT);
                    errors = errors + 1;
                    kind = 0;
                end else begin
                    for (i = 0; i < 7; i = i + 1)
                        frame[i] = 8'h55;
                    frame[7] = 8'hd5;
                    for (i = 0; i < length; i = i + 1) begin
                        scanned = $fscanf(file, "%h", token);
                        if (scanned != 1) begin
                            $display("rgmii_source %0d: short frame data", PORT);
                            errors = errors + 1;
                        end
                        frame[8 + i] = token;
                    end
                end
            end else if (kind == 2) begin
                scanned = $fscanf(file, "%d %d", event_ps, stop_ps);
                if (scanned != 2) begin
                    $display("rgmii_source %0d: bad stop event", PORT);
                    errors = errors + 1;
                    kind = 0;
                end
            end else begin
                $display("rgmii_source %0d: unknown event kind %0d", PORT, kind);
                errors = errors + 1;
                kind = 0;
            end
        end
    endtask

    // Drift bounces between -limit and +limit ppb.
    task update_drift;
        begin
            while ($time >= next_drift_ps) begin
                next_drift_ps = next_drift_ps + 1000000;
                ppb = ppb + drift;
                if (ppb > limit) begin
                    ppb = limit;
                    drift = -drift;
                end
                if (ppb < -limit) begin
                    ppb = -limit;
                    drift = -drift;
                end
                quarter = QUARTER_AS - 2 * ppb;
            end
        end
    endtask

    initial begin
        rxc    = 1'b0;
        rxd    = 4'h0;
        rx_ctl = 1'b0;
        done   = 1'b0;
        errors = 0;

        ppb = 0;
        drift = 0;
        limit = 100000;
        phase_ps = 1000 * PORT;
        min_gap = 12;
        case (PORT)
            0: begin
                scanned = $value$plusargs("rx0_ppb=%d", ppb);
                scanned = $value$plusargs("rx0_drift=%d", drift);
                scanned = $value$plusargs("rx0_phase=%d", phase_ps);
            end
            1: begin
                scanned = $value$plusargs("rx1_ppb=%d", ppb);
                scanned = $value$plusargs("rx1_drift=%d", drift);
                scanned = $value$plusargs("rx1_phase=%d", phase_ps);
            end
            2: begin
                scanned = $value$plusargs("rx2_ppb=%d", ppb);
                scanned = $value$plusargs("rx2_drift=%d", drift);
                scanned = $value$plusargs("rx2_phase=%d", phase_ps);
            end
            default: begin
                scanned = $value$plusargs("rx3_ppb=%d", ppb);
                scanned = $value$plusargs("rx3_drift=%d", drift);
                scanned = $value$plusargs("rx3_phase=%d", phase_ps);
            end
        endcase
        scanned = $value$plusargs("ppb_limit=%d", limit);
        scanned = $value$plusargs("min_gap=%d", min_gap);
        quarter = QUARTER_AS - 2 * ppb;
        next_drift_ps = 1000000;

        case (PORT)
            0:       file = $fopen("port0.ev", "r");
            1:       file = $fopen("port1.ev", "r");
            2:       file = $fopen("port2.ev", "r");
            default: file = $fopen("port3.ev", "r");
        endcase
        case (PORT)
            0:       log_file = $fopen("ingress0.txt", "w");
            1:       log_file = $fopen("ingress1.txt", "w");
            2:       log_file = $fopen("ingress2.txt", "w");
            default: log_file = $fopen("ingress3.txt", "w");
        endcase
        $fwrite(log_file, "# dyer-ips ingress 1\n");
        $fwrite(log_file, "# frame scheduled_ps start_ps end_ps status\n");
        if (file == 0) begin
            $display("rgmii_source %0d: no event file", PORT);
            errors = errors + 1;
            kind = 0;
        end else begin
            scanned = $fgets(line, file);
            read_event;
        end

        active = 1'b0;
        counting = 1'b0;
        frame_no = 0;
        byte_index = 0;
        end_index = 0;
        edge_as = 64'd1000000 * phase_ps;
        wait_until_as(edge_as);

        forever begin
            update_drift;
            if (!counting && $time >= origin_ps) begin
                counting = 1'b1;
                byte_index = 0;
            end

            // clock stop, cutting any frame in flight
            if (kind == 2 && counting && $time >= origin_ps + event_ps) begin
                if (active) begin
                    $fwrite(log_file, "%0d %0d %0d %0d stopped\n", frame_no, start_ps,
                            sent_ps, $time - origin_ps);
                    frame_no = frame_no + 1;
                    active = 1'b0;
                end
                #(stop_ps);
                edge_as = 64'd1000000 * $time;
                byte_index = ($time - origin_ps + BYTE_PS - 1) / BYTE_PS;
                end_index = byte_index;
                read_event;
            end

            // Frame times count bytes of the sender's own clock, so a fast sender is fast.
            if (!active && kind == 1 && counting) begin
                start_index = (event_ps + BYTE_PS - 1) / BYTE_PS;
                if (frame_no != 0 && start_index < end_index + min_gap)
                    start_index = end_index + min_gap;
                if (byte_index >= start_index) begin
                    for (i = 0; i < length + 8; i = i + 1)
                        sending[i] = frame[i];
                    active = 1'b1;
                    position = 0;
                    total = length + 8;
                    start_ps = event_ps;
                    sent_ps = $time - origin_ps;
                    read_event;
                end
            end

            if (active) begin
                data = sending[position];
                valid = 1'b1;
                position = position + 1;
            end else begin
                data = 8'h00;
                valid = 1'b0;
            end

            rxd = data[3:0];
            rx_ctl = valid;
            wait_until_as(edge_as + quarter);
            rxc = 1'b1;
            wait_until_as(edge_as + 2 * quarter);
            rxd = data[7:4];
            wait_until_as(edge_as + 3 * quarter);
            rxc = 1'b0;
            edge_as = edge_as + 4 * quarter;
            wait_until_as(edge_as);
            byte_index = byte_index + 1;

            if (active && position == total) begin
                active = 1'b0;
                end_index = byte_index;
                $fwrite(log_file, "%0d %0d %0d %0d sent\n", frame_no, start_ps, sent_ps,
                        $time - origin_ps);
                frame_no = frame_no + 1;
            end
            if (!active && kind == 0 && !done) begin
                done = 1'b1;
                $fflush(log_file);
            end
        end
    end

endmodule
