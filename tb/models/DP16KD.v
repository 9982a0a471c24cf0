// ---------------------------------------------------------------------------
// DP16KD.v : behavioral model of the ECP5 block RAM
// ---------------------------------------------------------------------------
// Yosys ships the DP16KD as a black box, so netlist simulation needs this model.
// Widths 36 on both ports are the pseudo dual-port form that synth_ecp5 writes:
// port A writes with byte enables on ADA3..ADA0, port B reads, and DOA/DOB carry
// the low and high halves of the word. Narrow ports (1, 2 and 4 bits) address
// the eight data bits of each 9-bit byte and never the ninth.
`timescale 1ns / 1ps
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter GSR                 = "ENABLED";
    parameter INIT_DATA           = "STATIC";
    parameter WID                 = 0;

    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    // ------------------------------------------------------------------
    // configuration
    // ------------------------------------------------------------------
    localparam WIDE = (DATA_WIDTH_A == 36);

    localparam [20479:0] INITVAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    function narrow_width(input integer width);
        narrow_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
    endfunction

    function known_mode(input [8*15-1:0] mode);
        known_mode = mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
    endfunction

    // Stop on any form this model does not implement, so that a netlist using
    // one fails instead of simulating wrongly.
    initial
        if (!(WIDE ? DATA_WIDTH_B == 36 : narrow_width(DATA_WIDTH_A) && narrow_width(DATA_WIDTH_B))
            || REGMODE_A != "NOREG" || REGMODE_B != "NOREG"
            || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
            || !known_mode(WRITEMODE_A) || !known_mode(WRITEMODE_B)
            || (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            || (CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV")) begin
            $display("ERROR dp16kd model %m: unsupported configuration, widths %0d/%0d",
                     DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end

    // ------------------------------------------------------------------
    // pins
    // ------------------------------------------------------------------
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                       ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                       ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire enable_a = CEA && {CSA2, CSA1, CSA0} == 3'b000;
    wire enable_b = CEB && {CSB2, CSB1, CSB0} == 3'b000;
    wire clear_a = !WIDE && RESETMODE == "ASYNC" && RSTA;
    wire clear_b = RESETMODE == "ASYNC" && RSTB;

    reg [17:0] doa;
    reg [17:0] dob;
    reg [17:0] dob_low;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? dob_low : doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

    // ------------------------------------------------------------------
    // array, 1024 x 18 as in INITVAL
    // ------------------------------------------------------------------
    reg [17:0] mem [0:1023];

    integer word;
    initial begin
        for (word = 0; word < 1024; word = word + 1)
            mem[word] = INITVAL[word * 20 +: 18];
        doa = 18'd0;
        dob = 18'd0;
        dob_low = 18'd0;
    end

    // bit position of a port's data inside its 18-bit word
    function integer offset(input integer width, input [13:0] address);
        if (width == 18)
            offset = 0;
        else if (width == 9)
            offset = address[3] * 9;
        else
            offset = address[3] * 9 + (address[2:0] & ~(width - 1));
    endfunction

    function [17:0] field(input integer width);
        field = (width == 18) ? 18'h3ffff : ((18'd1 << width) - 18'd1);
    endfunction

    function [17:0] read_port(input integer width, input [13:0] address);
        read_port = (mem[address[13:4]] >> offset(width, address)) & field(width);
    endfunction

    // byte enables sit on the two low address bits in x18
    function [17:0] write_mask(input integer width, input [13:0] address);
        if (width == 18)
            write_mask = {{9{address[1]}}, {9{address[0]}}};
        else
            write_mask = field(width) << offset(width, address);
    endfunction

    // ------------------------------------------------------------------
    // port A
    // ------------------------------------------------------------------
    reg [17:0] mask_a;
    reg [17:0] data_a;
    integer bit_a;

    always @(posedge clock_a or posedge clear_a) begin
        if (WIDE) begin
            if (enable_a && WEA) begin
                for (bit_a = 0; bit_a < 9; bit_a = bit_a + 1) begin
                    if (ada[0]) mem[{ada[13:5], 1'b0}][bit_a]     <= dia[bit_a];
                    if (ada[1]) mem[{ada[13:5], 1'b0}][bit_a + 9] <= dia[bit_a + 9];
                    if (ada[2]) mem[{ada[13:5], 1'b1}][bit_a]     <= dib[bit_a];
                    if (ada[3]) mem[{ada[13:5], 1'b1}][bit_a + 9] <= dib[bit_a + 9];
                end
            end
        end else if (clear_a || (RESETMODE == "SYNC" && RSTA)) begin
            doa <= 18'd0;
        end else if (enable_a) begin
            if (WEA) begin
                mask_a = write_mask(DATA_WIDTH_A, ada);
                data_a = (dia & field(DATA_WIDTH_A)) << offset(DATA_WIDTH_A, ada);
                for (bit_a = 0; bit_a < 18; bit_a = bit_a + 1)
                    if (mask_a[bit_a])
                        mem[ada[13:4]][bit_a] <= data_a[bit_a];
                if (WRITEMODE_A == "READBEFOREWRITE")
                    doa <= read_port(DATA_WIDTH_A, ada);
                else if (WRITEMODE_A == "WRITETHROUGH")
                    doa <= ((mem[ada[13:4]] & ~mask_a) | (data_a & mask_a))
                           >> offset(DATA_WIDTH_A, ada) & field(DATA_WIDTH_A);
            end else begin
                doa <= read_port(DATA_WIDTH_A, ada);
            end
        end
    end

    // ------------------------------------------------------------------
    // port B
    // ------------------------------------------------------------------
    reg [17:0] mask_b;
    reg [17:0] data_b;
    integer bit_b;

    always @(posedge clock_b or posedge clear_b) begin
        if (clear_b || (RESETMODE == "SYNC" && RSTB)) begin
            dob     <= 18'd0;
            dob_low <= 18'd0;
        end else if (WIDE) begin
            if (enable_b) begin
                dob_low <= mem[{adb[13:5], 1'b0}];
                dob <= mem[{adb[13:5], 1'b1}];
            end
        end else if (enable_b) begin
            if (WEB) begin
                mask_b = write_mask(DATA_WIDTH_B, adb);
                data_b = (dib & field(DATA_WIDTH_B)) << offset(DATA_WIDTH_B, adb);
                for (bit_b = 0; bit_b < 18; bit_b = bit_b + 1)
                    if (mask_b[bit_b])
                        mem[adb[13:4]][bit_b] <= data_b[bit_b];
                if (WRITEMODE_B == "READBEFOREWRITE")
                    dob <= read_port(DATA_WIDTH_B, adb);
                else if (WRITEMODE_B == "WRITETHROUGH")
                    dob <= ((mem[adb[13:4]] & ~mask_b) | (data_b & mask_b))
                           >> offset(DATA_WIDTH_B, adb) & field(DATA_WIDTH_B);
            end else begin
                dob <= read_port(DATA_WIDTH_B, adb);
            end
        end
    end

endmodule
