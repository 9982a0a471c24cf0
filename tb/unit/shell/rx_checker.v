// ---------------------------------------------------------------------------
// rx_checker.v : core-side receiver and pattern frame checker
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module rx_checker #(
    parameter integer PORT = 0,
    parameter integer SEED = 7
) (
    input            clk,
    input            rst,
    input     [15:0] data,
    input            valid,
    input            sof,
    input            eof,
    input            odd,
    input            err,
    input            down,
    output reg       ready
);

    reg     [7:0] frame [0:4095];
    integer length;
    integer good;
    integer errors;
    integer mismatches;
    integer last_sequence;
    integer last_length;
    integer seed;
    integer stall_percent;
    reg           in_frame;
    event         frame_good;
    event         frame_error;

    initial begin
        ready         = 1'b0;
        length        = 0;
        good          = 0;
        errors        = 0;
        mismatches    = 0;
        last_sequence = -1;
        last_length   = 0;
        seed          = SEED;
        stall_percent = 20;
        in_frame      = 1'b0;
    end

    task check_frame;
        integer i;
        integer sequence;
        integer expected;
        reg     ok;
        begin
            ok       = 1'b1;
            sequence = {frame[1], frame[2]};
            expected = {frame[3], frame[4]};
            if (length < 5 || frame[0] != PORT || expected != length)
                ok = 1'b0;
            for (i = 5; i < length && ok; i = i + 1)
                if (frame[i] != ((sequence * 7 + i * 13 + PORT) & 8'hFF))
                    ok = 1'b0;
            if (ok && sequence <= last_sequence)
                ok = 1'b0;
            if (ok) begin
                good          = good + 1;
                last_sequence = sequence;
                last_length   = length;
                -> frame_good;
            end else begin
                mismatches = mismatches + 1;
                $display("%t rx_checker %0d: bad frame, length %0d, sequence %0d", $realtime, PORT, length, sequence);
            end
        end
    endtask

    // every byte is checked as it arrives, so that stale data in a frame
    // later cut by a reset is still seen
    task check_byte;
        input integer index;
        integer sequence;
        integer expected;
        begin
            if (index == 0 && frame[0] != PORT) begin
                mismatches = mismatches + 1;
                $display("%t rx_checker %0d: first byte %h", $realtime, PORT, frame[0]);
            end else if (index >= 5) begin
                sequence = {frame[1], frame[2]};
                expected = {frame[3], frame[4]};
                if (index >= expected + 1 ||
                    frame[index] != ((sequence * 7 + index * 13 + PORT) & 8'hFF)) begin
                    if (index < expected + 2) begin
                        mismatches = mismatches + 1;
                        $display("%t rx_checker %0d: byte %0d of frame %0d wrong", $realtime, PORT, index, sequence);
                    end
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            ready    <= 1'b0;
            in_frame  = 1'b0;
        end else begin
            if (valid && ready) begin
                if (sof == in_frame) begin
                    mismatches = mismatches + 1;
                    $display("%t rx_checker %0d: sof %0d with frame state %0d", $realtime, PORT, sof, in_frame);
                end
                if (sof)
                    length = 0;
                in_frame = !eof;
                if (eof && err) begin
                    errors = errors + 1;
                    -> frame_error;
                end else begin
                    frame[length] = data[7:0];
                    check_byte(length);
                    length = length + 1;
                    if (!(eof && odd)) begin
                        frame[length] = data[15:8];
                        check_byte(length);
                        length = length + 1;
                    end
                    if (eof)
                        check_frame;
                end
            end
            if (down)
                in_frame = 1'b0;
            ready <= (({$random(seed)} % 100) >= stall_percent);
        end
    end

endmodule
