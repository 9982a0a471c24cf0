// ---------------------------------------------------------------------------
// ram_forms.v : block RAM forms of the core for netlist checks
// ---------------------------------------------------------------------------
module ram_forms (
    input  wire        clk,

    input  wire        we,
    input  wire [3:0]  be,
    input  wire [13:0] waddr,
    input  wire [35:0] wdata,
    input  wire        re,
    input  wire [13:0] raddr,

    output reg  [0:0]  narrow1_q,
    output reg  [1:0]  narrow2_q,
    output reg  [8:0]  byte_q,
    output reg  [17:0] half_q,
    output reg  [35:0] wide_q,
    output reg  [17:0] store_a_q,
    output reg  [17:0] store_b_q,
    output wire [17:0] flow_a_q,
    output wire [17:0] flow_b_q
);

    // ------------------------------------------------------------------
    // simple dual port, 16K x 1, 8K x 2, 2K x 9, 1K x 18
    // ------------------------------------------------------------------
    reg [0:0]  narrow1 [0:16383];
    reg [1:0]  narrow2 [0:8191];
    reg [8:0]  bytes   [0:2047];
    reg [17:0] halves  [0:1023];

    always @(posedge clk) begin
        if (we) begin
            narrow1[waddr]      <= wdata[0:0];
            narrow2[waddr[12:0]] <= wdata[1:0];
            bytes[waddr[10:0]]  <= wdata[8:0];
            halves[waddr[9:0]]  <= wdata[17:0];
        end
        if (re) begin
            narrow1_q <= narrow1[raddr];
            narrow2_q <= narrow2[raddr[12:0]];
            byte_q    <= bytes[raddr[10:0]];
            half_q    <= halves[raddr[9:0]];
        end
    end

    // ------------------------------------------------------------------
    // 512 x 36 with byte enables, as the record FIFO
    // ------------------------------------------------------------------
    reg [35:0] wide [0:511];
    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            if (we && be[lane])
                wide[waddr[8:0]][9*lane +: 9] <= wdata[9*lane +: 9];
        if (re)
            wide_q <= wide[raddr[8:0]];
    end

    // ------------------------------------------------------------------
    // 1K x 18, port A writes or reads, port B reads, as the frame store
    // ------------------------------------------------------------------
    (* no_rw_check *)
    reg [17:0] store [0:1023];

    always @(posedge clk) begin
        if (we)
            store[waddr[9:0]] <= wdata[17:0];
        else
            store_a_q <= store[waddr[9:0]];
    end

    always @(posedge clk)
        store_b_q <= store[raddr[9:0]];

    // ------------------------------------------------------------------
    // true dual port with byte writes, the flow table column
    // ------------------------------------------------------------------
    flow_ram flow (
        .clk     (clk),
        .a_addr  (waddr[9:0]),
        .a_en    (re),
        .a_we    (we ? be[1:0] : 2'b00),
        .a_wdata (wdata[17:0]),
        .a_rdata (flow_a_q),
        .b_addr  (raddr[9:0]),
        .b_en    (re),
        .b_we    (we ? be[3:2] : 2'b00),
        .b_wdata (wdata[35:18]),
        .b_rdata (flow_b_q)
    );

endmodule
