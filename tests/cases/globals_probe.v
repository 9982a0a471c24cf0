// ---------------------------------------------------------------------------
// globals_probe.v : ten clocks, eight of them on block RAMs
// ---------------------------------------------------------------------------
module globals_probe (
    input  [9:0] clk,
    input  [9:0] d,
    output [9:0] q
);

    genvar index;
    generate
        for (index = 0; index < 10; index = index + 1) begin : domain
            reg [7:0] shift;

            always @(posedge clk[index])
                shift <= {shift[6:0], d[index]};

            if (index < 8) begin : with_ram
                reg [7:0] memory [0:511];
                reg [7:0] read;

                always @(posedge clk[index]) begin
                    memory[{shift, 1'b0}] <= shift;
                    read <= memory[{shift[6:0], 2'b00}];
                end

                assign q[index] = ^read;
            end else begin : flops_only
                assign q[index] = ^shift;
            end
        end
    endgenerate

endmodule
