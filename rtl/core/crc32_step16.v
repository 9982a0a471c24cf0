// ---------------------------------------------------------------------------
// crc32_step16.v : CRC-32 (IEEE, reflected) over one 16-bit word
// ---------------------------------------------------------------------------
`default_nettype none

module crc32_step16 (
    input  wire [31:0] crc_in,
    input  wire [15:0] data,
    output reg  [31:0] crc_out
);

    // first byte in bits 7:0, each byte least significant bit first
    integer i;
    always @* begin
        crc_out = crc_in;
        for (i = 0; i < 16; i = i + 1)
            crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end

endmodule

`default_nettype wire
