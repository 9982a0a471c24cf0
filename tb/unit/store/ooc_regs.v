// ---------------------------------------------------------------------------
// ooc_regs.v : timing harness, register block
// ---------------------------------------------------------------------------
module ooc_regs (
    input  wire         clk,
    input  wire         rst,
    input  wire [15:0]  i_reg_addr,
    input  wire [31:0]  i_reg_wdata,
    input  wire         i_reg_write,
    input  wire         i_reg_read,
    input  wire         i_swap_busy,
    input  wire [3:0]   i_epoch,
    input  wire [31:0]  i_count_value,
    output reg  [511:0] o_pins
);

    // =======================================================================
    // Registered inputs
    // =======================================================================
    reg  [15:0] reg_addr;
    reg  [31:0] reg_wdata;
    reg         reg_write;
    reg         reg_read;
    reg         swap_busy;
    reg  [3:0]  epoch;
    reg  [31:0] count_value;

    always @(posedge clk) begin
        reg_addr    <= i_reg_addr;
        reg_wdata   <= i_reg_wdata;
        reg_write   <= i_reg_write;
        reg_read    <= i_reg_read;
        swap_busy   <= i_swap_busy;
        epoch       <= i_epoch;
        count_value <= i_count_value;
    end

    // =======================================================================
    // Register block as variant_core has it
    // =======================================================================
    wire [31:0] reg_rdata;
    wire        reg_ack;
    wire [5:0]  control;
    wire [31:0] deadline;
    wire [31:0] mig_high;
    wire [31:0] mig_hold;
    wire [31:0] mig_cool;
    wire [31:0] mig_window;
    wire        tw_valid;
    wire [2:0]  tw_mem;
    wire [7:0]  tw_lanes;
    wire [13:0] tw_addr;
    wire [19:0] tw_data;
    wire        pw_valid;
    wire [11:0] pw_addr;
    wire [17:0] pw_data;
    wire        dw_valid;
    wire [5:0]  dw_group;
    wire [95:0] dw_data;
    wire        pc_valid;
    wire [31:0] pc_data;
    wire        gs_valid;
    wire [18:0] gs_data;
    wire        swap_req;
    wire        count_read;
    wire [5:0]  count_index;
    wire        table_write_inc;
    wire        swap_inc;

    regs #(.INLINE (1)) registers (
        .clk             (clk),
        .rst             (rst),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_write       (reg_write),
        .reg_read        (reg_read),
        .reg_rdata       (reg_rdata),
        .reg_ack         (reg_ack),
        .control         (control),
        .deadline        (deadline),
        .mig_high        (mig_high),
        .mig_hold        (mig_hold),
        .mig_cool        (mig_cool),
        .mig_window      (mig_window),
        .tw_valid        (tw_valid),
        .tw_mem          (tw_mem),
        .tw_lanes        (tw_lanes),
        .tw_addr         (tw_addr),
        .tw_data         (tw_data),
        .pw_valid        (pw_valid),
        .pw_addr         (pw_addr),
        .pw_data         (pw_data),
        .dw_valid        (dw_valid),
        .dw_group        (dw_group),
        .dw_data         (dw_data),
        .pc_valid        (pc_valid),
        .pc_data         (pc_data),
        .gs_valid        (gs_valid),
        .gs_data         (gs_data),
        .swap_req        (swap_req),
        .swap_busy       (swap_busy),
        .epoch           (epoch),
        .count_read      (count_read),
        .count_index     (count_index),
        .count_value     (count_value),
        .table_write_inc (table_write_inc),
        .swap_inc        (swap_inc)
    );

    // =======================================================================
    // Registered outputs
    // =======================================================================
    always @(posedge clk)
        o_pins <= {reg_rdata, reg_ack, control, deadline, mig_high, mig_hold, mig_cool,
                   mig_window, tw_valid, tw_mem, tw_lanes, tw_addr, tw_data, pw_valid,
                   pw_addr, pw_data, dw_valid, dw_group, dw_data, pc_valid, pc_data,
                   gs_valid, gs_data, swap_req, count_read, count_index, table_write_inc,
                   swap_inc};

endmodule
