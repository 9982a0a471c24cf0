// ---------------------------------------------------------------------------
// tx_driver.v : core-side transmit stream model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module tx_driver #(
    parameter integer PORT = 0
) (
    input             clk,
    input             rst,
    output reg [15:0] data,
    output reg        valid,
    output reg        sof,
    output reg        eof,
    output reg        odd,
    input             ready,
    input             down
);

    integer sequence;
    integer sent;
    integer cut;
    reg [7:0] frame [0:4095];

    initial begin
        data     = 16'h0;
        valid    = 1'b0;
        sof      = 1'b0;
        eof      = 1'b0;
        odd      = 1'b0;
        sequence = 0;
        sent     = 0;
        cut      = 0;
    end

    task fill;
        input integer length;
        integer i;
        begin
            frame[0] = 8'h80 | PORT;
            frame[1] = sequence[15:8];
            frame[2] = sequence[7:0];
            frame[3] = length[15:8];
            frame[4] = length[7:0];
            for (i = 5; i < length; i = i + 1)
                frame[i] = (sequence * 5 + i * 11 + PORT) & 8'hFF;
        end
    endtask

    // gives up the frame if the port goes down, as the variant must
    task send;
        input integer length;
        integer i;
        reg     aborted;
        begin
            fill(length);
            aborted = 1'b0;
            i = 0;
            while (i < length && !aborted) begin
                @(negedge clk);
                valid = 1'b1;
                sof   = (i == 0);
                eof   = (i + 2 >= length);
                odd   = (i + 1 == length);
                data  = {(i + 1 < length) ? frame[i + 1] : 8'h00, frame[i]};
                @(posedge clk);
                if (down || rst) begin
                    aborted = 1'b1;
                end else if (ready) begin
                    i = i + 2;
                end
            end
            @(negedge clk);
            valid = 1'b0;
            sof   = 1'b0;
            eof   = 1'b0;
            if (aborted)
                cut = cut + 1;
            else
                sent = sent + 1;
            sequence = sequence + 1;
        end
    endtask

endmodule
