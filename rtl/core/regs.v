// ---------------------------------------------------------------------------
// regs.v : variant register block and table-write throttle
// ---------------------------------------------------------------------------
module regs #(
    parameter INLINE = 1
) (
    input  wire        clk,
    input  wire        rst,

    // register bus
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire        reg_write,
    input  wire        reg_read,
    output reg  [31:0] reg_rdata,
    output reg         reg_ack,

    // settings
    output reg  [5:0]  control,
    output reg  [31:0] deadline,
    output reg  [31:0] mig_high,
    output reg  [31:0] mig_hold,
    output reg  [31:0] mig_cool,
    output reg  [31:0] mig_window,
    output reg  [4:0]  age_unit,
    output reg  [6:0]  age_limit,

    // table writes to the lanes
    output reg         tw_valid,
    output reg  [2:0]  tw_mem,
    output reg  [7:0]  tw_lanes,
    output reg  [13:0] tw_addr,
    output reg  [19:0] tw_data,

    // prefilter writes to the port front ends
    output reg         pw_valid,
    output reg  [11:0] pw_addr,
    output reg  [17:0] pw_data,

    // descriptor bank writes and swap
    output reg         dw_valid,
    output reg  [5:0]  dw_group,
    output reg  [95:0] dw_data,
    output reg         pc_valid,
    output reg  [31:0] pc_data,
    output reg         gs_valid,
    output reg  [18:0] gs_data,
    output reg         swap_req,
    input  wire        swap_busy,
    input  wire [3:0]  epoch,

    // counter block
    output wire        count_read,
    output wire [5:0]  count_index,
    input  wire [31:0] count_value,
    output reg         table_write_inc,
    output reg         swap_inc
);

    // ------------------------------------------------------------------
    // address map
    // ------------------------------------------------------------------
    localparam [15:0] A_CONTROL    = 16'h0100;
    localparam [15:0] A_STATUS     = 16'h0104;
    localparam [15:0] A_DEADLINE   = 16'h0108;
    localparam [15:0] A_TBL_SEL    = 16'h0110;
    localparam [15:0] A_TBL_ADDR   = 16'h0114;
    localparam [15:0] A_TBL_DATA   = 16'h0118;
    localparam [15:0] A_PF_ADDR    = 16'h0120;
    localparam [15:0] A_PF_DATA    = 16'h0124;
    localparam [15:0] A_DESC_SEL   = 16'h0130;
    localparam [15:0] A_DESC_0     = 16'h0134;
    localparam [15:0] A_DESC_1     = 16'h0138;
    localparam [15:0] A_DESC_2     = 16'h013C;
    localparam [15:0] A_PORTCLS    = 16'h0140;
    localparam [15:0] A_GROUPSEL   = 16'h0144;
    localparam [15:0] A_SWAP       = 16'h0160;
    localparam [15:0] A_MIG_HIGH   = 16'h0180;
    localparam [15:0] A_MIG_HOLD   = 16'h0184;
    localparam [15:0] A_MIG_COOL   = 16'h0188;
    localparam [15:0] A_MIG_WINDOW = 16'h018C;
    localparam [15:0] A_FLOW_AGE   = 16'h0190;

    localparam [5:0]  CONTROL_RESET  = 6'h23;
    localparam [31:0] DEADLINE_RESET = 32'd2160;
    localparam [6:0]  WRITE_GAP      = 7'd89;

    // ------------------------------------------------------------------
    // Default migration settings: a lane backlog of 1,500 lane cycles
    // held for 10 us, a 1 ms cool-down and an 11.4 us load window.
    // ------------------------------------------------------------------
    localparam [31:0] MIG_HIGH_RESET   = 32'd1500;
    localparam [31:0] MIG_HOLD_RESET   = 32'd900;
    localparam [31:0] MIG_COOL_RESET   = 32'd90000;
    localparam [31:0] MIG_WINDOW_RESET = 32'd1024;

    // ------------------------------------------------------------------
    // Default ageing: 64 units of 2^25 cycles, 23.9 s at 90 MHz. Writes
    // clamp the unit to 10 to 31 and the limit to 1 to 64.
    // ------------------------------------------------------------------
    localparam [4:0]  AGE_UNIT_RESET  = 5'd25;
    localparam [6:0]  AGE_LIMIT_RESET = 7'd64;

    wire variant = (reg_addr[15:8] != 8'h00);
    wire write   = reg_write && variant;
    wire read    = reg_read && variant;

    // ------------------------------------------------------------------
    // held registers
    // ------------------------------------------------------------------
    reg [7:0]  tbl_lanes;
    reg [2:0]  tbl_mem;
    reg [13:0] tbl_addr;
    reg [11:0] pf_addr;
    reg [5:0]  desc_sel;
    reg [31:0] desc_0;
    reg [31:0] desc_1;
    reg        swap_arm;

    wire swap_pending = swap_arm || swap_busy;

    // ------------------------------------------------------------------
    // table-write throttle shared by TBL_DATA and PF_DATA
    // ------------------------------------------------------------------
    reg  [6:0]  gap;
    reg         held_tbl;
    reg         held_pf;
    reg  [19:0] held_data;

    wire issue = (held_tbl || held_pf) && (gap == 7'd0);

    always @(posedge clk) begin
        if (rst) begin
            control         <= CONTROL_RESET;
            deadline        <= DEADLINE_RESET;
            mig_high        <= MIG_HIGH_RESET;
            mig_hold        <= MIG_HOLD_RESET;
            mig_cool        <= MIG_COOL_RESET;
            mig_window      <= MIG_WINDOW_RESET;
            age_unit        <= AGE_UNIT_RESET;
            age_limit       <= AGE_LIMIT_RESET;
            tbl_lanes       <= 8'd0;
            tbl_mem         <= 3'd0;
            tbl_addr        <= 14'd0;
            pf_addr         <= 12'd0;
            desc_sel        <= 6'd0;
            desc_0          <= 32'd0;
            desc_1          <= 32'd0;
            swap_arm        <= 1'b0;
            gap             <= 7'd0;
            held_tbl        <= 1'b0;
            held_pf         <= 1'b0;
            held_data       <= 20'd0;
            tw_valid        <= 1'b0;
            pw_valid        <= 1'b0;
            dw_valid        <= 1'b0;
            pc_valid        <= 1'b0;
            gs_valid        <= 1'b0;
            swap_req        <= 1'b0;
            table_write_inc <= 1'b0;
            swap_inc        <= 1'b0;
        end else begin
            tw_valid        <= 1'b0;
            pw_valid        <= 1'b0;
            dw_valid        <= 1'b0;
            pc_valid        <= 1'b0;
            gs_valid        <= 1'b0;
            swap_req        <= 1'b0;
            table_write_inc <= 1'b0;
            swap_inc        <= 1'b0;
            swap_arm        <= swap_req;

            if (gap != 7'd0)
                gap <= gap - 7'd1;

            if (write) begin
                case (reg_addr)
                    A_CONTROL:    control    <= reg_wdata[5:0];
                    A_DEADLINE:   deadline   <= reg_wdata;
                    A_TBL_SEL:    {tbl_lanes, tbl_mem} <= {reg_wdata[15:8], reg_wdata[2:0]};
                    A_TBL_ADDR:   tbl_addr   <= reg_wdata[13:0];
                    A_TBL_DATA:   {held_tbl, held_data} <= {1'b1, reg_wdata[19:0]};
                    A_PF_ADDR:    pf_addr    <= reg_wdata[11:0];
                    A_PF_DATA:    {held_pf, held_data}  <= {1'b1, reg_wdata[19:0]};
                    A_DESC_SEL:   desc_sel   <= reg_wdata[5:0];
                    A_DESC_0:     desc_0     <= reg_wdata;
                    A_DESC_1:     desc_1     <= reg_wdata;
                    A_DESC_2: begin
                        dw_valid <= 1'b1;
                        dw_group <= desc_sel;
                        dw_data  <= {reg_wdata, desc_1, desc_0};
                    end
                    A_PORTCLS: begin
                        pc_valid <= 1'b1;
                        pc_data  <= reg_wdata;
                    end
                    A_GROUPSEL: begin
                        gs_valid <= 1'b1;
                        gs_data  <= reg_wdata[18:0];
                    end
                    A_SWAP: begin
                        if (reg_wdata[0] && !swap_pending) begin
                            swap_req <= 1'b1;
                            swap_inc <= 1'b1;
                        end
                    end
                    A_MIG_HIGH:   mig_high   <= reg_wdata;
                    A_MIG_HOLD:   mig_hold   <= reg_wdata;
                    A_MIG_COOL:   mig_cool   <= reg_wdata;
                    A_MIG_WINDOW: mig_window <= reg_wdata;
                    A_FLOW_AGE: begin
                        age_unit  <= (reg_wdata[4:0] < 5'd10) ? 5'd10 : reg_wdata[4:0];
                        age_limit <= (reg_wdata[14:8] == 7'd0) ? 7'd1 :
                                     (reg_wdata[14:8] > 7'd64) ? 7'd64 : reg_wdata[14:8];
                    end
                    default: ;
                endcase
            end

            if (issue) begin
                gap             <= WRITE_GAP;
                held_tbl        <= 1'b0;
                held_pf         <= 1'b0;
                table_write_inc <= 1'b1;
                if (held_tbl) begin
                    tw_valid <= 1'b1;
                    tw_mem   <= tbl_mem;
                    tw_lanes <= tbl_lanes;
                    tw_addr  <= tbl_addr;
                    tw_data  <= held_data;
                    tbl_addr <= tbl_addr + 14'd1;
                end else begin
                    pw_valid <= 1'b1;
                    pw_addr  <= pf_addr;
                    pw_data  <= held_data[17:0];
                    pf_addr  <= pf_addr + 12'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // read path
    // ------------------------------------------------------------------
    wire in_ports  = (reg_addr[15:8] == 8'h02) && (reg_addr[5:2] <= 4'd9);
    wire in_global = (reg_addr[15:5] == 11'h018) && (reg_addr[4:2] <= 3'd5);

    // The counter read is registered here and takes two steps in the
    // counter block, so read data comes three cycles after the strobe.
    reg       count_pick;
    reg [5:0] count_at;

    always @(posedge clk) begin
        if (rst)
            count_pick <= 1'b0;
        else
            count_pick <= read && (in_ports || in_global);
        count_at <= in_ports ? {reg_addr[7:6], reg_addr[5:2]}
                             : {2'b00, 4'd10 + {1'b0, reg_addr[4:2]}};
    end

    assign count_read  = count_pick;
    assign count_index = count_at;

    reg [2:0]  read_q;
    reg [1:0]  count_q;
    reg [31:0] plain_q;
    reg        write_q;

    always @(posedge clk) begin
        if (rst) begin
            read_q  <= 3'd0;
            count_q <= 2'd0;
            plain_q <= 32'd0;
            write_q <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            read_q  <= {read_q[1:0], read};
            count_q <= {count_q[0], count_pick};
            write_q <= write && reg_addr != A_TBL_DATA && reg_addr != A_PF_DATA;
            reg_ack <= read_q[2] || write_q || issue;
            if (read) begin
                case (reg_addr)
                    A_CONTROL:    plain_q <= {26'd0, control};
                    A_STATUS:     plain_q <= {23'd0, INLINE != 0, epoch, 3'd0, swap_pending};
                    A_DEADLINE:   plain_q <= deadline;
                    A_TBL_SEL:    plain_q <= {16'd0, tbl_lanes, 5'd0, tbl_mem};
                    A_TBL_ADDR:   plain_q <= {18'd0, tbl_addr};
                    A_PF_ADDR:    plain_q <= {20'd0, pf_addr};
                    A_DESC_SEL:   plain_q <= {26'd0, desc_sel};
                    A_SWAP:       plain_q <= {31'd0, swap_pending};
                    A_MIG_HIGH:   plain_q <= mig_high;
                    A_MIG_HOLD:   plain_q <= mig_hold;
                    A_MIG_COOL:   plain_q <= mig_cool;
                    A_MIG_WINDOW: plain_q <= mig_window;
                    A_FLOW_AGE:   plain_q <= {17'd0, age_limit, 3'd0, age_unit};
                    default:      plain_q <= 32'd0;
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (read_q[2])
            reg_rdata <= count_q[1] ? count_value : plain_q;
    end

endmodule
