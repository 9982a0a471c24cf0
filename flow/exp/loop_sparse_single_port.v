// ---------------------------------------------------------------------------
// loop_sparse_single_port.v : timing probe, sparse loop on one EBR port
// ---------------------------------------------------------------------------
module loop(input clk, input we, input [13:0] wa, input [18:0] wd,
  input [4:0] cls_in, input [13:0] root_in, input start, input [13:0] start_addr, output reg [13:0] st);
  (* no_rw_check *) reg [18:0] mem [0:16383];
  reg [18:0] e;
  reg [4:0] cls_cur, cls_nx; reg [13:0] root_r;
  wire hit = e[18:14] == cls_cur;
  wire [13:0] nx = hit ? e[13:0] : root_r;
  wire [13:0] addr = start ? start_addr : {nx[13:5], nx[4:0] ^ cls_nx};
  always @(posedge clk) begin
    if (we) mem[wa] <= wd;
    e <= mem[addr];
  end
  always @(posedge clk) begin
    cls_cur <= cls_nx; cls_nx <= cls_in; root_r <= root_in;
    st <= nx;
  end
endmodule
