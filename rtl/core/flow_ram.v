// ---------------------------------------------------------------------------
// flow_ram.v : flow table column, 1K x 18 true dual port
// ---------------------------------------------------------------------------

// The installed Yosys does not infer a true dual-port DP16KD, so synthesis
// gets the primitive and simulation the model below. Both read only when
// enabled and keep the read data in a write cycle (WRITEMODE NORMAL). The
// model reports a write to an address that the other port accesses in the
// same cycle, which the flow table's set lock must prevent.

module flow_ram (
    input  wire        clk,

    input  wire [9:0]  a_addr,
    input  wire        a_en,
    input  wire [1:0]  a_we,
    input  wire [17:0] a_wdata,
    output wire [17:0] a_rdata,

    input  wire [9:0]  b_addr,
    input  wire        b_en,
    input  wire [1:0]  b_we,
    input  wire [17:0] b_wdata,
    output wire [17:0] b_rdata
);

`ifdef SYNTHESIS

    DP16KD #(
        .DATA_WIDTH_A (18),
        .DATA_WIDTH_B (18),
        .REGMODE_A    ("NOREG"),
        .REGMODE_B    ("NOREG"),
        .RESETMODE    ("SYNC"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .GSR          ("DISABLED")
    ) ram (
        .CLKA (clk), .CEA (a_en | (|a_we)), .OCEA (1'b1), .RSTA (1'b0), .WEA (|a_we),
        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA0 (a_we[0]), .ADA1 (a_we[1]), .ADA2 (1'b0), .ADA3 (1'b0),
        .ADA4 (a_addr[0]), .ADA5 (a_addr[1]), .ADA6 (a_addr[2]), .ADA7 (a_addr[3]),
        .ADA8 (a_addr[4]), .ADA9 (a_addr[5]), .ADA10 (a_addr[6]), .ADA11 (a_addr[7]),
        .ADA12 (a_addr[8]), .ADA13 (a_addr[9]),
        .DIA0 (a_wdata[0]), .DIA1 (a_wdata[1]), .DIA2 (a_wdata[2]), .DIA3 (a_wdata[3]),
        .DIA4 (a_wdata[4]), .DIA5 (a_wdata[5]), .DIA6 (a_wdata[6]), .DIA7 (a_wdata[7]),
        .DIA8 (a_wdata[8]), .DIA9 (a_wdata[9]), .DIA10 (a_wdata[10]), .DIA11 (a_wdata[11]),
        .DIA12 (a_wdata[12]), .DIA13 (a_wdata[13]), .DIA14 (a_wdata[14]), .DIA15 (a_wdata[15]),
        .DIA16 (a_wdata[16]), .DIA17 (a_wdata[17]),
        .DOA0 (a_rdata[0]), .DOA1 (a_rdata[1]), .DOA2 (a_rdata[2]), .DOA3 (a_rdata[3]),
        .DOA4 (a_rdata[4]), .DOA5 (a_rdata[5]), .DOA6 (a_rdata[6]), .DOA7 (a_rdata[7]),
        .DOA8 (a_rdata[8]), .DOA9 (a_rdata[9]), .DOA10 (a_rdata[10]), .DOA11 (a_rdata[11]),
        .DOA12 (a_rdata[12]), .DOA13 (a_rdata[13]), .DOA14 (a_rdata[14]), .DOA15 (a_rdata[15]),
        .DOA16 (a_rdata[16]), .DOA17 (a_rdata[17]),

        .CLKB (clk), .CEB (b_en | (|b_we)), .OCEB (1'b1), .RSTB (1'b0), .WEB (|b_we),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB0 (b_we[0]), .ADB1 (b_we[1]), .ADB2 (1'b0), .ADB3 (1'b0),
        .ADB4 (b_addr[0]), .ADB5 (b_addr[1]), .ADB6 (b_addr[2]), .ADB7 (b_addr[3]),
        .ADB8 (b_addr[4]), .ADB9 (b_addr[5]), .ADB10 (b_addr[6]), .ADB11 (b_addr[7]),
        .ADB12 (b_addr[8]), .ADB13 (b_addr[9]),
        .DIB0 (b_wdata[0]), .DIB1 (b_wdata[1]), .DIB2 (b_wdata[2]), .DIB3 (b_wdata[3]),
        .DIB4 (b_wdata[4]), .DIB5 (b_wdata[5]), .DIB6 (b_wdata[6]), .DIB7 (b_wdata[7]),
        .DIB8 (b_wdata[8]), .DIB9 (b_wdata[9]), .DIB10 (b_wdata[10]), .DIB11 (b_wdata[11]),
        .DIB12 (b_wdata[12]), .DIB13 (b_wdata[13]), .DIB14 (b_wdata[14]), .DIB15 (b_wdata[15]),
        .DIB16 (b_wdata[16]), .DIB17 (b_wdata[17]),
        .DOB0 (b_rdata[0]), .DOB1 (b_rdata[1]), .DOB2 (b_rdata[2]), .DOB3 (b_rdata[3]),
        .DOB4 (b_rdata[4]), .DOB5 (b_rdata[5]), .DOB6 (b_rdata[6]), .DOB7 (b_rdata[7]),
        .DOB8 (b_rdata[8]), .DOB9 (b_rdata[9]), .DOB10 (b_rdata[10]), .DOB11 (b_rdata[11]),
        .DOB12 (b_rdata[12]), .DOB13 (b_rdata[13]), .DOB14 (b_rdata[14]), .DOB15 (b_rdata[15]),
        .DOB16 (b_rdata[16]), .DOB17 (b_rdata[17])
    );

`else

    reg [17:0] mem [0:1023];
    reg [17:0] a_data;
    reg [17:0] b_data;

    assign a_rdata = a_data;
    assign b_rdata = b_data;

    // configuration clears the block, as the primitive's INITVAL does
    integer word;
    initial
        for (word = 0; word < 1024; word = word + 1)
            mem[word] = 18'd0;

    always @(posedge clk) begin
        if (a_we[0]) mem[a_addr][8:0]  <= a_wdata[8:0];
        if (a_we[1]) mem[a_addr][17:9] <= a_wdata[17:9];
        if (a_en && a_we == 2'b00) a_data <= mem[a_addr];
    end

    always @(posedge clk) begin
        if (b_we[0]) mem[b_addr][8:0]  <= b_wdata[8:0];
        if (b_we[1]) mem[b_addr][17:9] <= b_wdata[17:9];
        if (b_en && b_we == 2'b00) b_data <= mem[b_addr];
    end

    always @(posedge clk)
        if (a_addr == b_addr && (((|a_we) && (b_en || (|b_we))) || ((|b_we) && a_en)))
            $display("ERROR %0t flow_ram %m: both ports on address %0d with a write", $time, a_addr);

`endif

endmodule
