// ---------------------------------------------------------------------------
// frame_store.v : per-port frame store with lane read arbiter
// ---------------------------------------------------------------------------
module frame_store #(
    parameter LANES = 8
) (
    input  wire                   clk,
    input  wire                   rst,

    // front-end write
    input  wire                   fs_we,
    input  wire [9:0]             fs_waddr,
    input  wire [71:0]            fs_wdata,
    output wire [10:0]            fs_room,
    output wire [9:0]             fs_wptr,

    // occupancy from the release queue
    input  wire [9:0]             fs_tail,
    input  wire                   fs_held,
    input  wire                   fs_full,

    // port A reads
    input  wire                   ra_req,
    input  wire [9:0]             ra_addr,
    output wire                   ra_gnt,
    output reg  [71:0]            ra_data,
    output reg                    ra_dv,

    // port B lane reads
    input  wire [LANES-1:0]       rd_req,
    input  wire [LANES*10-1:0]    rd_addr,
    output reg  [LANES-1:0]       rd_gnt,
    output reg  [71:0]            rd_data,
    output reg  [LANES-1:0]       rd_dv
);

    localparam SEL_W = (LANES > 1) ? $clog2(LANES) : 1;

    // ------------------------------------------------------------------
    // write pointer and room
    // ------------------------------------------------------------------
    reg  [9:0]  wptr;
    wire [9:0]  used = fs_held ? (wptr - fs_tail) : 10'd0;

    always @(posedge clk) begin
        if (rst)
            wptr <= 10'd0;
        else if (fs_we)
            wptr <= fs_waddr + 10'd1;
    end

    assign fs_wptr = wptr;
    assign fs_room = fs_full ? 11'd0 : (11'd1024 - {1'b0, used});

    // ------------------------------------------------------------------
    // port B round-robin arbiter
    // ------------------------------------------------------------------
    reg  [SEL_W-1:0] last;
    reg  [SEL_W-1:0] pick;
    reg              found;
    reg  [SEL_W-1:0] index;
    integer          i;

    always @(*) begin
        pick  = last;
        found = 1'b0;
        for (i = 1; i <= LANES; i = i + 1) begin
            index = last + i[SEL_W-1:0];
            if (!found && rd_req[index]) begin
                found = 1'b1;
                pick  = index;
            end
        end
        rd_gnt = {LANES{1'b0}};
        if (found)
            rd_gnt[pick] = 1'b1;
    end

    always @(posedge clk) begin
        if (rst)
            last <= {SEL_W{1'b1}};
        else if (found)
            last <= pick;
    end

    wire [9:0] b_addr = rd_addr[pick*10 +: 10];

    // ------------------------------------------------------------------
    // port A: writes win, reads fill the idle cycles
    // ------------------------------------------------------------------
    assign ra_gnt = ra_req & ~fs_we;

    wire [9:0] a_addr = fs_we ? fs_waddr : ra_addr;

    // ------------------------------------------------------------------
    // four 1K x 18 slices side by side
    // ------------------------------------------------------------------
    wire [71:0] a_rdata;
    wire [71:0] b_rdata;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : slice
            // Reads on port B of the word that port A writes in the same cycle
            // return undefined data in the DP16KD, so the lanes never read at
            // or past fs_wptr.
            (* no_rw_check *)
            reg [17:0] mem [0:1023];
            reg [17:0] a_q;
            reg [17:0] b_q;

            always @(posedge clk) begin
                if (fs_we)
                    mem[a_addr] <= fs_wdata[18*k +: 18];
                else
                    a_q <= mem[a_addr];
            end

            always @(posedge clk)
                b_q <= mem[b_addr];

            assign a_rdata[18*k +: 18] = a_q;
            assign b_rdata[18*k +: 18] = b_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // read data two cycles after the grant
    // ------------------------------------------------------------------
    reg             ra_pend;
    reg [LANES-1:0] rd_pend;

    always @(posedge clk) begin
        if (rst) begin
            ra_pend <= 1'b0;
            ra_dv   <= 1'b0;
            rd_pend <= {LANES{1'b0}};
            rd_dv   <= {LANES{1'b0}};
        end else begin
            ra_pend <= ra_gnt;
            ra_dv   <= ra_pend;
            rd_pend <= rd_gnt;
            rd_dv   <= rd_pend;
        end
    end

    always @(posedge clk) begin
        ra_data <= a_rdata;
        rd_data <= b_rdata;
    end

endmodule
