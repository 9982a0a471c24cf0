// ---------------------------------------------------------------------------
// crc32_byte.v : Ethernet CRC-32, one byte per step
// ---------------------------------------------------------------------------
module crc32_byte (
    input  [31:0] crc,
    input  [7:0]  data,
    output [31:0] next
);

    reg [31:0] value;
    integer i;

    // reflected polynomial, LSB first
    always @(*) begin
        value = crc;
        for (i = 0; i < 8; i = i + 1)
            value = (value >> 1) ^ (32'hEDB88320 & {32{value[0] ^ data[i]}});
    end

    assign next = value;

endmodule
