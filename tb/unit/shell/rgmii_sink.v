// ---------------------------------------------------------------------------
// rgmii_sink.v : PHY transmit side model, frame and gap checker
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module rgmii_sink #(
    parameter integer PORT = 0
) (
    input       txc,
    input [3:0] txd,
    input       tx_ctl
);

    // the PHY samples 2 ns after each TXC edge
    reg     [3:0] low;
    reg           enable;
    reg     [7:0] data;
    reg           error;
    reg     [7:0] frame [0:4095];
    integer length;
    integer gap;
    integer last_gap;
    integer min_gap;
    integer frames;
    integer bad_frames;
    integer cut_frames;
    integer short_gaps;
    reg           in_frame;
    reg           seen_error;
    reg   [31:0]  crc;
    event         frame_done;

    initial begin
        length     = 0;
        gap        = 0;
        last_gap   = 0;
        min_gap    = 1000;
        frames     = 0;
        bad_frames = 0;
        cut_frames = 0;
        short_gaps = 0;
        in_frame   = 1'b0;
        seen_error = 1'b0;
    end

    function [31:0] crc_byte;
        input [31:0] value;
        input [7:0]  byte_in;
        integer i;
        begin
            crc_byte = value;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte >> 1) ^ (32'hEDB88320 & {32{crc_byte[0] ^ byte_in[i]}});
        end
    endfunction

    always @(posedge txc) begin
        #2;
        low    = txd;
        enable = tx_ctl;
    end

    always @(negedge txc) begin
        #2;
        data  = {txd, low};
        error = enable ^ tx_ctl;
        if (enable) begin
            if (!in_frame) begin
                in_frame   = 1'b1;
                length     = 0;
                seen_error = 1'b0;
                last_gap   = gap;
                if (frames + bad_frames + cut_frames > 0 && gap < min_gap)
                    min_gap = gap;
            end
            if (error)
                seen_error = 1'b1;
            frame[length] = data;
            length = length + 1;
        end else if (in_frame) begin
            in_frame = 1'b0;
            gap      = 1;
            check_frame;
        end else begin
            gap = gap + 1;
        end
    end

    // preamble, SFD and FCS; the payload is left in frame[8..]
    task check_frame;
        integer i;
        reg ok;
        begin
            ok = (length >= 8 + 64);
            for (i = 0; i < 7 && i < length; i = i + 1)
                if (frame[i] != 8'h55)
                    ok = 1'b0;
            if (length > 7 && frame[7] != 8'hD5)
                ok = 1'b0;
            crc = 32'hFFFFFFFF;
            for (i = 8; i < length; i = i + 1)
                crc = crc_byte(crc, frame[i]);
            if (crc != 32'hDEBB20E3)
                ok = 1'b0;
            if (seen_error)
                cut_frames = cut_frames + 1;
            else if (ok)
                frames = frames + 1;
            else
                bad_frames = bad_frames + 1;
            -> frame_done;
        end
    endtask

endmodule
