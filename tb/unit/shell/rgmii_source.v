// ---------------------------------------------------------------------------
// rgmii_source.v : PHY receive side model with internal clock delay
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module rgmii_source #(
    parameter integer PORT = 0,
    parameter real    PPM  = 0.0
) (
    output reg       rxc,
    output reg [3:0] rxd,
    output reg       rx_ctl
);

    real    period;
    reg     running;
    reg     [7:0] frame [0:4095];
    integer sequence;

    initial begin
        period   = 8.0 * (1.0 - PPM * 1.0e-6);
        running  = 1'b1;
        rxc      = 1'b0;
        rxd      = 4'h0;
        rx_ctl   = 1'b0;
        sequence = 0;
    end

    // clock, stopped and restarted by the testbench
    always begin
        if (running) begin
            rxc = 1'b1;
            #(period / 2.0);
            rxc = 1'b0;
            #(period / 2.0);
        end else begin
            rxc = 1'b0;
            #(period);
        end
    end

    // data changes a quarter period ahead of each clock edge
    task drive_byte;
        input [7:0] value;
        input       valid;
        input       error;
        begin
            @(negedge rxc);
            #(period / 4.0);
            rxd    = value[3:0];
            rx_ctl = valid;
            @(posedge rxc);
            #(period / 4.0);
            rxd    = value[7:4];
            rx_ctl = valid ^ error;
        end
    endtask

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte >> 1) ^ (32'hEDB88320 & {32{crc_byte[0] ^ data[i]}});
        end
    endfunction

    // pattern frame: port, sequence, length, then bytes derived from them
    task fill;
        input integer length;
        integer i;
        begin
            frame[0] = PORT;
            frame[1] = sequence[15:8];
            frame[2] = sequence[7:0];
            frame[3] = length[15:8];
            frame[4] = length[7:0];
            for (i = 5; i < length; i = i + 1)
                frame[i] = (sequence * 7 + i * 13 + PORT) & 8'hFF;
        end
    endtask

    // length without FCS; flags: 1 bad FCS, 2 PHY error in the frame
    task send;
        input integer length;
        input integer flags;
        input integer gap;
        reg   [31:0] crc;
        integer i;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < 7; i = i + 1)
                drive_byte(8'h55, 1'b1, 1'b0);
            drive_byte(8'hD5, 1'b1, 1'b0);
            for (i = 0; i < length; i = i + 1) begin
                crc = crc_byte(crc, frame[i]);
                drive_byte(frame[i], 1'b1, (flags & 2) != 0 && i == length / 2);
            end
            crc = ~crc;
            if (flags & 1)
                crc = crc ^ 32'h00000100;
            for (i = 0; i < 4; i = i + 1)
                drive_byte(crc[8*i +: 8], 1'b1, 1'b0);
            for (i = 0; i < gap; i = i + 1)
                drive_byte(8'h00, 1'b0, 1'b0);
            sequence = sequence + 1;
        end
    endtask

    task send_pattern;
        input integer length;
        input integer flags;
        begin
            fill(length);
            send(length, flags, 12);
        end
    endtask

    // bytes after the SFD exactly as given, no FCS appended
    task send_raw;
        input integer length;
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1)
                drive_byte(8'h55, 1'b1, 1'b0);
            drive_byte(8'hD5, 1'b1, 1'b0);
            for (i = 0; i < length; i = i + 1)
                drive_byte(frame[i], 1'b1, 1'b0);
            for (i = 0; i < 12; i = i + 1)
                drive_byte(8'h00, 1'b0, 1'b0);
            sequence = sequence + 1;
        end
    endtask

    task idle;
        input integer bytes;
        integer i;
        begin
            for (i = 0; i < bytes; i = i + 1)
                drive_byte(8'h00, 1'b0, 1'b0);
        end
    endtask

endmodule
