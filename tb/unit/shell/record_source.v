// ---------------------------------------------------------------------------
// record_source.v : core-side record stream model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module record_source (
    input             clk,
    input             rst,
    output reg [31:0] data,
    output reg        valid,
    output reg        last,
    input             ready
);

    integer sent;

    initial begin
        data  = 32'h0;
        valid = 1'b0;
        last  = 1'b0;
        sent  = 0;
    end

    // words of record k: {0x46, n, k} then k * 0x01010101 + index
    task send;
        input integer words;
        input integer length_field;
        integer i;
        begin
            for (i = 0; i < words; i = i + 1) begin
                @(negedge clk);
                valid = 1'b1;
                last  = (i == words - 1);
                data  = (i == 0) ? {8'h46, length_field[7:0], sent[15:0]}
                                 : sent * 32'h01010101 + i;
                @(posedge clk);
                while (!ready || rst)
                    @(posedge clk);
            end
            @(negedge clk);
            valid = 1'b0;
            last  = 1'b0;
            sent  = sent + 1;
        end
    endtask

endmodule
