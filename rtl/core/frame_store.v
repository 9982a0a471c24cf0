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

    // ------------------------------------------------------------------
    // write pointer and room
    // ------------------------------------------------------------------
    reg  [9:0]  wptr;

    always @(posedge clk) begin
        if (rst)
            wptr <= 10'd0;
        else if (fs_we)
            wptr <= fs_waddr + 10'd1;
    end

    // The room is 1,024 minus the words from the tail to the write pointer,
    // taken as the tail minus the pointer in one subtraction. Equal
    // pointers with a frame held leave the whole store, as the long form
    // does.
    wire [9:0]  ahead = fs_tail - wptr;
    wire        whole = !fs_held || (ahead == 10'd0);

    assign fs_wptr = wptr;
    assign fs_room = fs_full ? 11'd0 : (whole ? 11'd1024 : {1'b0, ahead});

`ifndef SYNTHESIS
    // the front end's room test is registered twice, so check its result
    always @(posedge clk)
        if (!rst && fs_we && fs_held && fs_waddr == fs_tail) begin
            $display("ERROR %m: a write at word %0d overwrites the oldest frame held", fs_waddr);
            $stop;
        end
`endif

    // ------------------------------------------------------------------
    // port B round-robin arbiter, registered. The lanes after the last
    // grant form the upper pool, so the grant is the lowest request of that
    // pool or else the lowest of all. A request is granted in the next
    // cycle, and the granted lane's address, which it holds in that cycle,
    // goes to the block RAM. A lane granted in this cycle is not picked
    // again, so a request held until its grant is taken once.
    // ------------------------------------------------------------------
    wire [LANES-1:0] asking = rd_req & ~rd_gnt;
    reg  [LANES-1:0] above;
    wire [LANES-1:0] upper  = asking & above;

    // x - 1 clears the lowest set bit of x and sets every bit below it
    wire [LANES-1:0] upper_less  = upper - {{(LANES-1){1'b0}}, 1'b1};
    wire [LANES-1:0] asking_less = asking - {{(LANES-1){1'b0}}, 1'b1};
    wire             use_upper   = (upper != {LANES{1'b0}});

    always @(posedge clk) begin
        if (rst) begin
            rd_gnt <= {LANES{1'b0}};
            above  <= {LANES{1'b0}};
        end else begin
            rd_gnt <= use_upper ? (upper & ~upper_less) : (asking & ~asking_less);
            if (asking != {LANES{1'b0}})
                above <= use_upper ? ~(upper ^ upper_less) : ~(asking ^ asking_less);
        end
    end

    reg [9:0] b_addr;
    integer   i;

    always @(*) begin
        b_addr = 10'd0;
        for (i = 0; i < LANES; i = i + 1)
            if (rd_gnt[i])
                b_addr = b_addr | rd_addr[10*i +: 10];
    end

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
